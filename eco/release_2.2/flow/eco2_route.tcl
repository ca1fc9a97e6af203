source flow/settings.tcl
set work $::env(ECO_WORK_DIR)

# The scratch session reads the patched and trimmed DEF, not a database, and nothing of it is kept but
# the wires of the nets routed here.
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $work/trimmed.def
set block [ord::get_db_block]

set rerouted [dict create]
set file [open $work/rerouted_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set rerouted $name 1
}
close $file

# HELD NETS
# Every net that the patch left alone becomes special, with its wires and vias copied as special
# shapes. The router then keeps clear of them and neither moves nor reroutes them. The clock rule's
# extra spacing is drawn as obstructions around the clock wires, as special shapes carry no rule.
set held {}
set clock_nets 0
set obstructions {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $rerouted $name] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bounds [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$bounds xMin]}] \
          [expr {[$shape yMin] - [$bounds yMin]}] NONE
        continue
      }
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      if {$rule ne "NULL" && [$layer getRoutingLevel] > 1} {
        set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
          lappend obstructions [odb::dbObstruction_create $block $layer \
            [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
            [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
        }
      }
    }
    odb::dbWire_destroy $wire
    if {$rule ne "NULL"} {
      incr clock_nets
    }
  }
  $net setSpecial
  lappend held $net
}
puts "ECO route held nets [llength $held] (clock rule $clock_nets)"

# ROUTING
# The nets are kept below Metal5, so that no shape is added on Via4 or Metal5.
set eco_layers Metal2-Metal4
lassign [split $eco_layers -] bottom top
set_routing_layers -signal $eco_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $work/eco_route.guide
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing \
  -output_drc $work/eco_route_drc.rpt -verbose 1

# The obstructions overlap the clock wires themselves, so the route's own count includes them. The
# rerouted nets are counted again against the held shapes alone.
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -output_drc $work/eco_route_check.rpt
set violations [detailed_route_num_drvs]
puts "ECO route violations $violations"
if {$violations} {
  error "ECO the rerouted nets leave $violations violations (see $work/eco_route_check.rpt)"
}

# ANTENNAS
set antennas 0
foreach name [dict keys $rerouted] {
  incr antennas [check_antennas -net $name]
}
puts "ECO route antenna violations on rerouted nets $antennas"
if {$antennas} {
  error "ECO $antennas antenna violations on the rerouted nets: give the net a spare diode by a table row"
}

# Only the rerouted nets are taken from this DEF, so the held shapes go before it is written.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $work/routed.def
