// One blend lane, mix of a source color into an RGB565 pixel over two pipeline stages.
module pixel_blend (
  input  logic        clock,
  input  logic [23:0] source,             // RGB888
  input  logic [15:0] destination,        // RGB565
  input  logic [7:0]  alpha,
  output logic [15:0] result              // RGB565, two cycles after the inputs
);

  // STAGE 1
  // s * a + d * (255 - a) plus the rounding term of div255, at most 65,153.
  logic [7:0]  destination_channel [3];
  logic [7:0]  source_channel [3];
  logic [7:0]  inverse;
  logic [15:0] rounded [3];

  assign destination_channel[0] = {destination[15:11], destination[15:13]};
  assign destination_channel[1] = {destination[10:5], destination[10:9]};
  assign destination_channel[2] = {destination[4:0], destination[4:2]};
  assign source_channel[0] = source[23:16];
  assign source_channel[1] = source[15:8];
  assign source_channel[2] = source[7:0];
  assign inverse = ~alpha;

  always_ff @(posedge clock) begin
    for (int c = 0; c < 3; c++) begin
      rounded[c] <= source_channel[c] * alpha + destination_channel[c] * inverse + 16'd128;
    end
  end

  // STAGE 2
  logic [16:0] folded [3];
  logic [7:0]  channel [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      folded[c] = {1'b0, rounded[c]} + {9'd0, rounded[c][15:8]};
      channel[c] = folded[c][15:8];
    end
  end

  assign result = {channel[0][7:3], channel[1][7:2], channel[2][7:3]};

endmodule
