ci-10: landing checks of release 4.1
====================================

``.ci/run`` on clean clones with an empty HOME. The first ran on 60806d5 beside the layout trials of
record relayout-1, the second on 6ca80fa beside run closing-10's sign-off with the release bars and
its project checks, and the third on 24d4159 with the machine otherwise idle.

=========  ======  =====  =====================================================================================
Commit     Exit    Time   Parts (seconds)
=========  ======  =====  =====================================================================================
60806d5    0       488 s  function 485, lanes 438, assertion proofs 133, flow 130, equivalence 96, early 127
6ca80fa    0       503 s  function 500, lanes 452, assertion proofs 101, flow 101, equivalence 89, early 150
24d4159    0       292 s  function 288, lanes 252, assertion proofs 69, flow 69, equivalence 60, early 63
=========  ======  =====  =====================================================================================

``make ci`` now has four parts: the fourth builds the bench at LANES 1 to 4 and runs copy_rate, draw and
workload on each (``make bench-lanes``), and it passed at every lane count on every commit (plain copy
2.000, 1.000, 0.970 and 0.986 pixels per lane and cycle on 6ca80fa). Every run gave mutants 28 of 30
and 15 of 20, coverage 99.711% of lines and 98.327% of branches, the hold and stream proofs PASS (34 and
42 assertions), and every part of the placed netlist equivalent (top and the five units). The flow part
runs through detailed placement, so it takes in the scan trees through inverters, the enable gates at
the next strength and the pix reset tree's branch level, but not the clock tree and spare leaf changes.
Commits after 6ca80fa change only documents and run records.
