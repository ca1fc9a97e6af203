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

## Status

The design is **not signed off**. The last whole run of the sign-off command
(run signoff-full2, layout built from commit 7389c53) ends SIGNOFF OPEN:
every check passes but one, which stands in `signoff/pending`:

- mutants over all modules: the testbench catches 25 of 30 against a bar
  of 26. The five survivors change AXI write data under a zero strobe, an
  output-buffer word rewritten with its own value, and three crossings'
  timing by one cycle, none of which the interface specification defines
  or a zero-delay simulation shows. The control-logic bar passes (15 of 20).

The project's own checks pass on that layout (clock trees, hold buffers,
idle power, TopMetal2, scan shift through every chain, unknown outputs after
reset). The equivalence proof of the placed netlist against the RTL, which
CI runs, ends undecided and is listed in `signoff/pending`. The sign-off
command's own `equiv` and `rtl` checks of the routed netlist pass.

RTL freeze: commit 7389c53. Later RTL changes need a reason from a report,
a review finding or a failing test.

Known weaknesses that no test shows, found by reading the RTL:

- In the line handshakes between core and pix, the registers that feed the
  fill and release toggles are cleared asynchronously, so a reset of the
  sending domain can meet a toggle's capture window (review case C5 in
  `doc/design_review.rst`). The ring senders are cleared synchronously.
- A status snapshot taken as core_rst_n asserts can carry a mix of old and
  cleared list head bits to the ring until the next snapshot replaces it.
  The same holds for the line counter at a pix reset.
- The kit's fast SRAM view is at -55 C against the cells' -40 C, so the
  SRAM figures at the fast corner are estimates. Hold at the SRAM pins is
  repaired with 0.1 ns of margin for that reason.

The locked planned size (`cells = 66000`) is twice the specification's
33,000 cells. The configuration tightens the size ratio to 0.75, so that
synthesis is held to 1.5 times 33,000.

## Targets and results

Figures from run signoff-full2 and `make checks` on the same layout (RTL
at commit 7389c53), unless the row says otherwise.

| Target | Limit | Measured |
|---|---|---|
| Core clock | 117.5 MHz (8.51 ns) | met: setup slack 1.036 ns at func slow |
| Setup and hold, func and shift, slow and fast, 5% OCV | met | met: worst setup 1.036 ns (func slow), worst hold 0.048 ns (func and shift fast) |
| Insertion delay per domain, SRAM clock pins included | at most 3.0 ns | core 2.17, pix 1.71, ring 1.64, scan 2.43 ns (slow) |
| Skew per domain, SRAM clock pins included | at most 0.6 ns | core 0.25, pix 0.34, ring 0.04, scan 0.41 ns (slow) |
| Clock slew at SRAM clock pins, slow | at most 0.2 ns | 0.06 ns |
| Hold buffers | at most 8% of cell area | 1.54% (950 buffers) |
| Idle standard-cell power against the workload | at most 12% | 6.12% (2.52 of 41.20 mW, typical) |
| Static IR drop per rail | at most 3% | 0.06% |
| Fill rate per lane, display running | at least 0.9 | 1.000 (LANES = 1) |
| Copy and blend rate per lane (no bound) | | 1.452 and 1.323; blended copy unthrottled 1.99 pixels a cycle |
| Fetch cycles per panel line | under 3,084 with compose | 1,046 mean, 1,064 worst |
| Standard cells as placed | about 33,000 | 49,567 placed, 40,113 synthesized (see below) |
| Outline | aspect 1.25, 53% start | die 2,331.84 x 1,874.88 um, core 2,311.68 x 1,852.20 um, routed 55.0% |
| DRC and LVS | clean | clean (kit deck with extra rules; LVS 10 of 10) |
| Coverage | 90% lines and branches | 99.7% and 99.0% |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open), 15 of 20 |

The block is about 21% above the planned 33,000 cells at synthesis and
50% above it as placed, once scan, port buffers, repair and the clock trees
are in. The blended copy's second blend lane and its two drawing streams
(review finding R1) cost about 1,700 of those cells.

## Running it

The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, mutants and coverage by the sign-off command, the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator |
| `make gds` | synthesis, floorplan, scan, grid, placement, clock tree, routing, fill and the GDS, one stage a script in `flow/`, each redone when the content of its inputs changes |
| `make signoff` | the whole sign-off command on the GDS, then the project's own checks in `checks/` |
| `make handoff` | GDS, LEF, a timing model for each corner, netlist, SPEF and both modes' constraints in `build/handoff/` |

`build/` may be a link to a larger disk. The flow needs the IHP SG13G2 kit
in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`, OpenROAD, KLayout,
Yosys, Verilator, and the `signoff` command, which is the project's
sign-off and is not part of this repository. Synthesis, placement and
routing, the four-state simulator and the equivalence checker are the tools
named in `tools/README.rst`, which also says which tool runs each step.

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
