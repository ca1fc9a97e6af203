set input $::env(FLOW_DIR)/scan_stitch.odb
source flow/load.tcl

# DESIGN REPAIR
# Slew, capacitance and the fanout limit of 8, which also builds the scan_en tree.
estimate_parasitics -placement
repair_design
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
