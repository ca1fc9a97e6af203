resets-2: spare flop resets for the release 2.2 ECO
===================================================

The clock tree stage of release 2.1 moved 78 spare flops to a leaf with registers, and 12 of them
beside a register more than five pitches away (run spares-1 saw 8 of 75 on its earlier build)::

   CTS 78 spare flops moved to a leaf with registers, up to 1169 um away, 12 of them beside it, 76 clock buffers removed

These twelve kept their reset pin on the leaf net of their own group, so the core reset tree had its latest
arrival (1.844 ns) and its worst slew (0.860 ns) at spare flops. The ECO moves each of these pins to a
new net near the flop. Every figure below was read on a build of release 2.1 whose
routed ``fill.def`` equals the release's (sha256 495ce1dcf251...), with all scratch output under
``build/``.

Which flops
-----------

``flow/eco2_reset_survey.tcl`` (in the place-and-route tool, on ``fill.odb``) measured each spare
flop's reset net: routed wire, span of its pins, span without the flop, nearest other pin and the
flop's distance from the centre of its group. 25 flops sit on nine nets wider than five pitches
(750 um). Eight of them hold twelve far flops, 751 to 1,165 um from their groups, while their driver
and registers span only 81 to 543 um. A far flop lies 723 um or more from every other pin of its net,
except that three nets hold two far flops each (g021 and g022, g094 and g095, g137 and g138). The
other 13 flops on these nets stay within 111 um of their groups and only share the wide net. The ninth net, ``reset_net_pix_reset_0_26``, spans 967 um
through its own registers (672 um without any spare), so its three flops (g041, g060, g071) stay as
they are.

Rewiring
--------

Every leaf net of the core and pix trees near the twelve flops already holds eight loads, the kit's
fanout limit. So each flop is served by the unused buffer of a nearby group (``spare_gNNN_buf``,
input on the group's third tie). The buffer takes one register's place on a full leaf of the flop's
own tree, and its output, a new net ``eco_reset_gNNN``, drives that register and the flop. The leaf
keeps eight loads and the flop's old net loses one. Leaves were chosen by their arrival in a first
estimate and by the wire to buffer, register and flop. Synchronizers and set flops were left out.
The rows are the section ``# SPARE FLOP RESETS`` of the ECO's connection table (45 rows, eleven buffers,
eleven registers, twelve flops).

=================  =====  =================  =======  =======  =========  ==============  =========  ========
Flop               Tree   Old net (reset_    Routed   Span     Old net    New net         Group      Flop to
                          net_...)           wire um  um       loads      (leaf of buf)   dist. um   buf um
=================  =====  =================  =======  =======  =========  ==============  =========  ========
spare_g021_flop    core   core_reset_0_283   1,778    843      8 to 6     eco_reset_g074  751        16
                                                                          (core_0_333)
spare_g022_flop    core   core_reset_0_283   1,778    843      8 to 6     eco_reset_g074  957        56
spare_g046_flop    core   core_reset_0_287   968      944      7 to 6     eco_reset_g051  906        68
                                                                          (core_0_232)
spare_g093_flop    core   core_reset_0_98    2,041    1,636    8 to 7     eco_reset_g048  1,165      157
                                                                          (core_0_33)
spare_g123_flop    core   core_reset_0_381   1,124    1,054    8 to 7     eco_reset_g112  795        87
                                                                          (core_0_356)
spare_g124_flop    core   core_reset_0_383   1,200    1,189    7 to 6     eco_reset_g129  973        159
                                                                          (core_0_359)
spare_g135_flop    core   core_reset_0_191   1,143    1,047    7 to 6     eco_reset_g062  892        312
                                                                          (core_0_77)
spare_g137_flop    core   core_reset_0_371   975      841      8 to 6     eco_reset_g082  817        115
                                                                          (core_0_361)
spare_g138_flop    core   core_reset_0_371   975      841      8 to 6     eco_reset_g065  980        151
                                                                          (core_0_319)
spare_g092_flop    pix    pix_reset_0_25     2,599    1,245    8 to 7     eco_reset_g015  1,064      167
                                                                          (pix_0_15)
spare_g094_flop    pix    pix_reset_0_27     1,347    1,309    7 to 5     eco_reset_g017  884        368
                                                                          (pix_0_15)
spare_g095_flop    pix    pix_reset_0_27     1,347    1,309    7 to 5     eco_reset_g023  1,016      41
                                                                          (pix_0_15)
=================  =====  =================  =======  =======  =========  ==============  =========  ========

The new nets hold three loads (g074) or two. The registers taken over are
``u_fetch.g_layer[1].u_layer.write_address[6]``, ``u_fetch.g_layer[3].u_layer.bursts[4]``,
``u_wake.landed_delay[1]``, ``u_fetch.u_port.g_fifo[1].u_fifo.read_word[1]``,
``u_fetch.u_port.g_fifo[0].u_fifo.write_slot[0]``, ``u_fetch.u_port.u_tracker.insert_slot[0]``,
``u_pixel.u_planner.line_minor_start[10]``, ``u_compositor.g_layer[0].u_layer.pixel[8]``,
``u_display.u_panel.read_address[5]`` and ``u_registers.u_timing.timing_settings[1]`` and ``[5]``.

Timing estimate
---------------

``flow/eco2_reset_apply.tcl`` applies the table's reset rows to ``fill.odb`` in a scratch session
(the hold on spare cells and tree nets is lifted there only), writes the netlist and estimates every
net from the placement. ``flow/eco2_reset_splice.py`` then takes the base's ``fill_slow.spef`` and
``fill_fast.spef`` and replaces the 18 changed tree nets with estimates of them and of the 11 new nets (capacitance
scaled by 1.12 and 0.88 as the flow's corners are). The eleven tie nets keep their routed wires, which
the timer reports as a pin no longer on the net (Warning 1651); they are constant. The project's own
measurement, ``flow/reset_report.tcl`` as ``make check-reset-tree`` runs it, was run unchanged on
that netlist and SPEF, in both modes.

=========  =====================================  =====================================
Tree       Base, routed                           After the ECO, changed nets estimated
=========  =====================================  =====================================
core       1.844 ns at spare_g021_flop,           1.590 ns at spare_g124_flop,
           slew 0.860 ns at spare_g022_flop       slew 0.281 ns at u_fetch.g_layer[2].
                                                  u_layer.write_address[4]
pix        1.328 ns at spare_g095_flop,           1.251 ns at spare_g094_flop,
           slew 0.391 ns at spare_g092_flop       slew 0.250 ns at spare_g038_flop
ring       0.933 ns at spare_g006_flop,           unchanged
           slew 0.202 ns
=========  =====================================  =====================================

::

   RESET core_reset func slack: recovery 4.901 ns slow, 6.277 ns fast, removal 1.298 ns slow, 0.445 ns fast
   RESET pix_reset func slack: recovery 17.085 ns slow, 18.224 ns fast, removal 1.070 ns slow, 0.407 ns fast
   RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
   RESET PASS shift: recovery and removal met at every clear pin

``flow/eco2_reset_loads.tcl`` reads the same netlist and SPEF and reports each moved clear pin and
the latest pins of every tree. At the 22 moved clear pins, recovery at func slow has 4.901 ns or more
(``u_fetch.u_port.u_tracker.insert_slot[0]``) and removal at func fast 0.482 ns or more
(``spare_g095_flop``), against 0.445 ns for the core tree as a whole before and after::

   LOADS core_reset latest 1.590 ns at spare_g124_flop/RESET_B, latest spare 1.590 ns at spare_g124_flop/RESET_B,
     latest other 1.589 ns at u_fetch.u_port.g_fifo[0].u_fifo.write_slot[0]$_DFF_PN0_/RESET_B
   LOADS pix_reset latest 1.251 ns at spare_g094_flop/RESET_B, latest spare 1.251 ns at spare_g094_flop/RESET_B,
     latest other 1.247 ns at u_registers.u_timing.timing_settings[1]$_DFFE_PN0P_/RESET_B

The latest arrival is within 1.6 ns and the worst slew within 0.5 ns in every tree. A spare flop is
still the latest pin of each tree, though. The latest other register arrives at 1.452 ns in core
(``u_pixel.u_datapath.run_color[4]`` and its leaf), 1.151 ns in pix
(``u_display.u_panel.visible_delay[3]``) and 0.930 ns in ring. The leaves near the moved flops
arrive at 1.15 to 1.34 ns in core and 0.91 ns in pix, and the buffer stage adds 0.2 to 0.3 ns at
func slow, so no new net can come in under the register figure with one spare buffer. Each new net's
register arrives within 6 ps of its flop. In ring, ``spare_g006_flop`` was not moved and is 3 ps
behind its neighbours.

To size the estimate, the same splice was run on the base with only the 18 old nets estimated. It gave
1.697 ns and 0.674 ns in core where the routed wires give 1.844 and 0.860 ns, and 1.371 ns where they
give 1.328 ns in pix. The placement estimate thus reads these long, detoured nets up to 0.15 ns early.
The new nets were also estimated from a global route of the patched design
(``APPLY_ESTIMATE=global``). Their capacitance came within 16% of the placement estimate (0.011 to
0.056 pF), and with these nets from the global route and the trimmed old nets from placement the
trees read 1.592 ns in core (``spare_g124_flop``) and 1.231 ns in pix, slews unchanged. The global
router kept the old nets' routed wires, which still reach the flops that left them, so that run
alone is no estimate of the old nets (1.734 ns and 0.819 ns at ``u_compositor.layer_word[3][18]``
on ``reset_net_core_reset_0_283``). The core figure has about 10 ps in hand either way, so it must
be read again on the ECO's routed wires.

Clock wires of the flops that stayed (L2)
-----------------------------------------

Of the flops that kept their place, the longest clock wire goes from ``clkbuf_leaf_31__1379_`` to
``spare_g067_flop`` (pix, 48 um from its group), 725 um between cell origins. On the routed base at
func slow (``fill_slow.spef``) its leaf of four sinks has a skew of 0.020 ns (2.024 to 2.043 ns, the
flop latest) and a worst clock slew of 0.177 ns at the flop. The next two are ``spare_g037_flop``
(708 um, skew 0.012 ns, slew 0.166 ns) and ``spare_g070_flop`` (699 um, skew 0.013 ns, slew
0.155 ns). On this base ``spare_g123_flop`` is one of the far flops above, on
``clknet_leaf_129__1380_``.

Logic groups of the fix (L3)
----------------------------

Distance from the centre of each group's cells (flop left out) to the cells that its rows connect,
from ``fill.def``:

=======  ================  =====  ========  =========  ==========================================
Group    Centre (um)       Cells  Nearest   Farthest   Farthest cell and net
=======  ================  =====  ========  =========  ==========================================
g086     (1033, 1225)      31     23 um     106 um     u_pixel.u_replay.position[14] on
                                                       stream_words[2]
g078     (901, 1081)       13     70 um     205 um     u_pixel.u_tags._142_ on u_pixel._0621_
g025     (1033, 370)       9      76 um     295 um     u_registers.u_shadow._0788_ on
                                                       u_registers.u_shadow._0217_
=======  ================  =====  ========  =========  ==========================================

Open
----

- The latest pin of every tree is a spare flop, as explained above.
- The after figures use placement estimates on the changed nets. The ECO's routed layout, its
  ``make check-reset-tree`` and the fanout and slew limits at sign-off were not run here.
- The choice of leaves came from scratch ranking runs on the same inputs: three trial tables were
  timed as above and each flop kept the candidate with the earliest arrival. The arrival of the
  latest register off the new nets (1.452 and 1.151 ns) and the L2 and L3 figures also came from
  scratch sessions, not from committed scripts.

Bad inputs
----------

The apply script stops when a row's net is not the pin's present net. With ``spare_g021_flop``'s
``before`` changed to ``reset_net_core_reset_0_284`` it exited 1 with::

   APPLY spare_g021_flop/RESET_B is on reset_net_core_reset_0_283, the table says reset_net_core_reset_0_284

The load report exited 1 on a table without the reset section (``LOADS FAIL no reset rows``), and the
splice script exited 1 with a net name that the estimate lacks added to its list::

   SPLICE nets missing from the estimate: reset_net_core_reset_9_999
