proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

# INPUTS
foreach name {FIGURE_CORNER FIGURE_SDC FIGURE_PORTS FIGURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FIGURE_CORNER)
set model [expr {[info exists ::env(FIGURE_MODEL)] ? $::env(FIGURE_MODEL) : ""}]
set required [list $::env(FIGURE_SDC) $::env(FIGURE_PORTS)]
if {$model eq ""} {
  foreach name {FIGURE_NETLIST FIGURE_SPEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
    lappend required $::env($name)
  }
} else {
  lappend required $model
}
foreach file $required {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# TOP PORTS
source checks/handoff/ports.tcl
if {[catch {read_netlist_ports $::env(FIGURE_PORTS)} ports]} {
  fail $ports
}
set names [lmap port $ports {lindex $port 3}]
set declarations [lmap port $ports {
  lassign $port direction msb lsb name
  format "  %s %s%s;" $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}] $name
}]

# LIBRARIES AND DESIGN
source flow/settings.tcl
set liberty(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend liberty(typical) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {![info exists liberty($corner)]} {
  fail "unknown corner $corner"
}
if {$model eq ""} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
  read_verilog $::env(FIGURE_NETLIST)
  link_design abelia_gdc
} else {
  # The model stands as the one instance of a top with the block's own ports.
  read_liberty $model
  set wrapper [file rootname $::env(FIGURE_OUT)].v
  set file [open $wrapper w]
  puts $file "module abelia_gdc_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  abelia_gdc block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design abelia_gdc_top
  if {[llength [get_cells block]] != 1 || [get_property [get_cells block] ref_name] ne "abelia_gdc"} {
    fail "$model: the model cell abelia_gdc is not linked"
  }
}

# PORT LIST
# Outputs that a tie cell drives and inputs that no cell reads are marked, since they have no arc.
set file [open [file rootname $::env(FIGURE_OUT)].ports w]
foreach bit [port_bits $ports] {
  lassign $bit direction name
  set mark ""
  if {$model eq "" && $direction eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} {
    set mark " unread"
  }
  if {$model eq "" && $direction eq "output"} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
      if {[string match "sg13g2_tie*" [get_property [get_cells -of_objects $driver] ref_name]]} {
        set mark " tied"
      }
    }
  }
  puts $file "$direction $name$mark"
}
close $file

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FIGURE_SDC)
set_propagated_clock [all_clocks]
if {$model eq ""} {
  read_spef $::env(FIGURE_SPEF)
}

# INPUT SLEW
# Zero unless FIGURE_INPUT_SLEW is given, then on the inputs of FIGURE_SLEW_PORTS, clock ports included,
# since the model's check tables are indexed by the clock pin's slew too.
set input_slew [expr {[info exists ::env(FIGURE_INPUT_SLEW)] ? $::env(FIGURE_INPUT_SLEW) : 0}]
if {$input_slew != 0} {
  if {![info exists ::env(FIGURE_SLEW_PORTS)]} {
    fail "FIGURE_SLEW_PORTS is not set"
  }
  set slew_ports [get_ports -quiet -filter "direction == input" $::env(FIGURE_SLEW_PORTS)]
  if {![llength $slew_ports]} {
    fail "no input matches $::env(FIGURE_SLEW_PORTS)"
  }
  set_input_transition $input_slew $slew_ports
  puts "HANDOFF INFO input slew $input_slew ns at [llength $slew_ports] inputs"
}

# PORT FIGURES
# Each clock in turn gets every data input and every output at zero delay, so that a path's slack gives
# the setup and hold times that an input needs at the block's pins and the clock-to-output times of an
# output, all counted from the edge at the clock pin.
set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
# The model carries no clock uncertainty, so the block is measured without it too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set out [open $::env(FIGURE_OUT) w]

# The timer gives one path a group, the checks of asynchronous pins in a group of their own, so the worst
# is taken over all that it returns.
proc least_slack {paths} {
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
proc arrivals {paths} {
  lmap path $paths {get_property [lindex [get_property $path points] end] arrival}
}

foreach name $clock_names {
  set clock [get_clocks $name]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port $data_inputs {
    set port_name [get_full_name $port]
    set setup [find_timing_paths -from $port -to $clock -path_delay max]
    if {[llength $setup]} {
      puts $out [format "%s %s setup %.4f" $name $port_name [expr {$period - [least_slack $setup]}]]
    }
    set hold [find_timing_paths -from $port -to $clock -path_delay min]
    if {[llength $hold]} {
      puts $out [format "%s %s hold %.4f" $name $port_name [expr {-[least_slack $hold]}]]
    }
  }
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set late [find_timing_paths -from $clock -to $port -path_delay max]
    if {[llength $late]} {
      puts $out [format "%s %s clock_to_output_late %.4f" $name $port_name [tcl::mathfunc::max {*}[arrivals $late]]]
    }
    set early [find_timing_paths -from $clock -to $port -path_delay min]
    if {[llength $early]} {
      puts $out [format "%s %s clock_to_output_early %.4f" $name $port_name [tcl::mathfunc::min {*}[arrivals $early]]]
    }
  }
}
close $out
puts "HANDOFF PASS figures of [llength $clock_names] clocks written to $::env(FIGURE_OUT)"
