Abelia-GDC design review
========================

The plan was reviewed before design work by working concrete cases through it:
area and pins against the floorplan, budgets across boundaries and corners,
the clock, reset and power plans, and the design's own hazards. Every row
below is a fault shown by such a case. The plan was corrected for each, and
the Abelia-GDC design plan describes the design with the fixes in.

Rows R1 to R11 come from that review. Rows C1 to C6 come from a second
reading of the plan, in which nothing was run. Each of those held for the
plan as written, and the design was built with its fix from the start.
Rows G1 to G4 come from a review of the plan's changes for release 1.1 (leaf
clock gates, the reset bypass added in layout, reset trees), which worked
the cases through the first layout of that release (run gating-1).
Rows E1 to E7 come from a review of the release 1.2 ECO (the plan's
section Release 1.2 ECO and the interface note's Panel levels), which
worked its cases through the plan and a simulation of the patched RTL
units: a COMMIT mid-frame and in standby, a pix reset with levels set, a
ring reset during a transfer, scan through the new flops, and hold at them.

Rows S1 and S2 are faults found in the plan's first budget for the 133 MHz
speed grade, before its section Speed grade 133 MHz was written. Rows V1
to V5 come from a review of that section by working six cases through
the plan, the interface note and the layout of the time (record review-2).

Rows T1 to T5 are faults found in the first draft of the ECO-ready base
for release 2.1, before its plan section was written. Rows X1 to X6 come
from a review of that section (plan commit 1d43d5c) by working six cases
through it, the interface note and the layouts of release 2.0 and the first
2.1 build (record review-3).

Rows U1 to U5 are faults found in the first draft of the release 2.2 ECO
(the plan's section Metal-only functional ECO), before the section was
written. Rows W1 to W4 come from a review of that section (plan commit
0cd778f) by working seven cases through it, the RTL and the release 2.1
layout (record review-4).

Rows Y1 to Y5 are faults found in the first draft of release 3.0, the
derivative in a smaller outline (the plan's section of that name), before
the section was written. Rows Z1 to Z8 come from a review of that section
(plan commit 9479d9e) by working eight cases through it, a scratch copy of
the RTL with the planned stream buffer and release 2.1's layout (record
review-5).

Rows P1 to P5 are faults found in the draft of release 3.1, release 3.0
closed on its own outline (the plan's section of that name), before the
section was written. Rows Q1 to Q9 come from a review of that section (plan
commit ae6efe7) by working five cases through it and release 3.0's routed
layout, hand-off views and model read-back (record review-6). The plan was
corrected for all of them (commit d7bf21e) before 3.1 was laid out; the
stitcher and chain check took Q7, the arcs reference Q9 and the slew
read-back Q5 afterwards, and the cell count of each build was taken on its
routed layout (record cells-3) rather than at the tree stage (Q4).

Rows D1 to D5 are faults found in the draft of release 4.0, eight macros in
a smaller outline (the plan's section of that name), before the section was
written.

.. Rows of the review of the release 4.0 section are added after row D5.

Rows K1 to K4 come from a review of that section (plan commit 878a4fb) by
working six cases through it, the changed RTL, the kit's views of both
macros, release 3.1's routed layout and the 4.0 trial layout through its
clock tree stage (record review-7). No case showed a timing or function
fault: the pix read of the 1,024-word macro keeps about 11 ns of slack, its
hold needs match the 512-word macro's within 4 ps, and a buffer's last read
and the first write of its next line stay at least 18 core cycles apart.

A serious fault breaks a function or a target. A minor one leaves a margin or
a statement wrong. Bench runs are named test=NAME.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A blended copy passed each span-buffer word through both macro ports
       twice (fill, read, write-back, drain), so it made one pixel a cycle,
       0.5 per lane at two lanes.
     - serious
     - The destination is written into the span buffer once and the source
       is blended into it on its way to AXI W. The full loop stays for lines
       and polygon edges.
     - test=workload: blend_rate_per_lane. test=commit: a blended copy
       with an unthrottled AXI model and the panel in standby reaches two
       pixels a cycle
   * - R2
     - 64-bit read beats went into 32-bit macro ports with no landing
       storage, so the read channel took a beat every other cycle. A
       four-layer line took 2,048 fetch cycles, and fetch plus compose
       (3,148) overran the 3,084-cycle panel line.
     - serious
     - Two landing FIFOs of 4 beats x 64 bits, bursts of at most 8 beats,
       destinations alternated so two macros drain at once, and the
       compositor trails the fetch.
     - test=workload: no underflow line with four full-size layers and
       drawing at full rate, fetch cycles per line printed
   * - R3
     - The standby receiver and the frame-start logic sat behind the pix
       root gate, which is closed in standby, so clearing standby was never
       seen.
     - serious
     - An ungated pix branch holds the reset and standby synchronizers and
       the gate-enable register. Leaving standby starts line 0 at once, and
       entering it waits for the end of the frame.
     - test=standby: standby left at random pix phases and entered
       mid-frame, the next frame checked from its first line
   * - R4
     - Wake and commit crossed in separate synchronizers. When wake landed
       first, the fetcher saw the old tail, reported idle, and the gates
       closed before the new tail arrived, so the list never started.
     - serious
     - No separate wake. The gates stay open while a commit is pending, for
       two cycles after it lands, and while head differs from tail.
     - test=commit: a new tail committed into an idle, gated core at every
       ring-to-core phase, and the list must start
   * - R5
     - A wake controller clocked early beside the root gates was 0.75 to
       0.93 ns ahead of the other core sinks, over the 0.6 ns skew limit.
     - serious
     - The wake controller is an ordinary balanced sink, and its enable is
       timed as a clock-gating check with over 5 ns available.
     - skew measurement over every core sink, and gating checks in the
       sign-off timing
   * - R6
     - A ring reset in the copy cycle cleared shadow flops inside the core's
       capture window, and the partner-in-reset flag came a cycle or two
       late. Core loaded a mix of old and reset bits, or a faked request
       copied reset values.
     - serious
     - The sending half of every crossing is cleared by the receiver's
       reset, never by the sender's own.
     - test=reset_commit (commit and status) and test=reset_lines (line
       request, buffer filled and released): each reset in each cycle of the
       handshake, old or new values and never a mix. test=resets: each reset
       alone in mid-traffic
   * - R7
     - Frames were marked only by valid and a word count. After a ring
       reset the node could take a data word as a header and stay two words
       off, writing registers from data.
     - serious
     - At least one idle cycle between frames, the first word after an idle
       cycle is the header, the node acts on nothing after reset until it
       sees an idle cycle, and a short frame is forwarded and ignored.
     - test=ring: back-to-back frames across a ring reset, and a header in
       each of the first three cycles after release
   * - R8
     - Busy made a round trip to core as a snapshot and landed after the
       data word of a read right behind a commit, so busy read 0. A snapshot
       taken before a flag clear set the flag again.
     - serious
     - A ring-side pending bit is set on commit and cleared only by the
       snapshot that carries its acknowledge. Flag events cross as set-only
       toggles, and flags are cleared in the ring domain.
     - test=commit: STATUS read in the ring frame right behind the COMMIT's
       frame, and a flag cleared while a snapshot is in flight
   * - R9
     - An 80 um gap with a 40 um halo on each macro left no placement row,
       so the macro registers, hold cells and ties went to the spine, and
       DOUT wires up to 723 um (125 fF) broke the macro's 64 fF limit.
     - serious
     - 100 um channels: a 10 um halo at each macro and 80 um (21 rows) of
       cells for each macro's registers.
     - floorplan check in CI (rows in every channel, each macro's registers
       in its channel), and the electrical checks at placement and sign-off
   * - R10
     - The kit's fast macro view is at -55 C, while the cells' fast view is
       at -40 C.
     - minor
     - The pairing is stated, fast-corner macro figures are marked as
       estimates, and hold at macro pins is repaired with 0.1 ns of margin.
     - corner table of the Abelia-GDC design plan, macro hold margin in the
       flow settings, and hold at the fast corner in sign-off
   * - R11
     - With 6.62 ns clock to DOUT at 0.19 ns clock slew, 5% OCV, register
       setup and uncertainty, 1.0 ns is left for the DOUT wire, not the
       1.1 ns planned.
     - minor
     - The budget is restated, and clock slew at the macro clock pins is
       held at 0.2 ns or less.
     - worst DOUT path in the placed timing report, and the clock slew
       measurement at macro clock pins
   * - C1
     - The fetch gate could close while the pixel processor was in setup
       (list read, nothing outstanding on AXI, panel in standby), so its
       later write request hung. The draw gate could close before the last
       commands reached the FIFO.
     - serious
     - The fetch gate is held open while the pixel processor is busy or has
       AXI outstanding. The draw gate is held open while a command fetch is
       outstanding or the command FIFO is not empty.
     - test=standby: a list ending in a polygon with the panel in standby,
       busy falls. test=draw: a command that straddles the tail, with the
       panel in standby
   * - C2
     - A commit in mid-frame changed layer settings in core at once. The
       compositor could wait for a layer whose fetcher never started, which
       stopped the display, or one frame could show old and new base
       addresses.
     - serious
     - An active layer set in core is loaded from the committed copy at
       frame start, before line 0 is fetched. Only the list tail takes
       effect on commit.
     - test=standby: layers committed in mid-frame, in the vertical sync,
       in the back porch and after the line-0 request, each frame checked
       against one layer set. test=reset_commit: layer enables and bases
       committed under ring resets
   * - C3
     - A core reset alone lost what ring and pix waited on. The pending bit
       was never cleared, so busy stayed 1, and a lost line request left pix
       waiting for a buffer.
     - serious
     - The core reset is brought into the ring domain, where it clears the
       pending bit and sets the core-reset flag. Line requests and buffer
       ownership restart at the next frame start on both sides.
     - test=resets: core reset in mid-traffic with a commit landing as it
       ends, busy falls, flag 6 is set, and the next frame is whole.
       test=reset_commit: core reset in each cycle around a commit.
       test=reset_lines: core reset with a line in flight, next frame
       whole, and core resets released 6 and 8 pix edges before a frame
       start, the first frame black and the second shown
   * - C4
     - New display timing could not reach pix in standby, because its
       receiver sat behind the closed gate, so the first frame after standby
       used the old timing.
     - serious
     - The timing receiver is in the ungated pix branch, and the first frame
       starts only after a pending timing transfer has been applied.
     - test=standby: new timing committed in standby and standby cleared at
       once, the first frame checked against the new timing
   * - C5
     - An asynchronous reset of the sender cleared shadow registers inside
       the capture window of the holding register, so core could take a mix
       of old and zero bits.
     - serious
     - Registers that feed a holding register or a toggle are cleared
       synchronously to their own clock, two cycles after the domain reset.
       The minimum reset length of 200 ns includes the extra cycles. This is
       built for every sender: the ring's commit and timing transfers, the
       line registers of the core sequencer and compositor, and the pix
       timing counters, pair state and fill receivers. A status snapshot
       sender loads its hold one cycle before the request and sends nothing
       while its own domain is in reset, and the ring shows the reset state
       of core or pix while it sees that reset, so no snapshot is torn.
     - test=reset_commit: each reset at 200 ns in each core cycle around
       the commit, and a ring reset in each ring cycle of it. test=resets:
       each reset from a random start state. test=reset_lines: core and pix
       resets in each core cycle around a line start and around the end of
       an active part. test=reset_status: STATUS and LIST_HEAD read in every
       ring cycle around core and pix resets, against the status table of
       the interface's Resets section
   * - C6
     - Two core events in consecutive cycles flipped an event toggle twice,
       so ring saw no change and the flag was never set.
     - serious
     - A sticky bit per event in the sender, and the toggle flips only after
       the previous flip was acknowledged. Events in between merge.
     - test=errors: two error responses in consecutive cycles, on R and
       on B, each flag set. test=commit: flag clears raced against their
       events
   * - G1
     - With 668 leaf gates, skew at slow broke the 0.6 ns limit in core
       (0.855 ns), pix (0.993 ns) and shift (1.731 ns, insertion 3.40 ns).
       The plan said the tree balances gated and ungated branches, but the
       registers were balanced and the SRAM clock pins were not: their twin
       leaf buffers were copied from buffers that drive only gates, and one
       was fed from the pix root gate's output.
     - serious
     - Each SRAM twin copies a leaf that drives registers and is never fed
       from a net that a clock gate drives. Each leaf gate is moved to the
       centre of its registers before the tree is built.
     - run clock-1: skew 0.402, 0.299, 0.113 and 0.413 ns at slow, every
       domain and mode passes the clock-tree check; the closing run
   * - G2
     - The plan said that a reset acts with every gate closed. The
       synchronous clears behind the root gates (core_clear, pix_clear, the
       ring's clear) need clock edges, and 135 leaf gates read the reset
       in their enables.
     - minor
     - The plan states that each root gate is held open while its domain is
       in reset, as the wake controller and the standby control do, that a
       synchronous clear opens its leaf gate, and that the 135 gates are
       held open by the reset.
     - test=resets, test=reset_commit, test=reset_lines; the reset X check
       on the closing run's netlist
   * - G3
     - Run gating-1, whose figures the plan quotes, had no record, so its
       clock-tree failure was written down nowhere, and the banks left
       ungated were not given.
     - minor
     - Record runs/gating-1.rst with its failures, and the ungated banks
       and their bits in the section Size as built.
     - runs/gating-1.rst
   * - G4
     - The plan said synthesis is given the measured tree behind a gate,
       which the synthesis script did not do, and the synthesis notes and
       the idle-power record still blamed the register policy for the few
       inferred gates of release 1.0.
     - minor
     - The synthesis script gives the tree behind a leaf gate as 381 ps,
       the median of clock-1, and both notes were corrected.
     - the closing run's synthesis (668 gates)
   * - E1
     - The ECO had no test of the new behaviour. Equivalence proves the
       gates equal to the patched RTL, not the RTL to the interface note,
       and the released bench neither models PANEL_CTRL nor would see an
       XOR removed.
     - serious
     - A bench and model patch for release 1.2 checks each level bit at
       the pins, a mid-frame COMMIT taking effect at the frame start with
       no short pulse, idle levels in standby and after a pix reset, the
       read-back and the ID. Mutants and coverage run on the patched copy.
     - the patched bench in sign-off of abelia_gdc-eco1 (bench, mutants,
       coverage) in the landing checks (ci-3) and in closing-3
   * - E2
     - The plan gave no reset or scan-enable net for the new flops. A
       RESET_B taken from the synchronizer's output ahead of the scan
       bypass would clear the new flops during shift and break chains 6
       and 7, and equivalence, which compares functional mode only, would
       still pass.
     - serious
     - RESET_B goes on a leaf of the placed reset tree below the bypass
       next to a neighbour of the same bank, SCE on a leaf of the scan_en
       tree, and the project's scan-shift and reset checks run on the
       ECO's netlist.
     - the scan-shift, reset X and reset-tree checks of abelia_gdc-eco1 in
       closing-3
   * - E3
     - The plan gave every new flop its own domain's reset. The holding
       bits must take the pix reset seen in ring: with the ring reset, a
       ring reset during a transfer would clear them before pix takes them,
       and pix would apply the new timing with levels 0.
     - minor
     - The plan names the reset of each set: shadow bits none (synchronous
       clear), holding bits the pix reset seen in ring, pix copy and level
       bits the pix reset.
     - sign-off's equiv check of abelia_gdc-eco1 (resets compared) in
       closing-3
   * - E4
     - An ungated pix leaf was allowed for the pix copy bits, which also
       fits a leaf below the pix root gate. In standby that gate is
       closed, so a COMMIT would load the timing but miss the levels, and
       the first frame after standby would start with the old levels.
     - minor
     - The pix copy bits are clocked below their bank's gate on the
       ungated pix branch.
     - sign-off's equiv check of abelia_gdc-eco1 (clock gates proved as
       enables) in closing-3; the patched bench's standby check
   * - E5
     - The plan counted 12 new registers, but the frame-start timing copy
       also widens by three bits.
     - minor
     - Nothing reads those bits and synthesis removes them; the patched
       copy's netlist has exactly 12 new registers, as the plan now says.
     - make eco-synth (31,589 cells, 12 new registers)
   * - E6
     - The interface note said only that a COMMIT takes effect at the next
       frame start, but the transfer passes a synchronizer, so a COMMIT
       100 to 150 ns before a frame start applies a frame later, and a
       test could not tell which outcome is right.
     - minor
     - The note gives the window in pix clock edges after the ring edge
       that sends the transfer: old levels up to edge 7, new from edge 9,
       edge 8 either way.
     - the interface note's Panel levels section
   * - E7
     - The plan and the note said the pins change three pix clocks after
       the levels, which is four (three delay stages and the output
       register).
     - minor
     - Both say four.
     - the patched bench's check of the change at the frame start
   * - S1
     - The SRAM read budget for 7.52 ns was taken at the best measured
       clock slew and DOUT load. At the 0.2 ns slew and 64 fF that the 1.0
       plan allowed, clock to DOUT is 7.08 ns derated and the read needs
       7.66 ns before the derate on the clock branches, over the period.
     - serious
     - The budget is taken at the slew and load that the layout holds:
       at most 0.1 ns of clock slew at the six core read pins, one capture
       flop under each DOUT pin with no repair buffer, and a designed lead
       of 0.2 to 0.3 ns of each pin over its own capture flops.
     - the project's clock check (lead and slew per read pin at func slow,
       one load per DOUT bit) and record clock-3; the closing run
   * - S2
     - A read pin that leads at the early end of the core tree would pass
       the 0.6 ns scan skew in shift, where scan skew was 0.54 ns and the
       registers behind the pix gate came about 0.2 ns after the core
       registers.
     - serious
     - The shift clock is balanced before the lead is set: after global
       routing, a tree whose shift register mean is early gets buffers on
       its scan_clk branch at its root mux, which func does not see.
     - the project's clock check (scan skew at shift slow, SRAM pins in)
       and record clock-3; the closing run
   * - V1
     - The read lead was bounded on the mean of the capture flops, but the
       budget holds for each bit: a port with a 0.20 ns mean lead and one
       flop 0.09 ns earlier than the mean passes and misses setup.
       ``u_layer_buffer2`` had 0.209 ns mean and 0.173 ns earliest.
     - minor
     - The clock check also bounds the lead over the earliest capture flop
       at 0.11 ns, the budget's need.
     - the clock check at func slow, seen failing with a tighter bound
       (runs/checks_failing_inputs.rst)
   * - V2
     - The plan said the lead improves the read ports' input hold at fast
       by 0.2 to 0.3 ns. At fast the lead is 0.08 to 0.11 ns, it is taken
       against the capture flops and not the address flops, and hold
       repair comes after it, so the read ports end at 0.145 to 0.193 ns
       like the others.
     - minor
     - The plan says so.
     - the func fast timing run (review-2)
   * - V3
     - The rule that write ports and pix read ports stay at their register
       mean had no bound and did not hold: ``u_layer_buffer1`` A_CLK was
       0.187 ns late and the pix read pins up to 0.261 ns early, and these
       pins set both ends of the 0.440 ns scan skew.
     - minor
     - The clock check bounds every SRAM pin other than the core read
       ports at 0.3 ns from its register mean, and the plan derives the
       scan skew from the register spread and the pin offsets, with the
       skew itself bounded by the check.
     - the clock check at func and shift slow, seen failing with a tighter
       bound
   * - V4
     - The plan's rules for RTL changes left out the reset rule of the
       crossings: a new stage ahead of a holding register or toggle written
       with its domain's asynchronous reset would let a reset change the
       toggle's input while the other side runs, and neither the timer nor
       the equivalence check would see it.
     - serious
     - The plan's rules say that such a register takes the synchronous
       clear of its neighbours, and that at most two stages may be added
       ahead of ``head_differs``. No RTL change of release 2.0 touches a
       crossing's sender, holding register or toggle.
     - the locked bench's reset runs (test=reset_lines, test=reset_status)
       on the release RTL, and the plan's list of changes
   * - V5
     - 117.5 MHz figures were left in the plan (clock table, enable and
       wake budgets, the read rule, reset steps in core) and in the
       interface note's port table.
     - minor
     - Both give the 7.52 ns figures, with the 8.51 ns ones beside them
       where they still describe the earlier releases.
     - none, documents only
   * - T1
     - Spare flops on the ungated core clock, each with a leaf buffer of
       its own (about 14 uW each at typical), would take the idle share
       from 7.1% to 11 to 13%, over the 12% limit, which leaves 1.47 mW
       for anything added.
     - serious
     - Each spare flop is a sink of the branch that clocks its neighbours,
       behind the unit's root gate in core, with no leaf buffer of its
       own, and the spares' share of idle and workload power is reported.
     - the idle power check of the closing run with the spares' own figure
   * - T2
     - Keeping every later stage off the spares would stop the tree builder
       on a dont_touch flop and leave its scan hops without hold repair,
       where shift fast hold is 0.050 ns.
     - serious
     - Logic spares and their ties are fixed and dont_touch; the spare
       flops are neither, so the tree builder takes them and hold repair
       may buffer their hops.
     - the clock check sessions and shift fast hold of the closing run
   * - T3
     - A group has 24 tied inputs. One tie cell breaks the kit's fanout
       limit of 8, and the flow's tie stage would give each pin a tie of
       its own, about 2,400 more cells and over the 43,450 bound. RESET_B
       tied low would hold the flop in reset and break its chain.
     - serious
     - Three ties a group of at most eight loads each, made by the spare
       stage after the tie stage, and RESET_B on the domain's reset tree.
     - the sign-off's fanout check and the project's cell-count and spare
       checks of the closing run
   * - T4
     - The landing equivalence cut stopped on any placed cell that is not
       a buffer, inverter, delay cell, tie or scan bypass, so every landing
       would fail on the first spare.
     - serious
     - Spares carry the prefix ``spare_``. The cut drops a spare only where
       its inputs are spare ties, scan, clock or reset tree and its outputs
       are open or feed scan inputs, and fails on any other connection.
     - CI's equivalence step on the spare base, and seven failing inputs
       including a spare output wired into logic
       (runs/checks_failing_inputs.rst)
   * - T5
     - A metal-only fix adds no cell, so a new register's reset load, hold
       delay beyond a buffer and a diode for a rerouted net must already be
       in the base. Release 1.2's ECO needed reset loads, scan_en buffers
       and ties that it had not planned.
     - serious
     - Each spare flop's RESET_B is a load of its domain's reset tree, and
       each group holds a delay cell and an antenna diode.
     - the cell-count and spare checks and the spare inventory of the
       closing run
   * - X1
     - A fix that adds a pix register behind a new ring shadow bit needs
       three spare flops of three kinds: a ring shadow bit with a
       synchronous clear and no reset, a ring holding bit cleared by
       ``pix_reset_in_ring_n``, and a receiver on the ungated pix branch,
       since a COMMIT in standby reaches pix. The plan gave one flop a
       group on its own domain's reset, every tie low, and ungated pix
       spares only by chance.
     - serious
     - One tie of each group is a tiehi, so that a fix can hold a spare
       flop's RESET_B inactive by metal. A spare flop sits beside the first
       stage of every synchronizer, on that stage's clock and reset nets,
       so each crossing receiver has one on its own branch and reset. The
       plan lets a fix move a spare flop's RESET_B to the tiehi or to
       another reset net in reach, and the fix's configuration names a new
       holding register in its crossing entry.
     - the spare check of the closing run (a tiehi in every group, a
       spare flop on the clock and reset nets of every synchronizer); no
       trial fix was built
   * - X2
     - The claim that every register has a group within 150 um did not
       hold on a grid with about 115 groups: the macro input and output
       registers in the channels lay up to 525 um away. The plan also put
       150 um of wire at about 1.3 ns; it is about 4 ps of RC, and a spare
       nand2_1 drives it in 0.20 to 0.28 ns at slow.
     - minor
     - The grid has points in the channels and the south band, 139 groups
       as built, and the delay figure is corrected. The spare check bounds
       the distance from every register to each kind at 160 um.
     - the spare check of the closing run, seen failing on a bad input
   * - X3
     - One sg13g2_dlygate4sd3_1 gives 0.245 to 0.256 ns at fast after the
       early derate, short of a 0.3 ns hold miss, and release 2.0 used two
       or three delay cells in series on 397 of its 526 delay chains.
     - minor
     - The plan states what a group mends at fast: the delay cell and the
       buffer give 0.30 to 0.33 ns, and a larger miss takes the delay cells
       of the next group too. A second delay cell a group would need a
       fourth tie and take the cell count within about 30 cells of its
       bound, so we do not add it.
     - the fast Liberty figures of review-3; no trial fix was
       timed
   * - X4
     - A spare used as a synchronizer's first stage would keep driving its
       chain neighbour's scan input, a structure no synchronizer of the
       design has.
     - minor
     - The plan states that a fix which builds a synchronizer stage from a
       spare flop takes that flop out of its chain by metal (its SCD source
       then drives the next SCD), so the first stage drives only the second.
     - none; no such fix was built
   * - X5
     - The plan said leaf nets carry most of the clock wire. Nets above the
       leaf carry 67 to 68% of it, so the rule changes the read leads by up
       to 0.020 ns, which the global-route estimate does not see, and the
       tuner left a lead alone within 0.015 ns of the band's edge.
       ``u_layer_buffer2`` ended at 0.209 ns on the first 2.1 layout.
     - minor
     - The plan gives the rule's share. The twins are tuned once more on
       the final global routes, aimed at 0.24 ns and left alone only
       within 0.025 ns of that aim, and the eco stage bounds the leads on
       the routed extraction.
     - the eco stage's lead check and the clock check at func slow on the
       routed parasitics in the closing run
   * - X6
     - The kit's decap cells are CORE SPACER like the fill cells, so the
       usual ECO round (remove fill, route, fill again) would delete all
       of them.
     - minor
     - The plan states that a fix routes on the filled database and never
       removes or places fill or decap, which the fix's frozen base layers
       would show.
     - none; no fix was built
   * - U1
     - Rewiring the reset of every spare flop that 2.1 moved after the tree
       (78) onto a net of the registers on its new leaf would overload full
       reset leaves (eight loads each, the kit's fanout) and lengthen short
       wires. Only the flops moved beside a far register carry the long
       reset wires behind the core tree's 1.84 ns and 0.86 ns.
     - serious
     - Only those flops are rewired (twelve on the release layout), onto a
       leaf with a free load, a leaf freed by moving registers behind a
       spare buffer, or a spare buffer fed one level above the leaves. The
       nets are listed in record resets-2 before the ECO.
     - the reset-tree check and the sign-off's electrical check at the ECO
       level
   * - U2
     - The frozen clock_tree item compares the tree's cells, places and
       sinks, not its wires, and the router moves neighbours and clock
       trunks when it reroutes. In 2.1's own layout steps a rerouted branch
       moved a read-port lead from 0.224 to 0.175 ns, which no metal change
       can mend.
     - serious
     - Every net that the ECO does not change keeps its wires, and only the
       changed nets are routed and spliced in. The ECO level compares every
       clock net's wires with 2.1's and measures the six leads again.
     - the clock wire check and the clock check at the ECO level
   * - U3
     - A 4,096-pixel run holds its word for 4,096 core cycles with one lane,
       more than a panel line (3,491 cycles), so any stream word that waits
       in a landing FIFO that a shown layer shares can make a line late.
     - minor
     - Stream reads are as short as the stream's holding registers (one
       beat), and the RLE rate at short runs, which falls, is stated.
     - the bench's RLE runs and rate table (record bench-4)
   * - U4
     - Release 2.1 passes runs up to about 180 pixels, so a test of shorter
       runs cannot show the fault.
     - minor
     - The tests of runs of 200 pixels and longer must fail on 2.1's RTL.
     - record bench-4
   * - U5
     - Each group's three ties already drive 24 inputs; the landing cut and
       the spare check reject any spare wired into logic; a 0.05 ns hold
       bar on ECO paths lay above the base's own 0.051 ns; a fix that issues
       stream reads only when the stream is empty may leave a control
       mutant uncaught.
     - minor
     - A constant for the fix takes a tie load freed by the spares it uses;
       the ECO level's cut and spare check accept exactly the spares of the
       table; the hold bar is 0.03 ns by the sign-off's timing; a survivor
       new at the ECO level gets a test or its reason.
     - the ECO level's spare check and sign-off, record bench-4
   * - W1
     - The RTL patch sets the ID to 0x47440003, but the reference model
       still gave 0x47440002, so test=ring and test=resets fail on the
       patched copy.
     - serious
     - The bench patch sets the model's ID, and the interface note gives
       the new ID.
     - record bench-4
   * - W2
     - The plan named reset rows that the table did not hold yet. On the
       base, two spare flops share a core leaf with 1,778 um of wire and a
       slew of 0.858 ns, and six compositor registers on the same net see
       0.841 ns.
     - serious
     - The rows were written (record resets-2) and the compositor registers
       are measured again on the ECO's routes.
     - the reset-tree check at the ECO level
   * - W3
     - Two nets whose loads change already use Metal5 and Via4
       (``u_pixel.u_planner._0535_`` and ``_0938_``), so rerouting them on
       Metal1 to Metal4 alone would still change both masks.
     - minor
     - A net that only loses pins keeps its wires less the branches to
       them. Via4 and Metal5 still change: ``_0938_`` loses 47 um of
       Metal5 that led only to its lost pin, ``_0535_`` is routed again
       below Metal5, and the spare flops' old reset wires, mostly on Metal5,
       are removed. The frozen layers are TopVia1 and TopMetal1, and the
       mask list names Via4 and Metal5 among the changed masks.
     - the ECO stage's wire table (record eco-3) and the mask comparison
       at the ECO level
   * - W4
     - The plan did not say that the held clock nets keep their double
       spacing in the separate routing session, and 53 double-spaced clock
       nets lie near the new wires.
     - minor
     - The routing session draws the clock rule's extra spacing as
       obstructions around every held clock wire, and the ECO level
       compares every clock net's wires with 2.1's.
     - record eco-3 and the clock wire check at the ECO level
   * - Y1
     - A stream buffer that issues reads on free entries alone lets three
       outstanding 8-word bursts into an empty 16-word buffer, and 8 words
       then wait in landing FIFO 1 for a whole 4,096-pixel run, so layers 1
       and 3 underflow as in 2.1.
     - serious
     - A stream read goes out only while the words asked for and not yet
       decoded, its own burst included, fit the 14 entries and the two
       holding registers.
     - the locked bench's draws beside four layers (test=errors) and the
       assertion proof of the pixel processor
   * - Y2
     - A register stage between the landing FIFO and the decoder lengthens
       every round trip, and one-pixel runs fall under 98% of 2.1's rate.
     - serious
     - The buffer passes a word to the decoder in the cycle it arrives when
       it is empty.
     - the RLE rate check (make check-rle-rate)
   * - Y3
     - A buffer of 16 x 32-bit scan flops with its read multiplexer ends
       near 899,300 um2, over the area bound of 895,800 um2.
     - serious
     - Entries hold the 28 bits that the decoder reads, the two holding
       registers count among the 16 words, and the plan sums the cost
       against the bounds.
     - the cell-count check and the sign-off's area goal
   * - Y4
     - The outline of at most 3,500,000 um2 starts at 66% utilization,
       against 53% in the settings and a floorplan check that fails above
       the setting plus 7 points.
     - serious
     - 66% is the chip owner's figure for 3.0 and replaces 53% in the
       settings and the check; the die-area limit still holds.
     - the floorplan check and the die-area goal
   * - Y5
     - The rate figures cannot be sign-off bench runs (twelve already), a
       channel holds about 11,500 um2, not 7,000, and 3.0 reads 64 bytes
       ahead under 2.2's ID.
     - minor
     - A project check bounds the rates, the channels are sized from 11,500
       um2, and the interface note states 64 bytes for every release.
     - the RLE rate check, the floorplan trials (record outline-1), the
       interface note
   * - Z1
     - The buffer's cost was counted as 624 cells. A trial synthesis adds
       1,049 (no mux4 in the mapping, 56 clock gates, 113 buffers), and
       layout adds about 0.7 cells to each no-reset flop, so 3.0 would
       place about 43,800 cells against 43,450.
     - serious
     - The plan counts from the trial synthesis and a layout trial; setup
       repair at global routing is brought back to 2.1's; the spare strips
       grow to the rule's reach (about 74 groups).
     - the cell-count check
   * - Z2
     - The spare count of 105 covered the spine and the channels and left
       out the bands, where a register of the timing generator would lie
       326 um from a group.
     - serious
     - Groups over the bands are placed where registers lie and counted.
     - the spare check
   * - Z3
     - The floorplan check wants a gap of at least 100 um below each macro,
       and 10 channel rows give 59.95 um.
     - minor
     - The check derives the gap from the channel rows and the halos.
     - the floorplan check in make ci
   * - Z4
     - The spine needs about 70% placement density, the flow places at
       0.62, and about 95,000 um2 of spine logic would spill into the
       channels and bands.
     - minor
     - The placement density is set from the spine's share.
     - the floorplan trials (record outline-1)
   * - Z5
     - Nothing keeps a spare flop from being the latest or worst-slew pin
       of a reset tree (in 2.1 the ring tree's latest was spare_g006_flop),
       and only the core tree was bounded.
     - serious
     - The reset check bounds latest arrival (1.5 ns) and slew (0.5 ns) in
       every domain and fails on a spare flop latest or worst; the flow
       keeps spare flops off those pins.
     - the reset-tree check
   * - Z6
     - 3.0 keeps ID 0x47440003 and reads 64 bytes ahead where 2.2's note
       stated 8, so software written to 2.2's note can meet a decode error
       at the end of a mapped region.
     - minor
     - The integration notes give the 64 bytes as a difference of 3.0 from
       2.2, and the interface note states 64 bytes for every release.
     - the integration notes, section Release 3.0
   * - Z7
     - Figures: one-pixel rate with a register stage 0.455, not 0.448; a
       spare group 212.28 um2, not 221; the die 3,489,349 um2.
     - minor
     - Corrected in the plan.
     - record review-5
   * - Z8
     - The plan's draft rows were named V1 to V5, which this table already
       uses for the speed-grade review.
     - minor
     - They are rows Y1 to Y5 here.
     - this table
   * - P1
     - The timing model and the block are timed on one netlist, SPEF and
       corner at zero port slew, so 3.0's 11 to 12 ps misses (ring_in_data[15]
       hold 0.7902 against 0.8016 ns at func slow, core_rst_n hold 1.6860
       against 1.6976 ns at shift slow) come from the two calculations, and a
       new root place or a relayout could bring them under 10 ps by chance
       while the model stays wrong.
     - serious
     - The sessions that write and read back the models are traced against
       each other, the fix is shown on 3.0's layout (its six models written
       again pass the unchanged check) before 3.1 is laid out, a layout
       change counts as no model fix, and the read-back also runs at 0.2 ns
       port slew.
     - the model read-back on 3.0's and 3.1's layouts
   * - P2
     - The reset tree rules described 3.0 as built. The root buffer already
       stands at the bypass output, the 0.25 and 0.35 ns stages are build 9's,
       and a buffer beside the bypass with a root at the load centre rebuilds
       build 9's six stages (1.571 ns routed).
     - serious
     - The core synchronizer and bypass are placed at the centre of the
       loads, the bypass is one size up, the buffer beside it is the root,
       the levels are named by what they drive, the stage sum is listed at
       most 1.35 ns before the build, and removal at fast is reported per
       domain.
     - the reset-tree check and the sign-off's recovery and removal checks
   * - P3
     - A corrected cell bound of 43,900 would relax a bound that 3.0 missed
       after three attempts, and its sum of 43,180 + 1,350 - 646 left out
       about 350 cells that those attempts recovered, took 1,350 from no
       measurement and counted 646 fewer spare cells where record cells-2
       counts 294.
     - serious
     - The bound stays 43,450, 3.0's miss stays listed, and 3.1 reports its
       count against 43,450 and 43,549, with a chain order chosen to save
       hold cells as a further attempt.
     - the cell-count check
   * - P4
     - 3.0 leaves 1,272 um2 of area (about 98 hold buffers), less than one
       build's swing (builds 4 and 5 differed by 434 hold and repair cells,
       builds 1, 2 and 6 were over the bound), before 3.1 adds scan hops and
       reset buffers.
     - serious
     - The plan budgets 3.1's added cells in cells and um2 before the build,
       and the chain order's saving is measured on 3.0's placement first.
     - the sign-off's area goal and the cell-count check
   * - P5
     - An abstract equal to 3.0's cannot keep 3.0's antenna figures after a
       new route (2.1's relayout in 1.2's footprint changed them on 238 of
       346 pins).
     - serious
     - The abstract keeps 3.0's footprint, positions and outline included,
       with new antenna figures, and the integration notes say so.
     - the footprint check against 3.0's abstract and the integration notes
   * - Q1
     - The reset stage table starts from build 9, but the planned tree has
       the shape of 3.0's release tree (root, 8, 58 and 421 buffers), whose
       latest path takes 0.254, 0.238, 0.404, 0.368 and 0.238 ns (1.504).
       3.0's synchronizer stands 1,400 um south of core_rst_n, not near it,
       and 340 um south of the clear pins' centre. From these stages with
       the plan's bypass and root the sum is about 1.38 to 1.43 ns, not 1.21.
     - serious
     - The table takes 3.0's release tree as its base, and the stage sum of
       at most 1.35 ns comes from a trial of the tree on 3.0's placement
       with the synchronizer at the centre of its loads.
     - the reset-tree check on the trial and on 3.1's layout
   * - Q2
     - 460 tree buffers against 488 need leaves fuller than 3.0's 7.23 flops,
       while the plan shortens the leaf drivers' groups and leaves a quarter
       of places empty. With a quarter empty at each level, 3,043 pins need
       about 507 leaves, 85 leaf drivers and a fifth level.
     - serious
     - The tree is budgeted at 488 buffers or more, or from the trial of Q1,
       and keeps four levels by filling the leaves within each channel.
     - the cell-count check and the trial of Q1
   * - Q3
     - 112 hold buffers reach only scan inputs in 3.0, not 129, and 110 of
       them are buf_1, so 100 fewer save about 730 um2, not 1,630.
     - minor
     - The row counts at most 112 cells and 831 um2, and the expected area is
       about 893,700 um2.
     - the chain order trial on 3.0's placement and the cell-count check
   * - Q4
     - The count is measured at placement, but the swing comes from hold
       repair after it (1,440 buffers at the clock tree stage and 409 at
       global routing in build 5).
     - minor
     - The count is measured after the clock tree stage's repair and at
       global routing.
     - the cell-count check on each trial
   * - Q5
     - The read-back at 0.2 ns rests on a setup or hold time stored as one
       number, but 3.0's arcs are tables over both transitions, and the same
       11.4 ps miss of ring_in_data[15] stands at 0 to 0.3 ns data slew and
       with 0.2 ns at ring_clk, so the run neither finds nor clears it.
     - minor
     - The slew run guards the tables' slew axes and also sets 0.2 ns at the
       clock pins, and the fix is judged by the trace and the zero-slew
       check.
     - the model read-back (record models-1)
   * - Q6
     - 3.0's longest shift segment is 8 flops, not 14. One of them took
       chain 1 to 1,089 and left chain 2 at 1,075.
     - minor
     - The plan names the 8-flop segment and the two chains that it
       unbalanced.
     - record review-6
   * - Q7
     - 3.0's stitcher kept the 40 synchronizer pairs together only because
       each forms a shift segment. Once it may cut inside segments nothing
       names the stages.
     - minor
     - The stitcher takes each first_stage flop and the flop its Q feeds as
       one unit, and the chain check fails on a chain that ends on a first
       stage.
     - the scan chain check
   * - Q8
     - 3.0's abstract carries partial metal, side and cut areas on all 342
       signal pins with antenna figures, besides the gate and diffusion areas
       and ratios, and they follow the routing too.
     - minor
     - The footprint check sets aside every antenna statement and compares
       all else, positions and outline included.
     - the footprint check against 3.0's abstract
   * - Q9
     - The arcs reference takes 3.0's model figures, 56 of which read 11 to
       12 ps optimistic at slow.
     - minor
     - The reference marks those 56 arcs, or takes 3.0's block figures for
       the two slow views.
     - the arcs table of 3.1's hand-off
   * - D1
     - The draft gave 4.0 eight macros and a starting utilization of 66.3%
       without naming either as a departure from the specification, which
       has ten two-port 512x32 macros (two for each output line buffer) and
       53%. No check compared the block's memories with a list.
     - serious
     - The plan names both departures as the chip owner's choice for this
       die, and releases 1.0 to 3.1 keep the ten macros. A project check in
       make signoff compares every macro instance of the routed netlist,
       name and master, with the plan's list of eight, and must fail on
       3.1's ten.
     - the macro list check
   * - D2
     - The pitch, band and core height figures ignored the floorplan's
       rounding of each pitch to whole rows, and the ring pins (die y 234.78
       to 264.18 um) stood above the new east band.
     - minor
     - The plan restates the figures: 76 rows (287.28 um) for a 512-word
       macro, 120 rows (453.60 um) for a 1,024-word macro, an east column of
       five pitches (1,436.40 um), bands of 189.0 um (east) and 430.9 um
       (west) at 428 rows. The ring pins move down into the east band.
     - the trials at placement and global route (record outline-2)
   * - D3
     - The master's name stood in files outside the flow and the checks (the
       bench's make include, the synthesis and equivalence scripts, the
       sign-off configuration, the design description), and a count of macro
       clock pins through a master filter cannot find a macro whose master
       the filter lacks.
     - minor
     - Every such file takes both masters. The clock tree check counts the
       macro clock pins from every macro instance per domain (core 14, pix
       2), and must fail on a list that leaves one out.
     - the clock tree check
   * - D4
     - The die-area bound of 3,400,000 um2 was enforced nowhere, and the
       first outline leaves only 36,015 um2 (1.1%) under it.
     - minor
     - 3,400,000 um2 is the die-area goal of the sign-off configuration. If
       three well-founded floorplans at or under it all miss timing or route
       with overflow at global route, the item is listed with the best figure
       and its cause, and 4.0 goes on in the smallest outline that closes.
     - the sign-off's die-area goal
   * - D5
     - The draft said the 1,024-word read takes more than the core period,
       that the read multiplexer goes, and that BIST serves the chip's memory
       test. 7.41 ns is under 7.52 ns and the read fails on core only with the
       derate, setup and uncertainty, the even/odd selection keeps a
       multiplexer, and the chip cannot test the memories through the block,
       whose BIST stays tied off.
     - minor
     - The wording is corrected. The display read keeps its pipeline depth,
       so every pixel leaves at the same pix cycle relative to DE.
     - the locked testbench (all 12 runs pass on commit faa6b87)
   * - K1
     - The plan put the ring node in the east band, but the trial placed it
       at the south end of the spine (x = 482 to 1,104 um, as in 3.1), and
       the band held no register east of about x = 1,750 um. The band's
       spare group at (1998, 106) had no host within 162 um, and the trial
       stopped at the spares stage.
     - minor
     - The plan describes the east band as placed. The spares stage drops
       a band point with no register within reach that could host a spare
       flop, so the corner gets no group, and every group outside a core
       read port's channel keeps its flop.
     - the spares stage and the spare check on each trial (record
       review-7)
   * - K2
     - A row of band groups was said to cover 307 um, a Euclidean figure,
       while the spare rule and check measure Manhattan distance, so a row
       in 90 um strips covers 230 um. The second west row also changes the
       spares script, which places one row per band.
     - minor
     - The plan gives 2 x (160 - 45) = 230 um a row, and the spares
       script takes one row for each 225 um of a band's height at equal
       spacing (the east band one, the west band two). The plan names that
       change.
     - the spare check
   * - K3
     - The Makefile's equivalence libraries held only the 512-word view,
       and the list of files that take both masters left the Makefile out.
       The cut stopped on the trial's netlist at u_output_even.u_macro.
     - minor
     - The Makefile's equivalence libraries take the 1,024-word slow view,
       and the plan's list names the Makefile.
     - make equiv in CI
   * - K4
     - The hand-off named the views only, while the integration notes still
       give ten 512-word macros and 20 macro pins under scan, and the README
       ten macros.
     - minor
     - The integration notes get a Release 4.0 section with the eight
       macros by instance and master, the 1,024-word macro's BIST pins
       tied as the others, about 1.1 mW more macro power on active lines
       with leakage unchanged, the new die and the ring pins' new span. The
       README follows.
     - the hand-off record of 4.0
