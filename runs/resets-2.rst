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

The first table hung each far flop with one register on a spare buffer below a full leaf. That met
the arrival and slew figures, but the new nets came one stage after the leaves, so a moved spare flop
was the latest pin of core (1.590 ns) and pix (1.251 ns). The table now keeps every moved flop at
the depth of a leaf. No cell is added, and every net the rows touch holds eight loads or fewer.

Three ways were used, in this order of preference:

- Pix has room one level above the leaves (``reset_net_pix_reset_1_1`` and ``_1_3`` hold seven
  leaf buffers, ``_1_4`` six). A spare buffer beside the flop is fed from that net and drives the
  flop alone, so it acts as one more leaf buffer. In core only ``reset_net_core_reset_1_48`` had room.
  A trial that fed ``spare_g074_buf`` from it for g021 and g022 stretched that net by about 400 um and
  delayed its whole subtree by about 0.12 ns (``spare_g122_flop`` from 1.440 to 1.561 ns, level with
  the registers of its leaf). That net was therefore left alone.
- The flops' old leaves lose their far loads, so ``reset_net_core_reset_0_371`` (g137 and g138 leave)
  has room for g123 and g124, whose pins lie 50 um from its pins. ``reset_net_core_reset_0_95`` had a
  free load in the base and takes g135 (177 um).
- For the other six core flops a spare buffer takes two registers (three for g021 and g022) of a full
  leaf beside the flop, and the flop takes a freed load of that leaf. These registers are reset one
  buffer stage later than before, and within 1.6 ns.

Leaves were picked by their arrival and the wire to the flop, and buffers by the wire to the
registers, in scratch timing runs of several trial tables. Synchronizers and set flops were left
out. The rows are the section ``# SPARE FLOP RESETS`` of the ECO's connection table (39 rows, eight
buffers, eleven registers, twelve flops).

Tree nets are named without their ``reset_net_`` prefix.

=================  =====  =================  =======  ======================  =========  =====================
Flop               Tree   Old net            Span     New net                 Flop to    Spare buffer,
                                             um                               its pins   input net
=================  =====  =================  =======  ======================  =========  =====================
spare_g092_flop    pix    pix_reset_0_25     1,245    eco_reset_g014 (alone)  83 um      g014, pix_reset_1_1
spare_g094_flop    pix    pix_reset_0_27     1,309    eco_reset_g041 (alone)  92 um      g041, pix_reset_1_4
spare_g095_flop    pix    pix_reset_0_27     1,309    eco_reset_g023 (alone)  41 um      g023, pix_reset_1_3
spare_g123_flop    core   core_reset_0_381   1,054    core_reset_0_371        50 um      none
spare_g124_flop    core   core_reset_0_383   1,189    core_reset_0_371        50 um      none
spare_g135_flop    core   core_reset_0_191   1,047    core_reset_0_95         177 um     none
spare_g021_flop    core   core_reset_0_283   843      core_reset_0_333        16 um      g074, core_reset_0_333
spare_g022_flop    core   core_reset_0_283   843      core_reset_0_333        34 um      g074, core_reset_0_333
spare_g137_flop    core   core_reset_0_371   841      core_reset_0_340        69 um      g081, core_reset_0_340
spare_g138_flop    core   core_reset_0_371   841      core_reset_0_360        75 um      g082, core_reset_0_360
spare_g046_flop    core   core_reset_0_287   944      core_reset_0_232        46 um      g051, core_reset_0_232
spare_g093_flop    core   core_reset_0_98    1,636    core_reset_0_33         72 um      g048, core_reset_0_33
=================  =====  =================  =======  ======================  =========  =====================

Loads of each net the rows change (inputs, before and after):

==========================  ======  ======  ===================================================
Net                         Before  After   Change
==========================  ======  ======  ===================================================
reset_net_pix_reset_1_1     7       8       spare_g014_buf added
reset_net_pix_reset_1_3     7       8       spare_g023_buf added
reset_net_pix_reset_1_4     6       7       spare_g041_buf added
reset_net_pix_reset_0_25    8       7       g092 leaves
reset_net_pix_reset_0_27    7       5       g094 and g095 leave
reset_net_core_reset_0_371  8       8       g137 and g138 leave, g123 and g124 join
reset_net_core_reset_0_381  8       7       g123 leaves
reset_net_core_reset_0_383  7       6       g124 leaves
reset_net_core_reset_0_95   7       8       g135 joins
reset_net_core_reset_0_191  7       6       g135 leaves
reset_net_core_reset_0_283  8       6       g021 and g022 leave
reset_net_core_reset_0_287  7       6       g046 leaves
reset_net_core_reset_0_98   8       7       g093 leaves
reset_net_core_reset_0_333  8       8       write_address[5], [6], [7] to g074, buffer and two
                                            flops join
reset_net_core_reset_0_340  8       8       state[0], [1] to g081, buffer and g137 join
reset_net_core_reset_0_360  8       8       line_minor_start[5], read_next[6] to g082, buffer
                                            and g138 join
reset_net_core_reset_0_232  8       8       bursts[4], words[8] to g051, buffer and g046 join
reset_net_core_reset_0_33   8       8       landed_delay[1], list_working[72] to g048, buffer
                                            and g093 join
eco_reset_g014, _g023,      new     1       the flop
_g041
eco_reset_g074              new     3       u_fetch.g_layer[1].u_layer.write_address[5], [6], [7]
eco_reset_g081              new     2       u_pixel.u_command.state[0] and [1]
eco_reset_g082              new     2       u_pixel.u_planner.line_minor_start[5],
                                            u_pixel.u_command.read_next[6]
eco_reset_g051              new     2       u_fetch.g_layer[3].u_layer.bursts[4] and words[8]
eco_reset_g048              new     2       u_wake.landed_delay[1],
                                            u_registers.u_commit.list_working[72]
==========================  ======  ======  ===================================================

Each spare buffer's input moves off its group's third tie net (``spare_net_gNNN_tie_2``).

Timing estimate
---------------

``flow/eco2_reset_apply.tcl`` applies the table's reset rows to ``fill.odb`` in a scratch session
(the hold on spare cells and tree nets is lifted there only), writes the netlist and estimates every
net from the placement. ``flow/eco2_reset_splice.py`` then takes the base's ``fill_slow.spef`` and
``fill_fast.spef`` and replaces the 18 changed tree nets with estimates of them and of the 8 new
nets (capacitance scaled by 1.12 and 0.88 as the flow's corners are). The eight tie nets keep their
routed wires, which the timer reports as a pin no longer on the net (Warning 1651). They are
constant. The project's own measurement, ``flow/reset_report.tcl`` as ``make check-reset-tree`` runs
it, was run unchanged on that netlist and SPEF in both modes, and ``flow/eco2_reset_loads.tcl`` on
the same files gives the latest spare flop and the latest other pin of each tree.

The table below gives the base on its routed wires, the first table and this one, both with the
changed nets estimated from the placement. Register means any clear pin that is not a spare flop.

=====  ================  ==================================  ==================================  ==================================
Tree   Figure            Base, routed                        First table                         This table
=====  ================  ==================================  ==================================  ==================================
core   latest arrival    1.844 ns, spare_g021_flop           1.590 ns, spare_g124_flop           1.590 ns, u_pixel.u_command.
                                                                                                 state[0]
core   worst slew        0.860 ns, spare_g022_flop           0.281 ns, u_fetch.g_layer[2].       0.281 ns, u_fetch.g_layer[2].
                                                             u_layer.write_address[4]            u_layer.write_address[4]
core   latest spare      1.844 ns, spare_g021_flop           1.590 ns, spare_g124_flop           1.466 ns, spare_g135_flop
core   latest register   1.752 ns, u_compositor.             1.589 ns, u_fetch.u_port.g_fifo     1.590 ns, u_pixel.u_command.
                         layer_word[3][18]                   [0].u_fifo.write_slot[0]            state[0]
pix    latest arrival    1.328 ns, spare_g095_flop           1.251 ns, spare_g094_flop           1.165 ns, u_display.u_panel.
                                                                                                 read_enable[2]
pix    worst slew        0.391 ns, spare_g092_flop           0.250 ns, spare_g038_flop           0.250 ns, spare_g038_flop
pix    latest spare      1.328 ns, spare_g095_flop           1.251 ns, spare_g094_flop           1.143 ns, spare_g038_flop
pix    latest register   1.297 ns, u_display.u_panel.        1.247 ns, u_registers.u_timing.     1.165 ns, u_display.u_panel.
                         read_enable[0]                      timing_settings[1]                  read_enable[2]
ring   latest arrival    0.933 ns, spare_g006_flop           unchanged                           unchanged
ring   worst slew        0.202 ns, u_registers.u_node.       unchanged                           unchanged
                         word_valid
ring   latest spare      0.933 ns, spare_g006_flop           unchanged                           unchanged
ring   latest register   0.930 ns, u_registers.              unchanged                           unchanged
                         u_pix_reset_sync.first_stage
=====  ================  ==================================  ==================================  ==================================

::

   RESET core_reset func slack: recovery 4.972 ns slow, 6.277 ns fast, removal 1.298 ns slow, 0.445 ns fast
   RESET pix_reset func slack: recovery 17.173 ns slow, 18.226 ns fast, removal 1.074 ns slow, 0.390 ns fast
   RESET PASS func: recovery and removal met at every clear pin, core reset within 2.5 ns
   RESET PASS shift: recovery and removal met at every clear pin
   LOADS core_reset latest 1.590 ns at u_pixel.u_command.state[0]$_DFFE_PN0P_/RESET_B, latest spare 1.466 ns
     at spare_g135_flop/RESET_B, latest other 1.590 ns at u_pixel.u_command.state[0]$_DFFE_PN0P_/RESET_B
   LOADS pix_reset latest 1.165 ns at u_display.u_panel.read_enable[2]$_DFF_PN0_/RESET_B, latest spare 1.143 ns
     at spare_g038_flop/RESET_B, latest other 1.165 ns at u_display.u_panel.read_enable[2]$_DFF_PN0_/RESET_B

In core and pix the latest pin is now a register, and the latest spare flop arrives 124 ps (core)
and 22 ps (pix) before it. The moved flops arrive at 1.154 to 1.375 ns in core, except g135 at
1.466 ns, 2 ps after the registers of its leaf (``u_pixel.u_command.opcode[1]``, 1.464 ns). In pix
they arrive at 0.895 ns (g095), 0.899 ns (g092) and 1.069 ns (g094), against 0.916 to 1.165 ns at
the registers. The registers behind the five core buffers arrive at 1.371 to 1.590 ns. The latest are
``u_pixel.u_command.state[0]`` and ``[1]`` (1.590 ns) and ``line_minor_start[5]`` and
``read_next[6]`` (1.570 ns), on leaves that arrive at 1.354 ns (``_0_340``) and 1.313 ns
(``_0_360``). No earlier leaf with an unused spare buffer close to its registers lies near g137 and
g138. A trial with ``command_read_enable`` and
``read_pending`` of ``reset_net_core_reset_0_345`` gave 1.588 ns. Worst slews are unchanged from
the first table.

At the 23 moved clear pins, recovery at func slow has 4.972 ns or more
(``u_fetch.g_layer[1].u_layer.write_address[5]``) and removal at func fast 0.390 ns or more
(``spare_g095_flop``). The two pix flops fed from above the leaves arrive before every pix
register, so g095 is now the pix tree's worst removal (0.390 ns, 0.407 ns in the first table). Core
removal stays at 0.445 ns.

To size the estimate, the same splice was run on the base with only the 18 old nets of the first table estimated. It gave
1.697 ns and 0.674 ns in core where the routed wires give 1.844 and 0.860 ns, and 1.371 ns where they
give 1.328 ns in pix. The placement estimate thus reads these long, detoured nets up to 0.15 ns early.
The patched design was also routed globally (``APPLY_ESTIMATE=global``). The global router keeps the
old nets' routed wires, which still reach the flops that left them, so that run alone is no estimate
of them (1.734 ns at ``u_compositor.layer_word[3][18]`` and a slew of 0.818 ns, both on
``reset_net_core_reset_0_283``). The nine nets that lose a far flop were therefore taken from the
placement estimate and the other 17 changed nets from the global route, by running the splice twice
(first on the routed SPEF, then on its output). That gave 1.591 ns in core at
``u_pixel.u_command.state[0]``, latest spare 1.466 ns at ``spare_g135_flop``, 1.165 ns in pix, the
same slews and removal at func fast of 0.445 ns (core) and 0.390 ns (pix). The core figure has
about 10 ps in hand either way, so it must be read again on the ECO's routed wires.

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

- In ring, ``spare_g006_flop`` was not moved and arrives at 0.933 ns, 3 ps after the registers of its
  own leaf (``reset_net_ring_reset_0_1``), because it sits at the far end of that leaf. The only ring
  leaves with a free load (``_0_7`` and ``_0_15``) lie 476 um and more away, so no metal change
  without risk was found and ring is left as it is.
- The worst slew of pix (0.250 ns, limit 0.5 ns) is at ``spare_g038_flop``, which was not moved. It
  sits at the far end of ``reset_net_pix_reset_0_24``, as in the first table.
- The core margin is 10 ps (1.590 ns against 1.6 ns), and it falls on registers moved behind the
  spare buffers of g081 and g082.
- The after figures use estimates on the changed nets. The ECO's routed layout, its
  ``make check-reset-tree`` and the fanout and slew limits at sign-off were not run here.
- The choice of leaves, registers and buffers came from scratch ranking runs on the same inputs, not
  from committed scripts. So did the L2 and L3 figures.

Bad inputs
----------

The apply script stops when a row's net is not the pin's present net. With ``spare_g021_flop``'s
``before`` changed to ``reset_net_core_reset_0_284`` it exited 1 with::

   APPLY spare_g021_flop/RESET_B is on reset_net_core_reset_0_283, the table says reset_net_core_reset_0_284

The load report exited 1 on a table without the reset section (``LOADS FAIL no reset rows``), and the
splice script exited 1 with a net name that the estimate lacks added to its list::

   SPLICE nets missing from the estimate: reset_net_core_reset_9_999
