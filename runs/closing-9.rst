closing-9: the closing sign-off of release 4.0
==============================================

Run closing-9 is ``make signoff THREADS=8`` on a clean clone of release commit 3507e5a with an empty
build folder and an empty HOME. It builds the layout from the RTL frozen at faa6b87 and runs the
sign-off command and every project check. The routed DEF is byte for byte the one in the main build
folder (sha256 4d1447fd...), on which the --record run record-9 (SIGNOFF PASS, 29 passed) wrote
``runs/signoff.csv``. ``make signoff`` exited 0 after 3,735 s.

Verdicts::

    PASS  bench        18 of 18 items passed, 83 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  macros       11 of 11 items passed (both masters)
    PASS  lvs          11 of 11 items passed, 880 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 969 s
    PASS  drc          3 of 3 items passed, 1980 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    MACROS PASS 8 macros as in checks/macros.txt
    CLOCK_TREE func slow core: 6428 register and 14 macro clock pins, insertion 2.297 ns, skew 0.351 ns
    CLOCK_TREE func slow pix: 411 register and 2 macro clock pins, insertion 1.688 ns, skew 0.175 ns
    CLOCK_TREE PASS func slow, func fast, shift slow, shift fast
    HOLD_BUFFERS 921 hold buffers, 13270.5 um2 of 876614.7 um2 of standard cells, 1.51% (limit 8.0%)
    IDLE_POWER idle 2.147 mW is 7.93% of the workload's 27.069 mW (limit 12.0%)
    IDLE_POWER workload 27.069 mW in standard cells (limit 28.06 mW)
    TOPMETAL2 PASS no shape on TopMetal2
    SCAN_SHIFT PASS 8 chains, 2209 shift cycles, 35497 changes of the functional inputs
    SCAN_CHAINS core: 6 chains of 1071 to 1072 flops, spread 1 (limit 1)
    SCAN_CHAINS PASS 8 chains traced, 7754 flops
    RESET_X PASS 3335 samples of the 10 control outputs, none unknown
    RESET PASS func: recovery and removal met at every clear pin, every domain within 1.50 ns and
               0.50 ns of slew, no spare flop the latest or the slowest or under a net over 0.20 ns
    RESET PASS shift: recovery and removal met at every clear pin
    FOOTPRINT PASS ... keeps the names, directions, layers, edges and order of
                   checks/handoff/release_3.1.lef: 344 signal pins, 2 supply pins, positions and
                   outline not compared
    CELL_COUNT 42398 standard cells (limit 43450), 876615 um2 (limit 895800 um2)
    SPARES PASS
    RLE_RATE PASS every run length at or above its bound

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (closing-8)
     - Release 4.0 (closing-9)
   * - macros
     - ten 512x32
     - six 512x32, two 1024x32
   * - die (um2)
     - 3,489,349
     - 3,363,985
   * - setup, func slow / fast, shift slow / fast (ns)
     - 0.116 / 2.575 / 23.279 / 26.983
     - 0.141 / 2.556 / 24.193 / 27.230
   * - hold, same order (ns)
     - 0.256 / 0.050 / 0.204 / 0.049
     - 0.277 / 0.042 / 0.272 / 0.042
   * - standard cells, area (um2)
     - 42,883, 891,436
     - 42,398, 876,615
   * - hold buffers
     - 1,054, 1.75%
     - 921, 1.51%
   * - workload power in standard cells, idle share
     - 26.82 mW, 7.73%
     - 27.07 mW, 7.93%
   * - macro power of the workload (project check)
     - 1.693 mW
     - 2.287 mW
   * - reset latest core, pix, ring (ns)
     - 1.161, 1.160, 0.822
     - 1.175, 0.968, 0.851
   * - least removal slack at fast, func, core, pix, ring (ns)
     - 0.262, 0.282, 0.320
     - 0.277, 0.305, 0.338
   * - macro clock pins core, pix
     - 16, 4
     - 14, 2
   * - insertion and skew, core, pix, ring, scan, slow (ns)
     - 2.36/0.32, 1.92/0.29, 1.91/0.11, 2.52/0.36
     - 2.30/0.35, 1.69/0.18, 1.69/0.10, 2.43/0.37
   * - read-port leads, earliest flop, slew (ns)
     - 0.212-0.229, 0.140, 0.052
     - 0.227-0.244, 0.144, 0.051
   * - scan chains core, pix, ring (flops)
     - 1,082 to 1,083, 482, 915
     - 1,071 to 1,072, 411, 915
   * - sign-off power, IR drop
     - 19.62 mW, 0.06%
     - 19.99 mW, 0.07%

The setup, hold and power figures are the sign-off's, the others the project checks'. Sign-off slack
per mode and corner comes from its timing reports (``build/signoff/abelia_gdc/timing``).

Worst paths
-----------

The three worst setup paths at func slow all start at the read port of ``u_span_buffer``, 0.141, 0.142
and 0.142 ns, and end at the span unit's read data registers (``u_pixel.u_span.c_data[31]``, ``[30]``
and ``[28]``). The SRAM's clock-to-DOUT takes 6.91 ns of the 7.52 ns period at slow, its clock arrives
2.101 ns after core_clk on a twin that leads the capture registers, and the read access time of the
macro limits them. The five worst paths of the core group are all reads of this port. 3.1's worst
paths, reads of layer buffer 1 at 0.116 ns, are not among them: its channel, DOUT wires and lead
(0.237 ns, 3.1: 0.226 ns) are kept.

The three worst hold paths at func fast are 0.042, 0.060 and 0.062 ns, all scan hops, from a flop's Q
to the next flop's SCD on its chain:

- ``u_compositor.u_yuv.red_term[16]`` to ``u_fetch.g_layer[3].u_layer.words[1]``, where the ECO
  stage's hold recovery removed ``hold13999``: the flow's extraction reads the path at 0.066 ns and
  sign-off 24 ps less, by the skew between the two gated clock branches (record cells-4);
- ``u_fetch.g_layer[1].u_layer.write_data[9]`` to ``u_compositor.layer_word[1][5]`` and
  ``write_data[1]`` to ``u_compositor.g_layer[1].u_layer.pixel[5]``, short hops in layer buffer 1's
  channel, left at the flow's repair margin.

The same 0.042 ns is the worst hold in shift at fast.

Unchecked
---------

The figures of the main build's checks (record-9 and the project checks beside it) are the same, since
the layout is the same: the sign-off's slack, power and the project checks' lines above were compared
and agree. The two GDS files differ only in the dates of their library and structure records (347
records, read record by record). The rtl check compared 136 of its 25,585 points on random runs only.
