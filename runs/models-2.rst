models-2: hand-off scripts of release 4.0 on release 3.1's layout
=================================================================

Release 4.0 keeps 3.1's ports, constraints and model read-back, but adds the 1,024-word SRAM master and
shrinks the die. We set up the hand-off for it and ran it on 3.1's routed layout (the flow folder of
the clean-clone build of commit 06ff9c7, runs closing-8 and release-8). Every figure below comes from
that layout, except in the last section, which tries a first 4.0 layout.

References and scripts
----------------------

- ``make footprint-reference`` wrote ``checks/handoff/release_3.1.lef`` from 3.1's hand-off abstract.
  The footprint checks now compare pin names, directions, layers, edges and order along each edge with
  it (``compare_lef.py --order``), since the pins of 4.0 spread over a smaller outline. A copy of 3.1's
  abstract with ``ring_in_data[0]`` and ``ring_in_data[1]`` exchanged on the east edge fails, and a copy
  scaled to 0.95 of every coordinate passes.
- ``make handoff-arcs-reference`` wrote ``release_3.1_arcs.txt`` and ``release_3.1_paths.txt`` from
  release-8's views and read-back: 3,873 arcs, none different from the release's own models, and no
  figure of the read-back outside the tolerance, so the arcs file lists none in its head.
- The writer, the held-slew session, the read-back and the arc traces read the views of both masters.
  They take the master list ``macro_masters`` from the settings, which this run gave them in a working
  copy of ``flow/settings.tcl``.

``make handoff THREADS=4`` with ``HANDOFF_LAYOUT`` at 3.1's flow folder passed in 715 s. The six models
came out byte for byte as release 3.1's, every read-back at zero and 0.2 ns slew passed, and ``make
handoff-arcs`` gave::

    HANDOFF PASS lef build/handoff/abelia_gdc.lef keeps the names, directions, layers, edges and order of
                 checks/handoff/release_3.1.lef: 344 signal pins, 2 supply pins, positions and outline not compared
    HANDOFF PASS netlist timing equals the flow's final figures
    ARCS PASS 3873 arcs compared, 0 moved by more than 100 ps

One corner a session
--------------------

Sign-off's notes on partitions ask for each timing view to be written in a session of its own, because
with several corners loaded the fast view takes the slow corner's clock-to-output. Our hand-off already
does so, and did in release 3.0: the recipe of ``make handoff`` runs the held-slew session and the
writer (``flow/handoff.tcl``) once for each mode and corner, and each writer log shows only the
Liberty files of its own corner (three at slow: the cells and the two SRAM masters).

Models without the assigned slews
---------------------------------

The open tool item of record models-1 was tried again. The six models were written once more from the
same layout, sessions and constraints, with each held-slew file left empty, and read back with ``make
check-handoff-liberty-MODE-CORNER`` (``HANDOFF_DIR`` at the new models beside the same netlist and SPEF).
The slow models still read 11 ps optimistic on the ring inputs' hold, against the bound of 10 ps, just as
3.0's did. The held-slew files of the passing run set only the outputs of the three root clock muxes,
so the 10 to 11 ps between the two sets of models is the ring root mux's slew that record models-1
traced.

Largest differences of the model from the block, in ns, optimistic and pessimistic:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Assigned slews, zero slew
     - Assigned slews, 0.2 ns
     - Without, zero slew
     - Without, 0.2 ns
   * - func slow
     - 0.0013, 0.0331
     - 0.0015, 0.0330
     - 0.0110, 0.0329 (22 fail)
     - 0.0108, 0.0328 (23 fail)
   * - func fast
     - 0.0011, 0.0128
     - 0.0011, 0.0128
     - 0.0023, 0.0129
     - 0.0022, 0.0128
   * - func typical
     - 0.0013, 0.0203
     - 0.0014, 0.0203
     - 0.0055, 0.0195
     - 0.0054, 0.0195
   * - shift slow
     - 0.0014, 0.0330
     - 0.0022, 0.0322
     - 0.0111, 0.0325 (19 fail)
     - 0.0117, 0.0317 (19 fail)
   * - shift fast
     - 0.0010, 0.0128
     - 0.0009, 0.0124
     - 0.0022, 0.0122
     - 0.0026, 0.0118
   * - shift typical
     - 0.0014, 0.0203
     - 0.0020, 0.0197
     - 0.0040, 0.0203
     - 0.0047, 0.0197

Lines from the trial::

    HANDOFF FAIL liberty func slow: ring ring_in_data[8] hold: model 1.0958, block 1.1068 ns
    HANDOFF FAIL liberty func slow: 22 differences beyond 0.01 ns optimistic or 0.05 ns pessimistic, or missing arcs
    HANDOFF FAIL liberty shift slow: scan ring_in_data[0] hold: model 1.5532, block 1.5635 ns
    HANDOFF FAIL liberty shift slow: 19 differences beyond 0.01 ns optimistic or 0.05 ns pessimistic, or missing arcs

With the assigned slews the same arc reads 1.1062 ns. Writing each corner alone does not cure the
writer's held-input slew, so the tool item stays open with its reason, and the hand-off keeps
``flow/handoff_slews.tcl``.

First 4.0 layout
----------------

A routed 4.0 layout appeared in the main build folder during the run (two 1,024-word and six 512-word
macros, die 2,050.56 x 1,640.52 um, final func slow setup slack 0.084 ns). Its commit is not recorded
there. We copied its files into our build and ran ``make handoff THREADS=4`` on the copy with the same
working-copy settings. The six models were written, each session with both masters' views of its own
corner, and three root muxes got assigned slews in every mode and corner. The recipe then stopped at
the spare check, which reads the macro columns of the floorplan settings, here still 3.1's::

    SPARES FAIL macro u_output_even0.u_macro not found

With the SPEFs copied by hand, ``make check-handoff`` passed every view in 605 s: the GDS and abstract
agree on the new outline, the abstract keeps 3.1's pin names, edges and order, the netlist gives the
flow's slack, and all twelve read-backs pass. The most optimistic figure was 0.0022 ns (shift slow at
0.2 ns slew) and the most pessimistic 0.0331 ns (``axi_rvalid`` hold, func slow). ``make
handoff-arcs`` gave::

    ARCS PASS 3873 arcs compared, 912 moved by more than 100 ps

The moved arcs were traced by the target but not yet sorted by cause. At func slow the worst ring setup
fell from 3.452 to 2.304 ns and the worst ring hold from 1.198 to 1.009 ns.

Open
----

- The two-master scripts ran only with a working copy of the settings, whose floorplan section was
  3.1's, so ``make handoff`` has not yet run to its end on a 4.0 layout.
- On 4.0's final layout the footprint, the read-back and the arcs against 3.1 must be run again
  (``make handoff``, then ``make handoff-arcs``), and the moved arcs traced by cause.
