// Span-buffer pipeline: read, two blend stages and write-back, with the output beat queue.
module pixel_span (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        abort,

  // DRAWING STATE
  input  logic [15:0] color,
  input  logic [7:0]  color_alpha,
  input  logic [7:0]  global_alpha,

  // WORD REQUESTS
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic        issue_write_back,   // blend the color into one pixel and write it back
  input  logic [8:0]  issue_address,
  input  logic [1:0]  issue_mask,         // pixels blended, or pixels to be written to memory
  input  logic [7:0]  issue_coverage,
  input  logic [31:0] issue_source,       // two ARGB4444 source pixels
  input  logic        issue_pass,         // send the destination on unchanged

  // DESTINATION FILL
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [8:0]  fill_address,
  input  logic [31:0] fill_data,

  // SPAN BUFFER
  output logic        span_write_enable,
  output logic [8:0]  span_write_address,
  output logic [31:0] span_write_data,
  output logic [31:0] span_write_mask,
  output logic        span_read_enable,
  output logic [8:0]  span_read_address,
  input  logic [31:0] span_read_data,

  // OUTPUT BEATS
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_strobe,
  output logic        idle
);

  localparam int ENTRIES = 3;             // queued beats
  localparam int ROOM = 2 * ENTRIES + 1;  // words, the low word of an open beat included

  // STAGES
  // Stage a holds the read address, b the macro read, c the read data and d
  // the first blend stage. Write-back registers follow d. A word bound for
  // AXI has both pixels blended at once, one in each lane. A write-back
  // blends one pixel in the low lane.
  logic        a_valid;
  logic        a_write_back;
  logic [1:0]  a_mask;
  logic [31:0] a_source;
  logic [7:0]  a_factor;
  logic [7:0]  a_scale;
  logic [3:0]  a_high_alpha;
  logic        a_pass;
  logic        b_valid;
  logic        b_write_back;
  logic [8:0]  b_address;
  logic [1:0]  b_mask;
  logic [31:0] b_source;
  logic [15:0] b_product;
  logic [11:0] b_high_product;
  logic        b_pass;
  logic        c_valid;
  logic        c_write_back;
  logic [8:0]  c_address;
  logic [1:0]  c_mask;
  logic [31:0] c_source;
  logic [7:0]  c_alpha;
  logic [7:0]  c_high_alpha;
  logic [31:0] c_data;
  logic        d_valid;
  logic        d_write_back;
  logic [8:0]  d_address;
  logic [1:0]  d_mask;

  // HAZARD
  // A read of a pixel that an earlier request will still write back waits
  // until the write has reached the macro, so every blend sees the last result.
  logic        hazard;
  logic [2:0]  outbound;
  logic [2:0]  queued;
  logic        credit;

  always_comb begin
    hazard = 1'b0;
    if (a_valid && a_write_back && span_read_address == issue_address && (a_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
    if (b_valid && b_write_back && b_address == issue_address && (b_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
    if (c_valid && c_write_back && c_address == issue_address && (c_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
    if (d_valid && d_write_back && d_address == issue_address && (d_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
  end

  // Every word on its way to the queue holds a place there, so that a beat
  // stalled on AXI W never loses one.
  assign outbound = {2'b00, a_valid & ~a_write_back} + {2'b00, b_valid & ~b_write_back}
                  + {2'b00, c_valid & ~c_write_back} + {2'b00, d_valid & ~d_write_back};
  assign credit = ({1'b0, outbound} + {1'b0, queued}) < 4'(ROOM);
  assign issue_ready = ~hazard & (issue_write_back | credit);

  // STAGE A
  logic issue_take;

  assign issue_take = issue_valid & issue_ready;

  always_ff @(posedge clock) begin
    a_write_back <= issue_write_back;
    a_mask <= issue_mask;
    a_source <= issue_source;
    a_pass <= issue_pass;
    a_factor <= issue_write_back ? issue_coverage : {issue_source[15:12], issue_source[15:12]};
    a_scale <= issue_write_back ? color_alpha : global_alpha;
    a_high_alpha <= issue_source[31:28];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      span_read_enable <= 1'b0;
      span_read_address <= '0;
    end else begin
      a_valid <= issue_take & ~abort;
      span_read_enable <= issue_take & ~abort;
      if (issue_take) begin
        span_read_address <= issue_address;
      end
    end
  end

  // STAGE B
  // The high lane only serves source pixels, whose alpha {a, a} is 17 * a,
  // so it multiplies the four alpha bits alone and scales by 17 in stage c.
  always_ff @(posedge clock) begin
    b_write_back <= a_write_back;
    b_address <= span_read_address;
    b_mask <= a_mask;
    b_source <= a_source;
    b_pass <= a_pass;
    b_product <= a_factor * a_scale;
    b_high_product <= a_high_alpha * global_alpha;
  end

  // STAGE C
  // The read data goes straight into c_data with no logic ahead of it.
  logic [16:0] alpha_rounded;
  logic [16:0] alpha_folded;
  logic [15:0] high_rounded;
  logic [16:0] high_folded;

  assign alpha_rounded = {1'b0, b_product} + 17'd128;
  assign alpha_folded = alpha_rounded + {8'd0, alpha_rounded[16:8]};
  assign high_rounded = {b_high_product, 4'd0} + {4'd0, b_high_product} + 16'd128;
  assign high_folded = {1'b0, high_rounded} + {9'd0, high_rounded[15:8]};

  always_ff @(posedge clock) begin
    c_data <= span_read_data;
    c_write_back <= b_write_back;
    c_address <= b_address;
    c_mask <= b_mask;
    c_source <= b_source;
    c_alpha <= b_pass ? 8'd0 : alpha_folded[15:8];
    c_high_alpha <= b_pass ? 8'd0 : high_folded[15:8];
  end

  // STAGE D
  logic [23:0] low_source;
  logic [15:0] low_destination;
  logic [15:0] low_result;
  logic [23:0] high_source;
  logic [15:0] high_result;

  assign low_source = c_write_back ? {color[15:11], color[15:13], color[10:5], color[10:9], color[4:0], color[4:2]}
                                   : {{2{c_source[11:8]}}, {2{c_source[7:4]}}, {2{c_source[3:0]}}};
  assign low_destination = (c_write_back & c_mask[1]) ? c_data[31:16] : c_data[15:0];
  assign high_source = {{2{c_source[27:24]}}, {2{c_source[23:20]}}, {2{c_source[19:16]}}};

  pixel_blend u_blend (
    .clock,
    .source (low_source),
    .destination (low_destination),
    .alpha (c_alpha),
    .result (low_result)
  );

  pixel_blend u_high_blend (
    .clock,
    .source (high_source),
    .destination (c_data[31:16]),
    .alpha (c_high_alpha),
    .result (high_result)
  );

  always_ff @(posedge clock) begin
    d_write_back <= c_write_back;
    d_address <= c_address;
    d_mask <= c_mask;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & ~abort;
      c_valid <= b_valid & ~abort;
      d_valid <= c_valid & ~abort;
    end
  end

  // WRITE-BACK AND FILL
  // One mask register drives each half of the macro's bit mask.
  logic       write_back;
  logic [1:0] write_mask;

  assign write_back = d_valid & d_write_back;
  assign span_write_mask = {{16{write_mask[1]}}, {16{write_mask[0]}}};
  assign fill_ready = ~write_back;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      span_write_enable <= 1'b0;
      span_write_address <= '0;
      span_write_data <= '0;
      write_mask <= '0;
    end else begin
      span_write_enable <= write_back | fill_valid;
      if (write_back) begin
        span_write_address <= d_address;
        span_write_data <= {low_result, low_result};
        write_mask <= d_mask;
      end else if (fill_valid) begin
        span_write_address <= fill_address;
        span_write_data <= fill_data;
        write_mask <= 2'b11;
      end
    end
  end

  // OUTPUT QUEUE
  // Words come in beat order, low word first. The low word waits in its own
  // register until the high word closes the beat.
  logic [33:0] open_word;
  logic        open_valid;
  logic [67:0] entry [ENTRIES];
  logic [1:0]  entry_write;
  logic [1:0]  entry_read;
  logic [1:0]  entries_used;
  logic        word_push;
  logic        beat_push;
  logic        beat_pop;

  assign word_push = d_valid & ~d_write_back;
  assign beat_push = word_push & open_valid;
  assign beat_pop = beat_valid & beat_ready;
  assign beat_valid = (entries_used != 2'd0);
  assign beat_data = {entry[entry_read][65:34], entry[entry_read][31:0]};
  assign beat_strobe = {entry[entry_read][67:66], entry[entry_read][33:32]};
  assign queued = {entries_used, open_valid};
  assign idle = ~a_valid & ~b_valid & ~c_valid & ~d_valid & ~open_valid & (entries_used == 2'd0);

  always_ff @(posedge clock) begin
    if (word_push && !open_valid) begin
      open_word <= {d_mask, high_result, low_result};
    end
    if (beat_push) begin
      entry[entry_write] <= {d_mask, high_result, low_result, open_word};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
      entry_write <= '0;
      entry_read <= '0;
      entries_used <= '0;
    end else if (abort) begin
      open_valid <= 1'b0;
      entry_write <= '0;
      entry_read <= '0;
      entries_used <= '0;
    end else begin
      if (word_push) begin
        open_valid <= ~open_valid;
      end
      if (beat_push) begin
        entry_write <= (entry_write == 2'(ENTRIES - 1)) ? 2'd0 : entry_write + 2'd1;
      end
      if (beat_pop) begin
        entry_read <= (entry_read == 2'(ENTRIES - 1)) ? 2'd0 : entry_read + 2'd1;
      end
      entries_used <= entries_used + {1'b0, beat_push} - {1'b0, beat_pop};
    end
  end

  // The read index wraps from ENTRIES - 1 to 0. At 3 it would read past the end of entry, and
  // beat_data and beat_strobe would carry x. The check looks at each step out of reset, so that
  // an index that is still unknown or random before the reset does not count.
  queue_read_in_range: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && entry_read !== 2'd3) -> entry_read !== 2'd3);

endmodule
