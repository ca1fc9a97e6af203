set top [lindex $argv 0]             ;# unit module
set out [lindex $argv 1]             ;# results folder
set sources [lrange $argv 2 end]     ;# RTL in compile order
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 1

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# DESIGN
# The cells, register policy and clock gating of tools/synth.tcl, so that the same registers are kept
# and dropped. The unit has no constraints and is built for area, since only its stages are used.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
read_rtl -top $top {*}$sources
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# STAGES
synthesize -stages $out/stages
write_hints $out/hints
