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
  output logic [10:0]        fill_x,
  output logic [11:0]        fill_count,
  output logic               finished
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP_REQUEST,
    SETUP_WAIT,
    SETUP_DIVIDE,
    ROW_PASS,
    ROW_OUTPUT
  } state_t;

  state_t state;

  // EDGES
  logic signed [28:0] edge_slope [8];
  logic [26:0]        edge_position [8];

  logic [3:0]  count;                         // vertices
  logic [3:0]  requested;                     // vertex words asked for in this pass
  logic [3:0]  arrived;                       // vertex words seen in this pass
  logic [21:0] previous;                      // y and x of the last vertex seen
  logic [10:0] row;
  logic [10:0] bottom_row;
  logic        found;                         // some edge crosses the row
  logic [26:0] left_position;
  logic [26:0] right_position;

  logic [10:0] previous_x;
  logic [10:0] previous_y;
  logic [10:0] current_x;
  logic [10:0] current_y;
  logic [2:0]  edge_index;
  logic        descending;                    // the current vertex is the lower end
  logic [10:0] upper_x;
  logic [10:0] lower_x;
  logic [10:0] upper_y;
  logic [10:0] lower_y;
  logic        edge_active;
  logic [26:0] crossing;

  assign previous_x = previous[10:0];
  assign previous_y = previous[21:11];
  assign current_x = vertex_word[10:0];
  assign current_y = vertex_word[26:16];
  assign edge_index = 3'(arrived - 1'b1);
  assign descending = current_y > previous_y;
  assign upper_x = descending ? previous_x : current_x;
  assign lower_x = descending ? current_x : previous_x;
  assign upper_y = descending ? previous_y : current_y;
  assign lower_y = descending ? current_y : previous_y;
  assign edge_active = (upper_y <= row) & (row < lower_y);
  assign crossing = edge_position[edge_index];

  // VERTEX REQUESTS
  // Vertex n is vertex 0 again, which closes the last edge.
  assign vertex_request = ((state == SETUP_REQUEST) | ((state == ROW_PASS) & (row < bottom_row))) & (requested <= count);
  assign vertex_index = (requested == count) ? 4'd0 : requested;

  // DIVIDER
  always_ff @(posedge clock) begin
    if (state == SETUP_WAIT && vertex_valid) begin
      divide_numerator <= lower_x > upper_x ? lower_x - upper_x : upper_x - lower_x;
      divide_negative <= lower_x < upper_x;
      divide_divisor <= lower_y - upper_y;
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
            arrived <= arrived + 1'b1;
            previous <= {current_y, current_x};
            if (current_y < row) begin
              row <= current_y;
            end
            if (current_y > bottom_row) begin
              bottom_row <= current_y;
            end
            if (arrived != 4'd0) begin
              edge_position[edge_index] <= {upper_x, 16'd0};
            end
            if (arrived != 4'd0 && current_y != previous_y) begin
              divide_start <= 1'b1;
              state <= SETUP_DIVIDE;
            end else if (arrived == count) begin
              state <= ROW_PASS;
              top_valid <= 1'b1;
              requested <= '0;
              arrived <= '0;
              found <= 1'b0;
            end else begin
              state <= SETUP_REQUEST;
            end
          end
        end

        SETUP_DIVIDE: begin
          if (divide_done) begin
            edge_slope[3'(arrived - 4'd2)] <= divide_quotient;
            if (arrived == count + 1'b1) begin
              state <= ROW_PASS;
              top_valid <= 1'b1;
              requested <= '0;
              arrived <= '0;
              found <= 1'b0;
            end else begin
              state <= SETUP_REQUEST;
            end
          end
        end

        ROW_PASS: begin
          if (row >= bottom_row) begin
            state <= IDLE;
          end else if (vertex_valid) begin
            arrived <= arrived + 1'b1;
            previous <= {current_y, current_x};
            if (arrived != 4'd0 && edge_active) begin
              edge_position[edge_index] <= 27'($signed({1'b0, crossing}) + edge_slope[edge_index]);
              found <= 1'b1;
              if (!found || crossing < left_position) begin
                left_position <= crossing;
              end
              if (!found || crossing > right_position) begin
                right_position <= crossing;
              end
            end
            if (arrived == count) begin
              state <= ROW_OUTPUT;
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

endmodule
