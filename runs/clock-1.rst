clock-1: clock trees with leaf clock gates
==========================================

In release 1.1, synthesis turns register enables into 668 leaf clock gates (``sg13g2_slgcp_1``, test
enable on ``scan_en``), each driving up to eight registers. They sit beside the eight gates of the RTL, the
four root gates in ``u_clock_reset`` and the commit and shadow gates of ``u_registers``. On the
integration build of 1.1 the project's clock-tree check (``make check-clock-tree``) missed the 0.6 ns skew
limit for core and pix at slow and for scan at both corners, and scan also went over 3.0 ns of insertion
at slow.

We traced every sink's clock path on that build (fill DEF and SPEF, the check's libraries and its mean
arrivals), sorted the sinks by what they sit behind, and counted the buffers on each path. A sink is
behind a leaf gate, behind an RTL gate only, ungated, or an SRAM clock pin.

Cause
-----

The tree builder had balanced the registers. At func slow the core registers spread over 0.194 ns, with
medians of 2.068 ns ungated, 2.116 ns behind an RTL gate only and 2.105 ns behind a leaf gate. The misses
came from the SRAM clock twins that the flow adds after the tree:

- The twin copies the nearest leaf buffer that drives registers. A clock gate is a sequential cell, so a
  buffer driving only gate clock pins was taken for such a leaf. Those buffers sit a gate's delay and
  more above the registers, and the twin is fed one level higher still. ``u_command_fifo.u_macro/A_CLK``
  was then 0.727 ns ahead of the core register mean, which set the core skew of 0.855 ns.
- For ``u_output_even1.u_macro/B_CLK`` the level above its leaf was the output of the root gate
  ``u_pix_gate`` itself. The size 1 gate drove a wire to the SRAM, the slew at the first buffer behind it
  reached 0.925 ns, and the 308 pix registers behind that gate arrived 0.835 ns after the other 153 on
  average::

     u_clock_reset.u_pix_gate.u_cell/CLK   sg13g2_slgcp_1   in 0.631 slew 0.052
     clkbuf_0__1378_/A                     sg13g2_buf_16    in 1.382 slew 0.925

  Net ``_1378_`` held only the gate, ``clkbuf_0__1378_`` and ``clkbuf_sram_14``.

Scan runs through both trees and took both faults, with 1.731 ns of skew and 3.403 ns of insertion at
slow.

Changes
-------

Both are in the clock tree stage.

- The twin now takes only leaves whose loads include real registers, and it is never fed from a net that
  a clock gate drives. If a leaf's own net is gate-driven, the next leaf is tried.
- Each clock gate that drives registers alone (all 668 leaf gates) is moved to the centre of its
  registers and legalized before the tree is built. Before the move the gates sat a median of 44 um and
  at most 669 um from that centre. The tree then put one buffer level behind 514 gates where it had put
  one behind 413, and it used 136 fewer clock buffers.

A run with the twin change alone gave 0.384, 0.277 and 0.434 ns of skew for core, pix and scan at slow,
against 0.402, 0.299 and 0.413 ns with both changes, and 1,368 hold buffers against 1,168. Nearly all of
the skew gain comes from the twin. We kept the move for the shorter branches behind the gates, the fewer
clock and hold buffers, and the better enable timing (see below).

Results
-------

Both columns come from the project's check on our own full runs (``make gds THREADS=4``). The before run
is commit 9c031a6 and matches the integration build's check logs to the picosecond. The after run is
clock-1, at commit 177ab80. The SRAM column gives each SRAM clock pin's mean arrival against its domain's
register mean, with a negative figure for a pin that leads.

====================  ================  ================  ==============================  ===================  ===================
Mode, corner, domain  Insertion         Skew              Earliest, latest sink           SRAM pins, before    SRAM pins, after
====================  ================  ================  ==============================  ===================  ===================
func slow core        2.386 / 2.449 ns  0.855 / 0.402 ns  SRAM, leaf / SRAM, RTL gate     -0.727 to -0.093 ns  -0.243 to -0.061 ns
func slow pix         2.907 / 1.937 ns  0.993 / 0.299 ns  SRAM, leaf / SRAM, leaf         -0.633 to -0.299 ns  -0.195 to -0.096 ns
func slow ring        1.874 / 1.970 ns  0.116 / 0.113 ns  ungated, leaf / RTL gate, leaf  no SRAM              no SRAM
func fast core        1.136 / 1.109 ns  0.403 / 0.178 ns  SRAM, leaf / SRAM, RTL gate     -0.288 to -0.013 ns  -0.104 to +0.005 ns
func fast pix         1.282 / 0.882 ns  0.463 / 0.138 ns  SRAM, leaf / SRAM, leaf         -0.284 to -0.116 ns  -0.065 to +0.001 ns
func fast ring        0.845 / 0.876 ns  0.053 / 0.045 ns  ungated, leaf / RTL gate, leaf  no SRAM              no SRAM
shift slow scan       3.403 / 2.571 ns  1.731 / 0.413 ns  SRAM, leaf / SRAM, leaf         -0.773 to +0.300 ns  -0.260 to -0.077 ns
shift fast scan       1.508 / 1.150 ns  0.737 / 0.187 ns  SRAM, leaf / SRAM, leaf         -0.305 to +0.136 ns  -0.109 to +0.007 ns
====================  ================  ================  ==============================  ===================  ===================

Each pair is before / after. "Leaf" is a register behind a leaf gate, "RTL gate" one behind an RTL gate
only. Every domain now passes with under 0.5 ns of skew at both corners. The worst SRAM clock slew at
slow is 0.066 ns, and no clock net drives more than eight loads.

The remaining core spread at slow is 0.250 ns among the registers plus the SRAM lead of up to 0.243 ns.
The latest register (``u_compositor.out_write_enable[1]``, behind ``u_compose_gate``) follows a 490 um net
with 0.279 ns of slew in the upper tree. The tree builder reported 140 ps of skew for core on placement
estimates, so we put about 0.1 ns down to routing.

==========================================  =====================  ==================
Figure                                      before                 clock-1
==========================================  =====================  ==================
clock buffers, SRAM twins included          2,904                  2,768
hold buffers (project check)                1,420 (2.13%)          1,168 (1.94%)
setup slack, func slow (sign-off)           0.777 ns               0.884 ns
setup slack, func fast                      3.411 ns               3.453 ns
setup slack, shift slow and fast            21.542, 26.146 ns      21.763, 26.219 ns
hold slack, func and shift slow             0.281 ns               0.276 ns
hold slack, func and shift fast             0.047 ns               0.057 ns
worst setup slack at a leaf gate's enable   0.685 ns               0.948 ns
sign-off electrical                         19 of 19               19 of 19
standard cells after the ECO stage          39,789                 39,459
==========================================  =====================  ==================

The slack and electrical figures come from ``signoff run ... --only slack,electrical``, each into its own
folder. Enable slack is at func slow on the check's parasitics. The worst slew at a gate's ``SCE`` pin
stayed at 0.16 ns after the move.

Delay behind a leaf gate
------------------------

This is the time from a leaf gate's ``CLK`` pin to the clock pins of its registers, at func slow on the
clock-1 layout, over all 668 gates. For each gate we take its latest register.

==============================  ===========  ===========  ===========
Branch behind the gate          gates        median       maximum
==============================  ===========  ===========  ===========
one buffer level                514          0.372 ns     0.472 ns
two buffer levels               154          0.496 ns     0.578 ns
all gates                       668          0.381 ns     0.578 ns
==============================  ===========  ===========  ===========

The 90th percentile is 0.497 ns, and at func fast the median is 0.159 ns and the maximum 0.249 ns. Most
gates drive one to three ``sg13g2_buf_4`` leaves (410 gates) or a single ``sg13g2_buf_16``, which drives
the registers or a second level of leaves (250 gates). The other 8 drive ``sg13g2_buf_8`` cells. A second
level comes where the registers are spread out: 137 of the 154 gates with two levels have registers
spanning more than 130 um (half-perimeter of their box), against 39 of the 514 with one. Before the move
the median was 0.382 ns and the maximum 0.575 ns, with 255 gates at two levels.

Tried and not kept
------------------

- A sink cluster diameter of 100 um in place of 60. It left the skew about as it was (core 0.382, pix
  0.304, scan 0.382 ns at slow) and used 556 fewer clock buffers. But core insertion rose to 2.593 ns,
  hold buffers to 1,634, and 195 gates still had two levels behind them.
- The tree builder's own root buffer choice in place of ``sg13g2_buf_16``. It put a single ``sg13g2_buf_4``
  behind most gates and a second level behind 499 of them, raising the median delay behind a gate
  to 0.446 ns. Skew rose to 0.487 ns on scan at slow, and hold buffers to 1,799.

Not checked
-----------

Only the slack and electrical groups of sign-off were run, not a whole sign-off. Equivalence was not run
again, though this work changes no logic, only cell locations and the clock and hold buffers. The typical
corner has no clock-tree check. The scan enable tree is built before the gates move, so its wires to the
gates' ``SCE`` pins now run longer. Its slew was read, and the project's scan shift check passed on the
clock-1 netlist (8 chains, 2009 shift cycles), but that check has no delays.
