spares-2: spare cells of release 3.0
====================================

Release 3.0 keeps release 2.1's spare groups and changes how the spare flops are wired. In 2.1 the
clock tree stage moved 78 spare flops to a leaf of registers, twelve of them beside a register up to
1,169 um away, and those kept their reset wires (records spares-1 and resets-2). In 3.0 no flop moves
after the clock tree: each flop sits beside a register of its own domain from the start and is wired
into both trees where it stands.

Every figure below comes from ``make gds THREADS=4`` on commit a307c3e (with the 3.0 outline of commit
de23549 below it), release 2.1's netlist, in the branch's own build folder,
and from ``make check-spares``, ``make check-reset-tree``, ``make check-clock-tree``, ``make
check-cell-count``, ``make check-hold-buffers`` and ``make check-idle-power`` on that layout. The
commits after a307c3e change comments and one list of the spares stage, which then placed the same
groups and flops.

Groups
------

The grid gives every region groups of its own, so that a group's likely connections lie on its side
of a macro: 5 x 11 points over the spine, five along the middle of the channel below each macro, and
one row in the band under each column. The band is 258 um high on the 3.0 outline (y 11 to 269 um),
and its row sits at a third of its height in strips of at most 120 um, while the lowest channel's
groups reach the band's top. A grid of two rows there gave 124 groups, and one row at two fifths of
the band's height left a register at the core's bottom edge 157.9 um from a spare nor2.

Far fewer groups do not hold the rule on this layout. A scratch script placed other grids over the
registers of the routed layout and measured each register's Manhattan distance to the nearest group
centre (the check measures to each kind's cell, which lies up to 19 um along the group's row):

=============================================  ======  ===========================
Grid                                           Groups  Furthest register from a
                                                       group centre
=============================================  ======  ===========================
spine 5 x 11 strips, 5 per channel (built)     116     147 um, at (1511, 191)
spine 5 x 10 strips, 4 per channel             101     152 um, at (347, 198)
spine 4 x 9 strips, 3 per channel              77      180 um, at (239, 221)
=============================================  ======  ===========================

The built grid gives 143.5 to 148.8 um in the check. The second leaves 152 um to a group centre, which
the places of the kinds along the row can take past the 160 um bound, and the third fails it.

::

   SPARE grid: 116 points, 1 dropped with no register within 150 um
   SPARE groups by region: spine 55, band 11, channel 50

=====================================  ========  ==========================================
Region                                 Groups    Flops (core, pix, ring)
=====================================  ========  ==========================================
spine                                  55        49, 1, 5
channel below each of the ten macros   5 each    39, 10, 0 (g096 has none)
band under each column                 5 west,   5, 2, 4
                                       6 east
all                                    116       93, 13, 9
=====================================  ========  ==========================================

The west end of u_span_buffer's channel holds only that port's read capture registers, so its group
g096 has logic and ties and no flop. The check allows a group without a flop only in a read port's
channel.

Spare flops
-----------

A spare flop sits beside a host register of its domain and takes the host's clock net before the
tree is built, so the tree builder clusters it with the host. A host on a branch net is taken before
one behind a leaf clock gate, and a host with at least four registers of its clock net within 50 um
before one with fewer. No synchronizer stage is a host, nor a register whose clock net reaches a read
capture register within 120 um of its DOUT pin. Of the 115 grid flops, 32 share a gated leaf: core 26
(11 in the west channels, 9 in the east channels, 6 on the spine), pix 5 (west channels) and ring 1.
Near those groups every register of the domain within 150 um that may host a flop hangs behind a leaf
clock gate, so such a flop can only be used in logic under the same enable.

The reset tree stage cuts the registers by place as before and gives every spare flop a first-level
buffer of its own beside it. Two earlier ways failed:

==================================================  ==================================================
Way                                                 Result
==================================================  ==================================================
flop as one more sink of the cut                    17 flops 202 to 1,276 um from their reset buffer
                                                    (trial on 2.1's outline)
cut of registers with room for one more sink, each  every flop within 185 um, but on ring_reset
flop to the nearest group with room                 spare_g000_flop 0.1 ps after
                                                    u_registers.u_shadow.flags[6], beside it
==================================================  ==================================================

``flow/spare_leaves.tcl`` no longer moves any flop. It only takes a flop that the tree builder left
alone, among spare flops or beside a read capture register to another leaf of its clock net with room
and a driver within 150 um. On this layout it moved four, and spare_g007_flop (ring) stayed alone on
its leaf, whose buffer lies beside it, since no leaf with room lay within 150 um::

   CTS spare_g007_flop keeps clknet_leaf_9__1383_: no leaf of _1383_ with room within 150 um
   CTS 4 spare flops moved to another leaf of their clock net, drivers within 35 um, 3 clock buffers removed

Check
-----

``make check-spares`` on the routed layout::

   SPARES 93 spare flops in core (minimum 1)
   SPARES 13 spare flops in pix (minimum 8)
   SPARES 9 spare flops in ring (minimum 8)
   SPARES leaf nets of 131 spare flops: 130 with registers, 1 with spare flops alone, 32 behind a leaf clock gate
   SPARES flops of core: clock leaf driver within 104 um (limit 150), reset net driver within 18 um (limit 200)
   SPARES flops of pix : clock leaf driver within 35 um (limit 150), reset net driver within 14 um (limit 200)
   SPARES flops of ring: clock leaf driver within 36 um (limit 150), reset net driver within 15 um (limit 200)
   SPARES longest spare flop clock wire: spare_g036_flop, 104 um from clkbuf_leaf_84__1382_/X
   SPARES longest spare flop reset wire: spare_g052_flop, 18 um from reset_tree_core_reset_0_406/X
   SPARES farthest grid flop from its group: spare_g097_flop, 165 um (limit 200)
   SPARES 16 crossing flops (core 4, pix 4, ring 8), 16 of 16 synchronizers on a reset tree served, the farthest 37 um from its first stage
   SPARES nand2   232 cells    1683.8 um2, every register within 148.8 um (limit 160 um), the furthest at (1372, 1514)
   SPARES tie     348 cells    2525.6 um2, every register within 147.8 um (limit 160 um), the furthest at (715, 1211)
   SPARES flop core   93 cells    6412.1 um2, every core register within 368.9 um (limit 450 um), the furthest at (19, 1423)
   SPARES flop pix    13 cells     896.3 um2, every pix register within 322.6 um (limit 450 um), the furthest at (22, 1117)
   SPARES flop ring    9 cells     620.5 um2, every ring register within 240.6 um (limit 450 um), the furthest at (494, 28)
   SPARES 116 groups, 1971 cells, 24556.1 um2, 2783 tied inputs
   SPARES groups by region: spine 55, band 11, channel 50
   SPARES PASS

Every register lies within 143.5 to 148.8 um of each logic kind (limit 160 um). The core figure for the
flops is set by the west end of u_span_buffer's channel, as in 2.1. Against release 2.1, whose routed
database the same check read (below):

======================================  ==============================  ==============================
Figure                                  Release 2.1                     Release 3.0
======================================  ==============================  ==============================
groups, spare cells, area               139, 2,395, 30,727 um2          116, 2,003, 25,775 um2
grid flops core, pix, ring              110, 19, 10                     93, 13, 9
flops on a gated leaf                   0                               32
longest clock wire of a spare flop      715 um (spare_g067_flop)        104 um (spare_g036_flop)
longest reset wire of a spare flop      1,211 um (spare_g093_flop)      18 um (spare_g052_flop)
furthest register from a flop, core,    454, 457, 293 um                369, 323, 241 um
pix, ring
flops moved after the clock tree        78, up to 1,169 um              none
======================================  ==============================  ==============================

Wires are measured from the flop's pin to its net's driver, Manhattan.

Reset and clock trees
---------------------

``make check-reset-tree`` passed in both modes. Each spare flop's own buffer arrives early, so in
every tree the latest pin is a register or a synchronizer stage, 0.12 to 0.23 ns after the latest
spare flop (func slow,
read from the same recovery paths by a scratch copy of the report script):

==================  ====================================  ===========================  ===========
Tree                Latest pin                            Latest spare flop            Worst slew
==================  ====================================  ===========================  ===========
core_reset          1.714 ns, u_compositor.               1.483 ns, spare_g064_flop    0.365 ns
                    layer_word[1][15]
pix_reset           1.402 ns, u_display.u_panel.          1.188 ns, spare_g062_flop    0.423 ns
                    read_address[20]
ring_reset          0.965 ns, u_registers.u_node.         0.842 ns, spare_x07_flop     0.202 ns
                    out_data[6]
core_reset_in_ring  1.026 ns, u_registers.u_commit.       0.877 ns, spare_x01_flop     0.222 ns
                    layer_hold[3][22]
ring_reset_in_core  0.918 ns, a synchronizer stage        0.788 ns, spare_x03_flop     0.210 ns
pix_reset_in_ring   0.958 ns, a synchronizer's D          0.778 ns, spare_x13_flop     0.199 ns
ring_reset_in_pix   0.647 ns, u_registers.u_line.hold[0]  0.519 ns, spare_x08_flop     0.195 ns
==================  ====================================  ===========================  ===========

No worst slew lies at a spare flop. The core tree has 531 buffers (489 and 494 on two builds of the
same outline where the flops shared first-level nets), and its latest register arrives at 1.714 ns,
over the 1.5 ns that release 3.0 asks. Bringing it within 1.5 ns is left to the reset tree's own
settings.

``make check-clock-tree`` passed in all four sessions. Insertion and skew at func slow: core 2.446 and
0.408 ns, pix 2.013 and 0.390 ns, ring 1.684 and 0.110 ns; at shift slow 2.700 and 0.438 ns. The six
read ports lead their capture registers by 0.220 to 0.253 ns at func slow.

Cells
-----

::

   CELL_COUNT 43132 standard cells (limit 43450), 864124 um2 (limit 895800 um2)
   CELL_COUNT of which 2003 spare cells, 25775 um2
   HOLD_BUFFERS 2119 hold buffers, 23558.2 um2 of 864124.3 um2 of standard cells, 2.73% (limit 8.0%)

``make check-idle-power`` on the same layout::

   IDLE_POWER idle: 2003 spare cells 0.0656 mW, 3.24% of the standard cells
   IDLE_POWER workload: 2003 spare cells 0.4530 mW, 1.68% of the standard cells
   IDLE_POWER idle 2.025 mW is 7.52% of the workload's 26.919 mW (limit 12.0%)
   IDLE_POWER workload 26.919 mW in standard cells (limit 30.0 mW)

Release 2.1's spares drew 0.067 mW idle and 0.689 mW in the workload (int-2). The 3.0 workload stays
under 2.2's 28.06 mW.

The count moves by several hundred cells from build to build of this outline with the same spares:
42,514, 42,916 and 43,460 on three earlier builds, most of it hold buffers (1,887 to 2,321). The
spares take 2,003 cells against 2,395 in 2.1. Routed timing from the fill stage's log: setup 0.161 ns
and hold 0.305 ns at func slow, hold 0.085 ns at func fast.

Bad inputs
----------

The check run on release 2.1's routed database (``make check-spares FINAL_ODB=`` the ``fill.odb`` of a
build of release commit 39b9b82) exits 1 with 89 misses, for example::

   SPARES FAIL spare_g067_flop lies 715 um from its clock leaf's driver clkbuf_leaf_31__1379_/X, over 150 um
   SPARES FAIL spare_g093_flop lies 1211 um from its reset net's driver reset_tree_core_reset_0_98/X, over 200 um
   SPARES FAIL spare_g093_flop lies 1167 um from its group's cells, over 200 um
   SPARES FAIL a core register lies 454.1 um from the nearest spare flop of its domain, over 450 um

A copy of this layout's database with spare_g060_flop moved 400 um to the west by a scratch script
exits 1 with::

   SPARES FAIL spare_g060_flop lies 388 um from its clock leaf's driver clkbuf_leaf_1_u_pixel_u_multiplier__0013_/X, over 150 um
   SPARES FAIL spare_g060_flop lies 392 um from its reset net's driver reset_tree_core_reset_0_413/X, over 200 um
   SPARES FAIL spare_g060_flop lies 390 um from its group's cells, over 200 um

Long wires of the release 2.2 ECO
---------------------------------

The picture of the 2.2 ECO showed changed wires that follow the west column's middle macros, since
the ECO routed on Metal2 to Metal4, which the macros block. The changed nets are the 43 nets of
column ``after`` of release 2.2's connection table (``eco/connections.tsv`` at 314307c). A scratch
script summed each net's wiring in 2.2's routed ECO DEF (the clean-clone release build's
``eco/layout/fill.def``), and a scratch timing session (the layout tool with the kit's slow libraries,
that DEF, its ``fill_slow.spef`` and release 2.2's functional constraints) gave each net's wire delay,
from the driver's output to its latest load at func slow. The folder's three SPEF files are one
nominal extraction under three names, as the ECO stage writes them. Six nets are longer than 500 um:

===========================  ==========  ==========  ==========  ========  ====================================
Net                          2.2 (um)    Layers      2.1 (um)    Wire      Runs along
                                         M2/M3/M4                delay
===========================  ==========  ==========  ==========  ========  ====================================
reset_net_pix_reset_1_4      2,553       4/1882/667  1,989       0.085 ns  u_output_odd0 (966 um within 25 um
                                                                           of it) and u_output_even1 (730 um)
reset_net_pix_reset_1_3      811         7/680/124   779         0.011 ns  the channel below u_output_odd1
reset_net_pix_reset_1_1      794         5/562/227   738         0.005 ns  no macro (spine)
reset_net_ring_reset_root    753         1/394/358   470         0.021 ns  no macro (spine)
reset_net_core_reset_0_371   727         5/265/457   973         0.008 ns  no macro (spine)
reset_net_core_reset_0_33    600         2/240/359   640         0.005 ns  no macro (spine)
===========================  ==========  ==========  ==========  ========  ====================================

The wire of about 1,000 um in the picture is reset_net_pix_reset_1_4. Its driver stands in the channel
below u_output_even1 at (429, 907), and the ECO added spare_g041_buf and spare_g038_flop to it in the
channel below u_output_odd0, next to its loads there at (366, 631) and (722, 593), and kept its loads
below u_output_even0 at (270, 1229) and (462, 1247). Release 2.1 crossed the macros on Metal5 (1,220 um
of its 1,989 um); the ECO's route on Metal2 to Metal4 goes round them. Its latest load,
reset_tree_pix_reset_0_23/A, has a wire delay of 0.085 ns and a slew of 0.241 ns (2.1: 0.063 ns and
0.182 ns at reset_tree_pix_reset_0_21/A). None of the other five passes a macro. In 3.0 every group
serves its own region and every spare flop has its reset buffer beside it, so a fix of this kind needs
no wire from one channel to another.

Open
----

- The gated core and pix flops can only take logic under the enable of their leaf gate. A fix outside
  that enable takes a flop of the spine.
- The sign-off command's electrical, slack and equivalence checks were not run on this layout, and
  the reset check of release 3.0 (latest arrival within 1.5 ns, no spare flop the latest) is not on
  this branch. The core tree's latest register arrives at 1.714 ns.
- The 2.2 wire lengths and delays come from scratch scripts under ``build/``, not from committed ones.
