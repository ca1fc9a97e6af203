# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2. Release 3.0 is the block for a
new die: release 2.2's function in an outline 20% smaller, laid out again,
with the RLE underflow of release 2.1 mended in the RTL by a stream buffer
that keeps 2.1's drawing rate, and with spare cells placed where a
metal-only fix can use them. Releases 2.0 to 2.2 run the core at 133 MHz
(7.52 ns) in the outline of release 1.2, releases 1.0 to 1.2 at 117.5 MHz.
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

Release 3.0 has a die of 2,088.48 x 1,670.76 um (3,489,349 um2) against
2.2's 2,331.84 x 1,874.88 um, its pins keep the names, edges, layers and
order of 2.1's abstract at new positions, and every mask is new (plan,
section Derivative in a smaller outline; integration notes, section
Release 3.0). `doc/layout_spares.png` marks the spare and decap cells.
Figures of 3.0 are from run closing-7: `make signoff` on a clean clone of
commit b9c0aee (record `runs/closing-7.rst`). Figures of 2.2 are from
closing-6 (commit 314307c), which built 2.1's layout and the ECO on it.

| Target | Limit | 2.2 (closing-6) | 3.0 (closing-7) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS at `abelia_gdc` (30 checks passed) and at `abelia_gdc-eco2` (31 passed); every project check passed at both levels | SIGNOFF PASS at `abelia_gdc`, 30 checks passed, the recorded figures 25 of 25 among them; project checks passed but for the cell count and the reset trees (open items) |
| Setup, func and shift, slow and fast, 5% OCV | met | func slow 0.167, func fast 2.619, shift slow 24.736, shift fast 27.323 ns | func slow 0.067, func fast 2.592, shift slow 23.696, shift fast 27.160 ns |
| Hold, func and shift, slow and fast, 5% OCV | met | func slow 0.225, func fast 0.048, shift slow 0.225, shift fast 0.048 ns | func slow 0.289, func fast 0.049, shift slow 0.289, shift fast 0.049 ns |
| Die area at 1.25 wide to tall | at most 3,500,000 um2 (3.0), the specification's 4,372,000 um2 | 4,371,920 um2 | 3,489,349 um2 (2,088.48 x 1,670.76 um), starting utilization 66.3%, placed 68.0% |
| Insertion delay per domain, SRAM clock pins included, slow | at most 3.0 ns | core 2.49, pix 2.06, ring 1.67, scan 2.58 ns | core 2.76, pix 1.91, ring 1.87, scan 2.78 ns |
| Skew per domain, SRAM clock pins included, slow | at most 0.6 ns | core 0.38, pix 0.30, ring 0.07, scan 0.44 ns | core 0.39, pix 0.24, ring 0.08, scan 0.45 ns |
| Lead of each core read port's clock over its own DOUT capture flops, func slow, routed | 0.2 to 0.3 ns; earliest flop at least 0.11 ns | 0.221 to 0.244 ns; earliest flop 0.161 to 0.237 ns | 0.203 to 0.252 ns; earliest flop 0.166 to 0.207 ns |
| Clock slew at the core read ports, func slow | at most 0.1 ns | 0.037 to 0.050 ns | 0.036 to 0.060 ns |
| Clock nets above the leaf level with double spacing; twin wire on a tree net | every one; at most 200 um | 1,434 nets (63.9% of the clock wire); 154 um | 1,355 nets (68.4% of the clock wire); 127 um |
| Reset trees, latest arrival after the synchronizer, func slow | at most 1.5 ns in every domain (3.0); 1.6 ns core (2.2) | core 1.596, pix 1.208, ring 0.980 ns | **core 1.504 ns (missed by 4 ps)**, pix 1.297, ring 1.041 ns |
| Worst slew at a reset pin, func slow | at most 0.5 ns in every domain | core 0.281, pix 0.241, ring 0.202 ns | core 0.147, pix 0.127, ring 0.121 ns |
| Latest and worst-slew reset pin of each domain | no spare flop | registers | **pix latest at spare_g006_flop**; the others registers |
| Spare groups and cells | every register within about 150 um of each kind; every spare flop's leaf driver within 150 um and reset driver within 200 um; every register within 450 um of a spare flop of its domain; 8 pix and 8 ring flops | 139 groups and 16 crossing spares, 2,395 cells; far flops up to 1,169 um from their groups (2.1) | 101 groups and 16 crossing spares, 1,749 cells, 22,660 um2; each kind within 150.7 um; leaf drivers within 41 um, reset drivers within 98 um; flops core within 330, pix 370, ring 238 um; 11 pix and 10 ring flops |
| Standard cells as placed, spares in, decap and fill out | at most 43,450 | 43,180 | **43,549 (missed by 99)** |
| Standard-cell area | at most 895,800 um2 | 867,944 um2 | 894,528 um2 |
| Decap | at least 5% of the standard-cell area | 5.5% | 4,347 cells, 49,201 um2, 5.50% |
| Workload power in standard cells, typical (project check) | at most 28.06 mW (3.0), 30 mW (2.2) | 28.06 mW | 27.42 mW |
| Idle standard-cell power against the workload | at most 12% | 6.89% | 7.65% |
| Workload power, sign-off's own figure (macros included) | reported | 20.49 mW | 20.02 mW |
| Hold buffers | at most 8% of cell area | 2.37% | 2.71% |
| Synthesized cells | at most 35,000 | 32,186 (patched RTL) | 33,241 |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| RLE draws of 1 to 4,096-pixel runs beside four layers at the default line | no underflow line, flag clear | pass (bench-4) | pass (bench-5, closing-7) |
| RLE drawing rate at runs of 1, 4, 16, 64 and 1,024 pixels (project check) | at least 0.453, 0.757, 0.921, 0.963, 0.978 (98% of 2.1's) in 3.0 | 0.095, 0.295, 0.774, 0.933, 0.995 | 0.464, 0.775, 0.940, 0.984, 0.998 pixels per core cycle |
| ID | 0x47440003 | 0x47440003 | 0x47440003 |
| Scan chains | within one flop in each domain | core 6 x 1,019 to 1,020, pix 490, ring 915 | **core 6 x 1,075 to 1,089** (not within one flop), pix 482, ring 915 |
| Static IR drop per rail | at most 3% | 0.05% | 0.06% |
| Footprint | names, edges, layers and order of 2.1's abstract (3.0); equal to 1.2's (2.2) | equal | 344 signal and 2 supply pins in 2.1's order on the new edges |
| DRC and LVS | clean | clean | clean |
| Coverage | 90% lines and branches | 99.7% and 98.3% | 99.7% and 98.3% |
| Mutants | 28 of 30, 15 of 20 (2.2) | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| Equivalence | proved | sign-off's equiv and rtl at both levels; the ECO's routed netlist unit by unit | sign-off's equiv and rtl; the placed netlist unit by unit in CI, all six parts |
| Landing checks | about 20 minutes | 208 s (ci-6) | 251 s on 5e19592 (ci-7) |
| Timing-model arcs moved by more than 100 ps | traced | none of 3,873 against 2.1 | 1,451 of 3,873 against 2.2, each traced to its path (integration notes) |

## Status

Release 3.0 is **not signed off**. In run closing-7 the sign-off command
gave SIGNOFF PASS at `abelia_gdc`, but three of the project's own checks
miss their targets and stand in `signoff/pending`: the cell count (43,549
against 43,450 after the attempts of record cells-2), the reset trees (core
1.504 ns against 1.5 ns, and a spare flop latest in pix, record resets-3)
and the read-back of the two slow-corner timing models, some of whose arcs
are 11 to 12 ps optimistic against the check's 10 ps (record release-7).
The core scan chains are 1,075 to 1,089 flops long, not within one flop of
each other, which no check measured when the release layout was built, and
that stands there too. The sign-off with the release option passed on the
same clone (record release-7), since the open items are the project's own
checks, and the hand-off views are written from this layout. Commits
after the release commit change only documents, run records and the list
of open items.

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 3.0 (derivative, smaller outline) | b9c0aee | outline-1, cells-2, bench-5, closing-7, release-7 | `git checkout b9c0aee`, then `make signoff` and `make handoff` |
| 2.2 (metal-only fix on 2.1) | 314307c | eco-3, eco-4, closing-6, release-6 | `git checkout 314307c`, then `make signoff` (builds 2.1's layout, then the ECO on it), `make handoff` and `make handoff-eco2` |
| 2.1 (133 MHz, ECO-ready base) | 39b9b82 | base-1, closing-5, release-5 | `git checkout 39b9b82`, then `make signoff` and `make handoff` |
| 2.0 (133 MHz) | 93f38c2 | closing-4, release-4 | `git checkout 93f38c2`, then `make signoff` and `make handoff` |
| 1.2 (117.5 MHz) | 69accde | closing-3, release-3 | `git checkout 69accde`, then `make signoff` (builds 1.1's layout, then the ECO on it) and `make handoff-eco` |
| 1.1 | dbeb6e1 | closing-2, release-2 | `git checkout dbeb6e1`, then `make signoff` |
| 1.0 | 3f6a877 | closing-1, release-1 | `git checkout 3f6a877`, then `make signoff` (47,087 routed cells) |

A clone holds no tags. To tag the releases locally, use
`git tag v1.0 3f6a877`, `git tag v1.1 dbeb6e1`, `git tag v1.2 69accde`,
`git tag v2.0 93f38c2`, `git tag v2.1 39b9b82`, `git tag v2.2 314307c` and
`git tag v3.0 b9c0aee`. The RTL of 3.0 was frozen at 0ac94ab with the
outline.

What stays open or unchecked:

- The cell count, the reset trees, the scan chain balance and the
  slow-corner timing models, as above. The area bound, the sign-off's area and die-area goals, power,
  idle share, skew, insertion, leads, slews, hold buffers and decap all
  hold.
- The core scan chains differ by up to 14 flops. The stitcher keeps every
  shift segment (a flop whose Q feeds only the next flop's D) in one chain
  and cuts only between segments, and long segments no longer fall on the
  cuts. A cut inside a segment, except
  between synchronizer stages, would balance them in the next layout.
- Survivors without a test at the ports, as in 2.2 (bench-5): full draw 6
  (`compositor.sv:210`) and 20 (`snapshot_crossing.sv:31`); control draw 90
  (`pixel_command.sv:224`), 92 (`pixel_fifo.sv:39`), 93
  (`pixel_command.sv:112`), 94 (`landing_fifo.sv:78`) and 98
  (`memory_port.sv:449`), each changing no port that the interface note
  defines (reasons in record bench-3).
- The stream proof assumes that a command starts with the tag queues empty
  and the datapath's word count at zero; the last is not proved (bench-5).
- 26 spare flops share a gated leaf (core 20, pix 3, ring 3), usable only
  for fixes under the same enable (integration notes).
- Sign-off's rtl check is not a full proof: 138 of 26,612 compare points
  rest on random runs. Equivalence covers the functional mode (scan_en and
  scan_mode held at 0) with glitches and clock crossings unchecked.
- Unchanged from 2.2: 327 enable bits keep their multiplexers; no crosstalk
  check (the clock nets above the leaf level have double spacing); the
  fast SRAM view is at -55 C against the cells' -40 C, so SRAM figures at
  the fast corner are estimates; the timing models give clock-to-output
  without the block's 5% derate; the block is about 32% above the planned
  33,000 cells as placed, spares included; the locked planned size is twice
  the specification's 33,000 cells, and the configuration tightens the size
  ratio to 0.75.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in three parts side by side: lock, design, bench, mutants and coverage by the sign-off command; the assertion proofs of the pixel processor; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator (`make bench-ratio` runs it at another core period, 7.5 ns by default) |
| `make gds` | synthesis, floorplan with the pins in 2.1's order, scan, grid, placement, spare cells, clock tree with the read-port leads, global routing with the clock net rule, decap, detailed routing, repair, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | the layout, the whole sign-off command and the project's own checks in `checks/`: clock trees in four mode and corner sessions with the clock net rule and twin wire, hold buffers, idle and workload power with the spares' share, TopMetal2, scan shift through every chain, reset X, reset trees, footprint against 2.1's pin order, cell count, spare cells and the RLE rate |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF, both modes' constraints and the spare inventory in `build/handoff/`, then `make check-handoff`, which reads every view back and compares the abstract's pins with 2.1's order |
| `make handoff-arcs` | after `make handoff`, every model arc beside release 2.2's (`ARCS_OLD_NAME=2.1`, `2.0` or `1.2` for older ones), with each move over 100 ps traced to its path |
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
| `checks/` | the project's own checks of what the sign-off command does not measure, the assertion proofs' harness, the abstracts of releases 1.2 and 2.1 and the model arcs of releases 1.2 to 2.2 as generated references |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
