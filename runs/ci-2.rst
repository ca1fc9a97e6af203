ci-2: landing checks of release 1.1
===================================

``.ci/run`` on a clean clone of commit 0477987 with an empty HOME and the reference documents beside
it, on the 15-core machine while a whole sign-off ran beside it. It passed (exit 0) in 216 s:

=========================================  ==============  ==============
Step                                       ci-1 (5739287)  ci-2 (0477987)
=========================================  ==============  ==============
lock, design, bench, mutants, coverage     171 s           214 s
flow through placement and its checks      39 s            39 s
equivalence of the placed netlist          288 s           16 s
early sign-off                             30 s            39 s
whole run                                  358 s           216 s
=========================================  ==============  ==============

The pixel processor's equivalence job now decides in about 10 s (record equiv-3), so the half with the
sign-off command's checks is the longer one, and mutants (27 of 30 and 15 of 20) most of it.

An earlier rehearsal on 107c2e2 failed in the mutants check, as the closing attempt on that commit did
(record closing-2): with no mutant on, test=resets failed on the RTL as Yosys reads it. The layout half
passed there in 94 s.

A last rehearsal on a clean clone of cc4afb9, after the release records and documents, passed in 163 s
(function 161 s, flow 31 s, equivalence 13 s, early 34 s).
