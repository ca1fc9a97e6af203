include = "signoff/abelia_gdc.limits.toml"
name = "abelia_gdc-eco1"
design = "$eco/src/design.json"

# The locked planned size is 66,000 cells, twice the specification's 33,000. This
# ratio holds the synthesized netlist to 1.5 times the specification's figure.
[limits]
size_ratio = 0.75

[vars]
flow = "build/flow"               # release 1.1's flow build folder, as make's FLOW_DIR
eco = "build/eco"                 # the ECO's build folder, as make's ECO_DIR

[files]
synth = "$eco/synth/synth.v"
def = "$eco/layout/fill.def"
gds = "$eco/layout/abelia_gdc.gds"

# RELEASE 1.2 ECO
# Everything that the chip owner has placed around the block stays as released in 1.1.
[frozen]
start = "$flow/fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_display.u_timing.panel_levels[0]$_DFFE_PN0P_",
  "u_display.u_timing.panel_levels[1]$_DFFE_PN0P_",
  "u_display.u_timing.panel_levels[2]$_DFFE_PN0P_",
  "u_registers.u_shadow.timing_shadow[84]$_SDFFE_PP0P_",
  "u_registers.u_shadow.timing_shadow[85]$_SDFFE_PP0P_",
  "u_registers.u_shadow.timing_shadow[86]$_SDFFE_PP0P_",
  "u_registers.u_timing.timing_hold[84]$_DFFE_PN0P_",
  "u_registers.u_timing.timing_hold[85]$_DFFE_PN0P_",
  "u_registers.u_timing.timing_hold[86]$_DFFE_PN0P_",
  "u_registers.u_timing.timing_settings[84]$_DFFE_PN0P_",
  "u_registers.u_timing.timing_settings[85]$_DFFE_PN0P_",
  "u_registers.u_timing.timing_settings[86]$_DFFE_PN0P_",
]
reason = "the twelve PANEL_CTRL registers of release 1.2 are new sinks on leaf nets of the clock tree, whose cells, places and other sinks stay as released"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[mode]]
name = "func"
sdc = ["constraints/abelia_gdc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abelia_gdc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan, together with the scan-mode bypass of each reset synchronizer, and the chains are stitched after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_awburst", "axi_awsize", "axi_awid"]
reason = "every burst is INCR of 8-byte beats, and every write is a drawing write with ID 6, as the interface note's AXI4 master section states"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "axi_rresp"]
reason = "SLVERR and DECERR both stop the unit, so only bit 1 of a response is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pix_rst_n", "ring_rst_n"]
reason = "each raw reset is asserted asynchronously and released through a two-stage synchronizer in every clock that takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_display.u_handshake.release_toggle", "u_display.u_handshake.request_toggle", "u_display.u_sequencer.fill_toggle", "u_registers.u_commit.acknowledge", "u_registers.u_commit.request", "u_registers.u_core_events.acknowledge", "u_registers.u_core_events.request", "u_registers.u_line.acknowledge", "u_registers.u_line.request", "u_registers.u_pix_events.acknowledge", "u_registers.u_pix_events.request", "u_registers.u_status.acknowledge", "u_registers.u_status.request", "u_registers.u_timing.acknowledge", "u_registers.u_timing.request", "u_registers.u_timing.standby_sent"]
reason = "request and acknowledge toggles of the handshakes, and the standby level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_commit.list_hold", "u_registers.u_commit.layer_hold"]
reason = "settings held in ring from the request toggle until its acknowledge, taken in core when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_timing.timing_hold"]
reason = "display timing held in ring until acknowledged, taken in pix when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_status.hold", "u_registers.u_line.hold"]
reason = "status and line snapshots held in the sending domain until acknowledged, taken in ring when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_display.u_handshake.request_frame", "u_display.u_handshake.request_line"]
reason = "line number and frame mark held in pix with the request toggle, taken in core when the synchronized toggle changes"

# RTL COMPARISON
[[retimed]]
registers = ["u_pixel.u_scout.position"]
reason = "bit 16 of the line's minor position reaches the step decision only through its own sum, where it cancels, so synthesis drops it with the unread top bits"
