kind = "block"
kit = "ihp-sg13g2"
cells = 66000                     # twice the planned 33,000 standard cells as placed

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 7.52                  # 133 MHz speed grade from release 2.0 (117.5 MHz up to release 1.2)
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pix"]
modes = ["func"]
period_ns = 19.531                # 51.2 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["ring"]
modes = ["func"]
period_ns = 40.0                  # 25 MHz
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan"]
modes = ["shift"]
period_ns = 40.0                  # 25 MHz
uncertainty_ns = [0.05, 1.0]

# CLOCK INPUTS
[[timing.port]]
name = ["core_clk", "pix_clk", "ring_clk", "scan_clk"]
driver = "sg13g2_buf_8"

# PANEL LOAD
[[timing.port]]
name = ["lcd_*"]
load_ff = 50                      # pad input and route to the pad ring

# NORTH: AXI4 MASTER
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# SOUTH: PANEL
# The pad ring forwards pix from the oscillator pad, so the budget counts from the clock pin.
[[timing.port]]
name = ["lcd_*"]
modes = ["func"]
output_ns = [0.0, 9.0]
against = "pin"

# EAST: REGISTER RING
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# WEST: SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# RESETS AND ANY OTHER PORT
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_fill_rate_per_lane"
min = 0.9

# OUTLINE
# Fixed at RTL freeze: core 2,311.68 x 1,852.20 um at 53% utilization and aspect 1.25, die 2,331.84 x 1,874.88 um.
[[goal]]
figure = "die_area_um2"
max = 4372000
