Hand-off views of final2
========================

Run handoff-1: ``make handoff FLOW_DIR=build/final2 THREADS=2 -o build/final2/abelia_gdc.gds`` on a
folder of links to the files of final2, so that make took the routed database and GDS as they were. It
wrote the six timing models, the abstract and the constraints in 20 s and passed every read-back check
of ``make check-handoff`` in another 4 min, 4 min 20 s in all on two threads (4 min 41 s when repeated).
Most of that is the six sessions that time the block itself, about 45 s each. ::

   HANDOFF PASS gds build/handoff/abelia_gdc.gds matches the abstract
   TOPMETAL2 PASS no shape on TopMetal2
   HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
   HANDOFF PASS netlist worst setup   1.0717 ns (func_slow), flow 1.071 ns (func_slow)
   HANDOFF PASS netlist worst hold    0.0555 ns (shift_fast), flow 0.056 ns (shift_fast)
   HANDOFF PASS liberty func slow: 647 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's
   HANDOFF PASS liberty shift slow: 644 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's

The abstract has 344 signal pins, one for each port bit, 30 VDD and 31 VSS stripes on TopMetal1, and
obstructions on Metal1 to Metal5 and TopMetal1 that leave only the pins and their spacing open. The
writer's own abstract closed every layer over the whole die, pins included, and gave each supply stripe
twice more as stubs at its ends. ``flow/abstract_lef.py`` now opens the layers around the pins and drops
the stubs.

Timing models against the block
-------------------------------

Each model was timed as the one cell of a top with the block's ports, and the block itself from the
netlist and the parasitics of the same corner, both under the same constraints: no port budgets, no
driving cells and no clock uncertainty. Every input in turn is given zero delay against each clock, so a
path's slack gives the setup and hold time needed at the block's pin and the clock-to-output time of an
output, counted from the edge at the clock pin. The table gives the worst figure of each clock, model
against block in ns, with the difference in ps.

=====  =====  =======  ======================  ====================  =====================  ======================
Mode   Clock  Corner   Setup                   Hold                  Clock to output, late  Clock to output, early
=====  =====  =======  ======================  ====================  =====================  ======================
func   core   slow     1.032 / 1.032 (-0.2)    1.395 / 1.390 (+5.4)  3.835 / 3.834 (+1.1)   2.412 / 2.412 (+0.4)
func   core   fast     0.371 / 0.372 (-1.6)    0.669 / 0.667 (+2.0)  1.692 / 1.692 (+0.1)   1.077 / 1.075 (+1.5)
func   core   typical  0.614 / 0.615 (-0.7)    0.931 / 0.929 (+1.2)  2.488 / 2.487 (+0.6)   1.565 / 1.565 (+0.3)
func   pix    slow     -0.263 / -0.263 (-0.4)  0.974 / 0.974 (+0.2)  3.351 / 3.351 (+0.3)   1.934 / 1.934 (+0.1)
func   pix    fast     -0.103 / -0.103 (-0.5)  0.437 / 0.436 (+0.2)  1.398 / 1.399 (-0.2)   0.827 / 0.826 (+0.4)
func   pix    typical  -0.164 / -0.164 (-0.1)  0.635 / 0.635 (-0.2)  2.129 / 2.129 (-0.3)   1.235 / 1.235 (+0.0)
func   ring   slow     2.485 / 2.485 (-0.5)    0.931 / 0.931 (+0.1)  3.430 / 3.429 (+0.3)   2.058 / 2.058 (+0.3)
func   ring   fast     0.983 / 0.985 (-1.4)    0.446 / 0.445 (+0.1)  1.448 / 1.448 (+0.2)   0.897 / 0.896 (+1.0)
func   ring   typical  1.516 / 1.517 (-1.0)    0.624 / 0.625 (-0.9)  2.182 / 2.183 (-1.0)   1.319 / 1.318 (+0.5)
shift  scan   slow     4.122 / 4.121 (+0.6)    1.615 / 1.615 (+0.1)  4.023 / 4.021 (+2.3)   2.429 / 2.429 (-0.3)
shift  scan   fast     1.632 / 1.633 (-0.7)    0.733 / 0.733 (+0.2)  1.698 / 1.698 (-0.2)   1.072 / 1.072 (+0.7)
shift  scan   typical  2.567 / 2.568 (-0.4)    1.052 / 1.052 (+0.0)  2.548 / 2.548 (+0.1)   1.564 / 1.563 (+0.8)
=====  =====  =======  ======================  ====================  =====================  ======================

Port by port, the largest differences were 2.5 ps in setup and 3.8 ps in clock-to-output. Hold read up to
36 ps higher in the model, always at axi_rvalid (35.8 ps at func slow, 15 ps at fast), and 8 ps at the
axi_rdata bits. The check passes a figure that is at most 10 ps on the optimistic side of the block's (a
smaller setup or hold, a shorter late or a longer early clock-to-output) and at most 50 ps on the
pessimistic side. The model's tables are interpolated between characterization points, and one arc
stands for every path from a pin, while the block is timed path by path, so a few picoseconds either way
are expected. The 50 ps leave room for the merged hold arcs seen here, and are
small against the chip's own margins, while any error of a corner (the slow model in place of the fast
one below is off by 0.5 to 2.1 ns) stays far outside. The check also requires setup and hold arcs in
func at every functional input that a cell reads (setup alone at the resets), and both clock-to-output
arcs in both modes at every output that no tie cell drives.

Three differences between the model and the block's constraints were found while setting the check up:

- The models carry no clock uncertainty. The first comparison read every setup 0.25 ns above the model
  for core, which is the core setup uncertainty, so both sides are now measured without it.
- The setup and hold arcs include the block's 5% derates, and the clock-to-output arcs are nominal.
  Timed without derates, the wrapper read lcd_de's late clock-to-output as 2.122 ns, against 2.228 ns in
  the block; with the constraints' derates both read 2.228 ns. The integration notes say so.
- The resets' bound of one core period, which ignores clock latency, has no form in Liberty. The model
  gives plain setup arcs with the latency counted (func slow: -0.782 ns for core_rst_n against core,
  where the bound reads 1.047 ns), so the measured constraints leave that bound out.

The first version of the measurement also took the first path that the timer returned for a pin rather
than the worst. For pix_rst_n in shift that was the recovery check of an asynchronous clear, 0.79 ns short
of the model's setup arc, which comes from a D input. The worst over all returned paths now agrees.

Netlist, parasitics and constraints
-----------------------------------

The hand-off netlist with its slow SPEF and the written constraints of both modes, timed at both corners
in one session of the open timer, gave the flow's final worst setup (1.0717 ns, func slow) and worst hold
(0.0555 ns, shift fast) to within the rounding of the fill stage's log. Scene by scene, the fast corner
reads differently from the flow's session, which has both corners loaded:

==========  ================  ================
Scene       Setup, flow       Hold, flow
==========  ================  ================
func_slow   1.0717, 1.071     0.3051, 0.305
func_fast   3.6043, 3.555     0.0817, 0.079
shift_slow  22.7434, 22.743   0.2430, 0.243
shift_fast  26.5222, 26.432   0.0555, 0.056
==========  ================  ================

The check compares the worst figures only, which both sessions find at the same scene. The fast-corner
differences were not traced.

Failing inputs
--------------

Each check was run once on a copy of the views with one file broken, through the same make targets with
``HANDOFF_DIR`` pointing at the copy:

==========================================  ===================================================================
Broken input                                Failure
==========================================  ===================================================================
LEF without the pin axi_rready              ``343 signal pins for 344 port bits``, ``axi_rready missing``, and the
                                            Metal2 opening larger than the pins allow
LEF with axi_rready moved 0.96 um           ``404 of 405 pin rectangles of the abstract drawn as pins``
functional constraints with core at 8.0 ns  ``netlist worst setup 0.5617 ns (func_slow), flow 1.071 ns``
slow model given as the fast one            ``axi_araddr[0] clock_to_output_early: model 2.8359, block 1.2308 ns``
                                            and every other figure of the model (647 in all)
fast model without axi_arready's setup arc  ``core axi_arready setup: in the block, not in the model``
fast model missing                          ``cannot read build/scratch/bad/E/abelia_gdc_func_fast.lib``
==========================================  ===================================================================

The slow model in place of the fast one is the fault that a session with several corners loaded makes:
its early clock-to-output of core was 2.412 ns against the block's 1.075 ns at fast, which would hide
hold misses at the chip.

Not checked
-----------

- The three SPEF files are the same nominal extraction, so the models of each corner differ by the
  libraries alone. Sign-off's own minimum and maximum RC extraction was not used for the views.
- The models' pin capacitances, slew limits and clock tree arcs were not compared with the block, and the
  models were timed only at zero input slew and the constraints' loads.
- The abstract's antenna figures were not checked, and no chip-level router has been run against the
  abstract.
- The GDS was read for its outline, pins and TopMetal2 only. Its DRC and LVS are those of signoff-full2 on
  the same file.
- The written constraints were checked only through the equal worst slack. Their port budgets name the
  reference pins that the flow chose when it read the project's constraints at the fill stage.
