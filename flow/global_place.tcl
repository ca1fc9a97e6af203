set input $::env(FLOW_DIR)/tie_cells.odb
source flow/load.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/global_place.odb
write_def $results/global_place.def
