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

Release 1.1 takes back the area and workload power that release 1.0 spent
on enable multiplexers and repair chains: register banks are clocked through
leaf gates, the reset nets are placed buffer trees, and the function is
unchanged. Figures from run closing-2: `make signoff` on a clean clone of
commit dbeb6e1, the release commit (record `runs/closing-2.rst`), unless the
row names another run. Release 1.0's figures are from closing-1 (commit
3f6a877). The layout is the one in the picture above.

| Target | Limit | 1.0 (closing-1) | 1.1 (closing-2) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS and every project check | SIGNOFF PASS, every check passed | SIGNOFF PASS, 30 checks passed; every check in `checks/` passed |
| Core clock | 117.5 MHz (8.51 ns) | setup slack 0.994 ns | setup slack 0.811 ns at func slow |
| Setup and hold, func and shift, slow and fast, 5% OCV | met | worst hold 0.055 ns | worst hold 0.056 ns (func and shift fast) |
| Insertion delay per domain, SRAM clock pins included | at most 3.0 ns | core 2.14, pix 1.84, ring 1.58, scan 2.22 ns | core 2.34, pix 2.04, ring 1.73, scan 2.55 ns (slow) |
| Skew per domain, SRAM clock pins included | at most 0.6 ns | core 0.32, pix 0.56, ring 0.06, scan 0.56 ns | core 0.41, pix 0.43, ring 0.09, scan 0.54 ns (slow) |
| Clock slew at SRAM clock pins, slow | at most 0.2 ns | 0.056 ns | 0.057 ns |
| Hold buffers | at most 8% of cell area | 1.59% (958) | 2.21% (1,428) |
| Synthesized cells | at most 35,000 (goal of 1.1) | 39,900 | 31,505 |
| Standard cells as placed and routed | at most 42,000 (1.1); about 33,000 planned | 47,087 | 39,463 |
| Workload power in standard cells, typical (project check) | at most 35.0 mW (1.1) | 41.17 mW | 23.05 mW |
| Workload power, sign-off's own figure (macros included) | reported | 31.15 mW | 17.80 mW |
| Idle standard-cell power against the workload | at most 12% | 6.01% | 7.64% |
| Core reset tree, latest arrival after the synchronizer, func slow | at most 2.5 ns (1.1) | about 6.0 ns, recovery slack 1.51 ns | 1.61 ns, recovery slack 5.75 ns |
| Static IR drop per rail | at most 3% | 0.07% | 0.04% |
| Fill rate per lane, display running | at least 0.9 | 1.000 | 1.000 |
| Copy and blend rate per lane (no bound) | | 1.452 and 1.323 | 1.452 and 1.323 |
| Fetch cycles per panel line | under 3,084 with compose | 1,046 mean, 1,064 worst | 1,046 mean, 1,064 worst |
| Outline, fixed at RTL freeze | die area at most 4,372,000 um2 | 4,371,920 um2, routed 54.8% | 4,371,920 um2, routed 54.2% |
| DRC and LVS | clean | clean | clean (no DRC marker; LVS 10 of 10) |
| Coverage | 90% lines and branches | 99.7% and 99.1% | 99.7% and 98.3% |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| Equivalence of the placed netlist, unit by unit | proved | every part | every part, 16 s in the landing checks (record equiv-3, rehearsal ci-2) |
| Landing checks | about 20 minutes | 6 minutes | 4 minutes (216 s) (record ci-2) |

The 1.0 core reset arrival is the reading of the released layout that
release 1.1 started from; record reset-1 measured 5.14 ns on the layout just
before the release and 6.14 ns on the first 1.1 layout.

## Status

Release 1.1 is **signed off**: run closing-2 gave SIGNOFF PASS at
`abelia_gdc`, with its three goals, and every project check passed.
`signoff/pending` is empty. Release 1.1 is commit dbeb6e1, tagged `v1.1`,
and release 1.0 is commit 3f6a877, tagged `v1.0`
(records `runs/closing-2.rst`, `runs/release-2.rst`, `runs/closing-1.rst`
and `runs/release-1.rst`). Later commits change only documents and run
records.

Release 1.0 is rebuilt from its own commit: `git checkout 3f6a877`, then
`make signoff` and the release steps below. Its flow, constraints and RTL
are all in that commit, and `make gds` there gave 47,087 routed cells again
on 2026-12-26.

RTL freeze was commit 7389c53. The RTL changed after it for the reset
faults of review case C5 and the status snapshot (commits 8e86cd6, 648a55a
and d20cf60) and, in release 1.1, for register-bank clock gating: the scan
bypass left the reset synchronizers for the scan insertion (ea63c3b), and
leaf gates were written into the RTL for the banks whose enable synthesis
refused (merge b1b1abd, less 62398d8). Each commit names its reason.

What stays open or unchecked:

- The equivalence proof covers the functional mode (scan_en and scan_mode
  held at 0) with glitches and clock crossings unchecked, and each unit is
  proved with its resets held for four clock ticks, which nothing checks in
  the assembled design. The pixel processor is proved with the RTL's
  unknown values taken as don't-care: its span queue reads past its end in
  the RTL, and 29 multiplexer defaults are unknown too, and nothing proves
  these values unused (record equiv-3).
- The routed netlist is compared with the synthesized one by sign-off's
  equiv check, which proves every compare point. The synthesized netlist is
  compared with the RTL by its rtl check, which is not a full proof: at
  closing-2, 178 of 24,827 of its compare points (biased bits of the
  compositor's second blend lane, u_compositor.g_blend[1]) rest on 64
  random runs of 20,000 cycles and not on a proof.
- The testbench was held as released for this revision, so no test was
  added. Eight mutants survive: three of all modules (a buffer word
  rewritten with the value it holds, the pending bit's arming snapshot, a
  line snapshot sent during a pix reset) and five of control logic (the
  command decoder's second-word test, the chunk FIFO's clear, two registers
  without a reset, a landing FIFO's layer test). Both bars are met.
- 327 enable bits keep their multiplexers: banks whose bits load in sets of
  fewer than 8 under one condition, and the command fetcher's list head and
  reserve (39 bits), whose RTL gate raced in the mutant runs' simulation
  (plan, sections Clock gating and Size as built).
- Nine core SRAM clock pins arrive up to 0.169 ns after the register mean
  at slow, where the plan aims at 0.1 ns ahead (record clock-2). Scan skew
  at slow is 0.54 ns against the 0.6 ns limit.
- Repair no longer buffers nets against crosstalk, which no limit asks for,
  and no check of this project looks at noise.
- The kit's fast SRAM view is at -55 C against the cells' -40 C, so the
  SRAM figures at the fast corner are estimates. Hold at the SRAM pins is
  repaired with 0.1 ns of margin for that reason.
- The hand-off timing models give clock-to-output arcs without the block's
  5% derate, and the resets' bound of one core period as plain setup arcs
  (`doc/integration.rst`).
- The block is 20% above the planned 33,000 cells as placed. The plan says
  why, unit by unit.
- The locked planned size (`cells = 66000`) is twice the specification's
  33,000 cells. The configuration tightens the size ratio to 0.75, so that
  synthesis is held to 1.5 times 33,000, and adds the release's own goal of
  35,000 synthesized cells.
- Placed utilization is below the starting 53% (52.3% at placement),
  because release 1.1 recovered cells inside the outline frozen at RTL
  freeze. The floorplan check holds the outline and the repair room.

## Building and signing off

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in two halves side by side: lock, design, bench, mutants and coverage by the sign-off command; and the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL unit by unit, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock tree, routing, ECO, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | everything `make gds` does, the whole sign-off command on the result, then the project's own checks in `checks/` |
| `make handoff` | GDS, LEF, a timing model for each mode and corner, netlist, SPEF and both modes' constraints in `build/handoff/`, then `make check-handoff`, which reads every view back |
| `make handoff-eco` | release 1.2's views from the ECO's routed database in `build/eco/layout/` into `build/eco/handoff/`, the same read-back checks, and a comparison of its LEF with release 1.1's from `make handoff` |
| `make equiv` | the equivalence of a netlist with the RTL, unit by unit |
| `make eco-gds` | release 1.2's ECO: the PANEL_CTRL patch on release 1.1's routed database, checked against `eco/start.digest` first, written to `build/eco/layout/` under the base flow's names (record eco-2) |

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
