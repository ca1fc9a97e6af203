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
spare_g078_mux2           mux2      g078   A0   spare_net_g078_tie_1         u_pixel.u_planner._0946_
spare_g078_mux2           mux2      g078   A1   spare_net_g078_tie_1         u_pixel._0621_
spare_g078_mux2           mux2      g078   S    spare_net_g078_tie_1         u_pixel._0621_
spare_g078_mux2           mux2      g078   X    -                            eco_read_length_0_clear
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
spare_g074_buf                               buf       g074   A        spare_net_g074_tie_2           reset_net_core_reset_0_333
spare_g074_buf                               buf       g074   X        -                              eco_reset_g074
u_fetch.g_layer[1].u_layer.write_address[6]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_333     eco_reset_g074
spare_g021_flop                              flop      g021   RESET_B  reset_net_core_reset_0_283     eco_reset_g074
spare_g022_flop                              flop      g022   RESET_B  reset_net_core_reset_0_283     eco_reset_g074
spare_g082_buf                               buf       g082   A        spare_net_g082_tie_2           reset_net_core_reset_0_361
spare_g082_buf                               buf       g082   X        -                              eco_reset_g082
u_pixel.u_planner.line_minor_start[10]$_DFFE_PN0P_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_361     eco_reset_g082
spare_g137_flop                              flop      g137   RESET_B  reset_net_core_reset_0_371     eco_reset_g082
spare_g065_buf                               buf       g065   A        spare_net_g065_tie_2           reset_net_core_reset_0_319
spare_g065_buf                               buf       g065   X        -                              eco_reset_g065
u_compositor.g_layer[0].u_layer.pixel[8]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_319     eco_reset_g065
spare_g138_flop                              flop      g138   RESET_B  reset_net_core_reset_0_371     eco_reset_g065
spare_g048_buf                               buf       g048   A        spare_net_g048_tie_2           reset_net_core_reset_0_33
spare_g048_buf                               buf       g048   X        -                              eco_reset_g048
u_wake.landed_delay[1]$_DFF_PN0_             sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_33      eco_reset_g048
spare_g093_flop                              flop      g093   RESET_B  reset_net_core_reset_0_98      eco_reset_g048
spare_g112_buf                               buf       g112   A        spare_net_g112_tie_2           reset_net_core_reset_0_356
spare_g112_buf                               buf       g112   X        -                              eco_reset_g112
u_fetch.u_port.g_fifo[1].u_fifo.read_word[1]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_356     eco_reset_g112
spare_g123_flop                              flop      g123   RESET_B  reset_net_core_reset_0_381     eco_reset_g112
spare_g129_buf                               buf       g129   A        spare_net_g129_tie_2           reset_net_core_reset_0_359
spare_g129_buf                               buf       g129   X        -                              eco_reset_g129
u_fetch.u_port.g_fifo[0].u_fifo.write_slot[0]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_359     eco_reset_g129
spare_g124_flop                              flop      g124   RESET_B  reset_net_core_reset_0_383     eco_reset_g129
spare_g051_buf                               buf       g051   A        spare_net_g051_tie_2           reset_net_core_reset_0_232
spare_g051_buf                               buf       g051   X        -                              eco_reset_g051
u_fetch.g_layer[3].u_layer.bursts[4]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_232     eco_reset_g051
spare_g046_flop                              flop      g046   RESET_B  reset_net_core_reset_0_287     eco_reset_g051
spare_g062_buf                               buf       g062   A        spare_net_g062_tie_2           reset_net_core_reset_0_77
spare_g062_buf                               buf       g062   X        -                              eco_reset_g062
u_fetch.u_port.u_tracker.insert_slot[0]$_DFF_PN0_ sdfrbpq_1 -      RESET_B  reset_net_core_reset_0_77      eco_reset_g062
spare_g135_flop                              flop      g135   RESET_B  reset_net_core_reset_0_191     eco_reset_g062
spare_g015_buf                               buf       g015   A        spare_net_g015_tie_2           reset_net_pix_reset_0_15
spare_g015_buf                               buf       g015   X        -                              eco_reset_g015
u_display.u_panel.read_address[5]$_DFFE_PN0P_ sdfrbpq_1 -      RESET_B  reset_net_pix_reset_0_15       eco_reset_g015
spare_g092_flop                              flop      g092   RESET_B  reset_net_pix_reset_0_25       eco_reset_g015
spare_g017_buf                               buf       g017   A        spare_net_g017_tie_2           reset_net_pix_reset_0_15
spare_g017_buf                               buf       g017   X        -                              eco_reset_g017
u_registers.u_timing.timing_settings[1]$_DFFE_PN0P_ sdfrbpq_1 -      RESET_B  reset_net_pix_reset_0_15       eco_reset_g017
spare_g094_flop                              flop      g094   RESET_B  reset_net_pix_reset_0_27       eco_reset_g017
spare_g023_buf                               buf       g023   A        spare_net_g023_tie_2           reset_net_pix_reset_0_15
spare_g023_buf                               buf       g023   X        -                              eco_reset_g023
u_registers.u_timing.timing_settings[5]$_DFFE_PN0P_ sdfrbpq_1 -      RESET_B  reset_net_pix_reset_0_15       eco_reset_g023
spare_g095_flop                              flop      g095   RESET_B  reset_net_pix_reset_0_27       eco_reset_g023
