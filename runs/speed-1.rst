speed-1: closing the 133 MHz grade, step by step
================================================

Release 2.0 went from release 1.2's layout timed at 7.52 ns to a layout with no failing endpoint in six
steps. Each row below is a full run of the flow (``make gds``, about 80 s at 8 threads) on the commit
named, timed by ``flow/timing_run.tcl`` at func slow on the flow's routed parasitics. Cells and area are
standard cells as placed, counted as the project's cell-count check counts them.

=====  ================================================  ========  ==========  ===========  ======================  =======  =========
Step   Change (class)                                    Commit    Placed WNS  Routed WNS   Failing ends, func      Cells    Area
                                                                   (ns)        (ns)         slow                             (um2)
=====  ================================================  ========  ==========  ===========  ======================  =======  =========
0      release 1.2's layout at 7.52 ns (constraints,     0448ea1               -0.495       216, logic and SRAM     39,504   814,377
       run period-1)                                                                        reads
1      the flow from the RTL at 7.52 ns (flow)           0448ea1   -0.285      -0.078       29, SRAM reads          40,002   820,573
2      read lead, capture flops under the DOUT pins,     21a45e4   -0.282      -0.003       1, line address         40,100   819,115
       shift balance (clock tree, run clock-3)
3      pins placed as in release 1.2's abstract          699374d   -0.100      -0.059       10, 9 command FIFO      40,268   818,585
       (floorplan)                                                                          reads
4      read lead tuner widened (clock tree, run          ccfb617               -0.024       1, pixel planner
       clock-4)
5      RTL changes of the plan's section Speed grade     f5ae78b   -0.085      +0.101       0                       40,525   834,096
       133 MHz (RTL, run int-1)
=====  ================================================  ========  ==========  ===========  ======================  =======  =========

Steps 1 to 4 kept release 1.2's RTL. The flow's own repair carried the logic paths of step 0 at the new
period, so from step 1 on only the SRAM reads and a few logic paths near zero were left. The read paths
were a clock-tree matter: their clock pins sat behind their capture flops, and clock-3 gave each of the
six core read ports its own lead. Step 3 was forced by the footprint check, which failed on 286 sections
of the abstract when the floorplan still placed the pins by itself. With the pins back at release 1.2's
places, the command FIFO's twin found no feed early enough within its reach, and clock-4 widened the
search. The RTL changes of step 5 took the routed func slow slack from -0.024 to +0.101 ns. The placed
slack moved less in this flow (-0.100 to -0.085 ns; the RTL work's own build, with the pins still placed
by the flow, went from -0.285 to +0.033 ns). Placement's worst paths in step 5 are an AXI input
(``axi_rid[3]`` into the memory port's ``route_read``, -0.09 ns) and a span buffer read before its clock
lead exists (-0.01 ns), which the RTL changes do not touch, and routing closes both.

Step 5 in the other sessions: func fast setup +2.491 ns and hold +0.051 ns, shift slow hold +0.230 ns,
shift fast hold +0.019 ns, no failing endpoint. The hold figure at shift fast is the thinnest of the run.
Step 4's placed slack and cell count were not taken, since its layout was replaced within minutes by
step 5's.
