arcs-3: hand-off of release 4.0 and its timing-model arcs against release 3.1
============================================================================

We wrote the hand-off views of the final 4.0 layout (the main build of commit 71abc16, die 2,050.56 x
1,640.52 um) and set its six timing models beside release 3.1's. The layout was copied into our build
folder unchanged. Every stage stamp matched the sources of 71abc16, but the copied GDS was older than
``flow/gds.py`` in a fresh checkout, so ``make handoff THREADS=4`` ran with ``-o`` on the GDS and
``fill.odb`` to keep the layout as built. It passed in 834 s. ``make handoff-arcs THREADS=4`` compared
the models with release 3.1's (run release-8, commit 06ff9c7) at commit 588f091, whose trace script
change is described below, in 122 s.

Views and read-back
-------------------

::

    HANDOFF PASS gds build/handoff/abelia_gdc.gds matches the abstract
    TOPMETAL2 PASS no shape on TopMetal2
    HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
    HANDOFF PASS netlist func_slow  setup   0.1523 ns, flow 0.152 ns, allowed 0.1423 to 0.1623 ns
    HANDOFF PASS netlist worst hold   0.0584 ns (func_fast), flow 0.060 ns (func_fast)
    HANDOFF outline 2050.56 x 1640.52 um, die area 3,363,985 um2: build/handoff/abelia_gdc.lef
    HANDOFF PASS lef build/handoff/abelia_gdc.lef keeps the names, directions, layers, edges and order of
                 checks/handoff/release_3.1.lef: 344 signal pins, 2 supply pins, positions and outline not compared
    ARCS PASS 3873 arcs compared, 1355 moved by more than 100 ps, table in build/handoff_work/arcs/arcs.rst, 1355 traced

The footprint keeps 3.1's pin names, directions, layers, edges and order. Against 3.1's places, the 260
north pins lie 30.24 um lower and 0 to 37.92 um further west, and the 36 east pins 37.92 um further west
and 74.76 um lower (ring pins now at die y 160.02 to 189.42 um). The 29 south and 19 west pins keep their
places.

All twelve read-backs passed. The most optimistic and most pessimistic figure of each model, in ns, the
larger of the runs at zero and at 0.2 ns port slew, against bounds of 0.010 and 0.050:

=====  =======  ==========================  ==========================
Mode   Corner   Most optimistic             Most pessimistic
=====  =======  ==========================  ==========================
func   slow     0.0021, scan_in[3] hold     0.0328, axi_rvalid hold
func   fast     0.0010, scan_in[3] setup    0.0142, axi_rvalid hold
func   typical  0.0012, scan_in[4] hold     0.0201, axi_rvalid hold
shift  slow     0.0028, scan_in[3] hold     0.0326, axi_rvalid hold
shift  fast     0.0013, scan_in[4] hold     0.0142, axi_rvalid hold
shift  typical  0.0019, scan_in[4] hold     0.0201, axi_rvalid hold
=====  =======  ==========================  ==========================


Worst figures
-------------

Worst figure of each clock, in ns from the edge at the clock pin, release 3.1 / release 4.0, and the
count of that clock's arcs that moved by more than 100 ps. The early clock-to-output is the smallest.

=====  =======  =====  ==============  ==============  ==============  ==============  =====
Mode   Corner   Clock  Setup           Hold            Output late     Output early    Moved
=====  =======  =====  ==============  ==============  ==============  ==============  =====
func   slow     core   0.852 / 0.934   1.687 / 1.593   4.667 / 4.274   2.465 / 2.414   248
func   slow     pix    0.056 / 0.322   1.161 / 0.911   3.777 / 2.950   2.268 / 2.103   57
func   slow     ring   3.452 / 2.845   1.198 / 0.859   3.213 / 2.731   2.216 / 2.116   64
func   fast     core   0.334 / 0.334   0.768 / 0.723   1.983 / 1.827   1.081 / 1.058   92
func   fast     pix    -0.013 / 0.135  0.527 / 0.394   1.580 / 1.262   0.973 / 0.871   44
func   fast     ring   1.343 / 1.133   0.540 / 0.406   1.351 / 1.165   0.947 / 0.912   31
func   typical  core   0.525 / 0.551   1.117 / 1.053   2.987 / 2.741   1.591 / 1.560   122
func   typical  pix    0.025 / 0.211   0.761 / 0.581   2.396 / 1.888   1.444 / 1.317   55
func   typical  ring   2.138 / 1.743   0.780 / 0.576   2.032 / 1.736   1.407 / 1.349   53
shift  slow     scan   3.019 / 2.278   1.735 / 1.633   4.719 / 4.317   2.508 / 2.450   318
shift  fast     scan   1.138 / 0.885   0.787 / 0.738   2.001 / 1.841   1.098 / 1.072   115
shift  typical  scan   1.854 / 1.385   1.141 / 1.071   3.010 / 2.758   1.612 / 1.576   156
=====  =======  =====  ==============  ==============  ==============  ==============  =====

Of 3,873 arcs, 1,355 moved by more than 100 ps, and each was traced to its worst path in both releases.
The table step splits a move into the clock latency at the register and the data path with the setup or
hold time; a part counts as the main one when it is at least twice the other. We count an arc whose
worst path reaches another register apart.

=====  =======  =====  ============  ===========  ====  ==============
Mode   Corner   Moved  Mainly clock  Mainly data  Both  Other register
=====  =======  =====  ============  ===========  ====  ==============
func   slow     369    97            207          31    34
func   fast     167    58            78           8     23
func   typical  230    88            101          14    27
shift  slow     318    27            216          44    31
shift  fast     115    5             79           14    17
shift  typical  156    8             107          19    22
=====  =======  =====  ============  ===========  ====  ==============

Latency of an output arc
------------------------

The first table of this run put 344 of the 520 AXI output moves down to clock latency, while the core
clock at those registers had moved by less than 0.1 ns. The trace script took the arrival at the
register's output as the latency, so an output's clock-to-output (0.29 to 1.10 ns at func slow) counted
as latency, although the script's own notes give the latency at the clock pin. It now reads the arrival
at the clock pin before the output on the path (commit 588f091). Release 3.1's paths file was written
again from release-8's views by ``make handoff-arcs-reference`` (3,873 arcs, none moved against 3.1's own
models), and only the latency and data columns of its 2,568 output lines changed. Every figure and input
line of both releases stayed as it was. The class counts of arcs-1, arcs-2 and of the integration notes
for 3.1 and earlier releases were made with the old split.

A copy of 4.0's netlist with the output buffer of ``axi_arvalid`` fed from the ``axi_arready`` input
fails, exit 1::

    ARCS FAIL core axi_arvalid clock_to_output_late: no clock pin of the register before axi_arready on the path

The script's second new message, no arrival at the clock pin before the output, was not provoked.

What moved
----------

We traced the classes below in the moved arcs' paths, in the placements of both routed layouts
(``fill.def``) and in both hand-off netlists, and the clock trees in the clock tree stage's log. Counts
are over all six models, and examples are at func slow, as 3.1 / 4.0 in ns.

- AXI write channel outputs (308 arcs: 272 axi_awaddr, 29 axi_wdata, 4 axi_wstrb, 3 axi_awlen). The core
  clock at these registers arrives 0.02 to 0.09 ns earlier, and the moves lie in the registers'
  clock-to-output and the wire to the pin. The write address registers now stand beside their pins
  (median 59 um, at most 434 um, against 622 and 667 um in 3.1), so 296 arcs come earlier by up to 0.73
  ns (``axi_awaddr[19]`` late 3.396 / 2.676). The 12 arcs of ``axi_wdata[23]`` come later by up to 0.48
  ns (late 2.825 / 3.301): its flop now ends core scan chain 5, and its output drives 0.098 pF against
  0.013 pF.
- AXI read address outputs and ``axi_arready`` (212 + 6 arcs). As in 3.1, 36 of these 45 registers stand
  more than 500 um from their pins, in the south half of the spine (median 1,286 um, 3.1: 1,235 um). The
  long route to the north edge is driven by the register or by repair buffers, so 198 arcs move mainly by
  data path, both ways, by -0.54 to +0.81 ns (``axi_araddr[29]`` late 3.796 / 3.274, ``axi_arlen[2]``
  late 3.373 / 3.881). The ``axi_arvalid`` register moved from 34 um to 1,191 um from its pin, so its
  output carries 0.147 pF and the arc is 0.81 ns later (late 2.747 / 3.561). The hold of ``axi_arready``
  into the same register fell by 0.19 ns.
- AXI read data inputs (255 arcs: axi_rdata and axi_rresp, all at slow and typical). Mainly data path.
  Each of the 64 ``beat_data`` registers now has a hold buffer before its D pin, none had in 3.1, and the
  registers stand further from the pins (median 154 um against 98 um). Setup rose by up to 0.20 ns and
  hold fell by up to 0.18 ns (``axi_rdata[13]`` setup -1.303 / -1.141, data 0.325 / 0.503 ns with 0.109
  ns in the hold buffer).
- Other AXI inputs (83 arcs). axi_bid and axi_bvalid (61) reach ``draw_error_event`` through a buffered
  net of 0.193 pF against 0.102 pF, so their setup rose by 0.31 to 0.33 ns at func slow (``axi_bvalid``
  setup 0.397 / 0.716), and their hold into ``draw_error`` fell by about 0.36 ns, 0.16 of it clock
  latency. axi_rlast moved by data path (7). axi_rid and axi_wready (15) reach other registers.
- Panel outputs (154 arcs, 138 of them in func mode). The pix clock arrives 0.20 to 0.35 ns earlier at
  the ``u_display.u_panel`` registers at func slow, and their data paths change by -0.08 to +0.25 ns over
  all models, so 147 arcs move mainly by clock (``lcd_data[19]`` late 2.754 / 2.374). The clock tree
  stage gives the pix tree 1.43 to 1.55 ns over 411 sinks, against 1.67 to 1.76 ns over 482 in 3.1. No
  panel arc was traced to the output buffers' macros.
- Ring ports (199 arcs). The ring clock arrives 0.17 to 0.30 ns earlier at the ring node's port registers
  at func slow, and 121 arcs move mainly by clock. The clock tree stage gives the ring tree 1.51 to 1.58
  ns against 1.69 to 1.79 ns. The node's port registers moved west to x 870 to 1,362 um (3.1: 1,138 to
  1,681 um), 695 to 1,230 um from the ring pins, and 70 arcs move by data path or both
  (``ring_out_valid`` late 2.471 / 2.623). ``ring_in_valid`` now reaches other registers (8), and its
  hold at func slow fell from 0.859 to 0.212 ns.
- Scan ports (114 arcs, 38 scan_in and 76 scan_out). The chains were stitched again, and every one of the
  16 chain ends is another flop, so every moved scan arc reaches another register (``scan_out[6]`` late
  3.777 / 2.950, last flop ``u_display.u_panel.pixel_data[0][2]`` at 825 um from its pin, in 3.1 a spare
  flop at 1,692 um).
- Reset inputs (24 arcs). The synchronizer flops were placed again, 75 to 445 um from 3.1's places. 17
  arcs reach the other stage of a synchronizer or another register, and 7 by data path or both
  (``ring_rst_n`` setup into ``u_ring_reset_in_core`` -0.320 / -1.010).

We found no move that the core tree's insertion explains alone. Over all 2,724 arcs of the AXI outputs
and read data inputs that keep their register, the clock latency there moved by -0.095 to +0.024 ns, and
the clock tree stage gives the core tree 2.00 to 2.13 ns against 2.09 to 2.23 ns. The largest latency
move at an AXI register is 0.17 ns, at ``draw_error`` in shift slow.

Checks of the comparison
------------------------

Every traced 4.0 path gives the block's own figure within the table step's 1 ps, and the model's move and
the traced move of a moved arc differ by 8.0 ps at most. The port sets and arcs of the two releases are
equal in every mode and corner.

Not covered: the register places, loads and hold buffers above come from trace sessions and scripts in
our build folder, outside the project's checks. The path of each class was read at func slow, and the
other corners only through the table step's split.
