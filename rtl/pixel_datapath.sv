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
  input  logic        draw_data_valid,
  output logic        draw_data_ready,
  input  logic [31:0] draw_data,
  input  logic        tag_valid,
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
  output logic        beat_ready,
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
  logic [3:0] word;
  logic       route_dest;
  logic       route_source;
  logic       route_stream;
  logic       word_take;
  logic       source_ready;
  logic       stream_ready;

  assign route_dest = tag_valid & (tag.kind == TAG_DEST);
  assign route_source = tag_valid & (tag.kind == TAG_SOURCE);
  assign route_stream = tag_valid & (tag.kind == TAG_STREAM);
  assign fill_valid = draw_data_valid & route_dest & ~abort;
  assign fill_address = {2'b00, slots_filled[SLOT_BITS-1:0], word};
  assign fill_data = draw_data;
  assign draw_data_ready = abort
                         | (route_dest & fill_ready)
                         | (route_source & source_ready)
                         | (route_stream & stream_ready);
  assign word_take = draw_data_valid & draw_data_ready;
  assign tag_pop = word_take & tag_valid & (word == {tag.beats, 1'b1});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
      slots_filled <= '0;
    end else if (abort) begin
      word <= '0;
    end else if (word_take && tag_valid) begin
      word <= tag_pop ? 4'd0 : word + 1'b1;
      if (tag_pop && route_dest) begin
        slots_filled <= slots_filled + 1'b1;
      end
    end
  end

  // RLE DECODER
  logic [12:0] run;                       // pixels left in the current run
  logic [15:0] run_color;

  assign stream_ready = stream_discard | (run == 13'd0);
  assign stream_loaded = draw_data_valid & route_stream & ~stream_discard & (run == 13'd0);
  assign stream_extra = draw_data[27:16];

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

  assign source_word = (state == COPY) & draw_data_valid & route_source;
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
      pack_pixels[0] = (skip == 2'd1) ? draw_data[31:16] : draw_data[15:0];
      pack_pixels[1] = draw_data[31:16];
    end
  end

  assign pack_first = ~started;
  assign pack_start = current.start;

  // SPLITTER
  // A packed beat of a blended copy meets its destination word by word.
  logic        split_valid;
  logic        split_half;
  logic [2:0]  split_beat;
  logic [63:0] split_data;
  logic [3:0]  split_strobe;
  logic        split_last;
  logic        split_issue;

  assign beat_ready = ~split_valid;
  assign idle = (state == IDLE) & ~split_valid;
  assign split_issue = blend_mode & split_valid & slot_ready;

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
    issue_source = split_half ? split_data[63:32] : split_data[31:0];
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
      issue_mask = split_half ? split_strobe[3:2] : split_strobe[1:0];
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
                | ((state == COPY) & source_word & draw_data_ready & (words == 5'd1));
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
      split_valid <= 1'b0;
      split_half <= 1'b0;
      split_beat <= '0;
      split_data <= '0;
      split_strobe <= '0;
      split_last <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      split_valid <= 1'b0;
      touched <= '0;
    end else begin
      // DECODER
      if (stream_begin) begin
        run <= '0;
      end else if (stream_loaded) begin
        run <= {1'b0, draw_data[27:16]} + 13'd1;
        run_color <= draw_data[15:0];
      end else if (state == FILL && current.kind == CHUNK_RLE && pack_take) begin
        run <= run - {10'd0, fill_group};
      end

      // SPLITTER
      if (beat_valid && beat_ready) begin
        split_valid <= 1'b1;
        split_half <= 1'b0;
        split_data <= beat_data;
        split_strobe <= beat_strobe;
        split_last <= beat_last;
      end else if (split_issue && issue_take) begin
        split_half <= ~split_half;
        if (split_half) begin
          split_valid <= 1'b0;
          split_beat <= split_last ? 3'd0 : split_beat + 1'b1;
          if (split_last) begin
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
          if (source_word && draw_data_ready) begin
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

endmodule
