ci-9: landing checks of release 4.0
===================================

``.ci/run`` on clean clones with an empty HOME: the first beside the main build's sign-off run and two
hand-off sessions, the second beside run closing-9's project checks and the release run of release-9,
the third on the last commit with the machine otherwise idle.

=========  ======  =====  ======================================================================
Commit     Exit    Time   Parts (seconds)
=========  ======  =====  ======================================================================
4bd0e42    0       425 s  function 422, assertion proofs 116, flow 82, equivalence 100, early 135
01bdb6b    0       400 s  function 396, assertion proofs 141, flow 92, equivalence 115, early 102
35a466e    0       236 s  function 234, assertion proofs 69, flow 45, equivalence 53, early 59
=========  ======  =====  ======================================================================

``make ci`` keeps 3.1's three parts. Every run gave mutants 28 of 30 and 15 of 20, coverage 99.711%
of lines and 98.323% of branches, the hold and stream proofs PASS (34 and 42 assertions), and every
part of the placed netlist equivalent (top and the five units), with the 1,024-word macro's view in
the equivalence libraries. The flow part runs through detailed placement on the eight macros and
4.0's outline, so it takes in the enable gates' places and the new band rows of spare groups, but not
the hold recovery of the ECO stage. All 67 lines of the placement and floorplan checks passed, the
floorplan check against the measured starting utilization of 66.2% (68.0% after repair). Between
01bdb6b and 35a466e only documents, run records and the reason of the pending row changed.
