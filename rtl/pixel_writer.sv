// Drawing write data: beats in the order of accepted write requests, with the burst ends.
module pixel_writer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        draw_error,

  // ACCEPTED WRITE REQUESTS
  input  logic        burst_push,
  input  logic [2:0]  burst_length,       // beats minus one
  output logic        burst_room,         // another request may be issued

  // BEATS
  input  logic        packer_valid,
  output logic        packer_ready,
  input  logic [63:0] packer_data,
  input  logic [3:0]  packer_strobe,
  input  logic        span_valid,
  output logic        span_ready,
  input  logic [63:0] span_data,
  input  logic [3:0]  span_strobe,

  // MEMORY PORT
  output logic        draw_wdata_valid,
  input  logic        draw_wdata_ready,
  output logic [63:0] draw_wdata,
  output logic [7:0]  draw_wstrb,
  output logic        draw_wlast,
  output logic        owed                // data is still due for an accepted request
);

  logic       burst_empty;
  logic       burst_full;
  logic [2:0] head_length;
  logic [2:0] beat;
  logic       take;
  logic [3:0] strobe;

  pixel_fifo #(
    .WIDTH (3),
    .DEPTH (4)
  ) u_bursts (
    .clock,
    .reset_n,
    .clear (1'b0),
    .push (burst_push),
    .push_data (burst_length),
    .pop (take & draw_wlast),
    .head (head_length),
    .empty (burst_empty),
    .full (burst_full),
    .level ()
  );

  // The packer and the span queue hold their beats in registers, so the
  // write data is taken from them directly. After a drawing error the beats
  // still due go out with no byte enabled.
  assign draw_wdata_valid = ~burst_empty & (packer_valid | span_valid | draw_error);
  assign draw_wdata = packer_valid ? packer_data : span_data;
  assign strobe = packer_valid ? packer_strobe : span_strobe;
  assign draw_wstrb = draw_error ? 8'h00 : {{2{strobe[3]}}, {2{strobe[2]}}, {2{strobe[1]}}, {2{strobe[0]}}};
  assign draw_wlast = (beat == head_length);
  assign take = draw_wdata_valid & draw_wdata_ready;
  assign packer_ready = draw_wdata_ready & ~burst_empty;
  assign span_ready = draw_wdata_ready & ~burst_empty & ~packer_valid;
  assign burst_room = ~burst_full;
  assign owed = ~burst_empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
    end else if (take) begin
      beat <= draw_wlast ? 3'd0 : beat + 1'b1;
    end
  end

endmodule
