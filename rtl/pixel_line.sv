// Wu line stepper that lists the covered pixels of an antialiased line in drawing order.
module pixel_line #(
  parameter int BITS = 32                   // low address bits kept
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               abort,
  input  logic               start,
  input  logic               x_major,
  input  logic [10:0]        length,        // major steps after the first pixel
  input  logic signed [17:0] gradient,      // minor change per step, 16 fraction bits
  input  logic [10:0]        minor_start,
  input  logic [BITS-1:0]    address,       // byte address of the first pixel
  input  logic [15:0]        stride,
  input  logic               advance,       // the current pixel is taken
  output logic               pixel_valid,
  output logic [BITS-1:0]    pixel_address,
  output logic [7:0]         pixel_coverage,
  output logic               finished
);

  // A line with x as major axis is listed in two passes, the upper pixel of
  // every column first and then the lower one, so that each pass runs along
  // rows. A line with y as major axis lists both pixels of a row together.

  logic               running;
  logic               lower;                // second pixel of the step
  logic [10:0]        step;
  logic [27:0]        position;             // minor position, 16 fraction bits
  logic [BITS-1:0]    base;                 // byte address of the upper pixel
  logic [27:0]        next_position;
  logic               minor_moves;
  logic [BITS-1:0]    major_step;
  logic [BITS-1:0]    minor_step;
  logic [BITS-1:0]    minor_delta;
  logic [BITS-1:0]    next_base;
  logic               last_step;
  logic               move;

  // CURRENT PIXEL
  assign minor_step = x_major ? BITS'({16'd0, stride}) : BITS'(2);
  assign major_step = x_major ? BITS'(2) : BITS'({16'd0, stride});
  assign pixel_address = lower ? base + minor_step : base;
  assign pixel_coverage = lower ? position[15:8] : ~position[15:8];
  assign pixel_valid = running & (pixel_coverage != 8'd0);
  assign finished = ~running;

  // NEXT STEP
  assign next_position = position + {{10{gradient[17]}}, gradient};
  assign minor_moves = next_position[16] ^ position[16];
  assign minor_delta = minor_moves ? (gradient[17] ? -minor_step : minor_step) : '0;
  assign next_base = base + major_step + minor_delta;
  assign last_step = (step == length);
  assign move = running & (advance | ~pixel_valid);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      lower <= 1'b0;
      step <= '0;
      position <= '0;
      base <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      lower <= 1'b0;
      step <= '0;
      position <= {1'b0, minor_start, 16'd0};
      base <= address;
    end else if (move) begin
      if (!x_major && !lower) begin
        lower <= 1'b1;
      end else if (!last_step) begin
        lower <= lower & x_major;
        step <= step + 1'b1;
        position <= next_position;
        base <= next_base;
      end else if (x_major && !lower) begin
        lower <= 1'b1;
        step <= '0;
        position <= {1'b0, minor_start, 16'd0};
        base <= address;
      end else begin
        running <= 1'b0;
      end
    end
  end

endmodule
