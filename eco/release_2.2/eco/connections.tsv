# RELEASE 2.2 ECO CONNECTIONS
instance                  kind      group  pin  before                       after
spare_g086_nor2_0         nor2      g086   A    spare_net_g086_tie_0         u_pixel.u_planner.stream_words[0]
spare_g086_nor2_0         nor2      g086   B    spare_net_g086_tie_0         u_pixel.u_planner.stream_words[1]
spare_g086_nor2_0         nor2      g086   Y    -                            eco_stream_words_01_zero
spare_g086_nor2_1         nor2      g086   A    spare_net_g086_tie_0         u_pixel.u_planner.stream_words[2]
spare_g086_nor2_1         nor2      g086   B    spare_net_g086_tie_1         u_pixel.u_planner.stream_words[3]
spare_g086_nor2_1         nor2      g086   Y    -                            eco_stream_words_23_zero
spare_g086_nand2_0        nand2     g086   A    spare_net_g086_tie_0         eco_stream_words_01_zero
spare_g086_nand2_0        nand2     g086   B    spare_net_g086_tie_0         eco_stream_words_23_zero
spare_g086_nand2_0        nand2     g086   Y    -                            eco_stream_words_03_any
spare_g086_aoi21          aoi21     g086   A1   spare_net_g086_tie_2         eco_stream_words_03_any
spare_g086_aoi21          aoi21     g086   A2   spare_net_g086_tie_2         eco_stream_words_03_any
spare_g086_aoi21          aoi21     g086   B1   spare_net_g086_tie_2         u_pixel.u_planner.stream_words[4]
spare_g086_aoi21          aoi21     g086   Y    -                            eco_stream_words_zero
u_pixel.u_planner._3789_  nand4_1   -      A    u_pixel.u_planner._1327_     eco_stream_words_zero
u_pixel.u_planner._3131_  nor2_1    -      A    net11481                     spare_net_g086_tie_2
u_pixel.u_planner._3139_  a21oi_1   -      B1   u_pixel.u_planner._0677_     spare_net_g086_tie_2
u_pixel.u_planner._3148_  a221oi_1  -      A2   u_pixel.u_planner.source[3]  u_pixel.u_planner._0535_
u_pixel.u_planner._4410_  nand2_1   -      A    net11481                     u_pixel.u_planner._1917_
u_pixel.u_planner._4396_  nand2_1   -      B    u_pixel.u_planner._0938_     u_pixel.u_planner._1906_
spare_g078_nor2_1         nor2      g078   A    spare_net_g078_tie_0         u_pixel.u_planner._0946_
spare_g078_nor2_1         nor2      g078   B    spare_net_g078_tie_1         u_pixel._0621_
spare_g078_nor2_1         nor2      g078   Y    -                            eco_read_length_0_clear_n
spare_g078_inv_1          inv       g078   A    spare_net_g078_tie_1         eco_read_length_0_clear_n
spare_g078_inv_1          inv       g078   Y    -                            eco_read_length_0_clear
u_pixel.u_planner._3404_  a221oi_1  -      C1   u_pixel.u_planner._0946_     eco_read_length_0_clear
spare_g078_nor2_0         nor2      g078   A    spare_net_g078_tie_0         u_pixel.u_planner._0955_
spare_g078_nor2_0         nor2      g078   B    spare_net_g078_tie_0         u_pixel._0621_
spare_g078_nor2_0         nor2      g078   Y    -                            eco_read_length_1_clear_n
spare_g078_inv_0          inv       g078   A    spare_net_g078_tie_1         eco_read_length_1_clear_n
spare_g078_inv_0          inv       g078   Y    -                            eco_read_length_1_clear
u_pixel.u_planner._3414_  a21oi_1   -      B1   u_pixel.u_planner._0955_     eco_read_length_1_clear
spare_g025_mux2           mux2      g025   A0   spare_net_g025_tie_1         u_registers._0473_
spare_g025_mux2           mux2      g025   A1   spare_net_g025_tie_1         u_registers.u_shadow._0217_
spare_g025_mux2           mux2      g025   S    spare_net_g025_tie_1         u_registers.u_shadow._0217_
spare_g025_mux2           mux2      g025   X    -                            eco_id_bit_0
u_registers.u_node._210_  a22oi_1   -      A2   u_registers._0473_           eco_id_bit_0
# SPARE FLOP RESETS
spare_g123_flop                              flop      g123   RESET_B  reset_net_core_reset_0_381     reset_net_core_reset_0_371
spare_g124_flop                              flop      g124   RESET_B  reset_net_core_reset_0_383     reset_net_core_reset_0_371
spare_g135_flop                              flop      g135   RESET_B  reset_net_core_reset_0_191     reset_net_core_reset_0_95
spare_g074_buf                               buf       g074   A        spare_net_g074_tie_2           reset_net_core_reset_0_333
spare_g074_buf                               buf       g074   X        -                              eco_reset_g074
u_fetch.g_layer[1].u_layer.write_address[6]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_333     eco_reset_g074
u_fetch.g_layer[1].u_layer.write_address[7]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_333     eco_reset_g074
u_fetch.g_layer[1].u_layer.write_address[5]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_333     eco_reset_g074
spare_g021_flop                              flop      g021   RESET_B  reset_net_core_reset_0_283     reset_net_core_reset_0_333
spare_g022_flop                              flop      g022   RESET_B  reset_net_core_reset_0_283     reset_net_core_reset_0_333
spare_g081_buf                               buf       g081   A        spare_net_g081_tie_2           reset_net_core_reset_0_340
spare_g081_buf                               buf       g081   X        -                              eco_reset_g081
u_pixel.u_command.state[1]$_DFFE_PN0P_       sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_340     eco_reset_g081
u_pixel.u_command.state[0]$_DFFE_PN0P_       sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_340     eco_reset_g081
spare_g137_flop                              flop      g137   RESET_B  reset_net_core_reset_0_371     reset_net_core_reset_0_340
spare_g082_buf                               buf       g082   A        spare_net_g082_tie_2           reset_net_core_reset_0_360
spare_g082_buf                               buf       g082   X        -                              eco_reset_g082
u_pixel.u_planner.line_minor_start[5]$_DFFE_PN0P_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_360     eco_reset_g082
u_pixel.u_command.read_next[6]$_DFFE_PN0P_   sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_360     eco_reset_g082
spare_g138_flop                              flop      g138   RESET_B  reset_net_core_reset_0_371     reset_net_core_reset_0_360
spare_g051_buf                               buf       g051   A        spare_net_g051_tie_2           reset_net_core_reset_0_232
spare_g051_buf                               buf       g051   X        -                              eco_reset_g051
u_fetch.g_layer[3].u_layer.bursts[4]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_232     eco_reset_g051
u_fetch.g_layer[3].u_layer.words[8]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_232     eco_reset_g051
spare_g046_flop                              flop      g046   RESET_B  reset_net_core_reset_0_287     reset_net_core_reset_0_232
spare_g048_buf                               buf       g048   A        spare_net_g048_tie_2           reset_net_core_reset_0_33
spare_g048_buf                               buf       g048   X        -                              eco_reset_g048
u_wake.landed_delay[1]$_DFF_PN0_             sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_33      eco_reset_g048
u_registers.u_commit.list_working[72]$_DFFE_PN0P_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_33      eco_reset_g048
spare_g093_flop                              flop      g093   RESET_B  reset_net_core_reset_0_98      reset_net_core_reset_0_33
spare_g014_buf                               buf       g014   A        spare_net_g014_tie_2           reset_net_pix_reset_1_1
spare_g014_buf                               buf       g014   X        -                              eco_reset_g014
spare_g092_flop                              flop      g092   RESET_B  reset_net_pix_reset_0_25       eco_reset_g014
spare_g041_buf                               buf       g041   A        spare_net_g041_tie_2           reset_net_pix_reset_1_4
spare_g041_buf                               buf       g041   X        -                              eco_reset_g041
spare_g094_flop                              flop      g094   RESET_B  reset_net_pix_reset_0_27       eco_reset_g041
spare_g023_buf                               buf       g023   A        spare_net_g023_tie_2           reset_net_pix_reset_1_3
spare_g023_buf                               buf       g023   X        -                              eco_reset_g023
spare_g095_flop                              flop      g095   RESET_B  reset_net_pix_reset_0_27       eco_reset_g023
spare_g006_flop                              flop      g006   RESET_B  reset_net_ring_reset_0_1       reset_net_ring_reset_root
spare_g038_flop                              flop      g038   RESET_B  reset_net_pix_reset_0_24       reset_net_pix_reset_1_4
