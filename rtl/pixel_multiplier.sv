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
  logic [11:0] offset;
  logic [31:0] addend;

  // One adder serves the x offset first and then one bit of y a cycle.
  assign addend = first ? {20'd0, offset} : (multiplier[0] ? {5'd0, multiplicand} : '0);

  always_ff @(posedge clock) begin
    if (start) begin
      address <= base;
      offset <= {x, 1'b0};
      multiplicand <= {11'd0, stride};
      multiplier <= y;
    end else if (running) begin
      address <= address + addend;
      if (!first) begin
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
