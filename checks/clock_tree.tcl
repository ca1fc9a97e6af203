proc fail {message} {
  puts "CLOCK_TREE FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_MODE CHECK_CORNER MACRO_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC MACRO_LIST} {
  if {![file readable $::env($name)]} {
    fail "$mode $corner: cannot read $::env($name) ($name)"
  }
}

# LIMITS
set insertion_limit 3.0
set skew_limit 0.6
set macro_slew_limit 0.2               ;# at the slow corner
set domains(func) {core pix ring}
set domains(shift) {scan}
set wake_registers {u_wake.*}          ;# must be among the core sinks
# Core read ports: B_CLK must lead the mean of its own DOUT capture registers by the band below, with
# at most the slew below, at func slow. The mean is taken because every DOUT bit's register counts
# alike in the port's timing, and its earliest and latest registers are printed beside it.
set read_ports {u_span_buffer u_command_fifo u_layer_buffer0 u_layer_buffer1 u_layer_buffer2 u_layer_buffer3}
set read_lead_band {0.2 0.3}
set read_slew_limit 0.1
set read_bits 32
# The read budget needs 0.11 ns of lead at the earliest capture register. Every other SRAM clock pin
# (write ports, pix read ports) must sit within 0.3 ns of its clock's register mean at slow, no further
# off than a read port.
set read_earliest_lead 0.11
set macro_offset_limit 0.3
if {![info exists domains($mode)]} {
  fail "unknown mode $mode"
}

# PLANNED MACROS
# Instance, master and the func clocks of A_CLK and B_CLK, one macro a line. In shift every macro clock
# pin is on the scan clock.
set planned {}
set file [open $::env(MACRO_LIST)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $words] == 0} continue
  if {[llength $words] != 4} {
    fail "line of $::env(MACRO_LIST) not understood: $line"
  }
  lappend planned $words
}
close $file
if {[llength $planned] == 0} {
  fail "$::env(MACRO_LIST) lists no macro"
}
set macro_clock_pins {A_CLK B_CLK}
set expected_clocks [dict create]
foreach item $planned {
  lassign $item name master a_clock b_clock
  foreach pin $macro_clock_pins clock [list $a_clock $b_clock] {
    dict set expected_clocks $name/$pin [expr {$mode eq "shift" ? "scan" : $clock}]
  }
}
set macro_masters [lsort -unique [lmap item $planned {lindex $item 1}]]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
    set macro_view slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib
    # The kit has no -40 C view of the macros, so their -55 C view stands in.
    set macro_view fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}

# The layout was made with the flow platform's copy of the technology and cell LEF, whose generated via
# rules the DEF names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "$mode $corner: $::env(CHECK_DEF) not read: $message"
}

# CONSTRAINTS
# set_max_transition is wrapped while the constraints are read, so that a limit that they set on clock
# paths is known here exactly as written.
set clock_path_limits {}
rename ::sta::set_max_transition ::sta::constraint_set_max_transition
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set edges {}
    set objects {}
    foreach arg $args {
      if {$arg in {-rise -fall}} {
        lappend edges [string range $arg 1 end]
      } elseif {[string index $arg 0] eq "-"} {
        continue
      } elseif {$value eq "" && [string is double -strict $arg]} {
        set value $arg
      } else {
        lappend objects {*}$arg
      }
    }
    if {$edges eq {}} {
      set edges {rise fall}
    }
    foreach object $objects {
      if {[catch {get_name $object} clock] || [llength [get_clocks -quiet $clock]] != 1} {
        fail "set_max_transition -clock_path on $object, which is not a clock"
      }
      foreach edge $edges {
        lappend ::clock_path_limits [list $clock $edge $value]
      }
    }
  }
  uplevel 1 [list ::sta::constraint_set_max_transition {*}$args]
}
rename ::set_max_transition {}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$mode $corner: $::env(CHECK_SDC) not read: $message"
}
set_propagated_clock [all_clocks]

# PARASITICS
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  fail "$mode $corner: $::env(CHECK_SPEF) not read: $message"
}

# Every driver in a clock tree must have extracted parasitics. Other drivers are only counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "$mode $corner: parasitic annotation report not understood"
}
set unannotated_clock {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {$name in $clock_ports} {
    lappend unannotated_clock $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    fail "$mode $corner: unannotated driver $name not found in the design"
  }
  if {$pin ne "" && [get_property $pin clocks] ne ""} {
    lappend unannotated_clock $name
  }
}
if {$unannotated_clock ne {}} {
  fail "$mode $corner: [llength $unannotated_clock] clock drivers have no parasitics in\
        $::env(CHECK_SPEF), [lindex $unannotated_clock 0] first"
}
puts "CLOCK_TREE $mode $corner: $unannotated drivers without parasitics, none of them in a clock tree"

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

set failures 0
proc miss {message} {
  puts "CLOCK_TREE MISS $message"
  incr ::failures
}

# MACRO CLOCK PINS
# Every macro of the layout, whatever its master, gives its A_CLK and B_CLK and any other pin that a clock
# reaches. Each must be a planned pin on exactly its planned clock of this mode, and each planned pin must
# be found so.
set macro_pins {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    fail "$mode $corner: macro [$inst getName] not found by the timer"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in $macro_clock_pins || [clock_names $pin] ne {}} {
      lappend macro_pins $pin
    }
  }
}
set macro_pin_names [lmap pin $macro_pins {get_full_name $pin}]
set found_clocks [dict create]
foreach pin $macro_pins name $macro_pin_names {
  set on [lmap clock [clock_names $pin] {expr {$clock in $domains($mode) ? $clock : [continue]}}]
  if {![dict exists $expected_clocks $name]} {
    miss "$mode $corner: macro clock pin $name is not planned (clocks: [join $on {, }])"
  } elseif {$on ne [list [dict get $expected_clocks $name]]} {
    miss "$mode $corner: $name is on [expr {$on eq {} ? {no clock} : [join $on {, }]}], planned on\
          [dict get $expected_clocks $name]"
  } else {
    dict lappend found_clocks [dict get $expected_clocks $name] $name
  }
}
dict for {name clock} $expected_clocks {
  if {$name ni $macro_pin_names} {
    miss "$mode $corner: planned macro clock pin $name ($clock) not found"
  }
}
foreach clock $domains($mode) {
  set planned_pins [llength [lmap {name on} $expected_clocks {expr {$on eq $clock ? $name : [continue]}}]]
  set on_tree [llength [lmap pin $macro_pins {expr {$clock in [clock_names $pin] ? $pin : [continue]}}]]
  set as_planned [expr {[dict exists $found_clocks $clock] ? [llength [dict get $found_clocks $clock]] : 0}]
  puts "CLOCK_TREE $mode $corner $clock: $on_tree macro clock pins on the tree, $planned_pins planned, $as_planned\
        of them as planned"
}
puts "CLOCK_TREE $mode $corner: $macros macros with [llength $macro_pins] clock pins, [dict size $expected_clocks]\
      planned in $::env(MACRO_LIST)"

# SINKS
# A sink is the clock pin of an edge-triggered register or of a macro. Clock gates and root muxes are
# part of the tree. A register's clock pins come with it whichever clock found it, so each pin is kept
# only under the clocks that reach that pin.
set sinks $macro_pins
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $macro_pin_names} {
    lappend sinks $pin
  }
}

# Insertion is the latest late arrival of the rising edge. Skew is the spread of the mean of early and
# late arrivals, because the OCV derates are a timing margin and not a property of the tree.
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "$::mode $::corner: [get_full_name $pin] has no clock arrival"
    }
  }
  list [expr {($early + $late) / 2}] $late
}

# INSERTION AND SKEW
foreach clock_name $domains($mode) {
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail "$mode $corner: clock $clock_name is not defined by $::env(CHECK_SDC)"
  }
  set register_means {}
  set macro_means {}
  set macro_offsets {}
  set insertion ""
  set earliest ""
  set latest ""
  set wake 0
  foreach pin $sinks {
    if {$clock_name ni [clock_names $pin]} {
      continue
    }
    set name [get_full_name $pin]
    lassign [arrivals $pin] mean late
    if {$name in $macro_pin_names} {
      lappend macro_means $mean
      lappend macro_offsets [list $name $mean]
    } else {
      lappend register_means $mean
    }
    if {[string match $wake_registers $name]} {
      incr wake
    }
    if {$insertion eq "" || $late > [lindex $insertion 0]} {
      set insertion [list $late $name]
    }
    if {$earliest eq "" || $mean < [lindex $earliest 0]} {
      set earliest [list $mean $name]
    }
    if {$latest eq "" || $mean > [lindex $latest 0]} {
      set latest [list $mean $name]
    }
  }
  if {[llength $register_means] == 0} {
    fail "$mode $corner: clock $clock_name reaches no register"
  }
  if {$mode eq "func" && $clock_name eq "core"} {
    if {$wake == 0} {
      fail "$mode $corner: no wake controller register ($wake_registers) among the core sinks"
    }
    puts "CLOCK_TREE $mode $corner core: $wake wake controller registers among the sinks"
  }

  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set register_mean [expr {[tcl::mathop::+ {*}$register_means] / [llength $register_means]}]
  puts [format "CLOCK_TREE %s %s %s: %d register and %d macro clock pins, insertion %.3f ns, skew %.3f ns" \
        $mode $corner $clock_name [llength $register_means] [llength $macro_means] [lindex $insertion 0] $skew]
  puts [format "CLOCK_TREE %s %s %s: registers alone from %.3f to %.3f ns, skew %.3f ns" $mode $corner \
        $clock_name [tcl::mathfunc::min {*}$register_means] [tcl::mathfunc::max {*}$register_means] \
        [expr {[tcl::mathfunc::max {*}$register_means] - [tcl::mathfunc::min {*}$register_means]}]]
  puts [format "CLOCK_TREE %s %s %s: latest arrival %.3f ns at %s" $mode $corner $clock_name {*}$insertion]
  puts [format "CLOCK_TREE %s %s %s: mean arrival from %.3f ns at %s to %.3f ns at %s, registers %.3f ns" \
        $mode $corner $clock_name {*}$earliest {*}$latest $register_mean]
  if {[llength $macro_means] > 0} {
    puts [format "CLOCK_TREE %s %s %s: macro clock pins from %.3f to %.3f ns against the register mean" \
          $mode $corner $clock_name [expr {[tcl::mathfunc::min {*}$macro_means] - $register_mean}] \
          [expr {[tcl::mathfunc::max {*}$macro_means] - $register_mean}]]
  }
  if {$corner eq "slow"} {
    set worst_offset ""
    foreach item $macro_offsets {
      lassign $item name mean
      if {[string match */B_CLK $name] && [lindex [split $name .] 0] in $read_ports} {
        continue
      }
      set offset [expr {$mean - $register_mean}]
      if {$worst_offset eq "" || abs($offset) > abs([lindex $worst_offset 0])} {
        set worst_offset [list $offset $name]
      }
      if {abs($offset) > $macro_offset_limit} {
        miss [format "%s %s %s: %s is %.3f ns from the register mean, over %.2f ns" $mode $corner $clock_name \
              $name $offset $macro_offset_limit]
      }
    }
    if {$worst_offset ne ""} {
      puts [format "CLOCK_TREE %s %s %s: SRAM clock pins other than core read ports within %.3f ns of the\
            register mean (%s)" $mode $corner $clock_name [expr {abs([lindex $worst_offset 0])}] \
            [lindex $worst_offset 1]]
    }
  }
  if {[lindex $insertion 0] > $insertion_limit} {
    miss [format "%s %s %s: insertion %.3f ns over %.1f ns" $mode $corner $clock_name [lindex $insertion 0] \
          $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "%s %s %s: skew %.3f ns over %.1f ns" $mode $corner $clock_name $skew $skew_limit]
  }
}

# READ PORT LEAD
# Each DOUT bit of a core read port must drive exactly one register. The lead is the capture registers'
# mean arrival less the arrival at B_CLK, both as means of early and late arrival. It is bounded at func
# slow and printed at func fast.
if {$mode eq "func"} {
  set register_clocks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
  }
  foreach port $read_ports {
    set clock_pin [get_pins -quiet $port.u_macro/B_CLK]
    if {$clock_pin eq ""} {
      fail "$mode $corner: no read port clock pin $port.u_macro/B_CLK"
    }
    set captures {}
    foreach bit [get_pins -quiet $port.u_macro/B_DOUT*] {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $bit] -filter "direction == input"]
      set registers {}
      foreach load $loads {
        set cell [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $register_clocks $cell]} {
          lappend registers [dict get $register_clocks $cell]
        }
      }
      if {[llength $loads] != 1 || [llength $registers] != 1} {
        miss [format "%s %s: %s drives %d pins and %d registers, not one register" $mode $corner \
              [get_full_name $bit] [llength $loads] [llength $registers]]
      }
      lappend captures {*}$registers
    }
    if {[llength $captures] != $read_bits} {
      fail "$mode $corner: $port has [llength $captures] DOUT capture registers, $read_bits expected"
    }
    set clock_arrival [lindex [arrivals $clock_pin] 0]
    set capture_means [lmap pin $captures {lindex [arrivals $pin] 0}]
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_means] / [llength $capture_means]}]
    set lead [expr {$capture_mean - $clock_arrival}]
    set slew [get_property $clock_pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$mode $corner: no slew at $port.u_macro/B_CLK"
    }
    puts [format "CLOCK_TREE %s %s read %s: B_CLK at %.3f ns, slew %.3f ns, %d capture registers from %.3f to\
          %.3f ns, mean %.3f ns, lead %.3f ns (%.3f to %.3f ns)" $mode $corner $port $clock_arrival $slew \
          [llength $captures] [tcl::mathfunc::min {*}$capture_means] [tcl::mathfunc::max {*}$capture_means] \
          $capture_mean $lead [expr {[tcl::mathfunc::min {*}$capture_means] - $clock_arrival}] \
          [expr {[tcl::mathfunc::max {*}$capture_means] - $clock_arrival}]]
    if {$corner eq "slow"} {
      lassign $read_lead_band low high
      if {$lead < $low || $lead > $high} {
        miss [format "%s %s: %s B_CLK leads its capture registers by %.3f ns, outside %.2f to %.2f ns" \
              $mode $corner $port $lead $low $high]
      }
      if {$slew > $read_slew_limit} {
        miss [format "%s %s: clock slew %.3f ns at %s.u_macro/B_CLK over %.3f ns" $mode $corner $slew $port \
              $read_slew_limit]
      }
      set earliest_lead [expr {[tcl::mathfunc::min {*}$capture_means] - $clock_arrival}]
      if {$earliest_lead < $read_earliest_lead} {
        miss [format "%s %s: %s B_CLK leads its earliest capture register by %.3f ns, under %.2f ns" \
              $mode $corner $port $earliest_lead $read_earliest_lead]
      }
    }
  }
}

# MACRO CLOCK SLEW
if {$corner eq "slow"} {
  set worst ""
  foreach pin $macro_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$mode $corner: no slew at [get_full_name $pin]"
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $macro_slew_limit} {
      miss [format "%s %s: clock slew %.3f ns at %s over %.3f ns" $mode $corner $slew \
            [get_full_name $pin] $macro_slew_limit]
    }
  }
  puts [format "CLOCK_TREE %s %s: worst macro clock slew %.3f ns at %s, limit %.3f ns" $mode $corner {*}$worst \
        $macro_slew_limit]
}

# CLOCK PATH SLEW
# Every pin that a clock reaches (buffers, gates, muxes and sinks) is held to the constraints' limit.
if {$clock_path_limits eq {}} {
  puts "CLOCK_TREE $mode $corner: the constraints set no clock path slew limit"
} else {
  set tree_pins [dict create]
  foreach pin [get_pins -hierarchical *] {
    foreach clock_name [clock_names $pin] {
      dict lappend tree_pins $clock_name $pin
    }
  }
  foreach limit $clock_path_limits {
    lassign $limit clock_name edge value
    if {![dict exists $tree_pins $clock_name]} {
      fail "$mode $corner: no pin of clock $clock_name found for its slew limit"
    }
    set over 0
    set worst ""
    foreach pin [dict get $tree_pins $clock_name] {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        fail "$mode $corner: no $edge slew at [get_full_name $pin]"
      }
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
      if {$slew > $value} {
        incr over
        if {$over <= 10} {
          miss [format "%s %s %s: %s slew %.3f ns at %s over %.3f ns" $mode $corner $clock_name $edge \
                $slew [get_full_name $pin] $value]
        }
      }
    }
    if {$over > 10} {
      miss "$mode $corner $clock_name: [expr {$over - 10}] more pins over the $edge slew limit"
    }
    puts [format "CLOCK_TREE %s %s %s: %d tree pins, worst %s slew %.3f ns at %s, limit %.3f ns" $mode \
          $corner $clock_name [llength [dict get $tree_pins $clock_name]] $edge {*}$worst $value]
  }
}

# CLOCK NETS
# Every clock net above the leaf level, one that drives a clock buffer, gate or root mux, must carry a
# rule of at least twice the layer's spacing on Metal1 to Metal5, and a leaf net none. An SRAM clock twin
# or its branch buffer may hang at most twin_wire_limit of wire on a tree net, from its input pin to the
# nearest other pin of that net. Both are properties of the layout, checked once, at func slow.
set spacing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set twin_wire_limit 200
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set upper {}
  set leaves {}
  set queue {}
  foreach port {core_clk pix_clk ring_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$mode $corner: clock port $port has no net"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^sg13g2_buf_} $master] && $pin eq "A"} {
        set output X
      } elseif {[regexp {^sg13g2_inv_} $master] && $pin eq "A"} {
        set output Y
      } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
        set output GCLK
      } elseif {[regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}} {
        set output X
      }
      if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
        set drives_tree 1
        lappend queue [[$inst findITerm $output] getNet]
      }
    }
    if {$drives_tree} {
      lappend upper $net
    } else {
      lappend leaves $net
    }
  }

  set unruled {}
  foreach net $upper {
    set rule [$net getNonDefaultRule]
    set spaced [expr {$rule ne "NULL"}]
    foreach name $spacing_layers {
      if {!$spaced} break
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
        set spaced 0
      }
    }
    if {!$spaced} {
      lappend unruled [$net getName]
    }
  }
  if {[llength $unruled]} {
    miss "$mode $corner: [llength $unruled] clock nets above the leaf level without double spacing,\
          [lindex $unruled 0] first"
  }
  set ruled_leaves [lmap net $leaves {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]
  if {[llength $ruled_leaves]} {
    miss "$mode $corner: [llength $ruled_leaves] leaf clock nets carry a rule, [lindex $ruled_leaves 0] first"
  }

  # Routed length of each clock net, from the report's table
  close [file tempfile table]
  report_wire_length -net [lmap net [concat $upper $leaves] {string map {\\ ""} [$net getName]}] \
    -detailed_route -file $table
  set file [open $table]
  set text [read $file]
  close $file
  file delete $table
  set lengths [dict create]
  foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    if {![regexp {^drt: (\S+) ([0-9.]+) \d+\s*$} $line -> name length]} {
      fail "$mode $corner: wire length table line not understood: $line"
    }
    dict set lengths [string map {\\ ""} $name] $length
  }
  set upper_length 0.0
  set total_length 0.0
  foreach net [concat $upper $leaves] {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $lengths $name]} {
      fail "$mode $corner: no routed length for clock net [$net getName]"
    }
    set total_length [expr {$total_length + [dict get $lengths $name]}]
    if {$net in $upper} {
      set upper_length [expr {$upper_length + [dict get $lengths $name]}]
    }
  }
  puts [format "CLOCK_TREE %s %s: %d clock nets above the leaf level with double spacing, %.0f um of %.0f um\
        of clock wire (%.1f%%); %d leaf nets on the default rule" $mode $corner [llength $upper] $upper_length \
        $total_length [expr {100 * $upper_length / $total_length}] [llength $leaves]]

  # Twin wire on a tree net
  set longest ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      fail "$mode $corner: [$inst getName] has no input net"
    }
    if {[string match clknet_sram_branch_* [$net getName]]} continue
    lassign [$input getAvgXY] found x y
    set wire ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found px py
      set span [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
      if {$wire eq "" || $span < $wire} {
        set wire $span
      }
    }
    if {$wire eq ""} {
      fail "$mode $corner: [$inst getName] is alone on [$net getName]"
    }
    if {$longest eq "" || $wire > [lindex $longest 0]} {
      set longest [list $wire [$inst getName] [$net getName]]
    }
    if {$wire > $twin_wire_limit} {
      miss [format "%s %s: %s hangs %.0f um of wire on %s, over %d um" $mode $corner [$inst getName] $wire \
            [$net getName] $twin_wire_limit]
    }
  }
  if {$longest eq ""} {
    fail "$mode $corner: no SRAM clock twin found"
  }
  puts [format "CLOCK_TREE %s %s: longest twin wire on a tree net %.0f um (%s on %s), limit %d um" $mode $corner \
        {*}$longest $twin_wire_limit]
}

# VERDICT
if {$failures > 0} {
  puts "CLOCK_TREE FAIL $mode $corner: $failures misses"
  exit 1
}
puts "CLOCK_TREE PASS $mode $corner"
exit 0
