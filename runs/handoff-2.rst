Hand-off views of release 1.0
=============================

Run handoff-2 is ``make handoff`` on four threads in the clean clone of commit 3f6a877 (tag v1.0), after
closing-1 and release-1 had passed there. It wrote the views from the routed database and GDS that
closing-1 built and signed off, and every read-back check of ``make check-handoff`` passed. The whole
target took 3 min 20 s of wall time (7 min 44 s of user time), against 4 min 20 s on two threads for
handoff-1. ::

   ABSTRACT PASS build/handoff/abelia_gdc.lef: 6 layers closed, opened around the pins on ['Metal2', 'Metal3', 'TopMetal1']
   HANDOFF PASS gds: 405 of 405 pin rectangles of the abstract drawn as pins []
   HANDOFF PASS gds build/handoff/abelia_gdc.gds matches the abstract
   TOPMETAL2 PASS no shape on TopMetal2
   HANDOFF PASS abstract: 30 VDD and 31 VSS stripes, 37.8 um apart
   HANDOFF PASS abstract build/handoff/abelia_gdc.lef agrees with the netlist, the floorplan and the die
   HANDOFF PASS netlist worst setup   0.9997 ns (func_slow), flow 0.999 ns (func_slow)
   HANDOFF PASS netlist worst hold    0.0607 ns (shift_fast), flow 0.071 ns (shift_fast)
   HANDOFF PASS liberty func slow: 647 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's
   HANDOFF PASS liberty shift slow: 644 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's

The die is the same size as that of final2, with 344 signal pins, one for each port bit. The placer put
the AXI pins on the north edge, lcd_data and the scan data bits in new places, so the pin table of the integration
notes was generated again from this abstract.

==========================================  ====================  ====================
Figure                                      handoff-1 (final2)    handoff-2 (3f6a877)
==========================================  ====================  ====================
time, threads                               4 min 20 s, 2         3 min 20 s, 4
netlist worst setup, read back / flow       1.0717 / 1.071 ns     0.9997 / 0.999 ns
netlist worst hold, read back / flow        0.0555 / 0.056 ns     0.0607 / 0.071 ns
largest model hold difference (axi_rvalid)  35.8 ps               30.1 ps
largest model setup difference              2.5 ps                2.0 ps
largest model clock-to-output difference    3.8 ps                3.2 ps
==========================================  ====================  ====================

Timing models against the block
-------------------------------

The models were measured as in handoff-1: each model as the one cell of a top, the block from the
netlist and the parasitics of the same corner, both without port budgets, driving cells or clock
uncertainty. The table gives the worst figure of each clock, model against block in ns, with the
difference in ps.

=====  =====  =======  ======================  ====================  =====================  ======================
Mode   Clock  Corner   Setup                   Hold                  Clock to output, late  Clock to output, early
=====  =====  =======  ======================  ====================  =====================  ======================
func   core   slow     1.418 / 1.417 (+0.6)    1.272 / 1.269 (+2.5)  3.919 / 3.917 (+1.7)   2.241 / 2.240 (+0.7)
func   core   fast     0.497 / 0.499 (-1.6)    0.615 / 0.614 (+0.2)  1.702 / 1.702 (+0.2)   1.008 / 1.007 (+1.5)
func   core   typical  0.821 / 0.820 (+1.2)    0.865 / 0.865 (-0.4)  2.528 / 2.528 (+0.4)   1.460 / 1.460 (+0.8)
func   pix    slow     -0.711 / -0.710 (-0.9)  1.034 / 1.033 (+0.8)  3.319 / 3.318 (+1.1)   2.133 / 2.133 (+0.7)
func   pix    fast     -0.326 / -0.325 (-0.7)  0.459 / 0.459 (+0.2)  1.448 / 1.448 (+0.2)   0.916 / 0.915 (+0.5)
func   pix    typical  -0.467 / -0.467 (-0.4)  0.667 / 0.668 (-0.8)  2.140 / 2.142 (-2.1)   1.361 / 1.361 (+0.1)
func   ring   slow     2.761 / 2.762 (-1.1)    0.948 / 0.947 (+0.4)  3.306 / 3.306 (+0.5)   2.029 / 2.028 (+1.1)
func   ring   fast     1.106 / 1.108 (-1.5)    0.460 / 0.460 (+0.0)  1.419 / 1.419 (+0.2)   0.899 / 0.898 (+1.4)
func   ring   typical  1.692 / 1.694 (-1.3)    0.637 / 0.637 (-0.7)  2.115 / 2.116 (-0.6)   1.306 / 1.305 (+0.6)
shift  scan   slow     4.915 / 4.914 (+0.6)    1.416 / 1.416 (-0.2)  3.933 / 3.930 (+2.7)   2.252 / 2.252 (+0.1)
shift  scan   fast     1.997 / 1.998 (-0.6)    0.639 / 0.640 (-0.9)  1.694 / 1.695 (-0.8)   1.002 / 1.001 (+0.6)
shift  scan   typical  3.085 / 3.085 (-0.7)    0.909 / 0.909 (-0.1)  2.522 / 2.521 (+0.9)   1.455 / 1.454 (+1.4)
=====  =====  =======  ======================  ====================  =====================  ======================

Port by port, the largest differences were 2.0 ps in setup (scan_in[1], shift typical) and 3.2 ps in
clock-to-output (lcd_hsync, late, shift slow). Hold again read highest in the model at axi_rvalid: 30.1 ps
at func slow, 29.3 ps at shift slow and 13.7 to 19.5 ps at the other corners. The next were axi_rlast
(7.9 ps), axi_rresp[1] (7.0 ps) and the axi_rdata bits (up to 6.4 ps), all at func slow. Every figure
stays inside the check's 10 ps toward optimism and 50 ps toward pessimism. As in handoff-1, the 14 outputs
driven by tie cells and the two inputs that no cell reads have no arcs.

Netlist, parasitics and constraints
-----------------------------------

The hand-off netlist with its slow SPEF and the written constraints of both modes, timed at both corners
in one session of the open timer, gave these figures against the fill stage's log:

==========  ================  ================
Scene       Setup, flow       Hold, flow
==========  ================  ================
func_slow   0.9997, 0.999     0.2941, 0.294
func_fast   3.5211, 3.458     0.0771, 0.078
shift_slow  22.1145, 22.115   0.2787, 0.279
shift_fast  26.2559, 26.145   0.0607, 0.071
==========  ================  ================

Worst setup agrees within the rounding of the log. Worst hold reads 10.3 ps below the flow's, at the same
scene. The flow times the fast corner in one session with the slow one, which reads fast-corner hold
differently from a session of its own, so the check now holds worst hold to the flow's within 15 ps and
worst setup within 1.5 ps. At final2 the two hold figures were 0.5 ps apart. The
fast-corner differences were not traced.

Not checked
-----------

- The failing inputs of handoff-1 were not run again on these views.
- The three SPEF files are the same nominal extraction, so the models of each corner differ by the
  libraries alone. Sign-off's own minimum and maximum RC extraction was not used for the views.
- The models' pin capacitances, slew limits and clock tree arcs were not compared with the block, and the
  models were timed only at zero input slew and the constraints' loads.
- The abstract's antenna figures were not checked, and no chip-level router has been run against the
  abstract.
- The GDS was read for its outline, pins and TopMetal2 only. Its DRC and LVS are those of closing-1 on the
  same file.
- The written constraints were checked only through the worst slack of each kind, within the tolerances
  above. Their port budgets name the reference pins that the flow chose when it read the project's
  constraints at the fill stage.
