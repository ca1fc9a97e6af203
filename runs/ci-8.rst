ci-8: landing checks of release 3.1
===================================

``.ci/run`` on clean clones with an empty HOME: the first beside the release run and the hand-off of
release-8, the second on a machine otherwise idle.

=========  ======  =====  ======================================================================
Commit     Exit    Time   Parts (seconds)
=========  ======  =====  ======================================================================
e1f5906    0       389 s  function 387, assertion proofs 114, flow 84, equivalence 60, early 126
963e02b    0       245 s  function 243, assertion proofs 58, flow 44, equivalence 33, early 59
=========  ======  =====  ======================================================================

``make ci`` keeps 3.0's three parts. The stream proof now holds 42 assertions (hold proof 34), both
PASS. Both runs gave mutants 28 of 30 and 15 of 20, every part of the placed netlist equivalent (top
and the five units), and every line of the placement and floorplan checks passed (74). The flow part
runs through detailed placement, so it takes in 3.1's scan stitching and reset trees but not the
hold recovery of the ECO stage. The commits after 963e02b change only records.
