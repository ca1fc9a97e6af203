Project checks on bad inputs
============================

The project's own checks (``checks/checks.mk``) measure what the sign-off command leaves out: the clock
trees, the hold-buffer area, idle power, TopMetal2, scan shift and the reset X run. We ran each of them
once on an input broken on purpose and once on a missing input, in scratch folders under
``build/checks``. None of the broken inputs is kept. The layouts used were scratch copies of the flow's
results of 2026-12-25: a placed database with a plain clock tree built in scratch, and the routed
route-1 and route-2 layouts.

Clock trees (``check-clock-tree``)
----------------------------------

A plain tree, built on the placed database without the flow's handling of the SRAM clock pins, leaves the
macro pins early::

   CLOCK_TREE func slow core: 5657 register and 16 macro clock pins, insertion 2.420 ns, skew 0.780 ns
   CLOCK_TREE MISS func slow core: skew 0.780 ns over 0.6 ns
   CLOCK_TREE MISS shift slow scan: skew 0.780 ns over 0.6 ns

A copy of the functional constraints with ``set_max_transition -clock_path 0.15`` on the three clocks
gave 24 misses on the same layout, the worst at a tree buffer::

   CLOCK_TREE func slow core: 8425 tree pins, worst rise slew 0.173 ns at clkbuf_4_7_0__1759_/A, limit 0.150 ns
   CLOCK_TREE FAIL func slow: 24 misses

On route-2, a copy of the script with the macro clock slew limit lowered to 0.05 ns, and another that
looks for the wake controller under a wrong name, printed::

   CLOCK_TREE MISS func slow: clock slew 0.052 ns at u_command_fifo.u_macro/A_CLK over 0.050 ns
   CLOCK_TREE FAIL func slow: 18 misses
   CLOCK_TREE FAIL func slow: no wake controller register (u_wakeup.*) among the core sinks

Inputs that could not be read::

   CLOCK_TREE FAIL func fast: cannot read build/checks/snap/none.spef (CHECK_SPEF)
   CLOCK_TREE FAIL func slow: build/checks/final/fill.def not read: ODB-0421

The second was the route-1 DEF read with the kit's technology LEF, which lacks the via rule that the
flow's copy generates. The checks now read the flow platform's LEF, as the flow does.

Hold buffers (``check-hold-buffers``)
-------------------------------------

Hold buffers are the instances whose names carry the repair's prefix ``hold``, and every delay cell. A
copy of the placed-and-tree DEF with nine copies of each of its 729 hold buffers added, and a copy in
which they were renamed ``keep`` and made plain buffers, printed::

   HOLD_BUFFERS FAIL 10.99% of the standard-cell area is hold buffers, over 8.0%
   HOLD_BUFFERS FAIL hold repair inserted 729 buffers, but none is recognised in build/checks/bad/hold_renamed.def
   HOLD_BUFFERS FAIL cannot read build/checks/snap/missing.log

Idle power (``check-idle-power``)
---------------------------------

The placed database, with no clock tree, gives slews outside the Liberty tables, and the power report
then holds NaN. A wrong scope for the traces leaves the pins without activity::

   IDLE_POWER FAIL idle: the power report holds a value that is not a number
   IDLE_POWER FAIL idle: only 0.0% of the pins have activity from build/checks/snap/idle_window.vcd under abelia_gdc_tb/u_dut

On route-2 the workload run fails its own checks on the netlist (``drawing read ... issued while the
write ... has no response``), so the check stops with ``BENCH FAIL exit 1``. Taken by hand from that
failing run, the figures are 6.524 mW idle against 43.498 mW under the workload::

   IDLE_POWER FAIL idle standard-cell power is 15.00% of the workload's, over 12.0%

TopMetal2 (``check-topmetal2``)
-------------------------------

Scratch GDS files with a Metal5 square and two TopMetal2 lines (6 um and 2 um wide, 100 um long):

========================================  =================  ============
TopMetal2 drawn                           TM2.bR violations  verdict
========================================  =================  ============
none                                      not measured       pass
lines 4 um apart, 100 um run              1                  fail
lines 6 um apart, 100 um run              0                  fail
lines 4 um apart, 40 um run               0                  fail
one 4 um square on 134/22 (fill)          not measured       fail
========================================  =================  ============

::

   TOPMETAL2 TM2.bR at (6.00, 0.00) to (10.00, 100.00) um
   TOPMETAL2 FAIL 2 shapes on TopMetal2, which belongs to the chip
   TOPMETAL2 FAIL cannot read build/flow/abelia_gdc.gds

Scan shift (``check-scan-shift``)
---------------------------------

In one copy of the tree netlist, the SCE pin of ``u_fetch.g_layer[1].u_layer.request_block[20]`` was tied
low; in another, the SCD pin of a landing FIFO flop was tied high::

   SCAN_SHIFT chain 1 bit 18: scan_out x, expected 0 at 38499.0 ns
   SCAN_SHIFT FAIL 1008 wrong bits, 0 chains shorter than traced, 21102 functional input changes
   SCAN_SHIFT FAIL chain 3 is held at constant 1 after 5 flops

From release 1.1 the layout adds each reset synchronizer's scan bypass, and the check also pulses the
three reset pins in scan mode with the scan clock standing and reads every flop that has a reset back
through the chains. On a copy of the first 1.1 netlist (gating-1) whose core bypass had its select tied
low, the shift itself broke, since the core reset then followed the shifting synchronizer; with its A1
input tied high instead, only the reset part failed::

   SCAN_SHIFT FAIL 3210 wrong bits, 6 chains shorter than traced, 32254 functional input changes, 0 of 3578 flops not cleared by a reset in scan mode
   SCAN_SHIFT FAIL 0 wrong bits, 0 chains shorter than traced, 32254 functional input changes, 1422 of 3578 flops not cleared by a reset in scan mode

Reset X (``check-reset-x``)
---------------------------

In a copy of the route-2 netlist, the input of the buffer that drives ``ring_out_valid`` was left
floating::

   RESET_X ring_out_valid unknown in 3335 samples, first at 202.128 ns, all reset
   RESET_X FAIL 3335 of 3335 samples had an unknown control output

The unbroken route-2 netlist fails too, on ``axi_wlast``, which the RTL loads without a reset.

Floorplan (``check-floorplan``), release 1.1
--------------------------------------------

Release 1.1 keeps the outline frozen at RTL freeze with fewer cells, so placed utilization fell to 52.3%,
under the starting 53% that the check used as its floor. The check now holds the core to its frozen size
and utilization to at most 7 points above the start. Run on the reset-1 layout with a frozen size of
2,300.00 x 1,852.20 um and a starting utilization of 45% put in by a scratch copy of the script::

   CHECK FAIL  core 2311.68 x 1852.20 um, frozen at 2300.00 x 1852.20 um
   CHECK FAIL  utilization 52.3 % (started at 45 %, at most 7 points of repair on top)

Reset trees (``check-reset-tree``), release 1.1
-----------------------------------------------

``flow/reset_report.tcl`` fails where a recovery or removal path is missing (seen in record reset-1 with
one flop's clock pin tied low) and, as a check, where any slack is negative or the core reset arrives
later than the settings allow. Run on the reset-1 layout with that bound put at 1.0 ns in a scratch copy::

   RESET FAIL core_reset arrives 1.540 ns after its synchronizer

Missing inputs
--------------

Every check stops on an input that it cannot read, for example::

   SCAN_SHIFT FAIL cannot read build/checks/none.v
   RESET_X FAIL cannot read build/checks/none.v
   IDLE_POWER FAIL cannot read build/checks/none.spef

Routed layout
-------------

The same checks on route-2, unchanged:

=============  ==========================================================  =========
Check          Figure                                                      Verdict
=============  ==========================================================  =========
clock trees    core 2.288 ns and 0.354 ns, scan 2.361 ns and 0.442 ns      pass
               (slow insertion and skew); macro clock slew 0.058 ns
hold buffers   1,156 buffers, 1.84% of 813,539 um2                         pass
idle power     workload run fails its own checks                           fail
TopMetal2      no shape                                                    pass
scan shift     8 chains, 6,936 flops, 1,931 cycles                         pass
reset X        axi_wlast unknown after every reset                         fail
=============  ==========================================================  =========

Not tried on purpose: a clock tree pin that no clock reaches, and a netlist whose chain passes through
a logic gate.

ECO start (``eco/start_digest.py``)
-----------------------------------

The release 1.2 ECO stage stops unless the database that it reads has the digest of release 1.1's
routed layout, which ``eco/start.digest`` holds. We moved ``u_registers.u_node.read_low[0]`` one site
(0.48 um) east, once in a copy of ``fill.def`` and once in a copy of ``fill.odb`` written by a scratch
script, both under ``build/scratch``. The digest of the DEF copy, and the stage run on the database copy
(``FLOW_DIR`` pointing at it), both exited 1::

   START build/scratch/bad_fill.def: cells 183612 nets 40217 sha256 d0a07e910c1b1b97...
   START expected: cells 183612 nets 40217 sha256 6525e26e468a82336ed3554b1b2a064a...
   START build/scratch/bad_fill.def is not the layout that the ECO was derived on; stopped
   Error: eco1.tcl, 16 ECO start: START build/scratch/bad_eco/start.def: ... is not the layout that
   the ECO was derived on; stopped

Open items in CI
----------------

``checks/listed.sh`` lets a failed project check through CI only when its key stands in
``signoff/pending``. Run with a key that the file does not list, before any row existed, it printed and
exited 1::

   equivalence FAIL not listed in signoff/pending

The first CI rehearsal on a clean checkout then stopped at that line, because the equivalence job could
not find the synthesis hints that the committed scripts did not yet write.

Read port leads (``check-clock-tree``), 133 MHz
-----------------------------------------------

From the 133 MHz speed grade the clock-tree check also bounds, at func slow, the lead of each core read
port's B_CLK over its own 32 DOUT capture registers (0.2 to 0.3 ns) and its clock slew (0.1 ns). We ran
it on three inputs from the clock-3 runs, each in ``build/checks/bad``. The first was the layout of the
flow before clock-3, whose read ports aim at the register mean. The second was a copy of the clock-3
``fill.def`` in which the twin of ``u_layer_buffer2`` B_CLK (``clkbuf_sram_8``) was moved from
``clknet_leaf_14__1384_`` to ``clknet_3_1__f__1384_``, read with the unchanged SPEF. The third was the
clock-3 layout checked by a scratch copy of the script with the read port slew limit set to 0.03 ns::

   CLOCK_TREE MISS func slow: u_layer_buffer0 B_CLK leads its capture registers by -0.026 ns, outside 0.20 to 0.30 ns
   CLOCK_TREE FAIL func slow: 6 misses
   CLOCK_TREE FAIL func slow: 2 clock drivers have no parasitics in build/final_flow_copy/fill_slow.spef, clkbuf_3_1__f__1384_/X first
   CLOCK_TREE MISS func slow: clock slew 0.052 ns at u_span_buffer.u_macro/B_CLK over 0.030 ns
   CLOCK_TREE FAIL func slow: 6 misses

The moved twin stops the check before the lead is taken, because the SPEF no longer matches the DEF. A
moved twin with parasitics of its own was not tried.

Footprint (``check-footprint``, ``check-handoff-footprint``)
------------------------------------------------------------

The footprint check writes the layout's abstract as ``make handoff`` does and compares it with release
1.2's (``checks/handoff/release_1.2.lef``). On release 1.2's own layout (clean clone of 69accde) it passed
with 346 pins. On the first 7.52 ns layout with the read lead (commit 21a45e4), whose pins the flow
still placed by itself, it failed on 286 sections, which is how we found that the pins had moved::

   FOOTPRINT FAIL lef: pin axi_araddr[12], line 9: 'RECT 1379.9 1874.16 1380.1 1874.88 ;' became 'RECT 1233.98 1874.16 1234.18 1874.88 ;'
   FOOTPRINT FAIL lef build/checks/footprint/abelia_gdc.lef differs from checks/handoff/release_1.2.lef, sections changed: 314

The floorplan now places every pin from the reference. On that layout, a scratch copy of the routed
database with ``lcd_de`` moved 4.8 um east (``build/period/badpin``) failed the check as well. The
antenna figures of the pins differ with every new layout and are counted apart, outside the footprint.

Cell count (``check-cell-count``)
---------------------------------

The check counts standard cells as placed and their area against 43,450 cells and 895,800 um2. On the
first 7.52 ns layout with the read lead (commit 21a45e4) it read 40,100 cells and 819,115 um2 and passed.
A scratch copy of the script with the count limit set to 40,000 failed on the same layout::

   CELL_COUNT FAIL 40100 standard cells, over 40000
   CELL_COUNT FAIL exit 1, see build/period/cc2/cell_count.log

Earliest capture register and other SRAM pins (``check-clock-tree``), 133 MHz
-------------------------------------------------------------------------------

After review-2 (faults V1 and V3) the clock check also bounds, at slow, the lead of each core read port
over its earliest capture register (at least 0.11 ns, what the read budget needs) and the offset of every
other SRAM clock pin from its clock's register mean (at most 0.3 ns). On the layout of int-1 both passed
in all four sessions. A scratch copy of the script with the bounds set to 0.2 ns and 0.1 ns failed on the
same layout (``build/period/ctbad``)::

   CLOCK_TREE MISS func slow core: u_output_even1.u_macro/A_CLK is -0.247 ns from the register mean, over 0.10 ns
   CLOCK_TREE MISS func slow: u_layer_buffer1 B_CLK leads its earliest capture register by 0.148 ns, under 0.20 ns

Workload power (``check-idle-power``), 133 MHz
-----------------------------------------------

From release 2.0 the idle-power check also bounds the workload's standard-cell power at typical at 30 mW.
On the layout of int-1 it read 26.322 mW and passed. A scratch copy of the script with the bound at 20 mW,
run on the same activity files, failed and exited 1::

   IDLE_POWER workload 26.322 mW in standard cells (limit 20.0 mW)
   IDLE_POWER FAIL workload standard-cell power 26.322 mW, over 20.0 mW

Spare cells in the equivalence cut (``make equiv``)
---------------------------------------------------

From release 2.1 the cut leaves a cell under the spare prefix (``spare_``) out of the parts only when it
is wired as a spare. Its inputs must be on spare ties, and a spare flop must sit on the scan_en tree, in
a scan chain, on a clock gate or root mux output and on the reset tree of that same clock. Its outputs
must be unloaded, except the flop's Q, which may reach scan data inputs and ``scan_out`` only.

The inputs were scratch copies of release 2.0's placed netlist (``build/spares_test``), made by a script
that adds four groups of 17 spares:

- a core flop between two chained flops, on a clock gate output
- a pix flop at the head of chain 6, on the pix root mux output
- a ring flop at the tail of chain 7, ahead of the ``scan_out[7]`` output buffer
- a core flop behind a hold buffer of a chain, clocked through an added buffer and reset straight from
  the core bypass mux

The copy cut with ``spares dropped: 68``, and ``make equiv`` on it (commit c8dc08d, two threads) proved
every part equal:

==============  ====================  ==========  ==========
Part            Module                Time        Result
==============  ====================  ==========  ==========
top             abelia_gdc            1 s         EQUIVALENT
u_pixel         pixel_processor       14 s        EQUIVALENT
u_fetch         fetch_unit            5 s         EQUIVALENT
u_compositor    compositor            9 s         EQUIVALENT
u_registers     register_block        6 s         EQUIVALENT
u_display       display_controller    1 s         EQUIVALENT
==============  ====================  ==========  ==========

The placed netlist of the spares stage at commit 7c3f4d0 (139 groups, built with ``make placed
THREADS=2``) cut with ``spares dropped: 2363``, and every part proved equal there too. Release 2.0's own
placed netlist, with no spares, cut to the same six parts and held scan pins as before the change. Seven broken copies each stopped the cut with exit 1. In the order of the lines below, a
spare NAND2 output drove one input of a pixel processor NAND2 in place of its own net, a spare flop had
CLK on a spare tie, a spare tie drove a fetch unit NOR2, a spare flop's Q also drove a compositor XOR2,
a core spare flop was reset from the pix reset tree, a spare flop had SCE on a spare tie, and a spare
diode was connected to the ring reset tree::

   CUT spare spare_g000_nand2_0.Y: net spare_net_g000_nand2_0_y drives u_pixel.u_chunks._130_.A (sg13g2_nand2_1), but a spare output must be unloaded
   CUT spare spare_g000_flop.CLK: net spare_net_g000_tie_1 from spare_g000_tie_1.L_LO (sg13g2_tielo), not from a clock gate or root mux
   CUT spare spare_g001_tie_2.L_LO: net spare_net_g001_tie_2 drives u_fetch.g_layer[0].u_layer._270_.B (sg13g2_nor2_1), which is not a spare
   CUT spare spare_g000_flop.Q: net spare_net_g000_q reaches u_compositor._0729_.A (sg13g2_xor2_1), which is not a scan data input
   CUT spare spare_g000_flop.RESET_B: reset synchronized to the clock of u_clock_reset.u_pix_mux.u_cell, but CLK comes from u_clock_reset.u_core_mux.u_cell
   CUT spare spare_g000_flop.SCE: net spare_net_g000_tie_2 from spare_g000_tie_2.L_LO (sg13g2_tielo), not from the scan_en tree
   CUT spare spare_g002_diode.A: on net reset_net_ring_reset_0_1, but a spare diode must be left open

The cut does not check which chain a spare flop sits in or whether its chain neighbours share its
clock, because neither changes the function that the parts prove with scan_en at 0. The scan data input
behind a spare flop is held at 0 in its part, as any scan data input from outside the part is.

Clock net rule and twin wire (``check-clock-tree``), release 2.1
------------------------------------------------------------------

From release 2.1 the clock check at func slow also walks the clock trees from the clock ports, requires
double spacing on Metal1 to Metal5 on every net above the leaf level and no rule on a leaf net, and bounds
the wire that an SRAM clock twin or its branch buffer hangs on a tree net at 200 um. On the first 2.1
layout (commit d2187b9, no spares yet) it passed with 1,352 nets under the rule and a longest twin wire of
136 um. Two scratch copies of that routed DEF failed::

   CLOCK_TREE MISS func slow: 1 clock nets above the leaf level without double spacing, _1378_ first
   CLOCK_TREE MISS func slow: clkbuf_sram_13 hangs 310 um of wire on clknet_leaf_3__1382_, over 200 um

In the first the rule was taken off one net in the DEF, in the second ``clkbuf_sram_13`` was moved 400 um
east. The flow's own bound in the clock tree and global routing stages stopped a scratch session on the
global route database with the limit set to 100 um::

   CTS bad: twin wire on a tree net over 100 um: clkbuf_sram_13 on clknet_leaf_3__1382_, 136 um; clkbuf_sram_19 on clknet_6_2__f__1378_, 130 um

Timing-model arcs (``handoff-arcs``), against release 2.0
-----------------------------------------------------------

On copies of release-4's hand-off folder and read-back checks, ``make handoff-arcs`` passed with 3,873 arcs
compared and none moved. With the line of ``axi_rdata[7]`` hold taken out of a copy of ``model_func_fast.txt``
it failed and make exited 2::

   ARCS FAIL func fast: arc core axi_rdata[7] hold in 2.0 only
   ARCS FAIL ports or arcs in one release only: 1

Spares (``check-spares``), release 2.1
--------------------------------------

The spare check reads the routed database, because the DEF carries neither the spare cells' FIRM status
nor dont_touch. On the layout of run spares-1 it passed. A scratch script wrote three copies of that
``fill.odb`` into ``build/checks/bad``. In the first the output of ``spare_g050_nand2_0`` drives the A
input of the design's inverter ``u_compositor._0568_``. In the second the load on the Q of
``spare_g060_flop`` (the SCD of ``spare_g071_flop``) moved to the net on its own SCD, which takes the
flop out of its chain. A third copy has ``spare_g010_flop`` moved from its leaf to
``clknet_leaf_0__1383_``, a leaf of the ring branch with clock gates alone. All three failed and exited
1, and so did a missing database::

   SPARES FAIL spare_g050_nand2_0/Y drives bad_spare_out
   SPARES FAIL spare_g060_flop is in no scan chain
   SPARES FAIL spare_g010_flop shares leaf net clknet_leaf_0__1383_ with clock gates alone
   SPARES FAIL cannot read build/checks/none.odb

Before the clock tree stage moved spare flops off leaves of their own, the same check failed on the real
layout with 82, and later 69, flops alone on their leaf::

   SPARES FAIL spare_g111_flop is alone on leaf net clknet_leaf_129__1378_

The cell count leaves decap cells out, as the kit classes them as spacers. A copy of an earlier spares
layout's ``fill.def`` with ten ``sg13g2_decap_8`` added (all ten read back) counted the same 43,047 cells
as the layout itself. The idle-power check now also gives the spare cells' power and fails when it finds
none. Run on release 2.0's routed layout with the traces of that earlier spares layout, it stopped after
the idle window::

   IDLE_POWER FAIL idle: no spare cell (spare_*) found

Hold buffers (``check-hold-buffers``), release 2.1
--------------------------------------------------

The hold-buffer check is meant to count every delay cell whatever its name, but its pattern match took
its arguments the wrong way round, so only cells named ``hold*`` counted. With the match fixed an
earlier spares layout read 1,759 hold buffers, 22,883 um2 or 2.64%, where it had read 1,743 and 2.61%.
The 139 spare delay cells are left out, as they mend nothing until an ECO uses them. A scratch run on
that layout with the spare prefix changed to one that matches nothing counted them too::

   HOLD_BUFFERS 0 spare cells left out
   HOLD_BUFFERS 1898 hold buffers, 25153.0 um2 of 867765.8 um2 of standard cells, 2.90% (limit 8.0%)

Crossing spares (``check-spares``), release 2.1
-----------------------------------------------

From release 2.1 the spare check also requires a crossing spare of its own, on the synchronizer's clock
root and reset, within 100 um of the first stage of each of the 16 synchronizers on a reset tree, and a
low tie on every spare flop's D. On the int-2 layout it passed (16 of 16, the farthest 35 um). A scratch
copy of that database with ``spare_x03_flop``'s RESET_B moved onto the high tie of group 0 failed::

   SPARES FAIL tie net spare_net_g000_tie_2 is not dont_touch
   SPARES FAIL spare_g000_tie_2 drives 9 pins, over 8
   SPARES FAIL spare_x03_flop/RESET_B is on no reset tree
   SPARES FAIL synchronizer u_registers.u_status.u_acknowledge_sync has no crossing spare of its own on u_clock_reset.u_core_mux.u_cell and u_clock_reset.u_ring_reset_in_core.scan_bypass within 100 um

Before the distance and the one-to-one pairing were added, the same copy passed the synchronizer count,
because another crossing spare shares that clock root and reset.

ECO base and table (``eco/base_digest.py``, ``flow/eco2.tcl``, ``flow/eco2_splice.py``), release 2.2
-----------------------------------------------------------------------------------------------------

The release 2.2 ECO stage (``make eco-layout``) first checks that the base ``fill.def`` has the digest
of release 2.1's routed DEF in ``eco/base.digest``. With one space added to the DESIGN line of a copy
put in place of the base DEF and the stage's stamp touched, make stopped before any session::

   ECO base check: build/flow/fill.def is not release 2.1's routed DEF (sha256 d449bbe25b24..., expected 495ce1dcf251...)

A copy of the connection table with a wrong before net, a copy of the trimmed DEF with a clock wire
moved by one track, and one with a wire added to a trimmed net, each stopped its step. Their messages
are in run eco-3.

ECO paths (``checks/eco_paths.tcl``, ``make eco-paths``), release 2.2
----------------------------------------------------------------------

The check times every path through a net that the ECO changed on the parasitics of the ECO level's own
sign-off run. On the ECO layout of 3016296 with the slow parasitics of a sign-off run restricted to the
timing and layout groups, it passed (52 setup checks, the worst 1.111 ns through
``u_pixel.u_planner._1917_``). The same session with a setup margin of 2.0 ns in place of 0.1 ns
failed::

   ECO_PATHS 67 changed nets (14 tie nets), 52 checks timed on slow_1p08V_125C.spef, 8 below their margin
   ECO_PATHS FAIL 8 checks below their margin

Footprint in any order (``compare_lef.py --any-order``), release 2.2
--------------------------------------------------------------------

The ECO's database is read back from its spliced DEF, which lists the supply pins first, so its
abstract has release 1.2's sections in another order, and the ECO level compares the footprint with
``--any-order``. On the ECO abstract it passed with the note ``the same sections in another order``. A
copy with the first rectangle of ``axi_araddr[0]`` moved by 0.48 um failed::

   FOOTPRINT FAIL lef: pin axi_araddr[0], line 6: 'RECT 1373.18 1874.16 1373.38 1874.88 ;' became 'RECT 1373.66 1874.16 1373.38 1874.88 ;'

Macro list (``checks/macro_list.py``, ``make check-macros``), release 4.0
-------------------------------------------------------------------------

The check compares every macro instance of the routed netlist, name and master, with the eight of
``checks/macros.txt``. On release 3.1's routed netlist (run closing-8) it failed with six misses: both
1,024-word macros missing and the four 512-word output macros not listed. It also failed on a netlist
cut off inside a module, on a list that gives ``u_span_buffer`` the wrong master, without the SRAM
abstracts, and on 4.0's netlist with ``u_output_odd`` left out of the list.

Macro clock pins (``checks/clock_tree.tcl``), release 4.0
---------------------------------------------------------

The clock tree check counts the clock pins of every macro instance per domain against
``checks/macros.txt``. On release 3.1's layout with 4.0's list it failed in func slow and shift slow
(core 16 found against 14, pix 4 against 2, scan 20 against 16). On 4.0's layout with a list that
leaves ``u_output_odd`` out it failed with two pins not planned (core 13 planned against 14 found,
pix 1 against 2).

Footprint order (``compare_lef.py --order``), release 4.0
---------------------------------------------------------

4.0's abstract keeps 3.1's pin names, directions, layers, edges and order, with new positions and
outline. On a copy of 3.1's abstract with ``ring_in_data[0]`` and ``ring_in_data[1]`` swapped on the
east edge the check failed::

   HANDOFF FAIL lef: east edge: pin 28 of 36 is ring_in_data[0], ring_in_data[1]

Arc traces (``checks/handoff/arc_paths.tcl``), release 4.0
----------------------------------------------------------

An output arc's clock latency is now the arrival at the launching register's clock pin. On a copy of
4.0's hand-off netlist with the output buffer of ``axi_arvalid`` fed from the ``axi_arready`` input the
trace failed::

   ARCS FAIL core axi_arvalid clock_to_output_late: no clock pin of the register before axi_arready on the path

Chain ends (``checks/scan_shift/chain_balance.py``), release 4.0
----------------------------------------------------------------

The trace runs from scan_out back, so a chain's last flop is the first one traced. Since 3.1 the check
had read the other end, the flop at scan_in, and on 4.0's layout it failed on ring chain 7, which
starts at ``u_registers.u_core_events.u_request_sync.first_stage[2]`` and ends on
``u_registers.u_commit.layer_hold[2][11]``. With the end read from the right side it passes, and with
``--first-stage u_commit.layer_hold`` in place of the synchronizer's name on the same netlist it
failed::

   SCAN_CHAINS FAIL chain 7 ends on u_registers.u_commit.layer_hold[2][11]$_DFFE_PN0P_, a synchronizer's first stage
