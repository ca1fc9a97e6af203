set input $::env(FLOW_DIR)/cts.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing
report_scene_slack

# SRAM CLOCK TWINS
# Global routing moves the leads of the SRAM clock pins by a few 10 ps against the placement estimate, so
# the twins are tuned again on the routed estimate.
report_twin_leads global
tune_twins {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_twin_leads global

# DESIGN AND TIMING REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
add_sram_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 50 -congestion_report_file $results/global_route_congestion.rpt
check_antennas

estimate_parasitics -global_routing
report_scene_slack
report_twin_leads repaired
report_design_area

write_db $results/global_route.odb
write_def $results/global_route.def
