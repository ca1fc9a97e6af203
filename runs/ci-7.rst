ci-7: landing checks of release 3.0
===================================

``.ci/run`` on clean clones with an empty HOME, the machine otherwise busy with the closing run in the
first and the release's hand-off in neither.

=========  ======  =====  ======================================================================
Commit     Exit    Time   Parts (seconds)
=========  ======  =====  ======================================================================
22f8593    0       332 s  function 329, assertion proofs 79, flow 75, equivalence 54, early 101
5e19592    0       251 s  function 249, assertion proofs 48, flow 53, equivalence 37, early 62
=========  ======  =====  ======================================================================

``make ci`` now runs three parts side by side: lock, design, bench, mutants and coverage by the sign-off
command; the two assertion proofs of the pixel processor; and the flow through placement with its
checks, the equivalence of the placed netlist unit by unit and the early sign-off. The ECO level's
part of 2.2 is gone. Both runs gave mutants 28 of 30 and 15 of 20, every part of the placed netlist
equivalent, and every line of the placement and floorplan checks passed (74). The commits after
5e19592 change only records.
