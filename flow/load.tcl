source flow/settings.tcl
set results $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
}

if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design abelia_gdc
} else {
  read_db $input
}

# Reads both modes' constraints. A name that matches nothing is an error, not a warning. Behind the clock
# tree the port budgets count from the mean clock arrival, so the constraints are read again there.
proc read_constraints {} {
  global constraints
  foreach mode {func shift} {
    with_output_to_variable messages {
      read_sdc -mode $mode $constraints($mode)
    }
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING .*not found.*$} $messages unmatched]} {
      error "CONSTRAINTS $constraints($mode): $unmatched"
    }
  }
}
if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
read_constraints
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
  }
}
set_mode func

source $wire_rc
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use

# Worst setup and hold slack and total negative setup slack of every mode and corner.
proc report_scene_slack {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "TIMING %-10s setup %8.3f  tns %9.3f  hold %8.3f" $scene \
          [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Hold at the SRAM pins is repaired with extra margin, as the fast SRAM view is at -55 C and its hold
# figures are estimates. The margin sits on the macro clock pins, in this session only.
proc add_sram_hold_margin {} {
  global macro_master macro_hold_margin
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock"]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $pins
  }
  set_mode func
}
