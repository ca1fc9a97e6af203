# CLOCKS
set core_period 7.52
set pix_period 19.531
set ring_period 40.0

create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name pix -period $pix_period [get_ports pix_clk]
create_clock -name ring -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -setup 0.5 [get_clocks pix]
set_clock_uncertainty -setup 1.0 [get_clocks ring]
set_clock_uncertainty -hold 0.05 [get_clocks {core pix ring}]

# MODE
# Scan is off: the root muxes pass the functional clocks and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Shift is off: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk pix_clk ring_clk scan_clk}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $axi_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ring_in_data* ring_in_valid core_rst_n pix_rst_n ring_rst_n scan_en scan_mode scan_in*}]
set_load 0.020 $axi_outputs
set_load 0.020 [get_ports {ring_out_data* ring_out_valid scan_out*}]
set_load 0.050 [get_ports lcd_*]

source /opt/signoff/sdc.tcl

# CORE: AXI4 MASTER
set core_outside [at_mean_arrival core]
set_input_delay {*}$core_outside -max 3.4 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 3.8 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# PIX: PANEL
# The pad ring forwards pix from the oscillator pad, so the panel budget counts from the pix_clk pin and
# the pix insertion delay is spent inside the 9.0 ns.
set_output_delay -clock pix -max 9.0 [get_ports {lcd_data* lcd_hsync lcd_vsync lcd_de}]
set_output_delay -clock pix -min 0.0 [get_ports {lcd_data* lcd_hsync lcd_vsync lcd_de}]

# RING: REGISTER RING
set ring_outside [at_mean_arrival ring]
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# SCAN PORTS
# Chains 0 to 5 run in core, chain 6 in pix and chain 7 in ring, so each scan port takes the clock of its chain.
set pix_outside [at_mean_arrival pix]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_clk scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_clk scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$pix_outside -max [expr {0.25 * $pix_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$pix_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$pix_outside -max [expr {0.25 * $pix_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that
# it reaches. The port is bounded to one core period at the synchronizers' clear pins, and its hold is not
# checked because the synchronizers own the release.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n pix_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n ring_rst_n}]

# CROSSINGS
# The three clocks are asynchronous. Every crossing path is bounded to one core period, so that a
# synchronized request never overtakes its data, and its hold is not checked.

# Ring to core: shadow settings and the list tail, taken on a synchronized commit toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring] -to [get_clocks core]
set_false_path -hold -from [get_clocks ring] -to [get_clocks core]

# Ring to pix: display timing and layer enables, applied at frame start behind a synchronized toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring] -to [get_clocks pix]
set_false_path -hold -from [get_clocks ring] -to [get_clocks pix]

# Core to ring: status snapshots behind a synchronized toggle, and flag events as toggles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core] -to [get_clocks ring]
set_false_path -hold -from [get_clocks core] -to [get_clocks ring]

# Core to pix: the output-buffer filled toggle, into a synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core] -to [get_clocks pix]
set_false_path -hold -from [get_clocks core] -to [get_clocks pix]

# Pix to core: line requests with their line number, frame start and buffer release, behind synchronized toggles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pix] -to [get_clocks core]
set_false_path -hold -from [get_clocks pix] -to [get_clocks core]

# Pix to ring: line counter and vertical sync status, behind a synchronized toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pix] -to [get_clocks ring]
set_false_path -hold -from [get_clocks pix] -to [get_clocks ring]
