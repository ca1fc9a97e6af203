source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# One corner a session, since with several loaded a fast model takes the slow corner's clock-to-output.
set liberty(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend liberty(typical) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# TIMING VIEW
# The constraints are a copy without the port driving cells, which would otherwise be counted into every
# arc of the model.
set ::clock_tree_built 1
read_sdc $work/driverless.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
source $work/held_slews.${mode}_$corner.tcl
write_timing_model -library_name abelia_gdc_${mode}_$corner $handoff/abelia_gdc_${mode}_$corner.lib
