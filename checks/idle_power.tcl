proc fail {message} {
  puts "IDLE_POWER FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC IDLE_VCD WORKLOAD_VCD VCD_SCOPE MACRO_MASTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC IDLE_VCD WORKLOAD_VCD} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name) ($name)"
  }
}

# LIMITS
set idle_limit_pct 12.0
set workload_limit_mw 28.06            ;# release 2.2's workload in standard cells at typical, the bound of 3.0
set annotated_min_pct 95.0             ;# pins whose activity comes from the trace

# TYPICAL CORNER
package require json
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The layout was made with the flow platform's copy of the technology and cell LEF, whose generated via
# rules the DEF names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::env(MACRO_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $::env(MACRO_MASTERS) {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "$::env(CHECK_DEF) not read: $message"
}
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
if {[llength $macros] == 0} {
  fail "no macro in $::env(CHECK_DEF)"
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) not read: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  fail "$::env(CHECK_SPEF) not read: $message"
}

# POWER OF ONE RUN
# Standard-cell power is the design's total less its macros and pads. Activities of the run before are
# cleared first, so that every annotated pin is known to come from this run's trace.
proc annotated_share {run} {
  with_output_to_variable text {report_activity_annotation}
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated]} {
    set annotated 0
  }
  if {![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    fail "$run: activity annotation report not understood"
  }
  expr {100.0 * $annotated / max(1, $annotated + $unannotated)}
}

proc cell_power {run trace} {
  foreach pin [get_pins -hierarchical *] {
    sta::unset_power_pin_activity $pin
  }
  set stale [annotated_share $run]
  if {$stale > 1.0} {
    fail [format "%s: %.1f%% of the pins keep an activity from before" $run $stale]
  }
  if {[catch {read_vcd -scope $::env(VCD_SCOPE) $trace} message]} {
    fail "$run: $trace not read: $message"
  }
  set share [annotated_share $run]
  if {$share < $::annotated_min_pct} {
    fail [format "%s: only %.1f%% of the pins have activity from %s under %s" $run $share $trace \
          $::env(VCD_SCOPE)]
  }

  with_output_to_variable text {report_power -format json -digits 6}
  if {[regexp -nocase {[-+]?\m(nan|inf)} $text]} {
    fail "$run: the power report holds a value that is not a number"
  }
  if {[catch {json::json2dict $text} groups]} {
    fail "$run: power report not understood"
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group total]} {
      fail "$run: power report has no $group group"
    }
  }
  set total [dict get $groups Total total]
  set cells [expr {$total - [dict get $groups Macro total] - [dict get $groups Pad total]}]
  puts [format "IDLE_POWER %s: %.3f mW in standard cells, %.3f mW in macros, %.1f%% of pins annotated" $run \
        [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Macro total]}] $share]
  foreach group {Sequential Combinational Clock} {
    if {[dict exists $groups $group total]} {
      puts [format "IDLE_POWER %s: %-13s %.3f mW" $run $group [expr {1e3 * [dict get $groups $group total]}]]
    }
  }
  return $cells
}

# Standard-cell power of the run last read, by the unit that names each cell. Cells that layout adds carry
# no unit's name and have a line of their own.
proc unit_power {run} {
  global macros
  set units [dict create]
  foreach inst [get_cells *] {
    if {[get_full_name $inst] in $macros} continue
    if {![regexp {^(u_\w+?)[.]} [get_full_name $inst] -> unit]} {
      set unit "added by layout"
    }
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $figures] != 4} {
      fail "$run: instance power of [get_full_name $inst] not understood"
    }
    dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + [lindex $figures 3]}]
  }
  dict for {unit watts} $units {
    puts [format "IDLE_POWER %s unit %-16s %.3f mW" $run $unit [expr {1e3 * $watts}]]
  }
}

# Power of the spare cells (spare_*) in the run last read, and their share of the standard cells'. Every
# layout from release 2.1 on holds spares, so finding none means that their names were not read.
proc spare_power {run cells} {
  set watts 0.0
  set count 0
  foreach inst [get_cells spare_*] {
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $figures] != 4} {
      fail "$run: instance power of [get_full_name $inst] not understood"
    }
    set watts [expr {$watts + [lindex $figures 3]}]
    incr count
  }
  if {!$count} {
    fail "$run: no spare cell (spare_*) found"
  }
  puts [format "IDLE_POWER %s: %d spare cells %.4f mW, %.2f%% of the standard cells" $run $count \
        [expr {1e3 * $watts}] [expr {100.0 * $watts / max($cells, 1e-12)}]]
}

set idle [cell_power idle $::env(IDLE_VCD)]
spare_power idle $idle
set workload [cell_power workload $::env(WORKLOAD_VCD)]
spare_power workload $workload
if {$workload <= 0.0} {
  fail "the workload shows no standard-cell power"
}
unit_power workload

# VERDICT
set ratio [expr {100.0 * $idle / $workload}]
puts [format "IDLE_POWER idle %.3f mW is %.2f%% of the workload's %.3f mW (limit %.1f%%)" [expr {1e3 * $idle}] \
      $ratio [expr {1e3 * $workload}] $idle_limit_pct]
puts [format "IDLE_POWER workload %.3f mW in standard cells (limit %.2f mW)" [expr {1e3 * $workload}] \
      $workload_limit_mw]
set status 0
if {$ratio > $idle_limit_pct} {
  puts [format "IDLE_POWER FAIL idle standard-cell power is %.2f%% of the workload's, over %.1f%%" $ratio \
        $idle_limit_pct]
  set status 1
}
if {1e3 * $workload > $workload_limit_mw} {
  puts [format "IDLE_POWER FAIL workload standard-cell power %.3f mW, over %.2f mW" [expr {1e3 * $workload}] \
        $workload_limit_mw]
  set status 1
}
if {$status} {
  exit 1
}
puts "IDLE_POWER PASS"
exit 0
