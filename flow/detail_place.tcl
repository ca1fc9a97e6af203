set input $::env(FLOW_DIR)/scan_stitch.odb
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_swap]

# PORT BUFFERS
# Every port gets a buffer of its own between it and the logic. buffer_ports leaves out the ports under case
# analysis, so scan_en and scan_mode get theirs with their trees below.
buffer_ports -inputs -outputs

# buffer_ports also leaves out a port that placement has already given a single buffer, as it did
# core_rst_n and ring_rst_n. Later repairs took that buffer for an ordinary one and removed it, which left
# ring_rst_n on its synchronizers' pins, so the buffer at each reset port is marked dont_touch.
foreach port {core_rst_n pix_rst_n ring_rst_n} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "PORT $port drives [llength $loads] pins, not a single buffer"
  }
  [[lindex $loads 0] getInst] setDoNotTouch 1
}

# SCAN TREES
# scan_en and scan_mode are constant in both modes, so no timing repair sees them. Each gets a tree of its
# own instead: the sinks are cut into groups of at most scan_tree_fanout by location, each group gets a
# buffer at its centroid, and the buffers are grouped the same way until the port buffer can drive them.
# The tree is then marked dont_touch, so that later repairs neither rebuild nor resize it.
proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Cuts the items (x y pin) into the given number of groups of nearly equal size, each cut across the
# longer side of the group's box.
proc split_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $items] * double($first) / $count))}]
  concat [split_groups [lrange $sorted 0 $cut-1] $first] \
         [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc fanout_groups {items fanout} {
  if {![llength $items]} {
    return {}
  }
  split_groups $items [expr {int(ceil([llength $items] / double($fanout)))}]
}

# The buffer for a net of the given span in microns, from the sinks' box and the buffer at its centre, out
# of a list of spans and cells.
proc tree_buffer {span buffers} {
  foreach {limit cell} $buffers {
    if {$span <= $limit} {
      return $cell
    }
  }
  return [lindex $buffers end]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  expr {$width + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Takes the sinks of a net off it, through the buffers that placement put on the net, which go. Returns
# the sinks as (x y pin) and the number of buffers removed. An inverter stays as a sink, with its own net
# beyond it.
proc take_sinks {root} {
  set sinks {}
  set queue [list $root]
  set repeaters {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {[$iterm isInputSignal]} {
          lappend repeaters $inst
          lappend queue [[$inst findITerm X] getNet]
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend sinks [concat [pin_location $iterm] [list $iterm]]
      }
    }
  }
  foreach inst $repeaters {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach item $sinks {
    [lindex $item 2] disconnect
  }
  list $sinks [llength $repeaters]
}

foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  lassign [take_sinks $root] sinks removed

  # Port buffer, beside the pin
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Levels
  # The clock tree moves the clock gates and root muxes, so every sink that is no scan flop is grouped
  # apart from the flops and gets the strongest buffer, whatever its span now.
  set flops {}
  set gates {}
  foreach item $sinks {
    if {[[[[lindex $item 2] getInst] getMaster] getName] in $scan_masters} {
      lappend flops $item
    } else {
      lappend gates $item
    }
  }
  set items $sinks
  set level 0
  set buffers 0
  set nets [list $root]
  set instances {}
  while {[llength $items] > $scan_tree_fanout} {
    if {$level == 0} {
      set groups [fanout_groups $flops $scan_tree_fanout]
      set strong [llength $groups]
      lappend groups {*}[fanout_groups $gates $scan_tree_fanout]
    } else {
      set groups [fanout_groups $items $scan_tree_fanout]
      set strong [llength $groups]
    }
    set items {}
    set index 0
    foreach group $groups {
      lassign [centroid $group] cx cy
      incr index
      set master [$db findMaster [tree_buffer [span [concat $group [list [list $cx $cy]]]] $scan_tree_buffers]]
      if {$index > $strong} {
        set master [$db findMaster [lindex $scan_tree_buffers end]]
      }
      # A net never takes the name of a cell, which Verilog readers refuse.
      set inst [odb::dbInst_create $block $master ${port}_tree_${level}_$index]
      set net [odb::dbNet_create $block ${port}_net_${level}_$index]
      [$inst findITerm X] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      set x [expr {[ord::microns_to_dbu $cx] - [$master getWidth] / 2}]
      set y [expr {[ord::microns_to_dbu $cy] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend items [list $cx $cy [$inst findITerm A]]
      lappend nets $net
      lappend instances $inst
    }
    incr buffers [llength $groups]
    incr level
  }
  set span [span [concat $items [list [list $px $py]]]]
  set master [$db findMaster [tree_buffer $span $scan_tree_buffers]]
  set inst [odb::dbInst_create $block $master ${port}_buffer]
  set net [odb::dbNet_create $block ${port}_buffered]
  [$inst findITerm A] connect $root
  [$inst findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  $inst setLocation [ord::microns_to_dbu $px] [expr {[ord::microns_to_dbu $py] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend nets $net
  lappend instances $inst
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $instances {
    $inst setDoNotTouch 1
  }
  puts [format "SCAN %s tree: %d sinks, %d buffers in %d levels below the port buffer, %d repeaters removed" \
        $port [llength $sinks] $buffers $level $removed]
}

# RESET TREES
# Left to timing repair, a reset net of many sinks became chains of small buffers, 22 deep on the core
# reset, where the recovery checks want the release early at every clear pin. A net with more sinks than
# reset_tree_fanout gets a tree like the scan trees instead, below a root buffer beside its scan bypass.
# The tree is built for its latest arrival and not balanced: removal only wants the release after the
# clock edge, and the shortest branch still passes the bypass and one buffer at every level.
proc add_tree_buffer {master name net_name x y items} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [$inst findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

set bypasses [lsort [lmap inst [$block getInsts] {
  expr {[string match u_clock_reset.*.scan_bypass [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $bypasses] != 9} {
  error "RESET [llength $bypasses] scan bypasses found, 9 expected"
}
foreach name $bypasses {
  set bypass [$block findInst $name]
  regexp {^u_clock_reset\.u_(\w+)\.scan_bypass$} $name -> tag
  set root [[$bypass findITerm X] getNet]
  lassign [take_sinks $root] sinks removed
  if {[llength $sinks] <= $reset_tree_fanout} {
    foreach item $sinks {
      [lindex $item 2] connect $root
    }
    puts [format "RESET %s: %d sinks on the bypass, no tree, %d repeaters removed" $tag [llength $sinks] $removed]
    continue
  }

  # Levels
  set items $sinks
  set level 0
  set nets [list $root]
  set instances {}
  while {[llength $items] > $reset_tree_fanout} {
    set groups [fanout_groups $items $reset_tree_fanout]
    set items {}
    set index 0
    foreach group $groups {
      lassign [centroid $group] cx cy
      incr index
      set master [tree_buffer [span [concat $group [list [list $cx $cy]]]] $reset_tree_buffers]
      set inst [add_tree_buffer $master reset_tree_${tag}_${level}_$index reset_net_${tag}_${level}_$index \
                $cx $cy $group]
      lappend items [list $cx $cy [$inst findITerm A]]
      lappend nets [[$inst findITerm X] getNet]
      lappend instances $inst
    }
    incr level
  }

  # Root buffer, beside the bypass
  lassign [pin_location [$bypass findITerm X]] bx by
  set master [tree_buffer [span [concat $items [list [list $bx $by]]]] $reset_tree_buffers]
  set inst [add_tree_buffer $master reset_tree_${tag}_root reset_net_${tag}_root $bx $by $items]
  [$inst findITerm A] connect $root
  lappend nets [[$inst findITerm X] getNet]
  lappend instances $inst
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $instances {
    $inst setDoNotTouch 1
  }
  puts [format "RESET %s tree: %d sinks, %d buffers in %d levels with the root buffer, %d repeaters removed" \
        $tag [llength $sinks] [llength $instances] [expr {$level + 1}] $removed]
}

# SRAM READ CAPTURE
# Each DOUT bit of a core read port drives one register, which is moved under its pin in the first row
# below the halo. The DOUT nets are marked dont_touch, so that no repair puts a buffer on them and the
# read path keeps the load that its clock-to-DOUT figure assumes.
set captures 0
foreach name $sram_read_ports {
  set macro [$block findInst $name.u_macro]
  set bottom [[$macro getBBox] yMin]
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$flop getMaster] isSequential]} {
      error "CAPTURE [$net getName] drives [llength $loads] pins, not one register"
    }
    lassign [$iterm getAvgXY] found x y
    set master [$flop getMaster]
    $flop setLocation [expr {$x - [$master getWidth] / 2}] \
      [expr {$bottom - [ord::microns_to_dbu $macro_halo] - [$master getHeight]}]
    $net setDoNotTouch 1
    incr captures
  }
}
puts "CAPTURE $captures DOUT registers moved under their pins"

# DESIGN REPAIR
# Slew, capacitance and the fanout limit of 8. The margins cover the extracted wires at maximum RC. The
# layout tool's own repair settings come from tools/, and stay with the database.
source tools/repair.tcl
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin

# SRAM TIES
# Repair gives every tied SRAM pin a tie cell of its own, about 250 for each macro. Pins of one value that
# lie within sram_tie_span of each other along the macro edge share one tie cell again, up to the fanout
# limit. The shared tie nets are marked dont_touch, so that later repairs do not part them.
set shared 0
set removed 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]
foreach inst $macros {
  set tied [dict create sg13g2_tiehi {} sg13g2_tielo {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      set master [[$tie getMaster] getName]
      if {[dict exists $tied $master] && [$other isOutputSignal]} {
        lassign [pin_location $iterm] x
        dict lappend tied $master [list $x $iterm $tie $net]
      }
    }
  }
  dict for {master ends} $tied {
    set groups {}
    set group {}
    foreach end [lsort -real -index 0 $ends] {
      if {[llength $group] == $scan_tree_fanout ||
          ([llength $group] && [lindex $end 0] - [lindex $group 0 0] > $sram_tie_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $end
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      lassign [lindex $group [expr {[llength $group] / 2}]] x kept_pin kept_tie kept_net
      foreach end $group {
        lassign $end x iterm tie net
        if {$tie eq $kept_tie} continue
        $iterm disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        $iterm connect $kept_net
        incr removed
      }
      $kept_net setDoNotTouch 1
      incr shared
    }
  }
}
puts "TIES $removed SRAM tie cells removed, $shared shared ones left"
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

set near 0
foreach name $sram_read_ports {
  set macro [$block findInst $name.u_macro]
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} continue
    lassign [$iterm getAvgXY] found x y
    lassign [[lindex $loads 0] getAvgXY] found lx ly
    if {abs($lx - $x) + abs($ly - $y) <= [ord::microns_to_dbu $capture_reach]} {
      incr near
    }
  }
}
puts "CAPTURE $near of $captures DOUT bits drive one register within $capture_reach um of their pin"
if {$near != $captures} {
  error "CAPTURE [expr {$captures - $near}] DOUT bits without their register under the pin"
}

# PLACED TIMING
estimate_parasitics -placement
report_scene_slack
report_checks -path_delay max -group_path_count 5 -scenes func_slow > $results/detail_place_setup.rpt
report_design_area

write_db $results/detail_place.odb
write_def $results/detail_place.def
write_verilog $results/detail_place.v
