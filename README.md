# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2. Release 4.1 is release 4.0's
block laid out again after an RTL change that only builds of three or four
pixel lanes use: a plain copy there now runs at one pixel per lane and core
cycle. The delivered one-lane block works as in 4.0. Release 4.0 is the
derivative for the chip owner's cost-down die: release 3.1's function with
each output line buffer in one two-port 1,024x32 SRAM macro instead of two
512x32 ones, so eight macros instead of ten, in a die 3.6% smaller. Release
3.1 is the release with the specification's ten macros. Releases 2.0 to 4.1 run the
core at 133 MHz (7.52 ns), releases 1.0 to 1.2 at 117.5 MHz. The block
reads display lists from SDRAM over one AXI4 64-bit master, draws
antialiased lines, convex polygons, rectangles, RLE bitmaps and blended
copies, composes four layers (one of them YUV 4:2:2) and drives a 1024x600
RGB888 panel. The host reaches it over a 16-bit register ring. The block is
flat (top module `abelia_gdc`) with six two-port 512x32 and two two-port
1024x32 SRAM macros, three asynchronous clocks plus scan, full scan and
clock gating.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/plan.rst`), the ports, registers and commands
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`).

## Targets and results

Release 4.1 keeps 4.0's function, outline, pins, macros and every target,
on a new layout from 4.0's scripts with five fixes (record relayout-1).
Release 4.0 keeps 3.1's period, ports, pin names and order, registers,
commands, ID and every mission target, with eight macros in a die of
2,050.56 x 1,640.52 um (plan, section Release 4.0; integration notes,
section Release 4.0). The plan names its two departures from the
specification as the chip owner's choice for this die: eight macros
instead of ten, and 3.0's starting utilization of 66.3% (66.2% measured) instead of 53%.
`doc/layout_spares.png` marks the spare and decap cells. Figures of 4.1
are from run closing-10: the sign-off with the release bars, every project
check and the hand-off with its read-back and arcs, on a clean clone of
commit 0e2c0bb (record `runs/closing-10.rst`). Figures of 4.0 are from
closing-9 and release-9 (commit 3507e5a); those of 3.1 and older releases
are in their records.

| Target | Limit | 4.0 (closing-9) | 4.1 (closing-10) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS at `abelia_gdc`, 30 checks passed, the recorded figures 25 of 25 among them; every project check passed, the macro list among them | SIGNOFF PASS at `abelia_gdc` with the release bars, 30 checks passed, the recorded figures 25 of 25 among them; every project check passed |
| Setup, func and shift, slow and fast, 5% OCV | met | func slow 0.141, func fast 2.556, shift slow 24.193, shift fast 27.230 ns | func slow 0.167, func fast 2.524, shift slow 24.177, shift fast 27.206 ns |
| Hold, func and shift, slow and fast, 5% OCV | met | func slow 0.277, func fast 0.042, shift slow 0.272, shift fast 0.042 ns | func slow 0.303, func fast 0.086, shift slow 0.303, shift fast 0.086 ns |
| Macros | eight as the plan lists them (4.0), checked on the routed netlist | six RM_IHPSG13_2P_512x32_c2_bm_bist and two RM_IHPSG13_2P_1024x32_c2_bm_bist, as listed (macro check passed) | as 4.0 (macro check passed) |
| Die area at 1.25 wide to tall | at most 3,400,000 um2 (4.0; 3.1: 3,500,000), the specification's 4,372,000 um2 | 3,363,985 um2 (2,050.56 x 1,640.52 um) | 3,363,985 um2 (2,050.56 x 1,640.52 um) |
| Insertion delay per domain, SRAM clock pins included, slow | at most 3.0 ns | core 2.30, pix 1.69, ring 1.69, scan 2.43 ns | core 2.34, pix 1.75, ring 1.94, scan 2.55 ns |
| Skew per domain, SRAM clock pins included, slow | at most 0.6 ns | core 0.35, pix 0.18, ring 0.10, scan 0.37 ns | core 0.32, pix 0.10, ring 0.12, scan 0.32 ns |
| Macro clock pins per domain | every macro's, counted from every instance (4.0) | core 14, pix 2, scan 16 | core 14, pix 2, scan 16 |
| Lead of each core read port's clock over its own DOUT capture flops, func slow, routed | 0.2 to 0.3 ns; earliest flop at least 0.11 ns | 0.227 to 0.244 ns; earliest flop 0.144 ns or more | 0.225 to 0.245 ns; earliest flop 0.172 ns or more |
| Clock slew at the core read ports, func slow | at most 0.1 ns | 0.040 to 0.051 ns | 0.037 to 0.065 ns |
| Clock nets above the leaf level with double spacing; twin wire on a tree net | every one; at most 200 um | 1,394 nets (66.2% of the clock wire); 175 um | 1,422 nets (65.4% of the clock wire); 132 um |
| Reset trees, latest arrival after the synchronizer, func slow | at most 1.5 ns in every domain | core 1.175, pix 0.968, ring 0.851 ns | core 1.176, pix 1.025, ring 0.812 ns |
| Worst slew at a reset pin, func slow | at most 0.5 ns in every domain | core 0.152, pix 0.146, ring 0.129 ns | core 0.210, pix 0.118, ring 0.131 ns |
| Latest and worst-slew reset pin of each domain; reset nets above a spare flop | no spare flop; at most 0.2 ns of slew | registers and a gate; at most 0.161 ns above a spare flop (core 0.161, pix 0.140, ring 0.114 ns) | registers and a gate; at most 0.160 ns above a spare flop (core 0.160, pix 0.137, ring 0.116 ns) |
| Recovery at slow, removal at fast, both modes | met; least removal slack per domain reported | met; least removal at fast core 0.277, pix 0.305, ring 0.338 ns (func) | met; least removal at fast core 0.268, pix 0.312, ring 0.353 ns (func) |
| Scan chains | within one flop in each domain | core 6 x 1,071 to 1,072, pix 411, ring 915; 1,072 shift cycles a load | core 6 x 1,071 to 1,072, pix 411, ring 915; 1,072 shift cycles a load |
| Spare groups and cells | every register within about 150 um of each kind; spare flops near their leaf and reset drivers | 101 groups and 16 crossing spares, 1,748 cells (spare check passed) | 101 groups and 16 crossing spares, 1,748 cells (spare check passed) |
| Standard cells as placed, spares in, decap and fill out | at most 43,450 | 42,398 (record cells-4) | 43,386 |
| Standard-cell area | at most 895,800 um2 | 876,615 um2 | 885,505 um2 |
| Decap | at least 5% of the standard-cell area | 4,297 cells, 48,408 um2, 5.5% | 4,304 cells, 48,481 um2, 5.5% |
| Workload power in standard cells, typical (project check) | at most 28.06 mW | 27.07 mW | 27.56 mW |
| Idle standard-cell power against the workload | at most 12% | 7.93% | 7.81% |
| Workload power, sign-off's own figure (macros included) | reported | 19.99 mW | 20.33 mW |
| Hold buffers | at most 8% of cell area | 1.51% (921 cells) | 2.34% (1,932 cells) |
| Synthesized cells | at most 35,000 | 33,108 | 33,033 |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| Plain copy per lane and core cycle at one to four lanes, panel in standby (`make bench-lanes`) | at least 0.9 | 2.000, 1.000, 0.667, 0.500 | 2.000, 1.000, 0.970, 0.986 (record lanes-2) |
| RLE drawing rate at runs of 1, 4, 16, 64 and 1,024 pixels (project check) | at least 0.453, 0.757, 0.921, 0.963, 0.978 | 0.464, 0.775, 0.940, 0.984, 0.998 pixels per core cycle | 0.464, 0.775, 0.940, 0.984, 0.998 pixels per core cycle |
| ID | 0x47440003 | 0x47440003 | 0x47440003 |
| Static IR drop per rail | at most 3% | 0.07% | 0.11% |
| Footprint | 3.1's pin names, directions, layers, edges and order (4.0 and 4.1) | names, layers, edges and order of 3.1's abstract; new positions and outline | 4.0's abstract: the same outline and pin shapes |
| Timing models read back against the block | within 10 ps optimistic and 50 ps pessimistic, at zero and 0.2 ns input slew | every arc of the six models within tolerance at both slews: most optimistic 0.0028 ns, most pessimistic 0.0328 ns (release-9); listed as a tool item (below) | every arc of the six models within tolerance at both slews: most optimistic 0.0024 ns, most pessimistic 0.0261 ns (closing-10); listed as a tool item (below) |
| DRC and LVS | clean | clean | clean |
| Coverage | 90% lines and branches | 99.7% and 98.3% | 99.7% and 98.3% |
| Mutants | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| Assertion proofs of the pixel processor | proved | 34 and 42 assertions | 34 and 42 assertions |
| Equivalence | proved | the same | the same |
| Landing checks | about 20 minutes | 236 s on 35a466e (idle), 400 s on 01bdb6b and 425 s on 4bd0e42 beside other runs (ci-9) | 292 s on 24d4159 (idle), 488 s on 60806d5 and 503 s on 6ca80fa beside other runs, with the lane bench as a fourth part (ci-10) |
| Timing-model arcs moved by more than 100 ps | traced | 1,355 of 3,873 against 3.1, each traced (record arcs-3; integration notes) | 2,086 of 3,873 against 4.0, each traced (record arcs-4; integration notes) |

## Status

Release 4.1 is signed off. In run closing-10, on a clean clone of release
commit 0e2c0bb, the sign-off with the release option gave SIGNOFF PASS at
`abelia_gdc`, and every project check passed: the macro list, clock trees
with the macro clock pins per domain, hold buffers, idle and workload
power, TopMetal2, scan shift, the scan chain balance, reset X, reset trees,
footprint against 3.1's abstract, cell count, spares and the RLE rate. The
hand-off with its read-back and the arcs against 4.0 ran on the same clone
(record `runs/closing-10.rst`). The copy rate at every lane count, the
layout's five fixes and the arcs are in records lanes-2, relayout-1 and
arcs-4. One item stays in `signoff/pending` as a tool item (below). Commits
after the release commit change only documents and run records; run
closing-11 repeated the whole sign-off (SIGNOFF PASS), the project checks
and the hand-off on the main build at 1874e61, with closing-10's figures.

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 4.1 (4.0 laid out again; plain copy at three and four lanes) | 0e2c0bb | lanes-2, relayout-1, arcs-4, closing-10 | `git checkout 0e2c0bb`, then `make signoff` and `make handoff` |
| 4.0 (eight macros, smaller die) | 3507e5a | review-7, outline-2, cells-4, resets-5, arcs-3, closing-9, release-9 | `git checkout 3507e5a`, then `make signoff` and `make handoff` |
| 3.1 (ten macros, 3.0 closed on its own outline) | 06ff9c7 | models-1, chains-1, resets-4, cells-3, closing-8, release-8 | `git checkout 06ff9c7`, then `make signoff` and `make handoff` |
| 3.0 (derivative, smaller outline) | b9c0aee | outline-1, cells-2, bench-5, closing-7, release-7 | `git checkout b9c0aee`, then `make signoff` and `make handoff` |
| 2.2 (metal-only fix on 2.1) | 314307c | eco-3, eco-4, closing-6, release-6 | `git checkout 314307c`, then `make signoff` (builds 2.1's layout, then the ECO on it), `make handoff` and `make handoff-eco2` |
| 2.1 (133 MHz, ECO-ready base) | 39b9b82 | base-1, closing-5, release-5 | `git checkout 39b9b82`, then `make signoff` and `make handoff` |
| 2.0 (133 MHz) | 93f38c2 | closing-4, release-4 | `git checkout 93f38c2`, then `make signoff` and `make handoff` |
| 1.2 (117.5 MHz) | 69accde | closing-3, release-3 | `git checkout 69accde`, then `make signoff` (builds 1.1's layout, then the ECO on it) and `make handoff-eco` |
| 1.1 | dbeb6e1 | closing-2, release-2 | `git checkout dbeb6e1`, then `make signoff` |
| 1.0 | 3f6a877 | closing-1, release-1 | `git checkout 3f6a877`, then `make signoff` (47,087 routed cells) |

A clone holds no tags. To tag the releases locally, use
`git tag v1.0 3f6a877`, `git tag v1.1 dbeb6e1`, `git tag v1.2 69accde`,
`git tag v2.0 93f38c2`, `git tag v2.1 39b9b82`, `git tag v2.2 314307c`,
`git tag v3.0 b9c0aee`, `git tag v3.1 06ff9c7`, `git tag v4.0 3507e5a` and
`git tag v4.1 0e2c0bb`.
The RTL of 3.0 and 3.1 was frozen at 0ac94ab with the outline, that of 4.0
at faa6b87 with its outline, and that of 4.1 at 30ce635 on 4.0's outline.
The ECO scripts and patches of releases 1.2 and 2.2 are kept in `eco/`, as
they ran at 69accde and 314307c; make does not use them at this commit
(`eco/README.rst`).

What stays open or unchecked:

- The model writer's timer leaves the arcs of an input held by case
  analysis out of a cell's output slew (shown on a four-cell netlist,
  record models-1). The hand-off gives it sign-off's slews at the clock
  tree outputs behind held inputs, so the models read back within
  tolerance, but the tool's own figure stays wrong and the item is listed
  in `signoff/pending` with a reason that starts with 'tool:'. Written with
  each mode and corner in a session of its own and without the assigned
  slews, 3.1's slow models still read about 11 ps optimistic (record
  models-2). On 4.1's layout the root muxes' selects switch in 0.15 ns
  against 0.94 ns before, and models written without the assigned slews
  read back within tolerance too; given the old select edge by hand, the
  writer's timer still leaves it out of the mux's output slew (record
  models-3). The row and the assigned slews stay.
- The flow's repair does not see the SRAM enable pins' own slew limit: on
  the first full 4.0 layout its reports showed no slew miss where sign-off
  found eight enable pins at 0.60 to 0.72 ns against 0.595 ns. The flow
  places each wrapper's enable gate under the pins it drives and, since
  4.1, gives it the next drive strength and keeps it from later repairs
  (record relayout-1). Sign-off's electrical check passes, but the cause in
  the flow's timer was not traced.
- The ECO stage's hold recovery removed 501 hold cells on 4.1's layout,
  which then read 0.038 ns at shift fast on the flow's extraction, under
  the stage's 0.04 ns repair margin. The hold repair that followed padded
  every endpoint near that margin and added 1,062 buffers for three
  endpoints, so 4.1 carries 1,932 hold buffers (2.34% of the cell area,
  4.0: 921) and stands 64 cells under the bound of 43,450. Sign-off's least
  hold is 0.086 ns. The repair's rule was not changed in this release.
- Survivors without a test at the ports, as in 3.1: full draw 6
  (`compositor.sv:210`, in 4.0 the odd buffer's write enable with the even
  or odd select stuck at odd, which rewrites the last pixel that the odd
  buffer holds with its own value) and 20 (`snapshot_crossing.sv:31`);
  control draw 90 (`pixel_command.sv:224`), 92 (`pixel_fifo.sv:39`), 93
  (`pixel_command.sv:112`), 94 (`landing_fifo.sv:91`, 4.0's line 78) and 97
  (`memory_port.sv:461`, 4.0's survivor 98 at line 449, the same mutant),
  each changing no port that the interface note defines (reasons in record
  bench-3). The bench is no longer locked, but no better test for them was
  written in this release.
- The ring node follows the register block to the spine's south end and
  the west band, 1,000 um and more from the ring pins in the east band.
  The ring's 40 ns period leaves it over 17 ns of slack.
- The stream proof still assumes that a command starts with the tag queue
  empty and no read waiting, which the memory port outside the harness
  ensures (record proof-1).
- Sign-off's rtl check is not a full proof: 266 of 25,585 compare points
  rest on random runs (4.0: 136). Equivalence covers the functional mode (scan_en and
  scan_mode held at 0) with glitches and clock crossings unchecked.
- Builds of two to four lanes are checked by the bench runs of
  `make bench-lanes` and by synthesis only. The assertion proofs,
  equivalence, layout and sign-off cover the delivered one-lane block.
- In the simulator the draw run's `+seed` chooses only the memory
  settings, since its random command lists follow `+verilator+seed`, so
  the sign-off list's two draw runs draw the same commands on two
  memories (record lanes-2).
- The scan_mode and scan_en nets are constant in both modes, so no timing
  check bounds their slew beyond the library's limit. The flow reports the
  worst slew on their trees.
- Unchanged from 3.1: 327 enable bits keep their multiplexers; no crosstalk
  check (the clock nets above the leaf level have double spacing); the
  fast SRAM views are at -55 C against the cells' -40 C, so SRAM figures at
  the fast corner are estimates; the timing models give clock-to-output
  without the block's 5% derate; the stricter antenna deck was not run;
  the block is about 28% above the planned 33,000 cells as placed, spares
  included; the locked planned size is twice the specification's 33,000
  cells, and the configuration tightens the size ratio to 0.75.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in four parts side by side: lock, design, bench, mutants and coverage by the sign-off command; the assertion proofs of the pixel processor; the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off; and the bench at every lane count (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator (`make bench-ratio` runs it at another core period, 7.5 ns by default) |
| `make bench-lanes` | the bench built with LANES set to each of 1 to 4 in a generated copy of the package, each running the plain copy rate run (bound 0.9 pixels per lane and cycle), a random draw and the workload |
| `make gds` | synthesis, floorplan with the macros of both heights in their columns and the pins in 2.1's order, scan, grid, placement with each macro's registers and enable gate in its channel, spare cells, scan chains balanced under clock gates, reset trees from their load centres, clock tree with the read-port leads, global routing with the clock net rule, decap, detailed routing, the ECO stage's repair and hold recovery, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | the layout, the whole sign-off command and the project's own checks in `checks/`: the macro list, clock trees in four mode and corner sessions with the macro clock pins per domain, the clock net rule and twin wire, hold buffers, idle and workload power with the spares' share, TopMetal2, scan shift through every chain, the chains' balance, reset X, reset trees, footprint against 3.1's abstract (names, layers, edges and order), cell count, spare cells and the RLE rate |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF, both modes' constraints and the spare inventory in `build/handoff/`, then `make check-handoff`, which reads every view back, each model at zero and 0.2 ns input slew, and compares the abstract's pin names, layers, edges and order along each edge with 3.1's |
| `make handoff-arcs` | after `make handoff`, every model arc beside release 4.0's (`ARCS_OLD_NAME=3.1`, `3.0`, `2.2`, `2.1`, `2.0` or `1.2` for older ones), with each move over 100 ps traced to its path |
| `make footprint-reference`, `make handoff-arcs-reference` | the previous release's abstract and model arcs as generated references, from that release's hand-off and its read-back |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make assertion-proof` | the k-induction proofs of the pixel processor's assertions, the stream buffer's among them |
| `make check-rle-rate` | the bench's RLE rate run against 98% of 2.1's rates |
| `make picture`, `make picture-trial` | `doc/layout.png` and `doc/layout_spares.png` from the GDS, and the floorplan trial's picture |

A release is `make signoff`, or `make gds`, `signoff run
signoff/abelia_gdc.toml --release` and `make checks`, then `make handoff`
and `make handoff-arcs`, on a clean clone of the release commit.

`build/` may be a link to a larger disk. The flow needs the IHP SG13G2 kit
in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`, OpenROAD, OpenSTA,
KLayout, Yosys with SBY and z3, Verilator, Python 3, and the `signoff`
command, which is the project's sign-off and is not part of this
repository. Synthesis, placement and routing, the four-state simulator and
the equivalence checker are the tools named in `tools/README.rst`, which
also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog design, one module a file |
| `model/` | the reference model of drawing and composition |
| `tb/`, `tests/` | the self-checking testbench and its make include |
| `constraints/` | the constraints of the func and shift modes |
| `flow/` | the layout scripts and settings, by stage |
| `checks/` | the project's own checks of what the sign-off command does not measure, the assertion proofs' harness, the abstracts of releases 1.2, 2.1, 3.0 and 3.1 and the model arcs of releases 1.2 to 3.1 as generated references, the list of macros |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
