module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scan_chains::*;

  // TIMING
  localparam real ScanHalf = 40.0 / 2;
  localparam int Extra = 64;               // cycles beyond twice the longest chain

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

  // SHIFT MODE
  // The resets reach the flops straight from their pins in scan mode, so the tester holds them off.
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    {core_rst_n, pix_rst_n, ring_rst_n} = 3'b111;
  end

  // FUNCTIONAL INPUTS
  // The functional clocks run at their own periods and every other functional input takes a new
  // random value several times a scan cycle, none of which may reach the chains.
  always #(8.51 / 2) core_clk = ~core_clk;
  always #(19.531 / 2) pix_clk = ~pix_clk;
  // ring_clk runs 7% fast so that its edges drift across those of scan_clk, which has its period.
  always #(40.0 / 2 * 0.93) ring_clk = ~ring_clk;

  int input_changes = 0;
  always begin
    #3.7;
    {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_rlast, ring_in_valid} = $urandom;
    {axi_bid, axi_bresp, axi_rid, axi_rresp} = $urandom;
    axi_rdata = {$urandom, $urandom};
    ring_in_data = $urandom;
    input_changes++;
  end

  // SHIFT
  // The shift count follows the longest chain that the tracer found in the netlist.
  bit scan_running = 1'b1;
  always #(ScanHalf) if (scan_running) scan_clk = ~scan_clk;

  // New bits go in at the falling edge of scan_clk and scan_out is read just before the rising edge.
  // After n rising edges a chain of length L shows the bit sent n - L edges earlier. The chains start
  // unknown and scan_in is unknown before the first bit, so scan_out must still be unknown one edge
  // before the first bit can arrive, which shows that no chain is shorter than the netlist says.
  bit sent [Chains][$];
  int compared [Chains];
  int errors = 0;
  int early = 0;
  int reset_compared = 0;
  int reset_errors = 0;
  int cycle = 0;

  initial begin
    scan_in = 'x;
    @(negedge scan_clk);
    while (cycle <= 2 * Longest + Extra) begin
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][$];
      end
      #(ScanHalf - 1.0);
      for (int chain = 0; chain < Chains; chain++) begin
        automatic int index = cycle - Length[chain];
        if (index >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ Inverts[chain])) begin
            errors++;
            if (errors <= 20)
              $display("SCAN_SHIFT chain %0d bit %0d: scan_out %b, expected %b at %0.1f ns", chain, index,
                       scan_out[chain], sent[chain][index] ^ Inverts[chain], $realtime);
          end
        end else if (index == -1 && !$isunknown(scan_out[chain])) begin
          early++;
          $display("SCAN_SHIFT chain %0d: scan_out is %b before the first bit can arrive", chain, scan_out[chain]);
        end
      end
      @(posedge scan_clk);
      cycle++;
      @(negedge scan_clk);
    end

    foreach (compared[chain])
      $display("SCAN_SHIFT chain %0d: %0d flops, %0d bits compared", chain, Length[chain], compared[chain]);

    // RESET IN SCAN MODE
    // The domain resets reach the flops from their pins through the bypass, so a pulse on the pins
    // with the scan clock standing clears every flop that has a reset, and the chains show it.
    scan_running = 1'b0;
    #(2 * ScanHalf);
    {core_rst_n, pix_rst_n, ring_rst_n} = 3'b000;
    #50;
    {core_rst_n, pix_rst_n, ring_rst_n} = 3'b111;
    #10;
    scan_running = 1'b1;
    for (int position = 0; position < Longest; position++) begin
      if (position > 0)
        @(negedge scan_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (position < Length[chain] && ResetFlop[chain][position]) begin
          reset_compared++;
          if (scan_out[chain] !== ResetValue[chain][position]) begin
            reset_errors++;
            if (reset_errors <= 20)
              $display("SCAN_SHIFT chain %0d flop %0d from scan_out: %b after a reset in scan mode, expected %b",
                       chain, position, scan_out[chain], ResetValue[chain][position]);
          end
        end
      end
    end
    $display("SCAN_SHIFT reset in scan mode: %0d flops with a reset compared, %0d wrong", reset_compared,
             reset_errors);

    if (errors == 0 && early == 0 && input_changes > 4 * cycle && reset_errors == 0 && reset_compared > 0)
      $display("SCAN_SHIFT PASS %0d chains, %0d shift cycles, %0d changes of the functional inputs",
               Chains, cycle, input_changes);
    else begin
      $display("SCAN_SHIFT FAIL %0d wrong bits, %0d chains shorter than traced, %0d functional input changes, %0d of %0d flops not cleared by a reset in scan mode",
               errors, early, input_changes, reset_errors, reset_compared);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
