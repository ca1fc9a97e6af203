ECO after detailed routing
==========================

The flow now has an ECO stage between detailed routing and fill (``flow/eco.tcl``, make stage ``eco``),
and fill reads ``eco.odb``. The stage extracts the routed database with the kit's rules and gives the slow
corner 1.12 and the fast corner 0.88 times the nominal capacitance, which is how sign-off reads those rules
at maximum and minimum RC. It then times both modes at both corners with the constraints' 5% derates and
prints one ``ECO`` line for each mode and corner. Where every setup slack is at least the setup margin,
every hold slack at least the hold margin (0.03 ns) and no pin breaks a slew, capacitance or fanout
limit, it prints ``ECO nothing to repair`` and writes the database as it read it. Otherwise it repairs
with the flow's margins, legalizes only new, resized and moved cells, takes the wires off every net whose
pins changed and routes those again incrementally, then extracts and reports once more.

All four scenes are loaded at once, so a hold buffer for shift is timed against func setup too. The
constraints create no generated clock, and a session with the fast corner alone read the same hold slack
(0.084 ns) as the four-scene session, so no clock latency is mixed between corners here.

We ran the stage on two databases. The figures below are from 37a2c75. The first commit of the stage
(b04f7d3) wrote the same ``eco.def`` in both cases.

Clean layout
------------

``make gds FLOW_DIR=build/flow THREADS=4`` at b04f7d3, from an empty folder, reached the GDS in 81 s. Its
``detail_route.def`` was equal byte for byte to that of the last sign-off layout (final2), and the stage
found nothing to do::

   ECO before func_slow  wns   0.965  tns    0.000  hold   0.305  slew 0  cap 0  fanout 0
   ECO before func_fast  wns   3.591  tns    0.000  hold   0.084  slew 0  cap 0  fanout 0
   ECO before shift_slow wns  22.576  tns    0.000  hold   0.244  slew 0  cap 0  fanout 0
   ECO before shift_fast wns  26.494  tns    0.000  hold   0.056  slew 0  cap 0  fanout 0
   ECO before instances 49577  nets 50324
   ECO nothing to repair
   ECO written instances 49577  nets 50324

``eco.def`` was equal to ``detail_route.def``, and ``fill.def`` to final2's. The stage took about 4 s.
A second ``make gds`` after a change to the stage script ran only the ECO, fill and GDS steps (14 s).

Layout with misses
------------------

A scratch script, not kept in the repository, spoiled a copy of final2's routed database. It turned
eight buffers on the three worst core setup paths into ``sg13g2_dlygate4sd3_1``, cut six data buffers of
drive 8 or 16 (fanout 6 or 7) down to drive 1 and removed 20 hold buffers. It then legalized the changed
cells and routed the touched nets again, with no violation left. The stage was run on that copy through
make (``-o`` on its ``detail_route.odb``)::

   ECO before func_slow  wns  -2.110  tns  -19.768  hold  -0.364  slew 0  cap 0  fanout 0
   ECO before func_fast  wns   3.591  tns    0.000  hold  -0.199  slew 0  cap 0  fanout 0
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0094] Found 16 endpoints with setup violations.
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 118 hold buffers.
   ECO cells new, resized or moved 172  nets rerouted 320
   ECO after  func_slow  wns   0.015  tns    0.000  hold   0.337  slew 0  cap 0  fanout 0
   ECO misses left 0

======================  =================  =================  =================  =================
Scene                   Setup WNS before   Setup WNS after    Hold worst before  Hold worst after
======================  =================  =================  =================  =================
func, slow              -2.110 ns          +0.015 ns          -0.364 ns          +0.337 ns
func, fast              +3.591 ns          +3.591 ns          -0.199 ns          +0.097 ns
shift, slow             +18.083 ns         +20.208 ns         +0.244 ns          +0.325 ns
shift, fast             +24.566 ns         +25.487 ns         +0.056 ns          +0.094 ns
======================  =================  =================  =================  =================

The TNS of func at the slow corner went from -19.768 ns to 0, and no scene had a slew, capacitance or
fanout violation before or after. The router left no violation and the antenna check found none. Of the
50,302 nets of the spoiled copy, 50,118 kept their wiring exactly (DEF text compared). The instance count
rose from 49,557 to 49,683. The stage took about 13 s, of which the two extractions were 2.1 s and repair
2.9 s.

Of the 118 hold buffers, 67 lead to SRAM pins alone. The repair pads SRAM inputs to 0.13 ns (the SRAM
hold margin and the hold margin), so it also pads SRAM inputs that meet hold but sit under that figure on
the extracted wires.

``signoff run ... --only slack,electrical`` on the filled result, in its own folder, passed 61 of 61 items
in 89 s. The final2 figures are from its full sign-off run (signoff-full2):

======================  ==============  ==================  ==============  ==================
Figure                  ECO, final2     sign-off, final2    ECO, repaired   sign-off, repaired
======================  ==============  ==================  ==============  ==================
setup, func slow        0.965 ns        1.036 ns            0.015 ns        0.096 ns
hold, func fast         0.084 ns        0.048 ns            0.097 ns        0.066 ns
hold, shift fast        0.056 ns        0.048 ns            0.094 ns        0.066 ns
======================  ==============  ==================  ==============  ==================

Setup reads 70 to 80 ps worse here than at sign-off, and fast-corner hold up to 36 ps better. The stage
therefore counts hold as missed below the hold margin rather than below zero.

The violation count was seen to fail on a bad input: with a 0.3 ns slew, 20 fF capacitance and fanout 5
limit set on func in a scratch session of final2, it counted 16,972 slew, 11,541 capacitance and 4,567
fanout violations in func at the slow corner, and none in shift at the slow corner.

Not checked
-----------

- No repair here had a real slew, capacitance or fanout violation to mend. The buffers cut down to drive
  1 stayed inside their limits, so repair_design only resized and buffered within the margins.
- Only slack and electrical were run at sign-off on the repaired layout. DRC, LVS, antenna, equivalence
  and the placement, routing and clock checks were not.
- The hold gap to sign-off was not traced to a cause.

Release 1.1: the stage's own hold margin
----------------------------------------

The stage counted hold as missed below the shared hold margin, which release 1.0 had set to 0, so a
layout up to 36 ps short of hold at sign-off would have passed it as clean, against what its comment
said. It now has its own margin, ``eco_hold_margin`` = 0.04 ns, which covers the 8 to 36 ps measured
above. With a margin above zero the repair also pads every endpoint that meets hold narrowly (RSZ-9495),
207 buffers on the first 1.1 layout, so hold is repaired only when a scene misses it. The SRAM inputs
keep the repair margin of the earlier stages.

With the margin put at 0.09 ns in a scratch copy, above that layout's 0.087 ns, the stage counted the
miss and repaired hold to 0.121 ns with 1,990 buffers; with 0.04 ns it found nothing to repair but two
slew misses and changed 3 cells.
