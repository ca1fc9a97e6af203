set input $::env(FLOW_DIR)/power_grid.odb
source flow/load.tcl

# TIE CELLS
# The kit needs no well taps. Every tied pin gets its own tie cell, placed beside it later.
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout $port
}
global_connect

write_db $results/tie_cells.odb
write_def $results/tie_cells.def
