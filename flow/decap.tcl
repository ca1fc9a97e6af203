set input $::env(FLOW_DIR)/global_route.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# FREE SITES
# Decap takes free sites only, after every tree, twin, repair and antenna cell has its place, so no placed
# cell moves and the global routes stay valid. Macros and their halos count as taken.
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_bottom [lindex [[lindex $rows 0] getOrigin] 1]
set halo [ord::microns_to_dbu $macro_halo]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  set first [expr {max(0, ([$box yMin] - $margin - $row_bottom) / $row_height)}]
  set last [expr {min([llength $rows] - 1, ([$box yMax] + $margin - $row_bottom - 1) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}

# Free gaps of each row in sites, as {row first_site sites}
set gaps {}
set index 0
foreach row $rows {
  lassign [$row getOrigin] x0 y0
  set end [expr {$x0 + [$row getSiteCount] * $site_width}]
  set cursor $x0
  set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
  lappend spans [list $end $end]
  foreach span $spans {
    lassign $span from to
    if {$from > $cursor} {
      set first [expr {($cursor - $x0 + $site_width - 1) / $site_width}]
      set stop [expr {min([$row getSiteCount], ($from - $x0) / $site_width)}]
      if {$stop > $first} {
        lappend gaps [list $index $first [expr {$stop - $first}]]
      }
    }
    set cursor [expr {max($cursor, $to)}]
  }
  incr index
}

# DECAP CELLS
set masters [lmap name $decap_cells {$db findMaster $name}]
set widths [lmap master $masters {expr {[$master getWidth] / $site_width}}]
set smallest [tcl::mathfunc::min {*}$widths]
set count 0
set decap_area 0.0

# Fills sites from..to of a row, the widest cells first, and returns the sites used.
proc fill_span {index from to} {
  global rows site_width masters widths smallest block count decap_area
  set row [lindex $rows $index]
  lassign [$row getOrigin] x0 y0
  set used 0
  set site $from
  foreach master $masters width $widths {
    while {$site + $width <= $to} {
      set inst [odb::dbInst_create $block $master decap_[incr count]]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x0 + $site * $site_width}] $y0
      $inst setPlacementStatus FIRM
      set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * \
                                          [ord::dbu_to_microns [$master getHeight]]}]
      incr site $width
      incr used $width
    }
  }
  return $used
}

# Takes the part from..to out of a gap list entry, leaving what stays free
proc take_part {gap from to} {
  lassign $gap index first sites
  set left {}
  if {$from > $first} {
    lappend left [list $index $first [expr {$from - $first}]]
  }
  if {$first + $sites > $to} {
    lappend left [list $index $to [expr {$first + $sites - $to}]]
  }
  return $left
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_decap_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set target [expr {$decap_share * $cell_area}]

# BESIDE THE CLOCK CELLS
# The cells that drive clock nets come in tree order, root muxes and root gates first, then the upper tree
# buffers, then the leaf buffers, gates and twins. Each takes one decap cell in the free sites nearest to
# it, in its own row or the rows beside, up to decap_clock_reach away, until decap_clock_share of the
# target is placed.
lassign [clock_tree_walk] upper leaves
set clock_cells {}
foreach net [concat $upper $leaves] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ni $clock_cells} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set reach [expr {[ord::microns_to_dbu $decap_clock_reach] / $site_width}]
set by_row [dict create]
foreach gap $gaps {
  dict lappend by_row [lindex $gap 0] $gap
}
set budget [expr {$decap_clock_share * $target}]
set served 0
foreach inst $clock_cells {
  if {$decap_area >= $budget} break
  set box [$inst getBBox]
  set row_index [expr {([$box yMin] - $row_bottom) / $row_height}]
  lassign [[lindex $rows $row_index] getOrigin] x0
  set left [expr {([$box xMin] - $x0) / $site_width}]
  set right [expr {([$box xMax] - $x0) / $site_width}]
  set best {}
  foreach index [list $row_index [expr {$row_index - 1}] [expr {$row_index + 1}]] {
    if {![dict exists $by_row $index]} continue
    foreach gap [dict get $by_row $index] {
      lassign $gap - first sites
      foreach width $widths {
        if {$sites < $width} continue
        # Nearest start of a cell of this width inside the gap, measured to the clock cell's edges
        set start [expr {min(max($first, $right), $first + $sites - $width)}]
        if {$start + $width <= $left} {
          set start [expr {$first + $sites - $width}]
        }
        set distance [expr {$start >= $right ? $start - $right : ($start + $width <= $left ? $left - $start - $width : 0)}]
        if {$distance > $reach} continue
        set cost [expr {$distance + ($index != $row_index) * $reach - $width}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $gap $start $width]
        }
        break
      }
    }
  }
  if {$best eq {}} continue
  lassign $best cost index gap start width
  set used [fill_span $index $start [expr {$start + $width}]]
  set kept [lsearch -all -inline -not -exact [dict get $by_row $index] $gap]
  dict set by_row $index [concat $kept [take_part $gap $start [expr {$start + $used}]]]
  incr served
}
set clock_count $count
set clock_area $decap_area
puts [format "DECAP beside %d of %d clock cells: %d cells, %.0f um2" $served [llength $clock_cells] $clock_count $clock_area]

# BY SWITCHING POWER
# The rest is shared among square bins of decap_bin by the switching and internal power of their cells at
# the default activity, and each bin takes its share from its own free sites, at most half of them, so that
# the repairs after routing still find room.
set bin [ord::microns_to_dbu $decap_bin]
set power [dict create]
set total_power 0.0
set_mode func
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_decap_* [$master getName]] || [$master getName] in $fill_cells} continue
  set figures [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]]
  if {[llength $figures] != 4} {
    error "DECAP instance power of [$inst getName] not understood"
  }
  set dynamic [expr {[lindex $figures 0] + [lindex $figures 1]}]
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + $dynamic}]
  set total_power [expr {$total_power + $dynamic}]
}

set free [dict create]
dict for {index row_gaps} $by_row {
  lassign [[lindex $rows $index] getOrigin] x0 y0
  foreach gap $row_gaps {
    lassign $gap - first sites
    set x [expr {$x0 + ($first + $sites / 2) * $site_width}]
    dict lappend free [list [expr {$x / $bin}] [expr {$y0 / $bin}]] $gap
  }
}

# Fills the free gaps of a bin with up to the given area, and keeps what stays free
proc fill_bin {key want} {
  global free site_area smallest decap_area
  set before $decap_area
  set kept {}
  foreach gap [dict get $free $key] {
    lassign $gap index first sites
    set missing [expr {$want - ($decap_area - $before)}]
    if {$missing <= 0 || $sites < $smallest} {
      lappend kept $gap
      continue
    }
    set stop [expr {$first + min($sites, int(ceil($missing / $site_area)) + $smallest)}]
    set used [fill_span $index $first $stop]
    lappend kept {*}[take_part $gap $first [expr {$first + $used}]]
  }
  dict set free $key $kept
  expr {$decap_area - $before}
}

set site_area [expr {[ord::dbu_to_microns $site_width] * [ord::dbu_to_microns $row_height]}]
set ranked [lsort -real -decreasing -index 1 [lmap key [dict keys $power] {list $key [dict get $power $key]}]]
set room [dict map {key bin_gaps} $free {
  expr {0.5 * $site_area * [tcl::mathop::+ 0 {*}[lmap gap $bin_gaps {lindex $gap 2}]]}
}]
set remaining [expr {$target - $clock_area}]
foreach pass {share room} {
  foreach item $ranked {
    lassign $item key bin_power
    if {$remaining <= 0} break
    if {![dict exists $free $key]} continue
    set want [expr {min($remaining, [dict get $room $key])}]
    if {$pass eq "share"} {
      set want [expr {min($want, $target * $bin_power / $total_power)}]
    }
    set placed [fill_bin $key $want]
    dict set room $key [expr {[dict get $room $key] - $placed}]
    set remaining [expr {$remaining - $placed}]
  }
}
puts [format "DECAP by switching power: %d cells, %.0f um2" [expr {$count - $clock_count}] [expr {$decap_area - $clock_area}]]
puts [format "DECAP %d cells, %.0f um2, %.2f%% of the standard-cell area (%.0f um2)" $count $decap_area \
      [expr {100 * $decap_area / $cell_area}] $cell_area]
if {$decap_area < $target * 0.95} {
  error "DECAP [format %.0f $decap_area] um2 placed, short of [format %.0f $target] um2"
}

global_connect
check_placement -verbose

write_db $results/decap.odb
write_def $results/decap.def
