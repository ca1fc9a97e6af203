cells-2: the cell count of release 3.0
======================================

Release 3.0 must place at most 43,450 standard cells of at most 895,800 um2, the bounds of 2.0 to 2.2,
with the stream buffer in. 2.2's layout has 43,180 cells and 867,944 um2. The buffer is 977 cells in
synthesis (33,241 against 32,192 for the whole design), and on 2.1's layout each no-reset flop carried
about 0.7 cells more (ties shared by eight, clock, scan-enable and data buffers). The smaller spare grid
was to pay for it. Every build below is ``make gds THREADS=8`` in the main build folder on the frozen
RTL, counted by ``make check-cell-count`` and ``make check-hold-buffers``.

.. list-table::
   :header-rows: 1
   :widths: 8 50 12 12 18

   * - Build
     - Change
     - Cells
     - Area (um2)
     - Note
   * - 1
     - first merge: outline at 10 channel rows, density 0.62, 117 spare groups, a reset buffer of its
       own for every spare flop
     - 44,549
     - 902,024
     - 1,959 hold buffers
   * - 2
     - 12 channel rows and density 0.70 from the outline trials (record outline-1), spare flops share
       first-level reset nets unless near the farthest register, SRAM ties shared over 60 um
     - 43,878
     - 896,032
     - 1,960 hold buffers
   * - 3
     - SRAM ties shared over 120 um, four spare groups a channel (105 groups)
     - 43,821
     - 895,323
     - spare check failed: two pix flops 450 um from their reset buffer
   * - 4
     - a spare flop more than 100 um from its first-level buffer takes its own, three groups a
       channel (95 groups)
     - 43,019
     - 890,001
     - spare check failed: registers at the top of the bands 168 um from a group
   * - 5
     - band groups at half the band's height in strips of 90 um (101 groups), commit 9ef1891
     - 43,555
     - 894,341
     - 1,873 hold buffers; spare check passed
   * - 6
     - hold repair left to global routing (no repair at the clock tree stage)
     - 44,138
     - 897,019
     - global routing inserted 2,345 hold buffers; taken back
   * - 7
     - far feeds for SRAM pins that miss their clock aim by more than 0.25 ns, commit 22f8593
     - 43,549
     - 894,528
     - 1,875 hold buffers; the release layout

Builds 4 and 5 differ by six band groups (102 cells) and by 434 cells of hold and repair buffers: the
flow is repeatable for a given input, but a change of placement moves the hold count by a few hundred
cells. At the clock tree stage the hold repair inserted 1,440 buffers in build 5, and global routing 409
more. Left to global routing alone (build 6) it inserted 2,345, since the routes slow the launch clocks
of many paths that the placement estimate found early, so the tree stage keeps its repair.

Against 2.2 the release layout has 405 more scan flops, about 300 more cells of read select, 56 more
clock gates, about 250 more clock, reset and scan-enable buffers and about 160 more hold buffers, and
294 fewer spare cells (101 groups against 139). The area bound holds with 1,272 um2 to spare, and the
sign-off's goal on cell area passes. The cell count stays 99 cells over its bound after the attempts
above: the outline trials, sharing of reset nets and SRAM ties, and the spare grid as large as the
rule of 150 um to each kind allows (the grid of 95 groups left registers 168 um from a group). The miss
stands in ``signoff/pending`` with this figure.

Not tried: a smaller hold margin at the SRAM inputs (0.1 ns, which the kit's SRAM needs at fast), a
scan order by clock leaf, which would shorten the scan hops across gated leaves, and dropping the
crossing spares.
