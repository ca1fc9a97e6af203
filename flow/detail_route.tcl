set input $::env(FLOW_DIR)/decap.odb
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

# SCAN TREES
# Both scan ports are held by case analysis in each mode, so sign-off sees neither their paths nor their
# slews. scan_en is timed here in shift with the case analysis lifted, on the routed wires at the slow
# corner, from the port budget at the mean scan clock arrival to the scan flops and clock gates. The worst
# slew of each tree is taken with both ports free.
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/detail_route.spef
read_spef $results/detail_route.spef
set_mode shift
unset_case_analysis [get_ports {scan_en scan_mode}]
report_checks -from [get_ports scan_en] -scenes shift_slow -path_delay max -fields {slew cap fanout} \
  > $results/scan_en_shift.rpt
set worst [lindex [find_timing_paths -from [get_ports scan_en] -scenes shift_slow -path_delay max] 0]
puts [format "SCAN scan_en in shift, slow: arrival %.3f ns at %s, slack %.3f ns" \
      [get_property $worst arrival] [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
foreach port {scan_en scan_mode} {
  set worst_slew 0.0
  set worst_pin {}
  set nets [get_nets -quiet "$port ${port}_buffered ${port}_net_* ${port}_inverted ${port}_inverted_net_*"]
  foreach load [get_pins -of_objects $nets -filter "direction == input"] {
    if {[get_property $load slew_max] > $worst_slew} {
      set worst_slew [get_property $load slew_max]
      set worst_pin [get_full_name $load]
    }
  }
  puts [format "SCAN %s tree, slow: worst slew %.3f ns at %s" $port $worst_slew $worst_pin]
}
