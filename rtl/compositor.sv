// Compositor that blends the four layer buffers into one RGB888 line of the even or odd output buffer.
module compositor
  import abelia_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            clear,                 // synchronous core reset
  input  layer_settings_t layer_settings [4],
  input  logic            line_start,
  input  logic            line_odd,
  output logic            line_done,
  input  logic [9:0]      layer_words [4],
  output logic [3:0]      layer_read_enable,
  output logic [8:0]      layer_read_address [4],
  input  logic [31:0]     layer_read_data [4],
  output logic [1:0]      out_write_enable,      // even, odd
  output logic [9:0]      out_write_address [2],
  output logic [31:0]     out_write_data [2],
  output logic            busy
);

  // Pixels move through a fixed pipeline, one stage a cycle. Stage 0 holds the pixel just
  // issued. Layer n reads its buffer in stage 2n and has its word in stage 2n + 2, and its
  // blend leaves stage 2n + 6, so the later layers read later and need no delay registers.
  localparam int COMPOSED_STAGE = 12;
  localparam int LAST_WORD_STAGE = 8;

  // ISSUE
  logic                 active;          // pixels of the line remain to be issued
  logic [LINE_BITS-1:0] issue_x;         // next pixel to issue
  logic [3:0]           layer_ready;
  logic                 issue;

  for (genvar layer = 0; layer < 4; layer++) begin : g_ready
    assign layer_ready[layer] = !layer_settings[layer].enable || (layer_words[layer] > {1'b0, issue_x[LINE_BITS-1:1]});
  end

  // The second pixel of a word never waits, so the two pixels of a word issue back to back.
  assign issue = active && (issue_x[0] || &layer_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      if (line_start) begin
        active <= 1'b1;
      end else if (issue && &issue_x) begin
        active <= 1'b0;
      end
    end
  end

  logic issue_clock;

  clock_gate u_issue_gate (
    .clock,
    .enable (issue),
    .scan_enable (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_x <= '0;
    end else if (issue) begin
      issue_x <= issue_x + 1'b1;
    end
  end

  // STAGE TAGS
  logic [COMPOSED_STAGE:0]  valid;       // a pixel is in the stage
  logic [LAST_WORD_STAGE:0] odd;         // the pixel is the upper half of its word

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      odd <= '0;
    end else begin
      valid <= {valid[COMPOSED_STAGE-1:0], issue};
      odd <= {odd[LAST_WORD_STAGE-1:0], issue_x[0]};
    end
  end

  // BUFFER READS
  // Each word is read once, for its first pixel. The macro holds its output until the next
  // read, which comes no earlier than the cycle after the second pixel took the word.
  logic [3:0] read_first;
  logic [3:0] read_second;

  assign read_first[0] = issue && !issue_x[0];
  assign read_second[0] = issue && issue_x[0];

  for (genvar layer = 1; layer < 4; layer++) begin : g_read_tag
    assign read_first[layer] = valid[2 * layer - 1] && !odd[2 * layer - 1];
    assign read_second[layer] = valid[2 * layer - 1] && odd[2 * layer - 1];
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_read
    logic address_clock;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        layer_read_enable[layer] <= 1'b0;
      end else begin
        layer_read_enable[layer] <= read_first[layer] && layer_settings[layer].enable;
      end
    end

    clock_gate u_address_gate (
      .clock,
      .enable (read_second[layer]),
      .scan_enable (scan_en),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock or negedge reset_n) begin
      if (!reset_n) begin
        layer_read_address[layer] <= '0;
      end else if (read_second[layer]) begin
        layer_read_address[layer] <= layer_read_address[layer] + 1'b1;
      end
    end
  end

  // BUFFER WORDS
  logic [31:0] layer_word [4];

  for (genvar layer = 0; layer < 4; layer++) begin : g_word
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        layer_word[layer] <= '0;
      end else begin
        layer_word[layer] <= layer_read_data[layer];
      end
    end
  end

  // LAYER COLORS AND ALPHAS
  logic [23:0] layer_color [4];
  logic [7:0]  layer_alpha [4];

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    compositor_layer u_layer (
      .clock,
      .reset_n,
      .word (layer_word[layer]),
      .odd (odd[2 * layer + 2]),
      .enable (layer_settings[layer].enable),
      .argb (layer_settings[layer].format == FORMAT_ARGB4444),
      .global_alpha (layer_settings[layer].alpha),
      .color (layer_color[layer]),
      .alpha (layer_alpha[layer])
    );
  end

  // VIDEO LAYER
  logic [23:0] video_color;
  logic [23:0] base_color;

  compositor_yuv u_yuv (
    .clock,
    .reset_n,
    .word (layer_word[0]),
    .odd (odd[2]),
    .color (video_color)
  );

  assign base_color = (layer_settings[0].format == FORMAT_YUV422) ? video_color : layer_color[0];

  // BLENDS
  logic [23:0] composed [4];

  compositor_blend u_blend0 (
    .clock,
    .reset_n,
    .source (base_color),
    .destination (24'd0),
    .alpha (layer_alpha[0]),
    .color (composed[0])
  );

  for (genvar layer = 1; layer < 4; layer++) begin : g_blend
    compositor_blend u_blend (
      .clock,
      .reset_n,
      .source (layer_color[layer]),
      .destination (composed[layer - 1]),
      .alpha (layer_alpha[layer]),
      .color (composed[layer])
    );
  end

  // OUTPUT WRITES
  logic                 pair;            // odd output buffer
  logic [LINE_BITS-1:0] out_x;           // next pixel to write
  logic                 target;
  logic [23:0]          out_color [2];
  logic                 last_write;

  assign target = pair;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_out
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        out_write_enable[buffer] <= 1'b0;
        out_write_address[buffer] <= '0;
        out_color[buffer] <= '0;
      end else begin
        out_write_enable[buffer] <= valid[COMPOSED_STAGE] && (target == buffer);
        if (valid[COMPOSED_STAGE] && (target == buffer)) begin
          out_write_address[buffer] <= out_x;
          out_color[buffer] <= composed[3];
        end
      end
    end

    assign out_write_data[buffer] = {8'h00, out_color[buffer]};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= valid[COMPOSED_STAGE] && &out_x;
    end
  end

  logic out_clock;

  clock_gate u_out_gate (
    .clock,
    .enable (valid[COMPOSED_STAGE]),
    .scan_enable (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_x <= '0;
    end else if (valid[COMPOSED_STAGE]) begin
      out_x <= out_x + 1'b1;
    end
  end

  // LINE CONTROL
  // Busy stays up through line_done, so the gated clock still runs when the pulse ends.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (line_start) begin
        pair <= line_odd;
      end
      if (line_start) begin
        busy <= 1'b1;
      end else if (line_done) begin
        busy <= 1'b0;
      end
    end
  end

  // line_done feeds the fill toggle towards pix, so it clears synchronously.
  always_ff @(posedge clock) begin
    if (clear) begin
      line_done <= 1'b0;
    end else begin
      line_done <= last_write;
    end
  end

endmodule
