package abelia_bench;
  timeunit 1ns;
  timeprecision 1ps;

  import abelia_pkg::*;
  import abelia_model::*;

  // Shadow registers that the ring runs use as scratch
  localparam logic [7:0] REG_LAYER1_BASE = REG_LAYER_BASE + 8'd4;
  localparam logic [7:0] REG_LAYER2_BASE = REG_LAYER_BASE + 8'd8;
  localparam logic [7:0] REG_LAYER3_BASE = REG_LAYER_BASE + 8'd12;
  localparam logic [7:0] REG_LAYER3_STRIDE = REG_LAYER_STRIDE + 8'd12;

  // RESULTS
  int failures = 0;
  int checks = 0;
  int quiet_after = 40;           // failures printed in full

  function automatic void fail(string reason);
    failures++;
    if (failures <= quiet_after)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // SDRAM IMAGE
  // The AXI model serves this image, and the reference model keeps its own copy that the
  // bench writes in step wherever the host would have put data before drawing.
  bit [31:0] sdram [int unsigned];
  gdc_model model;

  function automatic bit [31:0] sdram_read(bit [31:0] address);
    int unsigned index = address >> 2;
    return sdram.exists(index) ? sdram[index] : 32'd0;
  endfunction

  function automatic void sdram_write(bit [31:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int unsigned index = address >> 2;
    bit [31:0] word = sdram.exists(index) ? sdram[index] : 32'd0;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        word[8*b +: 8] = data[8*b +: 8];
    sdram[index] = word;
  endfunction

  function automatic void memory_write(bit [31:0] address, bit [31:0] data);
    sdram_write(address, data);
    model.write_word(address, data);
  endfunction

  function automatic void memory_fill_random(bit [31:0] base, int bytes);
    for (int offset = 0; offset < bytes; offset += 4)
      memory_write(base + offset, $urandom);
  endfunction

  function automatic void memory_fill(bit [31:0] base, int bytes, bit [31:0] data);
    for (int offset = 0; offset < bytes; offset += 4)
      memory_write(base + offset, data);
  endfunction

  function automatic bit [15:0] pixel_of(bit [31:0] word, bit [31:0] address);
    return address[1] ? word[31:16] : word[15:0];
  endfunction

  // CLOCKS
  // A whole number of picoseconds per half cycle, because the generator rounds each half to the
  // time precision and the runs extrapolate frame starts over thousands of cycles from this value.
  localparam realtime PIX_PERIOD = 19.532;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime SCAN_PERIOD = 40.0;

  // AXI ERROR EVENTS
  // The AXI model logs every error response that it gives, so that the scoreboard can
  // follow a layer that the fetcher has to show as disabled.
  typedef struct {
    realtime at;
    bit      write;
    bit [3:0] id;
    bit [31:0] address;
    bit [1:0] response;
  } axi_error_event_t;

  axi_error_event_t axi_error_events[$];

  // AXI MODEL SETTINGS AND COUNTS
  typedef struct {
    bit        write;
    int        id;                 // -1 for any
    bit [31:0] low;
    bit [31:0] high;
    bit [1:0]  response;
    int        count;
    bit        hold;               // given in the cycle after the next held one
  } error_rule_t;

  class memory_settings;
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int r_gap_percent = 0;         // chance of an idle cycle before an R beat
    int read_latency_min = 6;
    int read_latency_max = 6;
    int write_latency_min = 3;
    int write_latency_max = 3;
    int max_reads = 24;            // outstanding read bursts before arready falls
    bit interleave = 0;            // mix beats of different IDs within bursts
    int hold_limit = 400;          // cycles that a held error waits for its partner
    bit lanes_follow = 0;          // only RECT and COPY draw, so W lanes with strobe 0 are defined
    error_rule_t error_rules[$];

    // address ranges that each read ID may use
    bit [31:0] list_low = 0;
    bit [31:0] list_high = 0;
    bit [31:0] layer_low[4];
    bit [31:0] layer_high[4];

    // counts
    int window_first = -1;         // first drawing request after open_window
    int window_first_write = -1;   // first W beat
    int window_last_write = -1;    // last W beat
    int window_beats = 0;          // W beats
    int beats_read[16];
    int requests_seen = 0;
    int raw_checks = 0;
    int lane_checks = 0;
    int consecutive_errors = 0;    // error responses given in the cycle after another one
    int last_error_cycle = -10;
    realtime last_response_at = 0;
    realtime last_command_beat_at = 0;
    bit [31:0] fetch_base[4];
    int fetch_stride[4];
    int fetch_first[int];
    int fetch_last[int];

    function new();
      foreach (layer_low[k]) begin
        layer_low[k] = 0;
        layer_high[k] = 0;
        fetch_base[k] = 0;
        fetch_stride[k] = 0;
      end
      foreach (beats_read[i])
        beats_read[i] = 0;
    endfunction

    function void configure(int ready_percent, int latency_min, int latency_max, int gap_percent,
                            bit mix_ids);
      ar_ready_percent = ready_percent;
      aw_ready_percent = ready_percent;
      w_ready_percent = ready_percent;
      read_latency_min = latency_min;
      read_latency_max = latency_max;
      write_latency_min = latency_min / 2 + 1;
      write_latency_max = latency_max / 2 + 1;
      r_gap_percent = gap_percent;
      interleave = mix_ids;
    endfunction

    function void add_error(bit write, int id, bit [31:0] low, bit [31:0] high, bit [1:0] response,
                            int count, bit hold = 0);
      error_rule_t rule;
      rule.write = write;
      rule.id = id;
      rule.low = low;
      rule.high = high;
      rule.response = response;
      rule.count = count;
      rule.hold = hold;
      error_rules.push_back(rule);
    endfunction

    function bit [1:0] error_for(bit write, bit [3:0] id, bit [31:0] low, bit [31:0] high, output bit hold);
      hold = 0;
      foreach (error_rules[i])
        if (error_rules[i].write == write && error_rules[i].count > 0
            && (error_rules[i].id < 0 || error_rules[i].id == id)
            && low < error_rules[i].high && high > error_rules[i].low) begin
          error_rules[i].count--;
          hold = error_rules[i].hold;
          return error_rules[i].response;
        end
      return 2'b00;
    endfunction

    // W BEATS OF RECT AND COPY
    // The pixel groups of each chunk are packed here as the packer does it, so that every lane of
    // every beat is known except lane 3 of a beat that only closes a chunk, and lanes not yet placed.
    // The pixels still waiting for their beat are kept apart from the held ones, because a group that
    // runs past lane 3 leaves only the pixels it carries into the next beat held.
    typedef struct {
      bit [63:0] data;
      bit [3:0]  known;
      bit [3:0]  strobe;
    } lane_beat_t;

    lane_beat_t lane_beats[$];
    bit [15:0] held[3];
    bit [2:0]  held_known = 0;
    bit [15:0] placed[4];          // pixels of the beat being packed
    bit [3:0]  placed_strobe = 0;
    int        position = 0;
    bit        closing = 0;        // carried pixels still close their chunk
    int        closing_beats = 0;
    int        carried_groups[4];  // groups that ran past lane 3, by pixels carried

    function void lanes_begin();
      lane_beats.delete();
      held_known = 0;
      placed_strobe = 0;
      position = 0;
      closing = 0;
      foreach (carried_groups[c])
        carried_groups[c] = 0;
      lanes_follow = 1;
    endfunction

    // Strobed lanes carry their pixels, lanes 0 to 2 otherwise show the held ones.
    function lane_beat_t lanes_beat(bit [15:0] top, bit top_known);
      lane_beat_t beat;
      for (int lane = 0; lane < 3; lane++) begin
        beat.data[16*lane +: 16] = placed_strobe[lane] ? placed[lane] : held[lane];
        beat.known[lane] = placed_strobe[lane] || held_known[lane];
      end
      beat.data[63:48] = placed_strobe[3] ? placed[3] : top;
      beat.known[3] = placed_strobe[3] || top_known;
      beat.strobe = placed_strobe;
      return beat;
    endfunction

    function void lanes_close();
      if (!closing)
        return;
      lane_beats.push_back(lanes_beat(16'd0, 0));
      closing_beats++;
      placed_strobe = 0;
      position = 0;
      closing = 0;
    endfunction

    function void lanes_take(bit first, int start, bit last, bit [15:0] pixels[$]);
      int base;
      int reach;
      bit [15:0] carried[3];
      bit [3:0]  carried_strobe = 0;

      lanes_close();
      if (first)
        placed_strobe = 0;
      base = first ? start : position;
      reach = base + pixels.size();
      foreach (pixels[i])
        if (base + i < 4) begin
          placed[base + i] = pixels[i];
          placed_strobe[base + i] = 1;
        end
        else begin
          carried[base + i - 4] = pixels[i];
          carried_strobe[base + i - 4] = 1;
        end

      // beat that the group closes
      if (reach >= 4 || last)
        lane_beats.push_back(lanes_beat(pixels[0], 1));

      // held lanes
      if (reach < 4)
        foreach (pixels[i]) begin
          held[base + i] = pixels[i];
          held_known[base + i] = 1;
        end
      else if (reach > 4) begin
        for (int lane = 0; lane < reach - 4; lane++) begin
          held[lane] = carried[lane];
          held_known[lane] = 1;
        end
        carried_groups[reach - 4]++;
      end

      // next beat
      if (reach >= 4) begin
        for (int lane = 0; lane < 3; lane++)
          placed[lane] = carried[lane];
        placed_strobe = carried_strobe;
        position = reach - 4;
        closing = last && reach > 4;
      end
      else begin
        if (last)
          placed_strobe = 0;
        position = last ? 0 : reach;
      end
    endfunction

    function void allow_layer(int k, bit [31:0] base, int stride);
      bit [31:0] high = base + 1024 * (stride < 2048 ? 2048 : stride);
      if (layer_high[k] == 0 || base < layer_low[k])
        layer_low[k] = base;
      if (high > layer_high[k])
        layer_high[k] = high;
    endfunction

    function void open_window();
      window_first = -1;
      window_first_write = -1;
      window_last_write = -1;
      window_beats = 0;
    endfunction

    function int layer_beats();
      return beats_read[1] + beats_read[2] + beats_read[3] + beats_read[4];
    endfunction
  endclass

  memory_settings axi;

  // PANEL AS SEEN BY THE MONITOR
  class panel_state;
    bit enabled = 0;
    int frames = 0;
    int lines = 0;
    int line_in_frame = -1;
    realtime frame_started = -1;
    realtime last_line_start = -1;
    realtime idle_since = 0;       // outputs idle since, or -1 while lines run
    logic [2:0] levels = 0;        // PANEL_CTRL in effect at the pins
  endclass

  panel_state panel;

  // DISPLAY-LIST COMMANDS
  typedef logic [31:0] words_t[$];

  function automatic bit [31:0] point(int x, int y);
    return {y[15:0], x[15:0]};
  endfunction

  function automatic words_t command_nop();
    return '{{CMD_NOP, 24'd0}};
  endfunction

  function automatic words_t command_target(bit [31:0] base, int stride);
    return '{{CMD_TARGET, 8'd0, stride[15:0]}, base};
  endfunction

  function automatic words_t command_color(int alpha, bit [15:0] color);
    return '{{CMD_COLOR, alpha[7:0], color}};
  endfunction

  function automatic words_t command_rect(int x, int y, int width, int height);
    return '{{CMD_RECT, 24'd0}, point(x, y), point(width, height)};
  endfunction

  function automatic words_t command_line(int x0, int y0, int x1, int y1);
    return '{{CMD_LINE, 24'd0}, point(x0, y0), point(x1, y1)};
  endfunction

  function automatic words_t command_poly(int xs[$], int ys[$], int count = -1);
    words_t words;
    if (count < 0)
      count = xs.size();
    words.push_back({CMD_POLY, 20'd0, count[3:0]});
    for (int i = 0; i < count; i++)
      words.push_back(point(xs[i], ys[i]));
    return words;
  endfunction

  function automatic words_t command_rle(int x, int y, int width, int height, bit [31:0] source);
    return '{{CMD_RLE, 24'd0}, point(x, y), point(width, height), source};
  endfunction

  function automatic words_t command_copy(bit [31:0] source, int source_stride, int sx, int sy,
                                          int dx, int dy, int width, int height);
    return '{{CMD_COPY, 8'd0, source_stride[15:0]}, source, point(sx, sy), point(dx, dy),
             point(width, height)};
  endfunction

  function automatic words_t command_blend(int alpha, bit [31:0] source, int source_stride,
                                           int sx, int sy, int dx, int dy, int width, int height);
    return '{{CMD_BLEND, alpha[7:0], source_stride[15:0]}, source, point(sx, sy), point(dx, dy),
             point(width, height)};
  endfunction

  function automatic void append(ref words_t list, input words_t words);
    foreach (words[i])
      list.push_back(words[i]);
  endfunction

  // PANEL TIMINGS
  // Lines of 700 clocks leave time to fetch and compose a full 1,024-pixel line, since the
  // specification does not say that a shorter active part needs less.
  localparam timing_settings_t TIMING_SMALL = '{
    panel: 3'd0, h_sync: 11'd4, h_back: 11'd8, h_active: 11'd256, h_front: 11'd432,
    v_sync: 10'd1, v_back: 10'd2, v_active: 10'd4, v_front: 10'd1
  };

  localparam timing_settings_t TIMING_OTHER = '{
    panel: 3'd5, h_sync: 11'd6, h_back: 11'd10, h_active: 11'd200, h_front: 11'd500,
    v_sync: 10'd2, v_back: 10'd1, v_active: 10'd3, v_front: 10'd2
  };

  function automatic int line_clocks(timing_settings_t t);
    return t.h_sync + t.h_back + t.h_active + t.h_front;
  endfunction

  function automatic int frame_lines(timing_settings_t t);
    return t.v_sync + t.v_back + t.v_active + t.v_front;
  endfunction

  function automatic string timing_text(timing_settings_t t);
    return $sformatf("H %0d/%0d/%0d/%0d V %0d/%0d/%0d/%0d levels %0d", t.h_sync, t.h_back, t.h_active,
                     t.h_front, t.v_sync, t.v_back, t.v_active, t.v_front, t.panel);
  endfunction

  function automatic layer_settings_t layer_off();
    layer_settings_t l;
    l = '0;
    return l;
  endfunction

endpackage
