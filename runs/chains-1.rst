chains-1: balanced scan chains of release 3.1
==============================================

Release 3.0's six core chains hold 1,075 to 1,089 flops, because the stitcher cut the core's order
only between shift segments (a flop whose Q feeds only the next flop's D). Release 3.1 must keep the
chains of each clock domain within one flop of each other: core chains 0 to 5, pix chain 6 and ring
chain 7. We changed the stitcher, added a project check for the balance and measured the new order's
effect on hold repair on 3.0's placement.

Chain rule
----------

The scan stitching stage now builds each domain's chains as follows.

- Shift segments are found as before, and both synchronizer modules of the RTL name their first
  register ``first_stage``. Every first stage must be followed in its segment by the flop that its Q
  feeds alone, or the stage stops with an error. The 3.0 netlist has 40 first stages, all of them so.
- Flops that share a clock net before the tree is built (the GCLK net of an inferred clock gate, or a
  root mux output) form a group. A net of more than 16 flops, such as those of the three gates that clock
  817, 675 and 285 flops, is split into tiles three bands wide, a band being one channel (45.36 um) high.
- Groups are ordered by their centre in bands that run west and east in turn, as segments were in 3.0.
  Within a group each segment starts at the one nearest to where the segment before it ended.
- The order is cut into chains of ``total / count`` flops, the first ``total mod count`` chains one flop
  longer. A cut may fall inside a shift segment, whose next flop then takes the chain's input on SCD. A
  cut that would part a first stage from its second stage moves the pair by one place, so that no chain
  ends on a first stage and no first stage feeds a flop other than its second stage.

No cut fell on a pair in this netlist, so both moves were tried on scratch copies of the stage that
forced core chain 0 to end on ``u_registers.u_commit.u_request_sync.first_stage``. With the backward
move the chain ended on the pair's second stage, and with only the forward move allowed chain 1 began
with the pair. In both cases the stage's own test after the cuts found every first stage followed by
its second stage.

The stage prints, for this netlist:

::

   SCAN 40 synchronizer first stages, each followed by its second stage
   SCAN core: 6493 flops in 760 clock groups, 1433 of 6492 hops change clock net, 163697 um from flop to flop
   SCAN pix: 482 flops in 70 clock groups, 188 of 481 hops change clock net, 15242 um from flop to flop
   SCAN ring: 915 flops in 132 clock groups, 125 of 914 hops change clock net, 22421 um from flop to flop
   SCAN core: 6 chains of 1082 to 1083 flops

In 3.0's order 3,722 of the 6,487 core hops, 269 of the 481 pix hops and 581 of the 914 ring hops
changed clock net.

Chain lengths
-------------

Both rows are traced by ``make check-scan-chains`` in the routed netlist (``fill.v``).

======================  ====================================  ====  =====  ============
Build                   Core chains 0 to 5                    Pix   Ring   Shift cycles
======================  ====================================  ====  =====  ============
3.0 (b9c0aee)           1,083 1,089 1,075 1,082 1,082 1,082   482   915    2,243
3.1 (236e065, build 2)  1,083 1,082 1,082 1,082 1,082 1,082   482   915    2,231
======================  ====================================  ====  =====  ============

The scan shift bench takes its shift count from the chain package that the tracer writes: it shifts
``2 * Longest + 65`` cycles and compares every bit that can reach scan_out. ``Longest`` is the
longest traced chain, which the bench now uses directly instead of computing it again. The shift
count therefore follows the longest chain, 1,083 flops.

::

   SCAN_SHIFT PASS 8 chains, 2231 shift cycles, 35854 changes of the functional inputs

Hold cells on 3.0's placement
-----------------------------

Each build copied 3.0's routed build folder into the branch's own build folder and ran
``make gds THREADS=4``. The stages before scan stitching kept their stamps, so global placement and
spares are those of 3.0 and the flow restarted at scan stitching. Counts come from
``make check-cell-count`` and ``make check-hold-buffers``. The hold cells were split by the pins that
they end at with a scratch script over ``fill.v``.

=========================  ========  ===========  =======  =========  =====  =====  =====  =====
Build                      Cells as  Cell area    Hold     Hold area  Scan   SRAM   Logic  Ports
                           placed    (um2)        cells    share      hops
=========================  ========  ===========  =======  =========  =====  =====  =====  =====
3.0 release, b9c0aee       43,549    894,528      1,875    2.71%      115    1,166  554    40
1, cd3fed9                 43,598    892,179      1,907    2.51%      38     -      -      -
2, 236e065                 43,310    891,235      1,624    2.21%      27     1,082  499    16
=========================  ========  ===========  =======  =========  =====  =====  =====  =====

Build 1 ordered each group's segments by place along the band, and build 2 starts each segment at the
one nearest to where the segment before it ended, which cut the flop-to-flop wire of the hops from
224 mm to 201 mm (3.0's order had 188 mm).

The "Scan hops" column counts hold cells whose chain ends at an SCD pin, including the few that also
reach an SRAM or logic input, and the other columns count the rest. Build 1's files were overwritten
by build 2 after only its scan hops had been counted.

The order does what it was meant to do on the scan hops. In 3.0, 92 hops received 112 hold cells. All
of them ran between flops on different clock nets, and none ran between flops on one leaf or under one
gate (3,253 such hops). Most went from a gated leaf to the ungated core branch (39 hops) or between two
gates (42 hops). Builds 1 and 2 have about 2,800 fewer hops that change clock net, and 38 and 27 hold
cells on scan hops.

The totals move much more than that, and in both directions. Build 1 has 32 more hold cells than 3.0
and build 2 has 251 fewer, although both orders save about the same number on scan hops. The cause is
the clock trees. The scan nets change the buffers that detailed placement adds: its result for build
2 holds 254 buffers that 3.0's lacks and lacks 267 of 3.0's, and 3,690 cells stand elsewhere after
legalization (the stitched databases are the same but for the scan nets). Clock tree synthesis starts
from these places, and its trees differ in the following ways.

- Build 2 has 2,158 leaf buffers against 2,245 in 3.0, and its core insertion at func slow is 2.241 ns
  against 2.762 ns.
- The SRAM twins move, and with the 0.1 ns SRAM hold margin the hold cells at SRAM inputs go from
  1,166 to 1,082.
- The shift-mode balance at global routing rounds each tree's lag to whole buffers of 0.18 ns. In 3.0
  it added one buffer to pix and two to ring, which left ring 13 ps ahead of core. Build 1 added one to
  each, which left ring 33 ps behind core, and the hold cells of the register block's crossings rose
  (u_registers.u_commit 283 to 381 cells). Build 2 added one to core only.

Build 2 therefore places 43,310 standard cells, 140 under the bound of 43,450. Only about 90 of the
239 cells that it saves against 3.0 come from the scan order, and the rest is the spread of the clock
trees. A later change to detailed placement or the trees can move the count by the same amount either
way.

Checks on build 2
-----------------

All of these ran on build 2's routed layout and passed. The timing groups ran with
``signoff run signoff/abelia_gdc.toml -j 4 --only slack,clocks,electrical``.

=================================================  =================================================
Check                                              Result
=================================================  =================================================
make check-scan-chains                             SCAN_CHAINS PASS 8 chains traced, 7890 flops
make check-scan-shift                              2,231 shift cycles, 3,843 flops cleared by reset
signoff --only crossings                           PASS, 8 of 8 items
signoff --only slack,clocks,electrical             PASS, setup slack 0.120 ns, hold slack 0.048 ns
make check-clock-tree (four sessions)              PASS
make check-reset-tree (func, shift)                PASS
make check-spares, check-cell-count,               PASS
check-hold-buffers
make check-footprint, check-topmetal2,             PASS
check-reset-x
make check-idle-power                              PASS, workload 26.679 mW (3.0: 27.420 mW), idle
                                                   6.97% (3.0: 7.65%)
=================================================  =================================================

The chain ends of build 2 are ordinary registers, two spare flops and, on the ring chain, the second
stage of ``u_core_reset_in_ring``. No first stage ends a chain.

The balance check
-----------------

``make check-scan-chains`` converts the final netlist to JSON as the scan shift check does. It traces
each chain back from scan_out through buffers and inverters to scan_in with the scan shift check's
tracer, and prints each chain's length, the spread of each domain and the longest chain. The domains
and their chains are set by ``SCAN_DOMAINS`` in ``checks/checks.mk``. The check fails when a chain
cannot be traced, when a scan flop lies on no traced chain, when the chains of a domain differ by
more than one flop, or when a chain ends on a synchronizer's first stage (a flop named
``first_stage``, review row Q7). ``make signoff`` runs it with the other project checks.

It was seen failing on four bad inputs.

- 3.0's release netlist (``FINAL_NETLIST`` set to the clean-clone build of b9c0aee):

  ::

     SCAN_CHAINS core: 6 chains of 1075 to 1089 flops, spread 14 (limit 1)
     SCAN_CHAINS FAIL core chains differ by 14 flops, over 1

- Build 2's netlist with one SCD pin on chain 0 tied to 0 by a scratch edit:

  ::

     SCAN_CHAINS FAIL chain 0 not traced: chain 0 is held at constant 0 after 621 flops
     SCAN_CHAINS FAIL 1083 scan flops lie on no traced chain, spare_g000_flop first

- A netlist path that does not exist: ``SCAN_CHAINS FAIL cannot read build/scratch/missing.v``.

- Build 2's netlist with the first-stage name given as that of chain 7's last flop
  (``--first-stage`` set by hand), so that the last flop counts as a first stage:

  ::

     SCAN_CHAINS FAIL chain 7 ends on u_registers.u_timing.timing_hold[78]$_DFFE_PN0P_, a synchronizer's first stage

Release layout
--------------

The release layout (commit 6759475, the layout of closing-8) keeps build 2's stitching with 3.1's
reset trees and the hold recovery of the ECO stage (record cells-3). ``make check-scan-chains`` there:
core chains 1,082 to 1,083 flops, pix 482, ring 915, longest 1,083. ``make check-scan-shift`` passed
through all 8 chains in 2,231 shift cycles. Three hold cells remain on nets that reach only scan
inputs, against 112 in 3.0.

Open
----

- The whole sign-off was not run on build 2, nor ``make check-rle-rate``, which runs the bench on the RTL
  and does not read the layout.
- README, the integration notes, the plan's "As built" and ``signoff/pending`` still describe 3.0's
  chains.
- The cell count's margin depends on the clock trees of the merged layout, not on the scan order alone.
