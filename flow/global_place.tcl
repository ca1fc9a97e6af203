set input $::env(FLOW_DIR)/tie_cells.odb
source flow/load.tcl

set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# CHANNEL REGISTERS
# The registers that drive an SRAM input or take its read data, and the ties on its pins, are held to the
# channel below it while the cells are spread, so that no logic or long wire sits between them and the
# macro. The regions go again afterwards, as they would keep clock and repair cells out of the channels.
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

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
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
      if {($master in $flops && $pin in {Q D}) || $master in {sg13g2_tiehi sg13g2_tielo}} {
        if {[$member getRegion] eq "NULL"} {
          $region addInst $member
          incr count
        }
      }
    }
  }
  puts "FLOORPLAN [$inst getName]: $count registers and ties held to its channel"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density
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
