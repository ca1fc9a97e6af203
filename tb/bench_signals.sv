interface bench_signals (
  input logic core_clk,
  input logic pix_clk,
  input logic ring_clk
);
  logic        core_rst_n;
  logic        pix_rst_n;
  logic        ring_rst_n;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        lcd_de;
  logic        lcd_hsync;
  logic        lcd_vsync;
  logic [23:0] lcd_data;
  real         core_period;       // core clock period in ns, set by the bench
  real         ring_delay = 0;    // added once to the next low phase of the ring clock
endinterface
