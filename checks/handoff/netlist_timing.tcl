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
# The worst setup slack over all modes and corners, always at the slow corner, must equal the flow's
# within 10 ps. Both read the same parasitics, but the two timers give an SRAM's read data another slew:
# on the release 1.1 layout 0.125 ns in the flow and 0.096 ns here at u_layer_buffer1's DOUT, which moved
# the setup time of the worst register by 7 ps. The worst hold is at the fast corner, which the flow
# times in one session with the slow one: there its figures read up to 0.09 ns of setup and 0.011 ns of
# hold away from this session's (final2 and the layout of commit 7f3d6b9), so hold is held to 0.015 ns.
# The figures of each scene are listed too.
set tolerances {setup 0.010 hold 0.015}
set worst {}
foreach scene $scenes {
  lassign [dict get $flow $scene] flow_setup flow_hold
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "HANDOFF INFO netlist %-10s setup %8.4f (flow %s)  hold %8.4f (flow %s)" \
    $scene $setup $flow_setup $hold $flow_hold]
  foreach {figure value reference} [list setup $setup $flow_setup hold $hold $flow_hold] {
    if {![dict exists $worst $figure] || $value < [lindex [dict get $worst $figure] 0]} {
      dict set worst $figure [list $value $scene]
    }
    if {![dict exists $worst flow_$figure] || $reference < [lindex [dict get $worst flow_$figure] 0]} {
      dict set worst flow_$figure [list $reference $scene]
    }
  }
}
set failed 0
foreach figure {setup hold} {
  lassign [dict get $worst $figure] value scene
  lassign [dict get $worst flow_$figure] reference flow_scene
  set verdict [expr {abs($value - $reference) <= [dict get $tolerances $figure] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "HANDOFF %s netlist worst %-5s %8.4f ns (%s), flow %s ns (%s)" \
    $verdict $figure $value $scene $reference $flow_scene]
}
if {$failed} {
  fail "netlist timing: the worst slack differs from the flow's by more than its tolerance ($tolerances)"
}
puts "HANDOFF PASS netlist timing equals the flow's final figures"
