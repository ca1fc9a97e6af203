# CLOCK
set scan_period 40.0

create_clock -name scan -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 1.0 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# MODE
# Scan mode: the root muxes pass scan_clk into all three trees and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes SCD and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# The tester drives and strobes every port on scan_clk, a quarter of the period from the mean arrival.
set scan_outside [at_mean_arrival scan]
set port_budget [expr {0.25 * $scan_period}]
set other_inputs [get_ports {core_clk pix_clk ring_clk core_rst_n pix_rst_n ring_rst_n scan_en scan_mode scan_in* ring_in_data* ring_in_valid}]
set_input_delay {*}$scan_outside -max $port_budget $axi_inputs
set_input_delay {*}$scan_outside -min 0.0 $axi_inputs
set_input_delay {*}$scan_outside -max $port_budget $other_inputs
set_input_delay {*}$scan_outside -min 0.0 $other_inputs
set_output_delay {*}$scan_outside -max $port_budget [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
