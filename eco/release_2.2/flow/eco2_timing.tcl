set input $::env(ECO_LAYOUT_DIR)/fill.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set layout $::env(ECO_LAYOUT_DIR)
set block [ord::get_db_block]

# ROUTED TIMING
# As in the fill stage: one nominal extraction serves every corner.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast typical} {
  write_spef $layout/fill_$corner.spef
}
read_spef $layout/fill_slow.spef
report_scene_slack

# ECO PATHS
# Worst setup at func slow and worst hold at func and shift fast through each changed net, taken at
# its driver. A net driven by a tie cell carries no path, and a net behind a gate that the patch holds
# at a constant shows none.
set checks {func_slow max 0.1 func_fast min 0.03 shift_fast min 0.03}
set file [open $::env(ECO_WORK_DIR)/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set misses 0
set constant 0
set unloaded 0
set untimed 0
foreach name $changed {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "ECO changed net $name has no driver"
  }
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    incr constant
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts [format "ECO path %-36s  no load left" [string map {\\ {}} $name]]
    incr unloaded
    continue
  }
  set pin [sta::db_to_sta_pin $driver]
  set line [format "ECO path %-36s" [string map {\\ {}} $name]]
  foreach {scene delay margin} $checks {
    set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format "  %s %s    none" $scene [expr {$delay eq "max" ? "setup" : "hold"}]]
      incr untimed
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    append line [format "  %s %s %7.3f" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < $margin} {
      incr misses
      append line " (below $margin)"
    }
  }
  puts $line
}
puts "ECO paths on changed nets [expr {[llength $changed] - $constant - $unloaded}] (tie nets $constant, unloaded $unloaded), checks without a path $untimed, below margin $misses"
report_checks -path_delay max -group_path_count 5 -scenes func_slow > $layout/fill_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_fast > $layout/fill_hold.rpt

if {$misses} {
  error "ECO $misses checks on changed nets are below their margin"
}
