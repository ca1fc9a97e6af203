base-1: the ECO-ready base of release 2.1, step by step
========================================================

Release 2.1 is release 2.0's RTL laid out again with a clock net rule, buffered branches for far read
ports, decap and spare cells (plan, section ECO-ready base). Each row below is a full run of the flow
(``make gds THREADS=8``, about 3 minutes) on the commit named; step 0 is release 2.0's closing run. Setup and hold are the flow's own figures
after the fill stage (func slow setup, worst hold of the fast scenes); the sign-off column is a run of
the sign-off command on the same layout, restricted to its timing and layout checks except in the last
row. Leads are those of the six core read ports at func slow on the routed parasitics. Cells are
standard cells as placed, spares in and decap out.

=====  ==============================================  ========  ===============  ===============  ==============  =======
Step   Change (class)                                  Commit    Flow setup /     Sign-off setup   Read leads      Cells
                                                                 hold (ns)        / hold (ns)      (ns)
=====  ==============================================  ========  ===============  ===============  ==============  =======
0      release 2.0 (closing-4)                         93f38c2                    0.140 / 0.050    0.227-0.270     40,525
1      double spacing on 1,352 clock nets above the    d2187b9   0.136 / 0.066    0.077 / 0.043    0.209-0.261
       leaf, far read ports on a buffered branch,
       decap after global routing (clock, decap)
2      twins tuned again on the final global routes,   4d7cb1c   0.136 / 0.059                     0.234-0.249     40,739
       aim 0.24 ns, hold repaired after it (clock)
3      139 spare groups after global placement, spare  866b956   0.124 / 0.062    0.105 / 0.022                    43,069
       flops moved to leaves with registers (spares,
       run spares-1)
4      3 and 2 together, the branch delay per micron   77d337c   0.150 / 0.077    0.167 / 0.051    0.221-0.244     43,180
       measured per twin, a tiehi in every group and
       16 crossing spares (spares, clock; int-2)
=====  ==============================================  ========  ===============  ===============  ==============  =======

Step 1 put 3,946 decap cells (5.5%) in at the end of global routing and routed with no violation, and
the sign-off's DRC passed on it (1,337 s), so the kit's Metal1 rule holds with decap placed before
detailed routing. Its sign-off setup fell to 0.077 ns on ``u_layer_buffer3``'s read, whose branch ran
1,836 um from a feed high in the compose tree, with 0.64 ns of unshared launch clock under the derate.
The leads came out at 0.209 to 0.261 ns on the routed wires. Step 2 found the cause of the spread: the
full global routes after the repairs and the diodes moved the long branch nets, and the leads with them,
by up to 0.05 ns (``u_layer_buffer0`` went from 0.224 to 0.175 ns in a first try, and the stage
stopped). The twins are now tuned once more on the final routes in incremental rounds, and the
estimate there read 0.01 to 0.025 ns under the routed wires, so the aim went to 0.24 ns. Without a hold
repair after that tuning the eco stage added or changed 386 cells to pad hold under its 0.04 ns margin;
with it, the eco stage changed 6 cells.

Step 3 is the spare stage as first built (record spares-1). When it met step 2 the tuner swung
``u_span_buffer`` between 0.10 and 0.40 ns for 16 rounds and stopped the clock tree stage, because its
estimate for a branched twin used one delay per micron for every branch and one bias for the last
choice. It now measures that rate on each twin while it hangs on a branch, and the same netlist then passed
the clock tree stage with every read port in its band. Step 4 adds the fixes of review-3's row X1 and is the layout of release 2.1.

Step 4 in full (int-2): every project check passed (clock trees in four sessions, hold buffers 2.37%,
idle 6.86% of a workload of 28.16 mW with the spares at 0.689 mW, TopMetal2, scan shift through all
eight chains, reset X, reset trees, footprint, cell count 43,180, spares), ``make handoff`` and ``make
handoff-arcs`` exited 0 (1,222 of 3,873 arcs moved by more than 100 ps against 2.0, each traced), and
the placed netlist was equivalent to the RTL unit by unit with 2,395 spares dropped. A whole sign-off
run of it with ``--record`` (record-5) wrote ``runs/signoff.csv``::

   figures: synth_cells=32192 die_area_um2=4.3719e+06 core_area_um2=4.2817e+06 cell_area_um2=8.6794e+05
   wire_length_um=2.8171e+06 power_mw=20.471 period_ns=7.52 setup_slack_ns=0.1668 hold_slack_ns=0.050543
   SIGNOFF PASS abelia_gdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup path is ``u_layer_buffer1``'s read (0.167 ns), and the worst hold 0.051 ns at func and
shift fast.

Not run: a trial metal-only fix on the base, and the crosstalk of the clock nets under the rule. Step 3's
sign-off columns are from the partial run of record spares-1 (structure, placement, slack, electrical,
clocks), and step 2 had no sign-off run.
