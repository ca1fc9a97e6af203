ci-3: landing checks of release 1.2
===================================

``.ci/run`` on a clean clone of commit 69accde with an empty HOME and the reference documents beside
it. It passed (exit 0) in 255 s. The landing checks now run three parts side by side: the sign-off
command's function checks of release 1.1, the same checks of release 1.2's patched copies followed by
the proof of the pixel processor's assertions, and the layout half.

==================================================  ==============  ==============
Step                                                ci-2 (0477987)  ci-3 (69accde)
==================================================  ==============  ==============
lock, design, bench, mutants, coverage (1.1)        214 s           222 s
the same on the patched copies (abelia_gdc-eco1)                    250 s
proof of the 1.2 assertions (make eco-hold-proof)                   4 s
flow through placement and its checks               39 s            44 s
equivalence of the placed netlist                   16 s            17 s
early sign-off                                      39 s            65 s
whole run                                           216 s           255 s
==================================================  ==============  ==============

Mutants in the 1.1 part came out at 28 of 30 and 15 of 20, with the same seven survivors as the
patched copies (record bench-eco1). Every equivalence job was EQUIVALENT. The ECO layout itself is not
built in the landing checks: it starts from the routed database, which only ``make signoff`` builds.

A last rehearsal on a clean clone of 5bc54dc, after the release records and documents, passed in 247 s
(function 223 s, function of the patched copies 240 s, assertion proof 5 s, flow 46 s, equivalence
18 s, early 69 s).
