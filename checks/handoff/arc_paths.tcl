proc fail {message} {
  puts "ARCS FAIL $message"
  exit 1
}

# INPUTS
foreach name {ARC_NETLIST ARC_SPEF ARC_SDC ARC_CORNER ARC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ARC_NETLIST ARC_SPEF ARC_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name) ($name)"
  }
}
set corner $::env(ARC_CORNER)

# LIBRARIES AND DESIGN
source flow/settings.tcl
set liberty(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend liberty(typical) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {![info exists liberty($corner)]} {
  fail "unknown corner $corner"
}
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design abelia_gdc

# CONSTRAINTS
# The hand-off constraints less the port driving cells, port delays and the resets' latency-free bound,
# as the models were measured. Commands of the written file run over several lines, so whole commands
# are filtered.
set source [open $::env(ARC_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {[regexp {^set_(driving_cell|input_delay|output_delay)\s} $words]} continue
  if {[regexp {^set_max_delay\s.*-from\s+\[(list\s+\[)?get_ports} $words]} continue
  lappend kept $words
}
if {[string trim $command] ne ""} {
  fail "$::env(ARC_SDC): incomplete command at the end: [string range $command 0 80]"
}
set measure [file rootname $::env(ARC_OUT)].sdc
set file [open $measure w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
# The reader's messages are caught to find names that match nothing, and so is its error, which comes back
# as the result.
set result [with_output_to_variable messages [list read_sdc $measure]]
if {$result ne ""} {
  fail "$measure not read: $result"
}
puts -nonewline $messages
if {[regexp -line {^\[WARNING .*(not found|no valid objects).*$} $messages unmatched]} {
  fail "$measure: $unmatched"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(ARC_SPEF)} message]} {
  fail "$::env(ARC_SPEF) not read: $message"
}
if {![llength [all_clocks]]} {
  fail "$::env(ARC_SDC) defines no clock"
}

# WORST PATH OF EACH PORT ARC
# Every data input and every output at zero delay of each clock in turn, without uncertainty, as the
# models were measured. A line gives the arc's figure, the register at the other end of its worst path,
# the clock latency at that register, the data delay between port and register (from the clock pin for
# an output, so clock to Q included) and the register's setup or hold time. For an input, setup is data
# less latency plus the setup time, hold is latency plus the hold time less data. For an output, the
# figure is latency plus data.
set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc register {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return [get_full_name $pin]
  }
  return "[get_full_name $cell]/[get_property $pin lib_pin_name]"
}

# The path end's own figures are in seconds.
proc input_line {clock port kind path_end} {
  set data [sta::time_sta_ui [$path_end data_arrival_time]]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  set check [sta::time_sta_ui [$path_end margin]]
  set slack [get_property $path_end slack]
  if {$kind eq "setup"} {
    set figure [expr {[get_property $clock period] - $slack}]
    set expected [expr {$data - $latency + $check}]
  } else {
    set figure [expr {-$slack}]
    set expected [expr {$latency + $check - $data}]
  }
  if {abs($figure - $expected) > 0.0005} {
    fail [format "%s %s %s: figure %.4f is not made up of data %.4f, latency %.4f and check %.4f" \
      [get_name $clock] $port $kind $figure $data $latency $check]
  }
  format "%s %s %s %.4f %s %.4f %.4f %.4f" [get_name $clock] $port $kind $figure \
    [register [get_property $path_end endpoint]] $latency $data $check
}

# The path's points start at the register's output. The clock latency is the arrival at the clock pin
# that precedes that output on the path, on the arc's own side (late or early), at the later of the two
# edges that come before the output's arrival.
proc launch_latency {clock port kind path_end} {
  set path_pins [[$path_end path] pins]
  set names [lmap pin $path_pins {get_full_name $pin}]
  set first [lindex [get_property $path_end points] 0]
  set output [get_full_name [get_property $first pin]]
  set index [lsearch -exact $names $output]
  set clock_pin [lindex $names [expr {$index + 1}]]
  set cell [string range $output 0 [string last / $output]]
  if {$index < 0 || $cell eq "" || [string range $clock_pin 0 [string last / $clock_pin]] ne $cell} {
    fail "[get_name $clock] $port $kind: no clock pin of the register before $output on the path"
  }
  set vertex [lindex [[lindex $path_pins [expr {$index + 1}]] vertices] 0]
  set side [expr {$kind eq "clock_to_output_late" ? "max" : "min"}]
  set latency ""
  foreach edge {rise fall} {
    set launch [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$launch eq "NULL"} continue
    set arrival [sta::time_sta_ui [$launch arrival]]
    if {$arrival < [get_property $first arrival] && ($latency eq "" || $arrival > $latency)} {
      set latency $arrival
    }
  }
  if {$latency eq ""} {
    fail [format "%s %s %s: no arrival at %s before the register's output at %.4f" [get_name $clock] $port $kind \
      $clock_pin [get_property $first arrival]]
  }
  return $latency
}

proc output_line {clock port kind path_end} {
  set points [get_property $path_end points]
  set latency [launch_latency $clock $port $kind $path_end]
  set figure [get_property [lindex $points end] arrival]
  format "%s %s %s %.4f %s %.4f %.4f %.4f" [get_name $clock] $port $kind $figure \
    [register [get_property $path_end startpoint]] $latency [expr {$figure - $latency}] 0
}

proc arrival {path_end} {
  get_property [lindex [get_property $path_end points] end] arrival
}

set out [open $::env(ARC_OUT) w]
set lines 0
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $name]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]

  # Inputs, worst slack over every group that the timer returns
  foreach port $data_inputs {
    set port_name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths -from $port -to $clock -path_delay $delay] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      if {$worst ne ""} {
        puts $out [input_line $clock $port_name $kind $worst]
        incr lines
      }
    }
  }

  # Outputs, latest and earliest arrival
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach {kind delay} {clock_to_output_late max clock_to_output_early min} {
      set worst ""
      foreach path_end [find_timing_paths -from $clock -to $port -path_delay $delay] {
        if {$worst eq "" || ($delay eq "max" ? [arrival $path_end] > [arrival $worst]
                                             : [arrival $path_end] < [arrival $worst])} {
          set worst $path_end
        }
      }
      if {$worst ne ""} {
        puts $out [output_line $clock $port_name $kind $worst]
        incr lines
      }
    }
  }
}
close $out
if {!$lines} {
  fail "no port arc found"
}
puts "ARCS PASS $lines port arcs traced into $::env(ARC_OUT)"
