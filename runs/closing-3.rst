closing-3: the closing sign-off of release 1.2
==============================================

Run closing-3 is ``make signoff THREADS=8`` on a clean clone of commit 69accde with an empty build
folder. It builds release 1.1's layout from the unchanged RTL and flow, the patched copies of release
1.2 and their synthesis, and the ECO on 1.1's routed database, then runs the whole sign-off command and
the project's checks first on ``abelia_gdc`` (release 1.1's layout) and then on ``abelia_gdc-eco1``
(release 1.2). ``make signoff`` exited 0 after 5,135 s. It was the first attempt on this commit.

Verdicts::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 175 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc-eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's start check printed ``START matches`` on the rebuilt 1.1 layout, and its frozen items
(ports, pins, pin order, outline, placement, clock tree) each read 0 changes outside the twelve new
registers that the configuration lists. The project's checks passed on both layouts::

    abelia_gdc
    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1428 hold buffers, 17982.5 um2 of 813268.5 um2 of standard cells, 2.21% (limit 8.0%)
    IDLE_POWER idle 1.761 mW is 7.64% of the workload's 23.054 mW (limit 12.0%)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2007 shift cycles, 32221 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func and shift

    abelia_gdc-eco1
    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1428 hold buffers, 17982.5 um2 of 814377.1 um2 of standard cells, 2.21% (limit 8.0%)
    IDLE_POWER idle 1.764 mW is 7.65% of the workload's 23.057 mW (limit 12.0%)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT chain 6: 467 flops, 1540 bits compared
    SCAN_SHIFT chain 7: 897 flops, 1110 bits compared
    SCAN_SHIFT PASS 8 chains, 2007 shift cycles, 32221 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func and shift

Figures
-------

===========================================  =======================  =======================
Figure                                       abelia_gdc (1.1)         abelia_gdc-eco1 (1.2)
===========================================  =======================  =======================
verdict                                      SIGNOFF PASS, 30         SIGNOFF PASS, 31
synthesized cells                            31,505                   31,589 (patched copy)
placed and routed standard cells             39,463                   39,504
cells added, removed, resized, moved                                  41, 0, 0, 0
nets rerouted (goal at most 500)                                      116
standard-cell area                           813,269 um2              814,377 um2
routed utilization                           54.2%                    54.2%
setup slack, func slow                       0.811 ns                 0.811 ns
setup slack, shift slow                      24.909 ns                24.908 ns
worst hold slack (func and shift fast)       0.056 ns                 0.056 ns
insertion and skew at slow, core             2.343, 0.409 ns          2.344, 0.408 ns
pix                                          2.040, 0.433 ns          2.042, 0.433 ns
ring                                         1.733, 0.090 ns          1.736, 0.090 ns
scan                                         2.553, 0.538 ns          2.558, 0.541 ns
hold buffers                                 2.21%                    2.21%
workload power, standard cells, typical      23.054 mW                23.057 mW
idle share                                   7.64%                    7.65%
sign-off power                               17.80 mW                 17.81 mW
IR drop                                      0.044%                   0.044%
core reset latest arrival, func slow         1.610 ns                 1.610 ns
coverage, lines and branches                 99.7%, 98.3%             99.7%, 98.3%
mutants, all and control                     28 of 30, 15 of 20       28 of 30, 15 of 20
rtl check points on random runs              178 of 24,827            180 of 24,863
===========================================  =======================  =======================

Release 1.1's layout signs off as in closing-2 with the bench of this commit, whose new test for
mutant 12 raised the mutants over all modules from 27 to 28 of 30. The ECO moved the worst setup by
0.04 ps and the worst hold by 0.3 ps, neither of them on a new path (record eco-2 has the changed
paths), and added 1,108 um2 of cells.

Not run in this record: the release option and the hand-off, which are in release-3 on the same clone.
