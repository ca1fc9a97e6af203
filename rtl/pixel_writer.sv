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
  logic       free;
  logic       source_valid;
  logic       load;
  logic       load_last;
  logic [3:0] strobe;

  pixel_fifo #(
    .WIDTH (3),
    .DEPTH (8)
  ) u_bursts (
    .clock,
    .reset_n,
    .clear (1'b0),
    .push (burst_push),
    .push_data (burst_length),
    .pop (load & load_last),
    .head (head_length),
    .empty (burst_empty),
    .full (burst_full),
    .level ()
  );

  // After a drawing error the beats still due go out with no byte enabled.
  assign free = ~draw_wdata_valid | draw_wdata_ready;
  assign source_valid = packer_valid | span_valid | draw_error;
  assign load = free & ~burst_empty & source_valid;
  assign load_last = (beat == head_length);
  assign packer_ready = free & ~burst_empty;
  assign span_ready = free & ~burst_empty & ~packer_valid;
  assign strobe = packer_valid ? packer_strobe : span_strobe;
  assign burst_room = ~burst_full;
  assign owed = ~burst_empty | draw_wdata_valid;

  always_ff @(posedge clock) begin
    if (load) begin
      draw_wdata <= packer_valid ? packer_data : span_data;
      draw_wstrb <= draw_error ? 8'h00 : {{2{strobe[3]}}, {2{strobe[2]}}, {2{strobe[1]}}, {2{strobe[0]}}};
      draw_wlast <= load_last;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      draw_wdata_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (load) begin
        draw_wdata_valid <= 1'b1;
        beat <= load_last ? 3'd0 : beat + 1'b1;
      end else if (draw_wdata_ready) begin
        draw_wdata_valid <= 1'b0;
      end
    end
  end

endmodule
