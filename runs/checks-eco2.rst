checks-eco2: the checks of the release 2.2 ECO level
====================================================

Release 2.2 is a metal-only ECO on release 2.1's routed database, so its checks compare the ECO layout
with the release as much as they judge it alone. ``make eco-checks`` (``eco/checks.mk``) runs the project
checks of ``checks/checks.mk`` on the ECO layout in ``build/eco/layout`` with the patched design
description and the connection table ``eco/connections.tsv``, and then four checks of the ECO level:

==================  =========================  ==================================================
Target              Script                     Fails when
==================  =========================  ==================================================
eco-masks           ``checks/masks.py``        a base layer (front end and contact), TopVia1 or
                                               TopMetal1 differs from release 2.1; Via4 and Metal5
                                               too with ``ECO_FREEZE_UPPER=1``
eco-clock-wires     ``checks/clock_wires.py``  a clock net's pins, rule or routed wires differ from
                                               release 2.1, or a net on a clock pin lacks USE CLOCK
check-spares        ``checks/spares.tcl``      a pin of the table is not on its 'after' net, or any
                                               other spare is connected otherwise than in 2.1
eco-equiv           ``eco2_cut_units.py``      a part of the ECO netlist is not equivalent to the
                                               patched RTL, or a spare is connected outside the table
==================  =========================  ==================================================

The ECO stage's layout did not exist yet, so every check was run on release 2.1's routed build
(``build/flow``, a copy of the release build, ``fill.def`` sha256 495ce1dc...) and on inputs made from it
in scratch folders under ``build/``. None of these inputs is kept. The table was applied to copies of the
routed and placed databases by a scratch script that reconnects the listed pins without routing, which
stands in for the ECO stage's netlist but not for its wires.

Masks
-----

The script compares every layer and datatype of the two GDS files by shape count and by a hierarchical
XOR, and names each by the kit's layer properties (``sg13g2.lyp``). Its mask list, written with
``--masks``, marks every mask as changed, frozen or equal and is meant for the hand-off. Release 2.1
against itself took 75 s on two threads and found 35 layers of 21 masks, all equal::

   MASKS changed masks: none
   MASKS Via4 equal, Metal5 equal
   MASKS PASS 0 masks changed, 12 frozen masks equal

A copy with the first GatPoly shape of ``sg13g2_nand2_1`` moved by 20 nm failed, the shape counted once
for every placed cell::

   MASKS 5/0      GatPoly.drawing      GatPoly          4196799     4196799      47.450        10784  changed
   MASKS FAIL frozen masks changed: GatPoly

A copy with one VDD stripe on Metal5 moved by 0.48 um passed with ``Metal5 changed`` and failed with
``--freeze-upper`` (``MASKS FAIL frozen masks changed: Metal5``). A missing GDS gave
``MASKS FAIL cannot read build/bad/none.gds``.

Clock wires
-----------

Clock nets are the DEF's nets with USE CLOCK. Their routed elements are compared as multisets with every
``*`` written out, so that the order in which the router writes them does not count. Release 2.1 holds
3,677 clock nets of 42,122, and every net on a clock pin (CLK, GCLK and the macros' A_CLK and B_CLK)
carries USE CLOCK. The release against itself passed in 9 s. A copy with one Metal3 wire of ``_1378_``
(the draw gate's output) moved by 0.48 um failed::

   CLOCK_WIRES _1378_: 1 wire or via elements lost, 1 gained, e.g. Metal3 ( 1134000 1320900 ) ( 1139040 1320900 )
   CLOCK_WIRES FAIL 1 differences on clock nets

A DEF cut off in its NETS section, a net statement that does not begin with ``-`` and a missing DEF each
failed (``no complete NETS section``, ``not a net statement``, ``cannot read``).

Spares
------

With ``SPARES_TABLE`` set, each pin of the table must sit on its 'after' net, its spare pins are exempt
from the spare rules, and a tie may drive the pins that the table moves onto its net. Every other spare
is judged as before. Without the table the check is unchanged: ``make check-spares`` on release 2.1 gave
the same SPARES lines as the check before this change and an identical inventory.

==========================================  ============  ======================================
Database                                    Table         Result
==========================================  ============  ======================================
release 2.1                                 none          PASS, as before
release 2.1 with the table applied          set           PASS, 26 spare pins and 9 other pins
release 2.1 with the table applied          none          FAIL, 28 misses
table applied, one spare input moved        set           FAIL
==========================================  ============  ======================================

The spare input moved was ``spare_g001_nand2_0/A``, onto ``u_pixel.u_planner._1917_``, and was
reported as::

   SPARES FAIL spare_g001_nand2_0/A is not on a tie of its group

A table line with five fields and a missing table each failed (``5 fields, not 6``, ``cannot read``).

Equivalence
-----------

``flow/eco2_cut_units.py --spare-table`` (the base level's ``flow/cut_units.py`` with the table and routed-netlist options) checks that every pin of the table is on its 'after' net, wires those
pins from the placed netlist, and puts each logic spare of the table into the one part that it drives.
Release 2.1's routed netlist could not be cut before, since setup repair after placement remapped 83
synthesized gates into 66 new cells (``remap*``) and the router added antenna diodes. With ``--routed``
the cut leaves the diodes out and wires the remapped cells as placed, in the part they drive. Without
either option the cut of release 2.1's placed netlist is identical, file for file, to the one before.

``make eco-equiv`` proved each part on two threads:

=====================================  =============  ======================================
Netlist                                RTL            Result
=====================================  =============  ======================================
release 2.1 ``fill.v`` (no table)      release 2.1    6 of 6 parts equivalent
routed database with the table         patched        6 of 6 parts equivalent
placed database with the table         patched        6 of 6 parts equivalent
placed database with the table         release 2.1    u_pixel, u_registers not equivalent
=====================================  =============  ======================================

The table's eight spares went to u_pixel (7) and u_registers (1). With the extra spare connection the
cut stopped::

   CUT spare spare_g001_nand2_0.A: net u_pixel.u_planner._1917_ from u_pixel.u_planner._4406_.X (sg13g2_xor2_1), not from a spare tie

The whole level on a stand-in
-----------------------------

``make eco-checks THREADS=2 ECO_LAYOUT=build/standin_eco`` ran every check on a stand-in ECO layout:
release 2.1's routed database and DEF with the table applied, the netlist written from it, and the
release's SPEF and GDS. It passed in 20 min 17 s on two cores. The scan flush and both bench runs of the
idle power check used the patched netlist and the patched bench::

   SCAN_SHIFT PASS 8 chains, 2105 shift cycles, 33810 changes of the functional inputs
   RESET_X PASS 3335 samples of the 10 control outputs, none unknown
   IDLE_POWER idle: 2395 spare cells 0.0672 mW, 3.48% of the standard cells
   SPARES PASS
   MASKS PASS 0 masks changed, 12 frozen masks equal
   CLOCK_WIRES PASS 3677 clock nets, every wire and via as in release 2.1

The stand-in's SPEF has no parasitics for the eight new nets, so its timing and power figures do not
stand for the ECO.

Open
----

- The checks have not yet run on the ECO stage's own layout. The table was applied without routing, so
  only the masks and clock wires of an unchanged layout were compared.
- ``--routed`` wires 662 pins of release 2.1's routed netlist from the placed netlist, where repair
  changed their source. For those pins the cut no longer checks that the layout kept synthesis's
  structure, and the proof alone covers them.
- The proofs hold scan_en and scan_mode at 0, as for release 2.1.

After the cut moved to ``flow/eco2_cut_units.py`` and learned to trace the table's spare buffers and to
leave a spare flop's moved reset to the table (314307c), the final ECO netlist with
``spare_g000_nand2_0``'s output wired onto an inverter of the ring node was refused again::

   CUT spare spare_g000_nand2_0.Y: net eco_bad_net drives u_registers.u_node._211_.A (sg13g2_inv_1), but a spare output must be unloaded
