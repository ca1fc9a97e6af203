outline-2: release 4.0's first floorplan at global routing
==========================================================

Release 4.0 holds eight macros, six of 512 words and two of 1,024 words, in a core of 4,230 sites by
428 rows (2,030.40 x 1,617.84 um) with 3.1's margins. The die is 2,050.56 x 1,640.52 um = 3,363,985
um2, under the goal of 3,400,000 um2 (3.1: 2,088.48 x 1,670.76 um = 3,489,349 um2). The floorplan
stage of trial 1 measured the starting utilization on the frozen netlist::

   FLOORPLAN cells 742841 um2, macros 1432235 um2, core 2030.40 x 1617.84 um, utilization 66.2 %

that is (742,841 + 1,432,235) / 3,284,862 um2. A 512-word macro takes a pitch of 76 rows and a
1,024-word macro 120 rows, each with 12 channel rows between 10 um halos. The west column (span buffer,
output even, output odd) stops 430.92 um above the core's bottom edge and the east column (command FIFO,
layer buffers 0 to 3) 189.00 um above it. The spine between the columns is 659.42 um wide, against
697.34 um in 3.1, whose bands were both 219.2 um tall. The ring pins moved down into the east band (die
y 160.02 to 189.42 um on the east edge).

Trial and measurement
---------------------

Trial 1 is ``make global_route THREADS=8`` at commit d1ea009, with 12 channel rows and a place
density of 0.70, the choice of outline-1. We measured a copy of its stage outputs, and the global
routing stage of 3.1's release build (run closing-8) in the same way:

- the stage's last timing lines and the router's messages in its log
- a second global route of each stage database with the flow's routing layers and layer adjustments
  (``global_route -congestion_iterations 50 -verbose``, then ``estimate_parasitics -global_routing``, 3
  threads), for the overflow, the worst paths at func slow, the read-port leads and the routed length
  of every DOUT net
- placement density by zone from the stage DEF, as standard-cell area (each cell in the zone of its
  centre) over the row area that the macros and their halos leave free. A channel is the 12 rows under a
  macro's halo across the macro's width, a band lies under the lowest channel of its column, and the
  spine runs between the columns over the core's height.
- routing use by zone, as the count of gcells at 90% or more of their capacity in OpenROAD's routing
  heat map (7.2 um gcells). OpenROAD read the stage DEF, routed it with the same layers and
  adjustments, and wrote the map with ``gui::dump_heatmap`` in an offscreen GUI session, since the map
  stays empty without the GUI. Its own route ended without overflow on both DEFs.

Trials
------

Timing is func at the slow corner (setup) and the worst hold over the func scenes, from the stage's last
timing lines. Overflow is the count of gcell edges over the adjusted capacity at the end of the stage.
Cells and area are the standard cells placed at that point, without fill and decap.

======  ========  ========  =======  ========  ======  =======  =========  ===========  =====
Build   WNS (ns)  TNS (ns)  Hold     Overflow  Cells   Area     Channels   Bands west,  Spine
                            (ns)                       (um2)               east
======  ========  ========  =======  ========  ======  =======  =========  ===========  =====
3.1     +0.132    0         +0.050   66        43,455  895,611  0.26-0.31  0.36, 0.35   0.62
4.0 t1  +0.098    0         +0.063   0         42,992  881,294  0.25-0.32  0.43, 0.36   0.61
======  ========  ========  =======  ========  ======  =======  =========  ===========  =====

The 66 edges of 3.1 all have free tracks. Trial 1's stage log has no overflow message at all. Its second
route needed 8 extra passes and ended at none (3.1: 64 edges, all with free tracks), with func slow at
+0.098 ns and func hold at +0.084 ns (3.1: +0.130 and +0.071 ns). The router's tightest area is 94% of
what detailed routing can fill, at x 979 to 1,008 um and y 1,267 to 1,296 um in the spine (3.1: 93%).

Routing use, as the count of gcells at 90% or more of their capacity:

======  ==========================  ==========================  =====  =====  ==============
Build   Each of the other channels  Hottest channel             Band   Band   Spine
                                                                west   east
======  ==========================  ==========================  =====  =====  ==============
3.1     0 to 3                      14, below u_output_odd0     1      9      608 of 21,888
4.0 t1  0 to 6                      14, below u_layer_buffer0   18     30     691 of 20,384
======  ==========================  ==========================  =====  =====  ==============

Worst setup paths at func slow in the second route, with the global-route length of their nets against
the distance between the ends (DOUT pin to register for a read):

======  =======================================================================  =======  ================
Build   Path                                                                     Slack    Wire for
                                                                                 (ns)     distance (um)
======  =======================================================================  =======  ================
4.0 t1  ``u_command_fifo`` B_DOUT[1] to ``u_pixel.u_command.data[1]``            +0.098   43 for 18
4.0 t1  ``u_span_buffer`` B_DOUT[25] to ``u_pixel.u_span.c_data[25]``            +0.113   22 for 14
4.0 t1  ``u_compositor.layer_word[1][29]`` to                                    +0.414   1,958 for 1,367
        ``u_compositor.g_layer[1].u_layer.biased_product[15]``
3.1     ``u_command_fifo`` B_DOUT[1] to ``u_pixel.u_command.data[1]``            +0.130   22 for 14
3.1     ``u_pixel.u_planner.left_pending`` to ``u_pixel.u_planner.source[31]``   +0.325   979 for 477
3.1     ``u_compositor.layer_word[2][31]`` to                                    +0.466   1,822 for 1,131
        ``u_compositor.g_layer[2].u_layer.biased_product[15]``
======  =======================================================================  =======  ================

The twenty worst core endpoints of trial 1 are all reads of the command FIFO, the span buffer and
layer buffer 2. Its worst path between registers is the compositor's layer product, the kind that failed
3.0's trial 1, here with 0.414 ns to spare.

Core read ports
---------------

The plan's section on release 4.0 asks that the narrower spine neither lengthen a core read port's DOUT
wires nor change its lead. Distance is the Manhattan distance from each DOUT pin to its capture
register, and routes are the DOUT nets' global routes in the second route, each as the sum over the 32
bits and the longest bit. The lead at the clock tree stage is that of its ``CTS placed`` line. The lead in
the second route is measured the same way (capture registers' mean late arrival against B_CLK's at func
slow), with the lead to the earliest capture register in parentheses.

===============  =============  =============  ===========  ===========
Port             Distance, 3.1  Distance, 4.0  Routes, 3.1  Routes, 4.0
                 (um)           (um)           (um)         (um)
===============  =============  =============  ===========  ===========
u_span_buffer    450, 18        449, 19        713, 43      806, 43
u_command_fifo   468, 19        477, 19        792, 43      922, 50
u_layer_buffer0  450, 18        466, 19        756, 43      770, 43
u_layer_buffer1  462, 20        496, 20        799, 43      914, 43
u_layer_buffer2  438, 18        459, 20        720, 36      778, 43
u_layer_buffer3  486, 19        465, 20        641, 43      814, 43
===============  =============  =============  ===========  ===========

===============  ===========  ===========  =============  =============  ===========  ===========
Port             Lead, clock  Lead, clock  Lead, second   Lead, second   Worst read,  Worst read,
                 tree, 3.1    tree, 4.0    route, 3.1     route, 4.0     3.1 (ns)     4.0 (ns)
                 (ns)         (ns)         (ns)           (ns)
===============  ===========  ===========  =============  =============  ===========  ===========
u_span_buffer    0.230        0.219        0.230 (0.206)  0.250 (0.155)  +0.175       +0.113
u_command_fifo   0.235        0.257        0.231 (0.149)  0.237 (0.136)  +0.130       +0.098
u_layer_buffer0  0.231        0.246        0.226 (0.189)  0.242 (0.208)  +0.143       +0.203
u_layer_buffer1  0.269        0.254        0.242 (0.179)  0.252 (0.235)  +0.132       +0.233
u_layer_buffer2  0.253        0.223        0.244 (0.232)  0.244 (0.219)  +0.202       +0.183
u_layer_buffer3  0.228        0.232        0.230 (0.202)  0.240 (0.215)  +0.177       +0.199
===============  ===========  ===========  =============  =============  ===========  ===========

The requirement holds for the placement and the clock, and not for the length of the global routes.
Every capture register lies within 20.1 um of its pin (3.1: 20.4 um), the distance sums move by -4% to
+7%, and every lead stays within 0.2 to 0.3 ns, with the earliest capture register at least 0.136 ns
behind B_CLK (0.11 ns asked). The leads moved by -0.030 to +0.022 ns at the clock tree stage, about as
far as 3.1's own moved between that stage and the end of global routing (0.023 ns at layer buffer 1).
The DOUT global routes are longer at all six macros, by 2% (layer buffer 0) to 27% (layer buffer 3) in
sum. They count whole 7.2 um gcells on nets only a few gcells long, so they move with the grid's offset
against the pins, and no worst read shows any DOUT wire delay at 1 ps. The read slack followed the
spread of the capture registers' clock instead. The span buffer's registers spread over 0.116 ns (3.1:
0.036 ns), which takes its worst read from +0.175 to +0.113 ns, and the command FIFO's earliest register
lost 0.013 ns of lead.

Where the units landed
----------------------

Cell area in the bands (um2) by instance name, for the larger units:

=========================  ==========  ==========  ==========  ==========
Unit                       West band,  West band,  East band,  East band,
                           3.1         4.0 t1      3.1         4.0 t1
=========================  ==========  ==========  ==========  ==========
``u_registers.u_shadow``   1,286       22,820      0           0
``u_registers.u_commit``   64          21,345      127         0
``u_registers.u_timing``   12,717      12,753      0           0
``u_registers.u_node``     0           2,571       1,725       0
``u_display.u_timing``     11,184      11,195      0           0
``u_display.u_sequencer``  4,090       4,088       0           0
``u_display.u_panel``      3,680       3,179       0           0
``u_fetch.u_command``      0           5,910       0           0
clock tree buffers         4,590       11,028      1,428       1,032
``u_compositor.g_blend*``  0           64          31,322      28,655
``u_compositor.g_layer*``  0           0           11,531      10,567
all cells                  53,978      127,253     51,924      46,899
=========================  ==========  ==========  ==========  ==========

Units by place, as the box that holds 90% of their cells along each axis:

=============================  ============================================  =============================================
Unit                           4.0 trial 1                                   3.1
=============================  ============================================  =============================================
``u_display``                  x 190 to 440, y 104 to 478 um, 87% in the     x 124 to 616, y 59 to 833 um, 79% in the west
                               west band, the rest in the output channels    band, the rest in the output channels
``u_display.u_timing``         x 242 to 401, y 104 to 297 um                 x 374 to 646, y 51 to 168 um
``u_registers.u_node`` (ring)  x 504 to 1,050, y 168 to 198 um, half in the  x 768 to 1,537, y 112 to 206 um, 80% in the
                               spine and half in the west band               spine and 20% in the east band
``u_registers.u_shadow``       77% in the west band                          97% in the spine
``u_registers.u_commit``       43% in the west band                          all in the spine
``u_fetch.u_command``          52% in the west band, 37% in the spine        90% in the spine
``u_compositor.g_blend*``      x 1,106 to 1,707, y 40 to 161 um, 63% in the  x 1,254 to 1,695, y 47 to 331 um, 68% in the
                               east band                                     east band
=============================  ============================================  =============================================

The picture ``doc/outline_trial.png`` now shows trial 1 at global routing, as ``make picture-trial``
draws it from the stage DEF, in place of 3.0's trial 5. The west column has the span buffer above the
two tall output buffers and the east column its five 512-word macros. The spine's cells fill the middle
and spread at the south into both bands. The display side sits in the west band's middle, below the
output odd channel. The west band's western 200 um stays almost empty (0.01 to 0.07 of its area), with
the panel pins below it on the south edge and the scan pins on the west edge. The ring pins show on the
east edge at the top of the east band.

Cause and outcome
-----------------

Trial 1 meets setup (+0.098 ns) and hold (+0.063 ns) at global routing without overflow, and every zone
is within reason. The plan expected the narrower spine to run denser. It runs at 0.61 against 0.62,
because the placer filled the taller west band east of x 310 um (0.60 to 0.72 of its area) with the
register block's shadow and commit registers and half of the command fetcher. The west band holds
127,000 um2 of cells against 54,000 um2 in 3.1.

The ring node went west with the register block instead of into the east band, where the plan put it
beside the ring pins. It lies at the height of the pins but 1,000 to 1,550 um from them. The nets of the
36 ring pins and those on the far side of their port buffers (71 nets) take 38,600 um of global route,
against 25,400 um in 3.1. The ring paths keep 17 ns of setup slack at func slow on their 40 ns period.

For detailed routing, the spine's use rose from 2.8% to 3.4% of its gcells at 90% or more. 374 of its
691 such gcells lie between y 400 and 800 um, in the middle of the spine beside the output odd buffer
and layer buffers 2 and 3 (3.1: 256). The east band has 30 such gcells, six of them at 100%, in its
western half under the compositor's blend units (x 1,358 to 1,700 um), where 3.1's east band peaked at
94%. The west band's 18 lie around the display and register units. The channels stay at 14 or fewer,
and the output buffers' channels, the hottest in 3.1, have none.

At global routing trial 1 placed 42,992 cells and 881,294 um2, 463 cells and 14,317 um2 fewer than 3.1
at the same stage (43,455 and 895,611 um2). 3.1 ended at 42,883 cells and 891,436 um2 after the ECO
stage's hold recovery. The plan's count expected about 500 cells and 14,060 um2 less. Trial 1 has 1,595
hold buffers here (3.1: 1,628).

We found no cause for a second trial in these figures. No path or zone misses, and neither another
channel count nor another place density addresses the two hotter areas, which lie in the spine and the
east band. The ring node's place departs from the plan's floorplan text but costs no timing.

Not checked here: detailed routing, extraction, the clock tree, reset and spare checks, and sign-off.
The heat maps come from OpenROAD's own route of the stage DEF, not from the flow's router. The
snapshot's logs of later stages (decap, detailed routing, ECO, fill) predate the trial and were not used.
