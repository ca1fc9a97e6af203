proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_LEF CHECK_TECH_LEF CHECK_NETLIST CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name) ($name)"
  }
}
source flow/settings.tcl
source checks/handoff/ports.tcl
if {[catch {port_bits [read_netlist_ports $::env(CHECK_NETLIST)]} bits]} {
  fail $bits
}

# DIE OF THE ROUTED LAYOUT
set die {}
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $def
if {![llength $die] || ![info exists def_units]} {
  fail "$::env(CHECK_DEF): no DIEAREA or UNITS"
}

# ABSTRACT INTO AN EMPTY DATABASE
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set db [ord::get_db]
set master [$db findMaster abelia_gdc]
if {$master eq "NULL" || $master eq ""} {
  fail "$::env(CHECK_LEF) has no macro abelia_gdc"
}
set units [$db getDbuPerMicron]
set micron [expr {double($units) / $def_units}]
set width [$master getWidth]
set height [$master getHeight]

set failed 0
proc verdict {ok text} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "HANDOFF [expr {$ok ? "PASS" : "FAIL"}] abstract: $text"
}

# SIZE
lassign $die x0 y0 x1 y1
set die_width [expr {round(($x1 - $x0) * $micron)}]
set die_height [expr {round(($y1 - $y0) * $micron)}]
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType] (BLOCK)"
verdict [expr {$width == $die_width && $height == $die_height}] \
  "size [expr {$width / double($units)}] by [expr {$height / double($units)}] um (die [expr {$die_width / double($units)}] by [expr {$die_height / double($units)}])"

# SIGNAL PINS
# Side from the name patterns of the floorplan, layer by side: the horizontal layer on the east and west
# edges, the vertical one on the north and south.
lassign $pin_layers horizontal_layer vertical_layer
set layer_of(north) $vertical_layer
set layer_of(south) $vertical_layer
set layer_of(east) $horizontal_layer
set layer_of(west) $horizontal_layer
proc expected_side {name} {
  global pins
  foreach side {north south east west} {
    foreach pattern $pins($side) {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}
proc touched_sides {box} {
  global width height
  set sides {}
  if {[$box yMax] == $height} { lappend sides north }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box xMax] == $width} { lappend sides east }
  if {[$box xMin] == 0} { lappend sides west }
  return $sides
}

set directions {input INPUT output OUTPUT inout INOUT}
set signal_terms {}
set supply_terms {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_terms $term
  } else {
    dict set signal_terms [$term getName] $term
  }
}
verdict [expr {[dict size $signal_terms] == [llength $bits]}] \
  "[dict size $signal_terms] signal pins for [llength $bits] port bits of the netlist"

set wrong {}
foreach bit $bits {
  lassign $bit direction name
  if {![dict exists $signal_terms $name]} {
    lappend wrong "$name missing"
    continue
  }
  set term [dict get $signal_terms $name]
  dict unset signal_terms $name
  if {[$term getIoType] ne [dict get $directions $direction]} {
    lappend wrong "$name is [$term getIoType], the netlist has $direction"
  }
  set side [expected_side $name]
  if {$side eq ""} {
    lappend wrong "$name has no side in the floorplan settings"
    continue
  }
  set shapes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
  if {[llength $shapes] != 1} {
    lappend wrong "$name has [llength $shapes] shapes"
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $layer_of($side)} {
    lappend wrong "$name on $layer, not $layer_of($side)"
  }
  if {[touched_sides $box] ne $side} {
    lappend wrong "$name touches [list [touched_sides $box]], not the $side edge"
  }
}
foreach name [dict keys $signal_terms] {
  lappend wrong "$name is no port of the netlist"
}
verdict [expr {![llength $wrong]}] \
  "every port bit is a pin of its direction, on its side and layer[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"

# SUPPLY PINS
# Stripes of the top grid layer over the whole height, VDD and VSS in turn at half the stripe pitch.
set supply {}
foreach term $supply_terms {
  dict set supply [$term getName] [list [$term getSigType]]
  set stripes {}
  set bad {}
  foreach box [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]] {
    set layer [[$box getTechLayer] getName]
    set stripe_micron [expr {([$box xMax] - [$box xMin]) / double($units)}]
    if {$layer ne $stripe_layer || [$box yMin] != 0 || [$box yMax] != $height
        || abs($stripe_micron - $stripe_width) > 0.001} {
      lappend bad "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    lappend stripes [$box xMin]
  }
  dict set supply [$term getName] [list [$term getSigType] [lsort -integer $stripes] $bad]
}
set supply_ok [expr {[lsort [dict keys $supply]] eq {VDD VSS}}]
verdict $supply_ok "supply pins [lsort [dict keys $supply]] (VDD VSS)"
if {$supply_ok} {
  lassign [dict get $supply VDD] vdd_type vdd_stripes vdd_bad
  lassign [dict get $supply VSS] vss_type vss_stripes vss_bad
  verdict [expr {$vdd_type eq "POWER" && $vss_type eq "GROUND"}] "VDD is $vdd_type and VSS $vss_type"
  verdict [expr {![llength $vdd_bad] && ![llength $vss_bad]}] \
    "every supply shape is a full-height $stripe_width um stripe on $stripe_layer [lrange [concat $vdd_bad $vss_bad] 0 4]"
  set all [lsort -integer [concat $vdd_stripes $vss_stripes]]
  set steps [lsort -unique [lmap left [lrange $all 0 end-1] right [lrange $all 1 end] {expr {$right - $left}}]]
  set pitch [expr {round($stripe_pitch / 2 * $units)}]
  verdict [expr {[llength $vdd_stripes] > 0 && [llength $vss_stripes] > 0 && $steps eq [list $pitch]}] \
    "[llength $vdd_stripes] VDD and [llength $vss_stripes] VSS stripes, [expr {[lindex $steps 0] / double($units)}] um apart"
}

# OBSTRUCTIONS
# Every routing layer up to the stripes is closed over the die except at its pins. No obstruction may touch
# a pin, and what they leave open may not exceed the pins grown by the layer's least spacing.
set closed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set obstruction {}
foreach box [$master getObstructions] {
  dict lappend obstruction [[$box getTechLayer] getName] $box
}
set pin_boxes {}
foreach term [$master getMTerms] {
  foreach box [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]] {
    dict lappend pin_boxes [[$box getTechLayer] getName] $box
  }
}
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc area {box {grow 0}} {
  global width height
  set x0 [expr {max(0, [$box xMin] - $grow)}]
  set y0 [expr {max(0, [$box yMin] - $grow)}]
  set x1 [expr {min($width, [$box xMax] + $grow)}]
  set y1 [expr {min($height, [$box yMax] + $grow)}]
  expr {double($x1 - $x0) * ($y1 - $y0)}
}
verdict [expr {[lsort [dict keys $obstruction]] eq [lsort $closed_layers]}] \
  "obstructions on [lsort [dict keys $obstruction]] ($closed_layers)"
set die_area [expr {double($width) * $height}]
foreach layer $closed_layers {
  if {![dict exists $obstruction $layer]} continue
  set spacing [[[$db getTech] findLayer $layer] getSpacing]
  set touching 0
  set covered 0.0
  set openings 0.0
  set pins_here [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
  foreach pin $pins_here {
    set openings [expr {$openings + [area $pin $spacing]}]
  }
  foreach box [dict get $obstruction $layer] {
    set covered [expr {$covered + [area $box]}]
    foreach pin $pins_here {
      if {[overlaps $box $pin]} {
        incr touching
      }
    }
  }
  set open [expr {$die_area - $covered}]
  verdict [expr {$touching == 0 && $covered <= $die_area && $open <= $openings}] \
    [format "%s obstruction overlaps %d pin shapes and leaves %.1f um2 open, %.1f um2 at most for %d pins" \
      $layer $touching [expr {$open / $units / $units}] [expr {$openings / $units / $units}] [llength $pins_here]]
}

if {$failed} {
  fail "abstract $::env(CHECK_LEF): $failed checks failed"
}
puts "HANDOFF PASS abstract $::env(CHECK_LEF) agrees with the netlist, the floorplan and the die"
