// Shared sequential divider for line gradients and polygon slopes.
module pixel_divider (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               start,
  input  logic [10:0]        numerator,   // magnitude, divided after a shift left by 16
  input  logic               negative,
  input  logic [10:0]        divisor,     // 1 to 2,047
  output logic               done,        // pulse, quotient valid until the next start
  output logic signed [28:0] quotient
);

  logic        running;
  logic        finishing;
  logic [4:0]  count;
  logic        sign;
  logic [10:0] denominator;
  logic [10:0] remainder;
  logic [26:0] shift;                     // dividend bits out, quotient bits in
  logic [11:0] trial;
  logic [11:0] difference;

  // RESTORING STEP
  // The remainder stays below the divisor, so bit 11 of the difference is its sign.
  assign trial = {remainder, shift[26]};
  assign difference = trial - {1'b0, denominator};

  always_ff @(posedge clock) begin
    if (start) begin
      sign <= negative;
      denominator <= divisor;
      remainder <= '0;
      shift <= {numerator, 16'd0};
    end else if (running) begin
      remainder <= difference[11] ? trial[10:0] : difference[10:0];
      shift <= {shift[25:0], ~difference[11]};
    end
    if (finishing) begin
      quotient <= sign ? -$signed({2'b00, shift}) : $signed({2'b00, shift});
    end
  end

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= finishing;
      finishing <= running & (count == '0);
      if (start) begin
        running <= 1'b1;
        count <= 5'd26;
      end else if (running) begin
        count <= count - 1'b1;
        if (count == '0) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule
