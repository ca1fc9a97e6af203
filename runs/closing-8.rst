closing-8: the closing sign-off of release 3.1
==============================================

Run closing-8 is ``make signoff THREADS=8`` on a clean clone of release commit 06ff9c7 with an empty
build folder and an empty HOME. It builds the layout from the frozen RTL and runs the sign-off command
and every project check. The routed DEF is byte for byte the one in the main build folder (sha256
b75d333a...), on which the --record run record-8 wrote ``runs/signoff.csv``. ``make signoff`` exited 0
after 3,340 s.

Verdicts::

    PASS  bench        18 of 18 items passed, 63 s
    PASS  slack        42 of 42 items passed, 107 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 1054 hold buffers, 15589.3 um2 of 891436.5 um2 of standard cells, 1.75% (limit 8.0%)
    IDLE_POWER idle 2.074 mW is 7.73% of the workload's 26.818 mW (limit 12.0%)
    IDLE_POWER workload 26.818 mW in standard cells (limit 28.06 mW)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2231 shift cycles, 35854 changes of the functional inputs
    SCAN_CHAINS core: 6 chains of 1082 to 1083 flops, spread 1 (limit 1)
    SCAN_CHAINS PASS 8 chains traced, 7890 flops
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, every domain within 1.50 ns and
               0.50 ns of slew, no spare flop the latest or the slowest or under a net over 0.20 ns
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS ... keeps the names, directions, layers, edges, order, pin shapes and outline of
                   checks/handoff/release_3.0.lef: 344 signal pins, 2 supply pins
    CELL_COUNT 42883 standard cells (limit 43450), 891436 um2 (limit 895800 um2)
    SPARES PASS
    RLE_RATE PASS every run length at or above its bound

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (closing-7)
     - Release 3.1 (closing-8)
   * - setup, func slow / fast, shift slow / fast (ns)
     - 0.067 / 2.592 / 23.696 / 27.160
     - 0.116 / 2.575 / 23.279 / 26.983
   * - hold, same order (ns)
     - 0.289 / 0.049 / 0.289 / 0.049
     - 0.256 / 0.050 / 0.204 / 0.049
   * - standard cells, area (um2)
     - 43,549, 894,528
     - 42,883, 891,436
   * - hold buffers
     - 1,875, 2.71%
     - 1,054, 1.75%
   * - workload power, idle share
     - 27.42 mW, 7.65%
     - 26.82 mW, 7.73%
   * - reset latest core, pix, ring (ns)
     - 1.504, 1.297 (spare flop), 1.041
     - 1.161, 1.160, 0.822
   * - least removal slack at fast, func, core, pix, ring (ns)
     - 0.228, 0.334, 0.373
     - 0.262, 0.282, 0.320
   * - insertion and skew, core, pix, ring, scan, slow (ns)
     - 2.76/0.39, 1.91/0.24, 1.87/0.08, 2.78/0.45
     - 2.36/0.32, 1.92/0.29, 1.91/0.11, 2.52/0.36
   * - read-port leads, earliest flop, slew (ns)
     - 0.203-0.252, 0.166, 0.060
     - 0.212-0.229, 0.140, 0.052
   * - core scan chains (flops)
     - 1,075 to 1,089
     - 1,082 to 1,083
   * - sign-off power, IR drop
     - 20.02 mW, 0.06%
     - 19.62 mW, 0.06%

The setup, hold and power figures are the sign-off's, the others the project checks'. Sign-off slack
per mode and corner comes from its timing reports (``build/signoff/abelia_gdc/timing``).

Worst paths
-----------

The three worst setup paths at func slow all start at the read port of ``u_layer_buffer1``, 0.116,
0.117 and 0.117 ns, and end at the compositor's layer word registers (``layer_word[1][14]``,
``[1][7]`` and ``[1][8]``). Of the 7.52 ns period, the SRAM's clock-to-DOUT takes 6.91 ns at slow;
its clock arrives 2.135 ns after core_clk on a twin that leads the capture registers, whose clock comes
at 9.608 ns into the next cycle (7.52 + 2.088). The read access time of the macro limits them, and
the lead of the read port's clock (0.226 ns on average for this port) is what the twin tuning gives
them.

The three worst hold paths at func fast are 0.050, 0.053 and 0.053 ns:

- ``u_registers.u_commit.layer_active[2][7]`` to ``u_compositor.g_blend[3].u_blend.color[18]``, a
  short register-to-register path under one core tree, left at the flow's repair margin;
- ``axi_rdata[39]`` and ``axi_rdata[14]`` to ``u_fetch.u_port.beat_data``, the AXI read data inputs,
  whose hold follows the port budget of the constraints (input delay against the mean clock arrival at
  the port registers).

The worst hold of the run, 0.049 ns, is in shift at fast. The hold recovery of the ECO stage left
every path through a removed cell with at least 0.06 ns on the flow's extraction (record cells-3).

Unchecked
---------

The figures of the main build's checks (record-8 and the project checks beside it) are the same,
since the layout is the same. The rtl check compared 137 of its 26,612 points on random runs only.
