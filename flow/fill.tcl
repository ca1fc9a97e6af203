set input $::env(FLOW_DIR)/eco.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# FILL
# Fill cells alone. Decap went in before detailed routing, since here its Metal1 would break the kit's
# spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/fill.odb
write_def $results/fill.def
write_verilog $results/fill.v

# ROUTED TIMING
# The flow's rules hold one nominal model, so the same parasitics serve every corner here. Sign-off
# extracts its own at minimum and maximum RC.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast typical} {
  write_spef $results/fill_$corner.spef
}
read_spef $results/fill_slow.spef
report_scene_slack
report_checks -path_delay max -group_path_count 5 -scenes func_slow > $results/fill_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_fast > $results/fill_hold.rpt
report_design_area
