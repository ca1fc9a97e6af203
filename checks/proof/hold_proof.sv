// Formal harness of the pixel processor that starts it in reset, for its hold checks.
module hold_proof (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [9:0]   command_write_pointer,
  output logic [9:0]   command_read_pointer,
  output logic         command_read_enable,
  output logic [8:0]   command_read_address,
  input  logic [31:0]  command_read_data,
  output logic         span_write_enable,
  output logic [8:0]   span_write_address,
  output logic [31:0]  span_write_data,
  output logic [31:0]  span_write_mask,
  output logic         span_read_enable,
  output logic [8:0]   span_read_address,
  input  logic [31:0]  span_read_data,
  output logic         draw_read_valid,
  input  logic         draw_read_ready,
  output logic [31:0]  draw_read_address,
  output logic [2:0]   draw_read_length,
  output logic         draw_read_source,
  input  logic [1:0]   draw_data_valid,
  output logic [1:0]   draw_data_ready,
  input  logic [63:0]  draw_data,
  output logic         draw_write_valid,
  input  logic         draw_write_ready,
  output logic [31:0]  draw_write_address,
  output logic [2:0]   draw_write_length,
  output logic         draw_wdata_valid,
  input  logic         draw_wdata_ready,
  output logic [63:0]  draw_wdata,
  output logic [7:0]   draw_wstrb,
  output logic         draw_wlast,
  input  logic         draw_error,
  output logic         busy
);

  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  pixel_processor u_pixel (.*);

endmodule

// Formal harness of the pixel processor that starts it in reset, for its stream buffer accounting.
module stream_proof (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [9:0]   command_write_pointer,
  output logic [9:0]   command_read_pointer,
  output logic         command_read_enable,
  output logic [8:0]   command_read_address,
  input  logic [31:0]  command_read_data,
  output logic         span_write_enable,
  output logic [8:0]   span_write_address,
  output logic [31:0]  span_write_data,
  output logic [31:0]  span_write_mask,
  output logic         span_read_enable,
  output logic [8:0]   span_read_address,
  input  logic [31:0]  span_read_data,
  output logic         draw_read_valid,
  input  logic         draw_read_ready,
  output logic [31:0]  draw_read_address,
  output logic [2:0]   draw_read_length,
  output logic         draw_read_source,
  input  logic [1:0]   draw_data_valid,
  output logic [1:0]   draw_data_ready,
  input  logic [63:0]  draw_data,
  output logic         draw_write_valid,
  input  logic         draw_write_ready,
  output logic [31:0]  draw_write_address,
  output logic [2:0]   draw_write_length,
  output logic         draw_wdata_valid,
  input  logic         draw_wdata_ready,
  output logic [63:0]  draw_wdata,
  output logic [7:0]   draw_wstrb,
  output logic         draw_wlast,
  input  logic         draw_error,
  output logic         busy
);

  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  pixel_processor u_pixel (.*);

  // STREAM ACCOUNTING
  // While an RLE command runs, every word that the planner has asked for and
  // the decoder has not yet taken is either still owed by a stream tag or
  // waits in the stream buffer. The window opens the cycle after the start
  // pulse and closes when the leftover words of the box are discarded.
  localparam logic [1:0] COMMAND_EXECUTE = 2'd2;
  localparam logic [1:0] SELECT_DEST = 2'd0;
  localparam logic [1:0] SELECT_SOURCE = 2'd1;
  localparam logic [1:0] SELECT_SOURCE_NEXT = 2'd2;
  localparam logic [1:0] SELECT_STREAM = 2'd3;
  localparam logic [4:0] PLANNER_IDLE = 5'd0;
  localparam logic [4:0] PLANNER_BOX_DEST = 5'd1;
  localparam logic [4:0] PLANNER_ROW = 5'd3;
  localparam logic [4:0] PLANNER_SIZE = 5'd4;
  localparam logic [4:0] PLANNER_READ_DEST = 5'd5;
  localparam logic [4:0] PLANNER_READ_SOURCE = 5'd6;
  localparam logic [4:0] PLANNER_READ_SOURCE_NEXT = 5'd7;
  localparam logic [4:0] PLANNER_WRITE = 5'd8;
  localparam logic [4:0] PLANNER_PUSH = 5'd9;
  localparam logic [4:0] PLANNER_FINISH = 5'd18;

  pixel_pkg::read_tag_t tag_entry;
  logic [6:0] tag_words;                  // words still owed by the queued stream tags
  logic [4:0] stream_words;
  logic [4:0] planner_state;
  logic [1:0] read_select;
  logic [7:0] planner_command;
  logic [4:0] buffer_count;
  logic [3:0] buffer_write;
  logic [3:0] buffer_read;
  logic       stream_pending;             // a stream read waits for the memory port
  logic       executing;
  logic       rle_command;
  logic       stream_window;

  always_comb begin
    tag_words = '0;
    for (int i = 0; i < 4; i++) begin
      tag_entry = u_pixel.u_tags.entries[2'(u_pixel.u_tags.read_index + 2'(i))];
      if (3'(i) < u_pixel.u_tags.level && tag_entry.kind == pixel_pkg::TAG_STREAM) begin
        tag_words = tag_words + {3'd0, tag_entry.beats, 1'b0} + 7'd2;
      end
    end
    if (!u_pixel.tag_empty && u_pixel.tag_out.kind == pixel_pkg::TAG_STREAM) begin
      tag_words = tag_words - {3'd0, u_pixel.u_datapath.word};
    end
  end

  assign stream_words = u_pixel.u_planner.stream_words;
  assign planner_state = u_pixel.u_planner.state;
  assign planner_command = u_pixel.u_planner.command;
  assign read_select = u_pixel.u_planner.select;
  assign buffer_count = u_pixel.u_datapath.u_stream.count;
  assign buffer_write = u_pixel.u_datapath.u_stream.write_pointer;
  assign buffer_read = u_pixel.u_datapath.u_stream.read_pointer;
  assign stream_pending = draw_read_valid & (read_select == SELECT_STREAM);
  assign executing = (u_pixel.u_command.state == COMMAND_EXECUTE) & ~u_pixel.start;
  assign rle_command = executing & (u_pixel.u_command.opcode == abelia_pkg::CMD_RLE);
  assign stream_window = rle_command & ~u_pixel.stream_discard;

  // A command starts with no drawing read queued or waiting. The memory port
  // refuses a read only while it holds an earlier one, whose tag stays queued
  // until its words land, so the command decoder cannot see the previous
  // command done while a read of it still waits. The datapath's word count
  // is proved below, not assumed.
  always_comb begin
    if (reset_n && u_pixel.start) begin
      assume (u_pixel.tag_empty && !draw_read_valid);
    end
  end

  always_comb begin
    if (reset_n) begin
      // Words asked for and not decoded fit the buffer and the two holding
      // registers of the memory port. With the buffer full, at most two of
      // them are outside it, so none is left waiting in the landing FIFO.
      stream_words_bound: assert (!rle_command || stream_words <= 5'd16);
      stream_issue_bound: assert (!stream_pending
        || ((!rle_command || 6'(stream_words) + {2'b00, u_pixel.u_planner.stream_beats, 1'b0} <= 6'd16)
            && u_pixel.u_tags.level <= 3'd3
            && (planner_command == abelia_pkg::CMD_RLE || planner_state == PLANNER_IDLE)));
      stream_words_kept: assert (!stream_window || {2'b00, stream_words} == tag_words + {2'd0, buffer_count});
      stream_buffer_within: assert (!stream_window || buffer_count <= stream_words);

      // Stream buffer pointers and count
      buffer_count_range: assert (buffer_count <= 5'd14 && buffer_write <= 4'd13 && buffer_read <= 4'd13);
      buffer_pointers_apart: assert (5'(buffer_read) + buffer_count
        == ((5'(buffer_read) + buffer_count >= 5'd14) ? 5'(buffer_write) + 5'd14 : 5'(buffer_write)));

      // Planner and command decoder
      rle_states: assert (planner_command != abelia_pkg::CMD_RLE
        || (!u_pixel.u_planner.needs_dest && !u_pixel.u_planner.needs_source && u_pixel.u_planner.after == 2'd0
            && planner_state inside {PLANNER_BOX_DEST, PLANNER_ROW, PLANNER_SIZE, PLANNER_WRITE, PLANNER_PUSH, PLANNER_FINISH}));
      planner_state_range: assert (planner_state <= PLANNER_FINISH);
      rle_reads: assert (!(stream_window && draw_read_valid) || stream_pending);
      idle_command: assert ((planner_state == PLANNER_IDLE) == (planner_command == 8'd0));
      command_held: assert (planner_command == 8'd0 || (executing && planner_command == u_pixel.u_command.opcode));
      between_commands: assert (!(u_pixel.u_command.state != COMMAND_EXECUTE || u_pixel.start)
        || (u_pixel.stream_discard && planner_state == PLANNER_IDLE));

      // Tag queue and the datapath's word count within the tag at its head
      tag_pointers: assert (u_pixel.u_tags.write_index == u_pixel.u_tags.read_index + u_pixel.u_tags.level[1:0]);
      word_within_tag: assert (!stream_window || (u_pixel.tag_empty ? (u_pixel.u_datapath.word == 4'd0) : (u_pixel.u_datapath.word <= {u_pixel.tag_out.beats, 1'b1})));

      // Word count at the start of a command
      // The count returns to zero with the last word of a burst or with an
      // abort, and the tag queue empties only through the same two events.
      // A fifth tag would wrap the queue's level to zero, so the source reads
      // of every chunk are bounded as well.
      word_clear_at_start: assert (!(u_pixel.start && u_pixel.tag_empty) || u_pixel.u_datapath.word == 4'd0);
      word_clear_when_empty: assert (!u_pixel.tag_empty || u_pixel.u_datapath.word == 4'd0);
      tag_level_range: assert (u_pixel.u_tags.level <= 3'd4);
      source_reads_only: assert (!(draw_read_valid && read_select != SELECT_DEST)
        || planner_state inside {PLANNER_READ_SOURCE, PLANNER_READ_SOURCE_NEXT} || read_select == SELECT_STREAM);
      read_dest_room: assert (planner_state != PLANNER_READ_DEST
        || (u_pixel.u_tags.level <= 3'd2 && draw_read_valid && read_select == SELECT_DEST));
      read_source_room: assert (planner_state != PLANNER_READ_SOURCE
        || (u_pixel.u_tags.level <= 3'd2 && draw_read_valid && read_select == SELECT_SOURCE));
      read_source_next_room: assert (planner_state != PLANNER_READ_SOURCE_NEXT
        || (u_pixel.u_tags.level <= 3'd3 && draw_read_valid && read_select == SELECT_SOURCE_NEXT));
    end
  end

endmodule

// The command decoder's leaf gate stands here as its plain clock. That is exact because the register
// behind it tests the same enable.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
