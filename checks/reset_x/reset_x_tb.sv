module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real CoreHalf = 8.51 / 2;
  localparam real PixHalf = 19.531 / 2;
  localparam real RingHalf = 40.0 / 2;
  localparam real ResetLength = 200.0;   // the specification's minimum
  localparam real SettleLength = 2000.0;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n;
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
  logic        pix_clk = 1'b0;
  logic        pix_rst_n;
  logic [23:0] lcd_data;
  logic        lcd_hsync;
  logic        lcd_vsync;
  logic        lcd_de;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        scan_clk = 1'b0;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  abelia_gdc dut (.*);

  // CLOCKS
  always #(CoreHalf) core_clk = ~core_clk;
  always #(PixHalf) pix_clk = ~pix_clk;
  always #(RingHalf) ring_clk = ~ring_clk;

  // QUIET INPUTS
  // Every input but the resets holds a known idle value, and the ring carries no frames.
  initial begin
    {axi_awready, axi_wready, axi_arready} = '0;
    {axi_bid, axi_bresp, axi_bvalid} = '0;
    {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_rvalid} = '0;
    {ring_in_data, ring_in_valid} = '0;
    {scan_en, scan_mode, scan_in} = '0;
  end

  // CONTROL OUTPUTS
  logic [9:0] control;
  assign control = {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, axi_wlast,
                    lcd_hsync, lcd_vsync, lcd_de, ring_out_valid};
  localparam string ControlNames [10] = '{"axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready",
    "axi_rready", "axi_wlast", "lcd_hsync", "lcd_vsync", "lcd_de", "ring_out_valid"};

  bit watching = 0;
  string phase = "start";
  int unknown_samples = 0;
  int samples = 0;

  int unknown_count [10];
  string first_unknown [10];

  task automatic sample();
    samples++;
    if (!$isunknown(control))
      return;
    unknown_samples++;
    for (int i = 0; i < 10; i++)
      if ($isunknown(control[9 - i])) begin
        if (unknown_count[i] == 0)
          first_unknown[i] = $sformatf("%0.3f ns, %s", $realtime, phase);
        unknown_count[i]++;
      end
  endtask

  // Outputs are sampled on both edges of every clock.
  always @(core_clk or pix_clk or ring_clk)
    if (watching)
      #0.001 sample();

  // RESETS
  // Each reset is held for its minimum length while every clock runs, then released. Outputs are
  // watched from the end of the first reset on, through every later reset and release.
  task automatic apply(string name, input bit core, input bit pix, input bit ring);
    phase = $sformatf("%s reset", name);
    if (core) core_rst_n = 1'b0;
    if (pix) pix_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(ResetLength);
    watching = 1;
    sample();
    {core_rst_n, pix_rst_n, ring_rst_n} = 3'b111;
    phase = $sformatf("after the %s reset", name);
    #(SettleLength);
  endtask

  // The run must start from an unknown state, or it would show nothing.
  initial begin
    {core_rst_n, pix_rst_n, ring_rst_n} = 3'bxxx;
    #(CoreHalf / 2);
    if (!$isunknown(control)) begin
      $display("RESET_X FAIL control outputs %b are known before any reset", control);
      $error("the run did not start from an unknown state");
    end
    apply("all", 1, 1, 1);
    apply("core", 1, 0, 0);
    apply("pix", 0, 1, 0);
    apply("ring", 0, 0, 1);
    for (int i = 0; i < 10; i++)
      if (unknown_count[i] > 0)
        $display("RESET_X %s unknown in %0d samples, first at %s", ControlNames[i], unknown_count[i],
                 first_unknown[i]);
    if (unknown_samples == 0 && samples > 0)
      $display("RESET_X PASS %0d samples of the %0d control outputs, none unknown", samples, $bits(control));
    else begin
      $display("RESET_X FAIL %0d of %0d samples had an unknown control output", unknown_samples, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
