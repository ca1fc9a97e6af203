// Pixel processor of Abelia-GDC: display-list commands drawn through the span buffer.
module pixel_processor
  import abelia_pkg::*;
  import pixel_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // COMMAND FIFO
  input  logic [9:0]  command_write_pointer,
  output logic [9:0]  command_read_pointer,
  output logic        command_read_enable,
  output logic [8:0]  command_read_address,
  input  logic [31:0] command_read_data,

  // SPAN BUFFER
  output logic        span_write_enable,
  output logic [8:0]  span_write_address,
  output logic [31:0] span_write_data,
  output logic [31:0] span_write_mask,
  output logic        span_read_enable,
  output logic [8:0]  span_read_address,
  input  logic [31:0] span_read_data,

  // DRAWING READS
  output logic        draw_read_valid,
  input  logic        draw_read_ready,
  output logic [31:0] draw_read_address,
  output logic [2:0]  draw_read_length,
  output logic        draw_read_source,   // the burst lands on the source stream
  input  logic [1:0]  draw_data_valid,    // destination and source streams
  output logic [1:0]  draw_data_ready,
  input  logic [31+SOURCE_BITS:0] draw_data, // source word or beat above the destination word

  // DRAWING WRITES
  output logic        draw_write_valid,
  input  logic        draw_write_ready,
  output logic [31:0] draw_write_address,
  output logic [2:0]  draw_write_length,
  output logic        draw_wdata_valid,
  input  logic        draw_wdata_ready,
  output logic [63:0] draw_wdata,
  output logic [7:0]  draw_wstrb,
  output logic        draw_wlast,
  input  logic        draw_error,
  output logic        busy
);

  localparam int WIDTH = (LANES > 2) ? LANES : 2;
  // A source burst lasts eight cycles when whole beats feed four lanes, so
  // more chunks and source bursts are planned ahead to cover the read latency.
  localparam int CHUNKS = (LANES > 2) ? 4 : 2;
  localparam int SOURCE_TAGS = (LANES > 2) ? 8 : 4;
  localparam int TAG_BITS = $clog2(SOURCE_TAGS) + 1;

  // COMMAND DECODE
  logic        vertex_request;
  logic [3:0]  vertex_index;
  logic        vertex_valid;
  logic [31:0] vertex_word;
  logic        start;
  logic [7:0]  opcode;
  logic [3:0]  vertices;
  logic [10:0] origin_x;
  logic [10:0] origin_y;
  logic [10:0] point_x;
  logic [10:0] point_y;
  logic [11:0] width;
  logic [11:0] height;
  logic [31:0] source_address;
  logic [15:0] source_stride;
  logic [7:0]  global_alpha;
  logic        done;
  logic [31:0] target_base;
  logic [15:0] target_stride;
  logic [15:0] color;
  logic [7:0]  color_alpha;
  logic        command_busy;

  pixel_command u_command (
    .clock,
    .reset_n,
    .scan_en,
    .draw_error,
    .command_write_pointer,
    .command_read_pointer,
    .command_read_enable,
    .command_read_address,
    .command_read_data,
    .vertex_request,
    .vertex_index,
    .vertex_valid,
    .vertex_word,
    .start,
    .opcode,
    .vertices,
    .origin_x,
    .origin_y,
    .point_x,
    .point_y,
    .width,
    .height,
    .source_address,
    .source_stride,
    .global_alpha,
    .done,
    .target_base,
    .target_stride,
    .color,
    .color_alpha,
    .busy (command_busy)
  );

  // SETUP ARITHMETIC
  logic               multiply_start;
  logic [31:0]        multiply_base;
  logic [15:0]        multiply_stride;
  logic [10:0]        multiply_x;
  logic [10:0]        multiply_y;
  logic               multiply_done;
  logic [31:0]        multiply_address;
  logic               line_divide_start;
  logic [10:0]        line_divide_numerator;
  logic               line_divide_negative;
  logic [10:0]        line_divide_divisor;
  logic               polygon_divide_start;
  logic [10:0]        polygon_divide_numerator;
  logic               polygon_divide_negative;
  logic [10:0]        polygon_divide_divisor;
  logic               divide_done;
  logic signed [28:0] divide_quotient;
  logic               polygon_command;

  assign polygon_command = (opcode == CMD_POLY);

  pixel_multiplier u_multiplier (
    .clock,
    .reset_n,
    .start (multiply_start),
    .base (multiply_base),
    .stride (multiply_stride),
    .x (multiply_x),
    .y (multiply_y),
    .done (multiply_done),
    .address (multiply_address)
  );

  pixel_divider u_divider (
    .clock,
    .reset_n,
    .start (line_divide_start | polygon_divide_start),
    .numerator (polygon_command ? polygon_divide_numerator : line_divide_numerator),
    .negative (polygon_command ? polygon_divide_negative : line_divide_negative),
    .divisor (polygon_command ? polygon_divide_divisor : line_divide_divisor),
    .done (divide_done),
    .quotient (divide_quotient)
  );

  // LINE STEPPERS
  // The scout lists the pixels of a line to plan its chunks, and the replay
  // lists them again, in the same order, as the chunks are blended.
  logic               line_start;
  logic               line_x_major;
  logic [10:0]        line_length;
  logic signed [17:0] line_gradient;
  logic [10:0]        line_minor_start;
  logic               scout_valid;
  logic [31:0]        scout_address;
  logic               scout_finished;
  logic               scout_advance;
  logic               replay_valid;
  logic [5:0]         replay_address;
  logic [7:0]         replay_coverage;
  logic               replay_advance;

  pixel_line u_scout (
    .clock,
    .reset_n,
    .abort (draw_error),
    .start (line_start),
    .x_major (line_x_major),
    .length (line_length),
    .gradient (line_gradient),
    .minor_start (line_minor_start),
    .address (multiply_address),
    .stride (target_stride),
    .advance (scout_advance),
    .pixel_valid (scout_valid),
    .pixel_address (scout_address),
    .pixel_coverage (),
    .finished (scout_finished)
  );

  pixel_line #(
    .BITS (6)
  ) u_replay (
    .clock,
    .reset_n,
    .abort (draw_error),
    .start (line_start),
    .x_major (line_x_major),
    .length (line_length),
    .gradient (line_gradient),
    .minor_start (line_minor_start),
    .address (multiply_address[5:0]),
    .stride (target_stride),
    .advance (replay_advance),
    .pixel_valid (replay_valid),
    .pixel_address (replay_address),
    .pixel_coverage (replay_coverage),
    .finished ()
  );

  // POLYGON
  logic        polygon_start;
  logic        polygon_top_valid;
  logic [10:0] polygon_top_row;
  logic        polygon_row_valid;
  logic        polygon_row_ready;
  logic        polygon_left_valid;
  logic [10:0] polygon_left_x;
  logic [7:0]  polygon_left_coverage;
  logic        polygon_right_valid;
  logic [10:0] polygon_right_x;
  logic [7:0]  polygon_right_coverage;
  logic        polygon_fill_valid;
  logic [10:0] polygon_fill_x;
  logic [11:0] polygon_fill_count;
  logic        polygon_finished;

  pixel_polygon u_polygon (
    .clock,
    .reset_n,
    .abort (draw_error),
    .start (polygon_start),
    .vertices,
    .vertex_request,
    .vertex_index,
    .vertex_valid,
    .vertex_word,
    .divide_start (polygon_divide_start),
    .divide_numerator (polygon_divide_numerator),
    .divide_negative (polygon_divide_negative),
    .divide_divisor (polygon_divide_divisor),
    .divide_done,
    .divide_quotient,
    .top_valid (polygon_top_valid),
    .top_row (polygon_top_row),
    .row_valid (polygon_row_valid),
    .row_ready (polygon_row_ready),
    .left_valid (polygon_left_valid),
    .left_x (polygon_left_x),
    .left_coverage (polygon_left_coverage),
    .right_valid (polygon_right_valid),
    .right_x (polygon_right_x),
    .right_coverage (polygon_right_coverage),
    .fill_valid (polygon_fill_valid),
    .fill_x (polygon_fill_x),
    .fill_count (polygon_fill_count),
    .finished (polygon_finished)
  );

  // PLANNER
  logic        planner_idle;
  logic        stream_loaded;
  logic [11:0] stream_extra;
  logic        tag_push;
  read_tag_t   tag_in;
  logic [2:0]  dest_tag_level;
  logic [TAG_BITS-1:0] tag_level;
  logic        burst_room;
  logic        chunk_push;
  chunk_t      chunk_in;
  logic        chunk_full;
  logic [3:0]  slots_used_count;

  pixel_planner u_planner (
    .clock,
    .reset_n,
    .abort (draw_error),
    .start,
    .opcode,
    .origin_x,
    .origin_y,
    .point_x,
    .point_y,
    .width,
    .height,
    .source_address,
    .source_stride,
    .target_base,
    .target_stride,
    .idle (planner_idle),
    .multiply_start,
    .multiply_base,
    .multiply_stride,
    .multiply_x,
    .multiply_y,
    .multiply_done,
    .multiply_address,
    .divide_start (line_divide_start),
    .divide_numerator (line_divide_numerator),
    .divide_negative (line_divide_negative),
    .divide_divisor (line_divide_divisor),
    .divide_done,
    .divide_quotient,
    .line_start,
    .line_x_major,
    .line_length,
    .line_gradient,
    .line_minor_start,
    .scout_valid,
    .scout_address,
    .scout_finished,
    .scout_advance,
    .polygon_start,
    .polygon_top_valid,
    .polygon_top_row,
    .polygon_row_valid,
    .polygon_row_ready,
    .polygon_left_valid,
    .polygon_left_x,
    .polygon_left_coverage,
    .polygon_right_valid,
    .polygon_right_x,
    .polygon_right_coverage,
    .polygon_fill_valid,
    .polygon_fill_x,
    .polygon_fill_count,
    .polygon_finished,
    .stream_loaded,
    .stream_extra,
    .draw_read_valid,
    .draw_read_ready,
    .draw_read_address,
    .draw_read_length,
    .tag_push,
    .tag (tag_in),
    .tag_room ((dest_tag_level <= 3'd3) & (tag_level <= TAG_BITS'(SOURCE_TAGS - 2))),
    .draw_write_valid,
    .draw_write_ready,
    .draw_write_address,
    .draw_write_length,
    .burst_room,
    .chunk_push,
    .chunk (chunk_in),
    .chunk_full,
    .slots_used_count
  );

  // QUEUES
  // Each read stream keeps the tags of its own bursts.
  logic       chunk_valid;
  logic       chunk_empty;
  logic       chunk_pop;
  chunk_t     chunk_out;
  logic       dest_tag_empty;
  logic       dest_tag_pop;
  logic [2:0] dest_tag_beats;
  logic       tag_empty;
  logic       tag_pop;
  read_tag_t  tag_out;

  assign draw_read_source = (tag_in.kind != TAG_DEST);

  pixel_fifo #(
    .WIDTH ($bits(chunk_t)),
    .DEPTH (CHUNKS)
  ) u_chunks (
    .clock,
    .reset_n,
    .clear (draw_error),
    .push (chunk_push),
    .push_data (chunk_in),
    .pop (chunk_pop),
    .head (chunk_out),
    .empty (chunk_empty),
    .full (chunk_full),
    .level ()
  );

  pixel_fifo #(
    .WIDTH (3),
    .DEPTH (4)
  ) u_dest_tags (
    .clock,
    .reset_n,
    .clear (draw_error),
    .push (tag_push & ~draw_read_source),
    .push_data (tag_in.beats),
    .pop (dest_tag_pop),
    .head (dest_tag_beats),
    .empty (dest_tag_empty),
    .full (),
    .level (dest_tag_level)
  );

  pixel_fifo #(
    .WIDTH ($bits(read_tag_t)),
    .DEPTH (SOURCE_TAGS)
  ) u_tags (
    .clock,
    .reset_n,
    .clear (draw_error),
    .push (tag_push & draw_read_source),
    .push_data (tag_in),
    .pop (tag_pop),
    .head (tag_out),
    .empty (tag_empty),
    .full (),
    .level (tag_level)
  );

  assign chunk_valid = ~chunk_empty;

  // DATAPATH
  logic        datapath_idle;
  logic        blend_mode;
  logic        stream_discard;
  logic        pack_valid;
  logic        pack_ready;
  logic        pack_first;
  logic [1:0]  pack_start;
  logic        pack_last;
  logic [2:0]  pack_count;
  logic [15:0] pack_pixels [WIDTH];
  logic        packer_idle;
  logic        packed_valid;
  logic        packed_ready;
  logic [63:0] packed_data;
  logic [3:0]  packed_strobe;
  logic        packed_last;
  logic        split_ready;
  logic        issue_valid;
  logic        issue_ready;
  logic        issue_write_back;
  logic [8:0]  issue_address;
  logic [1:0]  issue_mask;
  logic [7:0]  issue_coverage;
  logic [31:0] issue_source;
  logic        issue_pass;
  logic        fill_valid;
  logic        fill_ready;
  logic [8:0]  fill_address;
  logic [31:0] fill_data;
  logic        span_idle;

  assign blend_mode = (opcode == CMD_BLEND);
  assign stream_discard = planner_idle & chunk_empty & datapath_idle;

  pixel_datapath #(
    .WIDTH (WIDTH)
  ) u_datapath (
    .clock,
    .reset_n,
    .abort (draw_error),
    .color,
    .blend_mode,
    .stream_begin (start),
    .stream_discard,
    .chunk_valid,
    .chunk_pop,
    .chunk (chunk_out),
    .draw_data_valid,
    .draw_data_ready,
    .draw_data,
    .dest_tag_valid (~dest_tag_empty),
    .dest_tag_beats,
    .dest_tag_pop,
    .tag_valid (~tag_empty),
    .tag (tag_out),
    .tag_pop,
    .replay_valid,
    .replay_address,
    .replay_coverage,
    .replay_advance,
    .pack_valid,
    .pack_ready,
    .pack_first,
    .pack_start,
    .pack_last,
    .pack_count,
    .pack_pixels,
    .packer_idle,
    .beat_valid (packed_valid & blend_mode),
    .beat_ready (split_ready),
    .beat_data (packed_data),
    .beat_strobe (packed_strobe),
    .beat_last (packed_last),
    .issue_valid,
    .issue_ready,
    .issue_write_back,
    .issue_address,
    .issue_mask,
    .issue_coverage,
    .issue_source,
    .issue_pass,
    .fill_valid,
    .fill_ready,
    .fill_address,
    .fill_data,
    .span_idle,
    .slots_used_count,
    .stream_loaded,
    .stream_extra,
    .idle (datapath_idle)
  );

  // PACKER
  logic writer_packer_ready;

  assign packed_ready = blend_mode ? split_ready : writer_packer_ready;

  pixel_packer #(
    .WIDTH (WIDTH)
  ) u_packer (
    .clock,
    .reset_n,
    .abort (draw_error),
    .in_valid (pack_valid),
    .in_ready (pack_ready),
    .in_first (pack_first),
    .in_start (pack_start),
    .in_last (pack_last),
    .in_count (pack_count),
    .in_pixels (pack_pixels),
    .out_valid (packed_valid),
    .out_ready (packed_ready),
    .out_data (packed_data),
    .out_strobe (packed_strobe),
    .out_last (packed_last),
    .idle (packer_idle)
  );

  // SPAN BUFFER PIPELINE
  logic        span_beat_valid;
  logic        span_beat_ready;
  logic [63:0] span_beat_data;
  logic [3:0]  span_beat_strobe;

  pixel_span u_span (
    .clock,
    .reset_n,
    .abort (draw_error),
    .color,
    .color_alpha,
    .global_alpha,
    .issue_valid,
    .issue_ready,
    .issue_write_back,
    .issue_address,
    .issue_mask,
    .issue_coverage,
    .issue_source,
    .issue_pass,
    .fill_valid,
    .fill_ready,
    .fill_address,
    .fill_data,
    .span_write_enable,
    .span_write_address,
    .span_write_data,
    .span_write_mask,
    .span_read_enable,
    .span_read_address,
    .span_read_data,
    .beat_valid (span_beat_valid),
    .beat_ready (span_beat_ready),
    .beat_data (span_beat_data),
    .beat_strobe (span_beat_strobe),
    .idle (span_idle)
  );

  // WRITE DATA
  logic owed;

  pixel_writer u_writer (
    .clock,
    .reset_n,
    .draw_error,
    .burst_push (draw_write_valid & draw_write_ready),
    .burst_length (draw_write_length),
    .burst_room,
    .packer_valid (packed_valid & ~blend_mode),
    .packer_ready (writer_packer_ready),
    .packer_data (packed_data),
    .packer_strobe (packed_strobe),
    .span_valid (span_beat_valid),
    .span_ready (span_beat_ready),
    .span_data (span_beat_data),
    .span_strobe (span_beat_strobe),
    .draw_wdata_valid,
    .draw_wdata_ready,
    .draw_wdata,
    .draw_wstrb,
    .draw_wlast,
    .owed
  );

  // COMPLETION
  assign done = planner_idle & chunk_empty & dest_tag_empty & tag_empty & datapath_idle & packer_idle & span_idle;
  assign busy = command_busy | owed;

endmodule
