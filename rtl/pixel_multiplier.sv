// Sequential multiply-add that turns a pixel position into a byte address.
module pixel_multiplier (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [31:0] base,
  input  logic [15:0] stride,
  input  logic [10:0] x,
  input  logic [10:0] y,
  output logic        done,               // pulse, address valid until the next start
  output logic [31:0] address             // base + y * stride + 2 * x
);

  logic        running;
  logic        first;
  logic [3:0]  count;
  logic [26:0] multiplicand;
  logic [10:0] multiplier;
  logic [26:0] addend;
  logic [16:0] sum_low;                   // carry above bits 15:0
  logic [15:0] sum_high;
  logic [15:0] sum_high_carry;
  logic [31:0] sum;

  // Carry select on the upper half of the address add
  assign sum_low = {1'b0, address[15:0]} + {1'b0, addend[15:0]};
  assign sum_high = address[31:16] + {5'd0, addend[26:16]};
  assign sum_high_carry = address[31:16] + {5'd0, addend[26:16]} + 16'd1;
  assign sum = {sum_low[16] ? sum_high_carry : sum_high, sum_low[15:0]};

  // One adder serves the x offset first and then one bit of y a cycle. The
  // addend is chosen a cycle ahead, so the add starts from registers alone.
  always_ff @(posedge clock) begin
    if (start) begin
      address <= base;
      addend <= {15'd0, x, 1'b0};
      multiplicand <= {11'd0, stride};
      multiplier <= y;
    end else if (running) begin
      address <= sum;
      if (first) begin
        addend <= multiplier[0] ? multiplicand : '0;
      end else begin
        addend <= multiplier[1] ? {multiplicand[25:0], 1'b0} : '0;
        multiplicand <= {multiplicand[25:0], 1'b0};
        multiplier <= {1'b0, multiplier[10:1]};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      first <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= running & ~first & (count == '0);
      if (start) begin
        running <= 1'b1;
        first <= 1'b1;
        count <= 4'd10;
      end else if (running) begin
        first <= 1'b0;
        if (!first) begin
          count <= count - 1'b1;
          if (count == '0) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

endmodule
