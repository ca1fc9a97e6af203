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
proc microns {value} {
  ord::dbu_to_microns $value
}

# Follows a net back through buffers to the pin that drives it.
proc driver {net} {
  while {$net ne "NULL"} {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq {}} {
      return [lindex [$net getBTerms] 0]
    }
    if {![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      return $source
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return {}
}

# Every pin that a net reaches through buffers.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[loads [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# OUTLINE
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - $aspect_ratio) < 0.01 * $aspect_ratio}] [format "core %.1f x %.1f um, %.3f wide to tall (%.2f)" \
  [microns [$core dx]] [microns [$core dy]] $aspect $aspect_ratio]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# The core is held to the size the chip owner set for the release, and the utilization only to the repair
# room above its starting figure. That figure is the utilization of flow/settings.tcl, which must be the one
# that the floorplan stage measured on this netlist and outline.
lassign $core_size frozen_width frozen_height
check [expr {abs([microns [$core dx]] - $frozen_width) < 0.01 && abs([microns [$core dy]] - $frozen_height) < 0.01}] \
  [format "core %.2f x %.2f um, frozen at %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]
set utilization_repair 0.07
set measured ""
set floorplan_log $::env(FLOW_DIR)/floorplan.log
if {[file readable $floorplan_log]} {
  set file [open $floorplan_log]
  regexp -line {^FLOORPLAN cells .* utilization ([0-9.]+) %} [read $file] -> measured
  close $file
}
check [expr {$measured ne "" && abs($measured - 100 * $utilization) < 0.051}] \
  [format "starting utilization %.1f %% in flow/settings.tcl, %s %% measured by the floorplan stage (%s)" \
    [expr {100 * $utilization}] [expr {$measured eq "" ? "none" : $measured}] $floorplan_log]
set used [expr {$area / $core_area}]
check [expr {$used <= $utilization + $utilization_repair}] \
  [format "utilization %.1f %% (started at %.1f %%, at most %.0f points of repair on top)" \
    [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_repair}]]

# MACROS AND CHANNELS
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set macros [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set flops [concat {*}$scan_swap]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq "R0"}] "$name in [$inst getOrient], pins facing south"
  set column [expr {[$box xMin] == [$core xMin] ? "west" : [$box xMax] == [$core xMax] ? "east" : ""}]
  check [expr {$column ne ""}] "$name flush with the [expr {$column eq {} ? {west or east} : $column}] core edge"

  # The channel runs from the macro's south edge to the next macro below, or to the core's south edge.
  set floor [$core yMin]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] == [$box xMin] && [$other_box yMax] <= [$box yMin]} {
      set floor [expr {max($floor, [$other_box yMax])}]
    }
  }
  set gap [microns [expr {[$box yMin] - $floor}]]
  set low [expr {$floor == [$core yMin] ? $floor : $floor + [ord::microns_to_dbu $macro_halo]}]
  set high [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo]}]
  set rows_low [expr {$high - [ord::microns_to_dbu [expr {$macro_halo + ($channel_rows + 1) * $row_height}]]}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $low && [$row_box yMax] <= $high && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      incr rows
    }
  }
  set least [expr {2 * $macro_halo + $channel_rows * $row_height}]
  check [expr {$gap >= $least - 0.005 && $rows >= $channel_rows}] \
    [format "%s channel %.1f um (at least %.1f), %d full rows between the halos (%d)" $name $gap $least $rows $channel_rows]

  # Registers that drive a macro input or take its read data sit in that channel.
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set source [driver $net]
      if {$source ne {} && [string match *dbITerm $source] && [[$source getMTerm] getName] eq "Q"} {
        lappend registers [$source getInst]
      }
    } else {
      foreach load [loads $net] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend registers [$load getInst]
        }
      }
    }
  }
  set outside {}
  foreach register [lsort -unique $registers] {
    if {[[$register getMaster] getName] ni $flops} continue
    set register_box [$register getBBox]
    set x [expr {([$register_box xMin] + [$register_box xMax]) / 2}]
    set y [expr {([$register_box yMin] + [$register_box yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < max($low, $rows_low) || $y > $high} {
      lappend outside [format "%s (%.0f, %.0f)" [$register getName] [microns $x] [microns $y]]
    }
  }
  check [expr {[llength $registers] > 0 && [llength $outside] == 0}] \
    [format "%s: %d port registers, %d outside its channel (%.0f to %.0f um) %s" $name [llength [lsort -unique $registers]] \
      [llength $outside] [microns [expr {max($low, $rows_low)}]] [microns $high] [lrange $outside 0 2]]
}

# Each column north to south as flow/settings.tcl lists its wrappers
foreach side {west east} listed [list $west_column $east_column] {
  set placed {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {($side eq "west" && [$box xMin] == [$core xMin]) || ($side eq "east" && [$box xMax] == [$core xMax])} {
      lappend placed [regsub {\.u_macro$} [$inst getName] {}]
    }
  }
  check [expr {$placed eq $listed}] "$side column north to south: $placed (settings: $listed)"
}

# PINS
set die [$block getDieArea]
foreach side {north south east west} {
  set misplaced {}
  foreach port [get_ports $pins($side)] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [dict get {north yMax south yMin east xMax west xMin} $side]
    if {[$pin_box $edge] != [$die $edge]} {
      lappend misplaced [$bterm getName]
    }
  }
  check [expr {[llength $misplaced] == 0}] "$pins($side) on the $side edge [lrange $misplaced 0 4]"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD and Q to its scan_out port, buffers included.
set_mode func
set domain [dict create]
foreach {clock chains} $scan_chains {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
set scan_en [[$block findBTerm scan_en] getNet]
set chained [dict create]
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set tail [driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set members {}
    while {$tail ne {} && [string match *dbITerm $tail] && [[$tail getMTerm] getName] eq "Q"} {
      set flop [$tail getInst]
      if {[dict exists $chained $flop] || $flop in $members} break
      lappend members $flop
      set tail [driver [[$flop findITerm SCD] getNet]]
    }
    set head [expr {$tail ne {} && [string match *dbBTerm $tail] ? [$tail getName] : "?"}]
    set strangers [lmap flop $members {expr {[dict exists $domain $flop] && [dict get $domain $flop] eq $clock ? [continue] : [$flop getName]}}]
    set unshifted [lmap flop $members {expr {[driver [[$flop findITerm SCE] getNet]] eq [$block findBTerm scan_en] ? [continue] : [$flop getName]}}]
    # A synchronizer's first stage takes a port, a tie or another clock's register and feeds only the
    # next stage's D pin.
    set last [lindex $members 0]
    set first_stage 0
    if {$last ne {}} {
      set source [driver [[$last findITerm D] getNet]]
      set foreign [expr {$source eq {} || [string match *dbBTerm $source] ||
                         [[[$source getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} ||
                         ([dict exists $domain [$source getInst]] && [dict get $domain [$source getInst]] ne $clock)}]
      set readers [lmap load [loads [[$last findITerm Q] getNet]] {expr {[[$load getMTerm] getName] eq "SCD" ? [continue] : $load}}]
      set staged [expr {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"}]
      set first_stage [expr {$foreign && $staged}]
    }
    check [expr {$head eq "scan_in\[$chain\]" && [llength $members] > 0 && [llength $strangers] == 0 &&
                 [llength $unshifted] == 0 && !$first_stage}] \
      "chain $chain: $head to scan_out\[$chain\], [llength $members] $clock flops, [llength $strangers] of another clock, [llength $unshifted] without scan_en, ends on a synchronizer's first stage: $first_stage"
    foreach flop $members {
      dict set chained $flop $chain
    }
  }
}
set loose [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in [dict values $scan_swap] && ![dict exists $chained $inst] ? [$inst getName] : [continue]}}]
check [expr {[llength $loose] == 0}] "every scan flop is on a chain ([llength $loose] not: [lrange $loose 0 2])"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top [[$tech findLayer Metal5] getRoutingLevel]
lassign [split $signal_layers -] low high
check [expr {[[$tech findLayer $high] getRoutingLevel] <= $top && [$block getMaxRoutingLayer] <= $top}] \
  "signals routed on $signal_layers, at most Metal5 (database: [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName])"
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top} {
      lappend above [$net getName]
      break
    }
  }
}
check [expr {[llength $above] == 0}] "no signal wire above Metal5 ([llength $above] nets: [lrange $above 0 2])"

if {$failures} {
  error "CHECK $failures failed"
}
