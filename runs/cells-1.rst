Cells added after synthesis
===========================

Synthesis gives 40,113 standard cells and the ten SRAM macros. The signed layout final2 (commit 7389c53)
placed 49,567 standard cells beside fill, 24% more, and no record said what the extra cells were. We now
count them with ``flow/cell_kinds.py``, and run cells-1 removes the ones that neither the function nor a
sign-off limit needs. Cells-1 is ``make gds FLOW_DIR=build/flow`` at commit 610a4a6, judged with
``signoff run ... --only slack,electrical`` into its own folder. The flow at the commit after it, which
only shortens lines, gave the same DEF, netlist and SPEF byte for byte.

Counting
--------

``python3 flow/cell_kinds.py FLOW_DIR``, run from the top of the repository, reads the DEF of every stage
in a flow folder, in the order of the Makefile's ``STAGES``. A cell's stage is the first stage whose DEF
holds its name. Its kind comes from the name prefix that each step gives (``clkbuf_``, ``hold``,
``load_slew``, ``max_cap``, ``fanout``, ``rebuffer``, ``remap``, ``input`` and ``output``, ``ANTENNA_``,
``FILLER_``), from the library cell (ties, diodes, fill), and from the fanout cones of the clock and scan
ports. Clock buffers are counted by the clock port whose tree reaches them,
and every buffer in the repeater cone of ``scan_en`` or ``scan_mode`` counts as that port's distribution,
whatever step made it. The script fails when an added cell fits no kind. We saw it fail once on a copy
of a trial run's DEFs with one hold buffer renamed to ``mystery13858``: it printed the cell as unknown and
exited with 1 and ``1 added cells fit no kind``.

The kit has no tap cells, so no tap row appears.

=============================  ============  ========  ========
kind                           stage         final2    cells-1
=============================  ============  ========  ========
synthesized cells              synthesis     40,113    40,113
synthesized cells removed      all           -3,226    -3,201
tie cells                      tie_cells     686       646
setup rebuffering              global_place  3,218     3,199
scan_mode distribution         global_place  15        0
port buffers                   detail_place  321       321
scan_en distribution           detail_place  841       1,027
scan_mode distribution         detail_place  0         4
tie cells (SRAM pins)          detail_place  2,486     434
fanout repair                  detail_place  508       528
slew repair                    detail_place  302       156
capacitance repair             detail_place  70        19
clock tree, core_clk           cts           1,446     1,516
clock tree, pix_clk            cts           163       140
clock tree, ring_clk           cts           265       266
clock tree, scan_clk           cts           8         8
setup rebuffering              cts           469       519
setup logic rebuilt            cts           283       211
scan_en distribution           cts           414       0
slew and fanout repair         cts           28        0
hold buffers                   cts           850       791
fanout repair                  global_route  199       356
slew repair                    global_route  2         0
scan_en, scan_mode repair      global_route  5         0
hold buffers                   global_route  100       129
antenna diodes                 detail_route  1         0
standard cells without fill    fill          49,567    47,182
fill cells                     fill          147,212   147,787
=============================  ============  ========  ========

Beside these, 7,367 of the synthesized cells of final2 and 7,454 of cells-1 were resized. The 3,199
setup rebuffering cells of global placement come from its timing-driven mode, which also removed most of
the synthesized cells in the removed row, all of them buffers and inverters.

What was removed
----------------

- **SRAM ties.** Repair after placement gave every tied SRAM pin its own tie cell (the BIST inputs, the
  write masks and the unused data inputs), 2,486 for the ten macros. The layout tool's own tie sharing
  left them apart, so the detailed placement stage now lets pins of one value that lie within
  ``sram_tie_span`` (20 um) of each other share one tie, up to the fanout limit of 8, and marks those nets
  dont_touch. 434 ties remain.
- **Crosstalk buffering.** The layout tool's repair also buffers and sizes nets that it expects switching
  neighbours to disturb. No limit asks for this, so the repair hook in ``tools/`` turns it off. On one
  placement the repair after detailed placement then inserted 887 buffers in place of 1,049 and resized
  27 cells in place of 128.
- **scan_en and scan_mode.** The repair's scan_en tree (1,261 buffers and inverters in 18 levels, 414 of
  them made by the setup repair after the clock tree) gives way to a designed tree, below.
- **Margins.** On one placement the repair after detailed placement inserted 887 buffers with the slew
  and capacitance margins at 10% and 20%, 879 at 10% and 11%, 889 at 0% and 11%, and 876 at 0% and 0%,
  so the margins buy about ten buffers. Route-3 set them because sign-off reads 1.12 times the flow's
  capacitance at maximum RC, and one buffer failed its limit without them. The capacitance margin is now
  12%, just over the 10.7% that the factor needs, and the slew margin stays at 10%.
- **Hold margin.** The general hold margin went from 0.03 ns to 0. Commit f6b6b46 (0.03 ns) took 954 hold
  buffers and sign-off read +0.064 ns of hold slack. Commit 610a4a6 (0) took 920, and sign-off read
  +0.052 ns. The repair still keeps some hold in hand at narrowly met ends of its own accord. The SRAM
  hold margin of 0.1 ns stays, for the fast SRAM view at -55 C, and most hold buffers (565 on A_DIN and
  186 on the address pins in one trial run) stand before SRAM inputs.
- **Port buffers.** Sign-off's electrical check wants a buffer or pad at every digital port, so all 321
  stay.

Standard cells went from 49,567 to 47,182 (-2,385, -4.8%) and their area from 848,393 um2 to 836,302 um2.
A setting that changes one step's result moves the count by about 100 cells in the steps after it, so
smaller differences are not telling.

scan_en tree
------------

The detailed placement stage builds both scan trees after the port buffers. The sinks of ``scan_en`` are
the SCE pins of the 7,151 scan flops and the 21 clock gates. They are cut by location into groups of at
most 8 (``scan_tree_fanout``, the kit's fanout limit, which sign-off checks), each cut across the longer
side of the group's box. Each group gets a buffer at its centroid, sized by the group's span
(``scan_tree_buffers``), and the buffers are grouped the same way until the port buffer can drive them.
The clock tree moves the clock gates, so their pins form groups of their own with the strongest buffer.
In a first trial two root gates shared a ``sg13g2_buf_2`` with six flops. The clock tree then moved them
several hundred microns away, and that leaf reached 0.59 ns of slew. Every tree net and buffer is marked
dont_touch, so that later repairs leave them. Placement legalizes the buffers with the other cells.

Both scan ports are held by case analysis in each mode, so sign-off sees neither their paths nor their
slews. The detailed routing stage therefore times the scan_en tree in shift with the case analysis
lifted, on the routed wires at the slow corner, and reports the worst slew of both trees. The shift
constraints set scan_en's input delay at 10.0 ns (a quarter of the 40 ns period) after the mean scan
clock arrival. The final2 figures come from the same commands on final2's routed database and SPEF,
with the worst slew taken over its whole repeater cone.

=======================================  =====================  =====================
scan_en, shift, slow corner              final2                 cells-1
=======================================  =====================  =====================
buffers and inverters, port buffers too  1,261                  1,028
levels (with the port buffer)            18                     5
latest arrival at a sink                 19.05 ns               13.57 ns
delay from the port to that sink         6.85 ns                1.43 ns
slack at that sink                       21.48 ns               26.22 ns
worst slew in the tree (limit 0.595 ns)  0.740 ns               0.343 ns
=======================================  =====================  =====================

Final2's worst slew (at ``load_slew13611/A``) was over the library limit, which sign-off did not see for
the case analysis. The scan_mode tree of cells-1 has four buffers below its port buffer for its 32 sinks
(12 clock mux selects and 20 gates), with a worst slew of 0.386 ns, where placement had left 16
repeaters in 9 levels.

Timing
------

==========================================  ================  ================
Figure                                      final2            cells-1
==========================================  ================  ================
setup slack, func slow (sign-off)           +1.036 ns         +1.038 ns
setup TNS, every scene (flow)               0                 0
worst hold slack, func fast (sign-off)      +0.048 ns         +0.052 ns
electrical (sign-off)                       19 of 19          19 of 19
worst slew, func slow (sign-off)            0.340 ns          0.388 ns
worst capacitance, func slow (sign-off)     27.0 fF           30.7 fF
global route overflow, router violations    0, 0              0, 0
wire length                                 2.772 m           2.814 m
==========================================  ================  ================

The worst slew of cells-1 is on a shared tie net (``u_span_buffer.u_macro/A_BM[27]``), which never
switches. Final2's figures are from the whole sign-off run signoff-full2, and cells-1's from its own
slack and electrical run::

   PASS  electrical   19 of 19 items passed, 130 s
   PASS  slack        42 of 42 items passed, 131 s
   figures: period_ns=8.51 setup_slack_ns=1.038 hold_slack_ns=0.052259

Faults found on the way
-----------------------

- At commit 09a71c0 each tree buffer and the net it drives had the same name. The layout and every
  figure above were the same, but the netlist reader of the project's scan shift check refused
  ``fill.v`` (a cell ``scan_en_tree_0_1`` where a signal of that name already stood), and the check
  failed. The nets are now named ``scan_en_net_*`` and ``scan_mode_net_*``.
- In the first tree trial the leaf of two root clock gates reached 0.59 ns of slew, as described above.

Project checks on cells-1
-------------------------

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
placement and floorplan (placed)    passed, every chain on scan_en and every scan flop chained
hold buffers                        passed, 920 buffers, 1.53% of the standard-cell area (limit 8%)
scan shift (routed netlist)         passed, 8 chains, 2,003 shift cycles
clock trees, four scenes            passed
no TopMetal2                        passed
reset X                             passed
idle power                          passed, 2.690 mW idle, 6.42% of the workload's 41.926 mW
sign-off clocks group               16 of 16
==================================  ===========================================================

Open
----

- Global placement's timing-driven rebuffering leaves 3,199 cells, the largest added group. Its step
  lies outside this change and was not tried without it.
- A trial with ``cts_cluster_diameter`` at 120 um in place of 60 um (working tree at 09a71c0, not
  committed) took 1,330 clock buffers in place of 1,930 and 46,600 standard cells in all. Sign-off's
  slack, electrical and clocks groups passed on it, with +0.938 ns of setup and +0.054 ns of hold slack.
  The clock tree settings lie outside this change.
- A trial that kept the setup repair after the clock tree from removing buffers added 232 cells, so it
  was dropped.
- Nets that the layout tool took to be open to crosstalk (45 after placement ahead of set or reset pins or
  into the SRAMs, and 124 into or over the SRAMs) are no longer buffered for it, and no check of the
  project or of sign-off covers noise.
- The scan tree figures come from the flow's report and gate nothing. Equivalence of the routed netlist,
  DRC, LVS and the rest of sign-off were not run on cells-1. The shared SRAM ties change only which tie
  cell drives a constant pin, but no equivalence run has confirmed that on this netlist.
- ``tools/repair.tcl`` is not among the stamp inputs of the detailed placement stage, so a change to it
  alone does not rerun the flow.
