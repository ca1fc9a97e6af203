Review of the release 1.2 ECO
=============================

The plan's section Release 1.2 ECO (commit 216f78e), the interface note's
Panel levels section (28b2bbc) and the RTL patch (35617fe) were reviewed by
working six cases through them: a COMMIT in the middle of an active frame
and in the last pixel clocks before a frame start, a COMMIT in standby and
standby cleared, a pix reset with PANEL_CTRL 7 in effect, a ring reset
during a timing transfer, scan shift and capture through the new flops,
and hold at the new flops and their crossing bits. The ECO method (patch
derivation and proof, placement, clock join, scan stitching, repair and the
size bounds) was read against the requirements.

For cases 1 to 4 the reviewer ran a cycle simulation of the patched units
(ring node, shadow registers, timing crossing, clock and reset control,
display controller) with its own clock gate and clock mux models, short
display timing and a core model that answers every line request: 120
COMMITs at random times, standby, a pix reset and a ring reset, checking
pulse widths, where level changes fall, and idle values. Nothing failed in
the RTL. The levels changed at edge 557 and the pins at edge 561, four
clocks later.

Seven faults were shown, all in the plan and the note (rows E1 to E7 of
the design review). Two were serious: no test of the new behaviour, and no
reset or scan-enable net named for the new flops, where a reset taken ahead
of the scan bypass would clear them during shift while equivalence, which
compares functional mode only, still passed. The plan and note were
corrected in a585232.

Not checked by the review: whether sign-off counts filler cells among the
removed cells, whether the frozen clock-tree item needs the new sinks
listed, the fanout and margins of the leaf nets that new flops join,
rerouting of neighbours, antenna repair after the ECO route, and the
released bench's checks.
