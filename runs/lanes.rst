Lane count at the first synthesis
=================================

We synthesized the full design once for each lane count with the project's
synthesis script and the functional constraints, at the slow corner, before
scan insertion. The cells per unit for LANES = 2 (run ``synth``, commit
c6347bb) were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - u_pixel
     - 14,979
   * - u_fetch
     - 8,433
   * - u_compositor
     - 7,753
   * - u_registers
     - 5,082
   * - u_display
     - 1,306
   * - top, wake controller, clocks and memory wrappers
     - 812
   * - total
     - 38,365

The totals for each lane count, same commit with only ``LANES`` changed:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
   * - 1
     - 38,333
     - 6,936
   * - 2
     - 38,365
     - 6,936
   * - 3
     - 38,442
     -
   * - 4
     - 38,443
     -

The lane count hardly moves the size, because the lanes only widen the
packer that assembles 64-bit write beats; the span pipeline, the blend lane
and the planners are shared. Every count lies about 16% above the planned
33,000 before the clock tree and repair add their buffers. We set LANES = 1,
the count nearest 33,000. A lane then fills one pixel a cycle, which the
pixel processor's own harness measured at 1.0 pixels per lane and cycle.
The placed count for LANES = 1 is in the run table.
