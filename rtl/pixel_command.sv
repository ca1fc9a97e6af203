// Display-list decoder that reads the command FIFO and holds the drawing state.
module pixel_command
  import abelia_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        draw_error,

  // COMMAND FIFO
  input  logic [9:0]  command_write_pointer,
  output logic [9:0]  command_read_pointer,
  output logic        command_read_enable,
  output logic [8:0]  command_read_address,
  input  logic [31:0] command_read_data,

  // VERTEX WORDS
  input  logic        vertex_request,
  input  logic [3:0]  vertex_index,
  output logic        vertex_valid,
  output logic [31:0] vertex_word,

  // COMMAND
  output logic        start,               // pulse, the parameters below are valid
  output logic [7:0]  opcode,
  output logic [3:0]  vertices,
  output logic [10:0] origin_x,            // destination point or line start
  output logic [10:0] origin_y,
  output logic [10:0] point_x,             // source point or line end
  output logic [10:0] point_y,
  output logic [11:0] width,
  output logic [11:0] height,
  output logic [31:0] source_address,
  output logic [15:0] source_stride,
  output logic [7:0]  global_alpha,
  input  logic        done,

  // DRAWING STATE
  output logic [31:0] target_base,
  output logic [15:0] target_stride,
  output logic [15:0] color,
  output logic [7:0]  color_alpha,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    EXECUTE
  } state_t;

  state_t      state;
  logic [9:0]  read_next;                 // next word to read, in pointer counts
  logic        read_issue;
  logic [8:0]  read_address;
  logic        read_pending;              // the macro reads this cycle
  logic        data_valid;                // the data register holds a word
  logic [31:0] data;
  logic [23:0] header;
  logic [4:0]  total;                     // words of the command
  logic [4:0]  issued;
  logic [4:0]  received;
  logic        available;
  logic        header_arrives;
  logic        word_arrives;
  logic        last_arrives;
  logic [7:0]  arriving_opcode;
  logic [4:0]  arriving_total;
  logic        drawing;

  // WORD COUNTS
  always_comb begin
    arriving_opcode = data[31:24];
    case (arriving_opcode)
      CMD_TARGET: arriving_total = 5'd2;
      CMD_RECT:   arriving_total = 5'd3;
      CMD_LINE:   arriving_total = 5'd3;
      CMD_POLY:   arriving_total = 5'd1 + {1'b0, data[3:0]};
      CMD_RLE:    arriving_total = 5'd4;
      CMD_COPY:   arriving_total = 5'd5;
      CMD_BLEND:  arriving_total = 5'd5;
      default:    arriving_total = 5'd1;
    endcase
  end

  // FIFO READS
  assign available = (command_write_pointer != read_next);
  assign header_arrives = data_valid & (state == COLLECT) & (received == 5'd0);
  assign word_arrives = data_valid & (state == COLLECT);
  assign last_arrives = word_arrives & ((received == 5'd0) ? (arriving_total == 5'd1) : (received + 1'b1 == total));

  always_comb begin
    read_issue = 1'b0;
    read_address = read_next[8:0];
    if (state == EXECUTE) begin
      read_issue = vertex_request;
      read_address = command_read_pointer[8:0] + 9'd1 + {5'd0, vertex_index};
    end else if (state == IDLE) begin
      read_issue = available & ~draw_error;
    end else if (received != 5'd0) begin
      read_issue = available & (issued != total);
    end
  end

  always_ff @(posedge clock) begin
    data <= command_read_data;
  end

  assign vertex_valid = data_valid & (state == EXECUTE);
  assign vertex_word = data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_read_enable <= 1'b0;
      command_read_address <= '0;
      read_pending <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      command_read_enable <= read_issue;
      command_read_address <= read_address;
      read_pending <= command_read_enable;
      data_valid <= read_pending;
    end
  end

  // DECODE
  // A polygon with fewer than three or more than eight vertices draws nothing.
  function automatic logic drawing_opcode(input logic [7:0] code, input logic [3:0] count);
    return (code == CMD_RECT) | (code == CMD_LINE) | (code == CMD_RLE) | (code == CMD_COPY)
         | (code == CMD_BLEND) | ((code == CMD_POLY) & (count >= 4'd3) & (count <= 4'd8));
  endfunction

  assign drawing = (received == 5'd0) ? drawing_opcode(arriving_opcode, data[3:0]) : drawing_opcode(opcode, header[3:0]);
  assign vertices = header[3:0];
  assign source_stride = header[15:0];
  assign global_alpha = header[23:16];

  // READ POINTER
  logic read_advance;
  logic read_clock;

  assign read_advance = read_issue && state != EXECUTE;

  clock_gate u_read_gate (
    .clock,
    .enable (read_advance),
    .scan_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_next <= '0;
    end else if (read_advance) begin
      read_next <= read_next + 1'b1;
    end
  end

  // COMMAND STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      command_read_pointer <= '0;
      header <= '0;
      opcode <= '0;
      total <= '0;
      issued <= '0;
      received <= '0;
      start <= 1'b0;
      origin_x <= '0;
      origin_y <= '0;
      point_x <= '0;
      point_y <= '0;
      width <= '0;
      height <= '0;
      source_address <= '0;
      target_base <= '0;
      target_stride <= '0;
      color <= '0;
      color_alpha <= '0;
    end else begin
      start <= 1'b0;
      if (read_advance) begin
        issued <= issued + 1'b1;
      end

      case (state)
        IDLE: begin
          issued <= {4'd0, read_issue};
          received <= '0;
          if (read_issue) begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          if (word_arrives) begin
            received <= received + 1'b1;
          end

          // HEADER
          if (header_arrives) begin
            opcode <= arriving_opcode;
            header <= data[23:0];
            total <= arriving_total;
            if (arriving_opcode == CMD_COLOR) begin
              color <= data[15:0];
              color_alpha <= data[23:16];
            end
          end

          // PARAMETER WORDS
          if (word_arrives && !header_arrives) begin
            case (opcode)
              CMD_TARGET: begin
                target_base <= data;
                target_stride <= header[15:0];
              end
              CMD_RECT, CMD_LINE, CMD_RLE: begin
                if (received == 5'd1) begin
                  origin_x <= data[10:0];
                  origin_y <= data[26:16];
                end
                if (received == 5'd2) begin
                  point_x <= data[10:0];
                  point_y <= data[26:16];
                  width <= data[11:0];
                  height <= data[27:16];
                end
                if (received == 5'd3) begin
                  source_address <= data;
                end
              end
              CMD_COPY, CMD_BLEND: begin
                if (received == 5'd1) begin
                  source_address <= data;
                end
                if (received == 5'd2) begin
                  point_x <= data[10:0];
                  point_y <= data[26:16];
                end
                if (received == 5'd3) begin
                  origin_x <= data[10:0];
                  origin_y <= data[26:16];
                end
                if (received == 5'd4) begin
                  width <= data[11:0];
                  height <= data[27:16];
                end
              end
              default: begin
              end
            endcase
          end

          // DISPATCH
          if (draw_error) begin
            state <= IDLE;
          end else if (last_arrives) begin
            if (drawing) begin
              start <= 1'b1;
              state <= EXECUTE;
            end else begin
              command_read_pointer <= command_read_pointer + {5'd0, (received == 5'd0) ? arriving_total : total};
              state <= IDLE;
            end
          end
        end

        EXECUTE: begin
          if (draw_error) begin
            state <= IDLE;
          end else if (done && !start) begin
            command_read_pointer <= command_read_pointer + {5'd0, total};
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | command_read_enable | read_pending | data_valid;

  // HOLD CHECKS
  // Each register below is written in some arms of the state case only. In the other arms the
  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
  // simulation from failing them on values that are still unknown before the reset.
  read_pointer_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !(state inside {COLLECT, EXECUTE}))
      -> command_read_pointer === $past(command_read_pointer));
  received_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !(state inside {IDLE, COLLECT}))
      -> received === $past(received));

endmodule
