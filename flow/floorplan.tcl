set input $::env(FLOW_DIR)/synth.v
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# AREA
# Cells count with their scan flops, which replace the plain ones before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_swap [$master getName]]} {
    set master [$db findMaster [dict get $scan_swap [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
lassign $core_size core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "FLOORPLAN core $core_width x $core_height um is off the site and row grid"
}
lassign $core_margin bottom top left right
set core_box [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
set die_box [list 0 0 [expr {$left + $core_width + $right}] [expr {$bottom + $core_height + $top}]]
initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] -y_offset 0 -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Each column stands flush with its core edge, every macro in R0 with its pins on the south edge. A macro's
# pitch is a whole number of rows, so every channel holds exactly channel_rows rows between the two halos,
# with the spare height split evenly over both halos. The 1,024-word macros are taller than the others
# and take a longer pitch.
lassign $core_box core_x0 core_y0 core_x1 core_y1
proc macro_pitch {master} {
  global macro_halo channel_rows row_height
  set height [ord::dbu_to_microns [$master getHeight]]
  set rows [expr {int(ceil(($height + 2 * $macro_halo + $channel_rows * $row_height) / $row_height))}]
  set spare [expr {($rows * $row_height - $height - $channel_rows * $row_height) / 2}]
  return [list $rows $spare $height]
}

set placed 0
foreach side {west east} wrappers [list $west_column $east_column] {
  set row {}
  foreach wrapper $wrappers {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "$wrapper.*"]
    if {[llength $found] != 1} {
      error "FLOORPLAN wrapper $wrapper holds [llength $found] macros, expected one"
    }
    set inst [$block findInst [lindex $found 0]]
    set master [$inst getMaster]
    lassign [macro_pitch $master] pitch_rows spare macro_height
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    if {$row eq {}} {
      set row [expr {int(floor(($core_y1 - $core_y0 - $macro_height - $spare) / $row_height)) - $channel_rows}]
    } else {
      set row [expr {$row - $pitch_rows}]
    }
    if {$row < 0 || 2 * $macro_width > $core_x1 - $core_x0} {
      error "FLOORPLAN the core is too small for the $side column"
    }
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $macro_width}]
    set y [expr {$core_y0 + ($row + $channel_rows) * $row_height + $spare}]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "FLOORPLAN %s at %.2f %.2f um, pitch %d rows, channel from row %d" [$inst getName] $x $y $pitch_rows $row]
    incr placed
  }
  puts [format "FLOORPLAN %s column down to %.2f um, band %.2f um" $side \
    [expr {$core_y0 + $row * $row_height}] [expr {$row * $row_height}]]
}
if {$placed != [llength $macros]} {
  error "FLOORPLAN [llength $macros] macros found, $placed placed"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin of the reference abstract keeps its name, edge, layer and place in the order along its
# edge. A port without a pin there, or a pin without a port, stops the stage. The supply pins are the
# grid's stripes.
set reference [open $pin_reference]
set reference_pins {}
set pin {}
set layer {}
foreach line [split [read $reference] "\n"] {
  set words [string map {";" ""} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set reference_width [lindex $words 1]
      set reference_height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
      set layer {}
    }
    USE {
      if {[lindex $words 1] in {POWER GROUND}} {
        set pin {}
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin eq {}} {
        continue
      }
      if {[llength [get_ports -quiet $pin]] != 1} {
        error "FLOORPLAN pin $pin of $pin_reference is no port of the design"
      }
      lappend reference_pins [list $pin $layer {*}[lrange $words 1 4]]
      set pin {}
    }
    END {
      if {[lindex $words 1] eq "abelia_gdc"} {
        break
      }
    }
  }
}
close $reference
set ports [llength [get_ports *]]
if {[llength $reference_pins] != $ports} {
  error "FLOORPLAN [llength $reference_pins] pins in $pin_reference for $ports ports"
}

# Edges
foreach side {north south east west} {
  set edge_pins($side) {}
}
foreach entry $reference_pins {
  lassign $entry name layer x0 y0 x1 y1
  if {$y1 >= $reference_height - 1e-3} {
    set side north
  } elseif {$y0 <= 1e-3} {
    set side south
  } elseif {$x0 <= 1e-3} {
    set side west
  } elseif {$x1 >= $reference_width - 1e-3} {
    set side east
  } else {
    error "FLOORPLAN pin $name of $pin_reference is on no edge"
  }
  set along [expr {$side in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  lappend edge_pins($side) [list $along $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Spans
# A macro stands at an edge when it lies within its halo of that core edge. The spine runs between the
# top macros of the two columns.
proc edge_macros {side} {
  global macros core_x0 core_y0 core_x1 core_y1 macro_halo
  set found {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set gap [dict get [list north [expr {$core_y1 - $y1}] south [expr {$y0 - $core_y0}] \
                            east [expr {$core_x1 - $x1}] west [expr {$x0 - $core_x0}]] $side]
    if {$gap <= $macro_halo} {
      lappend found [expr {$side in {north south} ? [list $x0 $x1 [$inst getName]] : [list $y0 $y1 [$inst getName]]}]
    }
  }
  return $found
}
set north_macros [lsort -real -index 0 [edge_macros north]]
if {[llength $north_macros] != 2} {
  error "FLOORPLAN [llength $north_macros] macros at the north edge, expected the two top ones"
}
dict set pin_spans north [list [lindex $north_macros 0 1] [lindex $north_macros 1 0]]

# Positions
# The pins of an edge are spaced evenly over its span in their reference order, each on the nearest track.
# A pin over a macro at its edge, or two pins closer than pin_spacing tracks, stops the stage.
lassign $die_box die_x0 die_y0 die_width die_height
set placed_pins 0
foreach side {north south east west} {
  set ordered [lsort -real -index 0 $edge_pins($side)]
  set count [llength $ordered]
  set pitch [expr {$side in {north south} ? [lindex $track_pitch 0] : [lindex $track_pitch 1]}]
  lassign [dict get $pin_spans $side] low high
  set low [expr {ceil($low / $pitch - 1e-6) * $pitch}]
  set high [expr {floor($high / $pitch + 1e-6) * $pitch}]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < $pin_spacing * $pitch} {
    error "FLOORPLAN $count $side pins do not fit $low to $high um at $pin_spacing tracks"
  }
  set previous {}
  set index 0
  foreach entry $ordered {
    lassign $entry along name layer width height
    set along [expr {round(($low + $index * $step) / $pitch) * $pitch}]
    if {$previous ne {} && $along - $previous < $pin_spacing * $pitch - 1e-6} {
      error "FLOORPLAN $side pins closer than $pin_spacing tracks at $along um"
    }
    set previous $along
    switch -- $side {
      north {set location [list $along [expr {$die_height - $height / 2.0}]]}
      south {set location [list $along [expr {$height / 2.0}]]}
      east {set location [list [expr {$die_width - $width / 2.0}] $along]}
      west {set location [list [expr {$width / 2.0}] $along]}
    }
    foreach span [edge_macros $side] {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
        error "FLOORPLAN pin $name at $along um is over [lindex $span 2] on the $side edge"
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    incr placed_pins
    incr index
  }
  puts [format "FLOORPLAN %d %s pins from %.2f to %.2f um, %.2f um apart" $count $side $low $high $step]
}
if {$placed_pins != $ports} {
  error "FLOORPLAN $placed_pins pins placed for $ports ports"
}

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
