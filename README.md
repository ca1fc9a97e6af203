# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2. Release 3.1 is release 3.0 laid
out again on the same die: release 2.2's function with the RLE underflow of
release 2.1 mended in the RTL by a stream buffer, in an outline 20% smaller
than 2.2's, now with balanced scan chains, faster reset trees, fewer hold
cells and timing models that read back within tolerance. Releases 2.0 to
3.1 run the core at 133 MHz (7.52 ns), releases 1.0 to 1.2 at 117.5 MHz.
The block reads display lists from SDRAM over one AXI4 64-bit master, draws
antialiased lines, convex polygons, rectangles, RLE bitmaps and blended
copies, composes four layers (one of them YUV 4:2:2) and drives a 1024x600
RGB888 panel. The host reaches it over a 16-bit register ring. The block is
flat (top module `abelia_gdc`) with ten two-port 512x32 SRAM macros, three
asynchronous clocks plus scan, full scan and clock gating.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/plan.rst`), the ports, registers and commands
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`).

## Targets and results

Release 3.1 keeps 3.0's RTL, constraints, die of 2,088.48 x 1,670.76 um
(3,489,349 um2), pins and footprint, and every mask is new (plan, section
Release 3.1: release 3.0 closed on its own outline; integration notes,
section Release 3.1). `doc/layout_spares.png` marks the spare and decap
cells. Figures of 3.1 are from run closing-8: `make signoff` on a clean
clone of commit 06ff9c7 (record `runs/closing-8.rst`), with the
models from release-8. Figures of 3.0 are from closing-7 and release-7
(commit b9c0aee).

| Target | Limit | 3.0 (closing-7) | 3.1 (closing-8) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS at `abelia_gdc`, 30 checks passed; the cell count and reset tree checks failed (listed) | SIGNOFF PASS at `abelia_gdc`, 30 checks passed, the recorded figures 25 of 25 among them; every project check passed |
| Setup, func and shift, slow and fast, 5% OCV | met | func slow 0.067, func fast 2.592, shift slow 23.696, shift fast 27.160 ns | func slow 0.116, func fast 2.575, shift slow 23.279, shift fast 26.983 ns |
| Hold, func and shift, slow and fast, 5% OCV | met | func slow 0.289, func fast 0.049, shift slow 0.289, shift fast 0.049 ns | func slow 0.256, func fast 0.050, shift slow 0.204, shift fast 0.049 ns |
| Die area at 1.25 wide to tall | at most 3,500,000 um2, the specification's 4,372,000 um2 | 3,489,349 um2 | 3,489,349 um2, the same outline |
| Insertion delay per domain, SRAM clock pins included, slow | at most 3.0 ns | core 2.76, pix 1.91, ring 1.87, scan 2.78 ns | core 2.36, pix 1.92, ring 1.91, scan 2.52 ns |
| Skew per domain, SRAM clock pins included, slow | at most 0.6 ns | core 0.39, pix 0.24, ring 0.08, scan 0.45 ns | core 0.32, pix 0.29, ring 0.11, scan 0.36 ns |
| Lead of each core read port's clock over its own DOUT capture flops, func slow, routed | 0.2 to 0.3 ns; earliest flop at least 0.11 ns | 0.203 to 0.252 ns; earliest flop 0.166 ns or more | 0.212 to 0.229 ns; earliest flop 0.140 ns or more |
| Clock slew at the core read ports, func slow | at most 0.1 ns | 0.036 to 0.060 ns | 0.038 to 0.052 ns |
| Clock nets above the leaf level with double spacing; twin wire on a tree net | every one; at most 200 um | 1,355 nets (68.4% of the clock wire); 127 um | 1,441 nets (67.5% of the clock wire); 157 um |
| Reset trees, latest arrival after the synchronizer, func slow | at most 1.5 ns in every domain | **core 1.504 ns (missed by 4 ps)**, pix 1.297, ring 1.041 ns | core 1.161, pix 1.160, ring 0.822 ns |
| Worst slew at a reset pin, func slow | at most 0.5 ns in every domain | core 0.147, pix 0.127, ring 0.121 ns | core 0.150, pix 0.127, ring 0.125 ns |
| Latest and worst-slew reset pin of each domain; reset nets above a spare flop | no spare flop; at most 0.2 ns of slew (3.1) | **pix latest at spare_g006_flop**, under a net of 0.379 ns | registers and a gate; at most 0.196 ns above a spare flop |
| Recovery at slow, removal at fast, both modes | met; least removal slack per domain reported | met (core func removal 0.228 ns at fast) | met; least removal at fast core 0.262, pix 0.282, ring 0.320 ns (func) |
| Scan chains | within one flop in each domain | **core 6 x 1,075 to 1,089** (not within one flop), pix 482, ring 915 | core 6 x 1,082 to 1,083, pix 482, ring 915; 1,083 shift cycles a load |
| Spare groups and cells | every register within about 150 um of each kind; spare flops near their leaf and reset drivers | 101 groups and 16 crossing spares, 1,749 cells, 22,660 um2 | the same groups and cells (spare check passed) |
| Standard cells as placed, spares in, decap and fill out | at most 43,450 | **43,549 (missed by 99)** | 42,883 |
| Standard-cell area | at most 895,800 um2 | 894,528 um2 | 891,436 um2 |
| Decap | at least 5% of the standard-cell area | 4,347 cells, 5.50% | 4,363 cells, 49,263 um2, 5.5% |
| Workload power in standard cells, typical (project check) | at most 28.06 mW | 27.42 mW | 26.82 mW |
| Idle standard-cell power against the workload | at most 12% | 7.65% | 7.73% |
| Workload power, sign-off's own figure (macros included) | reported | 20.02 mW | 19.62 mW |
| Hold buffers | at most 8% of cell area | 2.71% | 1.75% |
| Synthesized cells | at most 35,000 | 33,241 | 33,241 |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| RLE drawing rate at runs of 1, 4, 16, 64 and 1,024 pixels (project check) | at least 0.453, 0.757, 0.921, 0.963, 0.978 | 0.464, 0.775, 0.940, 0.984, 0.998 pixels per core cycle | 0.464, 0.775, 0.940, 0.984, 0.998 pixels per core cycle |
| ID | 0x47440003 | 0x47440003 | 0x47440003 |
| Static IR drop per rail | at most 3% | 0.06% | 0.06% |
| Footprint | 3.0's pins, shapes and outline (3.1) | 2.1's names, edges, layers and order | equal to 3.0's abstract but for antenna figures |
| Timing models read back against the block | within 10 ps optimistic and 50 ps pessimistic, at zero and 0.2 ns input slew (3.1) | **func slow 36 and shift slow 20 arcs 11 to 12 ps optimistic** | every arc of the six models within tolerance at both slews: most optimistic 0.002 ns, most pessimistic 0.033 ns (release-8); listed as a tool item (below) |
| DRC and LVS | clean | clean | clean |
| Coverage | 90% lines and branches | 99.7% and 98.3% | 99.7% and 98.3% |
| Mutants | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| Assertion proofs of the pixel processor | proved, no assumption on the word count (3.1) | 34 and 36 assertions; the stream proof assumed the word count zero at a command's start | 34 and 42 assertions, the word count proved (record proof-1) |
| Equivalence | proved | sign-off's equiv and rtl; the placed netlist unit by unit in CI | the same |
| Landing checks | about 20 minutes | 251 s (ci-7) | 245 s on 963e02b, 389 s on e1f5906 with the release runs beside it (ci-8) |
| Timing-model arcs moved by more than 100 ps | traced | 1,451 of 3,873 against 2.2, each traced | 2,451 of 3,873 against 3.0, each traced to its path (integration notes) |

## Status

Release 3.1 is signed off. In run closing-8, `make signoff` on a clean
clone of release commit 06ff9c7 gave SIGNOFF PASS at `abelia_gdc` and every
project check passed: clock trees, hold buffers, idle and workload power,
TopMetal2, scan shift, the scan chain balance, reset X, reset trees,
footprint against 3.0's abstract, cell count, spares and the RLE rate
(record `runs/closing-8.rst`). The sign-off with the release option and
the hand-off with its read-back ran on the same clone (record
`runs/release-8.rst`). The four open items of 3.0 are closed: the timing
models read back within tolerance (record models-1), the chains are within
one flop (chains-1), the reset trees arrive within 1.2 ns with no spare
flop latest or under a slow net (resets-4), and 42,883 cells are placed
(cells-3). One item stays in `signoff/pending` as a tool item (below).
Commits after the release commit change only documents and run records.

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 3.1 (3.0 closed on its own outline) | 06ff9c7 | models-1, chains-1, resets-4, cells-3, closing-8, release-8 | `git checkout 06ff9c7`, then `make signoff` and `make handoff` |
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
`git tag v3.0 b9c0aee` and `git tag v3.1 06ff9c7`. The RTL of 3.0
and 3.1 was frozen at 0ac94ab with the outline.

What stays open or unchecked:

- The model writer's timer leaves the arcs of an input held by case
  analysis out of a cell's output slew (shown on a four-cell netlist,
  record models-1). The hand-off gives it sign-off's slews at the clock
  tree outputs behind held inputs, so the models read back within
  tolerance, but the tool's own figure stays wrong and the item is listed
  in `signoff/pending` with a reason that starts with 'tool:'. The assigned
  slews are those at zero clock-port slew; the read-back at 0.2 ns on the
  clock ports passed with them.
- The hold recovery of the ECO stage keeps 0.06 ns of hold slack on its own
  extraction for every removed cell. Sign-off's worst hold slack is 0.049
  ns (shift fast), as in 3.0, and no margin beyond sign-off's was measured
  on the removed cells' paths.
- The slowest reset net above a spare flop is 0.196 ns in core and pix
  against 0.2 ns, a thin margin.
- Survivors without a test at the ports, as in 2.2 (bench-5): full draw 6
  (`compositor.sv:210`) and 20 (`snapshot_crossing.sv:31`); control draw 90
  (`pixel_command.sv:224`), 92 (`pixel_fifo.sv:39`), 93
  (`pixel_command.sv:112`), 94 (`landing_fifo.sv:78`) and 98
  (`memory_port.sv:449`), each changing no port that the interface note
  defines (reasons in record bench-3).
- The stream proof still assumes that a command starts with the tag queue
  empty and no read waiting, which the memory port outside the harness
  ensures (record proof-1). The word count's clear is proved; a mutated
  clear failed the proof on the invariant beneath it, not on the start
  assertion itself, and a bounded run from reset reached it at step 16.
- 26 spare flops share a gated leaf (core 20, pix 3, ring 3), usable only
  for fixes under the same enable (integration notes).
- Sign-off's rtl check is not a full proof: 137 of 26,612 compare points
  rest on random runs. Equivalence covers the functional mode (scan_en and
  scan_mode held at 0) with glitches and clock crossings unchecked.
- Unchanged from 3.0: 327 enable bits keep their multiplexers; no crosstalk
  check (the clock nets above the leaf level have double spacing); the
  fast SRAM view is at -55 C against the cells' -40 C, so SRAM figures at
  the fast corner are estimates; the timing models give clock-to-output
  without the block's 5% derate; the block is about 30% above the planned
  33,000 cells as placed, spares included; the locked planned size is twice
  the specification's 33,000 cells, and the configuration tightens the size
  ratio to 0.75.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in three parts side by side: lock, design, bench, mutants and coverage by the sign-off command; the assertion proofs of the pixel processor; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator (`make bench-ratio` runs it at another core period, 7.5 ns by default) |
| `make gds` | synthesis, floorplan with the pins in 2.1's order, scan, grid, placement, spare cells, scan chains balanced under clock gates, reset trees from their load centres, clock tree with the read-port leads, global routing with the clock net rule, decap, detailed routing, the ECO stage's repair and hold recovery, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | the layout, the whole sign-off command and the project's own checks in `checks/`: clock trees in four mode and corner sessions with the clock net rule and twin wire, hold buffers, idle and workload power with the spares' share, TopMetal2, scan shift through every chain, the chains' balance, reset X, reset trees, footprint against 3.0's abstract, cell count, spare cells and the RLE rate |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF, both modes' constraints and the spare inventory in `build/handoff/`, then `make check-handoff`, which reads every view back, each model at zero and 0.2 ns input slew, and compares the abstract's pin names, layers, edges and order along each edge with 3.1's |
| `make handoff-arcs` | after `make handoff`, every model arc beside release 3.1's (`ARCS_OLD_NAME=3.0`, `2.2`, `2.1`, `2.0` or `1.2` for older ones), with each move over 100 ps traced to its path |
| `make footprint-reference`, `make handoff-arcs-reference` | the previous release's abstract and model arcs as generated references, from that release's hand-off and its read-back |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make assertion-proof` | the k-induction proofs of the pixel processor's assertions, the stream buffer's among them |
| `make check-rle-rate` | the bench's RLE rate run against 98% of 2.1's rates |
| `make picture`, `make picture-trial` | `doc/layout.png` and `doc/layout_spares.png` from the GDS, and the floorplan trial's picture |

A release is `make signoff`, then `signoff run signoff/abelia_gdc.toml
--release` and `make handoff`, on a clean clone of the release commit.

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
| `checks/` | the project's own checks of what the sign-off command does not measure, the assertion proofs' harness, the abstracts of releases 1.2, 2.1 and 3.0 and the model arcs of releases 1.2 to 3.0 as generated references |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
