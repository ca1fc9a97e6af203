# Timing run of a routed layout under the project's constraints: every setup or hold endpoint with negative
# slack, one line each with its startpoint, and a summary line. Used for the plan's run of release 1.2's
# layout at the 133 MHz period and for later layouts. One mode and one corner per session.
proc fail {message} {
  puts "TIMING_RUN FAIL $message"
  exit 1
}
foreach name {RUN_DEF RUN_SPEF RUN_SDC RUN_MODE RUN_CORNER RUN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(RUN_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
    set macro_view slow_1p08V_125C.lib
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib
    set macro_view fast_1p32V_m55C.lib
  }
  default {
    fail "unknown corner $corner"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view
}
if {[catch {read_def $::env(RUN_DEF)} message]} {
  fail "$::env(RUN_DEF) not read: $message"
}
# The port budgets count from the built tree's mean arrival, as in the flow after the clock tree.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(RUN_SDC)} message]} {
  fail "$::env(RUN_SDC) not read: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(RUN_SPEF)} message]} {
  fail "$::env(RUN_SPEF) not read: $message"
}

set out [open $::env(RUN_OUT) w]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0.0]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    puts $out [format "%s %.3f %s %s %s %s" $check $slack $start_clock $end_clock $start $end]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total [llength $paths]
  set worst_all [sta::format_time [sta::worst_slack_cmd $delay] 3]
  puts "TIMING_RUN $::env(RUN_MODE) $corner $check failing_endpoints $total worst_slack $worst_all"
}
close $out
foreach delay {max min} {
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 -group_path_count 1
}
puts "TIMING_RUN PASS"
