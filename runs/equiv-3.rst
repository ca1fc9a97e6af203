equiv-3: the pixel processor's proof with leaf clock gates
===========================================================

Release 1.1 puts 253 leaf clock gates into the pixel processor (254 in the netlist of main 302bbd6,
one of them written in the RTL of the command decoder), and the unit proof of equiv-2 stopped
deciding. The top and the other four units still proved equal in seconds, but the pixel processor job
ended undecided at its budget of 840 s, with 8,557 compare points open. With the reference's x taken
as don't-care, the same job now proves equal in 8 s, and ``make equiv`` on the placed netlist takes
12 s.

Cause
-----

The span queue of the pixel processor holds three beats. Its read index has two bits and wraps from 2
to 0, so the value 3 is never reached, but the reference reads ``entry[3]`` as x there (synthesis warns
of it). The netlist gives some value of its own at that index. The job took an x of the reference
strictly, so that the netlist had to agree with every value of it, and the proof had to show that
the index never reaches 3. In release 1.0 the checker found that. With the leaf gates in place it
no longer did within the budget. Every failing run named 72 points that differ, the 16 listed all
``draw_wdata`` bits, each one with both bits of the read index at 1, and no run from reset reached such
a state.

We ruled out the hints and the set-up before touching the job. All runs are on the pixel processor cut
from our placed netlist of d71b9dd (the integration synthesis, 31,452 cells), with 4 threads unless
noted.

==========================================================  ===============  =====================
Pixel processor job                                         Time             Verdict
==========================================================  ===============  =====================
as committed, hints of a unit synthesis without a clock     822 s            undecided, 8,557 open
(0 gates; the integration build's run)
no hints                                                    799 s            undecided, 8,551 open
hints of a unit synthesis with the core clock, port         816 s            undecided
delays and the leaf latency of the full synthesis           (2 threads)
(253 gates, as in the netlist)
reference with the x at index 3 replaced by ``entry[2]``,   771 to 784 s     undecided
``entry[1]`` or 0 (three runs, diagnosis only)
x as don't-care, no hints                                   9 s (2 threads)  equivalent
x as don't-care, the matched hints                          16 s             equivalent
==========================================================  ===============  =====================

The hints did not decide the job. Taken alone they left over 10,000 points open in every run,
as they did in the 1.0 run that passed. The unit synthesis with a clock put in 253 gates, as many as the
netlist holds, but it dropped 91 unread register bits against 78 in the netlist, and the job stayed
undecided with it. Replacing the x by a fixed value did not help either, since the checker still had to
rule out the index 3, where the netlist's value matched neither replacement.

Fix
---

The pixel processor job now takes an x of its reference as don't-care, so that it may stand for any
value. This is what the language allows for a read past the end, and what synthesis assumes. The
hints are gone, since with this setting the job decides without them, and they cost a synthesis of
the unit. The other five jobs keep the strict reading. No change to synthesis was needed, so no unit
borders were added.

Results
-------

``make equiv EQUIV_NETLIST=build/flow/detail_place.v THREADS=6`` on the integration build's placed
netlist of main 302bbd6, with this branch merged in (a clean merge), after the RTL leaf gates and the
designed reset trees:

==============  ====================  ========  ================  =======  ==========
Part            Module                Cells     Held scan pins    Time     Result
==============  ====================  ========  ================  =======  ==========
top             abelia_gdc            94        13                0 s      equivalent
u_pixel         pixel_processor       11,608    78                8 s      equivalent
u_fetch         fetch_unit            5,261     165               3 s      equivalent
u_compositor    compositor            6,977     81                4 s      equivalent
u_registers     register_block        2,352     101               4 s      equivalent
u_display       display_controller    873       11                1 s      equivalent
==============  ====================  ========  ================  =======  ==========

The pixel processor job ran on 4 threads and the others on one. The whole target took 12 s, with the
cut and the six references.

On the same cut, the pixel processor job with strict x (no hints, 840 s budget) ended
undecided after 791 s with 8,510 points open, naming the same 72 ``draw_wdata`` points as before.
On our own placed netlist of d71b9dd, without the merge, all six parts proved equal too (pixel
processor 10 s, whole target 16 s).

Failing inputs
--------------

Both were run through ``tools/equivalence.sh`` on a copy of the cut pixel processor from the table above:

- The enable of one leaf gate changed (``u_command.clockgate$_1`` given the enable of another gate in
  the command decoder): not equivalent (exit 1) in 2 s, first at ``command_read_pointer[0]``, with that
  gate named as the cell to mend.
- The data input of the read index register ``u_span.entry_read[1]`` taken from the next value of bit 0,
  so that the index can reach 3: not equivalent in 41 s at ``draw_wdata[10]``, with that register named.
  Here don't-care did not hide an index that reaches the end of the queue.

Open
----

- With x as don't-care, the pixel processor's reference holds 30 x values: the read past the end
  of the span queue and 29 defaults of multiplexers for which no arm is selected. This proof alone
  does not show that these values are never used. Release 1.2 shows it (below).
- The pixel processor was not proved with strict x on the gated netlist.
- The limits of equiv-2 still hold: the parts are proved apart, the claim covers the functional mode,
  glitches and clock crossings are not checked, and the routed netlist is not cut.

Unknown values shown unused (release 1.2)
-----------------------------------------

Of the 30 x values, 29 are multiplexer defaults in the next-state logic of 29 registers (2 in the
command decoder, 6 in the polygon unit, 13 in the planner, 2 in the datapath and 6 in the packer).
Each stands for an arm of a state case, or a branch of an if chain, that does not write its register,
and the reference picks it only where the register keeps its own value. A SAT check of the reference
with every register cut open showed that in no state can one of them change a register's next value
or an output. It was seen failing once, with the enable of ``command_read_pointer`` forced on. The
30th is the span queue's read of ``entry[3]``, which does reach ``draw_wdata`` and ``draw_wstrb`` in
the cut model. The read index resets to 0 and wraps from 2 to 0, so it never reaches 3.

``eco/assertions.patch`` adds one assertion for each value to the patched copy of the RTL:
``queue_read_in_range`` in ``pixel_span`` and a ``*_held`` check for each of the 29 registers, which
fires if the register changes after its case sat in an arm that does not write it. ``make
eco-hold-proof`` proves all 30 by k-induction from reset (Yosys and SBY, z3, in the landing checks),
the 12 runs of the release 1.2 bench hold them in Verilator and in the four-state simulator, and each
fired on its own in a deliberately broken copy. Synthesis of the patched copy gives the same netlist
with and without the assertions. The released RTL of 1.1 carries no assertion, so the job above keeps
``golden_x: dont_care``, now backed by this proof.
