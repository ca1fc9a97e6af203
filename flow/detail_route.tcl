set input $::env(FLOW_DIR)/global_route.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTING
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/detail_route_drc.rpt -verbose 1
check_antennas -report_file $results/detail_route_antenna.rpt

write_db $results/detail_route.odb
write_def $results/detail_route.def
