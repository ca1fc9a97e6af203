# Reset rows of the ECO's connection table on the routed base, in a scratch session. Writes the patched
# netlist and the placement estimates of every net, one SPEF for each scene, so that the changed nets can
# be timed beside the routed wires of all others.
set input $::env(APPLY_ODB)
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# TABLE ROWS
set file [open $::env(APPLY_TABLE)]
set inside 0
set rows {}
foreach line [split [read $file] \n] {
  if {[string match "# SPARE FLOP RESETS*" $line]} {
    set inside 1
    continue
  }
  if {!$inside || [string trim $line] eq "" || [string match #* $line]} continue
  lappend rows [regexp -all -inline {\S+} $line]
}
close $file
if {![llength $rows]} {
  error "APPLY no reset rows in $::env(APPLY_TABLE)"
}

# CONNECTIONS
# Spare cells and tree nets are held against repair in the flow, so the hold is lifted on what the
# table touches, in this session only.
set changed {}
foreach row $rows {
  lassign $row instance kind group pin before after
  set name $instance/$pin
  set pin_object [get_pins -quiet $name]
  if {$pin_object eq ""} {
    error "APPLY no pin $name"
  }
  set now [get_nets -quiet -of_objects $pin_object]
  if {$now eq "NULL"} {
    set now ""
  }
  set now_name [expr {$now eq "" ? "-" : [get_full_name $now]}]
  if {$now_name ne $before} {
    error "APPLY $name is on $now_name, the table says $before"
  }
  unset_dont_touch [get_cells $instance]
  if {$now ne ""} {
    unset_dont_touch $now
    disconnect_pin $now_name $pin_object
    lappend changed $now_name
  }
  if {[get_nets -quiet $after] eq ""} {
    make_net $after
  }
  unset_dont_touch [get_nets $after]
  connect_pin $after $pin_object
  lappend changed $after
  puts "APPLY $name $before -> $after"
}

# OUTPUTS
set out $::env(APPLY_OUT)
file mkdir $out
write_verilog $out/fill.v
# Placement estimates by default. With APPLY_ESTIMATE=global the design is routed again globally, as
# the flow's global route stage does, and the estimates follow those routes.
if {[info exists ::env(APPLY_ESTIMATE)] && $::env(APPLY_ESTIMATE) eq "global"} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
} else {
  estimate_parasitics -placement -spef_file $out/estimate.spef
}
set file [open $out/changed_nets.txt w]
puts $file [join [lsort -unique $changed] \n]
close $file
puts "APPLY [llength $rows] rows, [llength [lsort -unique $changed]] nets changed"
