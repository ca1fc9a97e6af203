outline-1: release 3.0's outline, channel rows and placement density
=====================================================================

Release 3.0 takes a die 20% smaller than 2.1's: a core of 2,068.32 x 1,648.08 um (4,309 sites by 436
rows, 1.255 wide to tall) with 2.1's margins, a die of 2,088.48 x 1,670.76 um (3,489,349 um2). The
floorplan stage measured the starting utilization on release 2.1's netlist (rtl/ as it stands)::

   FLOORPLAN cells 719569 um2, macros 1506501 um2, core 2068.32 x 1648.08 um, utilization 65.3 %

The two macro columns keep their places at the west and east core edges. The spine between them is
697 um wide, against 941 um in 2.1, and the pins keep the names, edges, layers and order of release
1.2's abstract, spread evenly over one span per edge (260 north pins 2.69 um apart over the spine).

Each trial ran ``make global_route THREADS=6`` from scratch. It was judged on the stage's last timing
lines, the router's overflow, the worst paths of a second full global route of the stage database, and
the placement and routing heat maps that OpenROAD dumps for the stage DEF (20 um placement bins,
7.2 um gcells), which we read by zone: each macro channel between its halos, the spine, and the bands
under the columns.

Trials
------

Timing is func at the slow corner (setup) and the worst hold over the func scenes, as the global
routing stage reports it at its end. Cells and area are the standard cells placed at that point,
without fill and decap. Overflow is that of the router's last pass; every trial ended with a few gcell
edges over the adjusted capacity, all with free tracks.

=====  ====  =======  ========  =========  =======  ======  ======  =======  ===========  ===========
Trial  Rows  Density  WNS (ns)  TNS (ns)   Hold     Over-   Cells   Area     Channel      Bands west,
                                           (ns)     flow            (um2)    cells        east
=====  ====  =======  ========  =========  =======  ======  ======  =======  ===========  ===========
1      10    0.62     -0.558    -1.163     +0.041   0       43,171  863,030  0.32-0.40    0.38, 0.43
2      8     0.62     +0.107    0          +0.060   0       42,766  858,503  0.40-0.49    0.35, 0.41
3      12    0.62     +0.097    0          +0.038   0       42,670  857,935  0.26-0.33    0.41, 0.45
4      10    0.70     +0.133    0          +0.040   0       42,210  853,546  0.32-0.40    0.21, 0.26
5      12    0.70     +0.085    0          +0.046   0       42,979  863,034  0.26-0.34    0.28, 0.28
=====  ====  =======  ========  =========  =======  ======  ======  =======  ===========  ===========

Routing use, as the count of gcells at 90% or more of their capacity:

=====  ==========================  ================================  ======
Trial  Each of the other channels  Channel below ``u_output_odd0``   Spine
=====  ==========================  ================================  ======
1      0 to 16                     168                               501
2      0 to 98                     104                               448
3      0 to 11                     80                                306
4      0 to 60                     171                               444
5      0 to 12                     141                               540
=====  ==========================  ================================  ======

Cause and fix
-------------

Trial 1 missed setup on one path, by 0.558 ns at the stage's end and by 0.686 ns in the second global
route, from ``u_compositor.odd[6]`` to ``u_compositor.g_layer[2].u_layer.biased_product[15]``: 847 um
of wire for 169 um between its ends. The
compositor's layer units had left the spine for the band under the east column, while their
``layer_word`` registers stay in the channels of the layer buffers, and layer 2's logic lay on both sides
of ``u_layer_buffer3``. One ``sg13g2_a22oi_1`` in the channel above drove 0.20 pF down into the band
with a slew of 2.59 ns. The spine was placed at the target density (0.57 over the whole spine, with the
halos and the empty north corners counted), so the placer put 146,000 um2 of logic into the bands. Trial
3 showed the same path at -0.203 ns in the second global route, with 1,174 um of wire for 67 um.

A place density of 0.70 (trial 4) keeps that logic in the spine: the bands hold 86,000 um2 instead of
146,000, 90% of the compositor's cells lie within x 1,137 to 1,658 um and y 76 to 782 um (x 1,217 to
1,877 um and y 45 to 624 um in trial 1), the worst path at global routing is an SRAM read, and 961
fewer cells were placed, 744 of them hold buffers.

Eight rows fill the channels (0.40 to 0.49 of their rows) and their routing: most gcells along the
inner half of every channel ran at 90% or more. With ten rows the other channels keep 16 such gcells at
most, and with twelve 11. At 0.70 the spine's edges take more cells, and the channel ends with them, so twelve rows gain
more there (trial 5 against 4). The band under the columns stays 220 um tall, which is room to spare at
0.28 of its rows, and the stream buffer's 30,000 um2 will go into the pixel processor at the spine's
north end, where 0.70 leaves about 85,000 um2 below the target. We chose trial 5: 12 channel rows and a
place density of 0.70.

The channel below ``u_output_odd0`` runs hot in every trial. It holds the panel output's read logic (64
cells of ``u_display.u_panel`` in trial 5), and the read data of the two even output buffers passes
through it on the way to the panel pins. It stays within capacity.

Where the pin-side units landed in trial 5, as the box around 90% of their cells:

==================================  ==============================  ======================================
Unit                                Box (um)                        Against its pins
==================================  ==============================  ======================================
``u_display.u_timing``              x 439 to 738, y 57 to 185       west band, beside the panel pins (x
                                                                    123 to 696 on the south edge) and
                                                                    under the output buffers' channels
``u_registers.u_node`` (ring node)  x 845 to 1,739, y 117 to 231    spine's south end, reaching east
                                                                    toward the ring pins (y 235 to 264 on
                                                                    the east edge)
``u_fetch.u_port`` (memory port)    x 841 to 1,344, y 533 to 1,629  spine, up to the AXI pins on the north
                                                                    edge
==================================  ==============================  ======================================

The picture ``doc/outline_trial.png`` shows the chosen floorplan at global routing, as ``make
picture-trial`` draws it from the stage DEF (the build with the reset trees below).

Reset trees
-----------

The first routed layout of the chosen floorplan missed the 1.5 ns that 3.0 asks of the core reset by far
(``check-reset-tree``, func slow, time after the synchronizer's output)::

   RESET core_reset: 4 levels, 435 buffers, 3036 sinks (3032 clear pins), latest arrival 2.013 ns at u_compositor.out_color[2][5]$_DFFE_PN0P_/RESET_B, worst slew 0.681 ns at spare_g067_flop/RESET_B

The latest path spent 0.73 ns in its leaf, a ``sg13g2_buf_4`` on 0.30 pF. Leaf and level-1 groups had
been cut by location alone, so a group could hold flops of two west channels, and its net ran round the
macro between them: one level-1 net had 2,678 um of wire for 827 um of span. The spare flops that the
clock tree stage moves to a leaf with registers, up to 900 um away in this layout, took their reset wire
along and slowed every register of their reset leaf (0.807 ns slew at ``u_compositor.out_color[0][23]``).

The tree now groups its two lowest levels within each macro channel and within the rest of the core
apart, gives the spare flops leaves of their own, and takes a buffer one size up for each span
(``sg13g2_buf_4`` to 150 um, ``sg13g2_buf_8`` to 400 um, ``sg13g2_buf_16`` beyond). Registers alone,
measured with a copy of the check that leaves the spare flops out of the sinks:

==========  =====================  ===================  ====================  ===================
Tree        Latest, before (ns)    Slew, before (ns)    Latest, after (ns)    Slew, after (ns)
==========  =====================  ===================  ====================  ===================
core_reset  2.013                  0.807                1.332                 0.205
pix_reset   1.516                  0.567                1.142                 0.360
ring_reset  0.955                  0.211                0.850                 0.148
==========  =====================  ===================  ====================  ===================

With the spare flops, the check still fails. ``spare_g067_flop`` is the core's latest sink at 1.564 ns
and ``spare_g065_flop`` has a slew of 0.517 ns in pix, both moved by the clock tree stage after the
reset trees were built. The check now also fails on a slew above 0.5 ns in any tree and on a spare flop
as the latest or worst sink, and it was seen failing on both on the first layout above.

Routed layout
-------------

``make gds THREADS=6`` of commit 0d77a6f, with the checks on its fill stage and ``signoff run
signoff/abelia_gdc.toml --only slack,electrical`` (``build/signoff/slack``, both groups passed):

======================  ============  ============  ============
Sign-off slack (ns)     slow          typical       fast
======================  ============  ============  ============
func setup              +0.049        +1.916        +2.607
func hold               +0.250        +0.140        +0.043
shift setup             +24.534       +26.339       +27.364
shift hold              +0.250        +0.140        +0.043
======================  ============  ============  ============

The func setup figure at the slow corner is a read of ``u_layer_buffer0`` (``B_DOUT[5]`` to
``u_compositor.layer_word[0][5]``). Global routing ended without overflow (4 gcell edges over the
adjusted capacity, all with free tracks), and detailed routing and the ECO stage without a DRC violation
or antenna fault.

=====================================  =================================================
Item                                   Result
=====================================  =================================================
standard cells                         42,771 of 43,450, 860,445 um2 of 895,800 um2
hold buffers                           2,257, 2.89% of the cell area
core clock, func slow                  insertion 2.535 ns, skew 0.387 ns
pix clock, func slow                   insertion 2.379 ns, skew 0.492 ns
ring clock, func slow                  insertion 1.910 ns, skew 0.117 ns
scan clock, shift slow                 insertion 2.857 ns, skew 0.510 ns
read-port leads, func slow             0.207 to 0.243 ns, B_CLK slew 0.038 to 0.052 ns
longest twin wire                      147 um
TopMetal2                              empty
workload power, typical                27.306 mW in standard cells (3.0 asks 28.06 mW)
idle power, typical                    1.926 mW, 7.05% of the workload
=====================================  =================================================

The floorplan check now measures each channel against two halos and ``channel_rows`` rows. Run on this
layout with ``channel_rows`` set to 13, it failed on the eight channels between macros (67.5 um against
69.1 um, 12 rows against 13) and passed the two whose channel runs down to the core edge. With 12 it
passed all 58 items, at 67.1% utilization against the starting 65.3%.

Not run: the spare check, whose rule changes for 3.0 apart from this work, and the rest of sign-off.
