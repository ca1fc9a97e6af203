release-1: release 1.0
======================

Release 1.0 is commit 3f6a877, tagged ``v1.0``. On one clean clone of it,
with an empty build folder and the installed tools, we ran the three steps
of a release in order, each on the results of the one before.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Wall time
     - Result
   * - ``make signoff THREADS=8``
     - closing-1
     - 2,549 s
     - exit 0: SIGNOFF PASS, and every project check passed
   * - ``signoff run signoff/abelia_gdc.toml --release``
     - release-1
     - 514 s
     - exit 0: SIGNOFF PASS
   * - ``make handoff THREADS=4``
     - handoff-2
     - 200 s
     - exit 0: every view written and read back

The verdict lines of the first two::

    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run judged the same 30 checks as closing-1, with nothing open
(``signoff/pending`` is empty). Its DRC took 431 s against 1,381 s in
closing-1, which ran beside the other checks of that run and the first
gate-level power simulation.

The hand-off step ended with 40 read-back lines, all passing, among them::

    HANDOFF PASS gds build/handoff/abelia_gdc.gds matches the abstract
    HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
    HANDOFF PASS netlist worst setup   0.9997 ns (func_slow), flow 0.999 ns (func_slow)
    HANDOFF PASS netlist worst hold    0.0607 ns (shift_fast), flow 0.071 ns (shift_fast)
    HANDOFF PASS liberty shift fast: 644 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block

Record handoff-2 gives the views' figures against the block's, and
closing-1 the sign-off figures. ``runs/signoff.csv`` was then written by a
fourth run on the same clone, ``signoff run ... --record``, since a release
run may not record. It took 1,405 s and ended ``SIGNOFF PASS abelia_gdc: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``.
