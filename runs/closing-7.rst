closing-7: the closing sign-off of release 3.0
==============================================

Run closing-7 is ``make signoff THREADS=8`` on a clean clone of release commit b9c0aee with an empty
build folder and an empty HOME. It builds the layout from the frozen RTL and runs the sign-off command
and every project check. The routed DEF is byte for byte the one in the main build folder (sha256
68f2a384...), on which the --record run record-7 wrote ``runs/signoff.csv``. ``make signoff`` exited 2
after 2,985 s, since two project checks fail; both stand in ``signoff/pending``.

Verdicts::

    PASS  bench        18 of 18 items passed, 86 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  gatesim      24 of 24 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1545 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1875 hold buffers, 24244.0 um2 of 894528.2 um2 of standard cells, 2.71% (limit 8.0%)
    IDLE_POWER idle 2.097 mW is 7.65% of the workload's 27.420 mW (limit 12.0%)
    IDLE_POWER workload 27.420 mW in standard cells (limit 28.06 mW)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2243 shift cycles, 36048 changes of the functional inputs
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET FAIL core latest arrival 1.504 ns at u_fetch.u_port.u_tracker.valid[1]$_DFF_PN0_/RESET_B, over 1.50 ns;
               pix latest sink is the spare flop pin spare_g006_flop/RESET_B
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS ... keeps the names, directions, layers, edges and order of checks/handoff/release_2.1.lef:
                   344 signal pins, 2 supply pins, positions and outline not compared
    CELL_COUNT FAIL 43549 standard cells, over 43450
    SPARES PASS
    RLE_RATE PASS every run length at or above its bound

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (closing-6)
     - Release 3.0 (closing-7)
   * - setup, func slow / fast, shift slow / fast (ns)
     - 0.167 / 2.619 / 24.736 / 27.323
     - 0.067 / 2.592 / 23.696 / 27.160
   * - hold, same order (ns)
     - 0.225 / 0.048 / 0.225 / 0.048
     - 0.289 / 0.049 / 0.289 / 0.049
   * - die (um2)
     - 4,371,920
     - 3,489,349
   * - standard cells, area (um2)
     - 43,180, 867,944
     - 43,549, 894,528
   * - workload power, idle share
     - 28.06 mW, 6.89%
     - 27.42 mW, 7.65%
   * - reset latest core, pix, ring (ns)
     - 1.596, 1.208, 0.980
     - 1.504, 1.297 (spare flop), 1.041
   * - insertion and skew, core, pix, ring, scan, slow (ns)
     - 2.49/0.38, 2.06/0.30, 1.67/0.07, 2.58/0.44
     - 2.76/0.39, 1.91/0.24, 1.87/0.08, 2.78/0.45
   * - read-port leads, earliest flop, slew (ns)
     - 0.221-0.244, 0.161, 0.050
     - 0.203-0.252, 0.166, 0.060
   * - spare groups and cells
     - 139 and 16, 2,395
     - 101 and 16, 1,749
   * - RLE rate at 1, 4, 16, 64, 1,024 px
     - 0.095, 0.295, 0.774, 0.933, 0.995
     - 0.464, 0.775, 0.940, 0.984, 0.998

Unchecked: the core scan chains are 1,075 to 1,089 flops long, which no project check bounds (open item
scan_chains). The figures of the main build's checks (record-7 and the checks beside it) are the same,
since the layout is the same.
