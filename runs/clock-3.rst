clock-3: read port lead and shift balance at 7.52 ns
=====================================================

At the 7.52 ns core period the first routed layout missed setup only on the layer buffers' read paths, 29
endpoints from ``u_layer_buffer0.u_macro`` B_DOUT to ``u_compositor.layer_word[0][*]``, the worst at
-0.078 ns (``flow/timing_run.tcl`` at func slow). The read port's clock pin sat behind its capture
registers. Its twin aimed at 0.1 ns ahead of the core register mean, but the nearest feed put
``u_layer_buffer0`` B_CLK 0.12 ns behind that mean (2.470 against 2.349 ns at func slow, clock check),
and 0.026 ns after its own capture registers (mean 2.444 ns). The read path has no room for that. Clock to DOUT is 6.95 ns derated, and with the
capture register's setup and the uncertainty it comes to 7.53 ns against the 7.52 ns period.

Change
------

- Capture registers. Each DOUT bit of the six core read ports (span buffer, command FIFO, four layer
  buffers) must drive exactly one register. ``flow/detail_place.tcl`` moves that register under its pin,
  into the first row below the halo, before detailed placement, and marks the DOUT net dont_touch. The
  stage stops unless all 192 registers end within 30 um of their pins (all did).
- Read port lead. Each core read port's twin aims B_CLK at 0.25 ns (``sram_read_lead``) ahead of the
  mean late arrival of its own capture registers. Write ports and the pix read ports of the output buffers
  aim at their clock's register mean (``sram_clock_lead`` is now 0).
- Twin tuning. Once every twin is in place, its delay is measured at four sizes (``sg13g2_buf_2`` to
  ``_16``). A twin more than 0.02 ns off its aim then takes the feed and size that bring it closest,
  counting the wire into it as it is now. Every tried feed and size is kept with its measured lead, so a
  choice that came out worse than expected is not tried again. This runs after the tree on the placement
  estimate and again in ``flow/global_route.tcl`` on the global route estimate, which came within 0.02 ns
  of the routed lead on every read port. Nothing is left for ``flow/eco.tcl`` to adjust.
- Shift balance. In shift, scan_clk reaches each tree through its root mux, and the tree builder balances
  scan_clk only up to the mux inputs. After global routing, a tree whose registers' mean shift arrival is
  more than half a buffer (0.09 ns) before the latest tree gets ``sg13g2_buf_4`` buffers on its scan_clk
  branch at its mux, which affects shift only.

The clock-2 record had the registers behind the pix root gate about 0.2 ns late in shift. On main's
7.52 ns layout that had gone. At shift slow the core, pix and ring registers had means of 2.415, 2.391
and 2.275 ns, so ring was the early tree. With the capture registers moved, the new tree came out the
other way. On the global route estimate the core tree was 0.129 ns before pix and ring 0.048 ns, so core
took one buffer (``scan_balance_core_1``).

The flow takes late arrivals at slow. The clock check takes the mean of early and late arrival, which
reads a lead about 5% smaller.

Results
-------

Before is our run of main at 0448ea1 (``make gds THREADS=4``), which gives main's worst read slack of
-0.078 ns. After is the run of this change (``make gds THREADS=4``) with ``make check-clock-tree``,
``make check-hold-buffers`` and ``flow/timing_run.tcl`` in all four sessions on it. The before column of
the read ports comes from the extended check run on the before layout.

Lead is B_CLK's lead over the mean of its 32 capture registers, and earliest is its lead over the
earliest of them. Both are from the clock check (mean of early and late arrival).

================  ==================  ==================  ================  ===============  ===============
Read port         lead, func slow     earliest, slow      slew, func slow   lead, func fast  slew, func fast
================  ==================  ==================  ================  ===============  ===============
u_span_buffer     0.162 / 0.239 ns    0.135 / 0.226 ns    0.050 / 0.052 ns  0.067 / 0.101    0.022 / 0.023
u_command_fifo    0.013 / 0.249 ns    0.006 / 0.207 ns    0.052 / 0.050 ns  0.006 / 0.109    0.024 / 0.022
u_layer_buffer0   -0.026 / 0.255 ns   -0.070 / 0.213 ns   0.054 / 0.052 ns  -0.009 / 0.105   0.024 / 0.024
u_layer_buffer1   0.172 / 0.245 ns    0.162 / 0.208 ns    0.053 / 0.051 ns  0.070 / 0.108    0.025 / 0.023
u_layer_buffer2   0.008 / 0.209 ns    -0.027 / 0.173 ns   0.052 / 0.039 ns  0.006 / 0.078    0.023 / 0.019
u_layer_buffer3   0.027 / 0.234 ns    0.005 / 0.186 ns    0.051 / 0.039 ns  0.012 / 0.100    0.023 / 0.017
================  ==================  ==================  ================  ===============  ===============

Each pair is before / after, and the slews are within the 0.1 ns bound at every pin.

=================================================  ===================  ===================
Figure                                             before               clock-3
=================================================  ===================  ===================
worst SRAM read setup, func slow                   -0.078 ns            +0.141 ns
failing setup endpoints, func slow (timing run)    29                   1
scan insertion, shift slow                         2.728 ns             2.695 ns
scan skew, shift slow, SRAM pins in                0.380 ns             0.440 ns
scan skew, shift slow, registers alone             0.339 ns             0.228 ns
core / pix / ring register mean, shift slow        2.415, 2.391, 2.275  2.349, 2.351, 2.302
core / pix / ring latest register, shift slow      2.571, 2.485, 2.320  2.468, 2.423, 2.346
core skew, func slow, SRAM pins in                 0.337 ns             0.423 ns
SRAM input hold, func fast, all pins               0.130 ns             0.145 ns
SRAM input hold, func fast, core read ports        0.153 ns             0.145 ns
DOUT capture hold, func fast                       2.194 ns             2.084 ns
hold buffers (project check)                       1,794 (2.85%)        1,869 (2.68%)
instances after the ECO stage                      40,012               40,110
=================================================  ===================  ===================

The shift means and latest registers are means of early and late arrival, taken by tree (the functional
clock of each register) on the routed layouts. The rest come from the clock check and from reports
through the SRAM pins on the flow's SPEF. The after layout's worst read path is
``u_layer_buffer2.u_macro/B_DOUT[5]`` to ``u_compositor.layer_word[2][5]``. Input hold at the SRAM pins
is shown with the constraints' 0.05 ns hold uncertainty. The flow repairs it with 0.1 ns more, and
the lead leaves the read ports' input hold where that repair put it. DOUT capture hold at fast lost
0.11 ns and keeps 2.08 ns.

Every clock-tree session passes, with insertion at most 2.695 ns and skew at most 0.440 ns. The timing
runs give no failing hold endpoint. Worst hold is 0.039 ns at func fast and 0.036 ns at shift fast. Setup
at func slow has one failing endpoint::

   setup -0.003 core core u_fetch.u_line_address.step[0]$_DFFE_PP_/Q u_fetch.u_line_address.block[25]$_DFFE_PP_/D

That path is a 24-stage carry chain inside the line address unit, and no SRAM is on it. The flow's own
routed timing, with the flow platform's cell views, puts func slow at +0.152 ns (-0.072 ns before).

Open
----

- ``u_layer_buffer2`` B_CLK is at 0.209 ns, near the lower bound. Within reach of its twin, the feeds and
  sizes give either about 0.21 ns or 0.32 ns on the global route estimate, and its earliest capture
  register is led by only 0.173 ns.
- The pix read ports and write ports of the output buffers still lead their register mean by up to
  0.26 ns, and ``u_layer_buffer1`` A_CLK lags by 0.186 ns. No tree net within twice the reach arrives
  closer. These pins set both ends of the 0.440 ns scan skew.
- The carry chain above misses by 3 ps in the timing run.
- Sign-off (slack, electrical), the bench and equivalence were not run. The change moves no logic, only
  the capture registers' places, clock buffers and the buffers that repair adds.
