Equivalence of the synthesized netlist
======================================

``make equiv`` proves the synthesized netlist of the whole block against the RTL, with the scan outputs
taken off both, scan_en held at 0, the four clocks named and the check for glitches off. On the full
RTL it has not yet given an answer.

Runs
----

==================================================  ==========  ===========================================
Netlist and job                                     Wall time   Outcome
==================================================  ==========  ===========================================
flow netlist, stages as hints, scan_mode free       10 min      no answer: no relation between the
                                                                registers, 5,535 reference registers
                                                                unknown
flow netlist, with clock gates as enables, the      10 min      no answer, 5,225 unknown
resets named for 4 ticks, unset registers chosen                each time
after reset (three runs, one change at a time)
a flat synthesis without the module grouping,       10 min      no answer, as above
with the reference x as don't-care, or in the                   each time
settled mode (three runs)
the same flat netlist, registers paired one to one  a few min   no answer: the inferred clock gates and
                                                                one register bit have no partner
a synthesis without leaf clock gates, also with     10 to       no answer, as above
crossings searched (two runs)                       18 min
flow netlist, the full job and scan_mode held at 0  40.5 min    no answer within the budget of 3,600 s:
                                                                2,746 unknown, and 144 write-data points
                                                                of the memory port flagged without a trace
==================================================  ==========  ===========================================

To see whether synthesis or the size of the job is at fault, we synthesized four units alone with the
same script and proved each against its own RTL with the same job (one clock or three, its own resets):

======================  ============  ============
Unit                    Clocks        Outcome
======================  ============  ============
compositor              core          equivalent
register_block          core, pix,    equivalent
                        ring
fetch_unit              core          equivalent
pixel_processor         core          equivalent (6.6 min)
======================  ============  ============

Every unit proves, including the memory port (in fetch_unit) that the whole-block run flagged, so we read
the whole-block result as the search running out of time on 7,000 registers under four clocks rather than
as a fault of synthesis. Holding scan_mode at 0 was the one change that moved the search, since the root
clock muxes otherwise leave every register behind a live mux.

Open
----

- The same whole-block job with three times the budget (10,800 s) ran 112 minutes and ended the same way,
  with the same 2,746 unknown registers and the same 144 flagged points, so more time alone does not help.
  The flagged points are the AXI write-data register of the memory port, which has no reset and whose
  data comes from the pixel processor in the whole block but from a port when the fetch unit is proved
  alone. A job that proves the block unit by unit, or that settles the unreset registers, is the next
  thing to try.
- The placed netlist, with the scan chains stitched, was not checked.
- Holding scan_mode at 0 narrows the claim to the functional mode. The scan mode is covered by the scan
  shift simulation, not by this check.
