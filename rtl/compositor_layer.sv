// Front end of one layer, which takes a pixel from its buffer word and finds its color and alpha.
module compositor_layer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [31:0] word,          // buffer word, valid for both of its pixels
  input  logic        odd,           // the pixel is the upper half of the word
  input  logic        enable,
  input  logic        argb,          // ARGB4444, else RGB565
  input  logic [7:0]  global_alpha,
  output logic [23:0] color,
  output logic [7:0]  alpha
);

  // PIXEL SELECT
  logic [15:0] selected;
  logic [15:0] pixel;

  assign selected = odd ? word[31:16] : word[15:0];

  // ALPHA PRODUCT
  // The pixel alpha {a4, a4} equals 17 * a4, so the global alpha is scaled by
  // 17 first, from its register, and the pixel's nibble multiplies that, which
  // leaves one carry chain behind the pixel select instead of two.
  // The rounding constant of div255 is added here to keep the next stage short.
  logic [12:0] scaled_alpha;     // 17 * global alpha
  logic [15:0] biased_product;   // 17 * a4 * global alpha + 128

  assign scaled_alpha = {1'b0, global_alpha, 4'b0000} + {5'd0, global_alpha};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel <= '0;
      biased_product <= '0;
    end else begin
      pixel <= selected;
      biased_product <= 16'(selected[15:12] * scaled_alpha) + 16'd128;
    end
  end

  // EXPAND
  logic [23:0] expanded;

  always_comb begin
    if (argb) begin
      expanded = {pixel[11:8], pixel[11:8], pixel[7:4], pixel[7:4], pixel[3:0], pixel[3:0]};
    end else begin
      expanded = {pixel[15:11], pixel[15:13], pixel[10:5], pixel[10:9], pixel[4:0], pixel[4:2]};
    end
  end

  // ALPHA
  // RGB565 pixels have alpha 255, and div255(255 * g) is g, so the global alpha passes unchanged.
  // A disabled layer gets alpha 0, which leaves the color below it as it was.
  logic [7:0] quotient;
  logic [7:0] unused_fraction;

  assign {quotient, unused_fraction} = biased_product + {8'd0, biased_product[15:8]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      color <= '0;
      alpha <= '0;
    end else begin
      color <= expanded;
      if (!enable) begin
        alpha <= '0;
      end else if (argb) begin
        alpha <= quotient;
      end else begin
        alpha <= global_alpha;
      end
    end
  end

endmodule
