// Polygon setup and row walker, one edge a cycle against the vertex words in the command FIFO.
module pixel_polygon (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               abort,
  input  logic               start,
  input  logic [3:0]         vertices,        // 3 to 8

  // VERTEX WORDS
  output logic               vertex_request,
  output logic [3:0]         vertex_index,
  input  logic               vertex_valid,
  input  logic [31:0]        vertex_word,

  // DIVIDER
  output logic               divide_start,
  output logic [10:0]        divide_numerator,
  output logic               divide_negative,
  output logic [10:0]        divide_divisor,
  input  logic               divide_done,
  input  logic signed [28:0] divide_quotient,

  // ROWS
  output logic               top_valid,       // setup done, top_row is the first row
  output logic [10:0]        top_row,
  output logic               row_valid,
  input  logic               row_ready,
  output logic               left_valid,
  output logic [10:0]        left_x,
  output logic [7:0]         left_coverage,
  output logic               right_valid,
  output logic [10:0]        right_x,
  output logic [7:0]         right_coverage,
  output logic               fill_valid,
  output logic [10:0]        fill_x,
  output logic [11:0]        fill_count,
  output logic               finished
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP_REQUEST,
    SETUP_WAIT,
    SETUP_DIVIDE,
    SPIN,
    ROW_PASS,
    ROW_OUTPUT
  } state_t;

  state_t state;

  // EDGE RING
  // The slope and position of the edges sit in a ring of eight that turns
  // once per edge. Edge 0 is at the head when a row pass starts, so every
  // pass and the setup visit the edges in order without an index.
  logic [55:0]        ring [8];               // slope 28:0 above position 26:0
  logic               ring_turn;
  logic [55:0]        ring_input;
  logic signed [28:0] head_slope;
  logic [26:0]        head_position;
  logic [14:0]        step_low;               // carry above position bits 13:0
  logic [12:0]        step_high;
  logic [12:0]        step_high_carry;
  logic [26:0]        stepped_position;

  assign head_slope = ring[0][55:27];
  assign head_position = ring[0][26:0];

  // Carry select on the position step, whose full add did not fit a cycle
  assign step_low = {1'b0, head_position[13:0]} + {1'b0, head_slope[13:0]};
  assign step_high = head_position[26:14] + head_slope[26:14];
  assign step_high_carry = head_position[26:14] + head_slope[26:14] + 13'd1;
  assign stepped_position = {step_low[14] ? step_high_carry : step_high, step_low[13:0]};

  always_ff @(posedge clock) begin
    if (ring_turn) begin
      for (int i = 0; i < 7; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[7] <= ring_input;
    end
  end

  logic [3:0]  count;                         // vertices
  logic [3:0]  requested;                     // vertex words asked for in this pass
  logic [3:0]  arrived;                       // vertex words seen in this pass
  logic [21:0] previous;                      // y and x of the last vertex seen
  logic [10:0] row;
  logic [10:0] bottom_row;
  logic        found;                         // some edge crosses the row
  logic [26:0] left_position;
  logic [26:0] right_position;
  logic [10:0] upper_start;                   // upper x of the edge being divided
  logic [3:0]  spin;                          // turns left to bring edge 0 back
  logic        spin_to_rows;                  // the spin ends the setup

  logic [10:0] previous_x;
  logic [10:0] previous_y;
  logic [10:0] current_x;
  logic [10:0] current_y;
  logic        descending;                    // the current vertex is the lower end
  logic [10:0] upper_x;
  logic        edge_active;
  logic        edge_arrives;

  assign previous_x = previous[10:0];
  assign previous_y = previous[21:11];
  assign current_x = vertex_word[10:0];
  assign current_y = vertex_word[26:16];
  assign descending = current_y > previous_y;
  assign upper_x = descending ? previous_x : current_x;
  assign edge_active = descending ? (previous_y <= row) & (row < current_y) : (current_y <= row) & (row < previous_y);
  assign edge_arrives = vertex_valid & (arrived != 4'd0);

  // RING INPUT
  always_comb begin
    ring_turn = 1'b0;
    ring_input = ring[0];
    case (state)
      SETUP_WAIT: begin
        ring_turn = edge_arrives & (current_y == previous_y);
        ring_input = {29'd0, upper_x, 16'd0};
      end
      SETUP_DIVIDE: begin
        ring_turn = divide_done;
        ring_input = {divide_quotient, upper_start, 16'd0};
      end
      SPIN: begin
        ring_turn = (spin != 4'd0);
      end
      ROW_PASS: begin
        ring_turn = edge_arrives;
        if (edge_active) begin
          ring_input[26:0] = stepped_position;
        end
      end
      default: begin
      end
    endcase
  end

  // VERTEX REQUESTS
  // Vertex n is vertex 0 again, which closes the last edge.
  assign vertex_request = ((state == SETUP_REQUEST) | ((state == ROW_PASS) & (row < bottom_row))) & (requested <= count);
  assign vertex_index = (requested == count) ? 4'd0 : requested;

  // DIVIDER
  // Spans are taken between the vertices as they arrive, so the compare that
  // finds the upper end picks only the sign and runs beside the subtracts.
  always_ff @(posedge clock) begin
    if (state == SETUP_WAIT && vertex_valid) begin
      divide_numerator <= (current_x > previous_x) ? current_x - previous_x : previous_x - current_x;
      divide_negative <= descending ? (current_x < previous_x) : (previous_x < current_x);
      divide_divisor <= descending ? current_y - previous_y : previous_y - current_y;
      upper_start <= upper_x;
    end
  end

  // ROW RESULT
  logic [10:0] left_whole;
  logic [15:0] left_fraction;
  logic [10:0] right_whole;
  logic [15:0] right_fraction;
  logic        left_partial;
  logic        right_partial;
  logic        single;
  logic [15:0] left_remainder;
  logic [15:0] width_fraction;
  logic [11:0] fill_start;

  assign left_whole = left_position[26:16];
  assign left_fraction = left_position[15:0];
  assign right_whole = right_position[26:16];
  assign right_fraction = right_position[15:0];
  assign left_partial = left_fraction != 16'd0;
  assign right_partial = right_fraction != 16'd0;
  assign single = left_partial & (left_whole == right_whole);
  assign left_remainder = -left_fraction;
  assign width_fraction = right_fraction - left_fraction;
  assign fill_start = {1'b0, left_whole} + {11'd0, left_partial};

  assign row_valid = (state == ROW_OUTPUT);
  assign left_x = left_whole;
  assign left_coverage = left_remainder[15:8];
  assign left_valid = left_partial & ~single & (left_coverage != 8'd0);
  assign right_x = right_whole;
  assign right_coverage = single ? width_fraction[15:8] : right_fraction[15:8];
  assign right_valid = (right_partial | single) & (right_coverage != 8'd0);
  assign fill_x = fill_start[10:0];
  assign fill_count = single ? 12'd0 : {1'b0, right_whole} - fill_start;
  assign fill_valid = ~single & ({1'b0, right_whole} != fill_start);
  assign top_row = row;
  assign finished = (state == IDLE);

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      count <= '0;
      requested <= '0;
      arrived <= '0;
      previous <= '0;
      row <= '0;
      bottom_row <= '0;
      found <= 1'b0;
      left_position <= '0;
      right_position <= '0;
      spin <= '0;
      spin_to_rows <= 1'b0;
      top_valid <= 1'b0;
      divide_start <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      top_valid <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      if (vertex_request) begin
        requested <= requested + 1'b1;
      end
      if (vertex_valid) begin
        arrived <= arrived + 1'b1;
        previous <= {current_y, current_x};
      end

      case (state)
        IDLE: begin
          top_valid <= 1'b0;
          if (start) begin
            state <= SETUP_REQUEST;
            count <= vertices;
            requested <= '0;
            arrived <= '0;
            row <= 11'h7FF;
            bottom_row <= '0;
          end
        end

        SETUP_REQUEST: begin
          state <= SETUP_WAIT;
        end

        SETUP_WAIT: begin
          if (vertex_valid) begin
            if (current_y < row) begin
              row <= current_y;
            end
            if (current_y > bottom_row) begin
              bottom_row <= current_y;
            end
            if (arrived != 4'd0 && current_y != previous_y) begin
              divide_start <= 1'b1;
              state <= SETUP_DIVIDE;
            end else if (arrived == count) begin
              spin <= 4'd8 - count;
              spin_to_rows <= 1'b1;
              state <= SPIN;
            end else begin
              state <= SETUP_REQUEST;
            end
          end
        end

        SETUP_DIVIDE: begin
          if (divide_done) begin
            if (arrived == count + 1'b1) begin
              spin <= 4'd8 - count;
              spin_to_rows <= 1'b1;
              state <= SPIN;
            end else begin
              state <= SETUP_REQUEST;
            end
          end
        end

        SPIN: begin
          if (spin != 4'd0) begin
            spin <= spin - 1'b1;
          end else if (spin_to_rows) begin
            spin_to_rows <= 1'b0;
            top_valid <= 1'b1;
            requested <= '0;
            arrived <= '0;
            found <= 1'b0;
            state <= ROW_PASS;
          end else begin
            state <= ROW_OUTPUT;
          end
        end

        ROW_PASS: begin
          if (row >= bottom_row) begin
            state <= IDLE;
          end else if (vertex_valid) begin
            if (arrived != 4'd0 && edge_active) begin
              found <= 1'b1;
              if (!found || head_position < left_position) begin
                left_position <= head_position;
              end
              if (!found || head_position > right_position) begin
                right_position <= head_position;
              end
            end
            if (arrived == count) begin
              spin <= 4'd8 - count;
              state <= SPIN;
            end
          end
        end

        ROW_OUTPUT: begin
          if (row_ready) begin
            row <= row + 1'b1;
            requested <= '0;
            arrived <= '0;
            found <= 1'b0;
            state <= ROW_PASS;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HOLD CHECKS
  // Each register below is written in some arms of the state case only. In the other arms the
  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
  // simulation from failing them on values that are still unknown before the reset.
  top_valid_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, SPIN}))
      -> top_valid === $past(top_valid));
  row_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, SETUP_WAIT, ROW_OUTPUT}))
      -> row === $past(row));
  bottom_row_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, SETUP_WAIT}))
      -> bottom_row === $past(bottom_row));
  found_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {SPIN, ROW_PASS, ROW_OUTPUT}))
      -> found === $past(found));
  spin_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {SETUP_WAIT, SETUP_DIVIDE, SPIN, ROW_PASS}))
      -> spin === $past(spin));
  spin_to_rows_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {SETUP_WAIT, SETUP_DIVIDE, SPIN}))
      -> spin_to_rows === $past(spin_to_rows));

endmodule
