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

if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
# A name in the constraints that matches nothing is an error, not a warning.
foreach mode {func shift} {
  with_output_to_variable messages {
    read_sdc -mode $mode $constraints($mode)
  }
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING .*not found.*$} $messages unmatched]} {
    error "CONSTRAINTS $constraints($mode): $unmatched"
  }
}
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
  }
}
set_mode func

source $wire_rc
set_dont_use $dont_use

# Worst setup and hold slack and total negative setup slack of every mode and corner.
proc report_scene_slack {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "TIMING %-10s setup %8.3f  tns %9.3f  hold %8.3f" $scene \
          [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
