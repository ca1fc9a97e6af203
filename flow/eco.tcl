set input $::env(FLOW_DIR)/detail_route.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

# Extracts the routed wires with the kit's rules and gives each corner its own copy. The rules hold one
# nominal model, so the capacitance of each copy is scaled by the corner's factor, as sign-off does for
# maximum and minimum RC.
proc extract_corners {{spread {}}} {
  global extraction_rules results rc_spread
  if {$spread eq {}} {
    set spread $rc_spread
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/eco_nominal.spef
  set file [open $results/eco_nominal.spef]
  set nominal [read $file]
  close $file
  foreach {corner factor} $spread {
    set file [open $results/eco_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $factor PF"]
    close $file
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $results/eco_$corner.spef
    }
  }
  file delete $results/eco_nominal.spef
}

# Counts the pins over their slew, capacitance or fanout limit in one scene. A line of the report that is
# neither a violation nor part of its layout stops the stage, so that a changed report never reads as zero.
proc limit_violations {scene} {
  set counts {}
  foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable report {
      report_check_types $option -violators -no_line_splits -scenes $scene
    }
    set count 0
    foreach line [split $report \n] {
      if {[string match {*(VIOLATED)} [string trim $line]]} {
        incr count
      } elseif {![regexp {^(\s*|max (slew|capacitance|fanout)|Pin\s.*|-+|\[(INFO|WARNING) .*)$} $line]} {
        error "ECO unread line in the $kind report of $scene: $line"
      }
    }
    dict set counts $kind $count
  }
  return $counts
}

# One line for each mode and corner, and the total of misses that the repair takes on. Hold counts as a
# miss below eco_hold_margin rather than below zero, because this extraction reads hold at the fast corner
# up to 36 ps better than sign-off does.
proc report_eco {when} {
  global scenes block setup_margin eco_hold_margin hold_misses
  set misses 0
  set hold_misses 0
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set limits [limit_violations $scene]
    puts [format "ECO %-6s %-10s wns %7.3f  tns %8.3f  hold %7.3f  slew %d  cap %d  fanout %d" $when $scene \
          $setup [total_negative_slack -max -scene $scene] $hold \
          [dict get $limits slew] [dict get $limits capacitance] [dict get $limits fanout]]
    incr hold_misses [expr {$hold < $eco_hold_margin}]
    incr misses [expr {($setup < $setup_margin) + ($hold < $eco_hold_margin) + [tcl::mathop::+ {*}[dict values $limits]]}]
  }
  puts [format "ECO %-6s instances %d  nets %d" $when [llength [$block getInsts]] [llength [$block getNets]]]
  return $misses
}

# Pins of each signal net, with the cell, its master and its place.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# Removal gain of a buffer: the most that the early arrival drops behind it, rising or falling.
proc removal_gain {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set gain 0.0
  foreach edge {rise fall} {
    set before [get_property $input arrival_min_$edge]
    set after [get_property $output arrival_min_$edge]
    if {![string is double -strict $before] || ![string is double -strict $after]} {
      return {}
    }
    set gain [expr {max($gain, $after - $before)}]
  }
  return $gain
}

# HOLD RECOVERY
# A hold cell goes when the worst hold slack through it, over both modes and corners, stays at least
# hold_recovery_margin without it. Slack is read again after each removal, so a chain of cells on one
# path gives up only what the path can spare. The merged net keeps the wires of its driver's side until
# it is routed again. Each removed cell is listed with the pins it drove, so that sign-off's hold on those
# paths can be read afterwards.
proc recover_hold {} {
  global block hold_recovery_cells hold_recovery_margin results
  set removed 0
  set instances [llength [$block getInsts]]
  set listing [open $results/eco_hold_recovery.txt w]
  foreach cell [get_cells -quiet hold*] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getName] ni $hold_recovery_cells} continue
    # A cell right behind an input port stays, since its removal would join the port's net to another.
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]} continue
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
    set gain [removal_gain $cell]
    if {![string is double -strict $slack] || $gain eq {} || $slack - $gain < $hold_recovery_margin} continue
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {get_full_name $pin}]
    set master [[$inst getMaster] getName]
    remove_buffers [list $name]
    # The repair keeps some buffers, such as one that feeds an input port's own buffer, and they stay.
    if {[$block findInst $name] ne "NULL"} {
      puts "ECO hold cell $name kept by the repair"
      continue
    }
    puts $listing [format "%s %s %.3f %.3f %s" $name $master $slack $gain $loads]
    incr removed
  }
  close $listing
  if {[llength [$block getInsts]] != $instances - $removed} {
    error "ECO hold recovery removed other cells than its $removed hold cells"
  }
  puts "ECO hold recovery: $removed hold cells removed"
  return $removed
}

# ROUTED TIMING
# The read leads are measured again on the routed wires, since the global-route estimate does not see the
# clock net rule. They are bounded on the nominal extraction, as the project's clock check bounds them.
extract_corners {slow 1.0 fast 1.0}
report_twin_leads routed
check_read_leads routed
extract_corners
set misses [report_eco before]

# EDITS
# The pins of every signal net and the placement of every cell are noted before the edits, so that only
# nets whose pins were added, removed, resized or moved lose their wires afterwards.
set pins_before [net_pins]
set placed_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
add_sram_hold_margin
set recovered [recover_hold]

# Repair runs over all four scenes at once, so a change for one mode is timed in the other too. Slew and
# capacitance come first because they move delays, setup next, and hold last, since its buffers are
# checked against setup in every scene. The constraints create no generated clock, so loading both
# corners mixes no clock latencies.
# Hold is repaired only where it was missed: with a margin above zero the repair also pads every
# endpoint that meets hold narrowly, which here would add some 200 buffers to a layout that passes.
if {$misses} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
}

# The SRAM hold margin is for the repair only. It comes off again, so that the figures after the repair
# compare with those before it.
set macro_clocks [sram_clock_pins]
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $macro_clocks
}
set_mode func

# PLACEMENT
# Cells that the repair left where they were are locked, so that legalizing moves only new, resized and
# moved cells.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $placed_before $name] &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
set touched 0
dict for {name ends} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $ends} {
    incr touched
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO cells new, resized or moved $changed  nets rerouted $touched"
global_route -end_incremental
if {$touched == 0} {
  puts "ECO nothing to repair"
} else {
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/eco_drc.rpt -verbose 1
  check_antennas -report_file $results/eco_antenna.rpt

  extract_corners
  set misses [report_eco after]
  puts "ECO misses left $misses"
}

write_db $results/eco.odb
write_def $results/eco.def
puts [format "ECO %-6s instances %d  nets %d" written [llength [$block getInsts]] [llength [$block getNets]]]
