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

Figures from run closing-1: `make signoff` on a clean clone of commit
3f6a877, the release commit (record `runs/closing-1.rst`), unless the row
names another run. The layout is the one in the picture above.

| Target | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS, 30 checks passed; every check in `checks/` passed |
| Core clock | 117.5 MHz (8.51 ns) | met: setup slack 0.994 ns at func slow |
| Setup and hold, func and shift, slow and fast, 5% OCV | met | worst setup 0.994 ns (func slow), worst hold 0.055 ns (func and shift fast) |
| Insertion delay per domain, SRAM clock pins included | at most 3.0 ns | core 2.14, pix 1.84, ring 1.58, scan 2.22 ns (slow) |
| Skew per domain, SRAM clock pins included | at most 0.6 ns | core 0.32, pix 0.56, ring 0.06, scan 0.56 ns (slow) |
| Clock slew at SRAM clock pins, slow | at most 0.2 ns | 0.056 ns |
| Hold buffers | at most 8% of cell area | 1.59% (958 buffers) |
| Idle standard-cell power against the workload | at most 12% | 6.01% (2.47 of 41.17 mW, typical) |
| Static IR drop per rail | at most 3% | 0.07% |
| Fill rate per lane, display running | at least 0.9 | 1.000 (LANES = 1) |
| Copy and blend rate per lane (no bound) | | 1.452 and 1.323; blended copy unthrottled 1.99 pixels a cycle |
| Fetch cycles per panel line | under 3,084 with compose | 1,046 mean, 1,064 worst |
| Standard cells as placed | about 33,000 planned | 47,087 placed, 39,900 synthesized (`doc/plan.rst`, Size as built) |
| Outline, fixed at RTL freeze | die area at most 4,372,000 um2 | die 2,331.84 x 1,874.88 um (4,371,920 um2), core 2,311.68 x 1,852.20 um, routed 54.8% |
| DRC and LVS | clean | clean (kit deck with extra rules, density not checked; LVS 10 of 10) |
| Coverage | 90% lines and branches | 99.7% and 99.1% |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 |
| Equivalence of the placed netlist | proved | every unit and the top proved equal (`make equiv` in the landing checks at commit 5739287, records equiv-2 and ci-1) |
| Landing checks | about 20 minutes | 6 minutes (record ci-1, commit 5739287) |

## Status

The design is **signed off**: run closing-1 gave SIGNOFF PASS at
`abelia_gdc`, with the die-area goal, and every project check passed.
`signoff/pending` is empty. Release 1.0 is commit 3f6a877, tagged `v1.0`
(records `runs/closing-1.rst` and `runs/release-1.rst`).

RTL freeze was commit 7389c53. The RTL changed after it only for the reset
faults of review case C5 and the status snapshot (commits 8e86cd6, 648a55a
and d20cf60), each named in its commit message.

What stays open or unchecked:

- The equivalence proof covers the functional mode (scan_en and scan_mode
  held at 0) with glitches and clock crossings unchecked, and each unit is
  proved with its resets held for four clock ticks, which nothing checks in
  the assembled design. The routed netlist is compared with the synthesized
  one by sign-off's equiv check, which proved every compare point at
  closing-1. The synthesized netlist is compared with the RTL by its rtl
  check, which is not a full proof: at closing-1, 177 of its 24,827 compare
  points (biased bits of the compositor's second blend lane,
  u_compositor.g_blend[1]) rest on 64 random runs of 20,000 cycles and not
  on a proof.
- Three mutants survive the testbench. Each changes nothing that the
  interface specification defines (a buffer word rewritten with the value
  it holds, the pending bit's arming snapshot, a line snapshot sent during a
  pix reset), so they stay without a test.
- Repair no longer buffers nets against crosstalk, which no limit asks for,
  and no check of this project looks at noise.
- The kit's fast SRAM view is at -55 C against the cells' -40 C, so the
  SRAM figures at the fast corner are estimates. Hold at the SRAM pins is
  repaired with 0.1 ns of margin for that reason.
- The hand-off timing models give clock-to-output arcs without the block's
  5% derate, and the resets' bound of one core period as plain setup arcs
  (`doc/integration.rst`).
- The block is 43% above the planned 33,000 cells as placed. The plan says
  why, unit by unit.
- The locked planned size (`cells = 66000`) is twice the specification's
  33,000 cells. The configuration tightens the size ratio to 0.75, so that
  synthesis is held to 1.5 times 33,000.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in two halves side by side: lock, design, bench, mutants and coverage by the sign-off command; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | everything `make gds` does, the whole sign-off command on the result, then the project's own checks in `checks/` |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF and both modes' constraints in `build/handoff/`, then `make check-handoff`, which reads every view back |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |

A release is `make signoff`, then `signoff run signoff/abelia_gdc.toml
--release`, then `make handoff`, on a clean clone of the release commit.

`build/` may be a link to a larger disk. The flow needs the IHP SG13G2 kit
in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`, OpenROAD, OpenSTA,
KLayout, Yosys, Verilator, Python 3, and the `signoff` command, which is
the project's sign-off and is not part of this repository. Synthesis,
placement and routing, the four-state simulator and the equivalence
checker are the tools named in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog design, one module a file |
| `model/` | the reference model of drawing and composition |
| `tb/`, `tests/` | the self-checking testbench and its make include |
| `constraints/` | the constraints of the func and shift modes |
| `flow/` | the layout scripts and settings, by stage |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
