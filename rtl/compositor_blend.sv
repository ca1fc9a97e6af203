// Blend of one layer's color over the color composed below it.
module compositor_blend (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [23:0] source,
  input  logic [23:0] destination,
  input  logic [7:0]  alpha,
  output logic [23:0] color
);

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [7:0]  source_value;
    logic [7:0]  destination_value;
    logic [7:0]  row [8];
    logic [15:0] weighted;
    logic [15:0] biased;     // s * a + d * (255 - a) + 128
    logic [7:0]  quotient;
    logic [7:0]  unused_fraction;

    assign source_value = source[8 * channel +: 8];
    assign destination_value = destination[8 * channel +: 8];

    // WEIGHTED SUM
    // Bit j of alpha picks the source and its complement the destination for the row of
    // weight 2^j, so the eight rows add up to s * a + d * (255 - a) with one 8x8 array.
    for (genvar j = 0; j < 8; j++) begin : g_row
      assign row[j] = alpha[j] ? source_value : destination_value;
    end

    always_comb begin
      weighted = 16'd128;
      for (int j = 0; j < 8; j++) begin
        weighted = weighted + ({8'd0, row[j]} << j);
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        biased <= '0;
      end else begin
        biased <= weighted;
      end
    end

    // DIV255
    assign {quotient, unused_fraction} = biased + {8'd0, biased[15:8]};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        color[8 * channel +: 8] <= '0;
      end else begin
        color[8 * channel +: 8] <= quotient;
      end
    end
  end

endmodule
