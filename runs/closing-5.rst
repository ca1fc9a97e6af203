closing-5: the closing sign-off of release 2.1
==============================================

Run closing-5 is ``make signoff THREADS=8`` on a clean clone of commit 39b9b82 with an empty build
folder and an empty HOME. It synthesizes the RTL, lays the block out with the spare cells, the clock net
rule and the decap, runs the whole sign-off command and then every project check. ``make signoff``
exited 0 after 2,940 s. It was the first attempt on this commit. The routed DEF is byte for byte that of
run int-2 (commit 77d337c), on which the --record run record-5 wrote ``runs/signoff.csv``.

Verdicts::

    PASS  drc          3 of 3 items passed, 1797 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    CLOCK_TREE func slow: 1434 clock nets above the leaf level with double spacing, 181470 um of 284073 um of clock wire (63.9%); 2243 leaf nets on the default rule
    CLOCK_TREE func slow: longest twin wire on a tree net 154 um (clkbuf_sram_19 on clknet_6_12__f__1378_), limit 200 um
    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1729 hold buffers, 20582.6 um2 of 867943.6 um2 of standard cells, 2.37% (limit 8.0%)
    IDLE_POWER idle: 2395 spare cells 0.0672 mW, 3.48% of the standard cells
    IDLE_POWER workload: 2395 spare cells 0.6894 mW, 2.45% of the standard cells
    IDLE_POWER idle 1.933 mW is 6.86% of the workload's 28.164 mW (limit 12.0%)
    IDLE_POWER workload 28.164 mW in standard cells (limit 30.0 mW)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2105 shift cycles, 33810 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS lef build/checks/footprint/abelia_gdc.lef equals checks/handoff/release_1.2.lef: 346 pins, obstructions and size, antenna figures aside
    CELL_COUNT 43180 standard cells (limit 43450), 867944 um2 (limit 895800 um2)
    CELL_COUNT of which 2395 spare cells, 30727 um2
    SPARES 16 crossing flops (core 4, pix 4, ring 8), 16 of 16 synchronizers on a reset tree served, the farthest 35 um from its first stage
    SPARES PASS

Figures
-------

=============================================  ==========================  ==========================
Figure                                         2.0 (closing-4)             2.1 (closing-5)
=============================================  ==========================  ==========================
setup slack, func slow / fast                  0.140 / 2.650 ns            0.167 / 2.619 ns
setup slack, shift slow / fast                 24.445 / 27.217 ns          24.733 / 27.322 ns
hold slack, func slow / fast                   0.242 / 0.050 ns            0.225 / 0.051 ns
hold slack, shift slow / fast                  0.236 / 0.050 ns            0.225 / 0.051 ns
worst SRAM read setup, func slow               0.130 ns (flow, int-1)      0.167 ns (sign-off)
read-port leads, func slow                     0.227 to 0.270 ns           0.221 to 0.244 ns
scan skew, shift slow                          0.391 ns                    0.441 ns
synthesized cells                              32,192                      32,192
standard cells as placed                       40,525                      43,180 (2,395 spares)
standard-cell area                             834,096 um2                 867,944 um2 (30,727 spares)
decap                                          none                        4,095 cells, 47,737 um2
routed utilization                             54.7%                       55.5%
workload power, standard cells, typical        26.32 mW                    28.16 mW (spares 0.69)
sign-off's power figure (macros included)      19.18 mW                    20.47 mW
idle against workload                          7.08%                       6.86%
core reset tree, latest arrival                1.45 ns                     1.84 ns
hold buffers                                   2.42%                       2.37%
static IR drop                                 0.05%                       0.05%
fill rate per lane                             1.000                       1.000
mutants, full and control draws                28 of 30, 14 of 20          28 of 30, 15 of 20
coverage, lines and branches                   99.7%, 98.3%                99.7%, 98.3%
=============================================  ==========================  ==========================

The hold-buffer figure of 2.1 counts every delay cell, which the check of 2.0 counted only when its name
carried the repair's prefix. Decap is no standard cell of the bounds. What was not run here: the hand-off
and the release option, which are in record release-5.
