ci-1: landing checks in six minutes
===================================

The landing checks (``make ci``, called by ``.ci/run``) took 44.5 minutes in
the last rehearsal (clean clone of commit b804814, empty HOME). Almost all
of it was the whole-block equivalence job, which ran into its 3,600 s
budget undecided, and every step ran one after the other.

Two changes brought the run to six minutes without dropping a check:

- The checks fall into two independent halves, which ``make ci`` now runs
  side by side with ``make -j2``: the sign-off command's lock, design, bench,
  mutants and coverage checks, and the layout half (flow through placement
  with its constraint, macro, supply and floorplan checks, equivalence of the
  placed netlist, early sign-off). Each step writes its wall time and exit
  status to ``build/ci_times.txt``, which ``make ci`` prints at the end.
- Equivalence is proved unit by unit (run equiv-2): six jobs side by side,
  of which only the pixel processor takes minutes.

Thread counts stay pinned: the flow at ``THREADS`` (6 by default), the
pixel processor's equivalence job at 4.

Rehearsal
---------

``.ci/run`` on a clean clone of commit 5739287 with an empty HOME, the
reference documents beside it, on the 15-core machine while a sign-off DRC
run and the project's power check also ran. It passed (exit 0) in 358 s.

.. list-table::
   :header-rows: 1

   * - Step
     - b804814 (s)
     - 5739287 (s)
   * - lock, design, bench, mutants, coverage
     - not timed
     - 171 (beside the layout half)
   * - flow through placement and its checks
     - not timed
     - 39
   * - equivalence of the placed netlist
     - about 40 minutes, undecided
     - 288, every part equal
   * - early sign-off
     - not timed
     - 30
   * - whole run
     - 2,670
     - 358

The b804814 rehearsal timed only the whole run, and its log puts most of
it in the equivalence job. Mutants passed both bars in the new run, where
they had been open before. The layout half is now the longer one, and the
pixel processor's equivalence job (264 to 294 s in five runs) is most of it.

A second rehearsal on a clean clone of commit 6016352, after the release,
passed in 342 s (function 155 s, flow 34 s, equivalence 273 s, early 34 s).
