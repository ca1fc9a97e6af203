relayout-1: laying out the mended RTL
=====================================

The RTL of commit 30ce635 (record lanes-2) elaborates the delivered one-lane block with new text, and
synthesis gives another netlist (33,033 cells by ``flow/unit_cells.py`` against 4.0's 33,108, the same
7,638 registers), so the block was laid out again with 4.0's scripts and outline. The flow met timing at
the first try (its own figures after the ECO stage, func slow setup 0.166 ns, func fast hold 0.061 ns).
Sign-off and the project's checks then found five misses, one after another, each on a net that the
flow's repair does not time. Every fix went into the scripts, and the layout was rebuilt from the stage
that changed. Trial builds ran in a second build folder, with ``signoff run --only electrical,slack`` and
the single project check concerned.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Layout
     - Miss
     - Cause
     - Fix
   * - 30ce635
     - sign-off electrical: ``u_command_fifo.u_macro/A_WEN`` and ``A_MEN`` at 0.6003 ns of slew, limit
       0.5952 ns (func and shift slow)
     - the wrapper's single-strength nor2b enable gate behind an enable input of 0.67 ns; the clock tree
       stage's repair also sized the gate down when it was given a stronger one
     - 95ab8b8: next drive strength, dont_touch from detailed placement on
   * - 95ab8b8
     - sign-off electrical: six scan_mode inputs of the enable gates at up to 2.562 ns
       (``u_span_buffer._038_/A``), limit 2.507 ns
     - inverter pairs from synthesis and placement on scan_mode; the tree builder stopped at the first
       inverter and repair had left a single-strength buffer driving six gates across the east column
     - fa43b16: scan trees through inverters, none of them left (six cells removed)
   * - fa43b16
     - project clock check: layer buffer 3's read-port lead 0.197 ns, band 0.2 to 0.3 ns
     - the tuner left it at 0.218 ns at global routing, inside its 0.025 ns guard of the 0.24 ns aim;
       it fell by 0.011 ns to the routed wires and 0.010 ns more to the check's reading after the ECO
       stage
     - f420703: aim 0.25 ns, guard 0.015 ns
   * - f420703
     - project reset check: the pix root net at 0.205 ns of slew above a spare flop, limit 0.20 ns
     - the root drove five twigs spread over 790 um of the west column (4.0: 0.140 ns on a similar net)
     - 4be343f: a top level longer than 700 um gets one more level (two branches on pix)
   * - 4be343f
     - project spare check: spare_g029_flop 154 um from its clock leaf's driver, limit 150 um
     - the flop shared an ordinary leaf with registers, and the spare leaf pass only moved flops on leaves
       of their own or beside read capture registers
     - 8121f01: such a flop also takes another leaf within reach (six moved, longest clock wire 141 um)

The whole sign-off on the layout of fa43b16 gave SIGNOFF PASS (29 passed, DRC and LVS among them; setup
0.097 ns, hold 0.030 ns). It is not the delivered layout, since the clock check missed on it.

Trial of 8121f01
----------------

``signoff run --only electrical,slack`` passes (setup 0.167 ns, hold 0.086 ns). The clock check reads
the six core read-port leads at 0.225 to 0.245 ns at func slow, the earliest capture flop at least
0.172 ns behind its port. The reset check passes (on 4be343f, whose reset trees are the same: slowest net
above a spare flop core 0.162, pix 0.143 ns) and so does the spare check. The whole sign-off and every
project check on this layout are record closing-10.

Unchecked
---------

The scan_mode nets are constant in both modes, so no timing check bounds their slew beyond the library's
limit. The flow reports the worst slew on the scan_mode tree (0.483 ns at slow on the trial build).
