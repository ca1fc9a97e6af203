closing-6: the closing sign-off of release 2.2
==============================================

Run closing-6 is ``make signoff THREADS=8`` on a clean clone of commit 314307c with an empty build
folder and an empty HOME. It builds release 2.1's layout from the locked sources and signs it off with
every project check, then applies the patches to a copy, synthesizes it, runs the ECO on 2.1's routed
database and signs the ECO level off with every project check of that level. ``make signoff`` exited 0
after 4,647 s. The base routed DEF has release 2.1's sha256 (495ce1dc...), which the ECO stage checked
against ``eco/base.digest`` before it started, and the ECO's routed DEF (sha256 4257c8eb...) equals the
one built in the main build folder, on which the --record run record-6 wrote the ECO level's rows of
``runs/signoff.csv``.

Two attempts before it were stopped by hand and are not counted: one on 98df06c (the ECO's spare flop
rows were then extended, af00896) and one on af00896 (the ECO level's equivalence cut refused the
table's reset buffers, fixed in 314307c). Neither reached a verdict.

Verdicts::

    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  frozen       8 of 8 items passed, 243 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc-eco2: 31 passed; not applicable: rebuilt, levels, faults

    ECO level:
    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1729 hold buffers, 20582.6 um2 of 867943.6 um2 of standard cells, 2.37% (limit 8.0%)
    IDLE_POWER idle 1.933 mW is 6.89% of the workload's 28.062 mW (limit 12.0%)
    IDLE_POWER workload 28.062 mW in standard cells (limit 30.0 mW)
    SCAN_SHIFT PASS 8 chains, 2105 shift cycles, 33810 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS lef build/checks/eco2/footprint/abelia_gdc.lef equals checks/handoff/release_1.2.lef: 346 pins, obstructions and size, antenna figures aside
    CELL_COUNT 43180 standard cells (limit 43450), 867944 um2 (limit 895800 um2)
    SPARES PASS
    MASKS PASS 9 masks changed, 12 frozen masks equal
    CLOCK_WIRES PASS 3677 clock nets, every wire and via as in release 2.1
    EQUIV top, u_pixel, u_fetch, u_compositor, u_registers, u_display: EQUIVALENT
    ECO_PATHS 70 changed nets (14 tie nets), 55 checks timed on slow_1p08V_125C.spef, 0 below their margin
    ECO_PATHS 70 changed nets (14 tie nets), 110 checks timed on fast_1p32V_m40C.spef, 0 below their margin

The base level's project checks gave the lines of closing-5 again (idle 6.86% of 28.164 mW, the same
cell count, hold buffers and spare figures), and every one passed.

Figures
-------

=============================================  ==========================  ==========================
Figure                                         Base level (= 2.1)          ECO level (2.2)
=============================================  ==========================  ==========================
setup slack, func slow / fast                  0.167 / 2.619 ns            0.167 / 2.619 ns
setup slack, shift slow / fast                 24.733 / 27.322 ns          24.736 / 27.323 ns
hold slack, func slow / fast                   0.225 / 0.051 ns            0.225 / 0.048 ns
hold slack, shift slow / fast                  0.225 / 0.051 ns            0.225 / 0.048 ns
paths through a changed net, setup / hold      -                           1.111 / 0.196 ns
cells added, removed, moved, resized           -                           0, 0, 0, 0
nets rerouted (sign-off's figure)              -                           78
core reset tree, latest arrival                1.84 ns (spare flop)        1.596 ns (a register)
worst reset slew, core / pix / ring            0.860 / 0.391 / 0.202 ns    0.281 / 0.241 / 0.202 ns
workload power, standard cells, typical        28.16 mW                    28.06 mW
sign-off's power figure (macros included)      20.47 mW                    20.49 mW
static IR drop                                 0.05%                       0.05%
synthesized cells                              32,192                      32,186 (patched RTL)
mutants, full and control draws                28 of 30, 15 of 20          28 of 30, 15 of 20
rtl check's compare points on random runs      137 of 25,397               134 of 25,397
=============================================  ==========================  ==========================

The ECO level's worst hold path is the scan hop from spare_g040_flop to
``u_compositor.out_color[2][19]`` in both levels; no row of the table touches it. The seven mutant
survivors are those of release 2.1 at both levels. What was not run here: the hand-off and the release
option, which are in record release-6.
