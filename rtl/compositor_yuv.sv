// BT.601 conversion of one YUV 4:2:2 pixel of layer 0 to RGB888.
module compositor_yuv (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] word,     // Y0, U, Y1, V from the low byte up
  input  logic        odd,      // the pixel takes Y1
  output logic [23:0] color
);

  // COMPONENTS
  logic [7:0] luma;
  logic [7:0] blue_chroma;
  logic [7:0] red_chroma;

  assign luma = odd ? word[23:16] : word[7:0];
  assign blue_chroma = word[15:8];
  assign red_chroma = word[31:24];

  // PRODUCTS
  logic [16:0] luma_term;    // 298 Y
  logic [16:0] red_term;     // 409 V
  logic [16:0] green_term;   // 100 U + 208 V
  logic [17:0] blue_term;    // 516 U

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      luma_term <= '0;
      red_term <= '0;
      green_term <= '0;
      blue_term <= '0;
    end else begin
      luma_term <= 17'd298 * luma;
      red_term <= 17'd409 * red_chroma;
      green_term <= 17'd100 * blue_chroma + 17'd208 * red_chroma;
      blue_term <= 18'd516 * blue_chroma;
    end
  end

  // SUMS
  // The offsets of Y (16), U and V (128) and the rounding constant are folded into one
  // constant per channel: 298C + 409E + 128 = 298Y + 409V - 56992, and likewise for G and B.
  // The sums are 19-bit two's complement, so bit 18 is the sign.
  logic [18:0] red_sum;
  logic [18:0] green_sum;
  logic [18:0] blue_sum;

  assign red_sum = {2'b00, luma_term} + {2'b00, red_term} - 19'd56992;
  assign green_sum = {2'b00, luma_term} - {2'b00, green_term} + 19'd34784;
  assign blue_sum = {2'b00, luma_term} + {1'b0, blue_term} - 19'd70688;

  // CLAMP
  logic [23:0] unused_fractions;

  assign unused_fractions = {red_sum[7:0], green_sum[7:0], blue_sum[7:0]};

  function automatic logic [7:0] clamp(input logic [10:0] quotient);
    if (quotient[10]) begin
      return 8'd0;
    end else if (|quotient[9:8]) begin
      return 8'd255;
    end else begin
      return quotient[7:0];
    end
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      color <= '0;
    end else begin
      color <= {clamp(red_sum[18:8]), clamp(green_sum[18:8]), clamp(blue_sum[18:8])};
    end
  end

endmodule
