closing-4: the closing sign-off of release 2.0
==============================================

Run closing-4 is ``make signoff THREADS=8`` on a clean clone of commit 93f38c2 with an empty build
folder and an empty HOME. It synthesizes the RTL at 7.52 ns, lays the block out, runs the whole sign-off
command and then every project check. ``make signoff`` exited 0 after 2,606 s. It was the first attempt
on this commit. The routed DEF is byte for byte that of run int-1 (commit 09b077f) and of the --record
run record-4, whose figures ``runs/signoff.csv`` holds.

Verdicts::

    PASS  slack        42 of 42 items passed, 71 s
    PASS  drc          3 of 3 items passed, 1519 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1643 hold buffers, 20159.8 um2 of 834096.0 um2 of standard cells, 2.42% (limit 8.0%)
    IDLE_POWER idle 1.863 mW is 7.08% of the workload's 26.322 mW (limit 12.0%)
    IDLE_POWER workload 26.322 mW in standard cells (limit 30.0 mW)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2067 shift cycles, 33194 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS lef build/checks/footprint/abelia_gdc.lef equals checks/handoff/release_1.2.lef: 346 pins, obstructions and size, antenna figures aside
    CELL_COUNT 40525 standard cells (limit 43450), 834096 um2 (limit 895800 um2)

Figures
-------

The 1.2 column is from closing-3.

=============================================  ==========================  ==========================
Figure                                         1.2 (closing-3)             2.0 (closing-4)
=============================================  ==========================  ==========================
core period                                    8.51 ns                     7.52 ns
setup slack, func slow / fast                  0.811 / n.r. ns             0.140 / 2.650 ns
setup slack, shift slow / fast                 24.908 / n.r. ns            24.445 / 27.217 ns
hold slack, func slow / fast                   n.r. / 0.056 ns             0.242 / 0.050 ns
hold slack, shift slow / fast                  n.r. / 0.056 ns             0.236 / 0.050 ns
synthesized cells                              31,589 (patched copy)       32,192
standard cells as placed                       39,504                      40,525
standard-cell area                             814,377 um2                 834,096 um2
routed utilization                             54.2%                       54.7%
workload power, standard cells, typical        23.06 mW                    26.32 mW
sign-off's power figure (macros included)      17.81 mW                    19.18 mW
idle against workload                          7.65%                       7.08%
core reset tree, latest arrival                1.61 ns                     1.45 ns
core recovery slack, func slow                 5.75 ns (1.1, closing-2)    5.06 ns
hold buffers                                   2.21%                       2.42%
static IR drop                                 0.04%                       0.05%
fill rate per lane                             1.000                       1.000
mutants, full and control draws                28 of 30, 15 of 20          28 of 30, 14 of 20
coverage, lines and branches                   99.7%, 98.3%                99.7%, 98.3%
=============================================  ==========================  ==========================

n.r. marks figures that closing-3 did not record.

Clock trees at slow (project check)::

    CLOCK_TREE func slow core: 6004 register and 16 macro clock pins, insertion 2.443 ns, skew 0.391 ns
    CLOCK_TREE func slow pix: 467 register and 4 macro clock pins, insertion 2.063 ns, skew 0.274 ns
    CLOCK_TREE func slow ring: 897 register and 0 macro clock pins, insertion 1.698 ns, skew 0.097 ns
    CLOCK_TREE shift slow scan: 7368 register and 20 macro clock pins, insertion 2.514 ns, skew 0.391 ns
    CLOCK_TREE func slow core: SRAM clock pins other than core read ports within 0.247 ns of the register mean (u_output_even1.u_macro/A_CLK)

Core read ports at func slow, lead of B_CLK over the mean of its 32 capture registers, with the range
over the registers, and the clock slew at the pin:

================  ======  ================  ======
Read port         Lead    Range             Slew
================  ======  ================  ======
u_span_buffer     0.250   0.238 to 0.260    0.072
u_command_fifo    0.253   0.225 to 0.296    0.051
u_layer_buffer0   0.231   0.162 to 0.291    0.041
u_layer_buffer1   0.227   0.148 to 0.276    0.054
u_layer_buffer2   0.236   0.197 to 0.314    0.089
u_layer_buffer3   0.270   0.246 to 0.288    0.084
================  ======  ================  ======

At func fast the leads are 0.089 to 0.112 ns. The worst SRAM read setup at func slow, from the flow's
parasitics of the same layout, is 0.130 ns (``u_layer_buffer2`` into ``u_compositor.layer_word[2][13]``),
and the six ports range from 0.130 to 0.213 ns. Sign-off's own worst setup path in func slow has
0.140 ns.

PANEL_CTRL's flops now go through the regular flow. In the routed database the three level flops
(``u_display.u_timing.panel_levels``) hang on leaf nets of the pix clock tree (5 loads), the pix reset
tree (9 loads) and the scan_en tree (9 loads). The root nets of the four clock inputs and of the eight
reset trees drive buffers only, no flop. The ninth synchronized reset, the pix reset seen in core, has
three sinks on its scan bypass and no tree, as in release 1.2.

What was not run here: the hand-off and the release options are in record release-4.
