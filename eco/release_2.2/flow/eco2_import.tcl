source flow/settings.tcl
set work $::env(ECO_WORK_DIR)
set layout $::env(ECO_LAYOUT_DIR)
file mkdir $layout

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $work/spliced.def

# WHAT THE DEF DOES NOT CARRY
# The masters' sequential flags come with Liberty, as in every flow session, and dont_touch from the
# list that the patch step wrote from the base database.
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
}
set block [ord::get_db_block]
set file [open $work/dont_touch.txt]
set held 0
while {[gets $file line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "ECO dont_touch $kind $name is not in the spliced DEF"
  }
  $object setDoNotTouch 1
  incr held
}
close $file
puts "ECO dont_touch restored on $held cells and nets"

write_db $layout/fill.odb
write_def $layout/fill.def
write_verilog $layout/fill.v

# CHECKS
# The whole layout is checked, with the clock rule on the clock nets again, and the antenna rules on
# every net.
detailed_route -check_only -output_drc $layout/eco_drc.rpt
set violations [detailed_route_num_drvs]
puts "ECO DRC violations $violations"
set antennas [check_antennas -report_file $layout/eco_antenna.rpt]
puts "ECO antenna violations $antennas"
set routed [design_is_routed]
puts "ECO every net joined $routed"
if {$violations || $antennas || !$routed} {
  error "ECO the layout has $violations routing violations and $antennas antenna violations, joined $routed"
}
