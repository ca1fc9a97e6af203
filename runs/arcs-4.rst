arcs-4: timing-model arcs of release 4.1 against 4.0
====================================================

Reference
---------

4.0's hand-off was built again on a clean clone of its release commit 3507e5a (``make handoff``; the
routed DEF is byte for byte closing-9's, sha256 4d1447fd...), and ``make handoff-arcs-reference`` with
ARCS_RELEASE_RUN=arcs-4 wrote ``checks/handoff/release_4.0_arcs.txt`` and ``release_4.0_paths.txt`` from
it (commit 27f8e7a). The reference run compared the release's own models with themselves first::

  ARCS PASS 3873 arcs compared, 0 moved by more than 0 ps

Comparison
----------

``make handoff-arcs`` on the closing clone of 0e2c0bb (closing-10)::

  ARCS PASS 3873 arcs compared, 2086 moved by more than 100 ps, table in build/handoff_work/arcs/arcs.rst, 2086 traced

Every moved arc was traced to its worst path in both releases and split into clock latency at the
register and data path. By port group, with the larger of the two parts as the cause, or another
register where the worst path ends elsewhere:

.. list-table::
   :header-rows: 1

   * - Ports
     - Moved
     - Data path
     - Clock latency
     - Other register
     - Later / earlier
   * - AXI write address and data
     - 920
     - 692
     - 226
     - 2
     - 909 / 11
   * - AXI read address
     - 337
     - 269
     - 68
     - 0
     - 172 / 165
   * - ring
     - 275
     - 44
     - 219
     - 12
     - 230 / 45
   * - AXI read data
     - 227
     - 221
     - 4
     - 2
     - 133 / 94
   * - panel
     - 207
     - 7
     - 200
     - 0
     - 207 / 0
   * - scan
     - 74
     - 0
     - 0
     - 74
     - 55 / 19
   * - AXI write response
     - 29
     - 3
     - 11
     - 15
     - 23 / 6
   * - resets
     - 17
     - 5
     - 2
     - 10
     - 1 / 16

The write channel's arcs moved by -0.36 to +1.00 ns (median +0.20 ns), mostly by data path, so its
registers stand farther from their pins than in 4.0, where they stood beside them. The panel arcs come
0.10 to 0.37 ns later, by the pix clock's latency at the panel registers (pix insertion 1.75 ns against
1.69 ns). The ring arcs move mostly by the ring clock's latency (insertion 1.94 ns against 1.69 ns). The
scan arcs reach other flops, since the chains were stitched again. The table of every mode, corner and
kind is in the build folder of the run; the figures above were counted from its list of moved arcs.

Every port budget of the constraints is met (sign-off's slack group in closing-10). The arcs were not
traced further to the placement of each register; no cause beyond the split above is claimed.
