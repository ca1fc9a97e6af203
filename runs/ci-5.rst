ci-5: landing checks of release 2.1
===================================

``.ci/run`` on a clean clone of commit 39b9b82 with an empty HOME and the reference documents beside
it. It passed (exit 0) in 201 s. The placed netlist now holds the spare cells, and the equivalence cut
dropped all 2,395 of them as connected as spares (``spares dropped: 2395``) before every part was proved.

==================================================  ==============  ==============
Step                                                ci-4 (b80a6ce)  ci-5 (39b9b82)
==================================================  ==============  ==============
lock, design, bench, mutants, coverage              262 s           199 s
proof of the pixel processor's assertions           14 s            10 s
flow through placement and its checks               51 s            41 s
equivalence of the placed netlist                   24 s            19 s
early sign-off                                      65 s            44 s
whole run                                           263 s           201 s
==================================================  ==============  ==============

Every equivalence job was EQUIVALENT and the proof passed with 30 assertions. The mutants came out at
28 of 30 and 15 of 20, and coverage at 99.708% of lines and 98.298% of branches. The layout's spare check,
read leads, trees and routing are not in the landing checks: they come after placement, which only
``make gds`` and ``make signoff`` build.

A last rehearsal on a clean clone of 187d87c, after the release records and documents, passed in 212 s
(function 210 s, assertion proof 11 s, flow 39 s, equivalence 21 s, early 47 s).
