set input $::env(FLOW_DIR)/detail_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set failures 0
proc check {passed text} {
  global failures
  if {$passed} {
    puts "CHECK pass  $text"
  } else {
    puts "CHECK FAIL  $text"
    incr failures
  }
}

# CONSTRAINTS
# Reading them has already failed on a name that matches nothing.
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks
  }
  set lines [regexp -all -inline -line {^Warning:.*$} $report]
  check [expr {[llength $lines] == 0}] "$mode: every endpoint is constrained and every register clocked [join $lines {; }]"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps $other"
    }
  }
  check [expr {[llength $faults] == 0}] "[$inst getName] is fixed inside the core, on the grid, clear of other macros [join $faults {, }]"
  lappend placed [$inst getName] $box
}
check [expr {[catch {check_placement} message] == 0}] "no cell overlaps a macro or another cell $message"

# SUPPLIES
foreach net {VDD VSS} {
  check [expr {[catch {check_power_grid -net $net} message] == 0}] "$net reaches every supply shape $message"
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $open] == 0}] "every supply pin is on a supply net ([llength $open] open: [lrange $open 0 4])"

if {$failures} {
  error "CHECK $failures failed"
}
