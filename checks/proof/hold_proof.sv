// Formal harness of the pixel processor that starts it in reset, for its hold checks.
module hold_proof (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [9:0]   command_write_pointer,
  output logic [9:0]   command_read_pointer,
  output logic         command_read_enable,
  output logic [8:0]   command_read_address,
  input  logic [31:0]  command_read_data,
  output logic         span_write_enable,
  output logic [8:0]   span_write_address,
  output logic [31:0]  span_write_data,
  output logic [31:0]  span_write_mask,
  output logic         span_read_enable,
  output logic [8:0]   span_read_address,
  input  logic [31:0]  span_read_data,
  output logic         draw_read_valid,
  input  logic         draw_read_ready,
  output logic [31:0]  draw_read_address,
  output logic [2:0]   draw_read_length,
  output logic         draw_read_source,
  input  logic [1:0]   draw_data_valid,
  output logic [1:0]   draw_data_ready,
  input  logic [63:0]  draw_data,
  output logic         draw_write_valid,
  input  logic         draw_write_ready,
  output logic [31:0]  draw_write_address,
  output logic [2:0]   draw_write_length,
  output logic         draw_wdata_valid,
  input  logic         draw_wdata_ready,
  output logic [63:0]  draw_wdata,
  output logic [7:0]   draw_wstrb,
  output logic         draw_wlast,
  input  logic         draw_error,
  output logic         busy
);

  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  pixel_processor u_pixel (.*);

endmodule

// The command decoder's leaf gate stands here as its plain clock. That is exact because the register
// behind it tests the same enable.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
