review-4: the release 2.2 metal-only ECO plan against seven cases
=================================================================

We read the plan's section Metal-only functional ECO at commit 0cd778f in full, with the rest of the
plan, the interface note, the design review, records spares-1, bench-3, base-1 and closing-5, the RTL
patch, the connection table and the RTL of the planner, memory port, landing FIFO, datapath, shadow
registers and ring node. Every figure below comes from release 2.1's routed base build (routed DEF
495ce1dc..., its netlist, database and extracted parasitics), read without change, or from scratch
builds under ``build/review``.

What was run:

- ``make eco-synth THREADS=2`` (the patched RTL, 32,186 cells).
- A two-state evaluation of both netlists, cell by cell from the kit's cell functions: for every
  register of the synthesized netlist, its next state (D gated by the enables of the clock gates on
  its branch) from random register, port and macro values, scan off. Release 2.1's placed netlist
  against 2.1's synthesized netlist gave no mismatch (the evaluator's own check), the placed netlist
  without the table against the patched synthesis gave mismatches at 45 to 47 registers a seed
  (stream_words, slack, source, the read tags, the memory port's read length and
  ``u_node.read_low[0]``), and the placed netlist with every row of ``eco/connections.tsv`` applied
  gave none in 786,432 vectors (three seeds). Every 'before' entry of the table matched the netlist when the rows were applied.
  This is a simulation, not a proof.
- The bench on the patched copy (``build/eco/src``), built as tests/bench.mk builds it, at 7.52 ns.
- Scratch copies of the bench with the errors run's RLE runs set to 4,096 pixels and a monitor that
  counts cycles in which a drawing word waits at the head of landing FIFO 1, on 2.1's RTL and on the
  patched RTL.
- The timer on the routed base with its extracted parasitics (func slow, func fast, shift fast) through
  the changed pins, and the core reset pins' arrival and slew at func slow.
- Database queries of the changed nets' routing layers and of the double-spaced clock nets near the
  groups used.

Results by case
---------------

=====  ==========================================================  ===========================  =======
Case   Figure                                                      Result                       Fault
=====  ==========================================================  ===========================  =======
a      cycles an RLE stream word waits at the head of FIFO 1,      0 (2.1: a black line and     none
       runs of 4,096 pixels, four layers with YUV on layer 0       the underflow flag)
b      workload rates per lane on the patched RTL                  fill 1.000, copy 1.452,      none
                                                                   blend 1.444
c      spare flops used by the functional patch                    none, chains unchanged       W2
d      stream_words, slack, holding registers after a core reset   all cleared by the reset     none
e      routed hold through the changed pins before the patch,      0.314 ns and up              none
       func and shift fast
f      changed nets that use Metal5 or Via4 today                  2 of 24                      W3, W4
g      ID read on the patched copy, ring and resets runs           fails, model still 0x...02   W1
=====  ==========================================================  ===========================  =======

Case a. With 2.1's RTL the errors run at 4,096-pixel runs failed as the plan says::

  BENCH FAIL at 1676618.414 ns: panel line 0 of frame from 1597865.4 ns: pixel 0 is 000000, expected
  25b395 with layer settings 'RLE of long runs beside four layers' (line is black)
  BENCH FAIL at 1915623.700 ns: underflow flag after an RLE of 4096-pixel runs beside four layers: got
  0x1, expected 0x0

With the patched RTL it passed and the monitor read ``FIFO1 drawing word waiting at head: 0 cycles``.
Over all twelve runs no RLE stream word waited at the head of FIFO 1. In the draw runs other drawing
words (not stream words) waited up to 6 cycles at a time, which the RTL patch does not touch. In the RTL a beat is asked for only when stream_words
is 0, which happens only once the decoder has taken both words (stream_loaded is the take), so both
holding registers are empty when the beat lands.

Case d. A core reset clears stream_words, slack, the landing FIFOs' counts, the beat register and both
holding registers' valid bits, and the AXI slave shares the reset (interface note, Resets). The first
RLE after it issues at once into empty holding registers. The patch adds no register. No bench run
was written for a core reset in the middle of an RLE draw.

Case e. Routed hold at func fast through the changed pins, before the patch: 0.401 ns (issue nand4),
0.314 ns (read length bit 0, ``u_fetch.u_port.read_length[0]``), 0.383 ns (read length bit 1), 0.341 ns
(ID bit), and 0.544 to 0.757 ns through the pins that the moved inputs join. Shift fast gives the same.
Routed setup before the patch is 0.1 to 0.6 ns above the plan's estimates at every changed pin, so
the estimate errs on the safe side. No spare delay cell is needed.

Tie loads: the used gates free 9 loads in spare_g086, 6 in spare_g078 and 3 in spare_g025, 18 in
all, and spare_g086's tiehi drives 7 after the two new loads, as the plan says.

Faults
------

W1, the reference model keeps the old ID (case g, serious)
   The RTL patch sets BLOCK_ID to 0x47440003, but ``model/abelia_model.sv`` keeps MODEL_ID
   0x47440002 and no patch in eco/ changes it (eco.mk takes eco/rtl.patch and an absent
   eco/tb.patch). The bench on the patched copy fails two runs::

     FAIL  test=ring  1.0 s  BENCH FAIL at 823.700 ns: register 0x00: got 0x47440003, expected 0x47440002
     FAIL  test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3  1.5 s  BENCH FAIL at 6143.700 ns:
     ID read beside a reset: got 0x47440003, expected 0x47440002

   so the ECO level's bench check fails. With MODEL_ID set to 0x47440003 in a scratch copy all twelve
   runs passed. Fix: an ECO patch for the model (in eco/tb.patch, which eco.mk already takes), and
   the new ID in the interface note's register table.

W2, the spare flop reset rows do not exist (case c, serious)
   The plan says the rows stand in the section "SPARE FLOP RESETS" of eco/connections.tsv and lists
   the nets below. The table has no such section and the plan lists no nets, so the ECO stage moves
   nothing and the target (latest arrival at most 1.6 ns, slew at most 0.5 ns) fails. On the base,
   ``spare_g021_flop`` and ``spare_g022_flop`` sit at (1992, 937) and (1931, 949) um on
   ``reset_net_core_reset_0_283``, whose driver and six other loads (``u_compositor.layer_word[3][18..23]``)
   lie near (2147, 336) um. The net has 1,778 um of wire, and the slew is 0.858 ns at the spares and
   0.841 ns at the six registers. ``spare_g046_flop`` on ``reset_net_core_reset_0_287`` (968 um) reads 0.533
   ns. The CTS log counts 12 of the 78 moved flops beside a register. Fix: write the rows (each moved
   flop, its old and new reset net), list the nets in the plan, and check the six compositor registers
   once the spares leave their net. The functional patch uses no spare flop, and a RESET_B move
   changes no scan connection.

W3, Metal5 and Via4 do not stay (case f, minor)
   The plan routes the changed nets on Metal1 to Metal4 so that Via4 and Metal5 stay as in 2.1. Two
   of the 24 existing nets that the table changes already use them: ``u_pixel.u_planner._0535_`` (2
   Metal5 segments, 3 Via4) and ``u_pixel.u_planner._0938_`` (1 Metal5 segment, 2 Via4). Rerouting them
   on Metal1 to Metal4 removes those shapes, so both masks change. Fix: keep those nets' wires and
   route only the new legs, trimming the leg to the pin that leaves, or count Metal5 and Via4 among
   the changed masks.

W4, the clock nets' double spacing in the scratch routing session (case f, minor)
   The held nets go in as fixed wiring, and the plan does not say that the router still applies the
   clock rule's double spacing to them. The changed nets pass beside the root net ``core_clk``
   (bounding box 962 to 1021 um by 1071 to 1875 um, across the planner). In all, 53 nets with the
   double-spacing rule have wiring whose bounding box meets the planner's ECO area (880 to 1060 by
   1075 to 1260 um), among them ``u_pixel.u_planner._0038_`` at (998 to 1006, 1178 to
   1190) um, between spare_g086 and the issue nand4 at (1001, 1161) um. Near spare_g025 they pass
   ``_1383_`` and ``u_registers.u_node._003_`` (45 such nets meet the area from 985 to 1110 by 300 to
   410 um). A new wire at default spacing beside one of these
   breaks 2.1's rule and adds coupling that the check of clock wires against 2.1 does not see. Fix:
   give the held clock shapes the rule's spacing in the scratch session (or keep-outs of that width),
   and check the spacing from every changed net to every clock net after the splice.

Not checked
-----------

- No equivalence proof was run on the patched netlist, only the random next-state comparison above.
- The ECO's routing was not run, so the read-port leads and the read of ``u_layer_buffer1`` after it
  were not measured. Hold and setup after the patch were not re-estimated.
- Scan shift through the patched netlist was not simulated.
- No bench run resets core in the middle of an RLE draw. Case d rests on the RTL.
- The RLE rate at short runs was not measured.
