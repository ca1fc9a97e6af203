set input $::env(FLOW_DIR)/cts.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTING
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
clock_net_rule tree
global_route -congestion_iterations 50 -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing
report_scene_slack
set block [ord::get_db_block]

# SHIFT CLOCK BALANCE
# In shift, scan_clk reaches each tree through its root mux, and the tree builder balances scan_clk only to
# the mux inputs. A tree whose registers' mean arrival is early by more than half a buffer against the
# latest tree gets buffers on its scan_clk branch, right at its mux, which delays that tree in shift only.
set tree_clocks [dict create]
foreach clock {core pix ring} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set tree_clocks [get_full_name $pin] $clock
  }
}
proc shift_tree_means {} {
  set arrivals [dict create]
  set_mode shift
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $::tree_clocks $name] || [string match *.u_macro/* $name]} continue
    dict lappend arrivals [dict get $::tree_clocks $name] [clock_arrival $pin]
  }
  set_mode func
  dict map {clock values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}
set means [shift_tree_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set balance_master [[ord::get_db] findMaster $scan_balance_buffer]
global_route -start_incremental
dict for {clock mean} $means {
  set count [expr {int(round(($latest - $mean) / $scan_balance_delay))}]
  puts [format "SHIFT %s registers at %.3f ns, %.3f ns before the latest tree, buffers added %d" $clock $mean \
        [expr {$latest - $mean}] $count]
  set mux [$block findInst u_clock_reset.u_${clock}_mux.u_cell]
  set input [$mux findITerm A1]
  lassign [$mux getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $balance_master scan_balance_${clock}_$index]
    set net [odb::dbNet_create $block scan_balance_net_${clock}_$index]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input connect $net
    $buffer setLocation $x [expr {$y + $index * [$balance_master getHeight]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
dict for {clock mean} [shift_tree_means] {
  puts [format "SHIFT %s registers at %.3f ns after the balance" $clock $mean]
}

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
clock_net_rule tuned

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

# SRAM CLOCK TWINS, FINAL ROUTES
# The full routes after the repairs and diodes moved the long branch nets of far read ports, and with them
# their leads by up to 0.05 ns, so the twins are tuned once more on the final routes, in incremental rounds
# that keep every other route. New branch nets take the clock net rule before they are routed.
estimate_parasitics -global_routing
report_twin_leads repaired
tune_twins {global_route -start_incremental} {
  detailed_placement
  clock_net_rule tuned
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The moved twins shift hold at the SRAM inputs, which is repaired again in one more incremental round.
global_route -start_incremental
add_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_antennas

estimate_parasitics -global_routing
report_scene_slack
report_twin_leads final
check_read_leads final
check_twin_wires final
clock_net_rule final
report_design_area

write_db $results/global_route.odb
write_def $results/global_route.def
