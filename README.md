# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2. Release 2.2 is a metal-only fix
on release 2.1, the production base of its 133 MHz speed grade: it mends an
RLE underflow of 2.1's RTL from the spare cells that 2.1 carries, with
wires and vias alone. Releases 1.0 to 1.2 run the core at 117.5 MHz. The
block reads display lists from SDRAM over one AXI4 64-bit master, draws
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

Release 2.2 keeps release 2.1's cells, places, fill, decap, base layers,
TopVia1, TopMetal1, footprint, pins, chains and clock wires. It changes
Metal1 to Metal5 and Via1 to Via4 to connect nine logic spares, move the
resets of fourteen spare flops (eight spare buffers among them), and set
the ID to 0x47440003 (plan, section Metal-only functional ECO; connection
table `eco/connections.tsv`). It mends a fault of release 2.1's RTL: with
four layers shown at the default line, an RLE draw of runs of 200 pixels or
longer left black lines and set the underflow flag (erratum in the
integration notes). Release 2.1's RTL stays in `rtl/`, and the fix is the
patch `eco/rtl.patch`, which make applies to a copy. The picture above is
2.2's layout, and `doc/layout_eco.png` marks the spares that the ECO uses
and the wires that it routed again.

Figures of 2.2 are from run closing-6: `make signoff` on a clean clone of
commit 314307c, which builds release 2.1's layout, signs it off with
every project check, applies the ECO to it and signs that off with every
project check of the ECO level (record `runs/closing-6.rst`). Figures of
2.1 are from closing-5 (commit 39b9b82).

| Target | Limit | 2.1 (closing-5) | 2.2 (closing-6) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS at `abelia_gdc`, 30 checks passed; every check in `checks/` passed | SIGNOFF PASS at `abelia_gdc` (30 checks passed) and at `abelia_gdc-eco2` (31 passed, frozen, goals and the recorded figures among them); every project check passed at both levels |
| Setup, func and shift, slow and fast, 5% OCV | met | func slow 0.167, func fast 2.619, shift slow 24.733, shift fast 27.322 ns | func slow 0.167, func fast 2.619, shift slow 24.736, shift fast 27.323 ns |
| Hold, func and shift, slow and fast, 5% OCV | met | func slow 0.225, func fast 0.051, shift slow 0.225, shift fast 0.051 ns | func slow 0.225, func fast 0.048, shift slow 0.225, shift fast 0.048 ns |
| Paths through a changed net, sign-off's parasitics | setup at least 0.1 ns at func slow, hold at least 0.03 ns at func and shift fast | | setup 1.111 ns or more, hold 0.196 ns or more, no spare delay cell used |
| Cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 |
| Nets rerouted | at most 500 | | 78 (53 routed again, 25 only trimmed) |
| Masks changed | base layers, TopVia1 and TopMetal1 equal | | Metal1 to Metal5, Via1 to Via4; every base layer, TopVia1 and TopMetal1 equal |
| Clock nets' wires against 2.1 | equal | | 3,677 of 3,677 equal |
| Insertion delay per domain, SRAM clock pins included, slow | at most 3.0 ns | core 2.49, pix 2.07, ring 1.66, scan 2.58 ns | core 2.49, pix 2.06, ring 1.67, scan 2.58 ns |
| Skew per domain, SRAM clock pins included, slow | at most 0.6 ns | core 0.38, pix 0.30, ring 0.07, scan 0.44 ns | core 0.38, pix 0.30, ring 0.07, scan 0.44 ns |
| Lead of each core read port's clock over its own DOUT capture flops, func slow, routed | 0.2 to 0.3 ns | 0.221 to 0.244 ns; earliest flop 0.161 to 0.237 ns (at least 0.11) | 0.221 to 0.244 ns; earliest flop 0.161 to 0.237 ns |
| Clock slew at the core read ports, func slow | at most 0.1 ns | 0.037 to 0.050 ns | 0.037 to 0.050 ns |
| Clock nets above the leaf level with double spacing; twin wire on a tree net | every one; at most 200 um | 1,434 nets (63.9% of the clock wire); 154 um | the same |
| Core reset tree, latest arrival after the synchronizer, func slow | at most 1.6 ns (2.2), 2.5 ns (2.1) | 1.84 ns (at a spare flop) | 1.596 ns (at a register) |
| Worst slew at a reset pin, func slow | at most 0.5 ns in every domain (2.2) | core 0.860, pix 0.391, ring 0.202 ns (core and pix at spare flops) | core 0.281, pix 0.241, ring 0.202 ns |
| Latest reset pin per domain | no spare flop (2.2) | a spare flop in core, pix and ring | core 1.596, pix 1.208, ring 0.980 ns, each at a register |
| Spare groups and cells | | 139 groups and 16 crossing spares, 2,395 cells, 30,727 um2 | the same cells; 9 logic spares, 8 spare buffers and 14 spare flops used |
| Standard cells as placed, spares in, decap and fill out | at most 43,450 | 43,180 | 43,180 |
| Standard-cell area | at most 895,800 um2 | 867,944 um2 | 867,944 um2 |
| Workload power in standard cells, typical (project check) | at most 30 mW | 28.16 mW | 28.06 mW |
| Idle standard-cell power against the workload | at most 12% | 6.86% | 6.89% |
| Workload power, sign-off's own figure (macros included) | reported | 20.47 mW | 20.49 mW |
| Hold buffers | at most 8% of cell area | 2.37% | 2.37% |
| Synthesized cells | at most 35,000 | 32,192 | 32,186 (patched RTL) |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| RLE draws of 1 to 4,096-pixel runs beside four layers at the default line | no underflow line, flag clear | fails from runs of 200 pixels (bench-4) | pass (bench-4) |
| RLE drawing rate at runs of 1, 4, 16, 64 and 1,024 pixels | stated | 0.462, 0.772, 0.940, 0.983, 0.998 | 0.095, 0.295, 0.774, 0.933, 0.995 pixels per core cycle |
| ID | 0x47440003 (2.2) | 0x47440002 | 0x47440003 |
| Scan chains | within one flop in each domain, 2.1's lengths | core 6 x 1,019 to 1,020, pix 490, ring 915 | the same chains |
| Static IR drop per rail | at most 3% | 0.05% | 0.05% |
| Footprint against release 1.2's abstract | equal | equal; antenna figures of 238 pins differ | equal (sections in another order); antenna figures of 239 pins differ |
| DRC and LVS | clean | clean | clean |
| Coverage | 90% lines and branches | 99.7% and 98.3% | 99.7% and 98.3% (bench-4) |
| Mutants | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 (bench-4) |
| Equivalence | proved | sign-off's equiv and rtl; placed netlist unit by unit in CI | sign-off's equiv and rtl at both levels; the ECO's routed netlist unit by unit (`make eco-equiv`), all six parts equivalent |
| Landing checks | about 20 minutes | 201 s (ci-5) | 208 s (ci-6) |
| Timing-model arcs moved by more than 100 ps | traced | 1,222 of 3,873 against 2.0 | none of 3,873 against 2.1 (largest 62 ps, pix_rst_n setup at shift fast) |

## Status

Release 2.2 is **signed off**: run closing-6 gave SIGNOFF PASS at
`abelia_gdc` (30 checks passed) and at `abelia_gdc-eco2` (31 passed), and
every project check passed at both levels, on a clean clone of the release
commit 314307c. On the same clone the sign-off with the
release option at both levels, `make handoff`, `make handoff-eco2` and `make
handoff-arcs-eco2` are recorded in `runs/release-6.rst`. `signoff/pending`
is empty. Commits after the release commit add the target that draws
2.2's pictures (`make eco-picture`, f9efb3d) and otherwise change only
documents, pictures and run records.

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 2.2 (metal-only fix on 2.1) | 314307c | eco-3, eco-4, closing-6, release-6 | `make signoff` (builds 2.1's layout, then the ECO on it), then `make handoff` and `make handoff-eco2` |
| 2.1 (133 MHz, ECO-ready base) | 39b9b82 | base-1, closing-5, release-5 | `git checkout 39b9b82`, then `make signoff` and `make handoff`; at later commits `make gds` still builds 2.1's layout byte for byte |
| 2.0 (133 MHz) | 93f38c2 | closing-4, release-4 | `git checkout 93f38c2`, then `make signoff` and `make handoff` |
| 1.2 (117.5 MHz) | 69accde | closing-3, release-3 | `git checkout 69accde`, then `make signoff` (builds 1.1's layout, then the ECO on it) and `make handoff-eco` |
| 1.1 | dbeb6e1 | closing-2, release-2 | `git checkout dbeb6e1`, then `make signoff` |
| 1.0 | 3f6a877 | closing-1, release-1 | `git checkout 3f6a877`, then `make signoff` (47,087 routed cells) |

A clone holds no tags. To tag the releases locally, use
`git tag v1.0 3f6a877`, `git tag v1.1 dbeb6e1`, `git tag v1.2 69accde`,
`git tag v2.0 93f38c2`, `git tag v2.1 39b9b82` and `git tag v2.2 314307c`.
The RTL in `rtl/` is release 2.0's (freeze f5ae78b), and release 2.2's RTL
is that with `eco/rtl.patch` applied.

Closed in 2.2 and open in 2.1: the RLE underflow with runs of 200 pixels
or longer beside four layers (record bench-4). Release 2.1 parts keep it,
and the integration notes give the erratum and a workaround (runs of at
most 150 pixels).

What stays open or unchecked:

- RLE draws of short runs are slower in 2.2: 0.095 pixels per core cycle
  at one-pixel runs against 0.462 in 2.1, and 0.774 against 0.940 at
  16-pixel runs, since every two stream words cost a read round trip. The
  interface note states the rates. A fix that keeps full bursts while
  layers 1 and 3 are off was not built.
- Via4 and Metal5 could not be held: the spare flops' old reset wires ran
  on Metal5, and one net whose pin moved was routed again below Metal5, so
  the chip takes nine new masks, not seven (record eco-4).
- Survivors without a test at the ports, as in 2.1 (bench-4): full draw 6
  (`compositor.sv:210`) and 20 (`snapshot_crossing.sv:31`); control draw 90
  (`pixel_command.sv:224`), 92 (`pixel_fifo.sv:39`), 93
  (`pixel_command.sv:112`), 94 (`landing_fifo.sv:78`) and 97
  (`memory_port.sv:449`), each changing no port that the interface note
  defines (reasons in record bench-3). Survivor 102 of the ECO level is
  caught by a COPY beside layers 1 and 3 with a slow write channel.
- Spare flops: a register has a spare flop of its domain within 454 um
  (core) and 457 um (pix). Of the flops that stayed in place with a clock
  wire to a far leaf, the longest wire is 725 um (spare_g067_flop, leaf
  skew 0.020 ns, slew 0.177 ns); a metal-only fix cannot move a sink to
  another leaf, so the next base should place such flops on a leaf in reach.
- The core reset tree's latest arrival is 1.596 ns against the 2.2 target of
  1.6 ns, with 4 ps in hand.
- The ECO level's equivalence cut of the routed netlist wires 662 pins as
  placed (cells that repair remapped after synthesis), where only the proof
  covers them (record checks-eco2).
- Sign-off's rtl check is not a full proof: 134 of 25,397 compare points rest on
  random runs at the ECO level (137 at the base level). Equivalence covers the functional mode (scan_en and
  scan_mode held at 0) with glitches and clock crossings unchecked.
- Unchanged from 2.1: the standard cells as placed leave 270 cells under the
  bound of 43,450; one delay cell per spare group (the fix needed none);
  the read-lead tuner of the base works by trial; 327 enable bits keep
  their multiplexers; no crosstalk check (the clock nets above the leaf
  level have double spacing); the fast SRAM view is at -55 C against the
  cells' -40 C, so SRAM figures at the fast corner are estimates; the
  timing models give clock-to-output without the block's 5% derate; the
  block is about 31% above the planned 33,000 cells as placed, spares
  included; the locked planned size is twice the specification's 33,000
  cells, and the configuration tightens the size ratio to 0.75.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in four parts side by side: lock, design, bench, mutants and coverage by the sign-off command; lock, design and bench of the ECO level on the patched copy; the assertion proof of the pixel processor; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator (`make bench-ratio` runs it at another core period, 7.5 ns by default) |
| `make gds` | synthesis, floorplan with the pins of release 1.2's abstract, scan, grid, placement, spare cells, clock tree with the read-port leads, global routing with the clock net rule, decap, detailed routing, repair, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | both levels: release 2.1's layout, the whole sign-off command and the project's own checks in `checks/` (clock trees in four mode and corner sessions with the clock net rule and twin wire, hold buffers, idle and workload power with the spares' share, TopMetal2, scan shift through every chain, reset X, reset trees, footprint, cell count, spare cells); then the ECO level: the patched copy and its synthesis, the ECO on 2.1's routed database, the whole sign-off command of `abelia_gdc-eco2`, the same checks on the ECO layout, and the masks, clock wires, equivalence and changed-path checks of the ECO |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF, both modes' constraints and the spare inventory in `build/handoff/`, then `make check-handoff`, which reads every view back and compares the abstract's footprint with release 1.2's |
| `make handoff-arcs` | after `make handoff`, every model arc beside release 2.0's (`ARCS_OLD_NAME=1.2` for 1.2's), with each move over 100 ps traced to its path |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make assertion-proof` | the k-induction proof of the pixel processor's assertions |
| `make picture` | release 2.1's `doc/layout.png` and `doc/layout_spares.png` from the base GDS |
| `make eco-sources`, `make eco-synth` | the patched copy of the RTL, bench and model in `build/eco/src`, and its synthesis |
| `make eco-gds` | the ECO on release 2.1's routed database (base digest check, the connection table, routing of the changed nets with every other wire held, splice, extraction, GDS) in `build/eco/layout` |
| `make eco-bench`, `make eco-bench-fault`, `make eco-bench-rate` | the patched bench; the new RLE tests on release 2.1's RTL, which must fail from runs of 200 pixels; the RLE rate table of both releases |
| `make eco-checks`, `make eco-paths` | the project checks on the ECO layout, the mask comparison, the clock wire comparison and the ECO netlist's equivalence; the changed paths on the ECO sign-off's parasitics |
| `make handoff-eco2`, `make handoff-arcs-eco2` | release 2.2's views in `build/eco/handoff` with the used spares marked and the changed-mask list, and its model arcs beside release 2.1's |
| `make eco-picture` | `doc/layout.png` of release 2.2 and `doc/layout_eco.png` |

A release is `make signoff`, then `signoff run signoff/abelia_gdc.toml
--release` and `signoff run signoff/abelia_gdc_eco2.toml --release`, then
`make handoff` and `make handoff-eco2`, on a clean clone of the release
commit.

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
| `checks/` | the project's own checks of what the sign-off command does not measure, the assertion proof's harness, release 1.2's abstract and the model arcs of releases 1.2, 2.0 and 2.1 as generated references |
| `eco/` | release 2.2's patches to the RTL and bench, the connection table, the base digest and the make includes of the ECO level |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
