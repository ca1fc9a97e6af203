cells-4: the cell count of release 4.0
======================================

Release 4.0 holds each output line buffer in one 1,024-word macro where 3.1 had two 512-word macros,
and it keeps 3.1's bounds of 43,450 standard cells and 895,800 um2. The plan (section "Release 4.0",
"Cells and area") counted what the change removes and expected about 42,383 cells and 877,376 um2,
500 cells and 14,060 um2 under 3.1's 42,883 cells and 891,436 um2 (record cells-3). This record
measures the main build of commit 71abc16 and reads sign-off's hold on the paths that the ECO stage's
hold recovery shortened.

What was run
------------

- ``make check-cell-count`` and ``make check-hold-buffers`` on a copy of the main build's layout of
  71abc16, with the flow targets left alone. The counts are those of the routed layout after fill:
  spares in, decap and fill out.
- A split of the same cells by instance name and master, made for this record on the routed DEF of
  71abc16 and on that of 3.1's release build (commit 06ff9c7), with the areas of the cell abstract
  that the check reads. It is not kept in the repository. Its totals equal the cell-count check's on
  both layouts.
- One OpenSTA session per mode at the fast corner on the routed netlist and the fast parasitics of
  the sign-off run on the same layout, set up as sign-off sets up its own sessions.

The checks report::

  CELL_COUNT 42398 standard cells (limit 43450), 876615 um2 (limit 895800 um2)
  CELL_COUNT of which 1748 spare cells, 22591 um2
  CELL_COUNT PASS
  HOLD_BUFFERS 921 hold buffers, 13270.5 um2 of 876614.7 um2 of standard cells, 1.51% (limit 8.0%)
  HOLD_BUFFERS PASS

Result
------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Cells
     - Area (um2)
     - Source
   * - bound
     - 43,450
     - 895,800
     - specification
   * - release 3.1 as placed
     - 42,883
     - 891,436
     - cells-3
   * - expected in 4.0
     - about 42,383
     - about 877,376
     - plan
   * - release 4.0 as placed (71abc16)
     - 42,398
     - 876,615
     - this record
   * - 4.0 against 3.1
     - -485
     - -14,822
     -
   * - 4.0 against the plan
     - +15
     - -761
     -
   * - room under the bound
     - 1,052
     - 19,185
     -

The count stays under the bound along the flow (same split, stage DEFs of the build). Hold repair at
global routing adds 478 hold cells and the ECO stage removes 476 of them again:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (71abc16)
     - Cells
     - Area (um2)
     - Cells named hold
   * - clock tree
     - 42,154
     - 874,809
     - 911
   * - global route
     - 42,872
     - 880,060
     - 1,389
   * - detail route
     - 42,874
     - 880,071
     - 1,389
   * - ECO and fill
     - 42,398
     - 876,615
     - 913

By cause
--------

Each cell falls in one class, by its name and master. Registers and clock gates are counted for the
compositor and the display side together, the two units whose output channels changed. Hold cells at
the output macros are the cells named hold whose chain of hold cells ends at a pin of an output macro
(3.1: 87, 97, 83 and 98 for the four macros, 4.0: 105 and 91).

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 12 24

   * - Class
     - 3.1
     - 4.0
     - Cells
     - Area (um2)
     - Plan (cells, um2)
   * - compositor and display registers
     - 1,377
     - 1,242
     - -135
     - -8,569
     - -135, -8,573
   * - their clock gates
     - 67
     - 47
     - -20
     - -617
     - -20, -617
   * - display gates
     - 532
     - 494
     - -38
     - -439
     - select logic about -30, -300
   * - compositor gates
     - 6,529
     - 6,585
     - +56
     - +546
     - (select logic)
   * - display tie cells
     - 42
     - 33
     - -9
     - -65
     - about -8, -58
   * - tie cells of the other units
     - 595
     - 582
     - -13
     - -94
     - none
   * - hold cells at the output macros
     - 365
     - 196
     - -169
     - -2,620
     - -184 and +8, -2,703
   * - other hold cells
     - 686
     - 717
     - +31
     - +223
     - none
   * - SRAM tie cells
     - 339
     - 269
     - -70
     - -508
     - -70, -508
   * - wrapper gates
     - 20
     - 16
     - -4
     - -33
     - -4, -36
   * - SRAM clock buffers (``clkbuf_sram``)
     - 26
     - 18
     - -8
     - -220
     - -5, -107
   * - spares
     - 1,749
     - 1,748
     - -1
     - -69
     - -102 and +136, +424
   * - other clock tree buffers
     - 2,871
     - 2,910
     - +39
     - -929
     - trees about -86, -1,582
   * - reset tree cells
     - 620
     - 604
     - -16
     - -436
     - (trees)
   * - scan-enable tree
     - 1,242
     - 1,219
     - -23
     - -455
     - (trees)
   * - fanout, setup, slew and load buffers
     - 2,802
     - 2,721
     - -81
     - -338
     - none
   * - fetch, pixel and register unit logic
     - 22,595
     - 22,575
     - -20
     - -167
     - none
   * - port buffers, antenna diodes, others
     - 426
     - 422
     - -4
     - -33
     - none
   * - total
     - 42,883
     - 42,398
     - -485
     - -14,822
     - -500, -14,060

These plan rows held: the registers (135, with the 66 compositor and 69 display registers that the
plan counted), their 20 clock gates, the display's tie cells, the SRAM tie cells, the wrapper gates
(one of the 16 is a nor2b_2, so 3 um2 short) and the hold cells at the output macros (-169 against
-176 net of the four added address pins).

These did not:

- Select logic. The display side lost 38 gates, but the compositor's gates rose by 56, so the two
  units together gained 18 cells and 107 um2 where the plan had -30 and -300. The compositor's
  netlist was not compared cell by cell with 3.1's, so the cause of the rise is not known.
- SRAM clock buffers. Eight went, not five.
- Spare groups. The spare stage places 101 groups as in 3.1, 24 in channels (3.1: 30) and 22 in the
  bands (3.1: 16), and its log drops two grid points with no register within 150 um. One group in the
  span buffer's channel has no flop, since no host lies within 162 um. The net change is -1 cell and
  -69 um2 against the plan's +34 cells.
- Tree buffers. The clock trees gained 39 buffers outside the SRAM clock buffers and the reset and
  scan-enable trees lost 39, so the trees kept their count where the plan expected about -86. Their
  area fell 1,820 um2, more than the 1,582 expected, because the clock trees use 72 fewer buf_16 and
  80 more buf_8.

Outside the plan's rows, the fanout, setup and load repairs placed 81 fewer buffers and the other
hold cells rose by 31. The measured total lands 15 cells over the plan's figure and 761 um2 under it.

Hold buffers
------------

The hold-buffer check counts 921 hold buffers (913 named hold and 8 delay cells of other names),
13,270.5 um2 or 1.51% of the standard-cell area, against the limit of 8%. Release 3.1 had 1,054 and
1.75% (record closing-8).

Hold recovery on sign-off's parasitics
--------------------------------------

The ECO stage removed 476 hold cells where the flow's own extraction left at least 0.06 ns on the
paths through them (setting ``hold_recovery_margin``). The stage lists 477 load pins of those cells.
47 of them are inputs of cells removed later in the same chain, so 430 pins remain in the routed
netlist, and each path through a removed cell passes one of them. For each pin we read the worst hold
slack through it and the worst path (``report_checks -path_delay min -through``). The sessions read
the fast views of the cells and both macros, the routed netlist, sign-off's fast parasitics and the
committed constraints of the mode, with propagated clocks, on-chip variation, the constraints' 5%
derates, and recovery and gating checks, as sign-off's own session does.

The sessions agree with sign-off. Their worst hold is 0.041912 ns at func fast and 0.041912 ns at
shift fast, both equal to the sign-off run's timing reports. That run gives 0.141 ns of worst setup
slack (func slow) and 0.042 ns of worst hold slack (fast, both modes) on this layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths through the load pins, fast
     - func
     - shift
   * - pins timed in the mode
     - 198
     - 309
   * - least hold slack (ns)
     - 0.042
     - 0.042
   * - pins and endpoints under 0.06 ns
     - 2
     - 3
   * - under 0.07 ns
     - 5
     - 27
   * - under 0.10 ns
     - 30
     - 285
   * - under 0 ns
     - 0
     - 0

Every pin is timed in at least one mode. Func does not time 232 of them, nearly all on the commit
crossing of ``u_registers.u_commit`` that only shift times under scan_clk, and shift does not time 121,
62 of them macro inputs. The paths under 0.06 ns are exactly the sign-off's hold endpoints under
0.06 ns at fast in either mode. Every other endpoint of the sign-off run has more.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 34 34

   * - Slack (ns)
     - Mode
     - Removed cell
     - Endpoint
     - Startpoint
   * - 0.042
     - both
     - hold13999
     - ``u_fetch.g_layer[3].u_layer.words[1]`` SCD
     - ``u_compositor.u_yuv.red_term[16]``
   * - 0.055
     - shift
     - hold13720
     - ``u_registers.u_commit.layer_committed[1][33]`` D
     - ``u_registers.u_commit.layer_hold[1][33]``
   * - 0.060
     - both
     - hold13792
     - ``u_compositor.layer_word[1][5]`` SCD
     - ``u_fetch.g_layer[1].u_layer.write_data[9]``
   * - 0.062
     - shift
     - hold13703
     - ``u_registers.u_commit.layer_committed[2][44]`` D
     - ``u_registers.u_commit.layer_hold[2][44]``
   * - 0.062
     - both
     - hold13697
     - ``u_compositor.g_layer[1].u_layer.pixel[5]`` SCD
     - ``u_fetch.g_layer[1].u_layer.write_data[1]``

The worst path of the whole sign-off run at fast, in both modes, is the first of these. It is a
direct scan connection from a flop under the compositor's gated tree to one under the fetch gate's
tree, with no cell between them now. With the flow's own fast extraction in the same session, the
worst path through the load pins reads 0.066 ns in both modes and none is under 0.06 ns. Sign-off's
extraction reads these paths a median 20 ps (func) and 26 ps (shift) tighter, and at most 43 ps. On
the worst path the capture clock arrives 183 ps after the launch clock with sign-off's parasitics
and 159 ps with the flow's, so the extra 24 ps are skew between the two gated trees. The data arc is
the launch flop's clock to Q in both.

Against the stage's own estimate for each cell (its slack before removal less the cell's gain), the
sign-off slack is lower for 233 of the 429 cells with a pin left, by a median 14 ps and at most 30 ps.
The 0.06 ns margin was set to cover a 36 ps gap between the two extractions (record cells-3). In 4.0
the gap reaches 43 ps on these paths, and the margin still leaves every one of them positive, with
0.042 ns at worst against 3.1's sign-off worst hold of 0.049 ns.

Not checked
-----------

- The paths through the load pins were read at fast only. Sign-off's worst hold at slow is 0.272 ns
  and at typical 0.132 ns over all endpoints.
- The rise of the compositor's gates was not traced to its source.
- The sign-off run on this layout was still running when the record was written. Only its parasitics
  and its timing reports were read, not its verdict.
- The class split goes by instance name. Cells that synthesis renamed or a stage inserted under
  another prefix fall into the unit rows.
