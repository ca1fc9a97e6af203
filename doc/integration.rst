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
of release 1.2, an ECO on the layout of release 1.1 (commit dbeb6e1).
closing-3 built both from a clean clone, signed both off and ran the
project's own checks on both, and the sign-off with the release option
passed on the same build (release-3). handoff-5 is ``make handoff`` and
``make handoff-eco`` on the same layouts. Release 1.1 kept the ports, their
sides, layers and budgets of release 1.0, but the placer put many pins at
other places along their edges, so the pin table below was generated again
then. Release 1.2 moves no pin.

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
  ``make handoff-eco`` checks line by line, so the chip floorplan and its
  routing to the pins stay valid.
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

Release 1.2 is an ECO on the routed database of release 1.1 and moves no
pin. ``make handoff-eco`` writes its views from the ECO's layout into
build/eco/handoff/, reads them back with the same checks and fails unless
its abstract equals the one that ``make handoff`` wrote for release 1.1.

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
       port figures at the same mode and corner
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

Outline and pins
----------------

The die is 2,331.84 x 1,874.88 um (closing-2). The abstract is CLASS BLOCK and
closes Metal1 to Metal5 and TopMetal1 over the whole die, except for a gap of
the layer's least spacing around each pin (0.21 um on Metal2 and Metal3,
1.64 um on TopMetal1). The macros block Metal1 to Metal4 over their area,
so chip routing may cross the block only on TopMetal2.

Signal pins are 0.20 um wide and reach 0.72 um into the die from its edge,
on Metal2 (north and south) and Metal3 (east and west). The table below gives each port's side,
layer and span along its edge, counted from the west end (north and south
edges) or the south end (east and west edges), and the least pitch between
its bits. It is generated by ``flow/pin_table.py`` from
build/handoff/abelia_gdc.lef of handoff-3 (``make handoff-pins``). The
placer ordered the bits, so a bus is not in bit order, and the exact place
of every bit is in the LEF.

==============  ======  ====  =====  ======  =========  =======  ================
Port            Dir     Bits  Side   Layer   From (um)  To (um)  Least pitch (um)
==============  ======  ====  =====  ======  =========  =======  ================
axi_rresp       input   2     north  Metal2  696.48     1503.84  807.36
axi_arburst     output  2     north  Metal2  843.36     929.76   86.40
axi_awid        output  4     north  Metal2  849.12     947.04   2.88
axi_arsize      output  3     north  Metal2  851.04     906.72   19.20
axi_wdata       output  64    north  Metal2  860.64     969.12   0.96
axi_awsize      output  3     north  Metal2  873.12     924.96   11.52
axi_awburst     output  2     north  Metal2  890.40     917.28   26.88
axi_wstrb       output  8     north  Metal2  954.72     972.96   0.96
core_clk        input   1     north  Metal2  962.40
axi_wlast       output  1     north  Metal2  966.24
axi_wready      input   1     north  Metal2  968.16
core_rst_n      input   1     north  Metal2  971.04
axi_wvalid      output  1     north  Metal2  973.92
axi_awlen       output  8     north  Metal2  1206.24    1222.56  0.96
axi_awaddr      output  32    north  Metal2  1229.28    1462.56  0.96
axi_arlen       output  8     north  Metal2  1280.16    1336.80  0.96
axi_bresp       input   2     north  Metal2  1281.12    1634.40  353.28
axi_araddr      output  32    north  Metal2  1282.08    1401.12  0.96
axi_awready     input   1     north  Metal2  1314.72
axi_awvalid     output  1     north  Metal2  1315.68
axi_arid        output  4     north  Metal2  1317.60    1403.04  16.32
axi_bid         input   4     north  Metal2  1342.56    1346.40  0.96
axi_bvalid      input   1     north  Metal2  1345.44
axi_bready      output  1     north  Metal2  1347.36
axi_arvalid     output  1     north  Metal2  1397.28
axi_arready     input   1     north  Metal2  1398.24
axi_rlast       input   1     north  Metal2  1481.76
axi_rid         input   4     north  Metal2  1482.72    1485.60  0.96
axi_rdata       input   64    north  Metal2  1486.56    1617.12  0.96
axi_rready      output  1     north  Metal2  1556.64
axi_rvalid      input   1     north  Metal2  1576.80
ring_rst_n      input   1     east   Metal3  234.78
ring_out_valid  output  1     east   Metal3  235.62
ring_out_data   output  16    east   Metal3  236.46     249.06   0.84
ring_in_valid   input   1     east   Metal3  249.90
ring_in_data    input   16    east   Metal3  250.74     263.34   0.84
ring_clk        input   1     east   Metal3  264.18
lcd_data        output  24    south  Metal2  123.36     519.84   0.96
pix_rst_n       input   1     south  Metal2  691.68
pix_clk         input   1     south  Metal2  692.64
lcd_vsync       output  1     south  Metal2  693.60
lcd_hsync       output  1     south  Metal2  694.56
lcd_de          output  1     south  Metal2  695.52
scan_in         input   8     west   Metal3  12.18      18.06    0.84
scan_out        output  8     west   Metal3  255.78     261.66   0.84
scan_mode       input   1     west   Metal3  262.50
scan_en         input   1     west   Metal3  263.34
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
37.8 um, which is half the 75.6 um pitch of each net (handoff-3). The chip's
grid must reach every stripe from TopMetal2, through TopVia2, because the
block's Metal5 straps and Metal1 rails are fed from these stripes alone. The
macros' VDDARRAY! is joined to VDD inside the block.

The specification allows a static drop of 3% per rail from the supply to the
cells, shared between the levels. Sign-off measured the block's own share fed
at its TopMetal1 stripes: 0.044% on VDD (0.53 mV) and 0.030% on VSS
(0.36 mV), at the workload power of 17.8 mW at typical (closing-2). The chip's drop from its
pads to the stripes may therefore take up to 2.9% per rail, measured at the
stripes with the block's current.

TopMetal2 is left to the chip, and nothing of the block is drawn on it
(``checks/no_topmetal2.py`` on the hand-off GDS, handoff-3). Chip wiring on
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
     - 117.5 MHz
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
pins was measured on the release 1.2 layout by the project's clock tree
check (``make check-clock-tree``, on the flow's extraction) in closing-3. The
specification allows 3.0 ns and 0.6 ns of skew in each domain. The trees run
through the root gates and 685 leaf gates, which the chip never sees.

======  ==================  ==================  ===================
Clock   Slow: latest, skew  Fast: latest, skew  Sinks
======  ==================  ==================  ===================
core    2.344 ns, 0.408 ns  1.068 ns, 0.203 ns  5,826 registers, 16 macro pins
pix     2.042 ns, 0.433 ns  0.952 ns, 0.253 ns  467 registers, 4 macro pins
ring    1.736 ns, 0.090 ns  0.773 ns, 0.041 ns  897 registers
scan    2.558 ns, 0.541 ns  1.181 ns, 0.303 ns  7,190 registers, 20 macro pins
======  ==================  ==================  ===================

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
     - core, 8.51 ns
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
     - a quarter period
     - a quarter period
     - 0 ns
   * - func
     - core_rst_n, pix_rst_n, ring_rst_n
     - all three
     - at the synchronizers within 8.51 ns
     -
     - not checked
   * - shift
     - every port
     - scan, 40 ns
     - 10 ns
     - 10 ns
     - 0 ns

The timing models give the block's side of each budget. Their worst figures
for release 1.2 at handoff-5 are below, in ns from the edge at the block's clock pin, without
clock uncertainty. Setup is how long before the edge an input must be
stable (a negative value: after it) and hold how long after it.

=====  =====  ======  ======  =====  ===============
Mode   Clock  Corner  Setup   Hold   Clock to output
=====  =====  ======  ======  =====  ===============
func   core   slow    1.158   1.545  2.436 to 4.257
func   core   fast    0.395   0.731  1.090 to 1.861
func   pix    slow    -0.475  0.896  2.317 to 3.191
func   pix    fast    -0.239  0.421  0.995 to 1.405
func   ring   slow    1.610   1.028  2.267 to 3.280
func   ring   fast    0.603   0.492  0.979 to 1.397
shift  scan   slow    1.635   1.623  2.441 to 4.262
shift  scan   fast    0.752   0.731  1.078 to 1.848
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
only the scan ports see the difference in insertion between them (scan, 0.541
ns of skew at slow, above).

There are eight chains, scan_in[n] to scan_out[n], and no chain crosses a
domain. The lengths are those that the project's scan-shift check traced in
the netlists of closing-3. The ECO of release 1.2 put its six new pix flops
and six new ring flops into chains 6 and 7, each next to its nearest chain
neighbour.

=====  ======  =============  =============
Chain  Domain  Flops (1.1)    Flops (1.2)
=====  ======  =============  =============
0      core    971            971
1      core    971            971
2      core    971            971
3      core    971            971
4      core    971            971
5      core    971            971
6      pix     461            467
7      ring    891            897
=====  ======  =============  =============

SRAM macros
-----------

The block holds ten RM_IHPSG13_2P_512x32_c2_bm_bist macros, each used as one
write port (A) and one read port (B). Their test pins are tied inside the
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
  own extraction gave a worst setup slack of 0.811 ns (func, slow) and a
  worst hold slack of 0.056 ns (func and shift, fast), against 0.836 ns and
  0.080 ns on the flow's, all in closing-2.
- The timing models match the block's own port figures within 10 ps toward
  optimism and 50 ps toward pessimism. The largest difference was a hold
  figure of axi_rvalid, 32 ps pessimistic at slow (handoff-3).
- The models hold no figure for the constant and unread ports above, and the
  resets' latency-free bound is replaced by plain setup arcs.
- The idle and workload power and the drop above are at typical, on the
  project's own testbench workload (closing-2).
