review-3: the ECO-ready base plan against six cases
===================================================

We read the plan's section ECO-ready base at commit 1d43d5c in full, together with the sections it
leans on (Clock gating, Resets, Crossings, Timing budgets, Scan, and Speed grade 133 MHz with its Scan
skew and SRAM read budget), the interface note (shadow registers, COMMIT, Panel levels, Standby,
Resets), the design review's earlier rows and the sign-off command's notes on ECOs and on what a
fix's [frozen] table holds. Six cases were then worked through the section with numbers.

Measurements were taken on release 2.0's layout, rebuilt from 93f38c2 with ``make flow THREADS=2``.
Our timer sessions on it give the figures of closing-4 (core leads 0.250, 0.253, 0.231, 0.227, 0.236
and 0.270 ns, scan skew 0.391 ns, scan insertion 2.514 ns at shift slow), so it is that layout. We used
the flow's routed parasitics, the kit's Liberty views as ``flow/timing_run.tcl`` loads them, the
constraints of both modes, propagated clocks and 5% OCV, one mode and corner per session. Cell delays,
pin capacitance and clock pin energy were read from the kit's slow, typical and fast Liberty files.
Where a figure comes from the first 2.1 layout (main at d2187b9, with the double-spacing rule on 1,352
nets and 3,946 decap cells), the text says so.

The plan gives the spare grid's pitch and drop rule but no origin. We placed the grid at every origin
in 10 um steps (225 origins) over release 2.0's placement, dropped points inside a macro or its 10 um
halo, and gave each group the domain and root branch of its nearest register, topping pix and ring up
to eight as the plan says. Groups then number 90 to 139, so "about 115" fixes the origin only loosely.

Results by case
---------------

=====  ====================================================  ==================  ==========
Case   Figure                                                Margin              Fault
=====  ====================================================  ==================  ==========
1      spare flops a shadow bit to pix needs, one group       3 needed, 1 there   X1, X2
2      one sg13g2_dlygate4sd3_1 at fast, derated              0.245 to 0.256 ns   X3
3      worst scan-input hold, shift fast                      +0.051 ns           X4
4      idle share with every ungated spare, typical           7.11% of 12%        none
5      lowest read lead after routing with the rule in        0.209 ns (0.2)      X5
6      decap left after the usual ECO fill round              0 of 3,946          X6
=====  ====================================================  ==================  ==========

Case 1, a pix register behind a new ring shadow bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new PANEL_CTRL-like bit follows the path of the display timing. In the RTL that path has three
registers of three kinds:

==============================  ======================  ====================================  ===============
Register                        Clock                   Clear                                 Spare as built
==============================  ======================  ====================================  ===============
shadow bit (``timing_shadow``)  ring, shadow leaf gate  synchronous ring clear, no reset pin  ring flop, mux2
holding bit (``timing_hold``)   ring                    ``pix_reset_in_ring_n`` (receiver's)  ring flop, mux2
receiver (``timing_settings``)  pix, ungated branch     ``pix_rst_n`` synchronized            pix flop, mux2
==============================  ======================  ====================================  ===============

A group holds one flop and one mux2, so the fix takes three groups in two domains. The plan wires each
spare flop's RESET_B to its own domain's reset tree, which is right for the receiver only. The shadow
bit must keep the synchronous clear (the plan's rules for RTL changes), so its RESET_B must go to a constant
1, and every tie in a group is a tielo, so that costs one of its two inverters. The holding bit must be
cleared by the pix reset seen in ring, not by the ring reset.

The receiver must sit on the ungated pix branch, because a COMMIT in standby reaches pix (interface
note, Panel levels). Over 100 grid origins the plan's assignment gives 0 to 7 pix spare flops on that
branch, none at 5 origins, and the nearest lies 40 to 370 um (median 220 um) from the timing
receivers. With only gated pix spares in reach, the receiver bit would sit behind the pix root gate.
A COMMIT in standby would then be acknowledged by the ungated ``acknowledge`` while the new bit stays
unloaded, and the setting would be lost. The second ring group lies 85 to 312 um (median 168 um) from
the holding register.

The crossing check lists the holding register by name (``u_registers.u_timing.timing_hold``), so the
fix's configuration must name the spare holding bit too. The path from holding bit to receiver has the
crossings' 7.52 ns bound, which about 300 um of patched wire meets easily.

Case 2, hold delay at fast
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the fast Liberty (1.32 V, -40 C) at 0.05 ns input slew:

========================  ===========================  =========================  ================
Cell (arc)                Fast, 5 fF (ns)              Fast, 30 fF (ns)           Slow, 5 fF (ns)
========================  ===========================  =========================  ================
dlygate4sd3_1 (A to X)    0.263 to 0.269               0.316 to 0.324             0.608 to 0.637
buf_2 (A to X)            0.056 to 0.058               0.081                      0.139 to 0.142
mux2_1 (A0 to X)          0.071 to 0.084               0.122 to 0.136             0.181 to 0.206
xor2_1 (A to X)           0.053 to 0.077               0.119 to 0.170             0.133 to 0.192
nor2_1 (A to Y)           0.034 to 0.050               0.081 to 0.146             0.088 to 0.131
inv_1 (A to Y)            0.029                        0.077 to 0.084             0.075 to 0.077
========================  ===========================  =========================  ================

With the 0.95 early derate the delay cell gives 0.245 to 0.256 ns, short of a 0.3 ns miss. The delay
cell and the buffer give 0.30 to 0.33 ns derated, so a 0.3 ns miss can be mended from one group with
almost nothing to spare. Chaining the group's other cells as buffers (mux2 with S low, xor2 and the
nor2 pair with one input on the tie, the inverter pair) brings it to about 0.56 ns, but uses the whole
group. The nand2, a21oi and o21ai need a 1 to pass a signal and have none.

Release 2.0's own hold repair needs more than one delay cell on most paths. Its 944 delay cells form
526 chains, and 397 of them have two or three cells in series (321 are two dlygate4sd3_1). Every chain
into a macro A_DIN or A_ADDR but five has two or three cells. The Timing budgets section still counts
one delay cell a macro input.

Case 3, scan shift through chains with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop on a root-gate branch is balanced like the registers already hung there. On release 2.0
those arrive within 0.003 to 0.045 ns (mean, func slow) of the registers behind leaf gates of the same
branch: draw 2.282 against 2.279 ns, fetch 2.316 against 2.311 ns, compose 2.299 against 2.344 ns, pix
1.996 against 1.993 ns. At shift fast the register clocks spread by 0.142 ns, and sg13g2_sdfrbp_1 gives
0.137 to 0.147 ns from CLK to Q with a scan-input hold of -0.089 to -0.099 ns, so a plain hop keeps
about 0.03 ns at the worst pair before repair. Hold repair may buffer the hops because the spare flops
are not dont_touch, as the plan says. The worst scan-input hold at shift fast is +0.051 ns
(``u_registers.u_timing.timing_settings[34]`` into ``u_display.u_timing.timing[34]`` SCD), and 231 of
7,165 hops lie under 0.1 ns.

When a fix uses the flop, Q takes functional loads and the hop slows, which helps hold. Chain lengths
do not change. The one change the plan does not cover is a spare used as a synchronizer's first stage.
In release 2.0 all 40 first stages drive only their own second stage, at D and SCD, because the
stitcher chains each first stage into its second. A spare first stage keeps Q on its chain successor's
SCD as well.

Case 4, idle power
~~~~~~~~~~~~~~~~~~

From the typical Liberty, sg13g2_sdfrbp_1 has 2.9 fF at CLK and 10.7 fJ of internal energy at each
clock edge with D, Q and SCE at 0. With 2.9 fF x (1.2 V)^2 = 4.2 fJ a cycle for the pin, a spare flop
takes (21.4 + 4.2) fJ x 133 MHz = 3.4 uW while its branch runs, against the plan's "about 3 uW", and
115 of them take 0.39 mW of workload power. In idle only the ungated spares toggle. Over 100 origins
these are 8 to 11 in ring (0.64 uW each at 25 MHz), 0 to 7 on the pix ungated branch (1.3 uW at
51.2 MHz) and 1 to 6 on the core ungated net (3.4 uW), at most 37 uW. From closing-4's 1.863 mW of
idle and 26.32 mW of workload the idle share becomes (1.863 + 0.037) / (26.32 + 0.39) = 7.11% against
12%. The plan's 1.47 mW is the power that may be added to both figures (1.295 mW / 0.88), which checks.
Decap adds 0.79 nW of leakage a decap_8 cell. No fault.

Case 5, read leads with the spacing rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the plan's own definition (a net that drives a clock buffer, gate, root mux or twin is above the leaf
level) release 2.0's clock wire splits as follows, from the routed DEF:

========================  ========  ========  ========  ========  ==========
Nets                      Metal2    Metal3    Metal4    Metal5    Total
========================  ========  ========  ========  ========  ==========
above the leaf (1,347)    8.3 mm    12.4 mm   64.7 mm   88.9 mm   174.3 mm
leaf (2,208)              34.2 mm   40.3 mm   4.1 mm    5.8 mm    84.5 mm
========================  ========  ========  ========  ========  ==========

The rule therefore takes 67% of the clock wire, 88% of it on Metal4 and Metal5, not the smaller part.
The first 2.1 layout gives 68.4% (180.1 of 263.1 mm).

To bound the rule's effect on timing we halved every coupling capacitance of those nets in release
2.0's routed parasitics and timed the layout again at func and shift slow:

================  ===============  =============  ===================  ==================
Read port         2.0 routed (ns)  coupling /2    change (earliest)    2.1 first, routed
================  ===============  =============  ===================  ==================
u_span_buffer     0.250            0.244          -0.006 (-0.010)      0.261
u_command_fifo    0.253            0.250          -0.003 (-0.001)      0.253
u_layer_buffer0   0.231            0.219          -0.012 (-0.008)      0.237
u_layer_buffer1   0.227            0.207          -0.020 (-0.000)      0.224
u_layer_buffer2   0.236            0.218          -0.018 (-0.018)      0.209
u_layer_buffer3   0.270            0.249          -0.020 (-0.014)      0.243
================  ===============  =============  ===================  ==================

Insertion falls by 0.10 ns in shift and the register means by about 0.06 ns in func, and the three trees move together in
shift (means 2.223, 2.270 and 2.267 ns before, 2.163, 2.176 and 2.209 ns after), so the shift balance
holds and scan skew goes from 0.391 to 0.381 ns. The leads all fall, by up to 0.020 ns, which the
global-route estimate does not see. From the global-route estimate to the routed parasitics the leads
moved by -0.016 to +0.002 ns on release 2.0 and by -0.015 to +0.007 ns on the first 2.1 layout, where
``u_layer_buffer2`` went from 0.219 to 0.209 ns. The twin tuning leaves a lead alone within 0.015 ns
of the band's edge. Slew at the six pins stays 0.039 to 0.089 ns and the earliest capture register
keeps at least 0.148 ns of lead on 2.0 and 0.171 ns on the first 2.1 layout.

Case 6, decap beside the clock cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's order holds on the first 2.1 layout. Its decap stage ran after the shift balance, the twins,
the repairs and the diodes::

   DECAP beside 1939 of 3556 clock cells: 1939 cells, 22950 um2
   DECAP by switching power: 2007 cells, 22943 um2
   DECAP 3946 cells, 45893 um2, 5.50% of the standard-cell area (834372 um2)

Detailed routing then reported no violation, and the post-route repair placed its four new buffers
among the decap cells. Of the 25 twin and branch buffers, 13 have a decap cell on one side, as does
the shift balance buffer, so a twin can no longer grow after routing without moving decap. With
24,400 um2 of spares the 5% floor is 42,900 um2, which 45,893 um2 meets.

The decap cells are CLASS CORE SPACER in the kit's LEF, like the fill cells. We loaded the first 2.1
layout and ran ``remove_fillers``, the first step of the usual ECO round (remove fill, route, fill
again)::

   before: sg13g2_fill 139409 sg13g2_decap 3946
   after remove_fillers:

Every decap cell went with the fill, and the flow's fill step puts back fill cells alone.

Faults
------

X1, the display path needs three spare flops of three kinds (case 1, serious)
   A fix that adds a pix register behind a new ring shadow bit needs a ring shadow bit with a
   synchronous clear and no reset pin, a ring holding bit cleared by ``pix_reset_in_ring_n``, and a
   receiver on the ungated pix branch. The plan gives one flop a group, wires its RESET_B to its own
   domain's reset, and places ungated pix spares only where the nearest register is one. At 5 of 100
   grid origins there is none, and the median distance from the timing receivers to the nearest is
   220 um. A receiver behind the pix gate loses a COMMIT made in standby. Fix: place at least two spare
   flops on each ungated branch beside the crossing receivers (pix timing, core commit), and two ring
   spares on each receiving domain's reset in ring beside the holding registers, all within 150 um.
   Say that a fix may move a spare's RESET_B to another reset net or to a constant, give each group
   one tiehi in place of a tielo, and say that the fix's configuration names a spare holding bit in
   its crossing entry. Cover: a trial metal-only fix on the 2.1 base that adds such a bit, with the
   bench's COMMIT in standby and its reset tests in each cycle of the transfer, and the sign-off's
   frozen and crossings checks.

X2, registers without a group in reach (case 1, minor)
   "A register then has a group within 150 um" holds only where no grid point is dropped. At the 30
   origins that give 110 to 120 groups, 260 to 374 of the 7,368 registers lie farther away, up to
   421 to 525 um, almost all of them the macro input and output registers in the channels. At one such
   origin (116 groups) they are 132 in the west channels, 136 in the east channels, 38 in the south
   band and 23 in the spine. A 150 um grid cannot reach every channel, since the channels' 80 um or so of
   rows repeat every 321.3 um. The best origin found (138 groups) still leaves 79 registers of the
   south band out of reach (206 um). The plan also says 150 um is "about 1.3 ns" of wire at slow.
   From the platform's per-micron figures it is about 26 fF and 4 ps of RC, which a spare nand2_1 drives
   in 0.20 to 0.28 ns. Fix: put one row of groups along the middle of every channel at 150 um pitch,
   fix the grid's origin over the spine and south band, correct the delay figure, and let the CI
   placement check fail when a register has no group within 150 um. Cover: that check, seen failing
   once with one channel row removed.

X3, one delay cell does not mend a 0.3 ns hold miss (case 2, minor)
   One dlygate4sd3_1 gives 0.245 to 0.256 ns at fast after the early derate. With the buffer it gives
   0.30 to 0.33 ns, which covers 0.3 ns by a few ps. Release 2.0 itself needed two or three delay cells
   on 397 of its 526 delay chains, and on nearly every chain into a macro A_DIN or A_ADDR, so a fix
   on such a path takes the delay cells of two or three groups, which X2 puts far apart near the
   channels. Fix: give each group two dlygate4sd3_1 (1,880 um2 over 115 groups) and the channel groups
   three, state the delay per group at fast in the plan, and correct the Timing budgets count of one
   delay cell a macro input. Cover: the func fast timing run of a trial fix with 0.3 and 0.5 ns misses.

X4, a spare as a synchronizer's first stage (case 3, minor)
   The plan keeps a used spare's Q on the next SCD of its chain. In release 2.0 all 40 synchronizer
   first stages drive only their own second stage (D and SCD). A spare first stage would also drive an
   unrelated flop's SCD, a structure that the sign-off crossings check has not seen in this project.
   We did not run that check on such a netlist. Fix: keep a chained pair of spare flops (first into
   second) near the crossings of each domain for new synchronizers, or state that a fix never builds a
   synchronizer from spares. Cover: the crossings check on a trial fix that does.

X5, most clock wire is above the leaf, and the leads move after routing (case 5, minor)
   The plan says leaf nets are most of the clock wire. On release 2.0 they are 33% (84.5 mm), and the
   double-spacing rule takes the other 174.3 mm, 88% of it on Metal4 and Metal5. Halving those nets'
   coupling lowers every core lead by up to 0.020 ns. The global-route to routed drift was up to
   0.016 ns on both layouts, and the tuner's guard is 0.015 ns, so a twin left at 0.215 ns can end below
   0.2 ns. On the first 2.1 layout ``u_layer_buffer2`` ended at 0.209 ns. The plan has no step after
   routing that can act, and decap now sits beside 13 of the 25 twin and branch buffers. Fix: correct
   the statement and give the rule's share, and either tune to 0.23 to 0.27 ns at global route or
   retune after detailed routing by changing feeds only, which needs no cell to move. Cover: the clock
   check at func slow on the routed parasitics, whose lowest lead the closing run records.

X6, the usual ECO round deletes the decap (case 6, minor)
   The plan lets a fix change Metal1 to Metal5 and says that fill goes in after routing. It does not say
   that a fix leaves fill alone. The kit's decap cells are CORE SPACER, and ``remove_fillers`` removed
   all 3,946 of them from the first 2.1 layout. A fix that follows the usual round of removing fill,
   routing and filling again would turn the decap into fill. Only the fix's frozen base_layers check
   would see it. Fix: say that a fix routes on the filled database and never removes or places fill or
   decap. Cover: the fix's frozen check, seen failing once on a round that removes the fill.

Not checked
-----------

No fix was built and no bench, sign-off or crossings check was run. The spare grid was laid over release
2.0's placement, not placed and legalized, and the plan's group count does not fix its origin. The
spacing rule's effect was modelled by halving coupling in the extracted parasitics. The first 2.1
layout (d2187b9) shows the rule's real effect, but it also changed the read ports' branches. Hold at
fast on a patched path was estimated from the Liberty tables, not timed.
