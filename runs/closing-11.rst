closing-11: sign-off and landing checks after the note on line 0's request
==========================================================================

Commit 1874e61 changes one sentence of the interface note (section Registers, Commit and status): pix
requests line 0 at the end of the horizontal sync of the line before the first active line. Nothing
that make builds reads that file. This run checks that release 4.1's layout and checks stand as they
were at that commit and with the sign-off command now installed (version 1.6d).

Main build
----------

``make gds THREADS=8`` at 1874e61 redid no layout stage (every stage's inputs hashed as before) and
rewrote only the GDS from the same DEF (sha256 7d941a3e..., run closing-10's). The whole sign-off,
``signoff run signoff/abelia_gdc.toml`` with the kit's extra DRC rules, gave::

    PASS  slack        42 of 42 items passed, 135 s
    PASS  power        6 of 6 items passed, 678 s
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  lvs          11 of 11 items passed, 1076 s
    PASS  rtl          7 of 7 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abelia_gdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are closing-10's: setup and hold at func slow 0.167 and 0.303 ns, 43,386 placed cells,
sign-off power 20.33 mW, IR drop 0.114%, coverage 99.711% of lines and 98.327% of branches, mutants 28 of
30 and 15 of 20. The rtl check rests 267 of 25,585 points on random cycles (closing-10: 266).

``make handoff THREADS=4`` exited 0, with every view read back and the six models byte for byte those of
closing-10 (record models-3 tries the models without the assigned slews). ``make checks THREADS=8``
exited 0, every project check passing with closing-10's figures: macro list, clock trees in four
sessions, hold buffers (1,932, 2.34%), idle and workload power (2.152 mW is 7.81% of 27.562 mW),
TopMetal2, scan shift (8 chains, 2,209 shift cycles), chain balance, reset X, reset trees, footprint,
cell count (43,386), spares and the RLE rate.

Landing checks
--------------

``.ci/run`` on a clean clone of 7cd196d with an empty HOME, the machine otherwise idle: exit 0 in 320 s
(function 318, lanes 277, early 79, equivalence 65, flow 64, assertion proofs 61). The lane bench passed
at one to four lanes with the figures of record lanes-2.
