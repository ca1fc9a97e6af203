eco-3: the release 2.2 connection table on release 2.1's routed layout
======================================================================

Release 2.2 mends the RLE underflow and sets the ID to 0x47440003 with spare cells and wires alone. The
gate-level patch is the connection table ``eco/connections.tsv``. ``make eco-gds THREADS=4`` at b540fc5
read ``build/flow/fill.odb`` and ``fill.def`` of release 2.1 (a base build whose ``fill.def`` has the
release's sha256 495ce1dc...) and wrote ``build/eco/layout`` (``fill.odb``, ``fill.def``, ``fill.v``,
the three ``fill_*.spef`` and ``abelia_gdc.gds``) in 29 s, the GDS included. The same run at
``THREADS=2`` wrote the same ``fill.def``, ``fill.v`` and ``fill_slow.spef`` byte for byte (sha256 of
``fill.def`` ba842565...). So did ``THREADS=4`` again at a567dff, 49ee837, 9bc06b6 and 82a661d, which
change names, comments, the handling of a clock net over an open pin (none on this table) and a
summary line.
The summary below is from 9bc06b6. We could not try 8 threads here.

Method
------

Make runs these steps in order, and any failure stops the stage.

- ``eco/base_digest.py`` checks the sha256 of the base ``fill.def`` against ``eco/base.digest``. The
  digest file is written by the same script (``python3 eco/base_digest.py write build/flow/fill.def``).
- ``flow/eco2.tcl`` reads the base database and the table. Each row is checked first: the cell and pin
  exist, the pin is on the row's ``before`` net (``-`` for an open pin), and no pin is named twice. Only
  then are the pins moved, and new ``eco_*`` nets are made where a row names one. Rows are read by their
  columns alone, so rows of later sections need no change to the scripts. A net counts as changed when
  its pins differ from the base. The stage stops if any cell was added, removed, moved or resized.
- A spare pin that was open in the base had no way in kept for it. Other nets' Metal2 wires and Via1
  cuts over such a pin are freed and routed again with the changed nets. A clock net over such a pin
  is held, and the router stops if it then finds no way in. On this table five nets were freed.
  Without that, the router found no access point on ``spare_g025_mux2/X``, which two Metal2 wires
  covered (DRT-0073).
- ``flow/eco2_trim.py`` keeps the wires of a net that only lost pins. It drops, again and again, each
  wiring statement that meets the rest at one place only and touches no pin the net keeps. What is
  left must join every kept pin and must not cover a lost pin on Metal1 or Metal2, or the net is routed
  again instead.
- ``flow/eco2_route.tcl`` loads the patched DEF in a scratch session. Every other net is made special,
  with its wires and vias copied as special shapes. The extra spacing of the clock rule is drawn as
  obstructions around the clock wires, because special shapes carry no rule. The remaining changed
  nets and the freed ones are routed on Metal2 to Metal4 and checked for antennas.
- ``flow/eco2_splice.py`` puts their wiring into the patched DEF and compares the result with the base.
  Every section other than NETS, and every net that was neither routed again nor trimmed, must be equal
  byte for byte, and a trimmed net may only have fewer wiring statements. ``flow/eco2_import.tcl``
  reads the spliced DEF, writes the database, netlist and DEF (which must equal the spliced DEF), and
  checks the whole layout with the router's checker, the antenna check and the joined-net check.
  ``flow/eco2_timing.tcl`` extracts as the fill stage does and times every path through a changed net.

Summary
-------

Lines from ``build/eco/layout/eco_summary.txt``::

   ECO table rows 35
   ECO nets freed 5: u_pixel.u_planner._2275_ scan_en_net_0_385 u_pixel._0002_ {u_pixel.u_scout.minor_step\[4\]} {u_registers.u_commit.list_hold\[59\]}
   ECO nets changed 32 (new 8)
   ECO nets trimmed 7, routed again instead 3
   ECO route held nets 42100 (clock rule 1434)
   ECO route violations 0
   ECO route antenna violations on rerouted nets 0
   ECO held nets 42093 of 42093: wires identical to the base, cells, pins and supplies identical
   ECO nets rerouted 30 (changed 25, freed 5), trimmed 7
   ECO nets with changed wires 37, every other net held
   ECO DRC violations 0
   ECO antenna violations 0
   ECO every net joined 1

Of the 32 changed nets, 8 are new, 6 are tie nets of groups g025, g078 and g086, and 18 are nets of the
existing logic that gained or lost a pin. Ten of them only lost pins. Seven of those kept their wires
less the branches to the lost pins. The other three (``spare_net_g078_tie_0``, ``spare_net_g086_tie_0``
and ``u_pixel.u_planner._0677_``) were routed again, because what was left of their wires covered a
lost pin. No antenna repair was needed, so the table has no diode row.

Sign-off was run with ``--only routing,antenna,lvs -j 4`` on the same ``fill.def`` and its GDS
(``-D flow=build/eco/layout``, out folder ``build/signoff/eco3_trim``). All three passed:

================  ==============  ==========
Check             Items           Time
================  ==============  ==========
antenna           1 of 1          35 s
routing           6 of 6          266 s
lvs               10 of 10        356 s
================  ==============  ==========

``--only drc -j 4`` on the GDS written at 9bc06b6 (out folder ``build/signoff/eco3_drc``) passed too:
3 of 3 items in 1,436 s, with the SRAMs as black boxes and density not checked.

The routing, antenna and lvs checks had also passed on the layout of 5ef72d9, which routed all 37 touched nets again
(``build/signoff/eco3_layout``). Sign-off's routing check notes that it holds nets with a non-default
rule to the LEF's spacing. In the scratch route, the obstructions around the clock wires overlap the
clock wires themselves and raise 38,710 violations, but none of them names a rerouted net. The
rerouted nets therefore keep at least the minimum spacing from the obstructions, which is the clock
rule's spacing from the clock wires.

Wires
-----

Wire length and vias of the 37 nets that the stage touched (30 routed again, 7 trimmed), before
(release 2.1) and after:

=========  ==========  ==========  ==========
Layer      Before      After       Added
=========  ==========  ==========  ==========
Metal2     528.4 um    94.8 um     -433.6 um
Metal3     838.9 um    1326.6 um   +487.7 um
Metal4     905.6 um    1637.8 um   +732.1 um
Metal5     64.3 um     0.0 um      -64.3 um
Via1       164         172         +8
Via2       150         172         +22
Via3       46          124         +78
Via4       5           0           -5
=========  ==========  ==========  ==========

Every other net kept its wires exactly, the 1,434 nets with the clock rule among them. No wire or via
was added on Via4 or Metal5, and TopVia1 and TopMetal1 are unchanged. Via4 and Metal5 did not stay the
same, though, as two changed nets had Metal5 in the base. On ``u_pixel.u_planner._0938_`` (47.0 um and
2 Via4) the Metal5 led only to ``_4396_/B``, the pin it lost, so trimming removes it. The trimmed net
went from 195.5 um to 57.5 um. ``u_pixel.u_planner._0535_`` (17.3 um and 3 Via4) gains a pin and is
routed again as a whole, below Metal5. We tried two ways of keeping its old wire in the scratch
session. Left as the net's own wire, it was routed again below Metal5 anyway. Copied as special shapes
of the same net, it shut three of the net's pins off from the router (DRT-0073). Keeping its Metal5
would need the new pin routed to the old wire alone.

Timing
------

The fill stage's nominal extraction, as in release 2.1. The whole design reads the same as the base:

==========  ==============  ==============  ==============  ==============
Scene       Setup, base     Setup, ECO      Hold, base      Hold, ECO
==========  ==============  ==============  ==============  ==============
func_slow   0.150 ns        0.150 ns        0.273 ns        0.273 ns
func_fast   2.524 ns        2.524 ns        0.077 ns        0.077 ns
shift_fast  27.263 ns       27.263 ns       0.077 ns        0.077 ns
==========  ==============  ==============  ==============  ==============

Worst slack through each changed net, taken at its driver (setup at func slow, hold at func and shift
fast). Nets driven by a tie cell carry no path. ``u_pixel.u_planner._0677_`` shows none, because its
driver ``_3131_`` now has its A pin on the group's high tie:

====================================  ===========  ===========  ===========
Net                                   Setup        Hold, func   Hold, shift
====================================  ===========  ===========  ===========
u_pixel.u_planner._1917_              1.151 ns     0.521 ns     0.521 ns
u_pixel.u_planner._0535_              1.482 ns     0.685 ns     0.685 ns
u_pixel.u_planner.source[3]           1.958 ns     0.243 ns     0.243 ns
net11481                              1.958 ns     0.243 ns     0.243 ns
eco_read_length_1_clear               2.165 ns     0.541 ns     0.541 ns
eco_read_length_0_clear               2.389 ns     0.514 ns     0.514 ns
eco_stream_words_zero                 4.481 ns     0.455 ns     0.455 ns
eco_stream_words_03_any               4.481 ns     0.545 ns     0.545 ns
u_pixel.u_planner.stream_words[2]     4.499 ns     0.205 ns     0.205 ns
u_pixel.u_planner.stream_words[4]     4.819 ns     0.206 ns     0.206 ns
eco_id_bit_0                          34.759 ns    0.490 ns     0.490 ns
====================================  ===========  ===========  ===========

The table shows a sample. The summary has a line for each of the 26 nets that a cell drives, 25 of them
with paths, and none is below 0.1 ns of setup or 0.03 ns of hold (``ECO paths on changed nets 26 (tie
nets 6, unloaded 0), checks without a path 3, below margin 0``). The stage stops on any miss. No delay
cell or buffer was needed for hold.

Added rows
----------

Rows of later sections need no change to the scripts. We checked this at 49ee837 with a scratch copy of
the table and four rows added (``spare_g086_diode A`` on ``eco_stream_words_zero``, ``spare_g086_buf``
from ``eco_stream_words_03_any`` to a new net ``eco_test_buffered``, and ``spare_g086_inv_1 A`` on that
net), run as ``make eco-layout THREADS=4 ECO_DIR=build/eco_rows ECO_TABLE=build/eco_rows/table.tsv``.
It applied 39 rows, freed one more net, routed 32 nets again and trimmed 7, with no routing or antenna
violation. A clock net lies over the diode's pin there. The stage held it, and the router still
reached the pin.

Checks on bad inputs
--------------------

- Base digest: a copy of ``build/flow/fill.def`` with one space added to the DESIGN line was put in
  place of the base DEF and the stage forced to run (its stamp touched). Make stopped before any
  session ran::

     ECO base check: build/flow/fill.def is not release 2.1's routed DEF (sha256 d449bbe25b24..., expected 495ce1dcf251...)

  The base DEF was then copied back and its digest checked again.
- Table: a copy of the table with ``spare_net_g086_tie_1`` as the before net of ``spare_g086_nor2_0 A``
  stopped the first session::

     ECO table line 3 (spare_g086_nor2_0 A): the pin is on spare_net_g086_tie_0, not spare_net_g086_tie_1

- Held check: a copy of the trimmed DEF with one Metal2 point of ``clknet_leaf_1__1378_`` moved by one
  track made the splice fail::

     ECO held check: net clknet_leaf_1__1378_ changed
     ECO held check failed: 1 differences

- Trimmed nets: a copy of the trimmed DEF with a Metal3 wire added to ``u_pixel.u_planner._0938_``::

     ECO held check: trimmed net u_pixel.u_planner._0938_ has wiring that the base does not have

Open
----

- Via4 and Metal5 change by removal on two nets (see Wires).
- Sign-off was run here only as ``--only routing,antenna,lvs`` and ``--only drc``. The equivalence of
  ``fill.v`` with the patched RTL, timing at sign-off's corners and the rest of sign-off were not run.
- The stage gave the same ``fill.def`` at 2 and 4 threads. 8 threads were not tried.
