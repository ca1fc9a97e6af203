spares-1: spare cell groups on the release 2.0 netlist
=====================================================

``make gds THREADS=4`` of commit 866b956 in the flow's own build folder, against the flow of its base
dbe0be8 (no spares) built in the same folder before. The new stage ``spares`` sits between global
placement and scan stitching. It put 139 groups of 17 cells on the spine and the macro channels, 2,363
cells and 29,508 um2, and the flow passed through GDS with every read port lead in its band at both
stage checks. A partial sign-off run of the result (structure, placement, slack, electrical, clocks,
``build/signoff/spares3``) passed.

How the groups were placed
--------------------------

The grid has 141 points, 7 x 13 over the spine and five along the middle of each macro channel, every
strip at most 150 um wide. Two spine points at the south edge have no register within 150 um and were
dropped. The band under the columns gets no points, since its 63 registers (at global placement) lie
within reach of the lowest channels, and the check below confirms it. Each group's logic cells and three
ties sit FIRM in one row, 37.9 um long, with every input on a tie of the group (24 tied pins, at most 8
on a tie).

A group has one flop for three clock domains, so the stage shares the flops out by a covering search.
It finds the smallest distance at which every register has a flop of its own domain within reach, then
fills pix and ring up to eight flops and gives every group left the domain of its nearest branch sink::

   SPARE grid: 139 points, 2 dropped with no register within 150 um
   SPARE flops cover every register within 431 um in its own domain with 27 of 139 groups
   SPARE flops of core: 110, every core register within 430 um of one, the furthest at (27, 1625)
   SPARE flops of pix: 19, every pix register within 309 um of one, the furthest at (930, 551)
   SPARE flops of ring: 10, every ring register within 258 um of one, the furthest at (1318, 501)
   SPARE 139 groups, 2363 cells, 29507.6 um2

A flop sits beside its group where a register or leaf clock gate of its branch lies within 20 um, and
else beside the nearest one, read capture registers aside. The core figure is set by the west end of
the span buffer's channel, which holds only that buffer's read capture registers. With every flop
beside its group the search reached 216 um for every domain.

Flops and the clock tree
------------------------

Few registers hang straight on a root gate's or root mux's net (109 in pix and 97 in ring), so the tree
builder left many flops on a leaf buffer of their own: 82 of 139 with every flop beside its group, and
75 with the placement above. After the tree is built, ``flow/spare_leaves.tcl`` moves each such flop to
the leaf of its branch with the nearest register, room under the fanout limit and no other spare flop,
and removes the buffers left without a load::

   CTS 75 spare flops moved to a leaf with registers, up to 1169 um away, 8 of them beside it, 72 clock buffers removed

The flop keeps its place and takes a wire to that leaf, unless the register lies more than five pitches
away, when it moves beside the register. Those eight moves set the flop bound below.

We tried four other ways on the way, each failing one check:

====================================================  ==================================================
Way                                                   Result
====================================================  ==================================================
read capture registers among the sinks a flop may     ``u_layer_buffer0.u_macro/B_CLK`` lead 0.199 ns at
sit beside                                            global routing, 0.197 ns at the clock tree stage
every flop beside its group                           the same lead 0.454 ns at the clock tree stage
lone flops wired to the nearest leaf with registers   sign-off clocks, 338 ps edge at ``spare_g093_flop``
                                                      (seven flops on one leaf, wires up to 983 um)
lone flops also wired to leaves of clock gates        sign-off clocks, port skew 0.547 ns at
                                                      ``spare_g106_flop`` (a gate leaf runs early)
lone flops moved beside a register beyond 150 um      spare check, core flop distance 987 um
====================================================  ==================================================

Scan chains stay within one flop of each other in every domain::

   SCAN chain 0: core, 1019 flops, first at (1183, 234), last at (1463, 612)
   SCAN chain 5: core, 1019 flops, first at (547, 1570), last at (849, 1835)
   SCAN chain 6: pix, 486 flops, first at (98, 233), last at (41, 1247)
   SCAN chain 7: ring, 907 flops, first at (715, 229), last at (1101, 665)

Timing
------

Worst setup and hold slack in ns from the flow's logs, without and with spares.

================================  =================  =================
Stage and scene                   dbe0be8            866b956
================================  =================  =================
detailed placement, func slow     -0.085 / -0.678    -0.080 / -0.678
clock tree repaired, func slow    0.118 / 0.223      0.125 / 0.232
clock tree repaired, func fast    2.546 / 0.035      2.586 / 0.044
global route repaired, func slow  0.150 / 0.260      0.136 / 0.251
global route repaired, func fast  2.622 / 0.058      2.565 / 0.061
routed (fill), func slow          0.141 / 0.239      0.124 / 0.211
routed (fill), func fast          2.635 / 0.075      2.608 / 0.062
routed (fill), shift slow         24.660 / 0.254     24.533 / 0.211
routed (fill), shift fast         27.191 / 0.069     27.139 / 0.062
================================  =================  =================

The partial sign-off run read 0.105 ns of setup (func slow, ``u_layer_buffer3`` read data into
``u_compositor.layer_word[3][2]``) and 0.022 ns of hold (func and shift fast, a scan path into
``u_compositor.layer_word[3][21]/SCD``), where release 2.0 had 0.140 and 0.050 ns. Both stay positive.
The setup loss sits on a read port whose lead came out at 0.202 ns, the low end of its band, with its
earliest capture register 0.149 ns behind B_CLK (clock-tree check at func slow). The ECO stage mended
one capacitance miss and found no timing to repair.

Cells and power
---------------

``make check-cell-count``, ``make check-hold-buffers`` and ``make check-idle-power`` on the routed
layout::

   CELL_COUNT 43069 standard cells (limit 43450), 867523 um2 (limit 895800 um2)
   CELL_COUNT of which 2363 spare cells, 29508 um2
   HOLD_BUFFERS 1752 hold buffers, 22672.7 um2 of 867522.7 um2 of standard cells, 2.61% (limit 8.0%)
   IDLE_POWER idle: 2363 spare cells 0.0267 mW, 1.44% of the standard cells
   IDLE_POWER workload: 2363 spare cells 0.6485 mW, 2.32% of the standard cells
   IDLE_POWER idle 1.849 mW is 6.60% of the workload's 28.006 mW (limit 12.0%)
   IDLE_POWER workload 28.006 mW in standard cells (limit 30.0 mW)

Release 2.0 had 40,525 cells, 834,096 um2 and a workload of 26.322 mW (run closing-4). The spares take
0.65 mW of the 1.68 mW more, most of it the clock pins of the 139 flops. The rest is this layout's own
clock tree and repair, which we did not split further.

Spare check
-----------

``make check-spares`` on the routed database::

   SPARES scan chains of core: 1019, 1019, 1019, 1019, 1019, 1019 flops
   SPARES 110 spare flops in core (minimum 1)
   SPARES 19 spare flops in pix (minimum 8)
   SPARES 10 spare flops in ring (minimum 8)
   SPARES leaf nets of 139 spare flops: 139 with registers, 0 with clock gates alone, 0 with no other sink
   SPARES furthest spare flop from its leaf buffer: spare_g123_flop, 744 um from the driver of clknet_leaf_64__1380_
   SPARES aoi21   139 cells    1261.0 um2, every register within 143.3 um (limit 160 um)
   SPARES tie     417 cells    3026.4 um2, every register within 135.4 um (limit 160 um)
   SPARES flop core  110 cells    7584.2 um2, every core register within 641.2 um (limit 650 um), the furthest at (25, 1246)
   SPARES flop pix    19 cells    1310.0 um2, every pix register within 300.1 um (limit 650 um), the furthest at (349, 951)
   SPARES flop ring   10 cells     689.5 um2, every ring register within 294.7 um (limit 650 um), the furthest at (1269, 527)
   SPARES 139 groups, 2363 cells, 29507.6 um2, 3336 tied inputs
   SPARES PASS

Every logic kind and tie lies within 136 to 144 um of every register. The inventory of all 2,363 spare
cells, with each flop's domain, leaf net and chain, is written to ``build/checks/spares_inventory.txt``.
The other project checks passed on this layout: clock trees in all four sessions, hold buffers, TopMetal2,
scan shift, reset X, both reset-tree sessions and the footprint.

Open
----

- The flop bound is 650 um, not the grid's 160 um. Where a domain's registers all hang behind leaf
  clock gates, as the core's do in the west channels, a flop near them has no leaf with registers of
  its branch to share.
- The equivalence cut, the sign-off command's equivalence and gate-level checks, the plan's section on
  spares and the hand-off of the inventory were not run or written here.
