set input $::env(FLOW_DIR)/scan_swap.odb
source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

# RAILS AND STRIPES
# TopMetal1 stripes are the block's supply pins, and the Metal1 rails reach them through via stacks.
define_pdn_grid -name rails -voltage_domains CORE -pins $stripe_layer
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch \
  -spacing [expr {$stripe_pitch / 2 - $stripe_width}] -offset [expr {$stripe_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid rails -layers [list Metal1 $stripe_layer]

# STRAPS
# The Metal5 straps run east-west over the whole core and join the TopMetal1 stripes. They stand in a grid
# of their own because in one grid with the rails, which run the same way, pdngen takes the spine for a
# channel that it can't repair (PDN-0179). Each strap lies over a rail of its own net, so that it never
# blocks the via stacks of the other net.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer $strap_layer -width $strap_width -pitch $strap_pitch -starts_with POWER \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $row_height
add_pdn_connect -grid straps -layers [list $strap_layer $stripe_layer]

# SRAMS
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run north-south on Metal4 across the whole macro, so
# every strap above a macro lands on them.
define_pdn_grid -name sram -macro -cells $macro_masters
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/power_grid.odb
write_def $results/power_grid.def
