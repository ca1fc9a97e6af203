source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set liberty(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend liberty(typical) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

foreach lib $liberty($corner) {
  read_liberty $lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design abelia_gdc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_WORK)/driverless.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# HELD CLOCK CELLS
# Sign-off timing merges the arcs of an input held by case analysis into the slew at a cell's output, and
# the model writer's timer leaves them out. The select net of ring's root mux is slow (0.94 ns at slow),
# which put 11 ps more ring latency into sign-off than into the models of release 3.0. These
# outputs of the clock trees therefore go to the writer with the slews of sign-off timing. Data cells are
# left alone, since their slews follow the input ports.
set out [open $::env(SLEWS_OUT) w]
set count 0
foreach cell [get_cells *] {
  set held [lmap pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    set pin
  }]
  if {![llength $held]} continue
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {![sta::is_clock $output]} continue
    if {![llength [concat {*}[lmap pin $held {get_timing_edges -from $pin -to $output}]]]} continue
    set name [string map {[ \\[ ] \\]} [get_full_name $output]]
    foreach edge {rise fall} {
      foreach bound {min max} {
        puts $out [format "set_assigned_transition -%s -%s %.6f \[get_pins {%s}\]" $edge $bound \
          [get_property $output slew_${bound}_$edge] $name]
      }
    }
    incr count
  }
}
close $out
puts "HANDOFF INFO $count clock-tree outputs behind held inputs written to $::env(SLEWS_OUT)"
