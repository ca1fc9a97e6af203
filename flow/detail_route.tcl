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

# SCAN ENABLE IN SHIFT
# Shift holds scan_en at 1, so its tree is timed here with the case analysis lifted, on the routed wires at
# the slow corner: from the port budget at the mean scan clock arrival to the scan flops and clock gates.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/detail_route.spef
read_spef $results/detail_route.spef
set_mode shift
unset_case_analysis [get_ports scan_en]
report_checks -from [get_ports scan_en] -scenes shift_slow -path_delay max -fields {slew cap fanout} \
  > $results/scan_en_shift.rpt
set worst [lindex [find_timing_paths -from [get_ports scan_en] -scenes shift_slow -path_delay max] 0]
set worst_slew 0.0
foreach load [get_pins -of_objects [get_nets {scan_en scan_en_buffered scan_en_tree_*}] -filter "direction == input"] {
  set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
}
puts [format "SCAN scan_en in shift, slow: arrival %.3f ns at %s, slack %.3f ns, worst slew %.3f ns" \
      [get_property $worst arrival] [get_full_name [get_property $worst endpoint]] [get_property $worst slack] $worst_slew]
