set input $::env(FLOW_DIR)/scan_stitch.odb
source flow/load.tcl

# PORT BUFFERS
# Every port gets a buffer of its own between it and the logic. buffer_ports leaves out the ports under case
# analysis, so scan_en and scan_mode get theirs one by one, ahead of the scan_en tree.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# DESIGN REPAIR
# Slew, capacitance and the fanout limit of 8, which also builds the scan_en tree. The margins cover the
# extracted wires at maximum RC.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_scene_slack
report_checks -path_delay max -group_path_count 5 -scenes func_slow > $results/detail_place_setup.rpt
report_design_area

write_db $results/detail_place.odb
write_def $results/detail_place.def
write_verilog $results/detail_place.v
