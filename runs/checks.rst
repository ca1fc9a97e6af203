The flow's own checks on bad inputs
===================================

Each check that the flow adds was run once on an input broken on purpose, to see it fail. The broken
inputs were scratch copies of a placed database of 2026-12-25, changed by a short script of OpenROAD
commands, or scratch copies of a constraint or settings file. None of them is kept.

Constraints and placement (``checks/placement.tcl``, and the constraint reader in ``flow/load.tcl``)
------------------------------------------------------------------------------------------------------

Faults put in: the output delays of ``axi_awvalid`` left out of a copy of the functional constraints, the
span buffer moved 150 um south onto its neighbour and 1 nm off the manufacturing grid, and the VDD pin of
one NAND gate disconnected::

   CHECK FAIL  func: every endpoint is constrained and every register clocked Warning: There is 1 unconstrained endpoint.
   CHECK FAIL  u_span_buffer.u_macro is fixed inside the core, on the grid, clear of other macros off the manufacturing grid, overlaps u_output_even0.u_macro
   CHECK FAIL  no cell overlaps a macro or another cell DPL-0033
   CHECK FAIL  every supply pin is on a supply net (1 open: _2082_/VDD)
   Error: placement.tcl, 74 CHECK 4 failed

``check_power_grid`` alone passed on the open VDD pin, since it checks the grid's shapes; the pin-by-pin
test is what caught it.

A copy of the functional constraints that names a port ``lcd_blank``, which the design lacks, stopped the
first read of the constraints, with the line ``CONSTRAINTS constraints/abelia_gdc.func.sdc:`` followed by
the timer's warning that port ``lcd_blank`` was not found.

Floorplan and scan (``checks/floorplan.tcl``)
---------------------------------------------

Faults put in: ``utilization`` raised to 0.58 in a copy of the settings, the odd0 output buffer mirrored to
MX, ``axi_awvalid`` moved to the south edge, the SCD pin of a fetch-unit flop fed from a display flop,
and the signal layers set to Metal2 to TopMetal1::

   CHECK FAIL  utilization 53.9 % (from 58 %, at most 7 points of repair on top)
   CHECK FAIL  u_output_odd0.u_macro in MX, pins facing south
   CHECK FAIL  u_output_odd0.u_macro: 42 port registers, 42 outside its channel (342 to 435 um) ...
   CHECK FAIL  axi_* core_clk core_rst_n on the north edge axi_awvalid
   CHECK FAIL  chain 1: scan_in[6] to scan_out[1], 428 core flops, 344 of another clock, 0 without scan_en, ends on a synchronizer's first stage: 0
   CHECK FAIL  chain 6: ? to scan_out[6], 107 pix flops, 0 of another clock, 0 without scan_en, ends on a synchronizer's first stage: 0
   CHECK FAIL  every scan flop is on a chain (849 not: ...)
   CHECK FAIL  signals routed on Metal2-Metal5, at most Metal5 (database: TopMetal1)

In a second copy, ``scan_out[7]`` was moved onto the first stage of the core reset synchronizer in the
ring domain::

   CHECK FAIL  chain 7: scan_in[7] to scan_out[7], 881 ring flops, 0 of another clock, 0 without scan_en, ends on a synchronizer's first stage: 1

The first version of this test took a first stage to be a flop fed by another clock's register only, and
so missed reset synchronizers, whose first stage is fed by a tie. It now also counts a port or a tie as
the foreign source.

Not broken on purpose: the rows in a channel (the check counts them; no run had too few) and a signal
wire above Metal5 on a routed database.

GDS merge (``flow/gds.py``)
---------------------------

A copy of the merge that reads the cell GDS alone, without the SRAM's, stopped with::

   GDS cells without a layout: RM_IHPSG13_2P_512x32_c2_bm_bist
