# Abelia-GDC

Abelia-GDC is the 2D graphics and display controller of a TFT display chip,
implemented from RTL to GDS in IHP SG13G2 at 117.5 MHz. It reads display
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

Release 1.2 adds the PANEL_CTRL register, which sets the active levels of
the panel's sync and enable outputs, and the ID 0x47440002. It is an ECO on
release 1.1's routed database: the released RTL, bench, flow and layout
stay as they are, the RTL and bench changes are patches in `eco/` applied
to copies, and `flow/eco1.tcl` applies a hand-derived gate-level patch to
the routed layout (plan, section Release 1.2 ECO). The layout in the
picture above is release 1.2's.

Figures of 1.2 are from run closing-3: `make signoff` on a clean clone of
commit 69accde, the release commit, which signs off release 1.1's layout
(`abelia_gdc`) and the ECO on it (`abelia_gdc-eco1`), each with every
project check (record `runs/closing-3.rst`), unless the row names another
run. Release 1.1's figures are from closing-2 (commit dbeb6e1).

| Target | Limit | 1.1 (closing-2) | 1.2 (closing-3) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS, 30 checks passed; every check in `checks/` passed | SIGNOFF PASS at `abelia_gdc-eco1`, 30 checks passed, and at `abelia_gdc`; every check in `checks/` passed on both |
| ECO cells added | at most 200 | | 41 (12 registers, 24 logic cells, 3 ties, 2 scan-enable buffers) |
| ECO cells removed | at most 20 | | 0 |
| ECO nets rerouted | at most 500 | | 116 |
| ECO cells resized and moved | reported | | 0 and 0 |
| Core clock | 117.5 MHz (8.51 ns) | setup slack 0.811 ns at func slow | setup slack 0.811 ns at func slow |
| Setup and hold, func and shift, slow and fast, 5% OCV | met | worst hold 0.056 ns (func and shift fast) | worst hold 0.056 ns (func and shift fast) |
| Insertion delay per domain, SRAM clock pins included | at most 3.0 ns | core 2.34, pix 2.04, ring 1.73, scan 2.55 ns (slow) | core 2.34, pix 2.04, ring 1.74, scan 2.56 ns (slow) |
| Skew per domain, SRAM clock pins included | at most 0.6 ns | core 0.41, pix 0.43, ring 0.09, scan 0.54 ns (slow) | core 0.41, pix 0.43, ring 0.09, scan 0.54 ns (slow) |
| Clock slew at SRAM clock pins, slow | at most 0.2 ns | 0.057 ns | 0.057 ns |
| Hold buffers | at most 8% of cell area | 2.21% (1,428) | 2.21% (1,428) |
| Synthesized cells | at most 35,000 (goal of 1.1) | 31,505 | 31,589 (the patched copy) |
| Standard cells as placed and routed | about 33,000 planned | 39,463 | 39,504 |
| Workload power in standard cells, typical (project check) | reported | 23.05 mW | 23.06 mW |
| Workload power, sign-off's own figure (macros included) | reported | 17.80 mW | 17.81 mW |
| Idle standard-cell power against the workload | at most 12% | 7.64% | 7.65% |
| Core reset tree, latest arrival after the synchronizer, func slow | at most 2.5 ns (1.1) | 1.61 ns | 1.61 ns |
| Static IR drop per rail | at most 3% | 0.04% | 0.04% |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| Copy and blend rate per lane (no bound) | | 1.452 and 1.323 | 1.452 and 1.323 |
| Fetch cycles per panel line | under 3,084 with compose | 1,046 mean, 1,064 worst | 1,046 mean, 1,064 worst |
| Outline, fixed at RTL freeze | die area at most 4,372,000 um2 | 4,371,920 um2, routed 54.2% | 4,371,920 um2, routed 54.2% |
| DRC and LVS | clean | clean | clean |
| Coverage | 90% lines and branches | 99.7% and 98.3% | 99.7% and 98.3% (patched copy) |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 28 of 30, 15 of 20 (patched copy) |
| Equivalence | proved | placed netlist unit by unit (equiv-3) | ECO's routed netlist against the patched copy's synthesis, by sign-off's equiv |
| Landing checks | about 20 minutes | 216 s (ci-2) | 255 s (ci-3) |

## Status

Release 1.2 is **signed off**: run closing-3 gave SIGNOFF PASS at
`abelia_gdc-eco1` and at `abelia_gdc`, and every project check passed on
both layouts. `signoff/pending` is empty. The sign-off with the release
option passed at both levels on the same build (record
`runs/release-3.rst`).

| Release | Commit | Record | How to rebuild |
|---|---|---|---|
| 1.2 | 69accde | closing-3, release-3 | `make signoff` (builds 1.1's layout, then the ECO on it) |
| 1.1 | dbeb6e1 | closing-2, release-2 | `git checkout dbeb6e1`, then `make signoff`; at later commits `make gds` gives the same layout, which the ECO checks by `eco/start.digest` |
| 1.0 | 3f6a877 | closing-1, release-1 | `git checkout 3f6a877`, then `make signoff` (47,087 routed cells) |

A clone holds no tags. To tag the releases locally, use
`git tag v1.0 3f6a877`, `git tag v1.1 dbeb6e1` and `git tag v1.2 69accde`.
Commits after 69accde change only documents and run records.

`rtl/` holds the RTL of release 1.1, which is locked. Release 1.2's RTL is
`rtl/` with `eco/rtl.patch` and `eco/assertions.patch` applied, and its
bench is `tb/` and `model/` with `eco/tb.patch` applied. `make
eco-sources` writes both copies and their design description to
`build/eco/src/`. RTL freeze was commit 7389c53, and each later RTL change
names its reason in its commit.

What stays open or unchecked:

- Equivalence covers the functional mode (scan_en and scan_mode held at 0)
  with glitches and clock crossings unchecked. The unit proofs of the
  placed netlist hold the resets for four clock ticks, which nothing checks
  in the assembled design. The pixel processor's unit proof takes the RTL's
  30 unknown values as don't-care; release 1.2 shows them unused by a SAT
  check of the reference and by assertions in the patched copy, proved by
  `make eco-hold-proof` and held by the bench (record equiv-3).
- Sign-off's rtl check is not a full proof: 180 of 24,863 compare points of
  the patched copy (biased bits of the compositor's second blend lane)
  rest on random runs.
- Seven mutants of the closing-2 draw survive in both benches, each with
  the reason why no port that the interface note defines can change (record
  bench-eco1). Mutant 12 got a test, which runs the core clock at 4 MHz,
  far below its specified 117.5 MHz, because the mutant shows only with a
  core cycle longer than about three ring cycles.
- 327 enable bits keep their multiplexers (plan, sections Clock gating and
  Size as built).
- Nine core SRAM clock pins arrive up to 0.169 ns after the register mean
  at slow, where the plan aims at 0.1 ns ahead (record clock-2). Scan skew
  at slow is 0.54 ns against the 0.6 ns limit.
- In the ECO, no pix reset leaf net near four of the new flops had room, so
  they hang on the pix reset tree's root net, and the two new scan-enable
  buffers take their input from tree nets 337 um and 557 um away (record
  eco-2). Every check passes with them. The router also rerouted nets
  beside the touched ones (116 in sign-off's count against the stage's 91).
  The setup of `ring_in_valid` in the timing model grew from 1.459 to 1.610
  ns at slow, inside its budget, and was not traced to a net (record
  handoff-5).
- Repair no longer buffers nets against crosstalk, which no limit asks for,
  and no check of this project looks at noise.
- The kit's fast SRAM view is at -55 C against the cells' -40 C, so the
  SRAM figures at the fast corner are estimates. Hold at the SRAM pins is
  repaired with 0.1 ns of margin for that reason.
- The hand-off timing models give clock-to-output arcs without the block's
  5% derate, and the resets' bound of one core period as plain setup arcs
  (`doc/integration.rst`). The hand-off netlist read-back allows 10 ps of
  setup difference on paths launched at an SRAM's read data, where the two
  timers give DOUT another slew, and 1.5 ps elsewhere.
- The block is 20% above the planned 33,000 cells as placed. The plan says
  why, unit by unit.
- The locked planned size (`cells = 66000`) is twice the specification's
  33,000 cells. Both configurations tighten the size ratio to 0.75, so that
  synthesis is held to 1.5 times 33,000.
- Placed utilization is below the starting 53% (52.3% at placement),
  because release 1.1 recovered cells inside the outline frozen at RTL
  freeze. The floorplan check holds the outline and the repair room.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in three parts side by side: lock, design, bench, mutants and coverage by the sign-off command, for release 1.1 and for release 1.2's patched copies, with the proof of the 1.2 assertions; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench`, `make eco-bench` | every testbench run in Verilator, on the released RTL and on the patched copies |
| `make gds` | release 1.1's layout: synthesis, floorplan, scan, grid, placement, clock tree, routing, repair, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make eco-sources`, `make eco-synth` | the patched copies of release 1.2 in `build/eco/src/`, and their synthesis, which the ECO's sign-off compares the ECO layout with |
| `make eco-gds` | release 1.2's ECO: the PANEL_CTRL patch on release 1.1's routed database, checked against `eco/start.digest` first, written to `build/eco/layout/` under the base flow's names (record eco-2) |
| `make signoff` | everything above, then for `abelia_gdc` (release 1.1's layout) and then `abelia_gdc-eco1` (release 1.2) the whole sign-off command and the project's own checks in `checks/` |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF and both modes' constraints of release 1.1 in `build/handoff/`, then `make check-handoff`, which reads every view back |
| `make handoff-eco` | release 1.2's views from the ECO's database into `build/eco/handoff/`, the same read-back checks, and a comparison of its LEF with release 1.1's from `make handoff` |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make eco-hold-proof` | the k-induction proof of the assertions in release 1.2's pixel processor copy |

A release is `make signoff`, then `signoff run signoff/abelia_gdc_eco1.toml
--release` and `signoff run signoff/abelia_gdc.toml --release`, then `make
handoff` and `make handoff-eco`, on a clean clone of the release commit.

`build/` may be a link to a larger disk. The flow needs the IHP SG13G2 kit
in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`, OpenROAD, OpenSTA,
KLayout, Yosys with SBY and z3, Verilator, Python 3, patch, and the `signoff` command, which is
the project's sign-off and is not part of this repository. Synthesis,
placement and routing, the four-state simulator and the equivalence
checker are the tools named in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog design of release 1.1, one module a file |
| `eco/` | release 1.2's RTL, assertion and bench patches, the start digest and the ECO's make include |
| `model/` | the reference model of drawing and composition |
| `tb/`, `tests/` | the self-checking testbench and its make include |
| `constraints/` | the constraints of the func and shift modes |
| `flow/` | the layout scripts and settings, by stage |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
