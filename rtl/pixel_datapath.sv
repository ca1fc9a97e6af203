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
  input  logic [63:0] draw_data,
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
  assign tag_pop = word_take & tag_valid & (word == {tag.beats, 1'b1});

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

  assign stream_clear = stream_begin | stream_discard | abort;
  assign stream_ready = stream_discard | stream_space;
  assign decoder_ready = ~stream_discard & (run == 13'd0);

  stream_buffer u_stream (
    .clock,
    .reset_n,
    .clear (stream_clear),
    .word_valid (draw_data_valid[1] & route_stream),
    .word_data (source_data[27:0]),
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
  logic       source_word;
  logic [1:0] source_offer;               // pixels of the word after the skip
  logic [1:0] source_group;

  assign source_word = (state == COPY) & draw_data_valid[1] & route_source;
  assign source_offer = (skip >= 2'd2) ? 2'd0 : ((skip == 2'd1) ? 2'd1 : 2'd2);
  assign source_group = (remaining < {4'd0, source_offer}) ? remaining[1:0] : source_offer;
  assign source_ready = (state == COPY) & ((source_group == 2'd0) | pack_ready);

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
      pack_valid = source_word & (source_group != 2'd0);
      pack_count = {1'b0, source_group};
      pack_last = ({4'd0, source_group} == remaining);
      pack_pixels[0] = (skip == 2'd1) ? source_data[31:16] : source_data[15:0];
      pack_pixels[1] = source_data[31:16];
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
                | ((state == COPY) & source_word & draw_data_ready[1] & (words == 5'd1));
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
          if (source_word && draw_data_ready[1]) begin
            skip <= (skip >= 2'd2) ? skip - 2'd2 : 2'd0;
            remaining <= remaining - {4'd0, source_group};
            if (source_group != 2'd0) begin
              started <= 1'b1;
            end
            words <= words - 1'b1;
            if (words == 5'd1) begin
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
        words <= {chunk.source_beats, 1'b0};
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
