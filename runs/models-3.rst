models-3: the model writer's held-input slew, tried again on release 4.1's layout
==================================================================================

The tool item in ``signoff/pending`` (records models-1 and models-2) was tried again on the routed layout
of release 4.1, in the main build of commit 1874e61 (routed DEF sha256 7d941a3e..., the same as run
closing-10's). The tool versions are those that ``tools/README.rst`` lists; none has changed since
models-2.

Hand-off as released
--------------------

``make handoff THREADS=4`` passed. Its six models are byte for byte those of closing-10, and every
read-back passed at zero and 0.2 ns input slew. Each writer session read only the Liberty files of its
own corner (three at fast: the cells and the two SRAM masters), and the held-slew sessions found the
same three clock-tree outputs in every mode and corner: the core, pix and ring root muxes.

Models without the assigned slews
---------------------------------

The six models were written again from the same layout, SPEF, sessions and constraints, with each
held-slew file left empty, into a scratch folder beside the released views, and read back there with
``make check-handoff-liberty-MODE-CORNER`` (``HANDOFF_DIR`` and ``HANDOFF_WORK`` at the scratch folders).
All twelve read-backs passed. The block's figures were the same in both runs. Largest differences of
the model from the block, in ns, optimistic and pessimistic:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Assigned slews, zero slew
     - Assigned slews, 0.2 ns
     - Without, zero slew
     - Without, 0.2 ns
   * - func slow
     - 0.0015, 0.0261
     - 0.0017, 0.0259
     - 0.0015, 0.0261
     - 0.0016, 0.0260
   * - func fast
     - 0.0007, 0.0127
     - 0.0007, 0.0128
     - 0.0018, 0.0127
     - 0.0019, 0.0128
   * - func typical
     - 0.0014, 0.0164
     - 0.0014, 0.0164
     - 0.0021, 0.0157
     - 0.0020, 0.0158
   * - shift slow
     - 0.0017, 0.0259
     - 0.0024, 0.0252
     - 0.0023, 0.0253
     - 0.0030, 0.0246
   * - shift fast
     - 0.0007, 0.0127
     - 0.0011, 0.0123
     - 0.0015, 0.0119
     - 0.0019, 0.0115
   * - shift typical
     - 0.0015, 0.0163
     - 0.0019, 0.0159
     - 0.0020, 0.0163
     - 0.0019, 0.0159

The arc that failed in models-2, the hold of ``ring_in_data[8]`` at func slow, reads 0.7999 ns without
the assigned slews, 0.8001 ns with them, and 0.7998 ns in the block.

Why it passes now
-----------------

A probe script read the slews at the ring root mux (``u_clock_reset.u_ring_mux.u_cell``) in the
read-back's timer (OpenSTA, on the netlist) and in the writer's timer (on the routed database), both with
the slow corner's Liberty and SPEF and the func constraints without driving cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Pin
     - Read-back's timer (ns)
     - Writer's timer (ns)
   * - As laid out
     - S (held)
     - 0.151
     - 0.026
   * - As laid out
     - X, late rise
     - 0.1074
     - 0.1070
   * - S given 0.94 ns by ``set_assigned_transition``
     - X, late rise
     - 0.1244
     - 0.1070

Since 4.1 the select nets of the root muxes come from the scan-mode tree of inverter pairs (commit
fa43b16), and the ring select's edge is 0.15 ns at slow, against 0.94 ns in 3.0 and 3.1. So slow an
edge no longer sets the mux's output slew, and the two timers agree within 0.5 ps there. Given the old
select edge by hand, the writer's timer still leaves the held select out of the output slew (0.1070
against 0.1244 ns), as in models-1.

Outcome
-------

The writer's own figure is still wrong for a slow held input; it no longer shows on this layout. The
row stays in ``signoff/pending`` with this record named in its reason, and the hand-off keeps
``flow/handoff_slews.tcl``, since a later layout may again give a held select a slow edge. Neither the
scratch models nor the probe script are kept in the repository; the probe's commands are those above.
