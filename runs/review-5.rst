review-5: the release 3.0 derivative plan against eight cases
=============================================================

We read the plan's section Derivative in a smaller outline at commit 9479d9e in full, with the rest of
the plan, the interface note, the design review, records bench-4, spares-1, resets-2, base-1,
closing-5, closing-6 and eco-4, the RTL of the planner's RLE stream, the datapath's read data routing
and decoder, the memory port's drawing read data, the landing FIFO and the pixel processor's tag
queues, and the flow's floorplan, settings, spare and reset tree scripts with the floorplan check.
Layout figures come from release 2.1's routed build (``fill.def``, ``fill.v``, ``synth.v``,
``floorplan.log``), read without change. Everything else was run under ``build/review5``.

What was run:

- A scratch copy of the RTL with the stream buffer as the plan describes it: 14 entries of 28 bits
  without reset beside the two holding registers, 2.1's issue rule unchanged, a pass-through to the
  decoder when the buffer is empty and the decoder has no run, pointers and count cleared by the core
  reset, a command start, the discard and an abort, and ID 0x47440003. It is our own sketch, not the
  RTL that 3.0 will have. A second build took out the pass-through (one register stage).
- The locked bench on that copy, built as ``tests/bench.mk`` builds it, at 7.52 ns, with two monitors
  added to the copy: cycles in which a drawing word waits at the head of landing FIFO 1 (and of those,
  cycles in which the source tag at the datapath is a stream tag), and the most entries the buffer held.
  All twelve runs passed (44.6 s), and so did ``+test=rle_rate``.
- One scratch run added to the copy's bench (``+test=rle_reset``): an RLE of 4,096-, 1-, 3- and
  4,096-pixel runs, a core reset alone once the buffer holds at least four words with drawing reads in
  flight, then a new RLE of short runs checked against the model.
- The project's synthesis script on the scratch copy, against release 2.1's synthesized netlist.
- Scripts over 2.1's routed DEF and netlist: cells by kind and place, spare group area, channel
  content, horizontal wires at each channel's spine end, pin places, the core reset tree's geometry,
  and the layout cells that drive the tie, clock, scan-enable and data pins of 2.1's no-reset entry
  flops.

Results by case
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 56 30 8

   * - Case
     - Figure
     - Result
     - Fault
   * - a
     - cycles a stream word waits at the head of FIFO 1 in the errors run (runs up to 4,096 pixels
       beside four layers, YUV on layer 0)
     - 0, with the buffer at 14 entries at most
     - none
   * - b
     - COPY and BLEND beside four layers, and the workload rates per lane
     - pass, fill 1.000, copy 1.452, blend 1.444
     - none
   * - c
     - core reset with 4 words buffered, 2 reads in flight and stream_words at 15
     - all cleared, the next RLE draws right
     - none
   * - d
     - scan flops and clock gates of the buffer in the synthesized netlist
     - 392 flops with tied reset, 56 leaf gates
     - Z1
   * - e
     - RLE rate at runs of 1, 4, 16, 64 and 1,024 pixels
     - 0.464, 0.775, 0.940, 0.984, 0.998
     - Z7
   * - f
     - horizontal wires at the spine end of each channel in 2.1
     - 78 to 138 (Metal3 24 to 62, Metal5 45 to 76)
     - Z4
   * - g
     - north pins in 2.1
     - 260 on Metal2 over 938 um, 0.96 um apart at the closest
     - none
   * - h
     - farthest core clear pin from the core reset root in 2.1
     - 2,026 um
     - Z5

Case a. The issue rule keeps the words asked for and not yet decoded at 16 or fewer, so with the
buffer full at most two words are outside it, and those sit in the offer register and its spare. The
monitor agreed over all twelve runs and the rate run: no stream word waited at FIFO 1's head. In the
errors run other drawing words waited up to 120 cycles, all of them sources of the slow-write COPY,
which bench-4 describes and the buffer does not touch.

Case c. The AXI model drops its reads in a core reset, as the interface note says the slave does, so no
word of the old stream arrives after the reset::

   SCRATCH reset at 2169520: buffer 4 words, reads in flight 2, stream_words 15, offer 10 spare 00
   SCRATCH after reset: buffer 0, stream_words 0, reads in flight 0, offer 00 spare 00
   BENCH PASS

Case d. Synthesis maps the entries, which have no reset, to sg13g2_dfrbpq_1 whose RESET_B the layout
ties high, as it does for 2.1's landing FIFO data (512 flops on 78 tie cells). It gates them with 56
leaf gates of seven flops each, with the test enable on scan_en like every synthesized gate. The
stitcher spreads the 404 new core flops over six chains. We found no fault in shift, but the ties,
gates and scan-enable loads cost cells (Z1).

Case e. Rates from ``+test=rle_rate`` on the scratch copy, in pixels per core cycle:

.. list-table::
   :header-rows: 1

   * - Run, pixels
     - 1
     - 4
     - 16
     - 64
     - 1,024
   * - 2.1 (bench-4)
     - 0.462
     - 0.772
     - 0.940
     - 0.983
     - 0.998
   * - bound (98% of 2.1)
     - 0.453
     - 0.757
     - 0.921
     - 0.963
     - 0.978
   * - buffer with the pass-through
     - 0.464
     - 0.775
     - 0.940
     - 0.984
     - 0.998
   * - buffer with one register stage
     - 0.455
     - 0.775
     - 0.940
     - 0.983
     - 0.998

With the buffer non-empty the decoder reads its oldest entry, which has waited there, so the round
trip only matters while the buffer is empty, where the pass-through gives 2.1's.

Case f. On 2.1's layout the ten channels hold 8,199 to 10,094 um2 of cells (mean 9,518) and 198 to
635 um2 of decap, against 25,912 um2 in 10 rows. Across the spine end of each channel run 78 to 138
horizontal wires. The planned gap between macros is 59.95 um, 142 tracks a layer at 0.42 um. Metal5
loses about three 2 um straps of the grid there, and the router counts half of Metal3 (layer
adjustment 0.5), which leaves about 176 tracks for at most 138 wires. That fits while the channels
keep 2.1's content, which Z4 puts in doubt.

Case g. The 260 north pins of 2.1 spread over 696.5 to 1,634.4 um with pins as close as 0.96 um. At
2.6 um over 677 um they are further apart than in 2.1. Congestion at the spine's north end was not
measured.

Case h. In 2.1 the core root buffer sits beside its bypass at (966, 616) um, and the farthest core
clear pin is ``u_compositor.layer_word[0][31]`` at (2304, 1304), 2,026 um away. From the middle of the
planned spine (1,044, 835) the far corners of the new core lie about 1,850 um away, 9% closer. Release
2.0, with no spares in 2.1's outline, had 1.45 ns (closing-5), so the plan's 1.4 ns is plausible but
leaves 0.1 ns. 2.2's 1.596 ns comes from the ECO's spare buffers ahead of ``u_pixel.u_command.state``
and does not scale.

Costs and outline
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Recomputed
   * - core, um
     - 2,068.32 x 1,648.08
     - 2,068.32 x 1,648.08 (4,309 sites x 436 rows)
   * - die, um2
     - 3,489,343
     - 3,489,349
   * - starting utilization
     - 66%
     - 66.2%
   * - 2.1's, at its floorplan
     - 52%
     - 52.0% (its floorplan log)
   * - 2.1's standard cells as placed, without fill and decap
     - 43,180
     - 43,180
   * - 2.1's standard-cell area, um2
     - 867,944
     - 867,944
   * - area of one spare group, um2
     - 221
     - 212.28 (all 139 groups)
   * - saving of 34 groups
     - 578 cells, 7,500 um2
     - 578 cells, 7,218 um2
   * - synthesized cells
     - about 32,820
     - 33,139 (scratch copy)
   * - synthesized area with scan flops, um2
     - 31,700 more
     - 31,830 more (scratch copy)
   * - cells as placed, before layout cells of the buffer
     - about 43,230
     - 43,549

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 5 57 8 30

   * - Id
     - Failing case
     - Severity
     - Suggested fix
   * - Z1
     - Cells as placed. Synthesis of the scratch buffer adds 947 cells, not 624. It builds no mux4
       (2.1's netlist has none either), the read select adds 241 a22oi, 38 nand4 and 15 a221oi, and
       it puts 56 clock gates on the entries, not 14, and 113 buffers. That gives 43,549 cells
       before layout adds any. On 2.1's layout the landing FIFO's 512 no-reset entry flops carry
       0.77 layout cells each (72 ties, 181 clock buffers, 64 scan-enable buffers and 78 data
       buffers, by load share) and the pixel queues' entries 0.57, so about 43,770 to 43,850 cells
       against 43,450. Area lands at about 895,000 to 896,000 um2 against 895,800, not 3,700 um2
       under it.
     - serious
     - Count from a trial synthesis and 2.1's per-flop layout rates before RTL freeze, and find
       about 400 cells. Four groups a channel instead of five still put every channel register
       within about 115 um (10 groups, 170 cells). Z2's band points must be counted too.
   * - Z2
     - Spare groups over the bands. The plan puts groups over the bands, but its 105 is the
       spine's 5 x 11 and the channels' 5 x 10 alone. With band points (2 x 5 x 2, the upper ones
       within 150 um of the lowest channel) the saving falls to 14 to 24 groups and Z1 grows by
       170 to 340 cells. Without them, a register of the timing generator, which the plan lets the
       placer put in the west band, at (300, 15) um lies 326 um from the nearest group.
     - serious
     - Count the band points (up to 20, about 10 kept) in the saving, or keep the timing generator
       out of the lower band and say so.
   * - Z3
     - The floorplan check wants a gap of at least 100 um below every macro (``gap >= 100.0``). At
       the 74-row pitch the gap is 59.95 um, so the check fails for the eight macros with one below
       them. The plan changes only the check's utilization.
     - minor
     - Derive the gap bound from channel_rows, the row height and the halos.
   * - Z4
     - The spine needs about 70% density (892,100 less 105,300 um2 in channels and bands, over
       677.34 x 1,648.08 um), but the flow's place_density stays 0.62. About 95,000 um2 of spine
       logic then spreads into the channels and bands, about as much again as they hold in 2.1,
       and the channel content and wires of case f no longer hold.
     - minor
     - Set the global placement density to about 0.72, or size the channels for the spill and
       count their wires again.
   * - Z5
     - No spare flop latest in a reset tree. The plan places each flop beside a register on that
       register's reset net and names no step or check that keeps it off the latest or worst pin.
       2.1 did the same for the flops it never moved, and the ring tree's latest pin was
       ``spare_g006_flop``, 3 ps after the ring registers, and pix's worst slew
       ``spare_g038_flop`` (resets-2). The flow and the reset check still bound the core tree at
       2.5 ns and no other domain.
     - serious
     - After the reset trees are built, reconnect any spare flop that is a tree's latest or
       worst-slew pin. The reset check bounds 1.5 ns and reports spare flops in every domain, and
       reset_tree_latest goes to 1.5.
   * - Z6
     - Read-ahead under one ID. 3.0 keeps ID 0x47440003 and reads 64 bytes ahead where 2.2's note
       promises 8. Software written to that note may end a stream 8 bytes below unmapped memory,
       and 3.0's read-ahead then takes DECERR, which stops the pixel processor. The plan's claim
       that such software leaves 64 bytes mapped does not follow.
     - minor
     - State the 64 bytes in the integration notes as a difference of 3.0 from 2.2 under one block
       ID, and drop the sentence about 2.2 software.
   * - Z7
     - Figures. Without the pass-through the scratch copy draws one-pixel runs at 0.455, not 0.448
       (the pass-through stays, since 0.455 leaves 0.002). A spare group is 212.28 um2, not 221,
       so the saving is 7,218 um2. The die is 3,489,349 um2.
     - minor
     - Correct the figures.
   * - Z8
     - The plan cites its draft's review rows as V1, V2, V4 and V5, which the design review already
       uses for the speed-grade rows (the read lead, the 117.5 MHz figures).
     - minor
     - Give the draft's rows letters of their own.

Rows V1 to V5 of the plan's own review
--------------------------------------

The design review lists them as Y1 to Y5, and this review's faults as Z1 to Z8, since its V and R rows
belong to earlier reviews.

====  ============================================================================================
Row   Fixed by the plan's text?
====  ============================================================================================
Y1    Yes. The issue rule counts words asked for and not yet decoded, 16 at most. Case a found no
      stream word waiting at FIFO 1's head.
Y2    Yes. The pass-through keeps 2.1's round trip (case e). The figure given for a register
      stage is wrong (Z7).
Y3    Partly. 14 x 28 bits matches the area (+31,830 um2 synthesized), but the cell count breaks
      its bound (Z1).
Y4    For utilization, yes: 66.2% at the floorplan against a check bound of 73%. The check's
      channel gap (Z3) and the placement density (Z4) were left out.
Y5    Rates: the plan names the bench's rate run and a project check in make signoff. Channel
      content: 2.1 measures 8,199 to 10,094 um2 a channel, so 11,500 um2 holds. Read-ahead under
      one ID: not fixed (Z6).
====  ============================================================================================

Not checked
-----------

- No layout of the new outline was built. Channel wires, the north end's congestion, the reset tree's
  arrival and the spine's density are estimates from 2.1's layout.
- The rates, the draws beside four layers and the reset run used our own sketch of the buffer, not
  3.0's RTL. The sketch was not run in the four-state simulator, at gate level or through the
  assertion proof.
- Scan shift through the buffer was not simulated (case d rests on the synthesized netlist).
- Power, hold and the read-port leads were not estimated.
