set input $::env(FLOW_DIR)/tie_cells.odb
source flow/load.tcl

set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# CHANNEL REGISTERS
# The registers that drive an SRAM input or take its read data, and the ties on its pins, are held to the
# channel below it while the cells are spread, so that no logic or long wire sits between them and the
# macro. So is a gate that drives only pins of the macro, the wrapper's enable gate, whose weak rising
# output would otherwise pull a long wire to the pins. The regions go again afterwards, as they would keep
# clock and repair cells out of the channels.
set flops [concat {*}$scan_swap]

# The pins that a net reaches in the given direction, through buffers.
proc through_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "back") != [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found $iterm
      continue
    }
    set next [[$inst findITerm [expr {$direction eq "back" ? "A" : "X"}]] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[through_buffers $next $direction]
    }
  }
  return $found
}

set enable_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo]}]
  set bottom [expr {$top - [ord::microns_to_dbu [expr {($channel_rows + 1) * $row_height}]]}]
  set region [odb::dbRegion_create $block "channel_[$inst getName]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set ends [through_buffers $net [expr {[$iterm isInputSignal] ? "back" : "forward"}]]
    foreach other $ends {
      set member [$other getInst]
      set master [[$member getMaster] getName]
      set pin [[$other getMTerm] getName]
      set macro_only [expr {[$other isOutputSignal] && $master ni $flops}]
      foreach load [[$other getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set macro_only 0
        }
      }
      if {$macro_only && $master ni {sg13g2_tiehi sg13g2_tielo}} {
        lappend enable_gates $member $iterm
      }
      if {($master in $flops && $pin in {Q D}) || $master in {sg13g2_tiehi sg13g2_tielo} || $macro_only} {
        if {[$member getRegion] eq "NULL"} {
          $region addInst $member
          incr count
        }
      }
    }
  }
  puts "FLOORPLAN [$inst getName]: $count registers, gates and ties held to its channel"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

# The placer leaves an enable gate anywhere in its channel, and the flow's repair does not see the macro
# pins' own slew limit, so each gate goes to the channel's top row under the first pin it drives. It also
# takes the next drive strength, and a mark by which detailed placement keeps later repairs from sizing it
# down again, as the clock tree stage's did. Behind an enable input of 0.67 ns slew, sign-off read
# 0.600 ns at the command FIFO's write pins from the single-strength gate, against their limit of
# 0.595 ns.
set moved {}
foreach {gate iterm} $enable_gates {
  if {$gate in $moved} continue
  if {[regsub {_1$} [[$gate getMaster] getName] _2 stronger]} {
    set stronger_master [[ord::get_db] findMaster $stronger]
    if {$stronger_master ne "NULL"} {
      $gate swapMaster $stronger_master
    }
  }
  odb::dbBoolProperty_create $gate enable_gate 1
  lassign [$iterm getAvgXY] found x y
  set macro_box [[$iterm getInst] getBBox]
  set row_y [expr {[$macro_box yMin] - [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]}]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $row_y
  lappend moved $gate
}
puts "FLOORPLAN [llength $moved] enable gates moved under their macro pins"

# Timing-driven placement leaves its trial buffers in the netlist. They come out again, and repair after
# placement puts back those that setup or the fanout and slew limits need; its inverter pairs can't be
# removed and stay.
set trial_buffers [lmap inst [$block getInsts] {
  expr {[regexp {^(rebuffer|split)} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $trial_buffers]} {
  remove_buffers {*}$trial_buffers
}
puts "PLACEMENT [llength $trial_buffers] buffers of timing-driven placement removed"
foreach region [$block getRegions] {
  foreach member [$region getRegionInsts] {
    $region removeInst $member
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/global_place.odb
write_def $results/global_place.def
