run,date,commit,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,std_cell_area_um2,utilization_pct
synth-1,2026-12-25,e054759,synthesis,0.09,,,,,696693,
place-1,2026-12-25,49f05d3,detailed placement,0.490,0.000,-0.632,,,853939,54
route-1,2026-12-25,72816ce,fill,0.932,0.000,0.078,0,0,816549,55
route-2,2026-12-25,3dc08fe,fill,1.062,0.000,0.064,0,0,813539,55
route-3,2026-12-25,45a9ebc,fill,0.959,0.000,0.047,0,0,849640,55
final,2026-12-25,09d3ad0,GDS and whole sign-off run signoff-full1,0.942,0.000,0.059,0,0,850181,55.0
final2,2026-12-25,7389c53,GDS and whole sign-off run signoff-full2,1.036,0.000,0.048,0,0,848393,55.0
place-2,2026-12-25,4d0b761,global route (regions trial west and east),0.972,0.000,0.244,congested,,,
cells-1,2026-12-25,610a4a6,fill,1.038,0.000,0.052,0,0,836302,54.7
closing-1,2026-12-25,3f6a877,GDS and whole sign-off (make signoff from a clean clone),0.994,0.000,0.055,0,0,841034,54.8
gating-1,2026-12-26,c94d49c,fill (first layout of release 1.1),0.723,0.000,0.087,0,,,
rebuffer-1,2026-12-26,3fc9bdc,fill (placement buffers removed),0.705,0.000,0.059,0,,,
clock-1,2026-12-26,177ab80,fill (clock trees with leaf gates),0.884,0.000,0.057,0,,,
reset-1,2026-12-26,032bf9b,fill (reset trees),0.928,0.000,0.033,0,,,
clock-2,2026-12-26,0c3aa85,fill (SRAM twins by arrival),0.612,0.000,0.046,0,,,
closing-2,2026-12-26,dbeb6e1,GDS and whole sign-off (make signoff from a clean clone),0.811,0.000,0.056,0,0,813269,54.2
eco-2,2026-12-26,9d20f86,ECO layout of release 1.2 (sign-off --only runs),0.811,0.000,0.056,,,,
ci-3,2026-12-26,69accde,landing checks (make ci from a clean clone),,,,,,,
closing-3,2026-12-26,69accde,GDS and whole sign-off of 1.1 and the 1.2 ECO (make signoff from a clean clone),0.811,0.000,0.056,0,0,814377,54.2
release-3,2026-12-26,69accde,release runs of both levels and the hand-off (clean clone),0.811,0.000,0.056,0,0,814377,54.2
period-1,2026-12-26,0448ea1,release 1.2's routed layout timed at 7.52 ns (timing run),-0.495,,0.048,,,814377,54.2
clock-3,2026-12-26,0d999b2,read port lead and shift balance (flow and timing run),-0.003,,0.036,,,,
clock-4,2026-12-26,749a0ee,read lead tuner widened (flow and timing run),-0.024,,,,,,
review-2,2026-12-26,375f706,review of the 133 MHz plan (timing runs and clock check),-0.003,,0.036,,,,
int-1,2026-12-26,09b077f,RTL changes through the whole flow; whole sign-off (record check aside),0.140,0.000,0.050,0,0,834096,54.7
record-4,2026-12-26,b80a6ce,sign-off --record on the int-1 layout (SIGNOFF PASS),0.140,0.000,0.050,0,0,834096,54.7
ci-4,2026-12-26,b80a6ce,landing checks (make ci from a clean clone),,,,,,,
closing-4,2026-12-26,93f38c2,GDS and whole sign-off of release 2.0 (make signoff from a clean clone),0.140,0.000,0.050,0,0,834096,54.7
release-4,2026-12-26,93f38c2,release run and hand-off of release 2.0 (clean clone),0.140,0.000,0.050,0,0,834096,54.7
spares-1,2026-12-26,866b956,GDS with spare cell groups (make gds),0.124,0.000,0.062,,0,867523,55
bench-3,2026-12-26,a97913b,bench: tests for 2.0's survivors and the COMMIT trial at any period ratio (signoff --only lock..coverage),,,,,,,
review-3,2026-12-26,1d43d5c,review of the plan's section ECO-ready base (six cases),,,,,,,
arcs-2,2026-12-26,f020d05,release 2.0's timing-model arcs and paths as the reference of make handoff-arcs,,,,,,,
base-1,2026-12-26,d2187b9,clock net rule with buffered far read ports and decap (make gds and partial sign-off),0.077,0.000,0.043,,0,,
int-2,2026-12-26,77d337c,release 2.1 layout: make gds with every project check and make handoff and handoff-arcs,0.150,0.000,0.077,,0,867944,55.5
record-5,2026-12-26,77d337c,sign-off --record on the int-2 layout (SIGNOFF PASS),0.167,0.000,0.051,0,0,867944,55.5
ci-5,2026-12-26,39b9b82,landing checks (make ci from a clean clone),,,,,,,
closing-5,2026-12-26,39b9b82,GDS and whole sign-off of release 2.1 (make signoff from a clean clone),0.167,0.000,0.051,0,0,867944,55.5
release-5,2026-12-26,39b9b82,release run and hand-off of release 2.1 (clean clone),0.167,0.000,0.051,0,0,867944,55.5
resets-2,2026-12-26,32bf692,spare flop reset rows of the 2.2 ECO on release 2.1's routed base (changed nets estimated),,,,,,,
bench-4,2026-12-26,1da12dd,bench: release 2.2 ECO tests (RLE of 1 to 4096-pixel runs beside four layers; fail on 2.1 from 200 pixels; signoff --only lock..coverage on the patched sources),,,,,,,
checks-eco2,2026-12-26,2176c43,ECO level checks on release 2.1's build and a stand-in with the connection table applied (make eco-checks),,,,,,,
review-4,2026-12-26,0cd778f,review of the 2.2 ECO plan section (seven cases; faults W1 to W4),,,,,,,
eco-3,2026-12-26,2e34027,ECO stage on release 2.1's routed layout with the fix's rows (37 nets with changed wires; DRC and antenna clean),0.150,0.000,0.077,0,0,867944,55.5
record-6,2026-12-26,3016296,--record of abelia_gdc-eco2 on the ECO layout (figure checks),0.167,0.000,0.048,0,0,867944,55.5
eco-4,2026-12-26,af00896,ECO stage with every row (77; 78 nets with changed wires; no cell changed),0.167,0.000,0.048,0,0,867944,55.5
closing-6,2026-12-26,314307c,GDS and whole sign-off of release 2.1 and of the 2.2 ECO level (make signoff from a clean clone),0.167,0.000,0.048,0,0,867944,55.5
ci-6,2026-12-26,a3b8f30,landing checks with the ECO level's lock design and bench (clean clone),,,,,,,
release-6,2026-12-26,314307c,release runs and hand-off of release 2.2 (both levels --release; handoff-eco2; arcs against 2.1; clean clone),0.167,0.000,0.048,0,0,867944,55.5
review-5,2026-12-26,9479d9e,review of the 3.0 plan (scratch stream buffer on the bench; 2.1's layout read),,,,,,,
bench-5,2026-12-26,fe40776,3.0 RTL on the locked 2.2 bench (bench; proof; mutants and coverage; synthesis),,,,,,,
outline-1 t1,2026-12-26,6afe518,global route (2.1's netlist; 10 channel rows; density 0.62),-0.558,-1.163,0.041,0,,863030,65.3
outline-1 t2,2026-12-26,6afe518,global route (8 channel rows; density 0.62),0.107,0.000,0.060,0,,858503,65.3
outline-1 t3,2026-12-26,6afe518,global route (12 channel rows; density 0.62),0.097,0.000,0.038,0,,857935,65.3
outline-1 t4,2026-12-26,6afe518,global route (10 channel rows; density 0.70),0.133,0.000,0.040,0,,853546,65.3
outline-1 t5,2026-12-26,065cd15,global route (12 channel rows; density 0.70),0.085,0.000,0.046,0,,863034,65.3
cells-2 b1,2026-12-27,3d2cb32,fill (3.0 RTL; first merge),,,,0,,902024,66.3
cells-2 b5,2026-12-27,9ef1891,fill (spare grid at the rule's reach),0.129,0.000,0.085,0,,894341,66.3
cells-2 b6,2026-12-27,9ef1891,fill (hold repair at global routing only; taken back),0.122,0.000,0.063,0,,897019,66.3
record-7,2026-12-27,22f8593,whole sign-off --record on the release layout (SIGNOFF PASS),0.067,0.000,0.049,0,0,894528,66.3
resets-3 b8,2026-12-27,22f8593,fill (reset tree buffers one size up),,,,0,,,66.3
resets-3 b9,2026-12-27,22f8593,fill (reset trunk buffer),0.118,0.000,0.081,0,,,66.3
closing-7,2026-12-27,b9c0aee,GDS and whole sign-off of release 3.0 (make signoff from a clean clone; SIGNOFF PASS; two project checks fail),0.067,0.000,0.049,0,0,894528,66.3
release-7,2026-12-27,b9c0aee,release run and hand-off of release 3.0 (clean clone; --release SIGNOFF PASS; slow models miss read-back),0.067,0.000,0.049,0,0,894528,66.3
ci-7,2026-12-27,5e19592,landing checks (make ci from a clean clone),,,,,,,
review-6,2026-12-27,ae6efe7,review of the 3.1 plan on 3.0's layout (faults Q1 to Q9),,,,,,,
models-1,2026-12-27,a7c84eb,hand-off models of 3.0's layout written again with sign-off's slews at the clock root muxes (six models within tolerance),,,,,,,
proof-1,2026-12-27,ac63b37,assertion proof with the word count proved (34 and 42 assertions),,,,,,,
chains-1 b1,2026-12-27,cd3fed9,fill (balanced chains under clock gates on 3.0's placement),,,,,,892179,66.3
chains-1 b2,2026-12-27,236e065,fill (segments joined nearest first),0.120,0.000,0.048,,,891235,66.3
resets-4 b8,2026-12-27,2cf27bb,fill (reset trees from the load centre on 3.0's placement),0.079,0.000,0.067,,,895976,66.3
cells-3 merged,2026-12-27,45a1577,fill (chains and reset trees merged; 43460 cells),0.128,0.000,0.087,,,895639,66.3
cells-3 gr,2026-12-27,45a1577,fill (hold cells removed at global routing; not kept; 43462 cells),0.127,0.000,0.087,,,895622,66.3
cells-3 eco,2026-12-27,791ed69,fill (hold recovery in the ECO stage; 42883 cells),0.128,0.000,0.061,0,0,891436,66.3
record-8,2026-12-27,6759475,whole sign-off --record on the release layout (SIGNOFF PASS),0.116,0.000,0.049,0,0,891436,66.3
closing-8,2026-12-27,06ff9c7,GDS and whole sign-off of release 3.1 (make signoff from a clean clone; SIGNOFF PASS; every project check passed),0.116,0.000,0.049,0,0,891436,66.3
release-8,2026-12-27,06ff9c7,release run and hand-off of release 3.1 (clean clone; --release SIGNOFF PASS; six models read back at both slews),0.116,0.000,0.049,0,0,891436,66.3
ci-8,2026-12-27,963e02b,landing checks (make ci from a clean clone),,,,,,,
outline-2 t1,2026-12-27,d1ea009,global route (release 4.0 with eight macros; 4230 x 428-row core; 12 channel rows; density 0.70),0.098,0.000,0.063,0,,881294,66.2
models-2,2026-12-27,0e4b794,hand-off with both SRAM masters' views on 3.1's layout (six models as 3.1's; written without the assigned slews the slow models read 11 ps optimistic),,,,,,,
cells-4,2026-12-27,71abc16,fill (release 4.0 main build; 42398 cells and 876615 um2 against 3.1 42883 and 891436; 921 hold buffers 1.51%; sign-off timing of the same layout),0.141,0.000,0.042,,,876615,66.2
arcs-3,2026-12-27,588f091,hand-off of the final 4.0 layout (main build of 71abc16; six models read back at both slews; footprint kept) and its model arcs against 3.1 (1355 of 3873 moved by more than 100 ps; each traced),0.152,,0.058,,,,
review-7,2026-12-27,878a4fb,review of the 4.0 plan on 3.1's layout and 4.0's first trial (faults K1 to K4),,,,,,,
resets-5,2026-12-27,71abc16,fill (release 4.0 main build; reset trees on the new floorplan),0.141,0.000,0.042,,,876615,66.2
record-9,2026-12-27,1f4c13c,whole sign-off --record on the release 4.0 layout of 71abc16 (SIGNOFF PASS),0.141,0.000,0.042,0,0,876615,66.2
closing-9,2026-12-27,3507e5a,GDS and whole sign-off of release 4.0 (make signoff from a clean clone; SIGNOFF PASS; every project check passed),0.141,0.000,0.042,0,0,876615,66.2
ci-9,2026-12-27,01bdb6b,landing checks (make ci from a clean clone),,,,,,,
release-9,2026-12-27,3507e5a,release run and hand-off of release 4.0 (clean clone; --release SIGNOFF PASS; six models read back at both slews; 1355 arcs moved against 3.1),0.141,0.000,0.042,0,0,876615,66.2
ci-9 idle,2026-12-27,35a466e,landing checks (make ci from a clean clone; machine otherwise idle),,,,,,,
lanes-2,2026-12-27,bf41738,bench at LANES 1 to 4 (make bench-lanes; plain copy 2.000/1.000/0.970/0.986 pixels per lane and cycle; 4.0's RTL 2.000/1.000/0.667/0.500),,,,,,,
relayout-1,2026-12-27,8121f01,layouts of the mended RTL and their five fixes (trials with sign-off's electrical and slack groups and single project checks),0.167,0.000,0.086,0,,885505,66.2
record-10,2026-12-28,8121f01,whole sign-off --record on the release 4.1 layout (SIGNOFF PASS; the kit's extra DRC rules run),0.167,0.000,0.086,0,0,885505,66.2
closing-10,2026-12-28,0e2c0bb,GDS and whole sign-off with the release bars of release 4.1 on a clean clone (SIGNOFF PASS; every project check passed; hand-off read back),0.167,0.000,0.086,0,0,885505,66.2
arcs-4,2026-12-28,0e2c0bb,timing-model arcs of 4.1 against 4.0 (2086 of 3873 moved; 4.0 reference rebuilt at 3507e5a),,,,,,,
ci-10,2026-12-28,6ca80fa,landing checks (make ci from a clean clone with the lane bench as a fourth part; 503 s beside other runs),,,,,,,
ci-10 idle,2026-12-28,24d4159,landing checks (make ci from a clean clone; machine otherwise idle; 292 s),,,,,,,
models-3,2026-12-28,1874e61,hand-off on 4.1's layout (six models as closing-10's; written without the assigned slews all twelve read-backs pass; the writer still leaves a slow held select out of the mux's output slew),,,,,,,
closing-11,2026-12-28,1874e61,whole sign-off on the main build after the interface-note sentence (SIGNOFF PASS 30 passed; record 25/25; make checks and make handoff passed; figures as closing-10),0.167,0.000,0.086,0,0,885505,66.2
ci-11,2026-12-28,7cd196d,landing checks (make ci from a clean clone; machine otherwise idle; 320 s),,,,,,,
