set out [lindex $argv 0]             ;# results folder
set sdc [lindex $argv 1]             ;# functional constraints
set sources [lrange $argv 2 end]     ;# RTL in compile order
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

set_thread_count $threads

# LIBRARIES
# Slow cells first, since the first library sets the units; the SRAM views come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, and the layout owns delay cells and spare fanout.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
# The root gates are sg13g2_slgcp_1 cells, which synthesis otherwise keeps off its own list.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
# Registers keep their names and polarity, and none is joined or dropped as constant, so that the
# equivalence and sign-off checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Logic is optimized across module borders and then grouped back into its modules, so that the flat
# netlist names every cell after its unit.
set_keep_hierarchy -all -across
# The five large units keep the ports of their RTL, so that the placed netlist can be cut at their borders
# and each unit proved against its own RTL.
set_keep_hierarchy -in_place {pixel_processor fetch_unit compositor register_block display_controller}
read_rtl -top abelia_gdc {*}$sources

# Leaf clock gates with a test enable, which the scan step ties to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
# The tree behind a leaf gate, from a gate's clock pin to its latest register at slow: median 381 ps
# over the 668 gates of run clock-1, which the enable of a gate must allow for.
set_layout_estimate -figures {latency 381}

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist -flat -paths $out/synth.v
# The same netlist with its modules, which gives the ports of the units to the equivalence cut.
write_netlist $out/synth_hier.v
