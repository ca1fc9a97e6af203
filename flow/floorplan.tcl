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
# Each column stands flush with its core edge, every macro in R0 with its pins on the south edge. The pitch
# is a whole number of rows, so every channel holds exactly channel_rows rows between the two halos, with
# the spare height split evenly over both halos.
set macro [$db findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]
set pitch_rows [expr {int(ceil(($macro_height + 2 * $macro_halo + $channel_rows * $row_height) / $row_height))}]
set pitch [expr {$pitch_rows * $row_height}]
set spare [expr {($pitch - $macro_height - $channel_rows * $row_height) / 2}]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set first_row [expr {int(floor(($core_y1 - $core_y0 - $macro_height - $spare) / $row_height)) - $channel_rows}]
set column_bottom [expr {$core_y0 + ($first_row - 4 * $pitch_rows) * $row_height}]
if {$column_bottom < $core_y0 || 2 * $macro_width > $core_width} {
  error "FLOORPLAN the core is too small for two columns of five macros"
}

set placed 0
foreach side {west east} wrappers [list $west_column $east_column] {
  set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $macro_width}]
  set row $first_row
  foreach wrapper $wrappers {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "$wrapper.*"]
    if {[llength $found] != 1} {
      error "FLOORPLAN wrapper $wrapper holds [llength $found] macros, expected one"
    }
    set name [lindex $found 0]
    set y [expr {$core_y0 + ($row + $channel_rows) * $row_height + $spare}]
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr placed
    incr row -$pitch_rows
  }
}
if {$placed != [llength $macros]} {
  error "FLOORPLAN [llength $macros] macros found, $placed placed"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set spine [list [expr {$core_x0 + $macro_width}] [expr {$core_x1 - $macro_width}]]
set west_x [list $core_x0 [expr {$core_x0 + $macro_width}]]
set low_y [list $core_y0 $column_bottom]
set_io_pin_constraint -pin_names [get_ports $pins(north)] -region top:[join $spine -]
set_io_pin_constraint -pin_names [get_ports $pins(south)] -region bottom:[join $west_x -]
set_io_pin_constraint -pin_names [get_ports $pins(east)] -region right:[join $low_y -]
set_io_pin_constraint -pin_names [get_ports $pins(west)] -region left:[join $low_y -]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
