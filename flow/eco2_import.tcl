source flow/settings.tcl
set work $::env(ECO_WORK_DIR)
set layout $::env(ECO_LAYOUT_DIR)
file mkdir $layout

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $work/spliced.def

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
