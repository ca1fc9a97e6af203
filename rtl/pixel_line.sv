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
  logic [BITS-1:0]    diagonal_step;        // major step and signed minor step
  logic [17:0]        start_major;
  logic [17:0]        start_minor;
  logic signed [17:0] start_diagonal;
  logic [BITS-1:0]    next_base;
  logic               last_step;
  logic               move;

  // STEPS
  // The steps are fixed for a line, so they are registered at its start and
  // the address adds below start from registers. Each step fits 18 bits.
  assign start_major = x_major ? 18'd2 : {2'd0, stride};
  assign start_minor = x_major ? {2'd0, stride} : 18'd2;
  assign start_diagonal = gradient[17] ? start_major - start_minor : start_major + start_minor;

  // CURRENT PIXEL
  assign pixel_address = lower ? base + minor_step : base;
  assign pixel_coverage = lower ? position[15:8] : ~position[15:8];
  assign pixel_valid = running & (pixel_coverage != 8'd0);
  assign finished = ~running;

  // NEXT STEP
  assign next_position = position + {{10{gradient[17]}}, gradient};
  assign minor_moves = next_position[16] ^ position[16];

  // Carry select on both next addresses, so that the position add, which
  // decides whether the minor axis moves, runs beside them.
  localparam int LOW = BITS / 2;

  logic [LOW:0]        straight_low;        // carry above the low half
  logic [BITS-LOW-1:0] straight_high;
  logic [BITS-LOW-1:0] straight_high_carry;
  logic [LOW:0]        diagonal_low;
  logic [BITS-LOW-1:0] diagonal_high;
  logic [BITS-LOW-1:0] diagonal_high_carry;
  logic [BITS-1:0]     straight_base;
  logic [BITS-1:0]     diagonal_base;

  assign straight_low = {1'b0, base[LOW-1:0]} + {1'b0, major_step[LOW-1:0]};
  assign straight_high = base[BITS-1:LOW] + major_step[BITS-1:LOW];
  assign straight_high_carry = base[BITS-1:LOW] + major_step[BITS-1:LOW] + 1'b1;
  assign straight_base = {straight_low[LOW] ? straight_high_carry : straight_high, straight_low[LOW-1:0]};
  assign diagonal_low = {1'b0, base[LOW-1:0]} + {1'b0, diagonal_step[LOW-1:0]};
  assign diagonal_high = base[BITS-1:LOW] + diagonal_step[BITS-1:LOW];
  assign diagonal_high_carry = base[BITS-1:LOW] + diagonal_step[BITS-1:LOW] + 1'b1;
  assign diagonal_base = {diagonal_low[LOW] ? diagonal_high_carry : diagonal_high, diagonal_low[LOW-1:0]};
  assign next_base = minor_moves ? diagonal_base : straight_base;
  assign last_step = (step == length);
  assign move = running & (advance | ~pixel_valid);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      lower <= 1'b0;
      step <= '0;
      position <= '0;
      base <= '0;
      major_step <= '0;
      minor_step <= '0;
      diagonal_step <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      lower <= 1'b0;
      step <= '0;
      position <= {1'b0, minor_start, 16'd0};
      base <= address;
      major_step <= BITS'(start_major);
      minor_step <= BITS'(start_minor);
      diagonal_step <= BITS'(start_diagonal);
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
