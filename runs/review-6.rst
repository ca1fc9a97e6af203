review-6: the release 3.1 plan against five cases
=================================================

We read the plan's section Release 3.1: release 3.0 closed on its own outline at commit ae6efe7 in full,
with the requirements, the plan's section Derivative in a smaller outline and its As built, the design
review, records closing-7, release-7, resets-3, cells-2 and spares-2, and the flow's scan stitching
script, settings and hold buffer check. Layout figures come from release 3.0's routed build (``fill.v``,
``fill.def``, ``fill_*.spef``, ``detail_place.log``, ``scan_stitch.log``), the views of release commit
b9c0aee and the model read-back of that commit run to the end, all read without change. Everything else
was run under ``build/review6``.

What was run:

- A scratch script over 3.0's routed netlist that traces the eight chains from scan_in to scan_out
  through buffers and inverter pairs, splits them into shift segments (a flop whose D is driven by the
  Q of the flop before it), and classes each hop by the clock gate and leaf of its two flops.
- OpenSTA sessions on 3.0's netlist and SPEF with the project's constraints: hold at every SCD pin and
  removal at every clear pin in shift mode and in func mode at fast, and the core tree's earliest and
  latest paths at func slow and fast.
- The model read-back's own session (its constraints copy, zero port delays, no clock uncertainty) on
  3.0's block and on its func-slow and shift-slow models, with a data pin slew of 0, 0.1, 0.2 and
  0.3 ns, and with 0.2 ns at ring_clk.
- Scratch scripts over 3.0's netlist and DEF: the core reset tree's buffers by level and kind, the
  place of its synchronizer, bypass, root and sinks, the hold buffers whose outputs reach only scan
  inputs, and the pins and antenna statements of 3.0's abstract. Cell areas are from the kit's cell
  LEF.

Results by case
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 52 34 8

   * - Case
     - Figure
     - Result
     - Fault
   * - a
     - 3.0's chains, segments and synchronizers; hold at fast in shift on every hop
     - 6,493 core flops (1,083, 1,089, 1,075, 1,082, 1,082, 1,082), longest segment 8 flops, every
       hop without cells holding by 0.087 ns or more
     - Q6, Q7
   * - b
     - removal at fast per tree, func and shift
     - core 0.493 ns (func), 0.670 ns (shift), least 0.198 ns (ring_rst_n, shift)
     - none
   * - c
     - setup and hold of 3.0's slow models against the block at 0 to 0.3 ns port slew
     - 9 x 9 tables; the same 11.4 ps at every slew
     - Q5
   * - d
     - the budget's rows against 3.0's layout
     - arithmetic right; tree row and hold-cell area do not hold
     - Q1, Q2, Q3, Q4
   * - e
     - 3.0's hand-off views and read-back for the two references
     - complete; the arcs reference carries the failing models' figures
     - Q8, Q9

Case a. The chains of 3.0 trace to 1,083, 1,089, 1,075, 1,082, 1,082 and 1,082 core flops, 482 pix and
915 ring. There are 54 shift segments of 8 flops and none longer. The stitcher cuts after the segment in
which a chain's share is reached: chain 1 stood at 2,164 flops, a third of a flop short of its cut at
2,164.33, when the 8-flop segment ``u_pixel.u_polygon.ring[7:0][23]`` began, so it took 1,089 and chain 2
was left with 1,075. The 40 synchronizer first stages all lie in a segment with their second stage
(chains 0, 1, 6 and 7), and every one is followed by that stage in its chain. Hold at fast in shift:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Hop between
     - Hops
     - With cells
     - Median distance
     - Least slack, no cells
     - 5th percentile
   * - flops of one leaf
     - 2,147
     - 30
     - 13 um
     - 0.159 ns
     - 0.175 ns
   * - leaves of one clock gate
     - 1,079
     - 25
     - 19 um
     - 0.100 ns
     - 0.154 ns
   * - different clock gates
     - 4,437
     - 174
     - 23 um
     - 0.087 ns
     - 0.118 ns
   * - a gated and an ungated flop
     - 135
     - 1
     - 25 um
     - 0.096 ns
     - 0.115 ns
   * - ungated flops of different leaves
     - 84
     - 2
     - 20 um
     - 0.128 ns
     - 0.150 ns

The hop of case a is ``u_fetch.u_line_address.step[14]`` (behind two clock gates) into
``u_clock_reset.u_core_reset.first_stage`` (ungated), 17 um, with no cell::

   0.000    1.017 ^ u_fetch.u_line_address.step[14]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   0.147    1.164 v u_fetch.u_line_address.step[14]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.000    1.152 ^ u_clock_reset.u_core_reset.first_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.099    1.057   library hold time
            0.107   slack (MET)

A cut there ends one chain on ``u_fetch.u_line_address.step[14]`` and starts the next on the first stage,
which the rule allows. A cut inside a segment removes a hop and adds none, and the chain starts of 3.0
hold from scan_in by 0.185 to 0.419 ns. A new hop needs a cell at fast only where its capture clock is
more than about 0.2 ns later than its launch clock. The 7,650 hops of 3.0 without cells hold by 0.087 ns
or more and the 232 with cells by 0.103 ns or more. The rule
keeps the stages together as written, but 3.0's stitcher knew them only as segments (Q7).

Case b. Removal at fast on 3.0's layout, least slack of each tree:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Tree (func) or port (shift)
     - Clear pins
     - Func fast (ns)
     - Shift fast (ns)
   * - core_reset
     - 3,039
     - 0.493
     - 0.670
   * - core_reset_in_pix, core_reset_in_ring
     - 15, 276
     - 0.334, 0.605
     - 0.462, 0.487
   * - pix_reset, pix_reset_in_core, pix_reset_in_ring
     - 199, 3, 94
     - 0.385, 0.228, 0.373
     - 0.772, 0.517, 0.569
   * - ring_reset, ring_reset_in_core, ring_reset_in_pix
     - 118, 56, 25
     - 0.380, 0.327, 0.336
     - 0.503, 0.399, 0.568
   * - synchronizer stages cleared from the ports
     - 18
     - none (false path from the ports)
     - 0.218, 0.309, 0.198

The core tree's least removal slack is at ``u_compositor.out_color[2][18]``, one of its earliest pins,
behind two clock gates. From the synchronizer's Q to that pin the path takes 0.439 ns at fast and
1.076 ns at slow (early), so a tree 0.2 ns faster at slow is about 0.08 ns faster at fast and leaves
about 0.41 ns in func and 0.59 ns in shift. Even 0.2 ns off at fast leaves 0.29 and 0.47 ns. The plan
changes no other tree beyond up to two buffers for pix spare flops. The least removal slack of the block is elsewhere, 0.228 ns at the three
pins on pix_reset_in_core's bypass and 0.198 ns at a synchronizer stage cleared by ring_rst_n in shift.

Case c. Every setup and hold arc of 3.0's six models is a 9 x 9 table over the clock pin's and the data
pin's transition (index 0 to 2.507 ns); only the four minimum_period arcs are scalars. The model read
back at zero slew gives the table's first entry (0.79016 ns for ring_in_data[15] hold, fall). Figures of
the read-back session, in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12

   * - Hold, data pin slew
     - 0
     - 0.1
     - 0.2
     - 0.3
   * - ring_in_data[15], block (func slow)
     - 0.8016
     - 0.7532
     - 0.7177
     - 0.6894
   * - ring_in_data[15], model
     - 0.7902
     - 0.7418
     - 0.7062
     - 0.6782
   * - core_rst_n, block (shift slow)
     - 1.6976
     - 1.6471
     - 1.6113
     - 1.5813
   * - core_rst_n, model
     - 1.6860
     - 1.6354
     - 1.5997
     - 1.5697

With 0.2 ns at ring_clk as well the hold of ring_in_data[15] rises to 0.9078 (block) and 0.8963 ns
(model). The model follows the block's slew dependence within 0.3 ps at every point, on passing arcs
(axi_arready, axi_rdata[5], axi_rvalid) too, and the failing arcs (ring_in_data[0] and [15],
ring_in_valid, core_rst_n, pix_rst_n) keep the same 11.0 to 11.6 ps. The
error is a constant and not a matter of slew, which supports the plan's trace on the writer's and the
read-back's sessions, but a read-back at 0.2 ns cannot show the fix (Q5).

Case d. 3.0's ``detail_place.log`` gives the core tree 3,043 sinks and 488 buffers in four levels with
the root. The netlist has the root (buf_16, fanout 8), 8 second-level buffers (buf_16, 7.25 loads on
average), 58 first-level (46 buf_8, 12 buf_16, 7.26) and 421 leaves (393 buf_4, 28 buf_8, 7.23 flops),
8,403 um2. That is the four-level shape that the plan proposes. The latest path at func slow (late)::

   0.254    3.243 ^ u_clock_reset.u_core_reset.scan_bypass/X (sg13g2_mux2_1)
   0.238    3.480 ^ reset_tree_core_reset_root/X (sg13g2_buf_16)
   0.404    3.885 ^ reset_tree_core_reset_2_8/X (sg13g2_buf_16)
   0.368    4.253 ^ reset_tree_core_reset_1_37/X (sg13g2_buf_8)
   0.238    4.491 ^ reset_tree_core_reset_0_270/X (sg13g2_buf_4)

The synchronizer, bypass and root stand at (1095, 272), (1112, 272) and (1116, 272) um, and the
core_rst_n pin at (933, 1670) on the north edge. The 3,039 clear pins have their centre at (1107, 612)
um. The root lies 691 um from a clear pin on average (2,169 um at most), the centre 615 um (1,809 um).
Second-level buffers lie 155 to 1,287 um from the root.

Of the 1,875 hold buffers, 112 reach only scan inputs (through other hold buffers): 110 buf_1 of
7.26 um2 and 2 dlygate4sd3_1 of 16.33 um2, 831 um2 in all. 109 sit on hops between flops of different
clock gates and 3 at chain starts, none on a hop within one gate. Hops of the same kinds without cells
hold at fast by 0.087 ns or more (case a), so these cells most likely come from the clock tree stage's
repair on the placement estimate, which was not rerun.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Row of the plan's budget
     - Plan
     - Recomputed
     - Note
   * - 3.0 as placed
     - 43,549, 894,528 um2
     - 43,549, 894,528 um2
     - closing-7
   * - core reset tree
     - -28, -410 um2
     - 0 or more
     - Q2
   * - bypass one size up
     - 0, +2 um2
     - 0, +1.8 um2
     -
   * - two buffers for pix spare flops
     - +2, +29 um2
     - +2, +29 um2 (buf_4)
     -
   * - scan-hop hold cells
     - -100, -1,630 um2
     - -112 at most, -831 um2 at most
     - Q3
   * - expected
     - 43,423, 892,519 um2
     - 43,439 or more, 893,728 um2 or more
     -

The plan's sums are right for its rows. Builds 4 and 5 of record cells-2 differ by 434 hold and repair
cells, against at most 11 cells of room once the rows are corrected, so a build of 3.1 meets 43,450 only
if the order's saving and the tree hold and the hold repair lands on the low side. The area keeps about
2,000 um2 of room.

Case e. The views in 3.0's hand-off folder are all there: GDS, abstract, six models, netlist, two SDC
files, the spare inventory and three SPEF files, which are one extraction under three names (one
checksum, also the routed build's). The read-back folder holds block and model figures for all six
views (647 func, 644 shift lines each) and every compare log, the slow ones failing with 36 and 20
differences. The abstract has 346 pins: 114 inputs with gate area, maximum ratios and partial metal
areas, 2 inputs with no antenna statement, 228 outputs with diffusion and partial metal areas, and two
supply pins. The arcs reference generator writes the model figures of the release (``model_*.txt``) as
its arcs, so 3.1's arcs would be set beside 56 figures that failed 3.0's own read-back (Q9).

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 5 57 8 30

   * - Id
     - Failing case
     - Severity
     - Suggested fix
   * - Q1
     - Reset stage table. The plan sets its figures beside build 9, but its tree is build 7's shape
       (root, 8, 58 and 421 buffers), whose latest path runs 0.254, 0.238, 0.404, 0.368 and 0.238 ns
       (1.504). It says 3.0's synchronizer stood near core_rst_n, but it stands at (1095, 272) um,
       1,400 um south of the pin and 340 um south of the clear pins' centre. From build 7's stages with the
       bypass at 0.18 ns and the root at the centre (second level about 0.05 ns faster), the sum is
       about 1.38 to 1.43 ns, not 1.21.
     - serious
     - Take build 7's stages as the base, state where 3.0's synchronizer stands, and list the stage sum
       at most 1.35 ns from a trial of the tree on 3.0's placement with the synchronizer at the centre.
   * - Q2
     - Tree buffers. 460 against 488 needs leaves fuller than 3.0's 7.23 flops, while the plan shortens
       the leaf drivers' groups and leaves about a quarter of places empty. With a quarter empty at each
       level 3,043 pins need about 507 leaves, 85 leaf drivers and more than eight branches, a fifth
       level.
     - serious
     - Budget the tree at 488 buffers or more, or from the trial of Q1, and keep four levels by filling
       the leaves within each channel.
   * - Q3
     - Scan-hop hold cells. 112 hold buffers reach only scan inputs, not 129, and 110 of them are
       buf_1, so 100 fewer save about 730 um2, not 1,630.
     - minor
     - Correct the row to at most 112 cells and 831 um2, and the expected area to about 893,700 um2.
   * - Q4
     - The count is to be measured at placement, but the swing comes from hold repair at the clock tree
       stage (1,440 in build 5) and global routing (409), after placement.
     - minor
     - Measure the count after the clock tree stage's repair and at global routing.
   * - Q5
     - The read-back at 0.2 ns rests on a one-number setup or hold, but 3.0's arcs are tables over both
       transitions, and the same 11.4 ps miss stands at 0, 0.1, 0.2 and 0.3 ns and with 0.2 ns at the
       clock pin. The run can neither find nor clear the miss.
     - minor
     - State that the slew run guards the tables' slew axes, add 0.2 ns at the clock pins, and judge the
       fix by the trace and the zero-slew check.
   * - Q6
     - 3.0's longest shift segment is 8 flops (54 of them), not 14. One of them took chain 1 to 1,089
       and left chain 2 at 1,075.
     - minor
     - Correct the sentence.
   * - Q7
     - 3.0's stitcher kept the 40 synchronizer stages together only because each first stage and its
       follower form a segment. Once it may cut inside segments it must know them otherwise, and the
       plan does not say how.
     - minor
     - The stitcher takes each first_stage flop and the flop its Q feeds as one unit, and the chain
       check fails on a chain that ends on a first stage.
   * - Q8
     - The abstract carries partial metal, side and cut areas on 342 signal pins besides the gate and
       diffusion areas and ratios that the plan names, and they follow the routing too.
     - minor
     - The footprint check sets aside every antenna statement and compares all else, positions and
       outline included.
   * - Q9
     - The arcs reference takes 3.0's model figures, 56 of which read 11 to 12 ps optimistic at slow.
     - minor
     - The reference notes those 56 arcs, or takes 3.0's block figures for the two slow views.

Rows P1 to P5 of the plan's own review
--------------------------------------

====  ============================================================================================
Row   Answered by the plan's text?
====  ============================================================================================
P1    Yes. The writer's and the read-back's sessions are traced on six arcs on 3.0's layout, the six
      models are written again and checked unchanged before 3.1 is laid out, and a layout change is
      no fix. The reason given for the 0.2 ns run is wrong (Q5).
P2    In form. The synchronizer and bypass move to the load centre, the bypass is one size up, the
      levels are named and the stage sum is listed, and removal is reported per domain. The table
      starts from build 9, and its premise about 3.0's synchronizer does not hold (Q1, Q2).
P3    Yes. The bound stays 43,450, 3.0's miss stays listed and the count is reported against 43,450
      and 43,549.
P4    Partly. The budget is in cells and um2 and the saving is measured on 3.0's placement first,
      but two of its rows do not hold (Q2, Q3) and the count is taken before hold repair (Q4).
P5    Yes. The abstract keeps 3.0's footprint with positions and outline and new antenna figures,
      and the integration notes tell the chip. Q8 widens the antenna statements set aside.
====  ============================================================================================

Not checked
-----------

- No layout of 3.1 was built. The stage sum of Q1 scales build 7's stages and was not placed.
- Hold at fast was timed on 3.0's routed layout only, not on the clock tree stage's estimate that
  inserted the scan-hop cells, so the saving of a new order is not measured.
- The model read-back at 0.2 ns was run on five arcs of the func-slow and shift-slow models, not on
  all six models.
- Power, the read-port leads, the spare check and the stream proof were not looked at.
