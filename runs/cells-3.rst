cells-3: the cell count of release 3.1
======================================

Release 3.0 placed 43,549 standard cells against its bound of 43,450 (record cells-2), with 894,528 um2
against 895,800 um2. Release 3.1 keeps both bounds. The plan budgeted the new chain order and reset
trees at about 43,439 cells and 893,728 um2, 11 cells under the bound, less than one build's swing.
Every count below is ``make check-cell-count`` on the routed layout: spares in, decap and fill out.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 12 14

   * - Build
     - Commit
     - Cells
     - Area (um2)
     - Hold buffers
     - Source
   * - release 3.0
     - b9c0aee
     - 43,549
     - 894,528
     - 1,875
     - closing-7
   * - balanced chains under clock gates, 3.0's reset trees, on 3.0's placement (build 2)
     - 236e065
     - 43,310
     - 891,235
     - 1,624
     - chains-1
   * - 3.1 reset trees, 3.0's chains, on 3.0's placement (build 8)
     - 2cf27bb
     - 43,427
     - 895,976
     - not counted
     - resets-4
   * - both merged
     - 45a1577
     - 43,460
     - 895,639
     - 1,631
     - main build
   * - as merged, hold cells of the tree stage removed at global routing where the routed estimate
       left them spare
     - not kept
     - 43,462
     - 895,622
     - 1,634
     - main build
   * - as merged, hold cells removed in the ECO stage on the extracted layout
     - 791ed69
     - 42,883
     - 891,436
     - 1,054
     - main build

The hold buffer figures are those of ``make check-hold-buffers`` (spares left out).

Chain order and trees
---------------------

The chain order under clock gates took the hold cells on nets that reach only scan inputs from 112 in
3.0 (review-6's count) to 27 on 3.0's placement and 3 in the release layout. The merged build still
came out 10 cells over the bound. Against 3.0, hold cells fell by 222 and the reset trees by 18, but
the clock trees gained 85 buffers and the fanout, setup and load repairs 53. Hold repair in shift
also moves with the trees: the ring-to-pix crossing of the display timing registers
(``u_registers.u_timing``) took 83 hold cells where 3.0 needed one, while the ring-to-core crossing of
``u_registers.u_commit`` fell from 273 to 141. These are functional D paths that sign-off times under
scan_clk in shift, so they must be repaired, and their count follows the skew between two gated leaves
of different trees.

Hold recovery
-------------

The tree stage repairs hold on the placement estimate (1,127 cells in the merged build), and global
routing adds more (501). On the extracted layout of the merged build, 831 of the 1,628 hold cells had
more hold slack at fast than their own delay. Removing them where the routed estimate of global
routing allows saved nothing: 122 went, and the repair after the twins' tuning put back 125 more than
before. The global-route estimate reads fast hold tighter than the extraction, so the spare cells show
only after detailed routing.

The ECO stage now removes them there. It reads the hold slack through each hold cell over both modes
and corners on the extracted layout, with the SRAM hold margin in place, and removes the cell when the
slack less the cell's delay stays at least 0.06 ns. That margin covers the 36 ps by which this
extraction has read fast hold better than sign-off (setting ``hold_recovery_margin``). Slack is read
again after each removal, so a chain of cells on one path gives up only what the path can spare. The
merged nets are routed again in the stage's incremental round::

  ECO before func_fast  wns   2.595  tns    0.000  hold   0.084  slew 0  cap 0  fanout 0
  ECO hold recovery: 577 hold cells removed
  ECO cells new, resized or moved 0  nets rerouted 500
  [INFO DRT-0199]   Number of violations = 0.
  ECO after  func_fast  wns   2.595  tns    0.000  hold   0.072  slew 0  cap 0  fanout 0
  ECO after  shift_fast wns  27.001  tns    0.000  hold   0.071  slew 0  cap 0  fanout 0

The sign-off's timing group on that layout (``--only timing``) passed, with worst setup slack 0.116
ns and worst hold slack 0.049 ns, as in 3.0 (0.049 ns). The recovery removes nothing that sign-off
needs and adds no cell, so it cannot raise the count.

Result
------

Release 3.1 places 42,883 standard cells, 567 under the bound and 666 under 3.0's 43,549, with
891,436 um2 (4,364 um2 under the bound). Against 3.0:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Cells by name
     - 3.0
     - 3.1
     - Change
   * - hold cells
     - 1,896
     - 1,097
     - -799
   * - clock tree buffers
     - 2,812
     - 2,897
     - +85
   * - reset tree cells
     - 638
     - 620
     - -18
   * - fanout, setup and load buffers
     - 2,600
     - 2,653
     - +53
   * - logic, ports, scan trees, remapped cells
     - 33,776
     - 33,789
     - +13
   * - spares (names of the spare stage)
     - 1,827
     - 1,827
     - 0

The hold cells by name include the delay cells that the ECO and fill stages count among hold
buffers and a few of other stages.

Spare saving
------------

Record cells-2 gave 294 fewer spare cells in 3.0 than in 2.2, and ``signoff/pending`` 646. The count
of the spare cells is 2,395 in release 2.1's layout, which 2.2 kept (the idle power check of run
closing-5: ``IDLE_POWER idle: 2395 spare cells``), and 1,749 in 3.0's (``CELL_COUNT of which 1749 spare
cells`` in run closing-7), so 3.0 has 646 fewer. The figure 294 of cells-2 is wrong. Release 3.1 keeps
3.0's 1,749.

Not done
--------

- The hold recovery was judged on the ECO extraction and on one sign-off timing run of the merged
  layout. Its margin is the stage's own, not measured again on 3.1.
