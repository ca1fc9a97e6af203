eco-4: the release 2.2 ECO by class, before and after
=====================================================

The release 2.2 ECO (``make eco-gds``, eco/connections.tsv at af00896) on release 2.1's routed
layout (routed DEF sha256 495ce1dc...), as built in the main build at 8 threads. Its routed DEF
(sha256 given in record closing-6) is the same at 2, 4 and 8 threads and in the two build folders
where it was made. Figures are from the ECO stage's summary (flow extraction) unless a line names the
sign-off's run: eco_pre3 is ``signoff run signoff/abelia_gdc_eco2.toml --only
frozen,electrical,slack,antenna,routing,clocks`` on this layout, and ``make eco-paths`` timed the
changed nets on its parasitics.

Steps by class
--------------

========================  =====  ==================================  ==========================================
Class                     Rows   Spares used                         Existing cells touched
========================  =====  ==================================  ==========================================
RLE stream issue test     14     g086: nor2_0, nor2_1, nand2_0,      issue nand4 ``_3789_`` (A)
                                 aoi21
Burst length of one beat  5      none (g086's tiehi, two loads)      ``_3131_``, ``_3139_`` (tiehi);
                                                                     ``_3148_``, ``_4410_``, ``_4396_``
                                                                     (a net the gate already reads)
Stream read length        12     g078: nor2_0, nor2_1, inv_0, inv_1  ``_3404_`` (C1), ``_3414_`` (B1)
ID 0x47440003             5      g025: mux2                          ``u_registers.u_node._210_`` (A2)
Spare flop resets         41     14 flops, 8 buffers                 11 registers moved behind 5 buffers
========================  =====  ==================================  ==========================================

The first layout used g078's mux2 for read-length bit 0, with both of its inputs on the stream select,
which then drove nine loads. Sign-off's electrical check failed it (``fanout ... u_pixel.u_planner._3023_/Y
9 (at most 8)``, run eco_pre), and the bit now takes g078's second nor2 and inverter. The first reset
rows (record resets-2) left spare_g006_flop the ring tree's latest pin by 3 ps and spare_g038_flop the
pix tree's worst slew, two flops that release 2.1 never moved. Both now take a free load on a net above
their leaves.

Layout
------

=========================================  ==================  ==================
Figure                                     Release 2.1         Release 2.2
=========================================  ==================  ==================
cells added, removed, moved, resized       -                   0, 0, 0, 0
nets with changed pins                     -                   70 (17 new)
nets routed again                          -                   53 (45 changed, 8 freed)
nets trimmed (wires only removed)          -                   25
nets with changed wires                    -                   78
clock nets with changed wires              -                   0 of 3,677
router violations, antenna violations      0, 0                0, 0
=========================================  ==================  ==================

Wires of the 78 nets, before and after: Metal2 1,562 to 354 um, Metal3 3,577 to 7,510 um, Metal4
8,325 to 5,919 um, Metal5 9,644 to 2,760 um; Via1 427 to 444, Via2 386 to 407, Via3 181 to 338,
Via4 144 to 39. The Metal5 that left is mostly the old reset wires of the far spare flops. The mask
comparison (``make eco-masks``) lists Metal1 to Metal5 and Via1 to Via4 as changed and every base
layer, TopVia1 and TopMetal1 as equal, and the clock wire check (``make eco-clock-wires``) found every
wire and via of the 3,677 clock nets as in release 2.1.

Timing
------

Paths through the changed nets on the sign-off's parasitics (eco_pre3, ``make eco-paths``): the worst
setup at func slow is 1.111 ns (through ``u_pixel.u_planner._1917_``, the slack adder) and the worst
hold at func and shift fast 0.196 ns (from ``stream_words[2]``), against bars of 0.1 and 0.03 ns, so no
spare delay cell was used. The whole design at sign-off (eco_pre3): setup 0.167 ns, hold 0.048 ns
(release 2.1: 0.167 and 0.051 ns).

Reset trees at func slow (``make check-reset-tree`` on the routed layouts):

=====  ==========================================  ==========================================
Tree   Release 2.1                                 Release 2.2
=====  ==========================================  ==========================================
core   1.844 ns at spare_g021_flop, slew 0.860 ns  1.596 ns at u_pixel.u_command.state[0],
                                                   slew 0.281 ns at a register
pix    1.328 ns at spare_g095_flop, slew 0.391 ns  1.208 ns at u_display.u_panel.read_enable[2],
                                                   slew 0.241 ns at a tree buffer's input
ring   0.933 ns at spare_g006_flop, slew 0.202 ns  0.980 ns at u_registers.u_status.target_data[18],
                                                   slew 0.202 ns at a register
=====  ==========================================  ==========================================

Recovery and removal hold at every clear pin in both modes. The ring tree is 0.047 ns later because
spare_g006_flop now loads its root net, within its 37 ns of recovery.

Findings on the base
--------------------

- Of the spare flops that stayed in place with a clock wire to a far leaf, the longest wire is
  spare_g067_flop's (pix), 725 um from ``clkbuf_leaf_31__1379_``; that leaf's skew is 0.020 ns and
  its worst slew 0.177 ns, at the flop (func slow, release 2.1's parasitics, record resets-2). A
  metal-only fix cannot move a sink to another leaf, so the next base should place such flops on a
  leaf in reach.
- The groups that the fix used lie 23 to 106 um (g086), 70 to 205 um (g078) and 76 to 295 um (g025)
  from the cells they connect (record resets-2), and the fix needed no hold delay: the spare delay
  cells are all unused.

Not done
--------

Via4 and Metal5 could not be held (above). A routing of ``_0535_`` that keeps its Metal5 and adds only
the new branch was tried twice and failed (record eco-3).
