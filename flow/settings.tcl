# LIBRARIES
# Cell views come from the kit's copy in the flow platform, which sign-off reads too; the SRAM views from
# the kit itself.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The output buffers are 1,024-word macros, read only on pix. Every other macro is 512 words.
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list $platform/lef/sg13g2_stdcell.lef]
set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
# The kit's fast SRAM views are at -55 C, paired here with the cells' -40 C view.
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend lefs $kit/sg13g2_sram/lef/$master.lef
  lappend liberty(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend liberty(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set wire_rc $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules
set constraints(func) constraints/abelia_gdc.func.sdc
set constraints(shift) constraints/abelia_gdc.shift.sdc
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# FLOORPLAN
# Release 4.0's outline is sized from release 3.0's starting utilization with the eight macros, at the
# same aspect ratio of the die. The utilization is the starting figure that the floorplan stage measured
# on the netlist of the RTL freeze.
set utilization 0.662                  ;# cells with scan flops, and macros, over the core
set aspect_ratio 1.25                  ;# core width over height
set core_size {2030.40 1617.84}        ;# 4230 sites by 428 rows
set core_margin {11.34 11.34 10.08 10.08}   ;# bottom top left right, on the row and site grid
set macro_halo 10.0
set channel_rows 12                    ;# rows between the halos below each macro
# Wrapper instances of each column, north to south, in data-flow order.
set west_column {u_span_buffer u_output_even u_output_odd}
set east_column {u_command_fifo u_layer_buffer0 u_layer_buffer1 u_layer_buffer2 u_layer_buffer3}
set track_pitch {0.48 0.42}            ;# x and y on Metal1 to Metal5, the cells' own grid

# PINS
# Names, edges, layers and the order along each edge are those of release 1.2's abstract, which is also
# 2.1's footprint. The positions are spread evenly over a span of each edge.
set pin_reference checks/handoff/release_1.2.lef
set pin_layers {Metal3 Metal2}         ;# horizontal and vertical
set pins(north) {axi_* core_clk core_rst_n}
set pins(south) {lcd_* pix_clk pix_rst_n}
set pins(east) {ring_*}
set pins(west) {scan_*}
# Span of each edge in um from the die's south-west corner. The north pins fill the spine between the top
# macros. The ring pins lie at the top of the band below the east column, and the panel and scan pins keep
# 2.1's spans in the band below the west column.
set pin_spans {north spine south {123.36 695.52} east {160.02 189.42} west {12.18 264.18}}
set pin_spacing 2                      ;# tracks at least between two pins

# SCAN
set scan_swap {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {core {0 1 2 3 4 5} pix {6} ring {7}}

# POWER GRID
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 37.8
set stripe_layer TopMetal1
set stripe_width 2.2
set stripe_pitch 75.6

# PLACEMENT
set place_density 0.70
set port_buffer sg13g2_buf_4
set signal_layers Metal2-Metal5
# Core read ports, each DOUT bit into one register under its pin
set sram_read_ports {u_span_buffer u_command_fifo u_layer_buffer0 u_layer_buffer1 u_layer_buffer2 u_layer_buffer3}
set capture_reach 30                   ;# um from a DOUT pin to its capture register

# CLOCK TREE
set cts_cluster_size 8                 ;# the fanout limit of the kit
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.3                   ;# half the specification's skew, the rest for routing and corners
set cts_max_sink_slew 0.2              ;# also the limit at the SRAM clock pins
set sram_clock_lead 0.0                ;# ns by which write and pix read clock pins lead their register mean
set sram_read_lead 0.25               ;# ns by which a core read port's B_CLK leads its capture registers, aimed
                                       ;# at global routing; the routed layout read up to 0.023 ns less after the ECO stage
set sram_twin_tolerance 0.02           ;# ns of miss that leaves a twin where it is
set sram_twin_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_balance_buffer sg13g2_buf_4
set scan_balance_delay 0.18            ;# ns of one such buffer on a scan_clk branch, late at slow
set sram_clock_reach 95                ;# um, twice this from the SRAM pin to a feed that drives a twin directly
set sram_twin_wire 200                 ;# um of wire at most that a twin or branch adds to a tree net
set sram_read_reach 1600               ;# um out to which a read port's twin looks for an early enough feed
set sram_clock_far_miss 0.25           ;# ns of miss from which any other SRAM pin's twin looks as far
set sram_branch_master sg13g2_buf_16   ;# beside a far feed, driving the long wire to the twin
set sram_branch_delay 0.10             ;# ns of a branch buffer, first guess
set sram_far_wire_delay 0.00012        ;# ns per um of branch wire, first guess
set sram_read_lead_band {0.2 0.3}      ;# ns, the stage stops when a read port's lead is outside
set sram_read_lead_guard 0.015         ;# ns off that aim within which a read port's twin is left alone
set sram_read_slew 0.1                 ;# ns at a read port's B_CLK

# TIMING REPAIR
set slew_margin 10                     ;# percent of the slew limits kept in hand
# Sign-off reads 1.12 times the flow's capacitance at maximum RC. A margin of 12% left one net 0.6 fF over
# its limit there, since repair works from estimated wires, so 3 points more are kept for the estimate.
set cap_margin 15                      ;# percent of the capacitance limits kept in hand
set setup_margin 0.0
set hold_margin 0.0
set macro_hold_margin 0.1
set sram_tie_span 120                  ;# microns of macro edge that one tie cell serves

# SPARES
# Groups of spare cells for metal-only fixes, on a grid over the spine, the macro channels and the bands.
set spare_prefix spare_
set spare_pitch 150                    ;# um, the largest spacing of the grid
# A channel's registers lie within half its height of the groups' row, so its strips can be longer than
# the spine's and still keep every register within spare_reach of each kind: three groups a channel.
set spare_channel_pitch 230            ;# um
# Logic cells of a group by kind, in their order along the row
set spare_logic {
  nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1  nor2_0 sg13g2_nor2_1  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1  inv_1 sg13g2_inv_1  mux2 sg13g2_mux2_1  xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1  oai21 sg13g2_o21ai_1  buf sg13g2_buf_2  delay sg13g2_dlygate4sd3_1
  diode sg13g2_antennanp
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie sg13g2_tielo
set spare_tie_high sg13g2_tiehi        ;# the last tie of each group, a constant 1 for a fix
set spare_ties 3                       ;# tie cells in each group
set spare_tie_fanout 8
set spare_flop_minimum {core 1 pix 8 ring 8}
set spare_reach 160                    ;# um from a register to the nearest spare of each kind
# A spare flop takes the clock net of a register beside it before the trees are built, so that it ends on
# a leaf of that register's, and a reset buffer near it. Where every register of a domain
# near a group hangs behind leaf clock gates, as the core's do in the west channels, the flop shares a
# gated leaf.
set spare_flop_reach 450               ;# um from a register to the nearest spare flop of its domain
set spare_flop_clock_reach 150         ;# um from a spare flop to the driver of its clock leaf
set spare_flop_reset_reach 200         ;# um from a spare flop to the driver of its reset net
set spare_flop_group_reach 200         ;# um from a grid flop to its group's cells
set spare_capture_reach 120            ;# um from a read port's DOUT pin within which no flop takes its capture clock net
set spare_host_reach 50                ;# um around a flop's host within which registers of its clock net are counted
set spare_host_sinks 4                 ;# registers of its clock net that a host should have there

# SCAN TREE
set scan_tree_fanout 8                 ;# the fanout limit of the kit
# Buffer for each span of a tree net in microns, sinks and driver.
set scan_tree_buffers {150 sg13g2_buf_2 400 sg13g2_buf_4 900 sg13g2_buf_8 100000 sg13g2_buf_16}

# RESET TREE
set reset_tree_fanout 8                ;# the fanout limit of the kit
set reset_tree_latest 1.5              ;# ns from a synchronizer to its latest flop at func slow, every domain
set reset_tree_slew 0.5                ;# ns at any reset tree sink at func slow
set reset_spare_slew 0.2               ;# ns, worst slew of any tree net above a spare flop at func slow
set reset_spare_guard 10               ;# um, see the reset trees of flow/detail_place.tcl
set reset_tree_span 700                ;# um, longest side of a leaf or twig group's box
set reset_bypass sg13g2_mux2_2         ;# the kit's strongest two-input mux
# Buffer for each span of a tree net in microns, sinks and driver, one size above the scan trees' for the
# latest arrival.
set reset_tree_buffers {150 sg13g2_buf_4 400 sg13g2_buf_8 100000 sg13g2_buf_16}

# ROUTING
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set clock_rule clock_double_spacing    ;# clock nets above the leaf level
set clock_rule_spacing {Metal1:Metal5 *2}

# DECAP
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.055                  ;# of the standard-cell area, against 5% asked
set decap_clock_reach 12               ;# um either side of a clock cell, in its row and the rows beside it
set decap_clock_share 0.5              ;# of the decap area, placed beside the clock cells first
set decap_bin 50                       ;# um square, for spreading the rest by switching power

# ECO
set rc_spread {slow 1.12 fast 0.88}    ;# capacitance of the kit's rules at maximum and minimum RC, as sign-off reads it
# On the 1.0 layout this extraction read fast-corner hold 8 to 36 ps better than sign-off did, so the
# stage repairs and counts hold below 0.04 ns.
set eco_hold_margin 0.04
# The hold cells of the tree and global routing stages are sized on estimated wires, and many are not
# needed on the routed and extracted layout. A cell is removed when the paths through it keep this much
# hold slack without it, which covers the 36 ps by which this extraction can read fast hold better than
# sign-off.
set hold_recovery_margin 0.06          ;# ns
set hold_recovery_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
