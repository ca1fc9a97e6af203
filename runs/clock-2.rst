clock-2: SRAM clock twins after the RTL leaf gates
==================================================

Release 1.1 now has 685 leaf clock gates: the 668 that synthesis makes from register enables and 17 that
the RTL instantiates through ``clock_gate`` (memory port, layer fetchers, compositor pixel counters and read
addresses, command read pointer, waiting line numbers, ring node). With these gates every leaf feed of the
compose branch already drove eight loads, so the SRAM twin search was changed to climb one more tree level
when its feed is full. On that integration build the project's clock-tree check missed the 0.6 ns skew
limit for core at func slow (0.822 ns) and for scan at shift slow (0.822 ns).

We traced every sink's clock path on the routed layout with the check's libraries, DEF and SPEF, as in
clock-1, and counted the buffers and gates on each path.

Cause
-----

The gates were not at fault. At func slow the core registers had medians of 2.115 ns ungated, 2.125 ns
behind an RTL gate only and 2.123 ns behind a leaf gate. The misses came from the twins again, in two ways.

- Long twin wires on the upper compose tree. The twin is placed at its SRAM and fed one level above the
  nearest leaf of its branch. For the four output SRAMs on the left edge the nearest compose leaves were 241
  to 358 um away, and the nets above them sat in the middle of the core. ``clkbuf_3_1__f__1381_`` (a
  ``sg13g2_buf_4``) drove the twins of ``u_output_odd0`` and ``u_output_odd1`` over 508 and 543 um, and
  ``clkbuf_leaf_3__1381_`` the twins of ``u_output_even0`` and ``u_output_even1`` over 818 and 1139 um.
  Both stages took 0.33 ns where a tree stage takes about 0.15 ns, and the compositor registers behind
  them came last (``out_write_enable[0]`` at 2.533 ns against a register mean of 2.131 ns)::

     clkbuf_3_1__f__1381_/A    sg13g2_buf_4    1.445 ns  slew 0.102
     clkbuf_leaf_3__1381_/A    sg13g2_buf_16   1.772 ns  slew 0.242
     clkbuf_5_0__f__1381_/A    sg13g2_buf_16   2.088 ns  slew 0.190

- Twins fed two levels up. The feeds of ``u_layer_buffer1`` and ``u_layer_buffer3`` B_CLK were full, so
  their twins hung on level 3 of the compose tree and arrived at 1.711 and 1.729 ns, 0.42 and 0.40 ns
  ahead of the register mean. That set the early end of the skew.

Scan runs through both trees and took both faults.

Change
------

The twin is now fed by arrival rather than by a level count. After the tree is built we estimate the
placement parasitics and read the late arrival at slow of every buffer-driven tree net below the SRAM's
root, and the register mean of its clock. Each SRAM pin takes the net whose arrival plus one
``sg13g2_buf_4`` (0.173 ns, the median of that buffer in the tree) comes closest to 0.1 ns ahead of the
register mean (``sram_clock_lead``). Only nets with a pin within 100 um of the SRAM are taken
(``sram_clock_reach``), and the reach is doubled once when none of them gets within a buffer delay of that
aim. As before, a twin is never fed below a clock gate, and a net takes a twin only while it drives fewer
than eight loads. The climb past a full feed is gone, since any net with room and the right arrival will
do. The twins are now all ``sg13g2_buf_4``, and their feed wires on the final layout are 32 to 179 um long.

Results
-------

Both columns come from the project's check (``make -k check-clock-tree THREADS=6``). The before column is
our own full run of commit bc8e50f (``make gds THREADS=6``), which matches the integration build's check
logs to the picosecond. The after column is a full run of commit 0c3aa85. The SRAM column gives each SRAM
clock pin's mean arrival against its domain's register mean, with a negative figure for a pin that leads.

====================  ================  ================  ===================  ===================
Mode, corner, domain  Insertion         Skew              SRAM pins, before    SRAM pins, after
====================  ================  ================  ===================  ===================
func slow core        2.685 / 2.435 ns  0.822 / 0.312 ns  -0.421 to +0.199 ns  -0.144 to +0.169 ns
func slow pix         2.019 / 2.003 ns  0.273 / 0.289 ns  -0.168 to -0.121 ns  -0.194 to -0.127 ns
func slow ring        1.686 / 1.690 ns  0.093 / 0.094 ns  no SRAM              no SRAM
func fast core        1.216 / 1.135 ns  0.356 / 0.144 ns  -0.172 to +0.113 ns  -0.039 to +0.085 ns
func fast pix         0.889 / 0.885 ns  0.128 / 0.168 ns  -0.065 to -0.044 ns  -0.106 to -0.022 ns
func fast ring        0.738 / 0.740 ns  0.040 / 0.041 ns  no SRAM              no SRAM
shift slow scan       2.755 / 2.634 ns  0.822 / 0.432 ns  -0.438 to +0.182 ns  -0.163 to +0.150 ns
shift fast scan       1.224 / 1.166 ns  0.356 / 0.169 ns  -0.176 to +0.110 ns  -0.043 to +0.081 ns
====================  ================  ================  ===================  ===================

Each pair is before / after. Every domain now passes at both corners with 0.432 ns of skew or less. The
core registers alone now span 2.070 to 2.292 ns at func slow, and the latest is
``u_fetch.u_command.write_address[0]`` behind ``u_fetch_gate``. The worst SRAM clock slew at slow is
0.055 ns, and no clock net drives more than eight loads (3,483 clock nets, 2,783 clock buffers in both
runs).

==========================================  =====================  ==================
Figure                                      before                 clock-2
==========================================  =====================  ==================
hold buffers (project check)                1,698 (2.46%)          1,804 (2.61%)
setup slack, func slow (sign-off)           0.651 ns               0.612 ns
setup slack, func fast                      3.566 ns               3.519 ns
setup slack, shift slow and fast            24.716, 27.271 ns      24.518, 27.322 ns
hold slack, func and shift slow             0.255 ns               0.231 ns
hold slack, func fast and shift fast        0.055, 0.055 ns        0.046, 0.048 ns
sign-off electrical                         19 of 19               19 of 19
==========================================  =====================  ==================

The slack and electrical figures come from ``signoff run ... --only slack,electrical``, each into its own
folder. The before run reads the integration build. The worst setup path at func slow runs inside the
pixel processor in both (``u_pixel.u_planner`` to ``u_pixel.u_scout`` before, ``u_pixel.u_command`` to
``u_pixel.u_multiplier`` after) and touches no SRAM.

Delay behind a leaf gate
------------------------

This is the time from a leaf gate's ``CLK`` pin to the latest clock pin of its registers, at func slow on
the clock-2 layout, over all 685 leaf gates.

==============================  ===========  ===========  ===========
Branch behind the gate          gates        median       maximum
==============================  ===========  ===========  ===========
one buffer level                475          0.367 ns     0.482 ns
two buffer levels               206          0.501 ns     0.553 ns
three buffer levels             4            0.676 ns     0.706 ns
all gates                       685          0.376 ns     0.706 ns
==============================  ===========  ===========  ===========

The 90th percentile is 0.507 ns. The gates with three levels are the RTL gates of the memory port
(``u_address_gate``, ``u_wdata_gate``, ``u_beat_gate``) and the command fetcher's ``u_grant_gate``, which
drive 39 to 72 registers each. Over the 668 gates of synthesis alone the figures are 0.375, 0.505 and
0.553 ns. The integration build gave 0.375, 0.508 and 0.709 ns over the same 685 gates, so the change
leaves the branches behind the gates as they were.

Tried and not kept
------------------

- An aim of 0.15 ns with the reach held at 100 um. Core skew was 0.381 ns and scan 0.524 ns at slow, and
  ``u_layer_buffer2`` B_CLK took a leaf net and lagged by 0.158 ns.
- An aim of 0.1 ns with the reach doubled twice while no net came within half a buffer delay. Six twins
  then hung 241 to 335 um of wire on their feeds, three of them on one compose net. Skew was 0.367 ns for
  core and 0.451 ns for scan, but SRAM pins lagged by up to 0.204 ns.
- An aim of 0.15 ns with the reach doubled once below half a buffer delay. Skew rose to 0.400 ns for core
  and 0.559 ns for scan at slow, with the SRAM pins from 0.260 ahead to 0.140 ns behind.

Open
----

Nine core SRAM pins lag their register mean at func slow, ``u_command_fifo`` A_CLK by 0.169 ns and the
others by 0.079 ns or less, where the plan wants them up to 0.3 ns ahead. The flow's placement estimate
puts the SRAM pins about 0.06 ns earlier against the registers than the routed check does, and within
200 um of ``u_command_fifo`` A_CLK no tree net with room lies between about 0.06 and 0.24 ns ahead. Setup and hold still
pass at both corners with these pins.

In shift mode the registers behind ``u_pix_gate`` arrive about 0.2 ns after the core registers (a mean of
2.405 ns against 2.181 to 2.202 ns behind the three core root gates at slow), and they set the late end of
the scan skew. This is the tree builder's balance
between the two roots and was not changed here.

Only the slack and electrical groups of sign-off were run. Equivalence was not run again, as the change
moves no logic, only clock buffers and the hold buffers that repair adds. The typical corner has no
clock-tree check.
