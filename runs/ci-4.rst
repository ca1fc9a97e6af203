ci-4: landing checks of release 2.0
===================================

``.ci/run`` on a clean clone of commit b80a6ce with an empty HOME and the reference documents beside
it. It passed (exit 0) in 263 s. Release 1.2's ECO level is gone, so the three parts are now the sign-off
command's function checks, the proof of the pixel processor's assertions on ``rtl/``, and the layout
half. The bench runs the core at 7.52 ns.

==================================================  ==============  ==============
Step                                                ci-3 (69accde)  ci-4 (b80a6ce)
==================================================  ==============  ==============
lock, design, bench, mutants, coverage              222 s           262 s
the same on release 1.2's patched copies            250 s
proof of the pixel processor's assertions           4 s             14 s
flow through placement and its checks               44 s            51 s
equivalence of the placed netlist                   17 s            24 s
early sign-off                                      65 s            65 s
whole run                                           255 s           263 s
==================================================  ==============  ==============

Every equivalence job was EQUIVALENT and the proof passed with 30 assertions. The mutants came out at
28 of 30 and 14 of 20 (survivors in the README). The layout's read leads, trees and routing are not in
the landing checks: they come after placement, which only ``make gds`` and ``make signoff`` build.

A last rehearsal on a clean clone of bc78ce8, after the release records and documents, passed in 193 s
(function 191 s, assertion proof 10 s, flow 36 s, equivalence 18 s, early 44 s).
