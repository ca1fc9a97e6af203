# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2. Release 2.0 is its 133 MHz speed
grade; releases 1.0 to 1.2 run the core at 117.5 MHz. It reads display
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

Release 2.0 runs the core clock at 133 MHz (7.52 ns) in release 1.2's
footprint, with release 1.2's function (PANEL_CTRL, ID 0x47440002) in the
RTL. Pix, ring, scan and every port budget in ns are unchanged. It is a new
layout of the whole block from the RTL (plan, section Speed grade 133 MHz),
and the picture above is its layout.

Figures of 2.0 are from run closing-4: `make signoff` on a clean clone of
commit 93f38c2, the release commit, which builds the layout, signs it off
and runs every project check (record `runs/closing-4.rst`), unless the row
names another run. Figures of 1.2 are from closing-3 (commit 69accde).

| Target | Limit | 1.2 (closing-3) | 2.0 (closing-4) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS at `abelia_gdc-eco1`, 31 checks passed, and at `abelia_gdc`, 30 passed; every check in `checks/` passed on both | SIGNOFF PASS, 30 checks passed; every check in `checks/` passed |
| Core clock | 117.5 MHz (8.51 ns) for 1.x, 133 MHz (7.52 ns) for 2.0 | setup slack 0.811 ns at func slow | setup slack 0.140 ns at func slow |
| Setup, func and shift, slow and fast, 5% OCV | met | worst 0.811 ns (func slow) | func slow 0.140, func fast 2.650, shift slow 24.445, shift fast 27.217 ns |
| Hold, func and shift, slow and fast, 5% OCV | met | worst 0.056 ns (func and shift fast) | func slow 0.242, func fast 0.050, shift slow 0.236, shift fast 0.050 ns |
| Insertion delay per domain, SRAM clock pins included, slow | at most 3.0 ns | core 2.34, pix 2.04, ring 1.74, scan 2.56 ns | core 2.44, pix 2.06, ring 1.70, scan 2.51 ns |
| Skew per domain, SRAM clock pins included, slow | at most 0.6 ns | core 0.41, pix 0.43, ring 0.09, scan 0.54 ns | core 0.39, pix 0.27, ring 0.10, scan 0.39 ns |
| Lead of each core read port's clock over its own DOUT capture flops, func slow | 0.2 to 0.3 ns (2.0) | not designed (up to 0.169 ns behind the register mean) | 0.227 to 0.270 ns; earliest flop 0.148 to 0.246 ns (at least 0.11) |
| Clock slew at the core read ports, func slow | at most 0.1 ns (2.0) | 0.057 ns (all SRAM pins) | 0.041 to 0.089 ns |
| Worst SRAM read setup, func slow | met | | +0.130 ns (`u_layer_buffer2`; the six ports 0.130 to 0.213 ns, timing run on the flow's parasitics of int-1) |
| Hold buffers | at most 8% of cell area | 2.21% (1,428) | 2.42% (1,643) |
| Synthesized cells | at most 35,000 | 31,589 (the patched copy) | 32,192 |
| Standard cells as placed | at most 43,450 (2.0) | 39,504 | 40,525 |
| Standard-cell area | at most 895,800 um2 (2.0) | 814,377 um2 | 834,096 um2 |
| Workload power in standard cells, typical (project check) | at most 30 mW (2.0) | 23.06 mW at 117.5 MHz | 26.32 mW |
| Workload power, sign-off's own figure (macros included) | reported | 17.81 mW | 19.18 mW |
| Idle standard-cell power against the workload | at most 12% | 7.65% | 7.08% |
| Core reset tree, latest arrival after the synchronizer, func slow | at most 2.5 ns | 1.61 ns | 1.45 ns |
| Reset recovery, core, func slow | met | 5.75 ns (1.1, closing-2) | 5.06 ns |
| Static IR drop per rail | at most 3% | 0.04% | 0.05% |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| Copy and blend rate per lane (no bound) | | 1.452 and 1.323 | 1.452 and 1.445 |
| Fetch cycles per panel line | under the line's core cycles with compose | 1,046 mean, 1,064 worst | 1,045 mean, 1,058 worst |
| Outline | die area at most 4,372,000 um2 | 4,371,920 um2, routed 54.2% | 4,371,920 um2, routed 54.7% |
| Footprint against release 1.2's abstract | equal (2.0) | | equal (346 pins, obstructions and size); antenna figures of 240 pins differ |
| DRC and LVS | clean | clean | clean |
| Coverage | 90% lines and branches | 99.7% and 98.3% (patched copy) | 99.7% and 98.3% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 (patched copy) | 28 of 30, 14 of 20 |
| Equivalence | proved | ECO's routed netlist against the patched copy's synthesis | placed netlist unit by unit in CI; sign-off's equiv and rtl checks |
| Landing checks | about 20 minutes | 255 s (ci-3) | 263 s (ci-4) |

## Status

Release 2.0 is **signed off**: run closing-4 gave SIGNOFF PASS at
`abelia_gdc` (30 checks passed, among them the recorded figures) and every
project check passed, on a clean clone of the release commit 93f38c2.
`signoff/pending` is empty. On the same clone the sign-off with the release
option passed (30 checks) and `make handoff` and `make handoff-arcs` exited
0 (record `runs/release-4.rst`). Commits after 93f38c2 change only
documents and run records.

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 2.0 (133 MHz) | 93f38c2 | closing-4, release-4 | `make signoff`, then `make handoff` |
| 1.2 (117.5 MHz) | 69accde | closing-3, release-3 | `git checkout 69accde`, then `make signoff` (builds 1.1's layout, then the ECO on it) and `make handoff-eco` |
| 1.1 | dbeb6e1 | closing-2, release-2 | `git checkout dbeb6e1`, then `make signoff` |
| 1.0 | 3f6a877 | closing-1, release-1 | `git checkout 3f6a877`, then `make signoff` (47,087 routed cells) |

A clone holds no tags. To tag the releases locally, use
`git tag v1.0 3f6a877`, `git tag v1.1 dbeb6e1`, `git tag v1.2 69accde` and
`git tag v2.0 93f38c2`. Release 1.2's ECO scripts and patches (`eco/`,
`flow/eco1.tcl`) are at its commit; release 2.0 has that change in `rtl/`.
RTL freeze for 2.0 was commit f5ae78b (plan, section Speed grade 133 MHz),
and each later RTL change names its reason in its commit.

What stays open or unchecked:

- The bench is held as locked for this release. Its COMMIT phase trial
  needs core and ring periods that are not in a small integer ratio: at
  7.52 and 40 ns (47:250) a COMMIT lands at 47 core phases and the trial's
  17 bins fill, but at exactly 7.5 ns (3:16) only three phases occur and
  the trial fails. A core period in a small ratio to 40 ns is therefore not
  covered by the bench, although the crossings do not depend on it
  (interface note, section Clocks).
- Mutants at 7.52 ns: 28 of 30 and 14 of 20 (bars 26 and 14). The control
  draw lost one catch against 1.2: survivor 102 (`rtl/memory_port.sv:187`,
  `read_source` inverted in `pair_pending[read_source]`, the logic of
  `draw_ready`) is caught at 8.51 ns and not at 7.52 ns. It is in RTL that
  2.0 did not change, so it is listed here rather than in
  `signoff/pending`, and its test waits until the bench is free again. The
  other survivors are those of 1.2 (record bench-eco1): the two of the full
  draw (`compositor.sv:210`, `snapshot_crossing.sv:31`) and 90, 92, 93, 94
  and 97 of the control draw. No survivor is in RTL that 2.0 changed.
- Mutant 12's test runs the core clock at 4 MHz. The interface note now
  states the frequencies at which the block is specified and that the
  crossings hold at any ratio, which that test exercises.
- The thinnest margins of the layout: hold 0.050 ns at func and shift fast,
  SRAM read setup at func slow 0.130 ns, and the read lead of
  `u_layer_buffer1` over its earliest capture flop 0.148 ns against the
  0.11 ns that the budget needs. The read port twins of `u_command_fifo`,
  `u_layer_buffer0` and `u_layer_buffer2` hang 900 to 1,100 um of wire on
  upper tree nets (record clock-4), and the clock slew at `u_layer_buffer2`
  is 0.089 ns against 0.1 ns.
- The write ports and pix read ports aim at their register mean, but the
  nearest feeds leave them up to 0.25 ns early; the clock check bounds them
  at 0.3 ns (review-2, V3).
- 1,065 of 3,873 timing-model arcs moved by more than 100 ps against 1.2
  (`make handoff-arcs` on the layout of run int-1, which closing-4 rebuilt
  unchanged); the integration notes trace each to clock latency or data
  path. The chip must read every model again.
- Equivalence covers the functional mode (scan_en and scan_mode held at 0)
  with glitches and clock crossings unchecked. The pixel processor's unit
  proof takes the RTL's 30 unknown values as don't-care; the assertions in
  the RTL, proved by `make assertion-proof`, show them unused. Sign-off's
  rtl check is not a full proof: 138 of 25,397 compare points (biased bits
  of the compositor's second blend lane) rest on random runs.
- 327 enable bits keep their multiplexers (plan, sections Clock gating and
  Size as built).
- Repair does not buffer nets against crosstalk, which no limit asks for,
  and no check of this project looks at noise.
- The kit's fast SRAM view is at -55 C against the cells' -40 C, so the
  SRAM figures at the fast corner are estimates. Hold at the SRAM pins is
  repaired with 0.1 ns of margin for that reason.
- The hand-off timing models give clock-to-output arcs without the block's
  5% derate, and the resets' bound of one core period as plain setup arcs
  (`doc/integration.rst`). The hand-off netlist read-back allows 10 ps of
  setup difference on paths launched at an SRAM's read data and 1.5 ps
  elsewhere.
- The block is about 23% above the planned 33,000 cells as placed. The plan
  says why, unit by unit.
- The locked planned size (`cells = 66000`) is twice the specification's
  33,000 cells, and the configuration tightens the size ratio to 0.75, so
  that synthesis is held to 1.5 times 33,000.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in three parts side by side: lock, design, bench, mutants and coverage by the sign-off command; the assertion proof of the pixel processor; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator |
| `make gds` | synthesis, floorplan with the pins of release 1.2's abstract, scan, grid, placement, clock tree with the read-port leads, routing, repair, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | everything above, then the whole sign-off command and the project's own checks in `checks/` (clock trees in four mode and corner sessions, hold buffers, idle and workload power, TopMetal2, scan shift through every chain, reset X, reset trees, footprint, cell count) |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF and both modes' constraints in `build/handoff/`, then `make check-handoff`, which reads every view back and compares the abstract's footprint with release 1.2's |
| `make handoff-arcs` | after `make handoff`, every model arc beside release 1.2's, with each move over 100 ps traced to its path |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make assertion-proof` | the k-induction proof of the pixel processor's assertions |
| `make picture` | `doc/layout.png` from the routed GDS |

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
| `checks/` | the project's own checks of what the sign-off command does not measure, the assertion proof's harness, and release 1.2's abstract and model arcs as generated references |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
