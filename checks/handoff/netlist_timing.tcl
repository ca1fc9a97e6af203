proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC_FUNC CHECK_SDC_SHIFT CHECK_FLOW_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name) ($name)"
  }
}

# FLOW FIGURES
# The fill stage's last TIMING lines, one for each mode and corner.
set flow {}
set log [open $::env(CHECK_FLOW_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {^TIMING (\w+)\s+setup\s+(\S+)\s+tns\s+(\S+)\s+hold\s+(\S+)\s*$} $line -> scene setup tns hold]} {
    dict set flow $scene [list $setup $hold]
  } elseif {[string match "TIMING *" $line]} {
    close $log
    fail "unparsed line in $::env(CHECK_FLOW_LOG): $line"
  }
}
close $log
set scenes {func_slow func_fast shift_slow shift_fast}
foreach scene $scenes {
  if {![dict exists $flow $scene]} {
    fail "$::env(CHECK_FLOW_LOG) has no TIMING line of $scene"
  }
}

# DESIGN
source flow/settings.tcl
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design abelia_gdc
set ::clock_tree_built 1
read_sdc -mode func $::env(CHECK_SDC_FUNC)
read_sdc -mode shift $::env(CHECK_SDC_SHIFT)
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
  }
}
read_spef $::env(CHECK_SPEF)

# COMPARISON
# Setup is compared scene by scene at the slow corner, and hold as the worst over all scenes. The worst hold
# is at the fast corner, which the flow times in one session with the slow one: there its figures read up
# to 0.09 ns of setup and 0.011 ns of hold away from this session's (final2 and the layout of commit
# 7f3d6b9), so hold is held to 0.015 ns and fast setup is only listed.
set hold_tolerance 0.015
set worst {}
foreach scene $scenes {
  lassign [dict get $flow $scene] flow_setup flow_hold
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "HANDOFF INFO netlist %-10s setup %8.4f (flow %s)  hold %8.4f (flow %s)" \
    $scene $setup $flow_setup $hold $flow_hold]
  if {![dict exists $worst hold] || $hold < [lindex [dict get $worst hold] 0]} {
    dict set worst hold [list $hold $scene]
  }
  if {![dict exists $worst flow_hold] || $flow_hold < [lindex [dict get $worst flow_hold] 0]} {
    dict set worst flow_hold [list $flow_hold $scene]
  }
}

# SETUP BY LAUNCH
# Both timers read the same parasitics, but they give an SRAM's read data another slew: on the release 1.1
# layout 0.125 ns in the flow and 0.096 ns here at u_layer_buffer1's DOUT, which moved the setup time of
# the worst register by 7 ps. A path launched at a macro's DOUT pin may therefore differ by 10 ps, every
# other path by 1.5 ps. The flow logs only the least slack of the two groups, so that figure must lie
# between the least of the groups' lower bounds and the least of their upper bounds. Every path within
# 10 ps of the worst is listed, since only those can move either bound. The listing is capped, because
# the timer slows down badly with large path counts, and a list that reaches a cap fails.
set tolerances {sram 0.010 other 0.0015}
set window [tcl::mathfunc::max {*}[dict values $tolerances]]
set group_cap 10000
set endpoint_cap 100
set failed 0
foreach scene {func_slow shift_slow} {
  set flow_setup [lindex [dict get $flow $scene] 0]
  set setup [worst_slack -max -scene $scene]
  set paths [find_timing_paths -path_delay max -scene $scene -slack_max [expr {$setup + $window}] \
    -group_path_count $group_cap -endpoint_path_count $endpoint_cap]
  if {![llength $paths]} {
    fail "netlist timing: no setup path of $scene within $window ns of its worst slack $setup"
  }
  set group_worst {}
  set count {}
  foreach path $paths {
    dict incr count [get_full_name [get_property $path endpoint]]
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set group other
    if {[llength [get_pins -quiet $start_name]]
        && [get_property [get_cells -of_objects $start] ref_name] in $macro_masters
        && [string match {*DOUT*} [get_property $start lib_pin_name]]} {
      set group sram
    }
    set slack [get_property $path slack]
    if {![dict exists $group_worst $group] || $slack < [lindex [dict get $group_worst $group] 0]} {
      dict set group_worst $group [list $slack $start_name [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $paths] >= $group_cap || [tcl::mathfunc::max {*}[dict values $count]] >= $endpoint_cap} {
    fail "netlist timing: $scene has [llength $paths] paths within $window ns of its worst, at the listing's cap"
  }
  set least [tcl::mathfunc::min {*}[lmap {group figures} $group_worst {lindex $figures 0}]]
  if {abs($least - $setup) > 1e-4} {
    fail "netlist timing: the listed paths of $scene give $least ns, its worst slack is $setup ns"
  }

  set lower {}
  set upper {}
  dict for {group figures} $group_worst {
    lassign $figures slack start_name end_name
    set tolerance [dict get $tolerances $group]
    lappend lower [expr {$slack - $tolerance}]
    lappend upper [expr {$slack + $tolerance}]
    puts [format "HANDOFF INFO netlist %-10s worst %-5s path %8.4f ns, %s to %s, allowed %.1f ps" \
      $scene $group $slack $start_name $end_name [expr {$tolerance * 1000}]]
  }
  set lower [tcl::mathfunc::min {*}$lower]
  set upper [tcl::mathfunc::min {*}$upper]
  set verdict [expr {$flow_setup >= $lower - 1e-6 && $flow_setup <= $upper + 1e-6 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "HANDOFF %s netlist %-10s setup %8.4f ns, flow %s ns, allowed %.4f to %.4f ns" \
    $verdict $scene $setup $flow_setup $lower $upper]
}

# HOLD
lassign [dict get $worst hold] hold scene
lassign [dict get $worst flow_hold] flow_hold flow_scene
set verdict [expr {abs($hold - $flow_hold) <= $hold_tolerance ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "HANDOFF %s netlist worst hold %8.4f ns (%s), flow %s ns (%s)" $verdict $hold $scene $flow_hold $flow_scene]

if {$failed} {
  fail "netlist timing: figures beyond their tolerance of the flow's: $failed (setup $tolerances by launch,\
    hold $hold_tolerance)"
}
puts "HANDOFF PASS netlist timing equals the flow's final figures"
