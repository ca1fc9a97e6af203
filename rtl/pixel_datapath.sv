// Chunk processor that turns queued chunks and read data into pixel groups and span-buffer requests.
module pixel_datapath
  import abelia_pkg::*;
  import pixel_pkg::*;
#(
  parameter int WIDTH = 2                 // pixels the packer takes a cycle
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        abort,
  input  logic [15:0] color,
  input  logic        blend_mode,         // the command is a blended copy
  input  logic        stream_begin,       // pulse, a command starts
  input  logic        stream_discard,     // stream words left over from a finished box

  // CHUNKS
  input  logic        chunk_valid,
  output logic        chunk_pop,
  input  chunk_t      chunk,

  // READ DATA
  input  logic [1:0]  draw_data_valid,    // destination and source streams
  output logic [1:0]  draw_data_ready,
  input  logic [31+SOURCE_BITS:0] draw_data,
  input  logic        dest_tag_valid,
  input  logic [2:0]  dest_tag_beats,     // beats minus one
  output logic        dest_tag_pop,
  input  logic        tag_valid,          // source stream
  input  read_tag_t   tag,
  output logic        tag_pop,

  // LINE REPLAY
  input  logic        replay_valid,
  input  logic [5:0]  replay_address,
  input  logic [7:0]  replay_coverage,
  output logic        replay_advance,

  // PACKER
  output logic        pack_valid,
  input  logic        pack_ready,
  output logic        pack_first,
  output logic [1:0]  pack_start,
  output logic        pack_last,
  output logic [2:0]  pack_count,
  output logic [15:0] pack_pixels [WIDTH],
  input  logic        packer_idle,
  input  logic        beat_valid,         // packed source beats of a blended copy
  output logic        beat_ready,         // the beat's second word is issued
  input  logic [63:0] beat_data,
  input  logic [3:0]  beat_strobe,
  input  logic        beat_last,

  // SPAN BUFFER
  output logic        issue_valid,
  input  logic        issue_ready,
  output logic        issue_write_back,
  output logic [8:0]  issue_address,
  output logic [1:0]  issue_mask,
  output logic [7:0]  issue_coverage,
  output logic [31:0] issue_source,
  output logic        issue_pass,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [8:0]  fill_address,
  output logic [31:0] fill_data,
  input  logic        span_idle,

  // BOOKKEEPING
  output logic [3:0]  slots_used_count,
  output logic        stream_loaded,
  output logic [11:0] stream_extra,
  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    COPY,
    OPS,
    DRAIN
  } state_t;

  state_t      state;
  chunk_t      current;
  logic [5:0]  remaining;                 // pixels or blended pixels left
  logic [4:0]  words;                     // source words left
  logic [1:0]  skip;
  logic        started;
  logic        operation;                 // second edge pixel
  logic [3:0]  drain_word;
  logic [31:0] touched;
  logic [3:0]  slots_filled;
  logic [3:0]  slots_used;
  logic        slot_ready;

  // Source beats leave the memory port whole when the packer takes more than two pixels a cycle.
  localparam bit WHOLE = (SOURCE_BITS > 32);

  assign slots_used_count = slots_used;
  assign slot_ready = (slots_filled != slots_used);

  // READ DATA ROUTING
  // Destination words fill span-buffer slots. The source stream carries
  // copy sources and RLE stream words, told apart by their tags.
  logic [31:0] dest_data;
  logic [31:0] source_data;
  logic [3:0]  dest_word;
  logic [3:0]  word;
  logic        route_source;
  logic        route_stream;
  logic        dest_take;
  logic        word_take;
  logic        source_ready;
  logic        stream_ready;
  logic [3:0]  tag_last_word;

  assign dest_data = draw_data[31:0];
  assign source_data = draw_data[63:32];
  assign route_source = tag_valid & (tag.kind == TAG_SOURCE);
  assign route_stream = tag_valid & (tag.kind == TAG_STREAM);
  assign fill_valid = draw_data_valid[0] & dest_tag_valid & ~abort;
  assign fill_address = {2'b00, slots_filled[SLOT_BITS-1:0], dest_word};
  assign fill_data = dest_data;
  assign draw_data_ready[0] = abort | (dest_tag_valid & fill_ready);
  assign draw_data_ready[1] = abort
                            | (route_source & source_ready)
                            | (route_stream & stream_ready);
  assign dest_take = draw_data_valid[0] & draw_data_ready[0];
  assign word_take = draw_data_valid[1] & draw_data_ready[1];
  assign dest_tag_pop = dest_take & dest_tag_valid & (dest_word == {dest_tag_beats, 1'b1});
  assign tag_last_word = WHOLE ? {1'b0, tag.beats} : {tag.beats, 1'b1};
  assign tag_pop = word_take & tag_valid & (word == tag_last_word);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dest_word <= '0;
      word <= '0;
      slots_filled <= '0;
    end else if (abort) begin
      dest_word <= '0;
      word <= '0;
    end else begin
      if (dest_take && dest_tag_valid) begin
        dest_word <= dest_tag_pop ? 4'd0 : dest_word + 1'b1;
      end
      if (dest_tag_pop) begin
        slots_filled <= slots_filled + 1'b1;
      end
      if (word_take && tag_valid) begin
        word <= tag_pop ? 4'd0 : word + 1'b1;
      end
    end
  end

  // RLE DECODER
  logic [12:0] run;                       // pixels left in the current run
  logic [15:0] run_color;

  // STREAM BUFFER
  // Stream words leave the memory port as they arrive and queue here while
  // the decoder is busy on a run, so none waits in the landing FIFO shared
  // with layers 1 and 3.
  logic        stream_clear;
  logic        stream_space;
  logic        decoder_ready;
  logic [27:0] stream_word;

  logic [27:0] stream_offer;

  assign stream_clear = stream_begin | stream_discard | abort;
  assign decoder_ready = ~stream_discard & (run == 13'd0);

  // A whole stream beat goes to the queue as two words, low word first.
  if (WHOLE) begin : g_stream_beat
    logic stream_high;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stream_high <= 1'b0;
      end else if (stream_clear) begin
        stream_high <= 1'b0;
      end else if (draw_data_valid[1] && route_stream && stream_space) begin
        stream_high <= ~stream_high;
      end
    end

    assign stream_offer = stream_high ? draw_data[SOURCE_BITS+27 -: 28] : source_data[27:0];
    assign stream_ready = stream_discard | (stream_space & stream_high);
  end else begin : g_stream_word
    assign stream_offer = source_data[27:0];
    assign stream_ready = stream_discard | stream_space;
  end

  stream_buffer u_stream (
    .clock,
    .reset_n,
    .clear (stream_clear),
    .word_valid (draw_data_valid[1] & route_stream),
    .word_data (stream_offer),
    .word_ready (stream_space),
    .decoder_ready,
    .decoder_load (stream_loaded),
    .decoder_data (stream_word)
  );

  assign stream_extra = stream_word[27:16];

  // FILL GROUPS
  logic [12:0] fill_limit;
  logic [2:0]  fill_group;

  always_comb begin
    fill_limit = (current.kind == CHUNK_RLE) ? run : 13'h1FFF;
    fill_group = 3'(LANES);
    if ({7'd0, remaining} < 13'(fill_group)) begin
      fill_group = remaining[2:0];
    end
    if (fill_limit < 13'(fill_group)) begin
      fill_group = fill_limit[2:0];
    end
  end

  // SOURCE WORDS
  logic        source_word;
  logic        copy_valid;                // a group of source pixels for the packer
  logic [2:0]  copy_group;
  logic [15:0] copy_pixels [WIDTH];
  logic        copy_step;                 // the copy advances
  logic        copy_take;                 // and takes the offered source word
  logic [1:0]  copy_skip;
  logic        copy_end;

  assign source_word = (state == COPY) & draw_data_valid[1] & route_source;

  if (WHOLE) begin : g_source_beat
    // Source pixels go to the packer in groups of WIDTH counted from the
    // start of the chunk, fewer at its end, as a fill's do. Pixels of a beat
    // that do not make a whole group yet wait in held.
    logic [15:0] held [3];
    logic [1:0]  held_count;
    logic [15:0] beat_pixels [4];
    logic [15:0] queue [7];               // held pixels, then the beat's after the skip
    logic [2:0]  offer;
    logic [2:0]  reach;
    logic [2:0]  usable;
    logic [2:0]  beat_group;
    logic [2:0]  held_group;
    logic [2:0]  left;
    logic        fits;
    logic        more;                    // source beats of the chunk still to come
    logic        step;

    for (genvar i = 0; i < 4; i++) begin : g_pixel
      assign beat_pixels[i] = draw_data[32+16*i +: 16];
    end

    assign offer = 3'd4 - {1'b0, skip};
    assign reach = {1'b0, held_count} + offer;
    assign usable = ({3'd0, reach} > remaining) ? remaining[2:0] : reach;
    assign beat_group = (usable >= 3'(WIDTH)) ? 3'(WIDTH) : (({3'd0, usable} == remaining) ? usable : 3'd0);
    assign held_group = ({1'b0, held_count} >= 3'(WIDTH)) ? 3'(WIDTH)
                      : (({4'd0, held_count} == remaining) ? {1'b0, held_count} : 3'd0);
    assign fits = (usable - beat_group) <= 3'd3;
    assign more = (words != 5'd0);
    assign copy_take = source_word & fits & more;
    assign copy_group = copy_take ? beat_group : held_group;
    assign step = (copy_group == 3'd0) | pack_ready;
    assign source_ready = (state == COPY) & fits & more & ((beat_group == 3'd0) | pack_ready);
    assign copy_valid = (state == COPY) & (copy_group != 3'd0);
    assign copy_step = (state == COPY) & step & (copy_take | (copy_group != 3'd0));
    assign left = (copy_take ? usable : {1'b0, held_count}) - copy_group;
    assign copy_end = (words == {4'd0, copy_take}) & (left == 3'd0);
    assign copy_skip = copy_take ? 2'd0 : skip;

    always_comb begin
      for (int k = 0; k < 7; k++) begin
        queue[k] = beat_pixels[3];
        if (k < 3 && 2'(k) < held_count) begin
          queue[k] = held[k];
        end else begin
          for (int j = 0; j < 4; j++) begin
            if (2'(j) >= skip && 4'(k) == {2'b00, held_count} + 4'(j) - {2'b00, skip}) begin
              queue[k] = beat_pixels[j];
            end
          end
        end
      end
    end

    for (genvar i = 0; i < WIDTH; i++) begin : g_copy_pixel
      assign copy_pixels[i] = queue[i];
    end

    always_ff @(posedge clock) begin
      if (copy_step) begin
        for (int k = 0; k < 3; k++) begin
          held[k] <= queue[3'(k) + copy_group];
        end
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        held_count <= '0;
      end else if (abort || chunk_pop) begin
        held_count <= '0;
      end else if (copy_step) begin
        held_count <= left[1:0];
      end
    end
  end else begin : g_source_word
    logic [1:0] source_offer;             // pixels of the word after the skip
    logic [1:0] source_group;

    assign source_offer = (skip >= 2'd2) ? 2'd0 : ((skip == 2'd1) ? 2'd1 : 2'd2);
    assign source_group = (remaining < {4'd0, source_offer}) ? remaining[1:0] : source_offer;
    assign source_ready = (state == COPY) & ((source_group == 2'd0) | pack_ready);
    assign copy_valid = source_word & (source_group != 2'd0);
    assign copy_group = {1'b0, source_group};
    assign copy_step = source_word & draw_data_ready[1];
    assign copy_take = 1'b1;
    assign copy_skip = (skip >= 2'd2) ? skip - 2'd2 : 2'd0;
    assign copy_end = (words == 5'd1);
    assign copy_pixels[0] = (skip == 2'd1) ? source_data[31:16] : source_data[15:0];
    assign copy_pixels[1] = source_data[31:16];
  end

  // PACKER GROUPS
  always_comb begin
    pack_valid = 1'b0;
    pack_count = 3'd0;
    pack_last = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      pack_pixels[i] = (current.kind == CHUNK_RLE) ? run_color : color;
    end
    if (state == FILL) begin
      pack_valid = (fill_group != 3'd0);
      pack_count = fill_group;
      pack_last = ({3'd0, fill_group} == remaining);
    end else if (state == COPY) begin
      pack_valid = copy_valid;
      pack_count = copy_group;
      pack_last = ({3'd0, copy_group} == remaining);
      for (int i = 0; i < WIDTH; i++) begin
        pack_pixels[i] = copy_pixels[i];
      end
    end
  end

  assign pack_first = ~started;
  assign pack_start = current.start;

  // SPLITTER
  // A packed beat of a blended copy meets its destination word by word,
  // straight from the packer's output register. A word may go as soon as
  // its destination word has been written into the slot, so the source
  // blends while the rest of the destination still arrives.
  logic        split_half;
  logic [2:0]  split_beat;
  logic        split_written;
  logic        split_issue;

  assign split_written = slot_ready | (dest_word > {split_beat, split_half});
  assign split_issue = blend_mode & beat_valid & split_written;
  assign beat_ready = split_half & split_issue & issue_ready;
  assign idle = (state == IDLE);

  // SPAN REQUESTS
  logic [4:0] operation_position;
  logic [7:0] operation_coverage;
  logic       operation_valid;
  logic [4:0] replay_position;

  assign replay_position = replay_address[5:1] - {current.first, 2'b00};
  assign operation_position = (current.kind == CHUNK_LINE) ? replay_position
                            : (operation ? current.position1 : current.position0);
  assign operation_coverage = (current.kind == CHUNK_LINE) ? replay_coverage
                            : (operation ? current.coverage1 : current.coverage0);
  assign operation_valid = (current.kind != CHUNK_LINE) | replay_valid;

  always_comb begin
    issue_valid = 1'b0;
    issue_write_back = 1'b0;
    issue_address = {2'b00, slots_used[SLOT_BITS-1:0], 4'd0};
    issue_mask = 2'b11;
    issue_coverage = operation_coverage;
    issue_source = split_half ? beat_data[63:32] : beat_data[31:0];
    issue_pass = 1'b0;
    if (state == OPS) begin
      issue_valid = slot_ready & operation_valid;
      issue_write_back = 1'b1;
      issue_address[3:0] = operation_position[4:1];
      issue_mask = operation_position[0] ? 2'b10 : 2'b01;
    end else if (state == DRAIN) begin
      issue_valid = packer_idle;
      issue_address[3:0] = drain_word;
      issue_mask = touched[{drain_word, 1'b0} +: 2];
      issue_pass = 1'b1;
    end else begin
      issue_valid = split_issue;
      issue_address[3:0] = {split_beat, split_half};
      issue_mask = split_half ? beat_strobe[3:2] : beat_strobe[1:0];
    end
  end

  logic issue_take;

  assign issue_take = issue_valid & issue_ready;
  assign replay_advance = (state == OPS) & (current.kind == CHUNK_LINE) & issue_take;

  // CHUNK SEQUENCE
  // The next chunk is taken in the cycle that ends the current one, so fills
  // and copies stream from chunk to chunk without a gap.
  logic path_ready;
  logic pack_take;
  logic ending;

  assign path_ready = ((chunk.kind == CHUNK_LINE) | (chunk.kind == CHUNK_EDGE) | (chunk.kind == CHUNK_BLEND)) | span_idle;
  assign pack_take = pack_valid & pack_ready;
  assign ending = (state == IDLE)
                | ((state == FILL) & pack_take & pack_last)
                | ((state == COPY) & copy_step & copy_end);
  assign chunk_pop = ending & chunk_valid & path_ready & ~abort;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      current <= '0;
      remaining <= '0;
      words <= '0;
      skip <= '0;
      started <= 1'b0;
      operation <= 1'b0;
      drain_word <= '0;
      touched <= '0;
      slots_used <= '0;
      run <= '0;
      run_color <= '0;
      split_half <= 1'b0;
      split_beat <= '0;
    end else if (abort) begin
      state <= IDLE;
      split_half <= 1'b0;
      split_beat <= '0;
      touched <= '0;
    end else begin
      // DECODER
      if (stream_begin) begin
        run <= '0;
      end else if (stream_loaded) begin
        run <= {1'b0, stream_word[27:16]} + 13'd1;
        run_color <= stream_word[15:0];
      end else if (state == FILL && current.kind == CHUNK_RLE && pack_take) begin
        run <= run - {10'd0, fill_group};
      end

      // SPLITTER
      if (split_issue && issue_take) begin
        split_half <= ~split_half;
        if (split_half) begin
          split_beat <= beat_last ? 3'd0 : split_beat + 1'b1;
          if (beat_last) begin
            slots_used <= slots_used + 1'b1;
          end
        end
      end

      case (state)
        FILL: begin
          if (pack_take) begin
            started <= 1'b1;
            remaining <= remaining - {3'd0, fill_group};
            if (pack_last) begin
              state <= IDLE;
            end
          end
        end

        COPY: begin
          if (copy_step) begin
            skip <= copy_skip;
            remaining <= remaining - {3'd0, copy_group};
            if (copy_group != 3'd0) begin
              started <= 1'b1;
            end
            words <= words - {4'd0, copy_take};
            if (copy_end) begin
              state <= IDLE;
            end
          end
        end

        OPS: begin
          if (issue_take) begin
            touched[operation_position] <= 1'b1;
            operation <= 1'b1;
            remaining <= remaining - 1'b1;
            if (remaining == 6'd1) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (issue_take) begin
            drain_word <= drain_word + 1'b1;
            if (drain_word == {current.beats, 1'b1}) begin
              slots_used <= slots_used + 1'b1;
              touched <= '0;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // NEXT CHUNK
      if (chunk_pop) begin
        current <= chunk;
        remaining <= chunk.count;
        words <= WHOLE ? {1'b0, chunk.source_beats} : {chunk.source_beats, 1'b0};
        skip <= chunk.skip;
        started <= 1'b0;
        operation <= 1'b0;
        drain_word <= '0;
        case (chunk.kind)
          CHUNK_FILL, CHUNK_RLE: state <= FILL;
          CHUNK_COPY, CHUNK_BLEND: state <= COPY;
          default: state <= OPS;
        endcase
      end
    end
  end

  // HOLD CHECKS
  // Each register below is written in some arms of the state case only. In the other arms the
  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
  // simulation from failing them on values that are still unknown before the reset.
  remaining_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !chunk_pop && !(state inside {FILL, COPY, OPS}))
      -> remaining === $past(remaining));
  touched_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !(state inside {OPS, DRAIN}))
      -> touched === $past(touched));

endmodule
