set input $::env(LAYOUT_ODB)
set clock_tree_built 1
source flow/load.tcl
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# ABSTRACT
# Every layer in use is closed over the whole die. flow/abstract_lef.py then opens it around the pins.
write_abstract_lef -bloat_occupied_layers $work/abelia_gdc.raw.lef

# CONSTRAINTS
# Written as the flow read them for its final timing, with the port budgets' reference pins resolved, so
# that they need no helper script.
foreach mode {func shift} {
  write_sdc -mode $mode -digits 4 $handoff/abelia_gdc.$mode.sdc
}
