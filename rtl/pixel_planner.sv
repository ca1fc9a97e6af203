// Drawing planner that cuts every command into chunks and issues their reads and write requests.
module pixel_planner
  import abelia_pkg::*;
  import pixel_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,
  input  logic               abort,

  // COMMAND
  input  logic               start,
  input  logic [7:0]         opcode,
  input  logic [10:0]        origin_x,
  input  logic [10:0]        origin_y,
  input  logic [10:0]        point_x,
  input  logic [10:0]        point_y,
  input  logic [11:0]        width,
  input  logic [11:0]        height,
  input  logic [31:0]        source_address,
  input  logic [15:0]        source_stride,
  input  logic [31:0]        target_base,
  input  logic [15:0]        target_stride,
  output logic               idle,

  // MULTIPLIER
  output logic               multiply_start,
  output logic [31:0]        multiply_base,
  output logic [15:0]        multiply_stride,
  output logic [10:0]        multiply_x,
  output logic [10:0]        multiply_y,
  input  logic               multiply_done,
  input  logic [31:0]        multiply_address,  // also the first pixel of a line

  // DIVIDER
  output logic               divide_start,
  output logic [10:0]        divide_numerator,
  output logic               divide_negative,
  output logic [10:0]        divide_divisor,
  input  logic               divide_done,
  input  logic signed [28:0] divide_quotient,

  // LINE
  output logic               line_start,
  output logic               line_x_major,
  output logic [10:0]        line_length,
  output logic signed [17:0] line_gradient,
  output logic [10:0]        line_minor_start,
  input  logic               scout_valid,
  input  logic [31:0]        scout_address,
  input  logic               scout_finished,
  output logic               scout_advance,

  // POLYGON
  output logic               polygon_start,
  input  logic               polygon_top_valid,
  input  logic [10:0]        polygon_top_row,
  input  logic               polygon_row_valid,
  output logic               polygon_row_ready,
  input  logic               polygon_left_valid,
  input  logic [10:0]        polygon_left_x,
  input  logic [7:0]         polygon_left_coverage,
  input  logic               polygon_right_valid,
  input  logic [10:0]        polygon_right_x,
  input  logic [7:0]         polygon_right_coverage,
  input  logic               polygon_fill_valid,
  input  logic [10:0]        polygon_fill_x,
  input  logic [11:0]        polygon_fill_count,
  input  logic               polygon_finished,

  // RLE STREAM
  input  logic               stream_loaded,     // the decoder took a stream word
  input  logic [11:0]        stream_extra,      // its run length minus one

  // READS
  output logic               draw_read_valid,
  input  logic               draw_read_ready,
  output logic [31:0]        draw_read_address,
  output logic [2:0]         draw_read_length,
  output logic               tag_push,
  output read_tag_t          tag,
  input  logic               tag_room,          // three more read tags fit

  // WRITE REQUESTS
  output logic               draw_write_valid,
  input  logic               draw_write_ready,
  output logic [31:0]        draw_write_address,
  output logic [2:0]         draw_write_length,
  input  logic               burst_room,

  // CHUNKS
  output logic               chunk_push,
  output chunk_t             chunk,
  input  logic               chunk_full,
  input  logic [3:0]         slots_used_count   // slots released by the datapath
);

  typedef enum logic [4:0] {
    IDLE,
    BOX_DEST,
    BOX_SOURCE,
    ROW,
    SIZE,
    READ_DEST,
    READ_SOURCE,
    READ_SOURCE_NEXT,
    WRITE,
    PUSH,
    LINE_DIVIDE,
    LINE_ADDRESS,
    LINE_RUN,
    LINE_CHUNK,
    POLY_TOP,
    POLY_ADDRESS,
    POLY_ROW,
    POLY_EDGES,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    AFTER_BOX,
    AFTER_LINE,
    AFTER_EDGE,
    AFTER_POLY_FILL
  } after_t;

  typedef enum logic [1:0] {
    SELECT_DEST,
    SELECT_SOURCE,
    SELECT_SOURCE_NEXT,
    SELECT_STREAM
  } select_t;

  state_t      state;
  after_t      after;
  select_t     select;
  logic [7:0]  command;

  // BOX WALK
  logic [11:0] rows;
  logic [31:0] address;                   // next pixel of the row, or first pixel of a chunk
  logic [31:0] source;                    // next source pixel, or first pixel of a polygon row
  logic [11:0] remaining;

  // CHUNK UNDER CONSTRUCTION
  chunk_kind_t kind;
  logic [5:0]  count;
  logic [2:0]  beats;
  logic [3:0]  source_beats;
  logic [5:0]  source_end;                // last source pixel, counted from the source block
  logic [4:0]  position [2];
  logic [7:0]  coverage [2];
  logic        needs_dest;
  logic        needs_source;

  // ADDRESS STEPS
  // At the end of a row both addresses move on by the stride less the row.
  // Polygon rows keep their first pixel in the source register.
  logic [31:0] chunk_step;
  logic [17:0] dest_skip;                 // signed
  logic [17:0] source_skip;               // signed
  logic        row_end;
  logic [31:0] address_step;
  logic [31:0] source_step;
  logic [12:0] address_low;               // carry above bits 11:0
  logic [19:0] address_high;
  logic [19:0] address_high_carry;
  logic [31:0] address_sum;
  logic [12:0] source_low;
  logic [19:0] source_high;
  logic [19:0] source_high_carry;
  logic [31:0] source_sum;

  // The skips follow the command, which is held while it is drawn, so they
  // are registered every cycle and the row-end add starts from registers.
  assign chunk_step = {25'd0, count, 1'b0};

  always_ff @(posedge clock) begin
    dest_skip <= {2'd0, target_stride} - {5'd0, width, 1'b0};
    source_skip <= {2'd0, source_stride} - {5'd0, width, 1'b0};
  end

  // Carry select above bit 11 of both address adds
  assign address_step = row_end ? {{14{dest_skip[17]}}, dest_skip} : chunk_step;
  assign address_low = {1'b0, address[11:0]} + {1'b0, address_step[11:0]};
  assign address_high = address[31:12] + address_step[31:12];
  assign address_high_carry = address[31:12] + address_step[31:12] + 20'd1;
  assign address_sum = {address_low[12] ? address_high_carry : address_high, address_low[11:0]};
  assign source_low = {1'b0, source[11:0]} + {1'b0, source_step[11:0]};
  assign source_high = source[31:12] + source_step[31:12];
  assign source_high_carry = source[31:12] + source_step[31:12] + 20'd1;
  assign source_sum = {source_low[12] ? source_high_carry : source_high, source_low[11:0]};

  // SLOTS
  logic [3:0]  slots_taken;
  logic        slot_free;

  assign slot_free = (4'(slots_taken - slots_used_count) < 4'(SLOTS));

  // RLE STREAM
  // The source register walks the stream, read at most 64 bytes ahead of the
  // decoder. Those 16 words fit the 14 entries of the stream buffer and the
  // two holding registers of the memory port, so no stream word waits in the
  // landing FIFO that layers 1 and 3 share. A chunk of an RLE box is planned only for pixels that the words
  // already asked for must cover (every word holds at least one pixel), so
  // that its write request never waits on a read issued after it.
  logic [4:0]  stream_words;              // asked for and not yet decoded
  logic [17:0] slack;                     // pixels covered and not yet planned
  logic [11:0] loaded_extra;              // run of the word decoded last cycle, less one
  logic        stream_active;
  logic [2:0]  stream_beats;
  logic        stream_issue;
  logic        stream_taken;
  logic [5:0]  planned;

  assign stream_beats = 3'd4 - {1'b0, source[4:3]};
  assign stream_active = (command == CMD_RLE) & (state != IDLE) & (state != FINISH) & (state != BOX_DEST);
  assign stream_issue = stream_active & ~draw_read_valid & tag_room & (6'(stream_words) + {2'b00, stream_beats, 1'b0} <= 6'd16);
  assign stream_taken = draw_read_valid & draw_read_ready & (select == SELECT_STREAM);
  assign planned = ((state == PUSH) && (command == CMD_RLE)) ? count : 6'd0;

  // The read handshake comes late, so the slack is formed both ways and the
  // handshake only selects. The run of a decoded word counts one cycle late,
  // from a register, which can only hold back a chunk, never plan too many.
  logic [17:0] slack_kept;
  logic [17:0] slack_taken;

  assign slack_kept = slack + {6'd0, loaded_extra} - {12'd0, planned};
  assign slack_taken = slack + {14'd0, stream_beats, 1'b0} + {6'd0, loaded_extra} - {12'd0, planned};

  // CHUNK SIZE
  logic [5:0] room;
  logic [5:0] size;
  logic [5:0] last_pixel;
  logic [5:0] size_source_end;

  always_comb begin
    room = 6'd32 - {1'b0, address[5:1]};
    size = (remaining < {6'd0, room}) ? remaining[5:0] : room;
    if (command == CMD_RLE && slack < 18'(size)) begin
      size = slack[5:0];
    end
    last_pixel = {1'b0, address[5:1]} + size - 6'd1;
    size_source_end = {1'b0, source[5:1]} + size - 6'd1;
  end

  logic chunk_ready;
  logic size_ready;

  assign chunk_ready = ~chunk_full & burst_room & tag_room;
  assign size_ready = chunk_ready & (~needs_dest | slot_free) & ((command != CMD_RLE) | (slack != 18'd0));

  // READ REQUEST
  logic [2:0] source_first_length;

  assign source_first_length = source_end[5] ? 3'd7 - source[5:3] : source_end[4:2] - source[5:3];

  always_comb begin
    case (select)
      SELECT_DEST: begin
        draw_read_address = {address[31:3], 3'b000};
        tag = '{kind: TAG_DEST, beats: beats};
      end
      SELECT_SOURCE: begin
        draw_read_address = {source[31:3], 3'b000};
        tag = '{kind: TAG_SOURCE, beats: source_first_length};
      end
      SELECT_SOURCE_NEXT: begin
        draw_read_address = {source[31:6] + 26'd1, 6'd0};
        tag = '{kind: TAG_SOURCE, beats: source_end[4:2]};
      end
      default: begin
        draw_read_address = {source[31:3], 3'b000};
        tag = '{kind: TAG_STREAM, beats: stream_beats - 3'd1};
      end
    endcase
  end

  assign draw_read_length = tag.beats;
  assign tag_push = draw_read_valid & draw_read_ready;
  assign draw_write_address = {address[31:3], 3'b000};
  assign draw_write_length = beats;

  // MULTIPLIER OPERANDS
  // The multiplier takes its operands in the first cycle of each waiting state.
  logic signed [11:0] delta_x;
  logic signed [11:0] delta_y;
  logic [10:0] span_x;
  logic [10:0] span_y;
  logic        x_major;
  logic        line_swap;

  assign delta_x = $signed({1'b0, point_x}) - $signed({1'b0, origin_x});
  assign delta_y = $signed({1'b0, point_y}) - $signed({1'b0, origin_y});
  assign span_x = delta_x[11] ? 11'(-delta_x) : delta_x[10:0];
  assign span_y = delta_y[11] ? 11'(-delta_y) : delta_y[10:0];
  assign x_major = span_x >= span_y;

  // The first pixel of a line is its end point when the line runs backwards
  // along its major axis. Past the start, the line setup works from the axis
  // held in line_x_major, which keeps the span compare off the paths into
  // the multiplier and divider, as the points are held while a line is drawn.
  assign line_swap = line_x_major ? (point_x < origin_x) : (point_y < origin_y);

  always_comb begin
    multiply_base = target_base;
    multiply_stride = target_stride;
    multiply_x = origin_x;
    multiply_y = origin_y;
    case (state)
      BOX_SOURCE: begin
        multiply_base = source_address;
        multiply_stride = source_stride;
        multiply_x = point_x;
        multiply_y = point_y;
      end
      LINE_ADDRESS: begin
        multiply_x = line_swap ? point_x : origin_x;
        multiply_y = line_swap ? point_y : origin_y;
      end
      POLY_ADDRESS: begin
        multiply_x = '0;
        multiply_y = polygon_top_row;
      end
      default: begin
      end
    endcase
  end

  // DIVIDER OPERANDS
  always_comb begin
    if (line_x_major) begin
      divide_numerator = span_y;
      divide_negative = line_swap ? (origin_y < point_y) : (point_y < origin_y);
    end else begin
      divide_numerator = span_x;
      divide_negative = line_swap ? (origin_x < point_x) : (point_x < origin_x);
    end
  end
  assign divide_divisor = line_length;

  // LINE CHUNKS
  logic        chunk_open;
  logic [4:0]  chunk_last;                // last pixel taken, counted from the block

  logic        scout_fits;

  assign scout_fits = chunk_open & (scout_address[31:6] == address[31:6]) & (scout_address[5:1] > chunk_last);
  assign scout_advance = (state == LINE_RUN) & ~line_start & scout_valid & (~chunk_open | scout_fits);

  // POLYGON EDGES
  logic        left_pending;
  logic        right_pending;
  logic        fill_pending;
  logic [10:0] left_x;
  logic [10:0] right_x;
  logic [10:0] fill_x;
  logic [11:0] fill_count;
  logic [7:0]  left_coverage;
  logic [7:0]  right_coverage;
  logic [12:0] left_offset;               // from the block of the row start
  logic [12:0] right_offset;
  logic        same_block;
  logic [2:0]  edge_first;
  logic [2:0]  edge_last;
  logic [10:0] row_pixel;

  assign polygon_row_ready = (state == POLY_ROW) & polygon_row_valid;
  assign left_offset = {7'd0, source[5:0]} + {1'b0, left_x, 1'b0};
  assign right_offset = {7'd0, source[5:0]} + {1'b0, right_x, 1'b0};
  assign same_block = (left_offset[12:6] == right_offset[12:6]);
  assign edge_first = left_pending ? left_offset[5:3] : right_offset[5:3];
  assign edge_last = (left_pending & ~(right_pending & same_block)) ? left_offset[5:3] : right_offset[5:3];
  assign row_pixel = left_pending ? left_x : (right_pending ? right_x : fill_x);
  assign row_end = (state == ROW);

  always_comb begin
    source_step = chunk_step;
    if (command == CMD_RLE) begin
      source_step = {26'd0, stream_beats, 3'b000};
    end else if (state == ROW) begin
      source_step = {{14{source_skip[17]}}, source_skip};
    end else if (state == POLY_EDGES) begin
      source_step = (left_pending | right_pending | fill_pending) ? {20'd0, row_pixel, 1'b0} : {16'd0, target_stride};
    end
  end

  // DESCRIPTOR
  assign chunk.kind = kind;
  assign chunk.start = address[2:1];
  assign chunk.count = count;
  assign chunk.beats = beats;
  assign chunk.first = address[5:3];
  assign chunk.skip = source[2:1];
  assign chunk.source_beats = source_beats;
  assign chunk.position0 = position[0];
  assign chunk.coverage0 = coverage[0];
  assign chunk.position1 = position[1];
  assign chunk.coverage1 = coverage[1];
  assign chunk_push = (state == PUSH);
  assign idle = (state == IDLE);

  // SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      after <= AFTER_BOX;
      select <= SELECT_DEST;
      command <= '0;
      rows <= '0;
      address <= '0;
      source <= '0;
      remaining <= '0;
      kind <= CHUNK_FILL;
      count <= '0;
      beats <= '0;
      source_beats <= '0;
      source_end <= '0;
      position[0] <= '0;
      position[1] <= '0;
      coverage[0] <= '0;
      coverage[1] <= '0;
      needs_dest <= 1'b0;
      needs_source <= 1'b0;
      slots_taken <= '0;
      stream_words <= '0;
      slack <= '0;
      loaded_extra <= '0;
      chunk_open <= 1'b0;
      chunk_last <= '0;
      left_pending <= 1'b0;
      right_pending <= 1'b0;
      fill_pending <= 1'b0;
      left_x <= '0;
      right_x <= '0;
      fill_x <= '0;
      fill_count <= '0;
      left_coverage <= '0;
      right_coverage <= '0;
      multiply_start <= 1'b0;
      divide_start <= 1'b0;
      line_start <= 1'b0;
      line_x_major <= 1'b0;
      line_length <= '0;
      line_gradient <= '0;
      line_minor_start <= '0;
      polygon_start <= 1'b0;
      draw_read_valid <= 1'b0;
      draw_write_valid <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      command <= '0;
      chunk_open <= 1'b0;
      multiply_start <= 1'b0;
      divide_start <= 1'b0;
      line_start <= 1'b0;
      polygon_start <= 1'b0;
      draw_read_valid <= 1'b0;
      draw_write_valid <= 1'b0;
    end else begin
      multiply_start <= 1'b0;
      divide_start <= 1'b0;
      line_start <= 1'b0;
      polygon_start <= 1'b0;

      // HANDSHAKES
      if (draw_read_valid && draw_read_ready) begin
        draw_read_valid <= 1'b0;
        if (select == SELECT_DEST) begin
          slots_taken <= slots_taken + 1'b1;
        end
      end
      if (draw_write_valid && draw_write_ready) begin
        draw_write_valid <= 1'b0;
      end

      // STREAM READS
      if (stream_issue) begin
        draw_read_valid <= 1'b1;
        select <= SELECT_STREAM;
      end
      if (stream_taken) begin
        source <= source_sum;
      end
      stream_words <= stream_words + (stream_taken ? {1'b0, stream_beats, 1'b0} : 5'd0) - {4'd0, stream_loaded};
      slack <= stream_taken ? slack_taken : slack_kept;
      loaded_extra <= stream_loaded ? stream_extra : 12'd0;

      case (state)
        IDLE: begin
          if (start) begin
            command <= opcode;
            source <= source_address;
            stream_words <= '0;
            slack <= '0;
            loaded_extra <= '0;
            rows <= height;
            needs_dest <= (opcode == CMD_BLEND) | (opcode == CMD_LINE);
            needs_source <= (opcode == CMD_COPY) | (opcode == CMD_BLEND);
            after <= (opcode == CMD_LINE) ? AFTER_LINE : AFTER_BOX;
            case (opcode)
              CMD_RLE:   kind <= CHUNK_RLE;
              CMD_COPY:  kind <= CHUNK_COPY;
              CMD_BLEND: kind <= CHUNK_BLEND;
              CMD_LINE:  kind <= CHUNK_LINE;
              default:   kind <= CHUNK_FILL;
            endcase
            case (opcode)
              CMD_LINE: begin
                line_x_major <= x_major;
                line_length <= x_major ? span_x : span_y;
                divide_start <= x_major ? (point_x != origin_x) : (point_y != origin_y);
                state <= LINE_DIVIDE;
              end
              CMD_POLY: begin
                polygon_start <= 1'b1;
                state <= POLY_TOP;
              end
              default: begin
                multiply_start <= 1'b1;
                state <= BOX_DEST;
              end
            endcase
          end
        end

        // BOX COMMANDS
        BOX_DEST: begin
          if (multiply_done) begin
            address <= multiply_address;
            remaining <= width;
            if (width == 12'd0 || height == 12'd0) begin
              state <= FINISH;
            end else if (needs_source) begin
              multiply_start <= 1'b1;
              state <= BOX_SOURCE;
            end else begin
              state <= SIZE;
            end
          end
        end

        BOX_SOURCE: begin
          if (multiply_done) begin
            source <= multiply_address;
            state <= SIZE;
          end
        end

        ROW: begin
          address <= address_sum;
          if (command != CMD_RLE) begin
            source <= source_sum;
          end
          remaining <= width;
          state <= SIZE;
        end

        SIZE: begin
          if (size_ready) begin
            count <= size;
            beats <= last_pixel[4:2] - address[5:3];
            source_end <= size_source_end;
            source_beats <= size_source_end[5]
                          ? 4'd9 - {1'b0, source[5:3]} + {1'b0, size_source_end[4:2]}
                          : 4'd1 + {1'b0, size_source_end[4:2]} - {1'b0, source[5:3]};
            if (needs_dest) begin
              draw_read_valid <= 1'b1;
              select <= SELECT_DEST;
              state <= READ_DEST;
            end else if (needs_source) begin
              draw_read_valid <= 1'b1;
              select <= SELECT_SOURCE;
              state <= READ_SOURCE;
            end else begin
              draw_write_valid <= 1'b1;
              state <= WRITE;
            end
          end
        end

        READ_DEST: begin
          if (draw_read_ready) begin
            if (needs_source) begin
              draw_read_valid <= 1'b1;
              select <= SELECT_SOURCE;
              state <= READ_SOURCE;
            end else begin
              draw_write_valid <= 1'b1;
              state <= WRITE;
            end
          end
        end

        READ_SOURCE: begin
          if (draw_read_ready) begin
            if (source_end[5]) begin
              draw_read_valid <= 1'b1;
              select <= SELECT_SOURCE_NEXT;
              state <= READ_SOURCE_NEXT;
            end else begin
              draw_write_valid <= 1'b1;
              state <= WRITE;
            end
          end
        end

        READ_SOURCE_NEXT: begin
          if (draw_read_ready) begin
            draw_write_valid <= 1'b1;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (draw_write_ready) begin
            state <= PUSH;
          end
        end

        PUSH: begin
          case (after)
            AFTER_LINE: begin
              state <= LINE_RUN;
            end
            AFTER_EDGE: begin
              state <= POLY_EDGES;
            end
            default: begin
              address <= address_sum;
              if (after != AFTER_POLY_FILL && command != CMD_RLE) begin
                source <= source_sum;
              end
              remaining <= remaining - {6'd0, count};
              if (remaining != {6'd0, count}) begin
                state <= SIZE;
              end else if (after == AFTER_POLY_FILL) begin
                state <= POLY_EDGES;
              end else if (rows == 12'd1) begin
                state <= FINISH;
              end else begin
                rows <= rows - 1'b1;
                state <= ROW;
              end
            end
          endcase
        end

        // LINE
        LINE_DIVIDE: begin
          if (line_x_major) begin
            line_minor_start <= line_swap ? point_y : origin_y;
          end else begin
            line_minor_start <= line_swap ? point_x : origin_x;
          end
          if (line_length == 11'd0) begin
            line_gradient <= '0;
            multiply_start <= 1'b1;
            state <= LINE_ADDRESS;
          end else if (divide_done) begin
            line_gradient <= divide_quotient[17:0];
            multiply_start <= 1'b1;
            state <= LINE_ADDRESS;
          end
        end

        LINE_ADDRESS: begin
          if (multiply_done) begin
            line_start <= 1'b1;
            chunk_open <= 1'b0;
            state <= LINE_RUN;
          end
        end

        LINE_RUN: begin
          if (line_start) begin
            state <= LINE_RUN;
          end else if (scout_valid && !scout_fits && chunk_open) begin
            state <= LINE_CHUNK;
          end else if (scout_valid) begin
            chunk_open <= 1'b1;
            chunk_last <= scout_address[5:1];
            if (!chunk_open) begin
              address <= {scout_address[31:3], 3'b000};
              count <= 6'd1;
            end else begin
              count <= count + 1'b1;
            end
          end else if (scout_finished) begin
            state <= chunk_open ? LINE_CHUNK : FINISH;
          end
        end

        LINE_CHUNK: begin
          if (chunk_ready && slot_free) begin
            chunk_open <= 1'b0;
            beats <= chunk_last[4:2] - address[5:3];
            draw_read_valid <= 1'b1;
            select <= SELECT_DEST;
            state <= READ_DEST;
          end
        end

        // POLYGON
        POLY_TOP: begin
          if (polygon_top_valid) begin
            multiply_start <= 1'b1;
            state <= POLY_ADDRESS;
          end
        end

        POLY_ADDRESS: begin
          if (multiply_done) begin
            source <= multiply_address;
            state <= POLY_ROW;
          end
        end

        POLY_ROW: begin
          if (polygon_row_valid) begin
            left_pending <= polygon_left_valid;
            right_pending <= polygon_right_valid;
            left_x <= polygon_left_x;
            right_x <= polygon_right_x;
            left_coverage <= polygon_left_coverage;
            right_coverage <= polygon_right_coverage;
            fill_pending <= polygon_fill_valid;
            fill_x <= polygon_fill_x;
            fill_count <= polygon_fill_count;
            state <= POLY_EDGES;
          end else if (polygon_finished && !polygon_start) begin
            state <= FINISH;
          end
        end

        POLY_EDGES: begin
          address <= source_sum;
          if (left_pending || right_pending) begin
            if (chunk_ready && slot_free) begin
              kind <= CHUNK_EDGE;
              after <= AFTER_EDGE;
              needs_dest <= 1'b1;
              beats <= edge_last - edge_first;
              if (left_pending) begin
                position[0] <= {3'b000, left_offset[2:1]};
                coverage[0] <= left_coverage;
                left_pending <= 1'b0;
                if (right_pending && same_block) begin
                  position[1] <= {right_offset[5:3] - left_offset[5:3], right_offset[2:1]};
                  coverage[1] <= right_coverage;
                  right_pending <= 1'b0;
                  count <= 6'd2;
                end else begin
                  count <= 6'd1;
                end
              end else begin
                position[0] <= {3'b000, right_offset[2:1]};
                coverage[0] <= right_coverage;
                right_pending <= 1'b0;
                count <= 6'd1;
              end
              draw_read_valid <= 1'b1;
              select <= SELECT_DEST;
              state <= READ_DEST;
            end
          end else if (fill_pending) begin
            fill_pending <= 1'b0;
            kind <= CHUNK_FILL;
            after <= AFTER_POLY_FILL;
            needs_dest <= 1'b0;
            remaining <= fill_count;
            state <= SIZE;
          end else begin
            source <= source_sum;
            state <= POLY_ROW;
          end
        end

        FINISH: begin
          state <= IDLE;
          command <= '0;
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
  after_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, POLY_EDGES}))
      -> after === $past(after));
  command_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, FINISH}))
      -> command === $past(command));
  rows_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, PUSH}))
      -> rows === $past(rows));
  address_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {BOX_DEST, ROW, PUSH, LINE_RUN, POLY_EDGES}))
      -> address === $past(address));
  remaining_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {BOX_DEST, ROW, PUSH, POLY_EDGES}))
      -> remaining === $past(remaining));
  kind_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, POLY_EDGES}))
      -> kind === $past(kind));
  count_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {SIZE, LINE_RUN, POLY_EDGES}))
      -> count === $past(count));
  beats_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {SIZE, LINE_CHUNK, POLY_EDGES}))
      -> beats === $past(beats));
  needs_dest_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, POLY_EDGES}))
      -> needs_dest === $past(needs_dest));
  chunk_open_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {LINE_ADDRESS, LINE_RUN, LINE_CHUNK}))
      -> chunk_open === $past(chunk_open));
  left_pending_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {POLY_ROW, POLY_EDGES}))
      -> left_pending === $past(left_pending));
  right_pending_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {POLY_ROW, POLY_EDGES}))
      -> right_pending === $past(right_pending));
  fill_pending_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {POLY_ROW, POLY_EDGES}))
      -> fill_pending === $past(fill_pending));

endmodule
