module abelia_gdc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import abelia_pkg::*;
  import abelia_model::*;
  import abelia_bench::*;
  import abelia_scoreboard::*;
  import abelia_host::*;

  // CLOCKS
  real core_period = 8.51;
  logic core_clk = 0;
  logic pix_clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;

  // One run slows the core clock for a while, so the generator takes its period from the bench signals.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    signals.core_period = core_period;
    forever #(signals.core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  end

  // The runs place resets against frame starts that they extrapolate from PIX_PERIOD.
  initial begin
    realtime first_edge;
    realtime error;
    repeat (2) @(posedge pix_clk);
    first_edge = $realtime;
    repeat (1000) @(posedge pix_clk);
    error = $realtime - first_edge - 1000 * PIX_PERIOD;
    expect_true($sformatf("pix clock ran %0.3f ns off PIX_PERIOD in 1000 cycles", error),
                error < 0.0005 && error > -0.0005);
  end

  // The commit run stretches one low phase now and then to move the ring against the core clock.
  initial begin
    #3.7;
    forever begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
      if (!ring_clk && signals.ring_delay > 0) begin
        #(signals.ring_delay);
        signals.ring_delay = 0;
      end
    end
  end

  // The scan clock runs in every run, and scan_mode keeps it away from the functional trees.
  initial begin
    #11.1;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // DESIGN AND BENCH COMPONENTS
  bench_signals signals (
    .core_clk (core_clk),
    .pix_clk (pix_clk),
    .ring_clk (ring_clk)
  );

  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [23:0] lcd_data;
  logic        lcd_hsync;
  logic        lcd_vsync;
  logic        lcd_de;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  abelia_gdc dut (
    .core_clk (core_clk),
    .core_rst_n (signals.core_rst_n),
    .axi_awid (axi_awid),
    .axi_awaddr (axi_awaddr),
    .axi_awlen (axi_awlen),
    .axi_awsize (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata (axi_wdata),
    .axi_wstrb (axi_wstrb),
    .axi_wlast (axi_wlast),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_bid (axi_bid),
    .axi_bresp (axi_bresp),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_arid (axi_arid),
    .axi_araddr (axi_araddr),
    .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid (axi_rid),
    .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp),
    .axi_rlast (axi_rlast),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .pix_clk (pix_clk),
    .pix_rst_n (signals.pix_rst_n),
    .lcd_data (lcd_data),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_de (lcd_de),
    .ring_clk (ring_clk),
    .ring_rst_n (signals.ring_rst_n),
    .ring_in_data (signals.ring_in_data),
    .ring_in_valid (signals.ring_in_valid),
    .ring_out_data (signals.ring_out_data),
    .ring_out_valid (signals.ring_out_valid),
    .scan_clk (scan_clk),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  axi_memory memory (
    .clk (core_clk),
    .rst_n (signals.core_rst_n),
    .awid (axi_awid),
    .awaddr (axi_awaddr),
    .awlen (axi_awlen),
    .awsize (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata (axi_wdata),
    .wstrb (axi_wstrb),
    .wlast (axi_wlast),
    .wvalid (axi_wvalid),
    .wready (axi_wready),
    .bid (axi_bid),
    .bresp (axi_bresp),
    .bvalid (axi_bvalid),
    .bready (axi_bready),
    .arid (axi_arid),
    .araddr (axi_araddr),
    .arlen (axi_arlen),
    .arsize (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid (axi_rid),
    .rdata (axi_rdata),
    .rresp (axi_rresp),
    .rlast (axi_rlast),
    .rvalid (axi_rvalid),
    .rready (axi_rready)
  );

  assign signals.lcd_de = lcd_de;
  assign signals.lcd_hsync = lcd_hsync;
  assign signals.lcd_vsync = lcd_vsync;
  assign signals.lcd_data = lcd_data;

  panel_monitor monitor (
    .pix_clk (pix_clk),
    .pix_rst_n (signals.pix_rst_n),
    .lcd_data (lcd_data),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_de (lcd_de)
  );

  // RUN
  string test = "workload";
  int seed = 1;
  bench_host host;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    begin
      process self;
      self = process::self();
      self.srandom(seed);
    end
    model = new();
    board = new();
    axi = new();
    panel = new();
    host = new(signals, core_period);
    host.run(test, seed);
  end

endmodule
