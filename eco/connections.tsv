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
