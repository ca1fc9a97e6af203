ci-6: landing checks of release 2.2
===================================

``.ci/run`` on a clean clone of commit a3b8f30 with an empty HOME and the reference documents beside
it. It passed (exit 0) in 208 s. The landing checks now have a fourth part beside the three of release
2.1: ``make eco-sources`` and ``signoff run signoff/abelia_gdc_eco2.toml --only lock,design,bench`` on
the patched copy, which passed with 18 of 18 bench items in 39 s.

==================================================  ==============  ==============
Step                                                ci-5 (39b9b82)  ci-6 (a3b8f30)
==================================================  ==============  ==============
lock, design, bench, mutants, coverage              199 s           206 s
lock, design and bench of the ECO level             -               39 s
proof of the pixel processor's assertions           10 s            13 s
flow through placement and its checks               41 s            48 s
equivalence of the placed netlist                   19 s            21 s
early sign-off                                      44 s            48 s
whole run                                           201 s           208 s
==================================================  ==============  ==============

Every equivalence job was EQUIVALENT, with the 2,395 spares dropped by the cut as connected as spares,
and the proof passed with 30 assertions. The landing checks build release 2.1's placement only, so the
ECO's layout, its checks and the ECO level's mutants and coverage are not in them; ``make signoff``
runs those (record closing-6), and bench-4 gives the ECO level's mutants and coverage.

Two rehearsals before it failed and led to fixes. On 3016296 the lock failed (``flow/cut_units.py`` is
a locked file of release 2.1 and had been changed for the ECO level's cut), and the ECO level's lock
failed with it; the ECO cut moved to ``flow/eco2_cut_units.py`` and the locked file is 2.1's again
(8b521e4). On 98df06c the landing checks passed in 234 s.

A last rehearsal on a clean clone of 6a3f835, after the release records and documents, passed in 185 s
(function 182 s, ECO level 36 s, assertion proof 8 s, flow 42 s, equivalence 17 s, early 42 s).
