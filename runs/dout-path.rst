Worst SRAM read path
====================

The plan leaves about 1.0 ns for the wire from an SRAM's DOUT to its
register at the slow corner (review finding R11). We timed every path
through an SRAM output on the layout of run signoff-full2 (RTL at commit
7389c53), with the sign-off command's own timing script at func, slow
corner and maximum RC, adding one report through the macros' output pins.
The worst such path is also the worst setup path of the block::

    2.1336 ^ u_layer_buffer2.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    9.0519 ^ u_layer_buffer2.u_macro/B_DOUT[1] (6.9184 ns, slew 0.0716)
    9.0522 ^ u_compositor.layer_word[2][1]$_DFF_PP0_/D
             -0.2500   clock uncertainty
             -0.3251   library setup time
    10.0878   data required time
     1.0356   slack (MET)

The DOUT wire takes 0.3 ps, because the register sits in the macro's
channel. The core macros' clock pins see their edge 0.11 to 0.18 ns
before the mean arrival at the core registers (the project's clock tree
check on the same layout), which the budget counted on. The slew at that
clock pin is 0.059 ns, within the 0.2 ns that R11 sets. The worst pix path
through an output buffer (u_output_even1 to the panel's pixel register)
has about 10 ns of slack in its 19.531 ns period.
