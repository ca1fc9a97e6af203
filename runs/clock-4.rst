clock-4: read port lead on a moved layout
=========================================

Main's layout at 699374d, with every signal pin placed as in release 1.2's abstract, left the command
FIFO's read port almost level with its capture registers. The flow reported
``CTS placed u_command_fifo.u_macro/B_CLK at 2.359 ns on sg13g2_buf_8, lead 0.027 ns for 0.25 ns``, and
the routed layout missed setup on nine reads from ``u_command_fifo.u_macro`` B_DOUT into
``u_pixel.u_command.data[*]``, the worst at -0.059 ns (``flow/timing_run.tcl`` at func slow). The clock
check also put ``u_layer_buffer0`` and ``u_layer_buffer3`` just under the band, at 0.195 and 0.194 ns.

Cause
-----

The command FIFO sits in the north-east corner, and its B_CLK is on the tree of the pixel unit's clock
gate (``_1380_``). Its 32 capture registers are clocked by ten leaf buffers of their own
(``clknet_leaf_169`` to ``175`` and ``180`` to ``182`` of that tree, 2.28 to 2.37 ns on the placement
estimate, mean 2.34 ns). The twin needs a feed at about 1.91 ns. The only tree nets within the twin's
200 um reach were the two branches that feed those leaves, ``clknet_5_21__f__1380_`` at 2.13 ns and
``clknet_5_22__f__1380_`` at 2.08 ns. The tree comes to this corner from far away, and every net of the
1.87 to 1.93 ns level lies at least 582 um from the pin. The tuner never looked there, so its best
choice gave 0.03 ns.

The layer buffers share the core tree (``_1384_``). Near ``u_layer_buffer3`` its nets gave either about
0.19 or about 0.32 ns. The tuner took 0.20 ns on the global route estimate, which the check reads about
5% lower.

Change
------

- Wider reach. A core read port whose best feed within twice ``sram_clock_reach`` misses the aim by more
  than the tolerance searches twice as far at each step, up to ``sram_read_reach`` (1600 um). The nets
  above its own capture registers are always candidates, since a load on them delays the captures too.
- Far twins. A twin fed from beyond that reach, off its own branch, moves up to ``sram_far_twin_wire``
  (400 um) from the SRAM pin towards its feed and takes ``sg13g2_buf_8`` or ``_16``. The long wire is
  shared by the feed net and the twin's output. A twin driving all of it failed the slew bound (0.152 ns
  for 1026 um on ``sg13g2_buf_8``).
- Steadier tuning. One twin of each tree moves in a round, the one that misses most. A read port within
  0.015 ns of the band's edges is left alone, and a read port whose slew exceeds 0.1 ns never takes that
  choice again. Each twin corrects its estimates by what its last move missed. After 16 rounds the twins
  go back to the round with the smallest total miss, where a read port outside the band counts as 1 ns
  more. ``sg13g2_buf_1`` joins the twin sizes.
- Stop. ``flow/cts.tcl`` and ``flow/global_route.tcl`` now stop when any of the six read ports leads by
  less than 0.2 or more than 0.3 ns or has more than 0.1 ns of slew (``sram_read_lead_band``,
  ``sram_read_slew``).

The stop was seen to fail on earlier versions of the tuner on this layout. One stopped the CTS stage
with ``read port lead outside 0.2 to 0.3 ns or slew above 0.1 ns: u_layer_buffer3.u_macro/B_CLK lead
0.188 ns, slew 0.060 ns``. Another stopped the global route stage on ``u_layer_buffer2`` at 0.301 ns and
``u_layer_buffer3`` at 0.194 ns.

Results
-------

Before is main at 699374d (``make gds THREADS=4``, same layout as main's own build). After is this
change (``make gds THREADS=4``), built twice with the same result. Both come from
``make check-clock-tree`` (mean of early and late arrival) and ``flow/timing_run.tcl``.

================  ===================  ===================  ================  ===============
Read port         lead, func slow      earliest, slow       slew, func slow   lead, func fast
================  ===================  ===================  ================  ===============
u_span_buffer     0.248 / 0.247 ns     0.229 / 0.225 ns     0.050 / 0.050 ns  0.103 / 0.103
u_command_fifo    0.025 / 0.249 ns     -0.032 / 0.208 ns    0.042 / 0.061 ns  0.011 / 0.090
u_layer_buffer0   0.195 / 0.260 ns     0.189 / 0.256 ns     0.038 / 0.090 ns  0.081 / 0.103
u_layer_buffer1   0.237 / 0.231 ns     0.206 / 0.202 ns     0.038 / 0.038 ns  0.107 / 0.105
u_layer_buffer2   0.254 / 0.222 ns     0.177 / 0.167 ns     0.037 / 0.092 ns  0.092 / 0.037
u_layer_buffer3   0.194 / 0.287 ns     0.189 / 0.253 ns     0.048 / 0.053 ns  0.081 / 0.120
================  ===================  ===================  ================  ===============

Each pair is before / after.

===============================================  ==================  ==================
Figure                                           before              clock-4
===============================================  ==================  ==================
clock check, func slow                           3 misses            pass
clock check, func fast / shift slow / fast       pass                pass
core insertion and skew, func slow               2.478, 0.431 ns     2.507, 0.460 ns
scan insertion and skew, shift slow              2.688, 0.441 ns     2.713, 0.460 ns
core insertion and skew, func fast               1.179, 0.239 ns     1.207, 0.266 ns
failing setup endpoints, func slow               10                  1
worst setup, func slow (timing run)              -0.059 ns           -0.024 ns
failing SRAM read endpoints, func slow           9                   0
hold, func fast (timing run)                     not run             +0.064 ns
flow's routed func slow setup (fill stage)       -0.045 ns           +0.103 ns
===============================================  ==================  ==================

In the after layout the command FIFO's twin is an ``sg13g2_buf_16`` fed from ``clknet_leaf_7__1380_``,
1461 um from the pin. The layer buffers' twins are fed as follows.

===============  ========================  ==================
Read port        feed                      distance from pin
===============  ========================  ==================
u_layer_buffer0  ``clknet_4_4_0__1384_``   1280 um (far twin)
u_layer_buffer1  ``clknet_4_2_0__1384_``   189 um
u_layer_buffer2  ``clknet_leaf_0__1384_``  1519 um (far twin)
u_layer_buffer3  ``clknet_4_4_0__1384_``   389 um
===============  ========================  ==================

The one failing setup endpoint after the change is not a read path::

   setup -0.024 core core u_pixel.u_planner.state[4]$_DFFE_PN0P_/Q u_pixel.u_planner.address[25]$_DFFE_PN0P_/D

Layout of the RTL changes
-------------------------

The same flow was run on main's tree with the seven RTL files of the branch that changes the RTL, as
they stood at 3e31823 (``make gds THREADS=4`` in a scratch copy, nothing merged). Every read port was
tuned within 663 um of its pin, with no far twin and no return to an earlier round. All four clock-tree
sessions pass, with leads of 0.227 to 0.270 ns and slews of at most 0.089 ns at func slow (core
insertion 2.443 ns, skew 0.391 ns). The func slow timing run has no failing endpoint (worst setup
+0.101 ns, hold +0.152 ns).

================  ==================  ================
Read port         lead, func slow     slew, func slow
================  ==================  ================
u_span_buffer     0.250 ns            0.072 ns
u_command_fifo    0.253 ns            0.051 ns
u_layer_buffer0   0.231 ns            0.041 ns
u_layer_buffer1   0.227 ns            0.054 ns
u_layer_buffer2   0.236 ns            0.089 ns
u_layer_buffer3   0.270 ns            0.084 ns
================  ==================  ================

Open
----

- The planner path above is new. Its clock arrivals moved by at most 4 ps (launch 2.256 to 2.261 ns,
  capture 2.308 to 2.310 ns on the global route estimate), and neither register sits behind
  ``clknet_leaf_7__1380_``. Its data arrives 0.10 ns later there (8.93 against 8.83 ns), so it comes
  from placement and repair, not from the clock tree.
- About 1060 um of the command FIFO's feed wire hangs on ``clknet_leaf_7__1380_``, an upper net of the
  pixel unit's tree, and the far twins of ``u_layer_buffer0`` and ``u_layer_buffer2`` leave about 900
  and 1100 um on upper nets of the core tree. Core skew at func slow went from 0.431 to 0.460 ns.
- The slews of ``u_layer_buffer0`` and ``u_layer_buffer2`` B_CLK are 0.090 and 0.092 ns, close to the
  0.1 ns bound. These two pins have far twins.
- The twin's size hardly moves its lead on the layer buffer tree. In global routing ``u_layer_buffer3``
  spent all 16 rounds between ``sg13g2_buf_4`` (0.289 ns) and the other sizes (0.313 to 0.319 ns) on the
  same net. The per-size delay measured at the start does not predict this, and the rounds of
  incremental routing cost time.
- The tuner still searches. A change of layout can end with a read port out of band, and the stage then
  stops. A second twin stage near the feed would allow any reach without a long wire on a tree net.
- Sign-off, the bench, the hold buffer check and equivalence were not run, on either layout. The
  change moves no logic.
