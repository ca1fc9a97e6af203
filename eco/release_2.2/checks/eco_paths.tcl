# Every path through a net that the ECO changed, timed on the sign-off's own extraction of the ECO layout:
# setup at func slow with the slow parasitics, hold at func and shift fast with the fast ones, one session
# for each. A tie net carries no path, and a net behind a gate that the patch holds constant shows none.
proc fail {message} {
  puts "ECO_PATHS FAIL $message"
  exit 1
}
foreach name {ECO_LAYOUT_DIR ECO_CHANGED_NETS ECO_PATHS_SPEF ECO_PATHS_CHECKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ECO_CHANGED_NETS ECO_PATHS_SPEF} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set input $::env(ECO_LAYOUT_DIR)/fill.odb
if {![file readable $input]} {
  fail "cannot read $input"
}
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(ECO_PATHS_SPEF)} message]} {
  fail "$::env(ECO_PATHS_SPEF) not read: $message"
}
set block [ord::get_db_block]

# CHANGED NETS
set file [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
if {![llength $changed]} {
  fail "$::env(ECO_CHANGED_NETS) lists no net"
}

set misses 0
set timed 0
set constant 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name is not in the layout"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    fail "changed net $name has no driver"
  }
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    incr constant
    continue
  }
  set pin [sta::db_to_sta_pin $driver]
  set line [format "ECO_PATHS %-36s" [string map {\\ {}} $name]]
  foreach check $::env(ECO_PATHS_CHECKS) {
    lassign [split $check :] scene delay margin
    set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {![llength $paths]} {
      append line [format "  %s %s    none" $scene $kind]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    append line [format "  %s %s %7.3f" $scene $kind $slack]
    incr timed
    if {$slack < $margin} {
      incr misses
      append line " (below $margin)"
    }
  }
  puts $line
}
if {!$timed} {
  fail "no path through a changed net was timed"
}
puts "ECO_PATHS [llength $changed] changed nets ($constant tie nets), $timed checks timed on [file tail $::env(ECO_PATHS_SPEF)], $misses below their margin"
if {$misses} {
  fail "$misses checks below their margin"
}
puts "ECO_PATHS PASS"
