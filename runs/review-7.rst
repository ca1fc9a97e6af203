review-7: the release 4.0 plan against six cases
=================================================

We read the plan's section Release 4.0: eight macros in a smaller outline at commit 878a4fb in full,
with the requirements, the plan's sections for releases 3.0 and 3.1 and their As built, the design
review (rows D1 to D5), the README, the flow's settings, floorplan and spares scripts, the changed RTL
(``git diff c23cefc -- rtl/``: the new wrapper, the compositor's writes and the panel reads) and the
kit's abstract, Liberty (three corners), datasheet, model and GDS of both macros. Layout figures come
from release 3.1's release build (commit 06ff9c7: ``fill.v``, ``fill.def``, ``fill_*.spef``, the
floorplan, placement and tree stage databases and the spare inventory) and from the 4.0 trial build,
read without change. The trial changed while we worked: its first run stopped at the spares stage,
and a rerun went on to the clock tree and global routing with a changed spares script. Everything else
was run under ``build/review7``.

What was run:

- Scratch scripts over both macros' Liberty files that compare every timing table of the 512-word and
  the 1,024-word macro at each corner and interpolate the clock-to-DOUT tables, and over both
  abstracts that compare the pins and their positions.
- OpenSTA sessions on 3.1's routed netlist and SPEF with the project's func constraints at slow and
  fast: the pix read path of each output macro, the macro clock pins, and hold at the address, data
  and enable pins of both ports of the output macros.
- Scratch scripts over 3.1's routed netlist and DEF: the output registers, their clock gates and reset
  ties, the hold cells, ties, select gates and clock buffers at the four output macros, the tree buffers
  per register, and the distance from each DOUT pin to its capture register. The same over the trial's
  global placement and tree stage DEF, with the cell count and the placement by unit and zone.
- The synthesis reports of both builds compared by cell type and by module.
- The equivalence cut of the Makefile (``flow/cut_units.py``) on the trial's synthesized netlist, once
  with the Makefile's library list and once with the 1,024-word view added.

Results by case
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 42 8

   * - Case
     - Figure
     - Result
     - Fault
   * - a
     - pix read of u_output_even at slow, hold at both ports
     - about 11.05 ns of slack at 3.1's slew and load, 10.7 ns with a 680 um DOUT wire, hold needs within
       4 ps of 3.1's
     - none
   * - b
     - last read and first write of one buffer at the handover
     - at least 18 core cycles apart, addresses 1023 and 0, same-address meetings unchanged
     - none
   * - c
     - outline, utilization, bands and spine
     - all figures hold, die 3,363,985 um2 at 1.24995
     - none
   * - d
     - the removal table, the spare grid over both bands
     - counted rows hold, spare reach figure Euclidean, east band has no register at its east end
     - K1, K2
   * - e
     - trees with sixteen macro clock pins, read-port leads, channel rows
     - pix 1.550 to 1.646 ns, read-port leads 0.219 to 0.257 ns at the tree stage, channels kept
     - none
   * - f
     - what the chip integrator and the build need
     - equivalence libraries and the integration notes left out
     - K3, K4

Case a. Both macros have the same pins at the same places on the south edge. The 1,024-word macro adds
A_ADDR[9], B_ADDR[9] and the two BIST address bits. Every setup and hold table of the two macros agrees
within 3.9 ps at slow (the address hold at the lightest slews), 6.2 ps at typical and 0.2 ps at fast.
Only the clock-to-DOUT tables differ, 6.446 to 6.864 ns against 7.298 to 7.714 ns at slow over the whole
table. B_DOUT has a max_capacitance of 0.064 pF in both views, the last load of the table.

3.1's pix read of ``u_output_even0`` at func slow (OpenSTA, routed netlist and SPEF)::

   0.005    0.037    0.138    1.609 ^ clkbuf_sram_12/X (sg13g2_buf_4)
            0.050    0.000    1.609 ^ u_output_even0.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.014    0.083    6.934    8.543 ^ u_output_even0.u_macro/B_DOUT[21] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                    -0.500   20.698   clock uncertainty
                     0.124   20.822   clock reconvergence pessimism
                    -0.328   20.494   library setup time
                             11.951   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - B_CLK slew 0.050 ns, slow, derated by 5%
     - DOUT load (pF)
     - 512 words (ns)
     - 1,024 words (ns)
     - pix slack (ns)
   * - 3.1's load
     - 0.014
     - 6.935
     - 7.839
     - 11.05
   * - the pin's max_capacitance
     - 0.064
     - 7.042
     - 7.946
     - 10.94
   * - 680 um of wire, extrapolated
     - 0.120
     - 7.155
     - 8.059
     - about 10.7

The 680 um row adds about 0.09 ns of wire delay at the kit's 0.173 fF and 2.1 ohm per um. Such a net
is over the pin's limit and outside the table, and repair buffers it from about 300 um (15% cap margin),
but the slack stays near 10.7 ns. The table's corner (0.595 ns clock slew, 0.064 pF) gives 8.100 ns
derated, the plan's figure. In 3.1 the pix capture registers lie 19 to 133 um from their DOUT pins
(loads 0.011 to 0.018 pF); in the trial's global placement 23 to 77 um. The trial's tree stage puts
u_output_even's B_CLK at 2.116 ns with 0.049 ns slew, about where 3.1's stood.

Hold at 3.1's output macros, least slack per pin group (library hold in brackets, ns):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - slow, even0 / odd1
     - fast, even0 / odd1
     - fast, least of the four
   * - A_ADDR (core)
     - 0.502 (0.802) / 0.500 (0.755)
     - 0.184 (0.314) / 0.210 (0.304)
     - 0.184
   * - A_DIN (core)
     - 0.446 (0.981) / 0.362 (0.953)
     - 0.191 (0.375) / 0.175 (0.365)
     - 0.175
   * - B_ADDR (pix)
     - 0.477 (0.777) / 0.634 (0.765)
     - 0.190 (0.313) / 0.264 (0.308)
     - 0.171 (even1)

The least of all input pins at fast is 0.161 ns (A_MEN of odd1). Since the tables agree within 4 ps,
the 1,024-word macro needs the same hold repair at the same pins, and the plan's rows for it stand.

Case b. In both releases pix reads a buffer only when it was filled and asked for at the start of the
active line, and core writes it only while it owns it. The last read and the first write of the next
line into the same buffer meet at the release toggle. At the pix edge after active_end the macro takes
address 1023 and the release toggle flips on the same edge. Core sees it after its two synchronizer
stages, registers line_start, sets active, issues the first pixel and carries it through the 12 stages
to COMPOSED_STAGE and the write register, so the macro takes address 0 no earlier than 18 core cycles
(135 ns) after that pix edge, while the read access ends within 7.7 ns. The fill side is ordered the
same way (line_done after the last write's edge, two pix stages, then active_start). Removing x[9]
moves the handover from two macros (last read of even1, first write of even0) into one macro, at
addresses 1023 and 0, never in overlapping cycles. A read and a write of the same address could only
meet if the ownership protocol broke, in 3.1 as in 4.0, so the change adds no collision case.

Case c. Every figure of the outline holds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Trial floorplan stage
   * - cells with scan flops (um2)
     - 743,708
     - 742,841 (3.1: 752,281, 9,440 less)
   * - macros (um2)
     - 1,432,235
     - 1,432,235
   * - core needed at 66.3% (um2)
     - 3,281,966
     - 3,280,658
   * - core, 4,230 sites x 428 rows (um)
     - 2,030.40 x 1,617.84
     - 2,030.40 x 1,617.84, 66.2%
   * - die (um)
     - 2,050.56 x 1,640.52
     - 2,050.56 x 1,640.52 = 3,363,985 um2, 1.24995
   * - channels of the top macros, bands
     - row 354, 189.0 and 430.9 um
     - row 354, 189.00 and 430.92 um
   * - spine
     - 659.42 um (5.4% under 697.34)
     - 659.42 um

At 427 rows the largest core at 1.25 has 4,220 sites and 66.5% (66.6% with the plan's cells), so 428 rows
is the smallest. The die is 125,364 um2 under 3.1's and 36,015 um2 under 3,400,000 um2. The spine did
not fill up: the trial's global placement holds 0.537 of the spine's area with cells (3.1: 0.552), and
the west band 0.374 (3.1: 0.317), since much of the register block moved into it.

Case d. The counted rows of the removal table check out against 3.1's routed netlist (42,883 cells,
891,436 um2). It has 278 output registers: 136 on the core side (4 write enables, 36 address and 96
colour bits) and 142 on pix (4 read enables, 36 address, 96 capture and 6 select delay bits), 273 of
them sdfrbpq_1. Keeping two macros with 10-bit addresses and one select bit leaves 70 and 73, so 135
go. They hang on exactly 40 clock gates (20 in the compositor, 20 in the panel output). The 96 capture
registers have their resets on 16 tie cells. The four output macros have 89, 97, 83 and 98 hold cells
on their inputs, 35 SRAM ties and 2 nor2b_1 each, and even1 and odd1 have 5 SRAM clock buffers.
The trial's synthesis confirms the rest: 7,638 registers against 7,773 (135 less), 751 clock gates
against 771 (20 less), and in the changed modules 47 fewer other cells in the panel output and 13
fewer in the compositor, more than the plan's 30. Elsewhere synthesis moves by about as many the other
way, so the whole netlist has 133 fewer standard cells. 3.1 has 4,762 clock, scan-enable and reset
tree buffers for 7,890 registers (0.60 a register, 11.2 um2), which gives 82 buffers and 1,509 um2 for
135 registers against the plan's 86 and 1,582. The trial's tree stage has 42,053 cells and 874,289 um2
against 42,666 and 889,791 at 3.1's tree stage, 613 fewer, in line with the plan's 500.

The spare rule and its check measure Manhattan distance (``checks/spares.tcl``). A row of groups in
strips of 90 um reaches at most 160 - 45 = 115 um up or down, so one row covers a band of 230 um, not
the plan's 2 x sqrt(160^2 - 45^2) = 307 um. A single row at half of a 300 um band misses a register at
its bottom edge midway between two groups by 35 um. The plan's conclusion holds for 4.0 (189 um: one row,
431 um: two rows with at most 108 + 45 = 153 um), and the rerun of the trial has the two west rows at
119 and 336 um (K2).

The east band holds no register east of about x = 1,750 um in the trial's global placement (none east
of 1,850 um in 3.1's). Its 2,772 cells are the compositor's and a few of the fetcher's, and the ring node
(``u_registers.u_node``) sits at x = 482 to 1,104 um at the south end of the spine (3.1, routed: 743 to
1,681 um), not in the east band. The band row's point at (1998, 106) is kept by the grid's filter,
since layer buffer 3's capture registers lie within 150 um, but those are no hosts. The nearest host,
``u_fetch.g_layer[3].u_layer.write_data[28]`` in that channel, is about 170 um away, over the 162 um
host reach, and the first trial run stopped::

   SPARE no host within 162 um of the point at (1998, 106) in band east

The rerun keeps that group without a flop (``SPARE group at (1998, 106) in band east without a flop``),
102 groups and 1,765 spare cells with the crossing spares (3.1: 101 and 1,749), 16 cells more where
the plan counts 34 (K1).

Case e. The trial's tree stage (estimated wires) gives core 2.074 to 2.198 ns and pix 1.550 to 1.646 ns
of latency, with 0.124 and 0.096 ns of register skew, against 3.1's checked 2.36/0.32 and 1.92/0.29
ns. The two pix B_CLK pins stand 453.60 um apart on the west column. Every core read port leads its
capture registers by 0.219 to 0.257 ns with at most 0.067 ns of slew. u_output_even's A_CLK and B_CLK
lead their register means by 0.222 and 0.225 ns where the flow aims at 0, inside the check's 0.3 ns. In
3.1's floorplan the east column stands at x = 1,392.91 um with its channels at rows 362, 286, 210, 134
and 58 of 436, and the span buffer at (10.08, 1,436.135) um, top of the west column. The trial has
rows 354, 278, 202, 126 and 50 of 428 at x = 1,354.99 um and the span buffer at (10.08, 1,405.89) um:
the same 74 rows below the core's top edge, the same 12 channel rows, and u_output_even's top 11.44 um
below the span buffer's channel, so every read port keeps 3.1's channel and capture geometry.

Case f. The macro list, the BIST tie-off (the wrapper ties both 10-bit BIST addresses to 0, and
A_DLY and B_DLY to 1), the macro figures and the leakage and energy arithmetic of the plan are right
(42.3 and 58.9 pJ a write, 36.0 and 48.3 pJ a read, 2 x 3,813 against 4 x 1,906 nW). Neither macro
has shapes on TopMetal1 or TopMetal2. Two things are missing. The Makefile's equivalence library list
holds only the 512-word view, and the cut stops on the trial's netlist::

   CUT placed netlist: RM_IHPSG13_2P_1024x32_c2_bm_bist u_output_even.u_macro is no cell of the libraries

With the 1,024-word view added it writes all six parts (K3). The integration notes, which have a
section for every release, still say the block holds ten 512-word macros and that scan reaches 20
macro pins, and the README says ten macros, while the plan's hand-off names only the views (K4).

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 5 57 8 30

   * - Id
     - Failing case
     - Severity
     - Fix
   * - K1
     - The plan puts the ring node in the east band. In the trial it sits at the spine's south end
       (x = 482 to 1,104 um, as in 3.1), and the band has no register east of x = 1,750 um. The band
       group at (1998, 106) has no host within 162 um, and the first trial run stopped at the spares
       stage.
     - minor
     - Describe the east band as placed (compositor to about x = 1,750 um, empty beyond). A band group
       with no host within reach keeps no flop, as a group in a core read port's channel, and the plan
       says so.
   * - K2
     - The band rows are derived with Euclidean distance (307 um a row), but the spare rule and check
       measure Manhattan distance, so a row in 90 um strips covers 230 um. A second west row is also a
       change to the spares script, which places one row per band, not 3.0's rule as the list of what
       is kept says.
     - minor
     - State 2 x (160 - 45) = 230 um a row and a band of height h in ceil(h / 230) rows at equal spacing,
       and name the change of the spares script.
   * - K3
     - The Makefile's equivalence library list holds only the 512-word view, and the plan's list of files
       that take both masters does not name it. The cut stops on the trial's synthesized netlist.
     - minor
     - Add the 1,024-word slow view to the Makefile's equivalence libraries and name the Makefile in the
       plan's list.
   * - K4
     - The hand-off names the views only. The integration notes still give ten 512-word macros and 20
       macro pins under scan, and the README ten macros.
     - minor
     - The integration notes get a Release 4.0 section: the eight macros by instance and master, the
       1,024-word macro's BIST pins tied as the others, about 1.1 mW more macro power on active lines
       with leakage unchanged, the new die and the ring pins' new span. The README follows.

Rows D1 to D5 of the plan's own review
--------------------------------------

====  ============================================================================================
Row   Answered by the plan's text?
====  ============================================================================================
D1    Yes. Both departures are named, and the macro list check must fail on 3.1's ten macros.
D2    Yes. The trial's floorplan gives 76 and 120 rows, bands of 189.00 and 430.92 um, and the ring
      pins at die y 160.02 to 189.42 um.
D3    Partly. The list of files leaves out the Makefile's equivalence libraries (K3).
D4    Yes. The goal is 3,400,000 um2, and the plan says what happens after three failed floorplans.
D5    Yes. The wording is corrected.
====  ============================================================================================

Not checked
-----------

- The trial was not routed or extracted while we worked. The tree stage figures of case e are its
  estimates, not the clock tree check's.
- The pix read of the 1,024-word macro was timed from the Liberty tables at 3.1's slews and loads, not
  in a session on the trial's layout (an OpenROAD session on the trial's tree stage DEF with estimated
  wires did not finish in 25 minutes and was stopped).
- Power was taken from the kit's figures only. IR drop, the scan chains, the reset trees and the
  hand-off views of 4.0 were not looked at.
