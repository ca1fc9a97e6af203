Abelia-GDC integration notes
============================

Abelia-GDC is delivered as a hard block, abelia_gdc, laid out flat in IHP
SG13G2. It has four clock inputs, three resets, an AXI4 64-bit master on the
north edge, the panel outputs on the south edge, the register ring on the east
edge and the scan ports on the west edge. What is seen at the ports and
registers is specified in the Abelia-GDC interface note. These notes give what
the chip must provide around the block and what it needs to place, connect
and time it.

Every figure below names the run that gave it. The released layout is that
of release 4.1: release 4.0's block laid out again after an RTL change that
only builds of three or four pixel lanes use. Its changes and figures are in
section Release 4.1, from closing-10, which is the sign-off with the release
bars and the project's checks on a clean clone of the release commit, with
the hand-off of the same build. Release 4.0 (section Release 4.0, from
closing-9 and release-9) has 4.1's function and outline on another layout.
Release 3.1 is the release with the specification's ten macros, and
sections Release 3.1 and Release 3.0 keep its changes and figures. Sections
Release 2.2 and Release 2.1 keep those releases' figures, and the sections
after them give release 2.0's figures where later releases did not measure
them again; they come from int-1, which is the flow on commit 09b077f with
the project's own checks, ``make handoff`` and ``make handoff-arcs`` on the
same layout, and a whole sign-off run of it. Where a figure of an older
release is given below, release 4.1 differs from it unless sections Release
4.1 and Release 4.0 say otherwise.

Figures of releases 1.1 and 1.2 are kept only where a table compares them
with release 2.0. Those of release 1.2 are from closing-3, which built it
from a clean clone and ran the project's checks on it, and from handoff-5,
its hand-off views. Release 1.1 put many pins at other places along their
edges than release 1.0. Releases 1.2 to 2.2 move no pin, release 3.0
moves every pin along its edge, release 3.1 keeps 3.0's pins, release 4.0
moves the north and east pins along their edges, and release 4.1 keeps
4.0's pins.

Release 4.1
-----------

Release 4.1 is release 4.0's block laid out again. The RTL was changed so
that builds with three or four pixel lanes copy at one pixel per lane and
core cycle (plan, section Size as built). The delivered block has one lane,
and at one lane the added logic is left out, so the block draws, composes
and shows as 4.0 does. Its registers, commands, ID (0x47440003), ports,
clocks, period, outline and floorplan are 4.0's. The RTL text changed,
synthesis gave another netlist, and the layout is new. Five misses that
sign-off and the project's checks found on the way were mended in the
layout scripts (record relayout-1): the SRAM enable gates are one drive
strength up, the scan trees reach through inverter pairs on scan_mode, the
read-port clock leads aim 0.01 ns higher, the pix reset tree has a branch
level, and spare flops take a clock leaf within their reach. For the chip
this means:

- Every mask is new, as are the GDS, netlist, SPEF and every timing model.
- The abstract keeps 4.0's outline and pins: every pin shape of the two
  hand-off abstracts is the same.
- The scan chains keep 4.0's lengths: core chains 0 to 5 hold 1,071 or
  1,072 flops, pix chain 6 holds 411 and ring chain 7 915, so a load takes
  1,072 shift cycles. The chains are stitched again, so the test program is
  generated again.
- The eight macro instances and their ties are 4.0's.
- The interface note was corrected where it was false or silent about what
  the block does at its ports (ring write timing, behaviour after a ring
  reset, AXI payloads during a core reset, W lanes, timing field limits,
  the shortest panel line, stopped clocks, STATUS and FLAGS bits, errors).
  None of these is a change of the block.

Figures of release 4.1
~~~~~~~~~~~~~~~~~~~~~~

Sign-off slack of closing-10 on the sign-off's own parasitics, in ns:

=====  =======  ======  =====
Mode   Corner   Setup   Hold
=====  =======  ======  =====
func   slow     0.167   0.303
func   fast     2.524   0.086
shift  slow     24.177  0.303
shift  fast     27.206  0.086
=====  =======  ======  =====

The worst setup paths end at the span unit's read data registers, from
``u_span_buffer``'s read port, as in 4.0. The worst hold paths are scan
hops into landing FIFO 0 of the memory port.

Clocks at func slow (scan at shift slow), SRAM clock pins included:
insertion core 2.34, pix 1.75, ring 1.94 and scan 2.55 ns, skew 0.32,
0.10, 0.12 and 0.32 ns. The six core read ports lead their capture
registers by 0.225 to 0.245 ns, the earliest capture flop by 0.172 ns or
more, at 0.037 to 0.065 ns of clock slew. 1,422 clock nets above the leaf
level carry the double-spacing rule (65.4% of the clock wire), and the
longest twin wire on a tree net is 132 um. Reset trees at func slow: latest arrival core 1.176, pix 1.025 and
ring 0.812 ns, no spare flop the latest or under a net of more than 0.2
ns (slowest such net 0.160 ns). Standard cells 43,386 (885,505 um2, 1,748
of them spare; limit 43,450). Hold buffers are 1,932 cells, 2.34% of the standard-cell area
(4.0: 921, 1.51%): after its hold recovery the ECO stage found shift fast
at 0.038 ns, under its 0.04 ns repair margin, and its repair added 1,062
buffers. Workload power in standard cells at typical 27.56 mW, idle
7.81% of it. These figures are from the project's checks on the
release layout (closing-10).

Timing models of release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written and read back as in 4.0 (closing-10). Most
optimistic and most pessimistic figure of each model against the block,
in ns, the larger of zero and 0.2 ns input slew:

=====  =======  =========================  =========================
Mode   Corner   Most optimistic            Most pessimistic
=====  =======  =========================  =========================
func   slow     0.002, scan_in[3] hold     0.026, axi_rvalid hold
func   fast     0.001, scan_in[5] hold     0.013, axi_rvalid hold
func   typical  0.001, scan_in[5] hold     0.016, axi_rvalid hold
shift  slow     0.002, scan_in[3] hold     0.026, axi_rvalid hold
shift  fast     0.001, scan_in[5] hold     0.013, axi_rvalid hold
shift  typical  0.002, scan_in[5] hold     0.016, axi_rvalid hold
=====  =======  =========================  =========================

``make handoff-arcs`` sets the six models beside 4.0's (reference
generated from 4.0's hand-off rebuilt at its release commit, run arcs-4).
2,086 of the 3,873 arcs moved by more than 100 ps, every one traced (record
arcs-4): 920 of the AXI write channel, mostly later by data path, 337 of
the read address and 227 of the read data channel, both ways by data path,
275 of the ring, mostly by the ring clock's latency, 207 of the panel, 0.10
to 0.37 ns later by the pix clock's latency, 74 of the scan ports, which
reach other flops, and 46 of the write response and the resets. The
budgets of the constraints are met at every port (closing-10). The chip
must take the new models.

Release 4.0
-----------

Release 4.0 is the block for the chip owner's cost-down die: release 3.1's
function with each output line buffer in one two-port 1,024x32 macro, so
eight macros instead of ten, in a die made smaller by what the memories
free (plan, section Release 4.0). Releases 1.0 to 3.1 keep the
specification's ten 512x32 macros. The block's ID stays 0x47440003, and
the chip tells the derivative by its own ID. For the chip this means:

- Every mask is new, as are the GDS, netlist, SPEF and every timing model.
- The abstract is new. The die is 2,050.56 x 1,640.52 um (3,363,985 um2,
  3.1: 2,088.48 x 1,670.76 um). Pin names, directions, layers, edges and
  the order along each edge are 3.1's, and the positions are spread over
  the new edges: the north pins over the narrower spine, and the ring pins
  down into the band under the east column, at 160.02 to 189.42 um from the
  die's south edge (3.1: 234.78 to 264.18 um). The south and west pins keep
  their places (section Outline and pins).
- The chip's floorplan and power plan take eight macro instances, listed
  below. Their supply pins are reached by the block's own grid as in 3.1,
  and the block's supply pins stay its TopMetal1 stripes.
- The scan chains are stitched again: core chains 0 to 5 hold 1,071 or
  1,072 flops, pix chain 6 holds 411 and ring chain 7 915, so a scan load
  or unload takes 1,072 shift cycles (3.1: 1,083). The test program is
  generated again.
- Footprint order, port budgets, function, registers and commands, the ID,
  the clocks and the period stay 3.1's.

=========================  ================================  =======  ======
Instance                   Master                            Port A   Port B
=========================  ================================  =======  ======
u_command_fifo.u_macro     RM_IHPSG13_2P_512x32_c2_bm_bist   core     core
u_span_buffer.u_macro      RM_IHPSG13_2P_512x32_c2_bm_bist   core     core
u_layer_buffer0.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist   core     core
u_layer_buffer1.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist   core     core
u_layer_buffer2.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist   core     core
u_layer_buffer3.u_macro    RM_IHPSG13_2P_512x32_c2_bm_bist   core     core
u_output_even.u_macro      RM_IHPSG13_2P_1024x32_c2_bm_bist  core     pix
u_output_odd.u_macro       RM_IHPSG13_2P_1024x32_c2_bm_bist  core     pix
=========================  ================================  =======  ======

The two 1,024-word macros are tied like the others (section SRAM macros):
BIST inputs off, A_DLY and B_DLY at 1, enables low in scan mode. Their BIST
stays unreachable from the ports. A 1,024-word access costs about 30% more
energy than a 512-word one (the kit's datasheet, 34 to 39% by its typical
Liberty), so the output buffers
add about 1.1 mW of macro power during the active lines by the plan's
count. Leakage is unchanged. Sign-off's power of the workload, macros
included, is 19.99 mW against 3.1's 19.62 mW, and the project's power
check gives 2.287 mW of macro power on the same run against 3.1's
1.693 mW.

Figures of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

Sign-off slack of closing-9 on the sign-off's own parasitics, in ns:

=====  =======  ======  =====
Mode   Corner   Setup   Hold
=====  =======  ======  =====
func   slow     0.141   0.277
func   fast     2.556   0.042
shift  slow     24.193  0.272
shift  fast     27.230  0.042
=====  =======  ======  =====

Clocks at func slow (scan at shift slow), SRAM clock pins included: the
core tree reaches 6,428 registers and 14 macro clock pins, pix 411
registers and the two output buffers' read clocks, ring 915 registers, and
scan every register and all 16 macro clock pins. Insertion core 2.30, pix
1.69, ring 1.69 and scan 2.43 ns, skew 0.35, 0.18, 0.10 and 0.37 ns. The
six core read ports lead their capture registers by 0.227 to 0.244 ns, the
earliest capture flop by 0.144 ns or more, at 0.040 to 0.051 ns of clock
slew. 1,394 clock nets above the leaf level carry the double-spacing rule
(66.2% of the clock wire), and the longest twin wire on a tree net is 175
um. Reset trees at func slow: latest arrival core 1.175, pix 0.968 and
ring 0.851 ns, no spare flop the latest or under a net of more than 0.2
ns. Standard cells 42,398 (876,615 um2, 1,748 of them spare), hold buffers
1.51% of that area. Workload power in standard cells at typical 27.07 mW,
idle 7.93% of it. These figures are from the project's checks on the
release layout (closing-9).

Spare cells of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups keep 3.0's rule over the new channels and bands: 101
groups and 16 crossing spares (1,748 cells). The band under the west column
is 431 um tall and takes two rows of groups, the east band one. The east
band's corner under layer buffer 3 holds only that port's capture
registers, so it has no group. The inventory of the hand-off gives each
cell's place in this layout.

Timing models of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written and read back as in 3.1, each mode and corner in a
session of its own with sign-off's slews at the clock-tree outputs behind
held inputs (release-9):

=====  =======  =========================  =========================
Mode   Corner   Most optimistic            Most pessimistic
=====  =======  =========================  =========================
func   slow     0.002, scan_in[3] hold     0.033, axi_rvalid hold
func   fast     0.001, scan_in[3] setup    0.014, axi_rvalid hold
func   typical  0.001, scan_in[4] hold     0.020, axi_rvalid hold
shift  slow     0.003, scan_in[3] hold     0.033, axi_rvalid hold
shift  fast     0.001, scan_in[4] hold     0.014, axi_rvalid hold
shift  typical  0.002, scan_in[4] hold     0.020, axi_rvalid hold
=====  =======  =========================  =========================

``make handoff-arcs`` sets the six models beside 3.1's (reference generated
from the views of run release-8, release commit 06ff9c7). 1,355 of the 3,873
arcs moved by more than 100 ps, every one traced (record arcs-3), for these
causes:

- AXI write channel. The write address registers now stand beside their
  pins (median 59 um, 3.1: 622 um), so 296 write-channel output arcs come
  earlier, by up to 0.73 ns, by the registers' clock-to-output and wire.
  The 12 arcs of axi_wdata[23] come up to 0.48 ns later, because that flop
  now also ends core scan chain 5.
- AXI read address. 212 read-address output arcs and 6 of axi_arready move
  both ways, by -0.54 to +0.81 ns, mostly by data path. As in 3.1, most of
  these registers stand over 1 mm from their pins. The axi_arvalid register
  is now 1,191 um from its pin (3.1: 34 um), and its clock-to-output late
  at func slow is 3.561 ns against 2.747 ns.
- AXI read data. 255 arcs of axi_rdata and axi_rresp move by data path
  (setup up by at most 0.20 ns, hold down by at most 0.18 ns). Each of the
  64 read-data registers now has a hold buffer before it.
- Other AXI inputs. 61 arcs of axi_bid, axi_bvalid and axi_bresp move by a
  more heavily loaded net to the error logic (setup up 0.31 to 0.33 ns at
  func slow), 7 arcs of axi_rlast by data path, and 15 of axi_rid and
  axi_wready reach another register.
- Panel outputs. 153 of 154 moved lcd arcs come earlier, by up to 0.38 ns,
  mainly because the pix clock reaches the panel registers 0.20 to 0.35 ns
  earlier. None was traced to the output buffers' new macros.
- Ring node. 199 ring arcs move: 121 mainly by clock latency (the ring
  clock arrives 0.17 to 0.30 ns earlier), 70 by data path, since the node's
  port registers stand farther west, and 8 reach other registers
  (ring_in_valid hold at func slow 0.212 ns against 0.859 ns).
- Scan ports. 114 arcs of scan_in and scan_out reach other flops, since the
  chains were stitched again.
- Reset inputs. 24 arcs of the three reset inputs move, since the
  synchronizers were placed again.

Over the AXI arcs that keep their register, the core clock at that register
moved by -0.095 to +0.024 ns, so no move comes from the core tree's
insertion alone. The trace now takes an output arc's clock latency at the
launching register's clock pin. The class counts of section Release 3.1
were made before that fix and put some clock-to-output moves under clock
latency. The budgets of the constraints are met at every port (sign-off,
closing-9). The chip must take the new models.

Release 3.1
-----------

Release 3.1 is release 3.0 laid out again on the same die, from the same
RTL and constraints (plan, section Release 3.1: release 3.0 closed on its
own outline). It closes four items that 3.0 left open. For the chip this
means:

- Every mask is new, as are the GDS, netlist, SPEF and every timing model.
- The abstract keeps 3.0's footprint: the outline of 2,088.48 x 1,670.76
  um, every pin's name, direction, layer, edge and shape at 3.0's place,
  and the supply pins. Its antenna figures are new, because every route
  behind a pin is new, so the chip's antenna check must read 3.1's LEF.
- The scan chains are stitched again and balanced, so the test program is
  generated again. Core chains 0 to 5 hold 1,082 or 1,083 flops (3.0: 1,075
  to 1,089), pix chain 6 holds 482 and ring chain 7 915, so a scan load or
  unload takes 1,083 shift cycles (3.0: 1,089). No chain ends on a
  synchronizer's first stage.
- The timing models come from the same layout views as before, with the
  writer given sign-off's slews at the clock root muxes (section Timing
  models of release 3.1). 3.0's func-slow and shift-slow models read up to
  12 ps optimistic on 56 ring and reset arcs, so a chip that closed hold
  against 3.0's slow models should time those arcs again.
- Footprint, pin names and order, port budgets, function, registers and
  commands, the ID (0x47440003), the clocks and the period stay 3.0's.

Figures of release 3.1
~~~~~~~~~~~~~~~~~~~~~~

Sign-off slack of closing-8 on the sign-off's own parasitics, in ns:

=====  =======  ======  =====
Mode   Corner   Setup   Hold
=====  =======  ======  =====
func   slow     0.116   0.256
func   fast     2.575   0.050
shift  slow     23.279  0.204
shift  fast     26.983  0.049
=====  =======  ======  =====

Clocks at func slow (scan at shift slow), SRAM clock pins included:
insertion core 2.36, pix 1.92, ring 1.91 and scan 2.52 ns, skew 0.32,
0.29, 0.11 and 0.36 ns. The six core read ports lead their capture
registers by 0.212 to 0.229 ns, the earliest capture flop by 0.140 ns or
more, at 0.038 to 0.052 ns of clock slew. 1,441 clock nets above the leaf
level carry the double-spacing rule (67.5% of the clock wire), and the
longest twin wire on a tree net is 157 um. Reset trees at func slow:
latest arrival core 1.161, pix 1.160 and ring 0.822 ns, worst slew at a
reset pin 0.150, 0.127 and 0.125 ns, no spare flop the latest or under a
net of more than 0.2 ns. Standard cells 42,883 (891,436 um2, 1,749 of
them spare), hold buffers 1.75% of that area. Workload power in standard
cells at typical 26.82 mW, idle 7.73% of it. These figures are from the
project's checks on the release layout (closing-8).

Spare cells of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups and crossing spares are 3.0's, 1,749 cells on the same
rule (section Spare cells of release 3.0). The spare flops' reset leaf
buffers now stand beside them, and no spare flop hangs under a reset net
of more than 0.2 ns of slew at func slow. The inventory of the hand-off
gives each cell's place in this layout.

Timing models of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes each model in a session of its own, one mode and
corner, from constraints without the ports' driving cells. The model
writer's timer leaves the arcs of an input that case analysis holds out of
the slew at that cell's output, where sign-off counts them. The clock root
muxes have their select held by scan_mode, so the writer took the ring
clock's mux output 0.019 ns faster than sign-off at slow, and 3.0's slow
models carried every ring register 11 ps early. The hand-off now gives the
writer sign-off's slews at every clock-tree output behind a held input,
and adds no margin to any arc (record models-1). The read-back compares
every arc of each model with the block's own figure from the netlist and
SPEF, with zero slew at every input and again with 0.2 ns at the ring,
AXI and clock inputs. Release 3.1's six models, in ns, the larger of the
two runs (release-8):

=====  =======  =========================  =========================
Mode   Corner   Most optimistic            Most pessimistic
=====  =======  =========================  =========================
func   slow     0.002, scan_in[5] hold     0.033, axi_rvalid hold
func   fast     0.001, scan_out[3] early   0.013, axi_rvalid hold
func   typical  0.001, scan_in[4] hold     0.020, axi_rvalid hold
shift  slow     0.002, scan_in[5] hold     0.033, axi_rvalid hold
shift  fast     0.001, scan_out[3] early   0.013, axi_rvalid hold
shift  typical  0.002, scan_in[4] hold     0.020, axi_rvalid hold
=====  =======  =========================  =========================

The bounds are 0.010 ns optimistic and 0.050 ns pessimistic. The most
pessimistic arc of every model is the hold of axi_rvalid.

``make handoff-arcs`` sets the six models beside 3.0's (reference
generated from the views of run release-7, release commit b9c0aee, with
the 56 figures that 3.0's own read-back found optimistic marked). 2,451
of the 3,873 arcs moved by more than 100 ps, every one traced, for these
causes:

- Core clock latency. The core tree's insertion at func slow is 2.36 ns
  against 2.76 ns, so 1,860 AXI arcs move mainly by clock latency, by about
  0.25 to 0.4 ns at slow: setup up, hold and clock-to-output down. 72 more
  AXI arcs move by their data path and 16 reach another register.
- Ring node. 217 ring arcs move, most by their data path (131), since the
  ring node's registers were placed again (ring_in_data[15] hold at func
  slow 1.000 ns against 0.790 ns in 3.0's model, whose own figure was 11 ps
  low), and in shift by the scan clock's latency there (67).
- Panel outputs. 105 lcd arcs move by about 0.1 ns, their data paths to
  the pins being shorter.
- Scan ports. 155 arcs of scan_in and scan_out reach other flops, since the
  chains were stitched again.
- Reset inputs. 26 arcs of core_rst_n and pix_rst_n move, since the core
  and pix synchronizers stand at the centres of their trees.

The budgets of the constraints are met at every port (sign-off,
closing-8). The chip must take the new models.

Release 3.0
-----------

Release 3.0 is the block for a new die and a full mask set: release 2.2's
function in an outline 20% smaller, laid out again from RTL (plan, section
Derivative in a smaller outline). The RLE fault of release 2.1 is mended in
the RTL by a stream buffer in the pixel processor, so short RLE runs draw
at 2.1's rate again, and the spare flops sit where a metal-only fix can use
them. For the chip this means:

- A new outline: the die is 2,088.48 x 1,670.76 um (3,489,349 um2, 1.25
  wide to tall), against 2,331.84 x 1,874.88 um in releases 1.0 to 2.2.
  The core is 2,068.32 x 1,648.08 um with the margins of earlier releases.
- New pin positions. Every pin keeps its name, direction, edge, layer and
  its order along the edge of release 2.1's abstract, and the pins of each
  edge are spread evenly over a span of the new edge: north 696.00 to
  1,392.48 um over the spine (2.69 um apart), south, east and west over the
  same spans as in 2.1, all in the band under the macro columns. The pin
  table below gives the spans.
- Every mask is new, as are the GDS, LEF, netlist, SPEF and every timing
  model. The supply pins are TopMetal1 stripes as before and nothing is
  drawn on TopMetal2.
- Pin names, edges and order, the port budgets, the function, the
  registers and commands, and the ID (0x47440003) are release 2.2's.
  Software tells a 3.0 part from a 2.2 part by the chip's own ID.
- The RLE read-ahead is 64 bytes again, as in 2.1. Release 2.2 read at
  most 8 bytes ahead of a stream under the same ID, so software written for
  2.2 must leave 64 bytes of mapped memory after every RLE stream, as the
  interface note has stated for every release.
- Scan chains are stitched again: core 6 x 1,075 to 1,089, pix 482 and ring
  915 flops, so test patterns are generated again. The core chains are not
  within one flop of each other as in 2.1 (README, open items).

RLE drawing rate
~~~~~~~~~~~~~~~~

The stream buffer keeps up to 16 stream words outside the landing FIFOs,
so short runs draw at 2.1's rate and no run length leaves an underflow
line beside four layers. The rates are measured by the bench's rle_rate run
(``make check-rle-rate``, part of ``make signoff``), in pixels per core
cycle:

=============  ===========  ===========  ===========
Run (pixels)   Release 2.1  Release 2.2  Release 3.0
=============  ===========  ===========  ===========
1              0.462        0.095        0.464
4              0.772        0.295        0.775
16             0.940        0.774        0.940
64             0.983        0.933        0.984
1,024          0.998        0.995        0.998
=============  ===========  ===========  ===========

Spare cells of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 carries 101 spare groups of release 2.1's kinds and 16
crossing spares, 1,749 cells and 22,660 um2 (run closing-7). Each group
serves one region, so that a fix finds its cells on its own side of a
macro: 55 groups on the spine, three in the channel below each macro and
16 in the bands under the columns. Every register lies within
150.7 um of each logic kind. The spare inventory of the hand-off names
each cell's region.

Every spare flop stays where the spares stage put it, beside a register of
its domain. It is a sink of a leaf of that register's clock net, whose
driver lies within 41 um of it, and a load of a reset net of its
domain whose driver lies within 98 um. No spare flop is the latest
or worst-slew pin of a reset tree, except spare_g006_flop, which is the
pix tree's latest pin at 1.297 ns (within 1.5 ns, an open item). Where every register of the domain near
a group hangs behind a leaf clock gate, the flop shares the gated leaf
(26 flops: core 20, pix 3, ring 3), and is usable for fixes in logic under the same enable
only. The inventory's clock column names the leaf, and a fix outside that
enable takes a flop on an ungated leaf. Every register has a spare flop of
its domain within 370 um (core 330, pix 370, ring 238 um).

Figures of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

Sign-off slack of closing-7 on the sign-off's own parasitics, in ns:

=====  =======  ======  =====
Mode   Corner   Setup   Hold
=====  =======  ======  =====
func   slow     0.067   0.289
func   fast     2.592   0.049
shift  slow     23.696  0.289
shift  fast     27.160  0.049
=====  =======  ======  =====

Clocks at func slow (scan at shift slow), SRAM clock pins included:
insertion core 2.76, pix 1.91, ring 1.87 and scan 2.78 ns, skew 0.39,
0.24, 0.08 and 0.45 ns. The six core read ports lead their capture
registers by 0.203 to 0.252 ns, the earliest capture flop by 0.166 ns or
more, at 0.036 to 0.060 ns of clock slew. 1,355 clock nets above the leaf
level carry the double-spacing rule (68.4% of the clock wire), and the
longest twin wire on a tree net is 127 um. Reset trees at func slow:
latest arrival core 1.504, pix 1.297 and ring 1.041 ns, worst slew 0.147,
0.127 and 0.121 ns. Standard cells 43,549 (894,528 um2, 1,749 of them
spare), hold buffers 2.71% of that area, decap 4,347 cells (5.50%).
Workload power in standard cells at typical 27.42 mW, idle 7.65% of it,
sign-off power 20.02 mW with the macros, IR drop 0.06%. Synthesis
33,241 cells.

Timing models against release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-arcs`` compares the six timing models of release-7 with release
2.2's (generated reference from the views of run release-6, release commit
314307c) and traces every arc that moved by more than 100 ps to its worst
path in both releases. 1,451 of the 3,873 arcs moved by more than 100 ps,
every one traced, and they fall into a few classes:

- Core clock latency. The core tree's insertion at func slow is 2.76 ns
  against 2.49 ns, so the AXI arcs of the memory port's registers move by
  0.25 to 0.35 ns at slow (less at fast and typical): hold and
  clock-to-output up, setup down. Most core arcs are marked mainly clock.
- New pin places and a narrower spine. The AXI address and ID outputs add
  up to 0.9 ns of data path at slow, where their registers now lie further
  from pins that moved along the north edge. The worst output arc of 3.0 is
  4.971 ns against 4.460 ns (scan_out), and of the AXI outputs 4.224 ns.
- Ring and pix latency. The ring tree's insertion is 1.87 ns against 1.67
  ns, which moves the ring node's arcs by about 0.2 ns, and the pix tree's
  1.91 ns against 2.06 ns, which moves the panel outputs by about -0.15 to
  -0.25 ns.
- Scan ports. The chains were stitched again, so scan_in and scan_out reach
  other registers ("other" in the table's last column).
- Reset inputs. Their synchronizers' first stages lie elsewhere, moving
  setup of the reset inputs by up to 0.9 ns at slow.

The budgets of the constraints are met at every port (sign-off, closing-7).
The chip must take the new models, since many arcs move. The table by
mode, corner, clock, port and kind is written by the target to
``build/handoff_work/arcs/arcs.rst``.

Release 2.2
-----------

The make targets named in this section are those of release commit
314307c, where the ECO level is built.

Release 2.2 mends a fault of release 2.1 (erratum below) on 2.1's routed
layout, with wires and vias alone, from the spare cells that 2.1 carries
(plan, section Metal-only functional ECO). No cell is added, removed,
moved or resized, and fill and decap are as in 2.1. The ID is 0x47440003,
and every register, command, port, pin place, port budget and the core
period stay as they are. For the chip this means:

- New masks for Metal1 to Metal5 and Via1 to Via4. The base layers (Activ,
  GatPoly, Cont, pSD, NWell and the rest below Metal1), TopVia1 and
  TopMetal1 are equal to release 2.1's, by a layer-by-layer comparison of
  the two GDS (``make eco-masks``, list ``abelia_gdc_masks.txt`` in the
  hand-off).
- A new GDS, netlist and SPEF, and every timing model read again.
- The abstract keeps the footprint of releases 1.2 to 2.1 (``make
  handoff-eco2`` checks it). The antenna figures of 2 of the 346 pins
  differ from release 2.1's, so the chip's antenna check must read the new
  LEF.
- Pins, outline, supply grid and scan chains (lengths and order) are
  release 2.1's, so 2.1's test patterns still shift, and patterns that
  observe the changed logic must be generated again.
- Host software that reads the ID must accept 0x47440003. RLE draws of short
  runs are slower (below).

Erratum of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

With four layers shown at the default line and the core at 7.52 ns, an RLE
draw whose runs are 200 pixels or longer can leave black panel lines and
set the underflow flag (runs of 150 pixels pass, record bench-4). The RLE
stream's read-ahead words wait at the head of landing FIFO 1 for as long as
the decoder takes per run, and the words of layers 1 and 3 queue behind
them. On 2.1 parts a host avoids it by writing every run of more than 150
pixels as several words of the same color with at most 150 pixels each,
or by drawing RLE while fewer layers are shown. Release 2.2 reads the
stream one beat at a time, only once the decoder has taken every word
asked for, so no stream word waits in a landing FIFO.

RLE drawing rate
~~~~~~~~~~~~~~~~

Each two stream words now cost one read round trip, so short runs draw
more slowly. With the testbench's memory (8 to 16 cycles of read latency,
``make eco-bench-rate``, record bench-4), in pixels per core cycle:

=============  ===========  ===========
Run (pixels)   Release 2.1  Release 2.2
=============  ===========  ===========
1              0.462        0.095
4              0.772        0.295
16             0.940        0.774
64             0.983        0.933
1,024          0.998        0.995
=============  ===========  ===========

Fills, copies and blends are unchanged (fill 1.000, copy 1.452 and blend
1.445 pixels per lane and core cycle with the display running, sign-off
bench figures of record-6).

Spares used
~~~~~~~~~~~

The connection table ``eco/connections.tsv`` lists every changed pin with
its net before and after. The fix takes nine logic spares: 2 nor2, a nand2
and an a21oi of spare_g086 for the stream-empty test, 2 nor2 and 2
inverters of spare_g078 for the read length, and the mux2 of spare_g025
for the ID bit. Fourteen spare flops have their resets on new nets, eight
of them through a spare buffer of a nearby group. The other spares are as
in release 2.1. The inventory ``abelia_gdc_spares.txt`` of the hand-off
marks the used spares in its column eco.

Figures of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

From closing-6, ``make signoff`` on a clean clone of the release commit,
which builds release 2.1's layout, applies the ECO to it and signs off
both levels:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.1 (closing-5)
     - Release 2.2 (closing-6)
   * - setup slack, func slow / fast (ns)
     - 0.167 / 2.619
     - 0.167 / 2.619
   * - hold slack, func slow / fast (ns)
     - 0.225 / 0.051
     - 0.225 / 0.048
   * - paths through a changed net, worst setup / hold (ns)
     - 
     - 1.111 / 0.196
   * - read-port leads, func slow (ns)
     - 0.221 to 0.244
     - 0.221 to 0.244
   * - core reset tree, latest arrival (ns)
     - 1.84 (spare_g021_flop)
     - 1.596 (a register)
   * - worst reset slew, core / pix / ring (ns)
     - 0.860 / 0.391 / 0.202
     - 0.281 / 0.241 / 0.202
   * - workload power, standard cells, typical (mW)
     - 28.16
     - 28.06
   * - idle against workload
     - 6.86%
     - 6.89%
   * - nets with changed wires
     - 
     - 78 (goal at most 500)
   * - cells added, removed, moved, resized
     - 
     - 0

The ring tree's latest arrival is 0.980 ns, 0.047 ns later than in 2.1,
since spare_g006_flop now loads the root net of that tree (plan, section
Metal-only functional ECO, As built). Recovery and removal hold at every
clear pin in both modes. The worst hold path at fast is in both
releases the scan hop from spare_g040_flop to
``u_compositor.out_color[2][19]``, which no row of the table touches; it
lost 2.3 ps (0.0505 to 0.0482 ns).

Timing models against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-arcs-eco2`` compared the 3,873 arcs of release 2.2's six
timing models with release 2.1's, whose reference pair was generated from
the hand-off of run release-5 (``checks/handoff/release_2.1_arcs.txt``).
No arc moved by more than 100 ps (release-6), and 15 moved by more than
10 ps:

- pix_rst_n setup at shift fast, 62 ps smaller; the pix reset tree has
  the new branches of spare flops g092, g094, g095 and g038, which we take
  to be the cause (moves under 100 ps were not traced);
- the AXI write response inputs (axi_bid, axi_bvalid), 12 ps more setup at
  slow in both modes, and axi_arlen[0], 11 to 14 ps later clock to output
  at slow.

The chip can keep release 2.1's budgets at every port. The full tables are
written to ``build/eco/handoff_work/arcs/``.

Release 2.1
-----------

Release 2.1 is the production base of the 133 MHz grade. Its RTL, function
(ID 0x47440002), core period of 7.52 ns, ports, pin places and port budgets
are those of release 2.0, and it is laid out again from that RTL with spare
cells for later metal-only fixes, decoupling cells, and a double-spacing rule
on the clock nets above the leaf level (plan, section ECO-ready base). Host
software and the chip's constraints need no change. For the chip this means:

- The GDS, netlist and SPEF are new and replace those of release 2.0.
- Every timing model must be read again. The arcs moved as below.
- The abstract keeps the footprint of releases 1.2 and 2.0: outline, die
  area and every pin's name, direction, layer, shape and place are equal,
  which ``make handoff`` checks against release 1.2's abstract. The pins'
  antenna figures follow the wiring inside the block and are new, so the
  chip's antenna check must use the new LEF.
- The scan chains were stitched again with the spare flops in them, and test
  patterns must be generated again (section Scan).
- The spare inventory, ``abelia_gdc_spares.txt``, ships with the views.

The figures of this section come from int-2, the flow on commit 77d337c with
the project's checks, ``make handoff`` and ``make handoff-arcs`` on that
layout, and from record-5, a whole sign-off run of the same layout. Run
closing-5 rebuilt the same layout (an identical routed DEF) from a clean
clone of release commit 39b9b82, signed it off (SIGNOFF PASS, 30 checks
passed) and passed every project check, and release-5 is the sign-off with
the release option and ``make handoff`` on that build.

Spares and decap
~~~~~~~~~~~~~~~~

The block holds 139 spare groups on a grid of at most 150 um pitch over the
spine between the macro columns and along the channel below each macro, and
16 crossing spares, one beside the first stage of each synchronizer that has
a reset tree. ``make check-spares`` measured them on int-2:

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - Spares
     - Cells
     - Area (um2)
     - Reach
   * - logic and delay cells
     - 1,668
     - 16,141
     - every register within 143 um of each kind
   * - antenna diodes
     - 139
     - 757
     - every register within 137 um
   * - ties, 278 low and 139 high
     - 417
     - 3,026
     - at most 8 spare inputs each
   * - grid flops (core 110, pix 19, ring 10)
     - 139
     - 9,584
     - every register within 454 um (core), 457 um (pix) and 293 um (ring)
       of a flop of its domain
   * - crossing flops (core 4, pix 4, ring 8) and their ties
     - 32
     - 1,219
     - each within 35 um of its synchronizer's first stage
   * - all spares
     - 2,395
     - 30,727
     - counted as standard cells in the bounds

Every spare flop is a sink of a clock leaf that also clocks ordinary
registers of its branch, its RESET_B is a load of its domain's reset tree
(a crossing flop's of the reset of its synchronizer), its D is on a low tie,
and it sits in a scan chain of its domain. Every spare output other than a
flop's Q on its chain is open. The spares draw 0.067 mW of the idle and
0.689 mW of the workload standard-cell power at typical (check-idle-power,
int-2).

Decap takes 4,095 cells of sg13g2_decap_8 and sg13g2_decap_4 with 47,737 um2,
5.5% of the standard-cell area, half of it beside the clock roots, root
gates and clock buffers and the rest across the units by switching power.
It is no standard cell of the bounds. The picture below marks the spare
cells in red and the decap in blue (``make picture``).

.. image:: layout_spares.png

The inventory lists every spare with its kind, domain, instance name and
place in um, and for a flop its clock leaf net and scan chain. ``make
handoff`` writes it from the routed database with the spare check.

Rules for a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix on this base changes wires and vias from Metal1 to Metal5 only. It
adds, removes, resizes and moves no cell, and it changes no base layer,
TopVia1 or TopMetal1. It routes on the filled database and never removes
or places fill or decap, since the decap cells are spacers like the fill.
Its sign-off configuration freezes what the base fixes:

.. code-block:: toml

   [frozen]
   start = "the routed DEF of release 2.1"
   keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
   layers = ["TopVia1", "TopMetal1"]
   reason = "metal-only fix on the release 2.1 base"

A fix takes a spare's inputs off its tie and onto the nets it needs. A
spare flop keeps its clock and its chain, and its RESET_B may move from its
reset tree to the group's high tie (a register with a synchronous clear) or
to another reset net in reach. A new crossing bit takes the crossing flop
beside the synchronizer of that crossing, on the receiver's own branch and
reset, and its configuration names the new holding register in its crossing
entries. A spare flop used as a synchronizer stage is taken out of its chain
by metal, so that its Q drives only the next stage. A group's delay cell and
buffer give 0.30 to 0.33 ns of hold delay at fast, and a larger hold miss
takes the next group's too.

Clock nets
~~~~~~~~~~

The 1,434 clock nets above the leaf level carry the double-spacing rule
(0.36 um on Metal1, 0.42 um on Metal2 to Metal5), 181,470 of the 284,073 um
of routed clock wire (63.9%, int-2). Each core read port's clock twin hangs
at most 154 um of wire on a tree net, and a read port whose feed is further
away takes a buffered branch from it. At func slow the six read ports lead
their capture flops by 0.221 to 0.244 ns with 0.037 to 0.050 ns of clock
slew, and the earliest capture flop by at least 0.161 ns.

Timing models against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-arcs`` compared the 3,873 arcs of the six timing models with
release 2.0's (release-4). In int-2, 1,222 moved by more than 100 ps, and
each was traced to its worst path in both releases. The table gives the
worst figure of each clock and kind, release 2.0 before release 2.1, with
the number of arcs of that kind that moved by more than 100 ps.

=====  =======  =====  ====  ===================  ===================  ===================  ===================  =====
Mode   Corner   Clock  Arcs  Setup                Hold                 Output, late         Output, early        Moved
=====  =======  =====  ====  ===================  ===================  ===================  ===================  =====
func   slow     core   511   0.749 / 0.792 (10)   1.675 / 1.689 (6)    4.216 / 4.461 (111)  2.383 / 2.708 (102)  229
func   slow     pix    61    -0.173 / -0.154 (0)  1.284 / 1.207 (0)    3.269 / 3.258 (11)   2.408 / 2.365 (9)    20
func   slow     ring   75    2.683 / 2.463 (8)    0.828 / 0.828 (7)    3.011 / 3.219 (3)    2.102 / 2.135 (2)    20
func   fast     core   511   0.238 / 0.268 (1)    0.769 / 0.773 (0)    1.816 / 1.934 (77)   1.060 / 1.198 (50)   128
func   fast     pix    61    -0.107 / -0.101 (0)  0.580 / 0.531 (0)    1.399 / 1.398 (0)    1.035 / 1.013 (0)    0
func   fast     ring   75    1.052 / 0.975 (4)    0.401 / 0.399 (3)    1.276 / 1.357 (0)    0.921 / 0.929 (0)    7
func   typical  core   511   0.418 / 0.459 (3)    1.116 / 1.121 (0)    2.716 / 2.873 (99)   1.553 / 1.755 (93)   195
func   typical  pix    61    -0.120 / -0.106 (0)  0.832 / 0.773 (0)    2.090 / 2.085 (0)    1.534 / 1.505 (0)    0
func   typical  ring   75    1.662 / 1.531 (8)    0.563 / 0.562 (5)    1.919 / 2.050 (1)    1.353 / 1.369 (0)    14
shift  slow     scan   644   2.075 / 1.795 (20)   1.721 / 1.736 (12)   4.264 / 4.500 (126)  2.425 / 2.744 (115)  273
shift  fast     scan   644   0.801 / 0.695 (7)    0.784 / 0.783 (4)    1.829 / 1.944 (71)   1.074 / 1.200 (37)   119
shift  typical  scan   644   1.288 / 1.117 (9)    1.139 / 1.137 (5)    2.737 / 2.890 (103)  1.573 / 1.766 (100)  217
=====  =======  =====  ====  ===================  ===================  ===================  ===================  =====

The moved arcs by port group and kind, over all six modes and corners, with
the move split into clock latency at the register and data path with the
register's setup, hold or clock to output, on the worst path of each arc in
both releases. Registers counts the registers at the other end of the worst
paths in release 2.1, and Same how many arcs had their worst path of release
2.0 at the same register. Figures in ns, a larger setup, hold or clock to
output positive.

================================================  ===============  ====  =================  =================  =================  =========  ====
Ports                                             Kind             Arcs  Move               Clock latency      Data path          Registers  Same
================================================  ===============  ====  =================  =================  =================  =========  ====
axi_araddr, axi_arid, axi_arlen                   clock to output  62    -0.118 to +0.301   -0.096 to +0.086   -0.023 to +0.301   9          62
axi_awaddr, axi_awlen, axi_awid                   clock to output  205   -0.128 to +0.695   -0.102 to +0.533   -0.026 to +0.541   23         205
axi_wdata, axi_wstrb, axi_wlast, axi_wvalid       clock to output  716   +0.100 to +0.385   -0.022 to +0.062   +0.085 to +0.357   74         716
axi_arvalid, axi_awvalid, axi_bready, axi_rready  clock to output  12    +0.189 to +0.525   -0.031 to -0.017   +0.211 to +0.541   1          12
axi_rdata, axi_rid, axi_rlast, axi_rresp          hold             3     +0.102 to +0.106   +0.005 to +0.008   +0.095 to +0.099   3          3
axi_rdata, axi_rid, axi_rlast, axi_rresp          setup            8     -0.117 to -0.102   -0.007 to +0.002   -0.110 to -0.097   5          8
axi_arready, axi_awready, axi_wready              setup            4     -0.183 to -0.103   -0.019 to -0.003   -0.163 to -0.101   1          0
axi_bid, axi_bresp, axi_bvalid                    hold             2     +0.132 to +0.138   +0.069 to +0.075   +0.063             1          2
axi_bid, axi_bresp, axi_bvalid                    setup            4     -0.216 to -0.120   -0.068 to -0.033   -0.148 to -0.087   1          4
lcd_*                                             clock to output  51    -0.149 to +0.257   -0.149 to +0.256   -0.002 to +0.004   15         51
ring_in_data, ring_in_valid                       hold             33    -0.386 to +0.526   -0.013 to +0.083   -0.377 to +0.470   11         32
ring_in_data, ring_in_valid                       setup            43    -0.644 to +0.475   -0.056 to +0.012   -0.593 to +0.467   11         43
ring_out_data, ring_out_valid                     clock to output  14    -0.103 to +0.214   +0.008 to +0.082   -0.115 to +0.139   6          14
core_rst_n, pix_rst_n, ring_rst_n                 setup            7     -0.281 to +0.121   -0.033 to +0.015   -0.265 to +0.155   3          1
scan_in                                           hold             4     +0.121 to +0.146   -0.051 to +0.087   +0.060 to +0.171   2          0
scan_in                                           setup            4     -0.185 to -0.146   -0.079 to +0.046   -0.224 to -0.073   2          0
scan_out                                          clock to output  50    -0.750 to +0.379   -0.554 to +0.177   -0.918 to +0.762   6          2
================================================  ===============  ====  =================  =================  =================  =========  ====

The outputs moved at the same registers as in release 2.0, most of them by
data path: the AXI write data, strobes and address outputs leave
``u_fetch.u_port`` 0.1 to 0.5 ns later at slow, on the path from those
registers through their output buffers to the pins, which the new placement
made longer. The largest late clock to output of an AXI port is 3.345 ns
(axi_awlen[6], func slow). The lcd outputs moved by clock latency alone, up
to 0.257 ns. ring_in_data[5] lost 0.593 ns of setup in data path into the
ring node. The chains were stitched again with the spare flops, so each scan
port meets another flop, and scan_out[2] has the largest late clock to output
of the core clock, 4.461 ns at func slow. Every port stays inside its budget
in the sign-off of record-5. ``make handoff-arcs`` writes the full tables
and every trace to build/handoff_work/arcs/.


Release 2.0
-----------

Release 2.0 runs the core clock at 133 MHz (7.52 ns) instead of 117.5 MHz
(8.51 ns). pix, ring and scan stay at 51.2, 25 and 25 MHz, and every port
budget that is given in ns is unchanged. Two kinds of bound follow the core
period and shrink with it:

- the functional budgets of the scan ports of chains 0 to 5, a quarter of
  the core period, go from 2.13 to 1.88 ns;
- the one-period bounds of the clock-domain crossings and of the reset ports
  at their synchronizers go from 8.51 to 7.52 ns.

The function is that of release 1.2 (ID 0x47440002, with the PANEL_CTRL
register), so host software needs no change. For the shorter period the RTL
adds register stages and restructures some sums and selects (plan, section
Speed grade 133 MHz). In the sign-off run of int-1 the locked testbench and
the gate-level simulations pass. The block was laid out again from the RTL,
so every cell, net and clock tree is new. For the chip this means:

- Every timing model must be read again, and the chip's constraints must
  give core_clk its period of 7.52 ns.
- The GDS, netlist and SPEF are new and replace those of release 1.2.
- The abstract (LEF) keeps release 1.2's footprint: the outline, the die
  area and every pin's name, direction, layer, shape and place are equal.
  ``make handoff`` checks this against release 1.2's abstract
  (``checks/handoff/release_1.2.lef``), and in int-1 all 346 pins, the
  obstructions and the size are equal. The chip floorplan and its routing to
  the pins therefore stay valid.
- The antenna figures of the pins follow the wiring inside the block, and
  those of 240 of the 346 pins differ from release 1.2's (int-1). The chip's
  antenna check must use the new LEF.
- The core scan chains are longer (section Scan), and test patterns must be
  generated again for the new netlist.

Timing models against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-arcs`` compares every arc of the six timing models with
release 1.2's and traces each arc that moved by more than 100 ps to its worst
path in both releases. In int-1 it compared 3,873 arcs, of which 1,065 moved
by more than 100 ps, and traced all of them. The table gives the worst
figure of each clock and kind of arc, release 1.2 before release 2.0, in ns
from the edge at the block's clock pin, with the number of arcs of that kind
that moved by more than 100 ps in parentheses. The worst early clock to
output is the smallest one. Release 1.2's figures are those of its models in
release-3.

=====  =======  =====  ====  ===================  ==================  ==================  ==================  =====
Mode   Corner   Clock  Arcs  Setup                Hold                Output, late        Output, early       Moved
=====  =======  =====  ====  ===================  ==================  ==================  ==================  =====
func   slow     core   511   1.159 / 0.749 (70)   1.547 / 1.675 (57)  4.258 / 4.216 (27)  2.437 / 2.383 (22)  176
func   slow     pix    61    -0.475 / -0.173 (4)  0.896 / 1.284 (1)   3.191 / 3.269 (16)  2.317 / 2.408 (15)  36
func   slow     ring   75    1.609 / 2.683 (19)   1.028 / 0.828 (15)  3.280 / 3.011 (18)  2.267 / 2.102 (18)  70
func   fast     core   511   0.393 / 0.238 (5)    0.732 / 0.769 (1)   1.861 / 1.816 (10)  1.091 / 1.060 (8)   24
func   fast     pix    61    -0.240 / -0.107 (2)  0.421 / 0.580 (1)   1.405 / 1.399 (2)   0.995 / 1.035 (0)   5
func   fast     ring   75    0.602 / 1.052 (15)   0.492 / 0.401 (10)  1.397 / 1.276 (16)  0.980 / 0.921 (12)  53
func   typical  core   511   0.668 / 0.418 (22)   1.046 / 1.116 (11)  2.749 / 2.716 (20)  1.588 / 1.553 (13)  66
func   typical  pix    61    -0.314 / -0.120 (4)  0.598 / 0.832 (1)   2.065 / 2.090 (3)   1.474 / 1.534 (2)   10
func   typical  ring   75    0.947 / 1.662 (16)   0.690 / 0.563 (14)  2.100 / 1.919 (18)  1.447 / 1.353 (16)  64
shift  slow     scan   644   1.635 / 2.075 (94)   1.623 / 1.721 (89)  4.267 / 4.264 (54)  2.441 / 2.425 (46)  283
shift  fast     scan   644   0.752 / 0.801 (25)   0.731 / 0.784 (12)  1.847 / 1.829 (27)  1.079 / 1.074 (15)  79
shift  typical  scan   644   1.087 / 1.288 (71)   1.051 / 1.139 (55)  2.737 / 2.737 (40)  1.577 / 1.573 (33)  199
=====  =======  =====  ====  ===================  ==================  ==================  ==================  =====

The moved arcs are grouped below by port group and kind, over all six modes
and corners. The move is split into the part from the clock latency at the
register and the part from the data path with the register's setup or hold
time, on the worst path of the arc in each release. A larger setup, hold or
clock to output counts as positive. The register is the one at the other end
of the worst path in release 2.0, and the last column gives how many of the
group's arcs had their worst path of release 1.2 at the same register.

====================================  ===============  ====  ================  ================  ================  ==================================================  ====
Ports                                 Kind             Arcs  Move              Clock latency     Data path         Register in 2.0                                     Same
====================================  ===============  ====  ================  ================  ================  ==================================================  ====
axi_araddr, axi_arid, axi_arlen       clock to output  91    -0.178 to +0.673  -0.409 to +0.499  -0.039 to +0.625  15 output registers in u_fetch.u_port               91
axi_awaddr, axi_awlen                 clock to output  91    -0.188 to +0.389  -0.156 to +0.324  -0.033 to +0.064  14 output registers in u_fetch.u_port               91
axi_wdata                             clock to output  4     -0.105 to +0.114  -0.082 to +0.081  -0.024 to +0.032  4 output registers in u_fetch.u_port                4
axi_rdata, axi_rid, axi_rlast         setup            190   -0.264 to +0.640  -0.132 to +0.015  -0.235 to +0.734  64 registers in u_fetch.u_port                      189
axi_rdata, axi_rid, axi_rlast         hold             166   +0.100 to +0.250  -0.015 to +0.099  +0.018 to +0.211  62 registers in u_fetch.u_port                      165
axi_rvalid                            setup            6     -0.704 to -0.254  -0.027 to +0.032  -0.676 to -0.286  u_fetch.u_port.axi_rready                           6
axi_rvalid                            hold             1     +0.112            +0.047            +0.070            u_fetch.u_port.beat_data[27]                        0
axi_arready, axi_awready, axi_wready  setup            14    -0.447 to -0.115  -0.074 to +0.015  -0.411 to -0.067  u_fetch.u_command.head[3], 3 in u_fetch.u_port      3
axi_arready, axi_awready, axi_wready  hold             8     +0.104 to +0.197  +0.035 to +0.124  +0.038 to +0.091  3 registers in u_fetch.u_port                       8
axi_bid, axi_bresp, axi_bvalid        setup            16    -0.203 to +0.138  -0.049 to +0.045  -0.214 to +0.152  u_tracker.earlier[1], draw_error in u_fetch.u_port  0
axi_bid, axi_bresp, axi_bvalid        hold             1     +0.126            +0.094            +0.031            u_fetch.u_port.draw_error                           0
lcd_data, lcd_hsync, lcd_vsync        clock to output  44    +0.101 to +0.270  +0.039 to +0.242  -0.006 to +0.118  16 output registers in u_display.u_panel            44
ring_in_data, ring_in_valid           setup            86    -0.367 to +1.074  -0.030 to +0.047  -0.337 to +1.027  17 registers in u_registers.u_node                  80
ring_in_data, ring_in_valid           hold             73    -0.760 to +0.314  -0.050 to +0.033  -0.717 to +0.281  16 registers in u_registers.u_node                  73
ring_out_data, ring_out_valid         clock to output  167   -0.591 to -0.102  -0.564 to -0.121  -0.041 to +0.150  17 output registers in u_registers.u_node           167
core_rst_n, pix_rst_n, ring_rst_n     setup            22    -0.501 to +0.700  -0.070 to +0.059  -0.510 to +0.727  12 reset synchronizer and event registers           13
core_rst_n, pix_rst_n, ring_rst_n     hold             5     -0.620 to +0.136  -0.055 to -0.019  -0.566 to +0.155  3 reset synchronizer stages                         0
scan_in                               setup            13    -0.471 to +1.142  -0.087 to +0.076  -0.384 to +1.064  first flops of 3 chains                             0
scan_in                               hold             13    -0.921 to +0.388  -0.084 to +0.097  -0.837 to +0.291  first flops of 3 chains                             0
scan_out                              clock to output  54    -0.397 to +0.719  -0.336 to +0.550  -0.743 to +0.818  last flops of 6 chains                              0
====================================  ===============  ====  ================  ================  ================  ==================================================  ====

``make handoff-arcs`` writes the full tables, one row for each bus and kind
in each mode and corner, to build/handoff_work/arcs/arcs.rst, every moved
arc with its trace to moved.txt and the worst path of every arc to paths.txt
beside it. The larger moves:

- At the inputs most moves are data path, and at the outputs most are
  clock latency at the same output registers as in release 1.2.
- ring_out_data and ring_out_valid come 0.10 to 0.59 ns earlier, almost all
  of it clock latency at their registers in u_registers.u_node. The setup of
  ring_in_valid rose by 1.074 ns to 2.683 ns at func slow, by data path into
  ``u_registers.u_node.out_data[14]``. It stays far inside its 18 ns input
  budget.
- The axi read-address outputs moved by up to +0.673 ns (axi_arid[2], late,
  shift slow), of which 0.499 ns is clock latency at its register. The
  setup of axi_rlast rose by 0.640 ns at func slow (data path into
  ``u_fetch.u_port.route_read[2]``), and that of axi_rvalid fell by up to
  0.704 ns.
- The chains were stitched again, so each scan port meets another flop, and
  the scan ports moved by up to 1.142 ns (setup of a core chain's scan_in at
  func slow, now 0.260 ns).
- The reset ports moved by data path to their synchronizers and event
  registers, at most +0.700 ns in setup.

Release 1.2
-----------

Release 1.2 adds the PANEL_CTRL register (interface note, Panel levels),
which sets the active level of ``lcd_hsync``, ``lcd_vsync`` and ``lcd_de``,
and changes the ID to 0x47440002. With PANEL_CTRL at its reset value the
panel sees exactly what release 1.1 drives. Nothing else in the function
changes.

The change was made as an ECO on release 1.1's routed database (plan,
section Release 1.2 ECO; run eco-2). Ports, pins, their order, the outline,
every placed cell of 1.1 and the clock tree cells are unchanged, which the
ECO's sign-off checks against 1.1's layout. The ECO added 41 cells (12
registers, 24 logic cells, 3 ties and 2 scan-enable buffers), removed
none, resized or moved none, and rerouted 116 nets. For the chip this
means:

- The abstract (LEF) of release 1.2 equals release 1.1's, which
  ``make handoff-eco`` of that release checked line by line, so the chip
  floorplan and its routing to the pins stay valid.
- The GDS, netlist, SPEF and timing models are new and must replace 1.1's.
  The constraints are unchanged.
- The panel outputs still come straight from registers on pix, so their
  arcs keep their form. On the 1.2 models the pix clock-to-output range at
  the slow corner is 2.317 to 3.191 ns against 1.1's 2.315 to 3.189 ns
  (handoff-5), and every other port figure moved by at most 13 ps, except
  the setup of ``ring_in_valid``, which grew from 1.459 to 1.610 ns at slow
  (0.547 to 0.603 ns at fast) and stays far inside its 18 ns input budget.
- Chain 6 (pix) grows from 461 to 467 flops and chain 7 (ring) from 891 to
  897. Test patterns of release 1.1 must be generated again.
- Host software reads ID 0x47440002 and may write PANEL_CTRL at 0x28. A
  setting takes effect with the display timing at the next frame start,
  after a COMMIT.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
build/handoff/ and then runs ``make check-handoff``, which reads each view
back with a tool that uses it and stops make when a view disagrees with
the block.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Read back by
   * - layout, TopMetal2 empty
     - abelia_gdc.gds
     - KLayout: one top cell, outline equal to the abstract, every pin of
       the abstract drawn on its layer's pin datatype, no shape on
       TopMetal2
   * - abstract
     - abelia_gdc.lef
     - OpenROAD, into an empty database with the kit's technology LEF:
       one pin for each port bit of the netlist, each on its side and
       layer, size equal to the die, supply stripes and obstructions
   * - timing models, one for each mode and corner
     - abelia_gdc_func_slow.lib, abelia_gdc_func_fast.lib,
       abelia_gdc_func_typical.lib, abelia_gdc_shift_slow.lib,
       abelia_gdc_shift_fast.lib, abelia_gdc_shift_typical.lib
     - OpenSTA, the model as the one cell of a top, against the block's own
       port figures at the same mode and corner, with zero input slew and
       again with 0.2 ns at the ring, AXI and clock inputs (since 3.1)
   * - netlist, scan stitched
     - abelia_gdc.v
     - OpenSTA, with the parasitics and both constraint files: the flow's
       final worst setup slack of each mode at the slow corner within
       1.5 ps, or 10 ps where the worst path starts at an SRAM's read
       data, and its worst hold slack within 15 ps
   * - parasitics
     - abelia_gdc_slow.spef, abelia_gdc_fast.spef, abelia_gdc_typical.spef
     - as above
   * - constraints by mode
     - abelia_gdc.func.sdc, abelia_gdc.shift.sdc
     - as above

The corners are:

=======  ==========================  ===========================
Corner   Standard cells              SRAM macros
=======  ==========================  ===========================
slow     1.08 V, 125 C               1.08 V, 125 C
fast     1.32 V, -40 C               1.32 V, -55 C
typical  1.20 V, 25 C                1.20 V, 25 C
=======  ==========================  ===========================

The kit has no fast SRAM view at -40 C, so its -55 C view stands in, and
every macro figure in the fast model is an estimate.

The three SPEF files hold the same extraction, the flow's nominal one, since
its rules have a single corner. Sign-off extracts its own parasitics at
minimum and maximum RC, so sign-off figures differ slightly from those of
the views.

The constraint files are written by the timer from the project's own
constraints, as the flow read them for its final timing. The port budgets,
which count from the mean clock arrival at the registers, therefore name a
fixed register clock pin as reference and need no script of the project.

Release 2.0 keeps release 1.2's footprint, so ``make check-handoff`` also
compares the abstract with release 1.2's (``checks/handoff/release_1.2.lef``)
pin by pin, with the obstructions and the size, and fails on any difference.
The pins' antenna figures are only counted, since they follow the wiring
inside. In int-1 every check passed:

- the GDS holds one top cell of 2,331.84 x 1,874.88 um, equal to the
  abstract, all 405 pin rectangles of the abstract are drawn as pins, and
  nothing is drawn on TopMetal2;
- the abstract, read into an empty database, has 344 signal pins for the
  344 port bits of the netlist, each on its side and layer, and the supply
  pins VDD and VSS;
- the netlist with the slow SPEF gives the flow's final worst setup slack
  in func, 0.141 ns on an SRAM read of u_layer_buffer1 (0.1406 ns read back),
  and in shift, 24.660 ns, and the worst hold slack of 0.069 ns (shift,
  fast; 0.0680 ns read back);
- each of the six timing models gives the block's own port figures
  (section Estimates and limits).

Outline and pins
----------------

The die of release 4.0 is 2,050.56 x 1,640.52 um (release-9). Releases 3.0
and 3.1 had 2,088.48 x 1,670.76 um, releases 1.0 to 2.2 2,331.84 x 1,874.88
um. The abstract is CLASS BLOCK and closes
Metal1 to Metal5 and TopMetal1 over the whole die, except for a gap of the
layer's least spacing around each pin (0.21 um on Metal2 and Metal3, 1.64
um on TopMetal1). The macros block Metal1 to Metal4 over their area, so
chip routing may cross the block only on TopMetal2.

Signal pins are 0.20 um wide and reach 0.72 um into the die from its edge,
on Metal2 (north and south) and Metal3 (east and west). The table below gives each port's side,
layer and span along its edge, counted from the west end (north and south
edges) or the south end (east and west edges), and the least pitch between
its bits. It is generated by ``flow/pin_table.py`` from
build/handoff/abelia_gdc.lef of release-9 (``make handoff-pins``). The
pins keep the order of release 2.1's abstract along each edge, so a bus is
not in bit order, and the exact place of every bit is in the LEF.

==============  ======  ====  =====  ======  =========  =======  ================
Port            Dir     Bits  Side   Layer   From (um)  To (um)  Least pitch (um)
==============  ======  ====  =====  ======  =========  =======  ================
axi_rresp       input   2     north  Metal2  696.00     1194.24  498.24
axi_arburst     output  2     north  Metal2  698.40     846.24   147.84
axi_awid        output  4     north  Metal2  701.28     878.88   4.80
axi_arsize      output  3     north  Metal2  703.68     797.76   35.52
axi_wdata       output  64    north  Metal2  708.48     914.88   2.40
axi_awsize      output  3     north  Metal2  736.80     833.28   20.16
axi_awburst     output  2     north  Metal2  769.92     823.20   53.28
axi_wstrb       output  8     north  Metal2  884.16     924.96   2.88
core_clk        input   1     north  Metal2  896.64
axi_wlast       output  1     north  Metal2  907.20
axi_wready      input   1     north  Metal2  912.00
core_rst_n      input   1     north  Metal2  919.68
axi_wvalid      output  1     north  Metal2  927.36
axi_awlen       output  8     north  Metal2  929.76     947.52   2.40
axi_awaddr      output  32    north  Metal2  950.40     1168.80  2.40
axi_arlen       output  8     north  Metal2  970.56     1056.96  2.40
axi_bresp       input   2     north  Metal2  972.96     1354.56  381.60
axi_araddr      output  32    north  Metal2  975.84     1125.60  2.40
axi_awready     input   1     north  Metal2  1006.08
axi_awvalid     output  1     north  Metal2  1008.96
axi_arid        output  4     north  Metal2  1011.36    1128.48  33.12
axi_bid         input   4     north  Metal2  1062.24    1072.32  2.40
axi_bvalid      input   1     north  Metal2  1069.92
axi_bready      output  1     north  Metal2  1074.72
axi_arvalid     output  1     north  Metal2  1115.52
axi_arready     input   1     north  Metal2  1117.92
axi_rlast       input   1     north  Metal2  1171.68
axi_rid         input   4     north  Metal2  1174.08    1181.76  2.40
axi_rdata       input   64    north  Metal2  1184.16    1352.16  2.40
axi_rready      output  1     north  Metal2  1250.40
axi_rvalid      input   1     north  Metal2  1285.92
ring_rst_n      input   1     east   Metal3  160.02
ring_out_valid  output  1     east   Metal3  160.86
ring_out_data   output  16    east   Metal3  161.70     174.30   0.84
ring_in_valid   input   1     east   Metal3  175.14
ring_in_data    input   16    east   Metal3  175.98     188.58   0.84
ring_clk        input   1     east   Metal3  189.42
lcd_data        output  24    south  Metal2  123.36     593.28   20.16
pix_rst_n       input   1     south  Metal2  613.92
pix_clk         input   1     south  Metal2  634.08
lcd_vsync       output  1     south  Metal2  654.72
lcd_hsync       output  1     south  Metal2  674.88
lcd_de          output  1     south  Metal2  695.52
scan_in         input   8     west   Metal3  12.18      110.04   13.86
scan_out        output  8     west   Metal3  124.32     222.18   13.86
scan_mode       input   1     west   Metal3  236.04
scan_en         input   1     west   Metal3  250.32
scan_clk        input   1     west   Metal3  264.18
==============  ======  ====  =====  ======  =========  =======  ================

Fourteen outputs are constant and driven by tie cells: axi_arburst and
axi_awburst (INCR), axi_arsize and axi_awsize (8 bytes) and axi_awid (ID 6).
They have no timing arcs. axi_bresp[0] and axi_rresp[0] are read by no cell,
since the master tells only OKAY from an error, and have no arcs either.

Power
-----

The supply pins are VDD and VSS, drawn as 2.2 um TopMetal1 stripes over the
full height of the die. There are 30 VDD and 31 VSS stripes, alternating at
37.8 um, which is half the 75.6 um pitch of each net (handoff-3, and the
footprint check of int-1 found both supply pins unchanged). The chip's
grid must reach every stripe from TopMetal2, through TopVia2, because the
block's Metal5 straps and Metal1 rails are fed from these stripes alone. The
macros' VDDARRAY! is joined to VDD inside the block.

The specification allows a static drop of 3% per rail from the supply to the
cells, shared between the levels. Sign-off measured the block's own share fed
at its TopMetal1 stripes: 0.050% on VDD (0.60 mV) and 0.039% on VSS
(0.47 mV), at the workload power of 19.2 mW at typical (int-1, against
17.8 mW for release 1.2 at 117.5 MHz). The chip's drop from its pads to the
stripes may therefore take up to 2.9% per rail, measured at the
stripes with the block's current.

TopMetal2 is left to the chip, and nothing of the block is drawn on it
(``checks/no_topmetal2.py`` on the hand-off GDS, int-1). Chip wiring on
TopMetal2 over the block must keep the kit's rule TM2.bR: two TopMetal2 lines
of which one is wider than 5 um must stand at least 5 um apart where they run
side by side for more than 50 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - core_clk
     - 133 MHz (117.5 MHz in releases 1.0 to 1.2)
     - core clock pad
     - also clocks the SDRAM controller's AXI slave port
   * - pix_clk
     - 51.2 MHz
     - panel oscillator pad, forwarded by the pad ring
     - the pad ring also forwards it to the panel
   * - ring_clk
     - 25 MHz
     - host-interface block
     -
   * - scan_clk
     - 25 MHz
     - test pad
     - used in scan shift only, into all three trees

core, pix and ring are asynchronous to each other, and the block synchronizes
every crossing itself. The chip must drive each clock input with at least the
strength of an sg13g2_buf_8, which is what the block's constraints assume.
The timing models were written without that driving cell, so that the chip's
own driver is timed instead.

The insertion delay from each clock pin to the registers and macro clock
pins was measured by the project's clock tree check (``make
check-clock-tree``, on the flow's extraction), on release 1.2's layout in
closing-3 and on release 2.0's in int-1. The specification allows 3.0 ns and
0.6 ns of skew in each domain, macro clock pins included. The table gives
the latest arrival and the skew over every sink, then for release 2.0 the
skew of the registers alone and the spread of the macro clock pins around
the registers' mean arrival.

=====  =====  =======  ============  ============  ============  ============  ==============  ==================
Clock  Mode   Corner   Latest (1.2)  Skew (1.2)    Latest (2.0)  Skew (2.0)    Registers only  Macro pins to mean
=====  =====  =======  ============  ============  ============  ============  ==============  ==================
core   func   slow     2.344 ns      0.408 ns      2.443 ns      0.391 ns      0.228 ns        -0.247 to +0.040 ns
core   func   fast     1.068 ns      0.203 ns      1.133 ns      0.190 ns      0.136 ns        -0.092 to +0.030 ns
pix    func   slow     2.042 ns      0.433 ns      2.063 ns      0.274 ns      0.140 ns        -0.194 to +0.042 ns
pix    func   fast     0.952 ns      0.253 ns      0.907 ns      0.120 ns      0.076 ns        -0.086 to +0.016 ns
ring   func   slow     1.736 ns      0.090 ns      1.698 ns      0.097 ns      0.097 ns
ring   func   fast     0.773 ns      0.041 ns      0.751 ns      0.048 ns      0.048 ns
scan   shift  slow     2.558 ns      0.541 ns      2.514 ns      0.391 ns      0.228 ns        -0.255 to +0.080 ns
scan   shift  fast     1.181 ns      0.303 ns      1.157 ns      0.190 ns      0.142 ns        -0.090 to +0.032 ns
=====  =====  =======  ============  ============  ============  ============  ==============  ==================

In release 2.0 the core tree reaches 6,004 registers and 16 macro clock
pins, pix 467 registers and 4 macro pins and ring 897 registers. In shift,
scan reaches all 7,368 registers and 20 macro pins. Release 1.2 had 5,826
core registers and 7,190 in all. The trees run through 715 clock gates,
which the chip never sees: four root gates, 20 gates that the RTL
instantiates and 691 leaf gates that synthesis made from register enables.

At 7.52 ns an SRAM read with level clocks needs about 0.1 ns more than the
period (plan, section SRAM read budget). Each of the six core read ports
therefore gets its B_CLK early: at slow it must lead the mean clock arrival
of its own 32 DOUT capture registers by 0.2 to 0.3 ns, with at most 0.1 ns
of slew, and the clock tree check fails otherwise. This is why the macro
pins of core arrive before the register mean above. The leads of int-1,
with the range over the 32 registers:

===============  ==========  ==========  ======================  ==========  ======================
Read port        B_CLK slow  Slew slow   Lead slow               Slew fast   Lead fast
===============  ==========  ==========  ======================  ==========  ======================
u_span_buffer    1.932 ns    0.072 ns    0.250 (0.238 to 0.260)  0.033 ns    0.103 (0.098 to 0.108)
u_command_fifo   1.927 ns    0.051 ns    0.253 (0.225 to 0.296)  0.023 ns    0.112 (0.099 to 0.124)
u_layer_buffer0  2.010 ns    0.041 ns    0.231 (0.162 to 0.291)  0.020 ns    0.089 (0.056 to 0.121)
u_layer_buffer1  1.977 ns    0.054 ns    0.227 (0.148 to 0.276)  0.023 ns    0.099 (0.084 to 0.122)
u_layer_buffer2  1.944 ns    0.089 ns    0.236 (0.197 to 0.314)  0.041 ns    0.104 (0.088 to 0.130)
u_layer_buffer3  1.939 ns    0.084 ns    0.270 (0.246 to 0.288)  0.049 ns    0.110 (0.100 to 0.118)
===============  ==========  ==========  ======================  ==========  ======================

Leads are in ns. The worst macro clock slew at slow is 0.089 ns, at
u_layer_buffer2's B_CLK, within the check's 0.2 ns limit for every macro
clock pin.

The timing models carry these trees as min_clock_tree_path and
max_clock_tree_path arcs of each clock pin, and their setup, hold and
clock-to-output arcs already count from the clock pin. The chip should
therefore balance its own registers that talk to the block against the
block's clock pin, not against a leaf inside it.

pix is forwarded by the pad ring from the oscillator pad both to the block's
pix_clk pin and to the panel. The panel outputs are launched on pix and the
block's budget for them counts from its pix_clk pin, with the pix insertion
delay inside it. The chip's share of the 19.531 ns period for the lcd pads,
the board and the panel's setup is the remaining 10.5 ns, less any difference
between the clock's path to the panel and its path to the block's pin.

Port budgets
------------

The block's constraints give each port a share of its clock period. AXI, ring
and scan ports count from the mean clock arrival at the block's registers,
the panel outputs from the edge at the pix_clk pin. Every output comes from a
register, and no path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input arrives after the edge
     - Output due after the edge
     - Hold
   * - func
     - axi_*
     - core, 7.52 ns
     - 3.4 ns
     - 3.8 ns
     - 0 ns
   * - func
     - lcd_*
     - pix, 19.531 ns
     -
     - 9.0 ns, from the pix_clk pin
     - 0 ns (outputs change no earlier than the edge at the pin)
   * - func
     - ring_in_*, ring_out_*
     - ring, 40 ns
     - 18 ns
     - 20 ns
     - 0 ns
   * - func
     - scan_in, scan_out
     - their chain's clock
     - a quarter period (1.88 ns on core)
     - a quarter period (1.88 ns on core)
     - 0 ns
   * - func
     - core_rst_n, pix_rst_n, ring_rst_n
     - all three
     - at the synchronizers within 7.52 ns
     -
     - not checked
   * - shift
     - every port
     - scan, 40 ns
     - 10 ns
     - 10 ns
     - 0 ns

The timing models give the block's side of each budget. Their worst figures
for release 2.0 in int-1 are below, in ns from the edge at the block's clock
pin, without clock uncertainty. Setup is how long before the edge an input
must be stable (a negative value: after it) and hold how long after it. The
section Release 2.0 compares them with release 1.2's.

=====  =====  ======  ======  =====  ===============
Mode   Clock  Corner  Setup   Hold   Clock to output
=====  =====  ======  ======  =====  ===============
func   core   slow    0.749   1.675  2.383 to 4.216
func   core   fast    0.238   0.769  1.060 to 1.816
func   pix    slow    -0.173  1.284  2.408 to 3.269
func   pix    fast    -0.107  0.580  1.035 to 1.399
func   ring   slow    2.683   0.828  2.102 to 3.011
func   ring   fast    1.052   0.401  0.921 to 1.276
shift  scan   slow    2.075   1.721  2.425 to 4.264
shift  scan   fast    0.801   0.784  1.074 to 1.829
=====  =====  ======  ======  =====  ===============

The models include the block's own 5% on-chip variation in their setup and
hold arcs. Their clock-to-output arcs are nominal, and the chip's timing
derates (0.95 early and 1.05 late on cell delays, as in the block's
constraints) are expected on them, as on any cell. The read-back check times
them that way. The models carry no clock uncertainty.

The resets are bounded in the block to one core period at the synchronizers'
clear pins, with clock latency ignored, and have no hold check. A Liberty
model can't express that bound, so the models give the resets plain setup
arcs against each clock that they reach, with the clock latency counted. The
chip may treat the reset ports as asynchronous, because the block
synchronizes them.

Resets
------

core_rst_n, pix_rst_n and ring_rst_n are active low and may be asserted at any
time, in any order and in any combination. Each must be held low for at least
200 ns, and all three functional clocks must run during a reset. The block
releases each reset through its own synchronizers, so the chip needs no reset
synchronizer of its own for these ports. In scan mode a mux after each
synchronizer (scan_bypass, added with the scan chains) passes the pin, so
the tester drives the resets directly, and a reset pin then clears its flops
with no clock running.

The AXI slave port that the block talks to must be reset together with the
block's core domain, by core_rst_n.

What a reset of one domain alone does, in its own domain and in the others,
is given in the Abelia-GDC interface note, section Resets.

SDRAM controller
----------------

The block's AXI4 master has no lock, cache, protection, QoS or region
signals, so the chip drives those of the slave itself. The slave must accept
what the master issues, as given in the Abelia-GDC interface note, section
AXI4 master. In short:

- every burst is INCR, 8 bytes a beat (size 3), at most 8 beats, and never
  crosses a 4 KiB boundary;
- IDs are 0 (command fetch), 1 to 4 (layer fetchers 0 to 3), 5 (drawing
  reads) and 6 (drawing writes, the only write ID);
- read data of different IDs may return in any order and interleaved, within
  or between bursts, while reads of one ID return in order;
- the master orders a drawing read behind the write responses of every
  earlier overlapping drawing write itself, so the slave needs no ordering
  between IDs 5 and 6;
- an SLVERR or DECERR response stops the unit that caused it, which still
  accepts every response that is due;
- axi_rready may be held low while the landing buffers are full.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, pix_clk, ring_clk
   * - shift
     - 1
     - 1
     - scan_clk into all three trees

scan_mode and scan_en are static within a mode. The block is timed with them
held constant, so the chip must tie them low, or drive them from test
control, and never change them while the functional clocks run. scan_en
reaches every scan flop and every clock gate, root and leaf, through its own
buffer tree, and opens every gate in shift. With scan_en low in capture the
leaf gates follow their functional enables.

In shift a mux at the root of each domain passes scan_clk, so one clock runs
through the three trees. Every shift path starts and ends in one tree, and
only the scan ports see the difference in insertion between them (scan, 0.391
ns of skew at slow in release 2.0, above).

There are eight chains, scan_in[n] to scan_out[n], and no chain crosses a
domain. The flow stitches them by location after global placement and
spreads each domain's flops evenly over its chains. The lengths of release
2.0 are those that the flow's scan stitching reported in int-1, and those of
release 1.2 are the ones that the project's scan-shift check traced in the
netlists of closing-3. Core has 6,004 flops against 5,826, from the register
stages that the RTL adds for the shorter period, and pix and ring are
unchanged.

=====  ======  =============  =============
Chain  Domain  Flops (1.2)    Flops (2.0)
=====  ======  =============  =============
0      core    971            1001
1      core    971            1001
2      core    971            1000
3      core    971            1001
4      core    971            1001
5      core    971            1000
6      pix     467            467
7      ring    897            897
=====  ======  =============  =============

SRAM macros
-----------

Release 4.0 holds six RM_IHPSG13_2P_512x32_c2_bm_bist and two
RM_IHPSG13_2P_1024x32_c2_bm_bist macros (releases 1.0 to 3.1: ten of the
512-word master), each used as one write port (A) and one read port (B).
Section Release 4.0 lists them by instance. Their test pins are tied inside the
block: every A_BIST_* and B_BIST_* input to 0, A_DLY and B_DLY to 1 (as the
datasheet asks), A_REN, B_WEN, B_DIN and B_BM to 0. Their enables are held
low in scan mode. The macros are on no scan chain and their BIST is not
reachable from the ports, so the chip can't test the memories through the
block.

Estimates and limits
--------------------

- Macro figures at the fast corner, in the fast models and in the block's
  own hold repair, come from the kit's -55 C view paired with the cells'
  -40 C view. Hold at the macro pins was repaired with 0.1 ns of extra
  margin for that reason.
- The views use the flow's nominal extraction at every corner. Sign-off's
  own extraction gave a worst setup slack of 0.140 ns (func, slow, an SRAM
  read of u_layer_buffer2) and a worst hold slack of 0.050 ns (func and
  shift, fast), against 0.141 ns and 0.069 ns on the flow's, all in int-1.
- The timing models match the block's own port figures within 10 ps toward
  optimism and 50 ps toward pessimism. In int-1 the largest difference was
  a hold figure of axi_rvalid, 26 ps pessimistic at func slow.
- The models hold no figure for the constant and unread ports above, and the
  resets' latency-free bound is replaced by plain setup arcs.
- The workload power and the drop above are at typical, on the project's
  own testbench workload (int-1).
