# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2. Release 2.1 is the production
base of its 133 MHz speed grade, with spare cells for later metal-only
fixes; releases 1.0 to 1.2 run the core at 117.5 MHz. It reads display
lists from SDRAM over one AXI4 64-bit master, draws antialiased lines,
convex polygons, rectangles, RLE bitmaps and blended copies, composes four
layers (one of them YUV 4:2:2) and drives a 1024x600 RGB888 panel. The host
reaches it over a 16-bit register ring. The block is flat (top module
`abelia_gdc`) with ten two-port 512x32 SRAM macros, three asynchronous
clocks plus scan, full scan and clock gating.

![Routed layout](doc/layout.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/plan.rst`), the ports, registers and commands
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the
review table (`doc/design_review.rst`).

## Targets and results

Release 2.1 keeps release 2.0's RTL, function (ID 0x47440002), core period
of 7.52 ns, ports, pin places and port budgets. It is a new layout of the
whole block from that RTL with 139 spare groups and 16 crossing spares,
decap, and a double-spacing rule on the clock nets above the leaf level
(plan, section ECO-ready base). The picture above is its layout, and
`doc/layout_spares.png` marks the spares and the decap.

Figures of 2.1 are from run closing-5: `make signoff` on a clean clone of
commit 39b9b82, the release commit, which builds the layout, signs it off
and runs every project check (record `runs/closing-5.rst`). Its routed
layout is byte for byte that of int-2 (the flow on commit 77d337c, record
`runs/base-1.rst`), which also gave the hand-off and arc figures, unless
the row names another run. Figures of 2.0 are from closing-4 (commit
93f38c2).

| Target | Limit | 2.0 (closing-4) | 2.1 (closing-5) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS, 30 checks passed; every check in `checks/` passed | SIGNOFF PASS, 30 checks passed (the recorded figures of record-5 among them); every check in `checks/` passed |
| Setup, func and shift, slow and fast, 5% OCV | met | func slow 0.140, func fast 2.650, shift slow 24.445, shift fast 27.217 ns | func slow 0.167, func fast 2.619, shift slow 24.733, shift fast 27.322 ns |
| Hold, func and shift, slow and fast, 5% OCV | met | func slow 0.242, func fast 0.050, shift slow 0.236, shift fast 0.050 ns | func slow 0.225, func fast 0.051, shift slow 0.225, shift fast 0.051 ns |
| Insertion delay per domain, SRAM clock pins included, slow | at most 3.0 ns | core 2.44, pix 2.06, ring 1.70, scan 2.51 ns | core 2.49, pix 2.07, ring 1.66, scan 2.58 ns |
| Skew per domain, SRAM clock pins included, slow | at most 0.6 ns | core 0.39, pix 0.27, ring 0.10, scan 0.39 ns | core 0.38, pix 0.30, ring 0.07, scan 0.44 ns |
| Lead of each core read port's clock over its own DOUT capture flops, func slow, routed | 0.2 to 0.3 ns | 0.227 to 0.270 ns; earliest flop 0.148 to 0.246 ns | 0.221 to 0.244 ns; earliest flop 0.161 to 0.237 ns (at least 0.11) |
| Clock slew at the core read ports, func slow | at most 0.1 ns | 0.041 to 0.089 ns | 0.037 to 0.050 ns |
| Worst SRAM read setup, func slow | met | +0.130 ns (flow parasitics, int-1) | +0.167 ns (`u_layer_buffer1`, sign-off) |
| Clock nets above the leaf level with double spacing | every one (2.1) | none (36 root nets on the tree builder's own rule) | 1,434 nets, 181,470 of 284,073 um of clock wire (63.9%) |
| Wire a read-port twin hangs on a tree net | at most 200 um (2.1) | up to 260 um (same measure) | at most 154 um; five read ports on a buffered branch |
| Spare groups and cells | about 115 groups (plan) | none | 139 groups and 16 crossing spares, 2,395 cells, 30,727 um2 |
| Distance from a register to the nearest spare of each logic kind | about 150 um (plan; check bound 160 um) | | at most 143 um |
| Distance from a register to a spare flop of its domain | check bound 650 um | | core 454, pix 457, ring 293 um |
| Spare flops per domain | at least 8 in pix and ring | | grid core 110, pix 19, ring 10; crossing core 4, pix 4, ring 8 |
| Spares' share of standard-cell power, typical | reported | | idle 0.067 mW (3.5%), workload 0.689 mW (2.5%) |
| Decap | at least 5% of the standard-cell area | none | 4,095 cells, 47,737 um2, 5.5% |
| Hold buffers | at most 8% of cell area | 2.42% (1,643) | 2.37% (1,729; the check now counts every delay cell) |
| Synthesized cells | at most 35,000 | 32,192 | 32,192 |
| Standard cells as placed, spares in, decap and fill out | at most 43,450 | 40,525 | 43,180 |
| Standard-cell area | at most 895,800 um2 | 834,096 um2 | 867,944 um2 |
| Workload power in standard cells, typical (project check) | at most 30 mW | 26.32 mW | 28.16 mW |
| Workload power, sign-off's own figure (macros included) | reported | 19.18 mW | 20.47 mW |
| Idle standard-cell power against the workload | at most 12% | 7.08% | 6.86% |
| Core reset tree, latest arrival after the synchronizer, func slow | at most 2.5 ns | 1.45 ns | 1.84 ns (at a spare flop) |
| Static IR drop per rail | at most 3% | 0.05% | 0.05% |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| Scan chains | within one flop in each domain | core 6 x 1,000 to 1,001, pix 467, ring 897 | core 6 x 1,019 to 1,020, pix 490, ring 915 |
| Outline | die area at most 4,372,000 um2 | 4,371,920 um2 | 4,371,920 um2 |
| Footprint against release 1.2's abstract | equal | equal; antenna figures of 240 pins differ | equal (346 pins, obstructions and size); antenna figures of 238 pins differ |
| DRC and LVS | clean | clean | clean (decap placed before detailed routing) |
| Coverage | 90% lines and branches | 99.7% and 98.3% | 99.7% and 98.3% (bench-3) |
| Mutants | 28 of 30, 15 of 20 | 28 of 30, 14 of 20 | 28 of 30, 15 of 20 (bench-3) |
| Equivalence | proved | placed netlist unit by unit in CI; sign-off's equiv and rtl checks | the same, with 2,395 spares dropped by the cut only where connected as spares |
| Landing checks | about 20 minutes | 263 s (ci-4) | 201 s (ci-5) |
| Timing-model arcs moved by more than 100 ps | traced | 1,065 of 3,873 against 1.2 | 1,222 of 3,873 against 2.0, each traced (integration notes) |

## Status

Release 2.1 is **signed off**: run closing-5 gave SIGNOFF PASS at
`abelia_gdc` (30 checks passed, among them the recorded figures) and every
project check passed, on a clean clone of the release commit 39b9b82.
`signoff/pending` is empty. On the same clone the sign-off with the release
option, `make handoff` and `make handoff-arcs` are recorded in
`runs/release-5.rst`. Commits after 39b9b82 change only documents and run
records.

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 2.1 (133 MHz, ECO-ready base) | 39b9b82 | base-1, closing-5, release-5 | `make signoff`, then `make handoff` |
| 2.0 (133 MHz) | 93f38c2 | closing-4, release-4 | `git checkout 93f38c2`, then `make signoff` and `make handoff` |
| 1.2 (117.5 MHz) | 69accde | closing-3, release-3 | `git checkout 69accde`, then `make signoff` (builds 1.1's layout, then the ECO on it) and `make handoff-eco` |
| 1.1 | dbeb6e1 | closing-2, release-2 | `git checkout dbeb6e1`, then `make signoff` |
| 1.0 | 3f6a877 | closing-1, release-1 | `git checkout 3f6a877`, then `make signoff` (47,087 routed cells) |

A clone holds no tags. To tag the releases locally, use
`git tag v1.0 3f6a877`, `git tag v1.1 dbeb6e1`, `git tag v1.2 69accde` and
`git tag v2.0 93f38c2` and `git tag v2.1 39b9b82`.
The RTL is release 2.0's; its freeze was commit f5ae78b.

What stays open or unchecked:

- The bench found a weakness in the released RTL (record bench-3): with
  four layers shown at the default line, an RLE draw of 1,024 x 40 pixels
  in runs of 200 pixels or more leaves black lines and sets the underflow
  flag at 7.52 ns, while runs of 180 pixels pass. By the bench's reading,
  the RLE's read-ahead words hold up landing FIFO 1. The interface note sets
  no limit on run length, and the RTL is locked at release 2.0's, so a later
  release needs an RTL fix or the note a limit. The bench's own check uses
  runs of 150 pixels.
- Survivors without a test at the ports (bench-3): full draw 6
  (`compositor.sv:210`, each buffer's extra writes put back the word it
  holds) and 20 (`snapshot_crossing.sv:31`, only the arrival time of the
  first snapshot after a pix reset moves, which the note leaves open);
  control draw 90 (`pixel_command.sv:224`, `point_y` is reloaded from word 2
  before every use), 92 (`pixel_fifo.sv:39`, the write index is cleared by
  the core reset that the drawing error needs), 93 (`pixel_command.sv:112`)
  and 97 (`memory_port.sv:449`), both cleared at the first clock edge of a
  reset with the gates held open, and 94 (`landing_fifo.sv:78`, one cycle of
  `axi_rready` low that the note allows). Survivor 102 of 2.0 is caught.
- Spare flops: a register has a spare flop of its own domain within 454 um
  (core) and 457 um (pix), not within 150 um as the plan first asked,
  because the flops must share a clock leaf with registers of their branch,
  and in the west channels those registers hang behind leaf gates. 78 flops
  were moved after the clock tree to such a leaf, up to 1,169 um from their
  group. Their reset wires were not rebuilt after the move, so the core
  reset tree's latest arrival (1.84 ns) and its worst slew (0.86 ns) are at
  spare flops; recovery keeps 4.39 ns at slow.
- A group holds one delay cell, which with the group's buffer mends about
  0.3 ns of hold at fast (review-3, X3); no trial fix was built or timed,
  and none that builds a synchronizer from spares (X4).
- The standard cells as placed leave 270 cells under the bound of 43,450.
- The read-lead tuner still works by trial; on this layout it ends within
  0.025 ns of its aim, and the flow stops where a lead leaves its band.
- Equivalence covers the functional mode (scan_en and scan_mode held at 0)
  with glitches and clock crossings unchecked. Sign-off's rtl check is not
  a full proof: 137 of 25,397 compare points rest on random runs.
- 327 enable bits keep their multiplexers (plan, sections Clock gating and
  Size as built).
- Repair does not buffer nets against crosstalk, and no check of this
  project looks at noise. The clock nets above the leaf level have double
  spacing.
- The kit's fast SRAM view is at -55 C against the cells' -40 C, so the
  SRAM figures at the fast corner are estimates. Hold at the SRAM pins is
  repaired with 0.1 ns of margin for that reason.
- The hand-off timing models give clock-to-output arcs without the block's
  5% derate, and the resets' bound of one core period as plain setup arcs
  (`doc/integration.rst`). The hand-off netlist read-back allows 10 ps of
  setup difference on paths launched at an SRAM's read data and 1.5 ps
  elsewhere.
- The block is about 31% above the planned 33,000 cells as placed, spares
  included. The plan says why, unit by unit.
- The locked planned size (`cells = 66000`) is twice the specification's
  33,000 cells, and the configuration tightens the size ratio to 0.75, so
  that synthesis is held to 1.5 times 33,000.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in three parts side by side: lock, design, bench, mutants and coverage by the sign-off command; the assertion proof of the pixel processor; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator (`make bench-ratio` runs it at another core period, 7.5 ns by default) |
| `make gds` | synthesis, floorplan with the pins of release 1.2's abstract, scan, grid, placement, spare cells, clock tree with the read-port leads, global routing with the clock net rule, decap, detailed routing, repair, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | everything above, then the whole sign-off command and the project's own checks in `checks/` (clock trees in four mode and corner sessions with the clock net rule and twin wire, hold buffers, idle and workload power with the spares' share, TopMetal2, scan shift through every chain, reset X, reset trees, footprint, cell count, spare cells) |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF, both modes' constraints and the spare inventory in `build/handoff/`, then `make check-handoff`, which reads every view back and compares the abstract's footprint with release 1.2's |
| `make handoff-arcs` | after `make handoff`, every model arc beside release 2.0's (`ARCS_OLD_NAME=1.2` for 1.2's), with each move over 100 ps traced to its path |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make assertion-proof` | the k-induction proof of the pixel processor's assertions |
| `make picture` | `doc/layout.png` and `doc/layout_spares.png` from the routed GDS |

A release is `make signoff`, then `signoff run signoff/abelia_gdc.toml
--release`, then `make handoff`, on a clean clone of the release commit.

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
| `checks/` | the project's own checks of what the sign-off command does not measure, the assertion proof's harness, release 1.2's abstract and the model arcs of releases 1.2 and 2.0 as generated references |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
