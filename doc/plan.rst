Abelia-GDC design plan
======================

Abelia-GDC is the 2D graphics and display controller of a TFT display chip in
IHP SG13G2. It sits between a host MCU on the register ring, an external SDRAM
behind one AXI4 64-bit master, and a 1024x600 panel driven through the pad
ring. The core clock is 133 MHz in release 2.0 and was 117.5 MHz up to
release 1.2 (section Speed grade 133 MHz). The block was planned at about 33,000
standard cells and has about 40,000 as placed (section Size as built), with
ten two-port RM_IHPSG13_2P_512x32_c2_bm_bist macros. Its ports,
registers, commands and arithmetic are specified in the Abelia-GDC interface
note, which the testbench and the reference model follow.

Units and data flow
-------------------

The host writes shadow registers over the ring and commits them. The commit
carries the list tail to core, the command fetcher reads display-list words
from SDRAM into the command FIFO, and the pixel processor executes them,
reading and writing SDRAM through the memory port. In parallel, the display
timing generator asks core for each panel line. The four layer fetchers fill
their line buffers, the compositor blends the four layers into one output
buffer pair, and the display side reads the other pair out to the panel.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Work
     - Macros
     - Cells (estimate)
   * - pixel processor
     - core
     - command decode, setup with a shared divider, antialiased lines,
       convex polygons, rectangles, RLE decode, copy and blended copy,
       LANES pixel lanes
     - command FIFO (read), span buffer
     - 12,000
   * - compositor
     - core
     - YUV 4:2:2 to RGB on layer 0, blend of layers 0 to 3, RGB888 out, one
       pixel a cycle
     - layer buffers (read), output buffers (write)
     - 10,000
   * - memory port and fetchers
     - core
     - AXI4 master, read arbitration, two read landing FIFOs, command
       fetcher, four layer fetchers
     - command FIFO (write), layer buffers (write)
     - 6,500
   * - registers and timing
     - ring, pix, core
     - ring node, shadow registers, status copies, working copies, active
       layer set, wake controller, display timing generator, panel outputs,
       clock and reset control
     - output buffers (read)
     - 4,500

Size as built
~~~~~~~~~~~~~

The estimates above were made before the RTL. Release 1.1 has 31,505
synthesized and 39,463 placed and routed standard cells, against the planned
33,000 and against 39,900 and 47,087 in release 1.0. The table gives each
unit's cells in the synthesized netlist and in the routed one. Layout
removes 2,136 synthesized cells and keeps the names of the 7,529 that it
resizes, so a unit's placed count is what is left of its synthesized logic.
The cells that layout adds (clock trees, repair and hold buffers, the scan
and reset trees, port buffers, tie cells) carry no unit's name and have a
row of their own. ``flow/cell_kinds.py`` counts them by kind (record
closing-2).

.. list-table:: Cells by unit, runs closing-1 (1.0) and closing-2 (1.1), figures from ``flow/unit_cells.py``
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized, 1.0
     - Synthesized, 1.1
     - Placed, 1.0
     - Placed, 1.1
   * - pixel processor (u_pixel)
     - 12,000
     - 17,148
     - 13,997
     - 15,828
     - 13,266
   * - compositor (u_compositor)
     - 10,000
     - 7,881
     - 7,605
     - 7,523
     - 7,321
   * - memory port and fetchers (u_fetch)
     - 6,500
     - 8,547
     - 6,048
     - 7,911
     - 5,772
   * - registers and timing (u_registers, u_display, u_clock_reset, u_wake,
       top)
     - 4,500
     - 6,284
     - 3,815
     - 5,788
     - 3,647
   * - SRAM wrappers (macro ties)
     - 0
     - 40
     - 40
     - 488
     - 488
   * - added by layout
     - 0
     - 0
     - 0
     - 9,549
     - 8,969
   * - total
     - 33,000
     - 39,900
     - 31,505
     - 47,087
     - 39,463

Release 1.1 clocks 5,239 of the 5,566 enable registers through leaf gates,
and the synthesized netlist lost 8,395 cells, most of them enable
multiplexers in the pixel processor and the memory port. Of the remaining
327 enable bits, the command fetcher's list head and reserve (39 bits) keep
their multiplexer for the reason given in the section Clock gating, and the
rest load in sets of fewer than 8 bits under one condition, as
``flow/ungated_banks.py`` lists them: the datapath's touched flags (32 bits,
one condition each), the tag and burst queues (20, 12 and 12 bits in entries
of 3 to 5 bits), the memory port's route bits (8 bits, one each) and smaller
state registers. Layout adds 580 fewer cells than in 1.0: the reset trees
and the removal of placement's trial buffers take out more than the larger
hold-buffer count adds.

The pixel processor and the memory port are still larger than their
estimates. The sub-unit counts below are from the synthesized netlist of
release 1.1.

- Pixel processor. Five parts hold most of it: the span-buffer pipeline with
  its output beat queue (u_span, 4,026), the planner that cuts each command
  into chunks and issues their reads and writes, with its scout (u_planner
  and u_scout, 3,831), the polygon rasterizer (u_polygon, 1,797), the
  datapath (1,168) and the command decoder (622). The blended copy's second
  blend lane and its two drawing streams (review finding R1) came after the
  estimate.
- Memory port and fetchers. The memory port alone (u_port, 3,546) holds the
  AXI master, the read arbiter, two landing FIFOs of four 64-bit beats, the
  table of drawing writes that wait for their response, and the skid buffer
  of the drawing channels, all in flip-flops.
- Registers and timing. The shadow registers in ring and the commit
  crossing with the working copies in core (u_shadow and u_commit, 1,938)
  hold the layer and list settings twice over, and the active layer set a
  third time.
- Compositor. Each layer blend forms s x a + d x (255 - a) with one 8x8
  array per channel, and the YUV conversion multiplies by constants, so the
  unit stays below its estimate.
- Synthesis keeps every register of the RTL, equal or constant ones too, so
  that sign-off and the equivalence check can pair registers by name.

LANES (1 to 4) is set once in the package. We set it to 1 after the first
synthesis, as the value nearest 33,000 cells (record lanes). With one or two
lanes the lane count widens only the packer that assembles write beats, and
a plain copy takes one 32-bit source word, two pixels, a cycle. With three or
four, landing FIFO 1 hands out a drawing beat whole, the copy takes four
source pixels a cycle and keeps up to three that do not yet make a group of
LANES, and the chunk and source tag queues are twice as deep, because a
source burst then lasts only eight cycles (record lanes-2). Synthesis of the
same RTL with only LANES changed gives 33,033, 32,989, 34,398 and 34,706
cells for one to four lanes (7,638, 7,638, 7,877 and 7,877 registers).

Fills run at one pixel per lane per core cycle. A plain copy runs at two
pixels a cycle with one or two lanes and at one pixel per lane with three or
four, within what the AXI channels leave it. The bench measures both at
every lane count (``make bench-lanes``, run lanes-2 on commit bf41738).

.. list-table:: Pixels per lane and core cycle, core at 7.52 ns
   :header-rows: 1

   * - LANES
     - Fill, four layers shown
     - Plain copy, panel in standby
     - Plain copy, four layers shown
   * - 1
     - 1.000
     - 2.000
     - 1.452
   * - 2
     - 1.000
     - 1.000
     - 0.726
   * - 3
     - 0.969
     - 0.970
     - 0.709
   * - 4
     - 1.000
     - 0.986
     - 0.648

A blended copy reads the destination into the span buffer once and blends the
source into it as the source arrives, on its way to AXI W. Every word then
costs one write on port A and one read on port B, so the span buffer carries
two pixels a cycle and the read channel is the bound. Antialiased lines and
polygon edges revisit pixels and use the full loop instead: read address,
read data, two blend stages and write-back, five cycles. A read of a pixel
still in the loop stalls until its write-back, and the byte mask keeps the two
pixels of a word apart.

The memory port issues INCR bursts of at most 8 beats. A 64-bit beat is two
words and a macro port takes one word a cycle, so read data lands in two FIFOs
of 4 beats x 64 bits. The arbiter alternates destinations between consecutive
bursts (the layer fetchers take turns), two macros drain at once, and the read
channel can take a beat every cycle. The compositor trails the fetch within a
line and reads pixel x once every enabled layer has written it.

Memories
--------

Every macro is used as one write port (A) and one read port (B) behind the
sram_2p_512x32 wrapper. The wrapper ties A_DLY and B_DLY to 1 and the BIST
inputs off, and holds MEN low in scan mode.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A (write)
     - Port B (read)
     - Contents
   * - command FIFO
     - core, command fetcher
     - core, pixel processor
     - 512 list words
   * - span buffer
     - core, pixel processor
     - core, pixel processor
     - 1,024 RGB565 pixels, two a word: a tile of 16 rows of 64 pixels or
       one span of up to 1,024
   * - layer buffers 0 to 3
     - core, layer fetcher n
     - core, compositor
     - one line of 1,024 16-bit pixels (YUV packs Y0 U Y1 V in a word)
   * - output even 0 and 1, odd 0 and 1
     - core, compositor
     - pix, display timing
     - one RGB888 line per pair, one pixel a word, pixel x in macro x[9] at
       address x[8:0]

Read data leaves a macro 6.6 to 6.8 ns after its clock at the slow corner, so
every DOUT bit goes straight into a register in the macro's own channel. Every
macro input is driven from a register in the same channel, with no logic
between.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - core
     - core_clk
     - 7.52 ns (8.51 ns up to release 1.2)
     - 0.25 / 0.05 ns
     - all core logic, every A port, B ports of the command FIFO, span
       buffer and layer buffers
   * - pix
     - pix_clk
     - 19.531 ns
     - 0.5 / 0.05 ns
     - display timing generator, panel outputs, B ports of the output
       buffers
   * - ring
     - ring_clk
     - 40.0 ns
     - 1.0 / 0.05 ns
     - ring node, shadow registers, status copies
   * - scan
     - scan_clk
     - 40.0 ns
     - 1.0 / 0.05 ns
     - all three trees through their root muxes, shift mode only

There are two modes. In func, scan_mode and scan_en are 0 and core, pix and
ring are asynchronous to each other. In shift, both are 1, a clock mux at the
root of each domain selects scan_clk, and scan is the only clock. The
constraints declare no clock groups. Every path between two of the functional
clocks gets set_max_delay -ignore_clock_latency of one core period, so that a
synchronized request never overtakes its data, and no hold check.

Clock gating
------------

The core tree has three root gates beside the core root (sg13g2_slgcp_1
behind the clock_gate wrapper, SCE on scan_en). They split the tree into the
draw branch (pixel processor), the fetch branch (memory port and fetchers)
and the compose branch (compositor). The rest of the core tree is ungated at
the root. It carries the wake controller, the crossing receivers, the working
copies and the active layer set, and the register banks there sit behind leaf
gates that load only on a commit or a frame start.

The pix tree has one root gate, closed while the panel is in standby, and a
small ungated branch. That branch holds the pix reset synchronizer, the
standby synchronizer, the gate-enable register and the receiver of the timing
transfer, so that new timing and a standby change are seen while the gate is
closed. The ring tree has no root gate.

Below the root gates, every register bank of 8 bits or more that loads
under one enable is clocked through a leaf gate of its own (sg13g2_slgcp_1,
SCE on scan_en). Most leaf gates come from synthesis, which turns each
enable shared by at least 8 register bits into a gate where the enable's
timing allows. The rest are written into the RTL behind the clock_gate
wrapper: the core working copies (opened when a commit lands), the active
layer set (frame start), the ring holding registers (a commit being sent),
the ring shadow registers (a register write or the synchronous clear), and
the banks whose enable synthesis refuses but whose timing allows a gate:
the AXI write data and strobes, the read beat and its tags, the AXI read
address, length and ID, the four layer request blocks, the compositor's
layer read addresses and pixel counters, the command read pointer, the
waiting line numbers and the ring node's read word. Four of these enables
read an AXI ready or valid input, and each kept more than 2.2 ns of slack
on the routed layout at 8.51 ns, and 0.898 ns at 7.52 ns (review-2). The command fetcher's list head and reserve (39 bits)
keep their enable multiplexer: behind an RTL gate their block re-read the
burst grant, which the ungated clock's registers drive, and the sign-off's
mutant runs, which simulate the RTL as Yosys reads it, saw the grant of the
next cycle there.
Registers keep their names, and the equivalence and sign-off comparisons
take each gate for the enable that it replaces.

A bank keeps its enable multiplexer when its bits load under different
conditions (per entry or per field, fewer than 8 bits each) or when its
enable settles too late for a gate. ``flow/ungated_banks.py`` lists these
banks from the synthesized netlist, and the section Size as built gives
their bits.

Synthesis gates an enable only where each register behind it has a plain
or timed clear. In release 1.0 every domain reset came through the scan
bypass mux of its synchronizer, which synthesis takes for an untimed clear,
so it gated 334 bits and left about 4,400 enable bits in logic. The bypass
is now added with the scan flops (section Resets), and the first synthesis
of release 1.1 gated 4,848 bits with 668 gates.

A leaf gate sees the clock one gate and its leaf buffers (d_leaf) before its
registers. With each gate placed at its registers, d_leaf from the gate's
clock pin to its latest register was 0.381 ns median and 0.578 ns at most,
at slow over the 668 synthesized gates (run clock-1), and one buffer level
served 514 of them. With the RTL's gates in (run clock-2), the 685 gates gave
0.376 ns median, 0.507 ns at the 90th percentile and 0.706 ns at most; the
largest figures belong to the memory port's and command fetcher's gates,
which drive 39 to 72 registers through three buffer levels. An enable
launched at a register must settle before the gate's edge, so it has 7.52 -
0.706 - 0.25 = 6.56 ns at worst for one clock-to-output and its logic, less
the gate's setup, against 4.27 ns at a root gate (7.55 and 5.26 ns at
8.51 ns). Synthesis is given the
median of clock-1 as the tree behind a gate of up to 35 registers, growing
with its size. An AXI input that feeds an enable arrives 3.4 ns into the
cycle, which leaves about 4.1 ns at 8.51 ns and about 3.1 ns at 7.52 ns.

In shift, scan_en holds every gate open. In capture, with scan_en at 0, the
leaf gates follow their functional enables and are tested like other logic.
The asynchronous clears need no clock, so they act with every gate closed.
The synchronous clears (core_clear, pix_clear and the ring's clear of the
shadow registers) need edges: each root gate is held open while its domain
is in reset (the wake controller for the core gates, the standby control
for the pix gate), and at a leaf gate the clear is part of the bank's
enable and opens it. Synthesis also puts in 135 leaf gates that the
asynchronous reset holds open, for enables that are unknown while it is
asserted, and keeps their multiplexers beside them.

Each leaf gate is placed at the centre of its registers before the tree is
built, so its fan-out stays short. The tree builder balances the branches
behind leaf gates against the ungated ones in each domain, so that a gated
register sees its clock at the same insertion as an ungated neighbour and
hold between them, and at the SRAM inputs, is as without gates.

Each root gate opens on a pending commit (request differs from acknowledge)
and for two cycles after a commit lands. The wake therefore follows the
commit itself and can't run ahead of the new tail. Beyond that:

.. list-table::
   :header-rows: 1

   * - Gate
     - Also held open while
   * - draw
     - the list head differs from the tail, a command fetch is outstanding,
       the command FIFO is not empty, or the pixel processor is busy or has
       an AXI transaction outstanding
   * - fetch
     - the list head differs from the tail, a command fetch is outstanding,
       a line request is pending, a fetcher is busy, or the pixel processor
       is busy or has an AXI transaction outstanding
   * - compose
     - a line request is pending or the compositor is busy
   * - pix
     - the panel is out of standby, or a frame is still being completed
       after standby was set

The fetch gate follows the pixel processor because its AXI requests and
responses pass through the memory port, even during setup with nothing
outstanding and the panel in standby. The draw gate follows the command
fetch and the FIFO so that it can't close before the last commands reach the
FIFO.

The wake controller is an ordinary balanced sink of the core tree. Its enable
into a root gate is timed as a clock-gating check. A root gate sees the clock
about 2 to 2.7 ns before the leaves, so the enable has the period less the
leaf insertion and the uncertainty: 7.52 - 3.0 - 0.25 = 4.27 ns at worst
(5.26 ns at 8.51 ns),
for one clock-to-output and one gate. The gated flops see their first edge in
the cycle after the enable is set.

With the panel in standby and no commands, every root gate is closed. Only
the ungated core and pix branches, the ring domain and the trees up to the
root gates still toggle, and the idle limit of 12% of the workload's
standard-cell power rests on that.

When standby is cleared, the pix gate opens at once and the first frame
starts at line 0, with the even/odd handshake realigned, after any timing
transfer in flight has been applied. When standby is set, the gate closes at
the end of the frame, once the last output buffer is released.

Resets
------

Each domain has its own active-low reset (core_rst_n, pix_rst_n, ring_rst_n),
asserted asynchronously and released through a two-stage reset synchronizer
in its own clock. In scan mode the synchronizers are bypassed by a mux after
the second stage (scan_bypass), which the layout adds with the scan flops.
The RTL has no bypass, so that synthesis sees a timed clear behind every
register (section Clock gating). What a reset of one domain alone does at
the ports and registers is given in the Abelia-GDC interface note, section
Resets. Inside the block it works as follows.

- The sending half of every crossing (holding register, request toggle,
  sticky event bits) is cleared by the receiving domain's reset, brought into
  the sending clock by a reset synchronizer of its own (core_reset_in_ring_n
  and the other five such nets at the top). A reset of the sender alone then
  can't tear a transfer in flight or fake a request, and a reset of the
  receiver clears both halves together.
- Registers that feed a holding register or a handshake toggle (the shadow
  and timing registers in ring, the line sequencer and line-done registers in
  core, the timing counters and buffer ownership in pix) are cleared
  synchronously to their own clock, two cycles after their domain's reset.
  Their clear is then a timed path and can't land inside the capture window
  of the holding register.
- A status snapshot sender (list head and busy in core, line and vblank in
  pix) loads its holding register one cycle before it flips the request, and
  flips only while its own domain is out of reset, so a snapshot loaded as
  the reset asserts is never sent. While the ring sees that reset, it reads
  the sender's reset state instead. The event sources are single sticky bits
  and keep their asynchronous clear, since a bit can't tear.
- The core reset is also brought into the ring domain. There it clears the
  commit pending bit and sets the core-reset flag, so STATUS.busy falls and
  the host sees why.
- After a core or pix reset, line requests and output-buffer ownership
  restart at the next frame start on both sides.
- The SDRAM controller's AXI slave port shares core_rst_n, because a core
  reset drops every transaction in flight.

Every reset must be held for at least 200 ns. We count it in ring periods,
because every reset reaches the ring domain: its own, or the sending halves
that the core and pix resets clear there.

.. list-table::
   :header-rows: 1

   * - Step while the reset is asserted
     - Ring periods
   * - a ring edge certain to sample it (a reset that arrives inside the
       setup window of one edge is only certain at the next)
     - 2
   * - two-stage synchronizer into the ring domain, which also carries the
       receiver reset to the sending halves there
     - 2
   * - synchronous clear at the next edge: pending bit, core-reset flag and
       the registers that feed holding registers
     - 1
   * - total, at 40 ns
     - 5, so 200 ns

The same five steps take 37.6 ns in core at 7.52 ns (43 ns at 8.51 ns) and
98 ns in pix. All three clocks must
run during a reset.

Each synchronized reset reaches its flops through a placed buffer tree,
built like the scan_en tree after placement: the bypass mux is its root, no
net has more than 8 sinks, and each buffer sits at the centre of the flops
or buffers that it drives. Timing repair leaves these nets alone, so that
no chain of repair buffers forms on them as in release 1.0, where the core
reset reached its latest flop 6.0 ns after the synchronizer. The release is
timed as recovery and removal at every flop. A reset that arrives within
one core period of the synchronizer meets recovery with several
nanoseconds to spare, and the tree need not be balanced, so we aim at a
latest arrival of 2.5 ns or less in core.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
     - Sending half cleared by
   * - ring
     - core
     - shadow register sets and list tail, on commit
     - holding register, request toggle and acknowledge toggle. A pending
       request also holds the root gates open.
     - core_rst_n
   * - ring
     - pix
     - display timing
     - holding register and toggle, applied at frame start by the receiver
       in the ungated pix branch
     - pix_rst_n
   * - ring
     - pix
     - CONTROL.standby
     - two-stage synchronizer, one level
     - ring_rst_n (a single level can't tear)
   * - core
     - ring
     - status snapshot (busy, list head, commit acknowledge)
     - holding register and toggle
     - ring_rst_n
   * - core
     - ring
     - flag events (errors, list done)
     - sticky bit per event and event toggle
     - ring_rst_n
   * - pix
     - core
     - line request with line number, frame start
     - holding register and toggle
     - core_rst_n
   * - core
     - pix
     - output buffer filled
     - toggle synchronizer
     - pix_rst_n
   * - pix
     - core
     - output buffer released
     - toggle synchronizer
     - core_rst_n
   * - pix
     - ring
     - line counter, vertical blank, standby status
     - holding register and toggle
     - ring_rst_n
   * - pix
     - ring
     - flag events (underflow, frame start)
     - sticky bit per event and event toggle
     - ring_rst_n

Status is read from ring-domain copies. A commit sets a ring-side pending bit
that reads as busy until a snapshot carrying that commit's acknowledge
arrives. An event sets its sticky bit in the sender, and the event toggle
flips only after the previous flip was acknowledged, so events in
consecutive cycles merge instead of cancelling. The toggles can only set the
ring copy of a flag, and the host clears flags in the ring domain, so a
snapshot in flight never brings back a cleared flag.

Pixels cross from core to pix inside the output buffers. A buffer is written
only after pix has released it and read only after core has filled it.

A commit lands in the working copies at once, and only the list tail takes
effect then. The active layer set in core is loaded from the committed copy
at frame start, before line 0 is fetched, so a frame never mixes old and new
layer settings and the compositor never waits for a layer whose fetcher did
not start.

Corners and libraries
---------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Macros
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C

Setup and hold are checked in both modes at both corners, with 5% OCV
(derates of 0.95 early and 1.05 late on cells and wires). The kit has no fast
macro view at -40 C, so we pair its -55 C view with the cells' -40 C view.
Macro figures at the fast corner are therefore estimates, and hold at macro
pins is repaired with 0.1 ns of margin.

Floorplan
---------

The outline is 1.25 times as wide as it is tall, at 53% utilization counted
as standard cells (synthesized, scan flops in) plus macros over the core area:

- standard cells: about 0.70 mm2 for 33,000 cells
- macros: 10 x 685.49 x 219.77 um = 10 x 150,650 um2 = 1.507 mm2
- core: (0.70 + 1.507) / 0.53 = 4.16 mm2, about 4.2 mm2
- sides: width = sqrt(4.16 x 1.25) = 2.28 mm and height = 2.28 / 1.25 =
  1.825 mm, so about 2,280 x 1,825 um

The exact outline is fixed at RTL freeze from the measured cell area. The
frozen netlist has 0.759 mm2 of standard cells with scan flops in, so the
floorplan step sets a core of (0.759 + 1.507) / 0.53 = 4.28 mm2, that is
2,311.68 x 1,852.20 um, and a die of
2,331.84 x 1,874.88 um (4,371,920 um2), with the core margins on the row and
site grid. Repair and the clock tree bring the routed utilization to 55%.

::

                      north: AXI, core_clk, core_rst_n
   +------------------------------------------------------------+
   | span buffer    | memory port, command fetcher | command    |
   |................| pixel processor              |............|
   | out even 0     |                              | layer 0    |
   |................|               layer fetchers |............|
   | out even 1     |                              | layer 1    |
   |................| compositor                   |............|
   | out odd 0      |                              | layer 2    |
   |................|                              |............|
   | out odd 1      |                              | layer 3    |
   |................|                              |............|
   | south pins,    | display timing, registers,   | ring pins, |  east:
   | port buffers   | ring node                    | buffers    |  ring
   +------------------------------------------------------------+
   west: scan       south: lcd, pix_clk, pix_rst_n (under the west column)

Two columns of five macros sit flush with the west and east core edges, in
R0 with their pins facing south. Below each macro is a 100 um channel: a
10 um halo at each macro and 80 um between, which is 21 rows of 3.78 um. A
column is 5 x (219.77 + 100) = 1,599 um tall, which leaves 226 um under it.

We first meant that band for the display timing generator and panel output
(west) and the ring node (east), beside their pins. Held there at global
placement (run place-2), they lengthened the wire by 3.6% (west alone) and
8.8% (both), brought Metal2 and Metal3 congestion to the ring node, and gained
no slack. Their ports have wide budgets (9.0 ns at the panel, 18 and 20 ns at
the ring), while their logic talks mostly to the output buffers and to the
register block in the spine. So the placer leaves them at the spine's south
end, and the band holds little more than the pins and their port buffers.

Each channel holds its macro's 118 input and output registers, their hold
buffers and ties, about 10,500 um2 against 21 x 3.78 x 685.49 = 54,400 um2
of rows. Keeping those registers in the channel keeps every DOUT wire short,
within the macro's 64 fF output limit, and keeps the hold buffers of the
macro inputs out of the spine.

The logic spine between the columns is 2,280 - 2 x 685.5 = 909 um wide, less
the two halos. It runs north to south in data-flow order: memory port at the
AXI pins, pixel processor beside the span buffer and command FIFO, layer
fetchers beside the layer buffers, compositor between the layer and output
buffers.

Macros block Metal1 to Metal4, so only Metal5 crosses them. Signals use
Metal1 to Metal5. The power grid is Metal1 rails, Metal5 straps over the
whole core that cross the macros' Metal4 supply pins, and TopMetal1 stripes
that are the block's VDD and VSS pins. The macros' VDDARRAY! is joined to
VDD. Nothing is drawn on TopMetal2.

The core root and the root gates sit in the middle of the spine, the pix root
near the display timing generator, and the ring root near the ring node. scan_clk
runs from the west edge to all three root muxes.

Timing budgets
--------------

All figures are for the slow corner with 5% OCV. They are derived from the
kit's Liberty views and the constraints, not measured.

- Core logic: 7.52 - 0.25 = 7.27 ns, and the 1.05 late derate leaves
  7.27 / 1.05 = 6.92 ns of cell and wire delay and register setup (7.87 ns
  at 8.51 ns). The trial placement, with scan flops and clock gates in,
  must come within 0.38 ns (5%) of this.
- Macro read: the rule for 7.52 ns is in section Speed grade 133 MHz. For
  8.51 ns it was: clock to DOUT is 6.62 ns at 0.19 ns clock slew, 6.95 ns
  derated. With 0.25 ns uncertainty this leaves 1.31 ns, of which register
  setup and the derate on the clock paths take about 0.3 ns, so about
  1.0 ns is left for the DOUT wire. Clock slew at the macro clock pins is
  held at 0.2 ns or less. Each macro clock pin is fed from the tree net
  whose arrival brings it closest to 0.1 ns ahead of the register mean,
  within the 0.6 ns skew limit. In run clock-2 the pins lay from 0.144 ns
  ahead to 0.169 ns behind the mean at slow, since no tree net with a free
  load near the command FIFO arrives earlier.
- Macro input hold: 1.03 ns (data and mask) and 0.85 ns (address) at slow,
  0.40 and 0.34 ns at fast. About 860 macro inputs at one delay cell
  (16.3 um2) each come to 14,000 um2, 2% of the cell area, which leaves most
  of the 8% hold-buffer limit to scan shift and short core paths.
- AXI: inputs arrive 3.4 ns and outputs are due 3.8 ns into the cycle,
  counted from the clock at the block's registers. That leaves 7.52 - 3.4 -
  0.25 = 3.87 ns for input wire and logic and 7.52 - 3.8 = 3.72 ns for
  clock-to-output and the output wire. Every AXI output comes from a
  register, and no path runs from port to port.
- Ring: 18 ns in and 20 ns out of 40 ns, which is generous with the ring
  node at the ring pins.
- Panel: 9.0 ns out of 19.531 ns, counted from the pix_clk pin, so the pix
  insertion delay (at most 3.0 ns) is spent inside the budget.
- Trees: insertion at most 3.0 ns and skew at most 0.6 ns in each domain,
  macro clock pins included.

Line and bandwidth budgets
--------------------------

At the default timing a panel line is 1,344 pix clocks x 19.531 ns =
26.25 us, which is 26.25 us x 133 MHz = 3,491 core cycles (3,084 at
117.5 MHz). A four-layer
line fetch is 4 x 1,024 pixels x 2 bytes = 8 KiB, 1,024 read beats of
8 bytes, so about 1,024 read cycles plus latency. The compositor needs about
1,100 cycles and trails the fetch, so a line is ready well inside its 3,084
cycles at the slower grade.

The read channel carries 8 bytes x 117.5 MHz = 940 MB/s. The display takes
8 KiB every 26.25 us, 312 MB/s, about a third, which leaves about 628 MB/s
for command fetch and drawing reads. The write channel belongs to drawing
alone.

- A fill writes LANES x 16 bits a cycle, 235 MB/s at one lane, a quarter of
  the write channel. The specification's throughput goal is at least 0.9 pixels
  per lane per core cycle on a large solid fill with the display running.
- A plain copy reads as many pixels as it writes, two a cycle (32 bits)
  with one or two lanes and LANES x 16 bits with three or four. At one lane
  that is 470 + 312 = 782 MB/s of reads, within the channel. With four
  layers shown the layer fetch takes its share first, so the copy measured
  1.45 pixels a cycle at one and two lanes, 2.13 at three and 2.59 at four
  (section Size as built).
- A blended copy reads 4 bytes a pixel. At two pixels a cycle that is the
  whole read channel, so with the display running it is bound by the 628 MB/s
  left, about 1.3 pixels a cycle. Copy and blend rates are recorded without a
  bound for this reason.

Scan
----

Every flop is a scan flop, swapped after the floorplan and stitched by
location after global placement into eight chains: chains 0 to 5 in core, 6
in pix and 7 in ring. No chain crosses a domain, so no lockup latch is
needed. In shift, one clock runs through three trees of unequal insertion,
but every shift path (from one flop's output to the next flop's scan input)
starts and ends in one tree, so only the scan ports see the difference.
With scan_en held at 1 every functional D input is deselected, and the
crossing paths fall away. scan_en gets its own buffer tree, and no chain ends
on the first stage of a synchronizer.

Level and sign-off
------------------

abelia_gdc is laid out flat, with no hardened partition, because its cells
and ten macros place and route in minutes. The project therefore has no
flat-timing script across a hierarchy.

The testbench drives the block at the periods of the design description
(core 7.52 ns from release 2.0) and checks what it does at its ports
against the reference model. Its COMMIT phase trial sorts the core phase at
which each COMMIT reaches core into 17 bins and needs every bin filled.
Where no gap of idle ring cycles reaches an empty bin, as at a core period
in a small integer ratio to the ring's, the bench stretches one low phase
of the ring clock by less than a core period, which the interface note
allows, so the bins fill at any ratio. A run at exactly 7.5 ns (3:16)
passes (make bench-ratio, record bench-3).

Sign-off runs over the routed design in func and shift at the slow and fast
corners above, with extracted parasitics and 5% OCV. The project's own checks
cover what the sign-off command does not measure:

- a scan shift simulation through every chain, toggling every functional
  input during shift
- a short four-state simulation in which no control output is unknown after
  reset
- insertion delay and skew per domain, macro clock pins included, and clock
  slew at the macro clock pins
- hold-buffer area against the standard-cell area
- idle standard-cell power (panel in standby, no commands) against the
  sustained workload, with the activity of those two testbench runs
- utilization, halos, pin sides, macro orientation, scan chains and routing
  layers of the placed design, checked in CI

Release 1.2 ECO
---------------

Release 1.2 added PANEL_CTRL (interface note, Panel levels) to release 1.1
as an ECO on its routed database. Release 2.0 has the change in its RTL and
lays the block out from it, so the ECO's patches and scripts stay at release
commit 69accde. This section describes that release. The released RTL, bench, flow and layout
stay as they are, and make rebuilds 1.1's database from them. The RTL
change is a patch that make applies to a copy, and the layout change is a
script that starts from 1.1's final database, which it first checks by a
digest of its cells, places and wires.

RTL delta
~~~~~~~~~

- The display timing settings gain a 3-bit field ``panel`` at their top
  end, so the existing fields keep their bit positions and register names.
  It travels with the timing: shadow register in ring, holding register of
  the timing crossing (so it joins the qualified held bank), pix copy.
- The shadow register file writes and reads the field at address 0x28, and
  the ID constant becomes 0x47440002.
- The timing generator loads the field into ``panel_levels`` at every frame
  start, together with the timing copy. Unlike that copy, these three
  registers take the asynchronous pix reset, so idle outputs show the reset
  levels after a pix reset.
- The panel output applies the levels by an XOR at the first stage of the
  three-stage sideband delay. The levels change at the same clock edge as
  the frame's first sync, so the pins change together four clocks later
  (three delay stages and the output register), and the output registers
  and their 9.0 ns budget are untouched.

The frame-start copy of the timing also widens by the three bits, but
nothing reads them and synthesis removes them. This adds 12 registers (3
shadow, 3 holding, 3 pix copy, 3 levels) and
changes the next-state function of 6 (read data bits 2:0 of the ring node,
first sideband stage of hsync, vsync and enable). Synthesis of the patched
copy gives 31,589 cells against 31,505, the difference being the new
registers and a read multiplexer that synthesis rebuilds in another shape.

Gate-level patch
~~~~~~~~~~~~~~~~

No tool computes a functional patch, and a resynthesized cone would copy
the whole read multiplexer. The patch is therefore written by hand from the
RTL delta, as a list of cells whose inputs are registers and nets of 1.1's
netlist, found by instance name:

- the three new shadow bits take ``write_data[2:0]`` under the same RTL
  clock gate as their neighbours, with the address decode of 0x28, the
  write strobe and the synchronous ring clear built on their D inputs (a
  bank of 3 bits gets no leaf gate)
- the read data registers' old D net is kept, and the new value is selected
  ahead of the pin at addresses 0x28 and 0x00
- the holding, pix copy and level registers join the leaf clock nets of
  their bank's existing gate where a net has room, else an ungated leaf net
  of their domain with an enable multiplexer built from that gate's enable
- three XOR cells go ahead of the first sideband stage

New registers are scan flops of the same kind as their neighbours and
carry the names that synthesis of the patched copy gives them. Their
resets are those of their bank:

- shadow bits: no asynchronous reset (RESET_B tied high as in their
  neighbours), only the synchronous ring clear on D
- holding bits: the pix reset seen in ring, so a ring reset can't tear a
  transfer in flight
- pix copy and level bits: the pix reset

RESET_B goes on a leaf net of the placed reset tree below the reset
synchronizer's scan bypass, next to a neighbour of the same bank, so the
new flops are never cleared during shift. SCE goes on a leaf net of the
scan_en tree. The pix copy bits are clocked from the ungated pix branch
(below the gate of their bank, whose enable is the transfer's take), never
from a leaf below the pix root gate, which is closed in standby and would
let a COMMIT in standby miss them. Every other new cell is named ``eco1_*``. The patch is
proved by sign-off's equivalence check of the ECO's routed netlist against
the patched copy's synthesized netlist, and by its rtl check against the
patched RTL. Both compare functional mode only, so scan and reset
connections are checked by the project's scan-shift and reset checks on
the ECO's netlist, and the behaviour by the patched bench.

Placement, clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every start cell is fixed. A new cell is placed in free sites next to the
pins that it connects to, and only filler cells make room. Each new
register joins the nearest leaf clock net of its own domain and gate that
has fewer than 8 sinks, so the fanout limit of 8 holds, and no tree cell is
moved or resized. Each new register is stitched into its domain's chain
(6 pix, 7 ring) right after its nearest chain neighbour, which lengthens
chain 6 by 6 registers and chain 7 by 6.

Repair and routing
~~~~~~~~~~~~~~~~~~

Setup, hold, slew, capacitance and fanout are repaired in func and shift
at the slow and fast corners with 5% OCV, as in the release flow, with
every net outside the patch held untouched. Clock and reset tree nets that
new flops join are not buffered or resized. The new paths are short: ring
and pix paths with 40 ns and 19.5 ns periods, and the crossing bits under
the same max-delay bound as their bank. Hold is the likely repair, on scan
paths between neighbours. Only the touched nets are routed again, then the
fill and the GDS are redone.

We expect about 12 registers, 25 to 35 logic cells and up to 20 hold
buffers, under 70 cells in all, against the ECO's bounds of 200 added, 20
removed and 500 nets rerouted.

As built (closing-3), the ECO added 41 cells: 12 registers, 24 logic
cells, 3 ties for the shadow bits' reset pins and 2 scan-enable buffers.
The buffers were not planned. Every scan_en leaf net near the new flops
already had 8 sinks, so each domain's six new flops share a buffer fed
from the nearest tree net with room. No pix reset leaf near four of the
new pix flops had room either, and they hang on the pix reset tree's root
net, which the reset-tree check passes. Nothing missed timing on the
changed paths, so no hold buffer was added. No cell was removed, resized
or moved, and sign-off counts 116 nets rerouted, which includes nets beside
the touched ones that the router moved.

Speed grade 133 MHz
-------------------

Release 2.0 is a second speed grade: the core clock at 133 MHz (7.52 ns) in
release 1.2's footprint, with release 1.2's function in the RTL. Pix, ring
and scan, every uncertainty and every port budget in ns stay as they are.
The scan ports' functional budgets are 25% of the core period and shrink
from 2.13 to 1.88 ns. The crossings' and reset ports' one-period bounds
shrink with the period. The block is laid out again from the RTL, and the
outline, die area and every pin stay where release 1.2 has them.

Timing at the new period
~~~~~~~~~~~~~~~~~~~~~~~~

Run period-1 timed release 1.2's routed layout at 7.52 ns. Only func slow
fails, on 216 core endpoints with a worst slack of -0.495 ns. No crossing,
port or reset path fails. The failing endpoints fall into these groups:

- logic in the pixel processor: the polygon edge ring (-0.495 ns), the
  planner's state decode ahead of the address sum (-0.470 ns), the
  multiplier's start select (-0.333 ns), the gradient sum into the scout
  (-0.290 ns), the origin select to the multiplier (-0.288 ns), the major
  axis select to the line step registers (-0.265 ns, 54 endpoints) and the
  stride compare (-0.123 ns)
- the memory port's pending flag into the planner's slack (-0.357 ns)
- the compositor's pixel select ahead of each layer's multiply (-0.267 ns)
- 32-bit ripple sums in the command fetcher (-0.236 ns) and the line
  address unit (-0.126 ns)
- SRAM reads of the four layer buffers and the command FIFO (-0.157 ns),
  which fail by clock-to-DOUT alone

Each logic group is a ripple chain or a wide select in front of one, sized
for 8.51 ns. A first run of the unchanged RTL through the flow at 7.52 ns
placed with a worst func slow slack of -0.285 ns, inside the 5% (0.38 ns)
that the RTL must reach, and routed with only the SRAM reads failing
(-0.078 ns). Its thinnest logic paths kept 0.05 to 0.30 ns. The RTL changes
below are there to give those paths margin at their cause, and the SRAM
reads are a matter for the clock tree.

SRAM read budget
~~~~~~~~~~~~~~~~

Six read ports launch DOUT into core flops: B_CLK of the span buffer, the
command FIFO and the four layer buffers. At slow, the macro's clock to
DOUT is 6.62 ns at 0.1 ns clock slew and 10 fF on DOUT, and 6.95 ns with
the 1.05 derate. The capture flop's setup (0.33 ns) and the uncertainty
(0.25 ns) bring the path to 7.53 ns, and the derate on the unshared clock
branches adds about 0.1 ns, so with level clocks the path needs about
7.63 ns against 7.52 ns. At the 0.2 ns slew and 64 fF that the 1.0 plan
allowed, clock to DOUT is 7.08 ns derated, the capture setup grows to
about 0.39 ns at that DOUT slew, and the path needs about 7.82 ns.

.. list-table::
   :header-rows: 1

   * - Term (slow, ns)
     - 0.1 ns slew, 10 fF
     - 0.2 ns slew, 64 fF
   * - clock to DOUT, derated
     - 6.95
     - 7.08
   * - capture setup and uncertainty
     - 0.58
     - 0.64
   * - derate on unshared clock branches
     - 0.10
     - 0.10
   * - needed
     - 7.63
     - 7.82
   * - available with a 0.2 ns lead
     - 7.72
     - 7.72
   * - available with a 0.3 ns lead
     - 7.82
     - 7.82

The rule for this grade, which replaces the earlier aim of up to 0.3 ns
ahead of the register mean:

- the clock slew at the six pins is at most 0.1 ns at slow
- each DOUT bit drives one capture flop placed under its pin (about 10 fF),
  with no repair buffer on the net
- each of the six pins leads its own capture flops by 0.2 to 0.3 ns,
  measured per pin at func slow on the routed parasitics against their
  mean arrival, which leaves 0.09 to 0.19 ns
- the lead over the earliest capture flop is at least 0.11 ns, what the
  budget needs for every bit, since the flops of one pin spread by up to
  about 0.15 ns
- the write ports (A_CLK) and the pix read ports of the output buffers get
  no lead and are aimed at their clock's register mean, within 0.3 ns

A pin on its own buffer (the twin of section Timing budgets) is fed from
the tree net whose arrival brings it closest to 0.25 ns ahead of its
capture flops, which all sit on one or two leaf nets under the macro. The
project's clock check bounds the lead and the slew per pin.

The lead is measured against the capture flops, not against the flops
that drive the read port's address and enables, and at fast it shrinks to
0.08 to 0.11 ns. Hold repair runs after the twins are set, so the read
ports keep the same input hold at fast as the other ports (0.145 to
0.193 ns in review-2), and their input setup at slow keeps at least
4.35 ns. DOUT capture hold at fast keeps about 2 ns, since clock to DOUT
at fast is about 2.5 ns.

The layer buffers could instead be read as two-cycle paths, since at 16
bits a pixel a word serves two pixels. That would need a new read enable
pattern in the compositor and a proof of it, and the lead already closes
the six reads, so we do not take it.

Scan skew
~~~~~~~~~

In shift, scan_clk drives the three trees through their root muxes, and
the registers behind the pix root gate arrive about 0.2 ns after the core
registers (run clock-2). Scan skew was 0.54 ns in release 1.2, so a read
pin that leads at the early end of the core tree would pass the 0.6 ns
limit, that is exceed it (fault S2). The shift clock is therefore balanced
before the lead is
set: the scan_clk feed of each root mux gets the delay that brings the
three trees' register means together in shift, which func does not see.
Scan insertion was 2.56 ns, which leaves 0.44 ns under the 3.0 ns limit.
Scan skew is then the register spread (about 0.23 ns) plus the offsets of
the earliest and latest SRAM pins from the register mean: a read pin up to
0.3 ns ahead of its capture flops at the early end and a write or pix read
pin up to 0.3 ns off at either end. The bounds alone would allow more than
0.6 ns, so the clock check bounds the scan skew itself at shift slow and
fast, SRAM pins included.

RTL changes
~~~~~~~~~~~

Every logic path over the period is fixed at its cause in the RTL, one
statement per line, with a register stage, a precomputed term, a narrower
compare or a restructured sum, until placed timing at slow with scan flops,
clock gates, OCV and uncertainty is within 0.38 ns of the period. Then the
full flow runs. The changes keep these properties:

- what the interface note defines at the ports does not change, and
  internal latency moves only where the note leaves it free
- the span buffer's read, blend and write-back loop stays within five core
  cycles
- the wake path from a ring write or a new command still enables the root
  gates within one core cycle, with about 4.27 ns left at the 3.0 ns
  insertion limit
- the fill rate stays at least 0.9 pixels per lane per cycle
- a register stage ahead of a crossing to pix or ring keeps the data stable
  before its request toggles
- a new register one stage before a crossing's holding register or toggle
  takes the synchronous clear of its neighbours, never its domain's
  asynchronous reset, so a reset can't change the toggle's input while the
  other side runs (interface note, Resets)
- at most two register stages may be added between a commit and
  ``head_differs``, which the two-cycle hold-open of the fetch and draw
  gates covers; a third would close those gates for one cycle

Each change, its cause and its cycle effect are listed in section As built
below.

Clock trees, density and cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees keep their structure: core with its three root gates, pix with
its root gate and ungated branch, ring without a gate, leaf gates below,
at most 8 sinks a leaf. Insertion stays at most 3.0 ns and skew at most
0.6 ns per domain in both modes and at both corners, macro clock pins
included.

The outline is release 1.2's. The first run at 7.52 ns placed 40,002
standard cells with 820,573 um2, against 39,504 and 814,377 um2 in release
1.2, so utilization stays near 54%. The speed grade may add 10% to both
(43,450 cells, 895,800 um2), and synthesis stays at most 35,000 cells.
Workload power in standard cells at typical scales mostly with the clock,
from 23.06 mW to about 26 mW, against 30 mW.

As built
~~~~~~~~

No change below touches a crossing's sender, holding register or toggle,
or the path from a commit to ``head_differs``. The RTL changes for this
grade are below, each on its own commit, with the
worst routed func slow slack into its endpoints before and after. Before
is release 1.2's layout at 7.52 ns (period-1) where the group failed there,
and the first run at 7.52 ns for the line address and the fill flag. After
is a build of all of them, made before the pins were fixed to release 1.2's
places. None adds a register stage
that feeds a crossing to pix or ring, and none changes what the interface
note defines at the ports. The locked bench passes with all of them, with
the fill rate at 1.0 per lane.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 12 12

   * - Unit
     - Change and cause
     - Cycle effect
     - Before (ns)
     - After (ns)
   * - line address
     - The 26-bit block sum is cut at bit 13, and the low half's carry is
       registered and added to the high half a cycle later. Cause: the
       ripple from ``step`` into ``block``.
     - A layer's line address can take one more cycle (at most 11); the
       layer fetchers already wait for it.
     - 0.050
     - 2.212
   * - pixel planner
     - A line's first pixel, its length, the divider operands and the
       minor start come from the registered major axis
       (``line_x_major``), not from the span compare and swap. Cause: the
       compare and swap in front of the multiplier, divider and line
       steppers (54 endpoints in period-1).
     - none, the end points are held for the whole line; the minor start
       is written in the divide state
     - -0.265
     - 1.061 or more
   * - polygon
     - Edge spans and the row test work from the vertices as they arrive,
       and the 27-bit position step of the edge ring uses a carry select.
       Cause: the ring's compare and add (worst group of period-1).
     - none
     - -0.495
     - 0.513
   * - multiplier
     - The addend is chosen a cycle ahead, and the address sum uses a
       carry select. Cause: the start select ahead of the accumulator.
     - none, the addend is known a cycle before it is used
     - -0.333
     - 0.334
   * - line steppers
     - The major, minor and diagonal steps are registered at a line's
       start, and both next addresses use a carry select. Cause: the
       gradient sum into the scout's base.
     - none
     - -0.290
     - 0.575
   * - pixel planner
     - The row-end skips are registered every cycle, and the address and
       source sums use a carry select above bit 11 (synthesis folds the
       select back into a carry chain). Cause: the state decode ahead of
       the address sum.
     - none
     - -0.470
     - 0.035
   * - pixel planner
     - The RLE slack is formed with and without the stream read, which then
       selects, and a decoded run counts toward the slack from a register.
       Cause: the memory port's pending flag and the run length in the
       slack sum.
     - An RLE chunk that the slack limits can be planned one cycle later;
       it never plans too many.
     - -0.357
     - 0.256
   * - polygon, planner
     - The polygon unit gives a fill flag from a compare, which the planner
       uses in place of a count test. Cause: the count's compare in the
       planner's state decode.
     - none
     - 0.167
     - 1.655
   * - compositor
     - Each layer scales the global alpha by 17 before the pixel's alpha
       multiplies it, so one carry chain sits behind the pixel select.
       Cause: two chains behind the select (period-1's compositor group).
     - none
     - -0.267
     - 0.492

RTL freeze for release 2.0 is commit f5ae78b, which brought these changes
to the main line after their first full pass through the flow at 7.52 ns
(run int-1, routed func slow slack +0.101 ns by the timing run, no failing
endpoint in any mode or corner). A later RTL change names the report, the
review row or the failing test that asks for it.

With these changes the placed worst slack at func slow went from -0.285 to
+0.033 ns, inside the 0.38 ns that the RTL must reach. The planner's state
to address path stays thin after routing, because synthesis folds its
carry select back into a ripple, and the command fetcher's list address
sum, which was not changed, moves between 0.10 and 0.49 ns from build to
build. The RTL changes add about 540 synthesized cells and save about 430
repair cells. On the same build the locked bench passed 18 of 18, the
mutants 28 of 30 and 15 of 20 (no survivor in changed RTL), coverage was
99.71% of lines and 98.30% of branches, the assertion proof passed and the
placed netlist was equivalent to the RTL unit by unit.

ECO-ready base
--------------

Release 2.1 is the production base of the 133 MHz grade. It has release
2.0's RTL, function, period, ports, pin places and port budgets, so the ID
stays 0x47440002, and it is laid out again from that RTL with what a later
metal-only fix needs: spare cells, decoupling, and clock nets spaced as a
production block carries them. The chip takes a new GDS, new timing models
and an abstract whose antenna figures may differ. The outline and every pin
stay as in release 1.2's abstract.

What a later fix may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix on this base changes wires and vias from Metal1 to Metal5 only. It
never adds, removes, resizes or moves a cell, and never changes a base
layer, TopVia1 or TopMetal1. Its sign-off configuration keeps base_layers,
clock_tree, ports, pins and outline frozen, with TopVia1 and TopMetal1 among
the held layers. Everything a fix can use must therefore be in the base
before the fix is known: logic, a register with reset and scan, hold delay
and an antenna diode near every register. The spare plan below is fixed
from this rule alone, and a fix takes what the base has.

A fix routes on the filled database and never removes or places fill or
decap. The kit's decap cells are spacers like the fill cells, so the usual
round of removing fill, routing and filling again would delete them all
(review row X6). A fix may move a spare flop's RESET_B from its reset tree
to the group's tiehi or to another reset net in reach, which gives a
register with a synchronous clear or one cleared by another domain's
reset. A fix that builds a synchronizer stage from a spare flop also takes
that flop out of its chain by metal, so that its Q drives only the next
stage (X4). A fix that adds a crossing names its new holding register in
the crossing entries of its sign-off configuration.

Spare groups
~~~~~~~~~~~~

Spare groups sit on a grid of 150 um pitch over the logic spine between the
macro columns, the channels below the macros and the south band, with
points in every channel, since a plain grid misses the macro input and
output registers there (X2). A register then has a group within about
150 um Manhattan. That is about 26 fF and 4 ps of wire RC, which a spare
nand2_1 drives in 0.20 to 0.28 ns at slow, short enough for a patched path
in a core cycle. Grid points inside a macro or its halo, or with no
register within reach, are dropped, which leaves about 140 groups. Each
group holds:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Cell
     - Count
     - Area (um2)
     - Use in a fix
   * - sg13g2_nand2_1
     - 2
     - 14.5
     - logic
   * - sg13g2_nor2_1
     - 2
     - 14.5
     - logic
   * - sg13g2_inv_1
     - 2
     - 10.9
     - logic, polarity
   * - sg13g2_mux2_1
     - 1
     - 18.1
     - select, hold of a value
   * - sg13g2_xor2_1
     - 1
     - 14.5
     - compare, toggle
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 18.1
     - logic
   * - sg13g2_buf_2
     - 1
     - 9.1
     - drive a longer patched net
   * - sg13g2_dlygate4sd3_1
     - 1
     - 16.3
     - hold delay at fast
   * - sg13g2_antennanp
     - 1
     - 5.4
     - diode for a rerouted net
   * - sg13g2_sdfrbp_1
     - 1
     - 68.9
     - register with reset and scan
   * - sg13g2_tielo, sg13g2_tiehi
     - 2, 1
     - 21.8
     - ties of the spare inputs, and a constant 1 for a fix
   * - group
     - 17
     - 212.3
     -

The group has 24 tied inputs, the 23 logic inputs and the flop's D. The
kit's fanout limit of 8 binds ties too, so three tie cells each take eight,
and the flow's tie stage, which gives every tied pin its own tie, never runs
over the spares. Two ties are low and one is high, so that a fix finds a
constant of either value in the group (X1). The diode's pin stays open
until a fix joins it to a net.

At fast the delay cell gives 0.245 to 0.256 ns after the early derate, and
with the group's buffer 0.30 to 0.33 ns, which mends a hold miss of about
0.3 ns. A larger miss takes the delay cell of the next group too (X3). A
second delay cell in every group would need a fourth tie and bring the
cell count within about 30 cells of its bound.
Every spare output is unloaded. A fix rewires a spare's inputs from its tie
to the nets it needs, and the freed tie output stays as it is.

Every spare has the name prefix spare\_, then its group and kind
(spare_g017_nand2_0, spare_g017_flop, spare_g017_tie_2), and the tie nets
are spare_net_gNNN_tie_0 to 2. The logic spares and their ties are fixed in
place and dont_touch, so that no repair or legalization moves or sizes
them. The spare flops are neither, because the tree builder must take each
as a sink and hold repair may buffer its scan hops.

The groups go in after global placement, before the scan chains are
stitched, so that the legalizer makes room for them among cells that are
still loosely placed, and the stitcher takes the spare flops into chains by
location with the rest. The 115 groups add about 1,960 cells and 24,400 um2,
3% of the standard-cell area, inside the grade's bounds below.

Spare flops
~~~~~~~~~~~

A spare flop must be usable without changing a clock tree, a reset tree or
a chain, so each is wired into all three in the base:

- Its clock pin is a sink of the branch that clocks the registers around
  it. In core it hangs behind the unit's root gate (draw, fetch or compose),
  found by following the nearest register's clock up through its leaf gate,
  so it toggles only while that unit runs and costs nothing in idle. Near
  the wake controller, the crossing receivers and the pix ungated branch it
  takes the ungated net of its domain, and in ring the ring root. It gets
  no leaf buffer of its own, since it sits among the registers of its
  branch and the tree builder clusters it with them.
- RESET_B is a load of its domain's reset tree, taken from a nearby
  register of the same domain before the reset trees are built, so that the
  reset tree is built with it.
- D is on one of the group's ties, so that it holds 0 after reset and in
  capture.
- SCD and SCE put it in a chain of its domain. The stitcher's chains stay
  within one flop of each other in each domain, spares included.

A fix that uses the flop moves D from the tie to the new logic and takes Q
to its loads, and Q keeps feeding the next SCD in the chain. Every group
has one flop. A group takes the domain of the registers nearest to it, and
the groups nearest to the pix and ring registers are given to those domains
until each has at least eight.

A new crossing bit needs flops on particular branches and resets: a pix
receiver on the ungated pix branch, since a COMMIT in standby reaches pix,
and ring or core receivers beside their synchronizers. The grid gives such
flops only by chance (X1), so one more spare flop sits beside the first
stage of every synchronizer, on that stage's clock net and reset net, in a
chain of its domain, with D on a tie of its own. It has the name
spare_xNN_flop and its tie spare_xNN_tie.

A spare flop on an existing leaf costs its clock pin (2.9 fF) and its own
clock power, about 3 uW at typical while its branch runs. Behind the root
gates that is about 0.35 mW of workload power for all of them and nearly
nothing in idle. On the ungated core clock with a leaf buffer each, the same
flops would take about 14 uW each and the idle share from 7.1% to 11 to 13%,
which the idle limit of 12% cannot carry (the margin is 1.47 mW). The
closing run reports the spares' own share of idle and workload power.

Decoupling
~~~~~~~~~~

Release 2.0 has no decap. Fill goes in after routing, and a decap cell
placed there breaks the kit's Metal1 spacing to the routed wires. In this
release decap cells (sg13g2_decap_4 and sg13g2_decap_8) go in at the end of
global routing, after the shift balance, the twin tuning, the repairs and
the antenna diodes have taken their rows, and before detailed routing,
which then routes around them. They take free sites only, so no placed cell
moves.

They go first beside the clock roots, the root gates and the clock buffers,
which switch every cycle, and then across the units in proportion to their
switching power. Together they take at least 5% of the standard-cell area,
about 43,000 um2 or 3,400 decap_8 cells. Decap is neither a standard cell of
the bounds nor of the sign-off's cell figures, so it counts in neither.
Fill goes in after routing as before.

Clock nets
~~~~~~~~~~

Every clock net above the leaf level gets a non-default rule of double
spacing (0.36 um on Metal1, 0.42 um on Metal2 to Metal5, default width).
Those are the nets that drive a clock buffer, a gate, a root mux or an SRAM
clock twin, as opposed to leaf nets, whose loads are register or SRAM clock
pins. The rule keeps the upper tree, whose edges set every register's
arrival, away from coupling, and it is set before global routing so that
the router reserves the tracks. The nets above the leaf carry about two
thirds of the clock wire (67% on release 2.0), most of it on Metal4 and
Metal5, so the rule costs tracks there. Leaf nets stay at the default rule.

An SRAM clock pin hangs on its own buffer (the twin of section Timing
budgets). A twin may add at most 200 um of wire to a tree net. A read port
whose early enough feed is further away gets a buffered branch: a buffer
beside the feed's nearest pin drives its own net to the twin at the SRAM
pin. The long wire then sits on the branch, not on an upper tree net where
it would delay every register behind it, and the branch buffer's delay is
taken from the feed's arrival like any other term of the lead. The read
ports keep their band (lead 0.2 to 0.3 ns over their capture flops, slew at
most 0.1 ns, earliest capture flop at least 0.11 ns). The global-route
estimate does not see the spacing rule, and the full routes of the repairs
move the long branch nets, so the twins are tuned once more on the final
global routes and aimed at 0.25 ns there, to within 0.015 ns, since on the
layout of release 4.1 the leads read up to 0.023 ns less on the routed
wires after the ECO stage than on the final global routes (X5 gave 0.24 ns
within 0.025 ns from an estimate that read 0.01 to 0.025 ns under the
routed wires). The leads are measured again at func
slow on the routed parasitics, where the eco stage and the clock check
bound them. The shift balance of section Scan skew stays as it is.

Costs
~~~~~

Spares and their ties count as standard cells, decap and fill do not, as in
the sign-off's figures. Release 2.0's bounds hold for this release.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (closing-4)
     - Expected in 2.1
     - Bound
   * - standard cells as placed
     - 40,525
     - about 42,500
     - 43,450
   * - standard-cell area (um2)
     - 834,096
     - about 858,500
     - 895,800
   * - workload power, standard cells, typical (mW)
     - 26.32
     - about 26.7
     - 30
   * - idle share of workload power
     - 7.08%
     - about 7.1%
     - 12%
   * - decap area (um2)
     - 0
     - at least 43,000
     - at least 5% of the standard-cell area

Synthesis is unchanged, the core reset tree stays within 2.5 ns at func
slow, and utilization rises by about 1.6 points. The spares' inventory by
kind, domain, instance and place is a generated table that ships with the
hand-off.

As built
~~~~~~~~

The spare grid is cut into equal strips of at most 150 um: 7 columns by 13
rows over the spine and five points along the middle of each macro channel,
141 points, of which 2 have no register within 150 um and are dropped. The
139 groups put every register within 143 um of each logic kind. The band
under the macro columns has no points of its own, since its few registers
lie beside the lowest channels.

A grid flop needs a clock leaf shared with ordinary registers of its branch,
and in the west channels every register of the pix and core branches hangs
behind a leaf gate. The spare stage therefore gives the flops of the 139
groups to the domains so that every register has one of its own domain as
near as it can (core 110, pix 19, ring 10). It places a flop beside its
group where a sink of its branch lies within 20 um, and otherwise beside
that sink, and after the tree is built a flop left alone on a leaf takes the
nearest leaf of its branch that has registers and room (78 flops on the
release layout). A register then has a spare flop of its domain within 454
um (core), 457 um (pix) and 293 um (ring), not within 150 um, and the spare
check bounds that distance at 650 um. On the clock gates' leaves the flops
ran about 0.5 ns early and failed the sign-off's port skew, and beside the
read capture flops they moved the read leads out of their band (run
spares-1).

The 16 synchronizers on a reset tree have a crossing spare each: core 4, pix
4 and ring 8. The three clear synchronizers have no reset tree and get none.
Decap came to 4,095 cells and 47,737 um2 (5.5%), and the kit's Metal1 rule
held with decap placed before detailed routing (DRC clean in the sign-off).
The routed clock nets above the leaf level carry 63.9% of the clock wire.

The read-port twins needed more than the plan said. A far read port's branch
buffer and long wire delay the twin's edge by more than a fixed figure per
micron, so the tuner measures that rate on each twin while it hangs on a
branch. The full global routes after the repairs moved the long branch nets
and their leads by up to 0.05 ns, so the twins are tuned once more on the
final routes, and hold at the SRAM inputs is repaired after that. On the
release layout the six read ports lead by 0.221 to 0.244 ns, with their
earliest capture flop at 0.161 ns or more and at most 0.050 ns of clock slew
(clock check at func slow, run int-2).

The spares and the branch and hold buffers brought the standard cells as
placed to 43,180 against the bound of 43,450, and their area to 867,944 um2
against 895,800 um2. A second delay cell in every group would not fit.

Metal-only functional ECO
-------------------------

The files and make targets named in this section are those of release
commit 314307c. Release 3.0 folds the change into the RTL (section
Derivative in a smaller outline).

Release 2.2 mends a fault of release 2.1's RTL on 2.1's routed database,
with wires and vias alone, from the spare cells that 2.1 carries. The chip
keeps 2.1's base layers, TopVia1, TopMetal1, footprint, pins and scan
chains, and takes new metal and via masks, a new GDS and new timing models.
The ID becomes 0x47440003. Registers, commands, ports, pin places, port
budgets and the core period stay as they are.

The fault
~~~~~~~~~

The planner walks the RLE stream up to 64 bytes ahead of the decoder, in
bursts of one to four beats that end at a 32-byte boundary, and the memory
port holds two stream words: the word on offer to the decoder and its
spare. The decoder takes one word for each run, so a word stays on offer
for as many core cycles as its run has pixels. The stream shares landing
FIFO 1 with layers 1 and 3. A stream beat that finds both holding
registers full stays at the head of FIFO 1, and the beats of layers 1 and 3
queue behind it. Once FIFO 1 is full, the beat register at the read port
waits too and read data stops for all four layers.

With runs of 4,096 pixels the word at the head of FIFO 1 waits for the run
in the decoder to end, 4,096 core cycles, and then for the next. A panel
line is 3,491 core cycles at 7.52 ns, so with four layers shown at the
default line the fetch of layers 1 and 3 misses its line, the compositor
shows black and the underflow flag is set. The bench sees it from runs of
about 200 pixels (run bench-3). The interface note allows runs of 1 to
4,096 pixels and promises no underflow line, so the RTL is wrong and the
note stands.

The fix
~~~~~~~

Since one lane takes 4,096 cycles for a run and a panel line lasts 3,491,
no stream word may wait in a landing FIFO that a shown layer shares. The
planner therefore reads the stream one beat (two words) at a time, and asks
for the next beat only once the decoder has taken every word asked for.
Both words of a beat then land in the two holding registers. The patch
(eco/rtl.patch) changes three lines of the pixel planner and the ID
constant::

  stream_beats = 3'd1
  stream_issue = ... & (stream_words == 5'd0)
  BLOCK_ID     = 32'h4744_0003

The RLE rate at short runs falls, since each beat costs a read round trip
for two runs. Full bursts while layers 1 and 3 are off would keep the old
rate there, but cost a compare of the layer enables and a second issue
path, more than the spares near the planner give, so the fix does not do
it. The bench measures the rate at runs of 1, 4, 16, 64 and 1,024 pixels
on 2.1 and 2.2 (make eco-bench-rate, record bench-4): 0.462, 0.772, 0.940,
0.983 and 0.998 pixels per core cycle before, 0.095, 0.295, 0.774, 0.933
and 0.995 after. Runs of 16 pixels and shorter lose more than 10% (up to
79% at one pixel), because every two words cost a read round trip of
about 21 cycles with the testbench's memory. The interface note states the
rates.

Gate-level patch
~~~~~~~~~~~~~~~~

No tool derives a functional patch, so the patch was written by hand on
2.1's netlist and checked against the resynthesized patched RTL. In the
netlist the burst length is three nets of the source address bits 4:3
(bit 0 is source[3] itself, bit 1 an a21oi, bit 2 a nor2), and they feed
the source step, the slack and stream-word adders, the issue compare and
the read length through the read-select mux. The patch forces the burst
length to one beat where it is used, replaces the issue compare by a
zero test of stream_words, clears the stream's read length, and adds the
ID bit:

* the nor2 and a21oi that form bits 2 and 1 of the burst length get a
  tiehi input, so both bits are 0;
* three inputs that read bit 0 of the burst length move to a net that the
  same gate already reads (an AND with itself), so bit 0 is 1 there;
* the issue condition's nand4 takes ``stream_words == 0`` from four spare
  gates in place of the compare;
* the two read-length bits of the stream select are each cleared through
  a nor2 and an inverter (an OR with the stream select);
* bit 0 of the read data takes an OR with the ID select through a mux2.

The changed cone reaches the planner's source, slack, stream_words, select
and read-valid registers and its clock gate's enable, the read tags of the
datapath, and the memory port's read length, last block and crossing
flags. It needs nine spare cells in three groups: 4 nor2, 1 nand2, 1 a21oi,
2 inverters and 1 mux2.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Group
     - Cells used
     - Function
   * - spare_g086
     - nor2_0, nor2_1, nand2_0, aoi21
     - ``stream_words == 0`` for the issue nand4
   * - spare_g078
     - nor2_0, nor2_1, inv_0, inv_1
     - read length bits 0 and 1 cleared for the stream select
   * - spare_g025
     - mux2
     - ID bit 0

The connections stand spare by spare in eco/connections.tsv, which the ECO
stage reads. Each group's three ties drive eight inputs each. The used
gates free 18 tie loads, and the two tiehi inputs of the patch take two of
the three freed on spare_g086's tiehi, which then drives seven. No tie
drives more than eight inputs.

The groups lie 23 to 89 um (spare_g086) from the stream-word registers and
the issue nand4, 77 to 93 um (spare_g078) from the read-length gates, and
69 to 97 um (spare_g025) from the read-data gates. A placement estimate
with the patch applied (wire RC from the flow's layer settings, the same
estimate before and after) gives these worst slacks through the changed
pins:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Changed pin
     - Setup before (func slow)
     - Setup after
     - Hold after (func fast)
     - Hold after (shift fast)
   * - issue nand4 (stream_words == 0)
     - 3.509
     - 4.389
     - 0.421
     - 0.422
   * - read length bit 0 (mux2 of the first table)
     - 3.073
     - 1.905
     - 0.489
     - 0.489
   * - read length bit 1 (nor2, inverter)
     - 2.040
     - 1.575
     - 0.523
     - 0.523
   * - source step bit 3
     - 1.802
     - 1.029
     - 0.726
     - 0.726
   * - slack adder bit 1
     - 2.623
     - 0.695
     - 0.535
     - 0.535
   * - stream-word adder bit 1
     - 3.225
     - 1.588
     - 0.839
     - 0.839
   * - ID bit 0 (ring)
     - 34.409
     - 34.019
     - 0.462
     - 0.462

The slack adder's 0.695 ns is the path that already ran through the other
input of the same nand2, not a new one. Every changed path keeps well over
the 0.1 ns of setup and 0.03 ns of hold that the ECO level asks, so no
spare delay cell is planned. The issue condition also feeds the planner's
clock gate enable, which is timed against the gate's earlier clock like
every enable.

Logic that the patch leaves dead (the compare's gates, the burst-length
XOR) stays where it is, with its inputs on their nets.

Spare flops' resets
~~~~~~~~~~~~~~~~~~~

Release 2.1 moved 78 spare flops after the clock tree to a leaf with
registers of their branch. Most stayed in place with a long clock wire to
that leaf. The few moved beside a far register kept their reset wire to
their group, and they carry the core reset tree's latest arrival (1.84 ns)
and worst slew (0.86 ns). The ECO moves only those onto a reset net of their
own domain near their new place: a leaf net with a free load, or, where
every net in reach holds eight loads, through the group's spare buffer,
which takes over one register of a full net together with the flop. The
rows stand in the section "SPARE FLOP RESETS" of eco/connections.tsv, and
the nets are listed below. Target: the core reset tree's latest arrival at
most 1.6 ns and its worst slew at a reset pin at most 0.5 ns in every
domain, with no spare flop the worst, and recovery at slow and removal at
fast met.

Routing
~~~~~~~

The [frozen] clock_tree item holds the tree's cells, places and sinks but
not its wires, and the router moves neighbours and clock trunks when it
reroutes. A read-port lead that moved from 0.22 to 0.17 ns could not be
mended by metal alone, and the worst setup path (the read of
u_layer_buffer1) moves with its lead. The ECO stage therefore routes only
the changed nets and holds every other net's wires as they are, the clock
nets first. It reads 2.1's routed database after checking its routed DEF
against a committed digest, applies the table, routes the changed nets in
a separate session in which every other net is fixed wiring, and splices
their wires into the database. Fill and decap stay in place. The changed
nets are routed on Metal1 to Metal4, so that Via4 and Metal5 can stay as
2.1 has them, and a changed net that breaks an antenna rule takes a spare
diode of a nearby group or a layer jump.

The ECO level checks every clock net's wires against 2.1's and measures the
six read-port leads, their slew and the earliest capture flop again, and a
layer-by-layer comparison of the two GDS lists the masks that change.

Levels and sign-off
~~~~~~~~~~~~~~~~~~~

The base level abelia_gdc stays release 2.1, built from the locked RTL,
and still passes sign-off. The ECO level abelia_gdc-eco2 signs off the
patched copy (make eco-sources) against the ECO's layout, with a [frozen]
table whose start is the base build's routed database and which keeps
base_layers, clock_tree, ports, pins, pin_order and outline, with TopVia1
and TopMetal1 among its layers. Its goals allow no cell added, removed,
moved or resized and at most 500 nets rerouted. make signoff builds and
signs off both levels.

As built
~~~~~~~~

The table (eco/connections.tsv) has 77 rows: 36 for the fix, on nine spare
cells of spare_g086, spare_g078 and spare_g025 and one pin each of nine
cells of the design, and 41 for the spare flops' resets. The first table
cleared read-length bit 0 through spare_g078's mux2, whose two inputs on
the stream select gave that net a ninth load. The sign-off's fanout check
found it on the first ECO layout, and the bit now takes the group's second
nor2 and inverter, as bit 1 does.

Fourteen spare flops had their resets moved (record resets-2 and the table
itself). The twelve that 2.1 moved beside a far register leave their long
reset wires. Pix flops g092, g094 and g095 take a spare buffer fed from a
reset net one level above the leaves. Core flops g123, g124 and g135 take a
leaf with a free load. Core flops g021, g022, g137, g138, g046 and g093 take
a load that is freed on a full leaf by moving registers behind a spare
buffer of a nearby group (eleven registers on five buffers). With those
rows the ring tree's latest pin and the pix tree's worst slew were still
at spare flops that 2.1 never moved (spare_g006_flop 3 ps after the ring
registers, spare_g038_flop at the end of its leaf), so those two flops
take a free load on a net above the leaves of their own trees.

The ECO stage changed 70 nets (17 new) and routed 53 again: 45 changed
nets and 8 neighbours whose Metal2 wires covered a spare pin that had been
open. 25 nets that only lost pins kept their wires less the branches to
those pins. That is 78 nets with changed wires, and every other net, the
1,434 nets on the clock rule among them, kept its wires byte for byte in
the DEF. The router found no violation and no antenna fault, so no diode
was used. Via4 and Metal5 changed all the same: the old reset wires of the
far spare flops ran mostly on Metal5 (6,885 um and 105 Via4 left the
layout), ``_0938_`` lost the Metal5 branch to the pin it gave up, and
``_0535_``, which gained a pin, was routed again below Metal5. The frozen
layers are therefore TopVia1 and TopMetal1, and the changed masks are
Metal1 to Metal5 and Via1 to Via4 (make eco-masks).

On the sign-off's own extraction every path through a changed net keeps
at least 1.111 ns of setup at func slow and 0.196 ns of hold at func and
shift fast (make eco-paths), so no spare delay cell was needed. The six
read-port leads stay at 0.221 to 0.244 ns with their clock wires
unchanged, and the whole design's setup and hold slack at sign-off move by
less than 3 ps.

Derivative in a smaller outline
-------------------------------

Release 3.0 is the block for the chip owner's next die, which is a full
mask set. It has release 2.2's function, registers, commands, ports and ID
(0x47440003), and the chip tells the derivative from its own ID. The RLE
fault of 2.1 is mended at its cause, so short runs draw at 2.1's rate
again, and the block is laid out again in an outline 20% smaller at the
same aspect ratio, with every spare flop placed where a metal-only fix can
use it. Period, clocks, ports, pin names, port budgets and every mission
target stay. Releases 2.2 and older are rebuilt from their own commits.

Stream buffer
~~~~~~~~~~~~~

The cause of 2.1's fault stays as described above: one lane takes up to
4,096 cycles for a run, a panel line lasts 3,491, so no stream word may wait
in landing FIFO 1, which layers 1 and 3 share. Release 2.2 read the stream
one beat at a time and lost up to 79% of the rate at short runs. In 3.0 the
stream gets storage of its own in the pixel datapath
(``stream_buffer``), between the memory port's source stream and the RLE
decoder:

- 14 entries of 28 bits. An entry holds only what the decoder reads, the
  run length less one (bits 27:16) and the RGB565 color (bits 15:0). With
  the memory port's two holding registers of the source stream (the word
  on offer and its spare) that makes room for 16 words, the 64 bytes of
  2.1's read-ahead.
- The planner's issue rule is 2.1's: a stream burst of one to four beats
  goes out only while the words asked for and not yet decoded, its own
  burst included, number no more than 16. Every word in flight therefore
  has a place outside the landing FIFO. A rule on free entries alone would
  not do, because the tag FIFO lets three bursts be outstanding: three
  8-word bursts issued into an empty buffer would each see room, and 8
  words would stay in FIFO 1 for a whole run (review row Y1).
- A stream word is taken from the offer register in the cycle it is
  offered whenever the buffer is not full, so it leaves the landing FIFO
  at once. By the issue rule the buffer is full only when at most two
  words remain outside it, and those sit in the holding registers.
- With the buffer empty and the decoder ready (no run left), the arriving
  word goes straight to the decoder in the cycle it is offered, as in 2.1,
  so the round trip from issue to decode stays 2.1's. One more register on
  that path cost about 2% at one-pixel runs in a trial (0.455 pixels a
  cycle, 0.002 over the bound of 0.453, review rows Y2 and Z7). Otherwise the decoder takes the oldest entry in
  the cycle its run ends.
- Write and read pointers and a count are cleared by the core reset and,
  like the decoder, by the start of a command, by the discard of words left
  over from a finished box and by an abort. The entries have no reset and
  are written under a per-entry enable, so synthesis gates their clocks in
  groups. Every flop is a scan flop in a core chain, as everywhere else.

The read arbiter's order (layers before drawing), the fill and copy paths
and every other register stay. The interface note states a read-ahead of
64 bytes after an RLE stream for every release that has the RLE command.
Release 2.2 read at most 8 bytes ahead under the same ID, so the
integration notes give the 64 bytes as a difference of 3.0 from 2.2:
software written for 2.2 must leave 64 bytes mapped after a stream
(review rows Y5 and Z6).

The bench is release 2.2's and is locked: its draws beside four layers,
the YUV layer among them, at runs up to 4,096 pixels, must pass at 7.52 ns
and in the sign-off's gate simulation. The RLE rate at runs of 1, 4, 16,
64 and 1,024 pixels, measured by the bench's rle_rate run, must be at
least 98% of 2.1's: 0.453, 0.757, 0.921, 0.963 and 0.978 pixels per core
cycle against 0.462, 0.772, 0.940, 0.983 and 0.998 (run bench-4). The
sign-off's bench holds its maximum of twelve runs already, so a project
check that make signoff runs bounds the rates. The assertion proof of the
pixel processor covers the buffer: no word lost or taken twice, and never
more words asked for and not yet decoded than the buffer and the two
holding registers can keep.

Outline
~~~~~~~

The chip owner gives 3.0 an outline of at most 3,500,000 um2 at 1.25 wide
to tall. On the row and site grid with 2.1's core margins that is:

- core: 4,309 sites x 436 rows = 2,068.32 x 1,648.08 um (3,408,756 um2)
- die: 2,088.48 x 1,670.76 um = 3,489,349 um2, 1.2500 wide to tall
- macros: 10 x 150,650 um2 = 1.507 mm2, as before
- standard cells: 2.1's synthesized netlist with scan flops in, which 2.2
  kept, is 0.720 mm2 at the floorplan stage (run closing-5), and the
  stream buffer adds about 0.03 mm2

The starting utilization is then (0.750 + 1.507) / 3.409 = 66%, against
52% in 2.1 (set as 53%). This is the chip owner's figure for 3.0, and it replaces 53% in
the flow's settings and in the floorplan check, which allows 7 points of
repair on top. The specification's die-area limit of 4,372,000 um2 still
holds and the sign-off configuration carries the 3,500,000 um2 goal beside
it. The measured figure at the floorplan stage goes into the settings at
RTL freeze with the outline (review row Y4). The check's bound on the
gap below each macro follows the channel rows and halos (Z3).

Floorplan
~~~~~~~~~

The data flow is 2.1's, so the arrangement is too: two columns of five
macros flush with the west and east core edges, in R0 with their pins
facing south. West, north to south: span buffer, output buffers even 0,
even 1, odd 0, odd 1. East: command FIFO, layer buffers 0 to 3. The spine
between the columns is 2,068.32 - 2 x 685.49 = 697 um wide (909 um in
2.1). In data-flow order it holds the memory port at the AXI pins, the
command fetcher and pixel processor beside the command FIFO and span
buffer, the layer fetchers beside the layer buffers, and the compositor
between the layer and output buffers.

Five macros at 2.1's pitch of 319.77 um would be 1,599 um tall and leave a
band of 49 um. The channels are sized again from their content instead. A
channel holds its macro's 118 input and output registers, their hold cells
and ties, and the spare groups along it, about 11,500 um2 (review row Y5),
and carries the macro's 118 signals on Metal3 and Metal5 to the spine. We
plan 10 rows between the halos, 37.8 um of rows (25,900 um2) and 57.8 um of
routing height with the halos, about 137 tracks on each horizontal layer.
The macro pitch becomes 74 rows (279.72 um), a column 1,399 um, and the
band under each column about 249 um, as in 2.1. The trials at placement
and global route decide between 8, 10 and 12 rows (record outline-1).

The band holds the panel pins and their port buffers under the west
column and the ring pins under the east column. The display timing
generator stays beside the output buffers' read ports and the panel pins,
at the south end of the spine or in the west band, and the ring node near
the ring pins, as the placer finds best. The core root and the three core
root gates sit in the middle of the spine, the pix root near the display
timing generator and the ring root near the ring node. Placement density
in the spine rises to about 70%, since the spine holds most of the logic
in two thirds of 2.1's area, so the global placement density goes from
0.62 to about 0.72. Otherwise about 95,000 um2 of spine logic would spread
into the channels and bands (Z4).

Pins keep release 2.1's names, edges, layers and order along each edge,
and their positions are spread over the new edges:

- north: 258 AXI pins with core_clk and core_rst_n on Metal2, over the
  spine only, since the top macros stand at the north edge. 260 pins in
  about 677 um leave 2.6 um each, five Metal2 tracks.
- south: the panel pins and pix_clk, pix_rst_n on Metal2, under the west
  column's band.
- east: the ring pins on Metal3, in the east band.
- west: the scan pins on Metal3, in the west band.

The footprint check compares names, edges, layers and order with 2.1's
abstract instead of positions, and the chip takes a new abstract.

Spares
~~~~~~

The spare groups keep 2.1's kinds and rule: every register within about
150 um of each spare logic kind. 2.1 reached that with strips of at most
150 um, whose farthest point lies 106 um from the group. In 3.0 the strips
are as large as the rule allows, so that the cell count holds (Z1): about
210 um in the spine (farthest point about 135 um from its group), three
groups along each channel, and groups over the bands only where registers
lie (Z2). That is about 74 groups against 139 in 2.1 and 105 at 2.1's
pitch. A group's likely connections must lie
on its own side of a macro: in 2.2 wires of changed nets followed the west
column's middle macros for about 1,000 um on Metal2 to Metal4, which the
macros block. Each channel therefore keeps groups of its own, and the
spare check reports each group's region.

Every spare flop is placed beside a register of its domain and takes that
register's clock net and reset net before the clock tree and the reset
trees are built. The tree builder then clusters it with those registers,
so its leaf driver is within 150 um of it, and the reset tree gives it a
reset buffer within 200 um. 2.1 moved 78 flops after the clock tree to a
leaf of their branch, up to 1,169 um from their groups, and left their reset
wires behind (runs spares-1, resets-2); 3.0 moves none. A core flop in the
west channels, where every core register hangs behind a leaf clock gate,
takes that gated clock and is usable for fixes in logic under the same
enable. Pix and ring have at least eight spare flops each, and every
register has a spare flop of its own domain within about 450 um. The
crossing spares beside the synchronizers stay. Once the reset trees are
built, a spare flop that is the latest or the worst-slew pin of its tree
moves to another load of its net or a nearer buffer, and the reset check
fails on a spare flop latest or worst in any domain (Z5).

Costs and bounds
~~~~~~~~~~~~~~~~

The first count of the buffer's cost was too low (Z1). A trial synthesis of
the buffer gives 33,241 cells against 2.1's 32,192, that is 1,049 more: 392
scan flops with tied resets, about 300 cells of read select (a22oi, nand4
and a221oi, no mux4 in this library's mapping), 56 clock gates of byte-wide
groups, 113 buffers and the pointers and count. Layout adds about 0.7 cells
to each no-reset flop in 2.1 (ties shared by eight, clock, scan-enable and
data buffers), about 280 here. A first layout trial of 2.1's netlist in
the new outline with 2.1's spare pitch (105 groups) reached global routing
with 43,171 cells, of which 662 more sg13g2_buf_1 than 2.1 from setup
repair at global routing (worst setup -0.558 ns there). We count against
the bounds as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Cells
     - Area (um2)
     - Source
   * - 2.1's layout, as 2.2
     - 43,180
     - 867,944
     - closing-5
   * - new outline, 105 spare groups, at global routing
     - 43,171
     - 863,030
     - outline trial
   * - setup repair at global routing brought back to 2.1's
     - -660
     - -3,600
     - floorplan trials
   * - stream buffer in synthesis
     - +1,049
     - +31,830
     - trial synthesis
   * - layout cells of its 392 no-reset flops
     - +280
     - +1,500
     - 2.1's rate
   * - about 74 spare groups against 105
     - -527
     - -6,580
     - spare rule
   * - expected in 3.0
     - about 43,310
     - about 886,200
     -
   * - bound
     - 43,450
     - 895,800
     -

Synthesis stays under 35,000 cells. The other figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.2
     - Expected in 3.0
     - Bound
   * - workload power, standard cells, typical (mW)
     - 28.06
     - at most 28.06
     - 28.06
   * - idle share of workload power
     - 6.89%
     - about 7%
     - 12%
   * - core reset tree latest arrival (ns)
     - 1.596
     - about 1.4
     - 1.5, every domain
   * - worst slew at a reset pin (ns)
     - 0.281
     - about 0.3
     - 0.5, every domain
   * - die area (um2)
     - 4,371,920
     - 3,489,349
     - 3,500,000

The cell count leaves about 140 cells, so the flow must not add repair
buffers beyond 2.1's, and the larger spare strips carry most of the
saving. The shorter clock, reset and AXI wires of the smaller die work for
that and for the workload power, whose bound is 2.2's figure: the stream buffer's clocks are gated and run
only while stream words arrive. The higher placement density works
against hold, since the hold cells of the SRAM ports crowd the channels.
No spare flop may be the latest or worst-slew pin of a reset tree. Hold
buffers stay within 8% of the standard-cell area, idle power within 12%
of the workload's, IR drop within 3%, and insertion within 3.0 ns and skew
within 0.6 ns in every domain, the SRAM clock pins included. Kept from 2.1:
decap of at least 5% of the standard-cell area, the double-spacing rule on
every clock net above the leaf level, twin wire of at most 200 um, the six
read-port leads of 0.2 to 0.3 ns with at most 0.1 ns of slew and the
earliest capture flop at least 0.11 ns after its port, scan chains within
one flop of each other in each domain, and nothing on TopMetal2.

As built
~~~~~~~~

The outline is as planned. Five global-route trials (record outline-1)
chose 12 channel rows, not 10, and a placement density of 0.70: at 10 rows
and 0.62 the spine filled to its target and pushed 146,000 um2 of the
compositor into the bands, where one path missed setup by 0.56 ns, while 8
rows left most channel gcells at 90% of capacity or more. The band under
the columns is 220 um tall. The starting utilization measured on the
frozen netlist is 66.3%, and 68.0% is placed.

The spare grid is 55 groups over the spine, three along each channel and
16 in two rows at half the bands' height, 101 groups in all with the 16
crossing spares, 1,749 cells. Every register lies within 150.7 um of each
logic kind. Every spare flop stands beside a register of its domain on
that register's clock net, with its leaf driver within 41 um and its reset
driver within 98 um. 26 flops share a gated leaf. A spare flop shares a
first-level reset net with the registers around it unless it lies near the
net's farthest register or more than 100 um from its buffer, when it takes
a buffer of its own. The reset trees group their two lowest levels within
each channel.

Three targets were missed after the attempts of records cells-2 and
resets-3, and stand as open items: 43,549 standard cells against 43,450
(the stream buffer brought about 1,350 cells with its trees and hold
buffers, the smaller grid and sharing took back about 1,000), the core
reset tree's latest arrival of 1.504 ns against 1.5 ns, and a spare flop
latest in the pix tree. The area (894,528 um2), the workload power
(27.42 mW), the skews, leads and slews hold. A pix read port of the west
column found only clock nets 0.4 ns early near its pin in the new outline,
so SRAM pins that miss their aim by more than 0.25 ns now search far feeds
as the core read ports do. The core scan chains came out 1,075 to 1,089
flops long, since the stitcher cuts only between shift segments.

Release 3.1: release 3.0 closed on its own outline
--------------------------------------------------

Release 3.0 passes sign-off and every mission target, but four of its own
items are open: the func-slow and shift-slow timing models read back up to
12 ps optimistic, the core scan chains differ by 14 flops, the core reset
tree arrives 4 ps late with a spare flop latest in pix, and 43,549 cells
are placed against 43,450. A chip cannot take optimistic models or a test
program built on unbalanced chains, so 3.1 closes these on the same die.
It is a layout and hand-off release: 3.0's frozen RTL, bench, model and
constraints, its outline, pin places, period (core 7.52 ns), budgets, ID
(0x47440003) and function stay. The chip takes new GDS, netlist, SPEF,
timing models, chain lengths and an abstract with 3.0's footprint and new
antenna figures.

Timing models
~~~~~~~~~~~~~

The model and the block are timed on the same netlist, SPEF and corner,
with zero port slew and no driving cells, so the 11 to 12 ps of 3.0
(ring_in_data[15] hold 0.7902 against 0.8016 ns at func slow, core_rst_n
hold 1.6860 against 1.6976 ns at shift slow) come from two calculations
and not from the layout. We trace them on 3.0's own layout before 3.1 is
laid out, by hand on one arc of each class:

- func slow: ring_in_data hold, ring_in_valid hold and ring_out_data
  clock to output
- shift slow: core_rst_n, pix_rst_n and ring_in_data hold

For each arc the session that writes the model (its tool, inputs,
constraints copy, derates and the table it stores) is set beside the
session that reads it back (the block's timing from netlist and SPEF with
its own constraints copy), stage by stage, until the figures part. The fix
is made at that cause and shown on 3.0's layout first: its six models are
written again and must pass the unchanged check (10 ps optimistic, 50 ps
pessimistic). A layout change is no fix for a model error, since a
relayout can move a 1 to 2 ps miss under the tolerance by chance, and a
change to the read-back or its constraints filter stands only with the
trace's reason. The read-back also compares every model at a port slew of
0.2 ns on the ring, panel and AXI inputs beside zero slew, because a setup
or hold time stored as one number would be right only at the slew it was
taken at. 3.0's setup and hold arcs are tables over data and clock slew, and the
same 11.4 ps of ring_in_data[15] stands at every data slew up to 0.3 ns
(Q5), so the slew run guards the tables' axes, sets 0.2 ns at the clock
pins as well, and cannot show the fix by itself: the fix is judged by the
trace and the zero-slew check. If the cause lies in the extractor's own arithmetic, shown on the
smallest case, the item stays open with a reason that starts with 'tool:',
and any margin added to a model is stated per arc class and stays within
the 50 ps pessimistic bound. The trace, its result and the six models
before and after are in record models-1.

Scan chains
~~~~~~~~~~~

3.0's stitcher cut the order of each domain only between shift segments
(runs of flops in which a Q feeds only the next flop's D). An 8-flop
segment of the polygon unit (u_pixel.u_polygon.ring) took chain 1 to 1,089
flops and left chain 2 at 1,075, of 6,493 core flops (review row Q6). In
3.1:

- The chains of a domain are within one flop of each other: core chains 0
  to 5 take 1,082 or 1,083 flops, pix (chain 6) and ring (chain 7) are one
  chain each.
- The stitcher may cut inside a shift segment, where the next flop then
  takes the chain's scan input, but never between two synchronizer stages,
  and no chain ends on a synchronizer's first stage. Each first stage and
  the flop that its Q feeds are taken as one unit, since a cut inside
  segments would otherwise part them (Q7).
- The order is chosen to save hold cells. Flops that share a clock gate
  follow each other, since a hop under one gated leaf has little skew to
  repair at fast, and the rest follow the bands of 3.0's order. The saving
  is measured on 3.0's placement before the build.
- A project check that make signoff runs traces every chain in the routed
  netlist from scan_in to scan_out and fails on chains of one domain that
  differ by more than one flop, on an untraceable chain, on a scan flop
  outside every chain and on a chain that ends on a synchronizer's first
  stage. It must fail on 3.0's chains.
- Scan shift simulation passes through every chain, and the shift cycles of
  the test program follow the longest chain (1,083 flops).

Reset trees
~~~~~~~~~~~

The trees stay unbalanced and are built for their latest arrival. 3.0's
core tree already has four buffer levels (root, 8 branches, 58 leaf
drivers and 421 leaves, 488 buffers), and its root buffer stands at the
bypass output. Its synchronizer stands at (1095, 272) um, 1,400 um south
of the core_rst_n pin and 340 um south of the centre of the clear pins, so
the branches and leaf drivers carry long wires (Q1). In 3.1 the core
synchronizer and its scan bypass are placed at the centre of the tree's
loads, the bypass cell is one size up (sg13g2_mux2_2), the buffer beside
it is the root, and there is no trunk. The levels are named by what they
drive:

- the root drives the branch buffers
- a branch drives the buffers that drive leaves
- a leaf driver drives leaf buffers, within a channel or the spine
- a leaf drives flops

The core tree has 3,043 sinks in 3.0's layout. At the kit's fanout of
eight, 8^3 = 512 < 3,043 <= 8^4 = 4,096, so four buffer levels suffice
when the leaves are filled within each channel (3.0's hold 7.23 flops on
average). With a quarter of the places empty at every level the tree would
need about 507 leaves, 85 leaf drivers and a fifth level (Q2), so the
leaves stay full and the shorter groups are taken at the leaf drivers. The
stage delays below are those of 3.0's latest core path (release layout,
func slow), with our plan for 3.1 beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - 3.0 (ns)
     - 3.1 plan (ns)
     - Change
   * - synchronizer output through the bypass
     - 0.254
     - 0.18
     - bypass one size up, root beside it
   * - root
     - 0.238
     - 0.22
     - drives the branches from the load centre
   * - branch
     - 0.404
     - 0.33
     - shorter wires from the centre
   * - leaf driver
     - 0.368
     - 0.32
     - groups shorter than a channel
   * - leaf
     - 0.238
     - 0.24
     -
   * - latest arrival
     - 1.504 (build 9 with a trunk: 1.571)
     - 1.29
     - bound 1.5, plan at most 1.35

Worked from 3.0's stages with only the bypass and root changed, the sum is
1.38 to 1.43 ns (Q1), so the 1.35 ns rests on the shorter branch and leaf
driver wires and is measured by a trial of the tree on 3.0's placement
before 3.1 is built.

Every domain must arrive within 1.5 ns with at most 0.5 ns of slew at a
reset pin at func slow, on the routed layout. No spare flop may be the
latest or the worst-slew pin, and no spare flop may hang under a net of
more than 0.2 ns of slew (spare_g006_flop hung under 0.379 ns in 3.0); the
reset check fails on either. A faster tree eats removal margin: 3.0's core
tree had 0.493 ns of removal slack at fast, so recovery at slow and
removal at fast are reported per domain and must be met in both modes.

Cells and area
~~~~~~~~~~~~~~

The bounds stay 43,450 standard cells as placed and 895,800 um2, and 3.0's
miss stays listed until a build meets it. 3.0 leaves 1,272 um2 of area,
about 98 hold buffers at their mean of 12.9 um2, and builds of 3.0 swung by
434 hold and repair cells on small placement changes (record cells-2), most
of it in the hold repair after the clock tree (Q4). Of 3.0's 1,875 hold
buffers, 112 reach only scan inputs, 110 of them sg13g2_buf_1 (Q3), so the
chain order can save at most about that many on the scan hops alone. The budget of 3.1 against
3.0's layout:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Cells
     - Area (um2)
     - Source
   * - 3.0 as placed
     - 43,549
     - 894,528
     - closing-7
   * - core reset tree of four levels with full leaves, 488 buffers as in 3.0
     - 0
     - 0
     - 3.0's tree
   * - core bypass one size up (mux2_1 to mux2_2)
     - 0
     - +2
     - cell areas
   * - pix spare flops kept off slow nets, up to two buffers
     - +2
     - +29
     - resets-3
   * - chain cuts inside segments (six hops between neighbours)
     - 0
     - 0
     - chain rule
   * - chain order under clock gates, scan-hop hold cells
     - at most -112
     - at most -831
     - 112 on scan hops in 3.0
   * - expected in 3.1
     - about 43,439
     - about 893,728
     -
   * - bound
     - 43,450
     - 895,800
     -

The plan leaves at most 11 cells, far less than one build's swing, so the
count is measured after the clock tree stage's hold repair and at global
routing on each change, and reported
against both 43,450 and 43,549. If it stays over after the chain order
and the trees, the item stays open with the best figure and its cause.

Abstract
~~~~~~~~

The abstract keeps 3.0's footprint: pin names, directions, layers, edges,
order along each edge, positions and outline. Its antenna figures follow
the routing behind each pin and change with every relayout. 3.0's abstract
gives gate area and maximum ratios on its 114 input pins, diffusion area
on 228 pins and partial metal, side and cut areas on every signal pin. The
footprint check sets every antenna statement aside (Q8) and compares the
rest with a reference generated from 3.0's hand-off, and the integration
notes tell the chip to take 3.1's abstract for its antenna check. The
timing arcs are set beside 3.0's from a reference generated the same way,
with 3.0's read-back run to the end. The 56 arcs of the two slow models
that read 11 to 12 ps optimistic in 3.0 are marked in that reference
(Q9).

Stream proof
~~~~~~~~~~~~

The pixel processor's stream proof assumed that the datapath's word count
is zero when a command starts with the tag queues empty. In 3.1 that is an
assertion in the same harness, proved with the rest, and seen failing once
on a mutated clear of the count.

Kept from 3.0
~~~~~~~~~~~~~

Every mission target in both modes at slow and fast at 7.52 ns, the die
area of 3,489,349 um2 with 3.0's outline, workload power of at most 28.06
mW and idle within 12% of it, the spare rule and check, decap of at least
5%, the clock net rule and twin wire, the six read-port leads, slews and
earliest capture flops, nothing on TopMetal2, a fill rate of at least 0.9
per lane and 3.0's RLE rate bounds.

As built
~~~~~~~~

The timing models' 11 to 12 ps came from the model writer's timer, which
leaves the arcs of an input held by case analysis out of a cell's output
slew. The ring clock's root mux has its select held by scan_mode and driven
by a slow net, so the writer saw 0.081 ns of slew at the mux output where
sign-off sees 0.100 ns, and every ring register 11 ps earlier. The same
difference shows on a four-cell netlist, so it is the tool's arithmetic
and stays listed as a tool item. The hand-off now gives the writer
sign-off's slews at the clock-tree outputs behind held inputs, adds no
margin to any arc, and all six models of 3.0's layout read back within
tolerance at zero and 0.2 ns input slew (record models-1).

The chains are as planned: core 1,082 to 1,083 flops, pix 482 and ring
915, stitched under clock gates (record chains-1). The core reset tree
has 464 buffers (402 leaves, 54 twigs, 7 branches and the root) and its
latest arrival is 1.161 ns, under the plan's 1.29 ns: the branch and twig
stages came out near 0.25 ns each from the centre (record resets-4).

The merged layout placed 43,460 cells, 10 over the bound: the chain order
and the trees saved 240 cells, but the clock trees and the shift-mode hold
cells of the ring crossings moved with the new placement. The ECO stage
now removes hold cells that the extracted layout leaves with at least
0.06 ns of hold slack without them, 577 in this layout, and the release
places 42,883 cells and 891,436 um2 (record cells-3).

Release 4.0: eight macros in a smaller outline
----------------------------------------------

Release 4.0 is the block for the chip owner's cost-down die, which takes a
full mask set. It has release 3.1's function, ports, pin names, registers,
commands and ID (0x47440003), the core period of 7.52 ns and every mission
target. Each output line buffer is one two-port 1,024x32 macro
(RM_IHPSG13_2P_1024x32_c2_bm_bist) instead of two 512-word macros, so the
block has eight macros instead of ten, and the outline shrinks by what the
memories free at the same aspect ratio. The chip takes new GDS, netlist,
SPEF, timing models and a new abstract.

Departures from the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two figures of this die depart from the specification. Both are the chip
owner's choice for 4.0:

- Eight macros, six two-port 512x32 and two two-port 1024x32 (one for each
  output line buffer), where the specification has ten two-port 512x32
  with two for each output line buffer.
- A starting utilization of 66.3%, 3.0's figure, where the specification
  has 53%.

Releases 1.0 to 3.1 keep the ten macros and are rebuilt from their own
commits. Every macro is the u_macro instance of its wrapper:

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - Wrapper
     - Master
     - Port A
     - Port B
   * - u_command_fifo
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - core
     - core
   * - u_span_buffer
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - core
     - core
   * - u_layer_buffer0 to u_layer_buffer3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - core
     - core
   * - u_output_even, u_output_odd
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - core
     - pix

A project check that make signoff runs reads every macro instance of the
routed netlist and compares its name and master with this list of eight. It
fails on a missing, extra or renamed instance and on a wrong master, and it
must fail on 3.1's ten macros.

The 1,024-word macro
~~~~~~~~~~~~~~~~~~~~

The figures below are read from the kit's views of both macros (abstract,
Liberty at the three corners and datasheet). The timing ranges run over the
Liberty tables' input and clock slews, or over clock slew and load for the
output.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 512x32
     - 1024x32
   * - size, width x height (um)
     - 685.49 x 219.77
     - 685.49 x 385.37
   * - signal pins
     - 376, south edge, Metal2
     - 380, south edge, Metal2
   * - blocked layers
     - Metal1 to Metal4
     - Metal1 to Metal4
   * - address setup / hold, slow (ns)
     - -1.27 to -0.07 / 0.17 to 1.38
     - -1.27 to -0.07 / 0.17 to 1.38
   * - data and mask setup / hold, slow (ns)
     - -1.08 to -0.34 / 0.45 to 1.20
     - -1.08 to -0.34 / 0.45 to 1.20
   * - MEN and WEN setup / hold, slow (ns)
     - -0.22 to 0.97 / -0.17 to 0.91
     - -0.22 to 0.97 / -0.17 to 0.91
   * - clock pulse width, slow / typical / fast (ns)
     - 0.40 / 0.21 / 0.12
     - 0.40 / 0.21 / 0.12
   * - clock to DOUT, slow, first table row (ns)
     - 6.56 to 6.70
     - 7.41 to 7.55
   * - clock to DOUT, slow, table maximum (ns)
     - 6.86
     - 7.71
   * - leakage, slow (nW)
     - 1,906
     - 3,813
   * - energy per write / read, typical (pJ)
     - 42.3 / 36.0
     - 58.9 / 48.3
   * - datasheet power, typical (uW/MHz)
     - 47.6
     - 61.9

The first table row is the rising output at the lightest clock slew, over
the six loads. Setup, hold and pulse width are the same for both sizes, so
the write ports and the hold repair at the macro inputs are unchanged.

A 1,024-word macro can only be read on pix. On core the data must reach the
capture register within 7.52 ns less 0.25 ns of uncertainty and the
register's setup, with the arc derated by 5%. 7.41 ns is under the period by
itself, but derated it is 7.78 ns. 3.1's worst core path reads layer buffer 1
with 6.91 ns of derated arc and 0.116 ns of slack, so the larger macro on
the same path would miss by about 0.78 ns. On pix the period is 19.531 ns
and the derated maximum is 8.10 ns. The output buffers are written on core
and read on pix, so they can take the larger macro. Every macro read on core
(command FIFO, span buffer, layer buffers) stays at 512 words.

The macros take 10 x 685.49 x 219.77 = 1,506,501 um2 in 3.1 and 6 x
150,650 + 2 x 685.49 x 385.37 = 1,432,235 um2 in 4.0, which frees 74,266 um2.
Leakage does not change (2 x 3,813 nW against 4 x 1,906 nW at slow). Each
pixel of a line is written once and read once, in one macro now where 3.1
split the line over two. From the typical Liberty a pixel costs 16.6 pJ more
to write and 12.3 pJ more to read, 28.9 pJ in all, so 1,024 pixels every
26.25 us add about 1.1 mW of macro power during the active lines (the
datasheet's figures give the same 1.1 mW). This shows only in the sign-off's
power figure. The standard-cell power bounds stay.

RTL change
~~~~~~~~~~

The wrapper sram_2p_1024x32 is sram_2p_512x32 with a 10-bit address. It ties
A_DLY and B_DLY to 1 and the BIST inputs off, and holds MEN low in scan mode.
The chip cannot test the memories through the block, since BIST stays tied
off as in 3.1.

Each output buffer holds pixel x at address x[9:0] of its one macro. The
compositor's x[9] select of the macro and the panel side's multiplexer
between a buffer's two macros go. The even/odd selection of the buffer
stays, and with it a 2:1 multiplexer before the panel registers. The display
read keeps its pipeline depth, so every pixel leaves at the same pix cycle
relative to DE as in 3.1. The locked testbench passes all 12 runs on the
changed RTL (commit faa6b87).

Cells and area
~~~~~~~~~~~~~~

We count what the change removes before synthesis, against 3.1's placed
42,883 cells and 891,436 um2 (record cells-3). In 3.1 each output macro had
68 registers in its channels: write enable, 9 address and 24 data bits on
the core side, and read enable, 9 address and 24 capture bits on pix. 4.0
keeps two macros' worth with 10-bit addresses, and the panel side's select
delay drops from two bits to one over three stages. That is 66 core and 69
pix registers, scan flops of 63.504 um2 (sg13g2_sdfrbpq_1).

.. list-table::
   :header-rows: 1
   :widths: 52 12 14 22

   * - Cause
     - Cells
     - Area (um2)
     - Source
   * - 3.1 as placed
     - 42,883
     - 891,436
     - record cells-3
   * - output registers, 136 less 4 added address bits, and 3 select delay
       bits
     - -135
     - -8,573
     - counted in 3.1's RTL and closing-8
   * - clock gates of those registers (20 in the compositor and 20 on the
       panel side for four buffers)
     - -20
     - -617
     - half of 3.1's, estimate
   * - 4:1 panel select to 2:1 (3.1: 47 a22oi_1, 27 nand2_1) and the x[9]
       decode
     - about -30
     - about -300
     - estimate
   * - tie cells of the removed capture registers' resets (16 for 96)
     - about -8
     - about -58
     - estimate
   * - hold buffers at the output macros' inputs (3.1: 89, 97, 83 and 98,
       5,652 um2), half
     - -184
     - -2,826
     - counted in closing-8
   * - hold buffers at the four added address pins, about two a pin
     - about +8
     - about +123
     - 3.1's rate
   * - SRAM tie cells, 35 for each output macro
     - -70
     - -508
     - counted in closing-8
   * - wrapper select gates, two nor2b_1 a wrapper
     - -4
     - -36
     - counted in closing-8
   * - SRAM clock buffers of even 1 and odd 1
     - -5
     - -107
     - counted in closing-8
   * - spare groups of two channels, 6 x 17 cells at 212.28 um2
     - -102
     - -1,274
     - counted in closing-8
   * - second spare row in the west band, about 8 groups
     - about +136
     - about +1,698
     - spare rule, estimate
   * - clock, reset and scan-enable tree buffers of the removed registers
       at 3.1's mean per register
     - about -86
     - about -1,582
     - estimate
   * - expected in 4.0
     - about 42,383
     - about 877,376
     -
   * - bound
     - 43,450
     - 895,800
     -

The rows marked as counted come from the routed netlist and spare inventory
of 3.1's release build (run closing-8) with the cell areas of the kit's
abstract. The others are estimates, and the tree buffers are the least
certain, since the trees are built again over a different floorplan. The
count leaves about 1,070 cells and 18,400 um2. That is less room than it
seems, since the narrower spine raises density and 3.0's builds swung by 434
hold and repair cells. The count is measured after the clock tree stage's
hold repair and at global routing, as in 3.1.

Outline
~~~~~~~

The outline follows from 3.1's measured starting utilization. 3.1's
floorplan stage (run closing-8) counts 752,281 um2 of cells with scan flops
and 1,506,501 um2 of macros over a core of 2,068.32 x 1,648.08 um (66.3%).
For 4.0:

- cells: 752,281 - 8,573 = 743,708 um2, less only the removed scan flops
- macros: 1,432,235 um2
- core at 66.3%: (743,708 + 1,432,235) / 0.663 = 3,281,966 um2

The chosen first outline is the smallest on the row and site grid at 1.25
wide to tall that holds this core, with 3.1's core margins (10.08 um left
and right, 11.34 um bottom and top):

- core: 4,230 sites x 428 rows = 2,030.40 x 1,617.84 um (3,284,862 um2, 66.2%)
- die: 2,050.56 x 1,640.52 um = 3,363,985 um2, 1.24995 wide to tall
- one row fewer gives 4,220 sites and 66.6%, over 3.0's figure

The die is 125,364 um2 (3.6%) under 3.1's 2,088.48 x 1,670.76 um =
3,489,349 um2 and 36,015 um2 (1.1%) under the goal of 3,400,000 um2. In the
sign-off configuration 3,400,000 um2 replaces 3.0's 3,500,000 um2 as the
die-area goal, and it is fixed at 4.0's RTL freeze after the trials at
placement and global route. The measured figure at the floorplan stage goes
into the flow's settings at the same time. If three well-founded floorplans
at or under 3,400,000 um2 all miss timing or route with overflow at global
route, the miss is listed with the best figure and its cause, and 4.0 goes
on in the smallest outline that closes.

Floorplan
~~~~~~~~~

The columns stay flush with the west and east core edges, in R0 with their
pins facing south. West, north to south: span buffer, output even, output
odd. East: command FIFO, layer buffers 0 to 3.

The floorplan rounds a macro's pitch up to whole rows. At 3.1's 12 channel
rows and 10 um halos a 512-word macro takes ceil((219.77 + 20 + 12 x 3.78) /
3.78) = 76 rows (287.28 um) and a 1,024-word macro ceil((385.37 + 20 + 45.36)
/ 3.78) = 120 rows (453.60 um). The top macro of each column stands at the
core's top edge with no channel above it, so the channels of both top
macros start at row 354 of 428:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Column
     - Pitches (rows)
     - Band below (um)
     - 3.1 (um)
   * - east, five 512-word macros
     - 5 x 76
     - 189.0 (50 rows)
     - 219.2
   * - west, one 512-word and two 1,024-word macros
     - 76 + 2 x 120
     - 430.9 (114 rows)
     - 219.2

The east band holds the ring pins and their buffers. 3.1's ring pins lie
at die y 234.78 to 264.18 um, beside layer buffer 3's channel and above the
new band, so they move down into it, to 160.02 to 189.42 um. The ring node
follows the register block, as in 3.1, where most of it sat in the spine:
the placer puts it at the spine's south end and in the west band, 1,000 um
and more from the ring pins, which costs nothing on the 40 ns ring period
with 18 ns in and 20 ns out. The east band's corner east of about 1,750 um
then holds only layer buffer 3's capture registers. The west band holds the
display timing generator, the panel output and the pix root beside the
output buffers' read channels and the panel pins, which stay on the south
edge under the west column.

The spine between the columns is 2,030.40 - 2 x 685.49 = 659.42 um wide
(3.1: 697.34 um), 5.4% narrower, so its density rises unless logic moves
into the west band. The six core read ports (span buffer, command FIFO,
layer buffers 0 to 3) keep 3.1's channels, DOUT wires and read-port leads,
since they carry the tightest paths (3.1: 0.116 ns at layer buffer 1, whose
macro takes 6.91 ns of the 7.52, run closing-8).

3.1's spare rule puts one row of groups at half a band's height in strips
of at most 90 um. The reach of 160 um is counted in x plus y, so a row
covers a band of at most 2 x (160 - 45) = 230 um, and the 431 um west band
needs two rows. The spares stage therefore takes one row for each 225 um of
a band's height (1.5 spare pitches), a change to the spares script that
gives the 189 um east band one row and the west band two, at a quarter and
three quarters of its height. A band point with no register within reach
that could host a spare flop, such as the east band's corner, gets no
group, since a group there would have no flop and only read capture
registers to serve.

The trials at placement and global route read placement density by zone,
the router's overflow and the congestion map, and decide the channel rows,
whether a macro changes column and where the display side sits (record
outline-2).

Clock trees
~~~~~~~~~~~

The trees drive sixteen macro clock pins instead of twenty: core 14 (both
ports of the six 512-word macros and the write ports of the two output
buffers) and pix 2 (their read ports). Insertion within 3.0 ns and skew
within 0.6 ns in each domain include them. The clock tree check counts the
macro clock pins from every macro instance, per domain, rather than through
a master filter, and must fail on a list that leaves a macro out.

Every file that names the macro master takes both masters: the flow's
settings and scripts, the checks and their make include, the bench's make
include, the synthesis and equivalence scripts with the Makefile's list of
libraries for the equivalence cut, the sign-off configuration and the design
description. The integration notes (section Release 4.0) give the chip the
eight macros by instance and master, the 1,024-word macros' BIST pins tied
off like the others, the macro power change, the new die and the ring pins'
new span.

Footprint and hand-off
~~~~~~~~~~~~~~~~~~~~~~

Pin names, edges, layers and the order along each edge are 3.1's, and the
positions are spread over the new edges. The footprint check compares
names, edges, layers and order with 3.1's abstract, and the chip takes a new
abstract. The abelia_gdc design builds 4.0 from the repository's RTL, and
3.1 is rebuilt from its commit 06ff9c7. The hand-off gives GDS, LEF, the six
timing models read back at zero and 0.2 ns port slew, the netlist, SPEF,
both modes' constraints and the spare inventory. 4.0's arcs are set beside
3.1's, and each move over 100 ps is traced.

Kept from 3.1
~~~~~~~~~~~~~

- scan chains within one flop of each other in each domain
- reset trees within 1.5 ns on 3.1's rules
- spares on 3.0's rule over the new channels and bands
- decap of at least 5% of the standard-cell area
- the clock net rule and twin wire of at most 200 um
- six read-port leads of 0.2 to 0.3 ns, slew of at most 0.1 ns, earliest
  capture flop at least 0.11 ns after its port
- nothing on TopMetal2
- a fill rate of at least 0.9 per lane and the RLE rate check
- timing models within tolerance at zero and 0.2 ns port slew

The budgets stay: at most 43,450 standard cells as placed and 895,800 um2,
workload standard-cell power at typical of at most 28.06 mW with idle at
most 12% of it, hold buffers within 8% of the cell area and IR drop within
3%.

As built
~~~~~~~~

The RTL was frozen at faa6b87 with the outline. The floorplan stage
measured 742,841 um2 of cells with scan flops and 1,432,235 um2 of macros
over the core of 2,030.40 x 1,617.84 um, a starting utilization of 66.2%,
and the die is 2,050.56 x 1,640.52 um (3,363,985 um2). The first floorplan
met setup (+0.098 ns) and hold at global routing without overflow, so no
second floorplan was tried (record outline-2). The placer put the register
block and half the command fetcher into the taller west band, and the
spine's density fell to 0.61 instead of rising.

The first routed layout failed sign-off's slew limit of 0.595 ns on eight
SRAM enable pins (0.65 to 0.72 ns), although the flow's own reports showed
no slew miss. The wrappers' enable gates (nor2b cells, some behind a
repair buffer) stood up to 351 um from the pins they drive. The gates are
now held to their macro's channel and placed under the first pin they
drive, within 32 um of their pins, and sign-off's electrical check
passes. The east band's corner under layer buffer 3 held
only that port's capture registers, so the spares stage now drops a band
point without a register that could host a flop. The ECO stage's hold
recovery keeps a hold cell that feeds an input port's buffer, which the
repair does not remove.

The release layout places 42,398 standard cells and 876,615 um2, 15 cells
over and 761 um2 under the plan's count, with 921 hold buffers (1.51%)
(record cells-4). The clock trees reach 14 core and 2 pix macro clock
pins, with insertion and skew of 2.30 and 0.35 ns in core and 1.69 and
0.18 ns in pix, and the six core read ports lead by 0.227 to 0.244 ns. The
chains are core 1,071 to 1,072 flops, pix 411 and ring 915. The reset
trees arrive within 1.175 ns, and the slowest net above a spare flop is
0.161 ns (record resets-5).

Release 4.1: 4.0 laid out again
-------------------------------

Release 4.1 changes the RTL only where LANES is 3 or 4 (section Size as
built), and keeps 4.0's function, ports, registers, outline, floorplan,
macros and pins. The RTL text of the one-lane block changed all the same,
so synthesis gave another netlist (33,033 cells, 4.0: 33,108, the same
7,638 registers) and the block was laid out again from 4.0's scripts. The
RTL was frozen at 30ce635 on 4.0's outline. No part of the architecture
changed, so the plan had no new review.

Five nets that the flow's repair does not time missed on the new layout,
one after another (record relayout-1). Each fix is in the scripts:

- the wrappers' enable gates take the next drive strength and are kept
  from later repairs, since the command FIFO's write enable pins reached
  0.600 ns against 0.595 ns;
- the scan trees take their sinks through the inverter pairs that
  synthesis and placement leave on scan_mode, whose nets behind the first
  inverter had reached 2.56 ns against the library's 2.51 ns;
- the read-port leads are aimed at 0.25 ns (above);
- a reset tree whose top level is longer than reset_tree_span gets one
  more level, since the pix root drove five twigs 790 um apart at 0.205
  ns of slew against 0.2 ns above a spare flop;
- a spare flop whose clock leaf's driver lies beyond
  spare_flop_clock_reach takes another leaf of its clock net.

The release layout places 43,386 standard cells and 885,505 um2 (bounds
43,450 and 895,800), with 1,932 hold buffers (2.34%), since the ECO stage's
hold repair padded 1,062 buffers after its recovery had left shift fast at
0.038 ns, under its 0.04 ns margin. Sign-off's worst setup and hold are
0.167 and 0.086 ns, the read ports lead by 0.225 to 0.245 ns, the reset
trees arrive within 1.176 ns, and the slowest net above a spare flop is
0.160 ns (record closing-10).
