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

# Takes the sinks of a net off it, through the buffers on the net, which go, and with through_inverters
# through its inverters as well. Synthesis and placement leave inverter pairs on the scan nets, and the
# nets between them would otherwise be left to repair, which sees no timing on them. Returns the sinks of
# the net's own polarity and those behind an odd number of inverters, each as (x y pin), and the number of
# cells removed. Without through_inverters an inverter stays as a sink, with its own net beyond it.
proc take_sinks {root {through_inverters 0}} {
  set sinks {}
  set inverted {}
  set queue [list $root 0]
  set repeaters {}
  while {[llength $queue]} {
    set queue [lassign $queue net flipped]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [$inst findITerm X]
        lappend repeaters $inst $output
        lappend queue [$output getNet] $flipped
      } elseif {$through_inverters && [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm Y]
        lappend repeaters $inst $output
        lappend queue [$output getNet] [expr {!$flipped}]
      } elseif {$flipped} {
        lappend inverted [concat [pin_location $iterm] [list $iterm]]
      } else {
        lappend sinks [concat [pin_location $iterm] [list $iterm]]
      }
    }
  }
  foreach {inst output} $repeaters {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach item [concat $sinks $inverted] {
    [lindex $item 2] disconnect
  }
  list $sinks $inverted [expr {[llength $repeaters] / 2}]
}

# Builds the levels of a scan tree over the sinks, named after the given prefix, until the top level has at
# most scan_tree_fanout pins. Returns the top level's items, the nets and cells made, and the level count.
proc tree_levels {prefix sinks} {
  global block db scan_masters scan_tree_fanout scan_tree_buffers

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
  set nets {}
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
      set inst [odb::dbInst_create $block $master ${prefix}_tree_${level}_$index]
      set net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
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
    incr level
  }
  list $items $nets $instances $level
}

# Drives the items from a cell beside the port pin: a buffer, or for the inverted sinks an inverter of the
# same strength.
proc port_driver {port root items px py inverting} {
  global block db scan_tree_buffers
  set cell [tree_buffer [span [concat $items [list [list $px $py]]]] $scan_tree_buffers]
  set input A
  set output X
  set name ${port}_buffer
  if {$inverting} {
    regsub {_buf_} $cell _inv_ cell
    set output Y
    set name ${port}_inverter
  }
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [expr {$inverting ? "${port}_inverted" : "${port}_buffered"}]]
  [$inst findITerm $input] connect $root
  [$inst findITerm $output] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  $inst setLocation [ord::microns_to_dbu $px] [expr {[ord::microns_to_dbu $py] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  list $net $inst
}

foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  lassign [take_sinks $root 1] sinks inverted removed

  # Port buffer, beside the pin
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Levels, then the cell at the port for each polarity
  set nets [list $root]
  set instances {}
  set buffers 0
  set levels {}
  foreach {prefix group inverting} [list $port $sinks 0 ${port}_inverted $inverted 1] {
    if {![llength $group]} continue
    lassign [tree_levels $prefix $group] items level_nets level_instances level
    lassign [port_driver $port $root $items $px $py $inverting] net inst
    lappend nets {*}$level_nets $net
    lappend instances {*}$level_instances $inst
    incr buffers [llength $level_instances]
    lappend levels $level
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $instances {
    $inst setDoNotTouch 1
  }
  puts [format "SCAN %s tree: %d sinks and %d inverted, %d buffers in %s levels below the port cells, %d buffers and inverters removed" \
        $port [llength $sinks] [llength $inverted] $buffers [join $levels " and "] $removed]
}

# RESET TREES
# Left to timing repair, a reset net of many sinks became chains of small buffers, 22 deep on the core
# reset, where the recovery checks want the release early at every clear pin. A net with more sinks than
# reset_tree_fanout gets a tree like the scan trees instead. Its levels are named by what they drive: leaf
# buffers drive the flops, twigs drive leaves, branches drive twigs, and the root beside the scan bypass
# drives the top level. The synchronizer, its bypass and the root stand at the centre of the top level, so
# that no trunk is needed to reach the far side of the core.
# The tree is built for its latest arrival and not balanced: removal only wants the release after the
# clock edge, and the shortest branch still passes the bypass and one buffer at every level.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_box [$block getCoreArea]
set core_limits [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  ord::dbu_to_microns $value
}]
set channels {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
    x0 y0 x1 y1
  lappend channels [list $x0 $x1 [expr {$y0 - 2 * $macro_halo - $channel_rows * $row_height}] $y0]
  lappend macro_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# A group centre that falls on a macro or its halo goes to the nearest edge of the halo, where the
# detailed placement finds rows.
proc clear_of_macros {x y} {
  global macro_boxes core_limits
  lassign $core_limits cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0 + 5.0), $cx1 - 5.0)}]
  set y [expr {min(max($y, $cy0 + 5.0), $cy1 - 5.0)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 2.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2.0}] $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - 2.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2.0}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
    }
  }
  list $x $y
}

proc place_at {inst x y} {
  lassign [clear_of_macros $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  list $x $y
}

proc add_tree_buffer {master name x y items} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  place_at $inst $x $y
  return $inst
}

# A net that joins two macro channels runs round the macro between them, up to four times its span, so
# the two lowest levels are grouped within each channel and within the rest of the core apart.
proc channel_groups {items fanout} {
  global channels
  set zones [dict create]
  foreach item $items {
    lassign $item x y pin
    set zone core
    foreach channel $channels {
      lassign $channel x0 x1 y0 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set zone $channel
        break
      }
    }
    dict lappend zones $zone $item
  }
  set groups {}
  dict for {zone members} $zones {
    lappend groups {*}[fanout_groups $members $fanout]
  }
  return $groups
}

# In build 9 of release 3.0 a twig net grouped within a channel spanned the channel, 685 um, and its
# buffer took 0.35 ns. A leaf or twig group whose box is longer than reset_tree_span on either side is cut
# in two until none is.
proc short_groups {groups} {
  global reset_tree_span
  set short {}
  foreach group $groups {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set length [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $group] > 1 && $length > $reset_tree_span} {
      lappend short {*}[short_groups [split_groups $group 2]]
    } else {
      lappend short $group
    }
  }
  return $short
}

# A spare flop shares a leaf net with the registers around it, and the leaf buffer stands beside it, so
# that the flop has the net's shortest wire and every register lies later. By distance alone a spare flop
# 10 um nearer than the farthest register still came out latest of its domain on the routed net. A
# group's spare flops must lie within reset_spare_guard of their centre, which the buffer takes, and a
# register must lie farther than that. Otherwise each spare flop takes a leaf buffer of its own.
# Returns each group with the buffer's place.
proc leaf_groups {items} {
  global reset_tree_fanout spare_prefix reset_spare_guard
  set placed {}
  foreach group [short_groups [channel_groups $items $reset_tree_fanout]] {
    set registers {}
    set spares {}
    foreach item $group {
      if {[string match ${spare_prefix}*_flop [[[lindex $item 2] getInst] getName]]} {
        lappend spares $item
      } else {
        lappend registers $item
      }
    }
    lassign [centroid $group] cx cy
    if {![llength $spares]} {
      lappend placed [list [list $cx $cy] $group]
      continue
    }
    if {![llength $registers]} {
      foreach item $spares {
        lappend placed [list [lrange $item 0 1] [list $item]]
      }
      continue
    }
    lassign [centroid $spares] bx by
    set farthest [tcl::mathfunc::max {*}[lmap item $registers {
      expr {abs([lindex $item 0] - $bx) + abs([lindex $item 1] - $by)}
    }]]
    set spread [tcl::mathfunc::max {*}[lmap item $spares {
      expr {abs([lindex $item 0] - $bx) + abs([lindex $item 1] - $by)}
    }]]
    set found {}
    if {$spread <= $reset_spare_guard && $farthest > $spread + $reset_spare_guard} {
      set found [list $bx $by]
    }
    if {$found ne {}} {
      lappend placed [list $found $group]
      continue
    }
    foreach item $spares {
      lappend placed [list [lrange $item 0 1] [list $item]]
    }
    lappend placed [list [centroid $registers] $registers]
  }
  return $placed
}

set bypasses [lsort [lmap inst [$block getInsts] {
  expr {[string match u_clock_reset.*.scan_bypass [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $bypasses] != 9} {
  error "RESET [llength $bypasses] scan bypasses found, 9 expected"
}
set level_names {leaf twig branch}

# Box of the items' places, each item's own box when it has one
proc items_box {items} {
  set boxes [lmap item $items {
    expr {[llength $item] > 5 ? [lindex $item 5] : [list {*}[lrange $item 0 1] {*}[lrange $item 0 1]]}
  }]
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
       [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
       [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
       [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

foreach name $bypasses {
  set bypass [$block findInst $name]
  regexp {^u_clock_reset\.u_(\w+)\.scan_bypass$} $name -> tag
  set short [regsub {_reset} $tag {}]
  set root [[$bypass findITerm X] getNet]
  lassign [take_sinks $root] sinks inverted removed
  if {[llength $sinks] <= $reset_tree_fanout} {
    foreach item $sinks {
      [lindex $item 2] connect $root
    }
    puts [format "RESET %s: %d sinks on the bypass, no tree, %d repeaters removed" $tag [llength $sinks] $removed]
    continue
  }

  # Levels
  # Each buffer goes first to its group's centre. A buffer above the leaves keeps the box of the places
  # that its loads can take, for the pass from the root below.
  set items $sinks
  set level 0
  set nets [list $root]
  set instances {}
  set counts {}
  set loads_of [dict create]
  # A top level longer than reset_tree_span on either side, with a level name left, gets one level more.
  # The root of pix drove five twigs 790 um apart in a column, and its net reached 0.205 ns of slew.
  while {[llength $items] > $reset_tree_fanout || ($level > 0 && $level < [llength $level_names]
                                                   && [llength [short_groups [list $items]]] > 1)} {
    if {$level == 0} {
      set placed [leaf_groups $items]
    } elseif {$level == 1} {
      set placed [lmap group [short_groups [channel_groups $items $reset_tree_fanout]] {list [centroid $group] $group}]
    } elseif {[llength $items] <= $reset_tree_fanout} {
      set placed [lmap group [short_groups [list $items]] {list [centroid $group] $group}]
    } else {
      set placed [lmap group [fanout_groups $items $reset_tree_fanout] {list [centroid $group] $group}]
    }
    set groups [lmap entry $placed {lindex $entry 1}]
    if {$level >= [llength $level_names]} {
      error "RESET $tag: [llength $groups] groups at level $level ($counts), over [llength $level_names] levels below the root"
    }
    set kind [lindex $level_names $level]
    set items {}
    set index 0
    foreach entry $placed {
      lassign $entry place group
      lassign $place cx cy
      incr index
      set master [tree_buffer [span [concat $group [list [list $cx $cy]]]] $reset_tree_buffers]
      set inst [add_tree_buffer $master reset_${kind}_${short}_$index $cx $cy $group]
      lassign [pin_location [$inst findITerm A]] ax ay
      set box [expr {$level == 0 ? [list $cx $cy $cx $cy] : [items_box $group]}]
      lappend items [list $ax $ay [$inst findITerm A] $cx $cy $box]
      dict set loads_of [$inst getName] [list $level $group]
      lappend nets [[$inst findITerm X] getNet]
      lappend instances $inst
    }
    lappend counts $kind [llength $groups]
    incr level
  }

  # Centre of the top level
  set xs [lmap item $items {lindex $item 3}]
  set ys [lmap item $items {lindex $item 4}]
  lassign [clear_of_macros [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                           [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]] rx ry

  # From the root down, every branch and twig moves to the point of its box nearest its driver, so that
  # each net runs from the side of its loads that faces the driver. With the branches near their groups'
  # centres a branch net over the channels of a macro column ran round the macros, 2.6 mm of wire and
  # 0.25 ns of slew, and the root net had 0.34 ns. Leaves stay over their flops.
  set queue [lmap item $items {list [[lindex $item 2] getInst] $rx $ry}]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst px py
    lassign [dict get $loads_of [$inst getName]] load_level group
    if {$load_level == 0} continue
    lassign [items_box $group] x0 y0 x1 y1
    lassign [place_at $inst [expr {min(max($px, $x0), $x1)}] [expr {min(max($py, $y0), $y1)}]] bx by
    foreach item $group {
      lappend queue [list [[lindex $item 2] getInst] $bx $by]
    }
  }
  set items [lmap item $items {concat [pin_location [lindex $item 2]] [list [lindex $item 2]]}]

  # Synchronizer, bypass and root
  # The bypass is the strongest mux and is kept from resizing. The synchronizer's own cells move with it.
  # Any other load of the second stage, the next flop of its scan chain, stays behind, so it gets a buffer
  # beside the synchronizer and the long wire hangs on that buffer rather than on the bypass input.
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match u_clock_reset.u_${tag}.* [$inst getName]] && $inst ne $bypass} {
      place_at $inst [expr {$rx - 12.0}] $ry
      incr moved
    }
  }
  $bypass swapMaster [$db findMaster $reset_bypass]
  place_at $bypass $rx $ry
  $bypass setDoNotTouch 1
  set stages [lmap inst [$block getInsts] {
    expr {[string match u_clock_reset.u_${tag}.second_stage* [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $stages] != 1} {
    error "RESET $tag: [llength $stages] second synchronizer stages found, 1 expected"
  }
  set stage_net [[[lindex $stages 0] findITerm Q] getNet]
  set others [lmap iterm [$stage_net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $bypass ? $iterm : [continue]}
  }]
  if {[llength $others]} {
    foreach iterm $others {
      $iterm disconnect
    }
    set inst [add_tree_buffer sg13g2_buf_1 reset_scan_${short} [expr {$rx - 12.0}] [expr {$ry - $row_height}] \
              [lmap iterm $others {list 0 0 $iterm}]]
    [$inst findITerm A] connect $stage_net
    $inst setDoNotTouch 1
  }
  set master [tree_buffer [span [concat $items [list [list $rx $ry]]]] $reset_tree_buffers]
  set inst [add_tree_buffer $master reset_root_${short} [expr {$rx + 10.0}] $ry $items]
  [$inst findITerm A] connect $root
  lappend nets [[$inst findITerm X] getNet]
  lappend instances $inst
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $instances {
    $inst setDoNotTouch 1
  }
  set levels_text {}
  foreach {kind count} $counts {
    set levels_text [linsert $levels_text 0 "$count [dict get {leaf leaves twig twigs branch branches} $kind]"]
  }
  puts [format "RESET %s tree: %d sinks, root at (%.0f, %.0f) with %d synchronizer cells, %s, %d buffers, %d repeaters removed" \
        $tag [llength $sinks] $rx $ry $moved [join $levels_text ", "] [llength $instances] $removed]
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

# ENABLE GATES
# The wrappers' enable gates that global placement marked are kept from every later repair. They are
# marked dont_touch only here, since the scan trees above reconnect their scan_mode inputs.
set enable_gates 0
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst enable_gate] ne "NULL"} {
    $inst setDoNotTouch 1
    incr enable_gates
  }
}
puts "PLACEMENT $enable_gates enable gates kept from repair"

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
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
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
# The crossing spares' ties are fixed once they have found their place beside the synchronizers.
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}x*_tie [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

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
