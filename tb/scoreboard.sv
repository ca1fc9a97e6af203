package abelia_scoreboard;
  timeunit 1ns;
  timeprecision 1ps;

  import abelia_pkg::*;
  import abelia_model::*;
  import abelia_bench::*;

  // One panel line as the monitor saw it
  typedef struct {
    realtime start;
    int      hsync_clocks;
    int      de_start;             // -1 when lcd_de stayed low
    int      de_clocks;
    int      de_pulses;
    int      length;               // 0 when the line ended in idle or reset
    bit      vsync_low;
    bit      vsync_steady;
    bit      data_clean;           // lcd_data zero wherever lcd_de is low
  } line_shape_t;

  typedef bit [23:0] pixels_t[$];

  typedef struct {
    realtime start;
    string   layers;               // name of the commit whose layer settings matched
    int      choices;              // layer settings still possible at the frame end
    int      lines;                // active lines compared
    int      black;                // black lines let through after a core reset
    bit      failed;
    logic [2:0] levels;            // PANEL_CTRL in effect at the pins
  } frame_record_t;

  class layer_choice;
    realtime at;
    bit immediate;                 // takes effect at once, not at a frame start
    bit maybe;                     // a reset raced it, so it may never have landed
    layer_settings_t layers[4];
    string name;
  endclass

  class timing_choice;
    realtime at;
    bit immediate;
    bit maybe;
    timing_settings_t timing;
    string name;
  endclass

  class scoreboard;
    realtime margin = 1500;        // crossing time allowed around a frame start or line-0 request

    layer_choice layer_history[$];
    timing_choice timing_history[$];
    realtime standby_cleared_at = -1;
    realtime last_pix_reset = -1;
    realtime black_from = -1;      // lines from here on may be black, in frames that started
    realtime black_frame_limit = -1;   // before this time
    realtime cut_from = -1;
    realtime cut_to = -1;
    bit synced = 0;

    // FRAME IN PROGRESS
    bit in_frame = 0;
    realtime frame_start;
    bit frame_first;
    int line_index;
    timing_choice frame_timings[$];
    layer_choice frame_layers[$];
    bit layers_chosen;
    int frame_active_lines;
    int frame_black_lines;
    int layer_error_line[4];
    int events_seen = 0;
    bit frame_failed;
    logic [2:0] frame_levels;
    logic [2:0] levels_before;     // in effect at the pins up to the frame start
    int pin_edges[3];              // hsync, vsync, de toggles since the frame start

    // COUNTS
    int frames_checked = 0;
    int lines_checked = 0;
    int active_lines = 0;
    int black_lines = 0;
    int pixels_compared = 0;
    int line_failures = 0;
    frame_record_t shown[$];

    function new();
      layer_choice l = new();
      timing_choice t = new();
      l.at = -1e9;
      l.immediate = 1;
      l.name = "reset";
      foreach (l.layers[k])
        l.layers[k] = layer_off();
      layer_history.push_back(l);
      t.at = -1e9;
      t.immediate = 1;
      t.timing = TIMING_DEFAULT;
      t.name = "reset";
      timing_history.push_back(t);
    endfunction

    // HOST EVENTS
    function void commit(layer_settings_t layers[4], timing_settings_t timing, realtime at,
                         string name, bit maybe = 0);
      layer_choice l = new();
      timing_choice t = new();
      l.at = at;
      l.layers = layers;
      l.name = name;
      l.maybe = maybe;
      t.at = at;
      t.timing = timing;
      t.name = name;
      t.maybe = maybe;
      layer_history.push_back(l);
      timing_history.push_back(t);
    endfunction

    function void core_reset(realtime at, realtime length);
      layer_choice l = new();
      l.at = at;
      l.immediate = 1;
      l.name = "core reset";
      foreach (l.layers[k])
        l.layers[k] = layer_off();
      layer_history.push_back(l);
      black_from = at;
      black_frame_limit = at + length + margin;
    endfunction

    function void pix_reset(realtime at, realtime length);
      timing_choice t = new();
      t.at = at;
      t.immediate = 1;
      t.timing = TIMING_DEFAULT;
      t.name = "pix reset";
      timing_history.push_back(t);
      last_pix_reset = at;
      cut_from = at - 1;
      cut_to = at + length;
    endfunction

    function void standby_cleared(realtime at);
      standby_cleared_at = at;
    endfunction

    // A commit that a reset raced may have landed or not.
    function void commits_uncertain(realtime from, realtime to);
      foreach (layer_history[i])
        if (!layer_history[i].immediate && layer_history[i].at >= from && layer_history[i].at <= to)
          layer_history[i].maybe = 1;
      foreach (timing_history[i])
        if (!timing_history[i].immediate && timing_history[i].at >= from && timing_history[i].at <= to)
          timing_history[i].maybe = 1;
    endfunction

    // FRAMES
    // Timing settings, with their panel levels, that a frame starting at the given time may use
    function void timing_candidates(realtime at, bit first_after_idle, output timing_choice list[$]);
      realtime limit;
      timing_choice definite_timing;

      // Timing committed before the standby clear is in force for the first frame.
      limit = at - margin;
      if (first_after_idle && standby_cleared_at > last_pix_reset && standby_cleared_at > limit)
        limit = standby_cleared_at;
      foreach (timing_history[i]) begin
        timing_choice t = timing_history[i];
        if (!t.maybe && (t.immediate ? t.at <= at : t.at <= limit))
          definite_timing = t;
      end
      list.delete();
      list.push_back(definite_timing);
      foreach (timing_history[i]) begin
        timing_choice t = timing_history[i];
        if (!t.immediate && t.at <= at + margin && t.at > definite_timing.at && (t.maybe || t.at > limit))
          list.push_back(t);
      end
    endfunction

    function bit levels_possible(realtime at, bit first_after_idle, logic [2:0] levels);
      timing_choice list[$];
      timing_candidates(at, first_after_idle, list);
      foreach (list[i])
        if (list[i].timing.panel == levels)
          return 1;
      return 0;
    endfunction

    // Sync length of the settings with these levels, or -1 when none or several differ
    function int sync_clocks(realtime at, bit first_after_idle, logic [2:0] levels);
      timing_choice list[$];
      int clocks = -1;
      timing_candidates(at, first_after_idle, list);
      foreach (list[i])
        if (list[i].timing.panel == levels) begin
          if (clocks >= 0 && clocks != list[i].timing.h_sync)
            return -1;
          clocks = list[i].timing.h_sync;
        end
      return clocks;
    endfunction

    // The frame in progress may end after this many lines, or may go on.
    function bit frame_may_end(int lines, int clocks);
      foreach (frame_timings[i])
        if (frame_lines(frame_timings[i].timing) == lines && line_clocks(frame_timings[i].timing) == clocks)
          return 1;
      return 0;
    endfunction

    function bit frame_may_go_on(int lines);
      foreach (frame_timings[i])
        if (frame_lines(frame_timings[i].timing) > lines)
          return 1;
      return 0;
    endfunction

    function void frame_begin(realtime at, bit first_after_idle, logic [2:0] levels, logic [2:0] prior);
      timing_choice kept[$];

      if (in_frame)
        frame_end(0, at);
      if (!synced)
        synced = 1;
      in_frame = 1;
      frame_start = at;
      frame_first = first_after_idle;
      line_index = 0;
      frame_failed = 0;
      frame_levels = levels;
      levels_before = prior;
      foreach (pin_edges[i])
        pin_edges[i] = 0;
      foreach (layer_error_line[k])
        layer_error_line[k] = 1 << 20;
      frame_layers.delete();
      timing_candidates(at, first_after_idle, frame_timings);

      // the levels seen at the frame start pick among the settings
      foreach (frame_timings[i])
        if (frame_timings[i].timing.panel == levels)
          kept.push_back(frame_timings[i]);
      if (kept.size() > 0)
        frame_timings = kept;
      else begin
        fail($sformatf("frame from %0.1f ns started with panel levels %0d, expected %0d (%s)", at, levels,
                       frame_timings[0].timing.panel, frame_timings[0].name));
        frame_failed = 1;
      end

      layers_chosen = 0;
      frame_active_lines = 0;
      frame_black_lines = 0;
      frames_checked++;
    endfunction

    // Core loads the layer set when pix requests line 0, at the end of the hsync of the last
    // back-porch line. A commit that lands before that request belongs to this frame, so the
    // choice waits for the first active line, when every such commit is known.
    function realtime line_zero_request(timing_settings_t t);
      int clocks = (int'(t.v_sync) + int'(t.v_back) - 1) * line_clocks(t) + int'(t.h_sync);
      return frame_start + clocks * PIX_PERIOD;
    endfunction

    function void choose_layers();
      realtime earliest = line_zero_request(frame_timings[0].timing);
      realtime latest = earliest;
      layer_choice definite_layers;

      foreach (frame_timings[i]) begin
        realtime request = line_zero_request(frame_timings[i].timing);
        if (request < earliest)
          earliest = request;
        if (request > latest)
          latest = request;
      end

      frame_layers.delete();
      foreach (layer_history[i]) begin
        layer_choice l = layer_history[i];
        if (!l.maybe && (l.immediate ? l.at <= frame_start : l.at < earliest - margin))
          definite_layers = l;
      end
      frame_layers.push_back(definite_layers);
      foreach (layer_history[i]) begin
        layer_choice l = layer_history[i];
        if (!l.immediate && l.at <= latest + margin && l.at > definite_layers.at
            && (l.maybe || l.at >= earliest - margin))
          frame_layers.push_back(l);
      end
      layers_chosen = 1;
    endfunction

    // Layer settings that a frame showed, or "" when none was told apart from the others
    function string layers_shown(realtime start);
      foreach (shown[i])
        if (shown[i].start == start)
          return shown[i].choices == 1 && shown[i].lines > 0 ? shown[i].layers : "";
      return "";
    endfunction

    // The frame ends at the next frame start, when the outputs go idle, or when pix reset cuts it.
    function void frame_end(bit idle, realtime at);
      bit complete = 0;
      timing_settings_t done;
      if (!in_frame)
        return;
      in_frame = 0;
      if (layers_chosen) begin
        frame_record_t record;
        record.start = frame_start;
        record.layers = frame_layers[0].name;
        record.choices = frame_layers.size();
        record.lines = frame_active_lines;
        record.black = frame_black_lines;
        record.failed = frame_failed;
        record.levels = frame_levels;
        shown.push_back(record);
      end
      foreach (frame_timings[i])
        if (line_index == frame_lines(frame_timings[i].timing)) begin
          complete = 1;
          done = frame_timings[i].timing;
        end
      if (!complete && !(at >= cut_from && at <= cut_to + 3 * margin) && !frame_failed)
        fail($sformatf("frame from %0.1f ns ended after %0d lines, expected %0d (%s)",
                       frame_start, line_index, frame_lines(frame_timings[0].timing),
                       timing_text(frame_timings[0].timing)));

      // Every pulse has both edges at the pins, except a first pulse whose active level is the idle
      // level before the frame, and lcd_de changes once at the frame start when its idle level does.
      if (complete && !(at >= cut_from && at <= cut_to + 3 * margin)) begin
        int expected[3];
        expected[0] = 2 * frame_lines(done) - int'(frame_levels[0] != levels_before[0]);
        expected[1] = 2 - int'(frame_levels[1] != levels_before[1]);
        expected[2] = 2 * int'(done.v_active) + int'(frame_levels[2] != levels_before[2]);
        checks++;
        if (pin_edges != expected)
          fail($sformatf("frame from %0.1f ns with levels %0d after %0d: hsync, vsync, de changed %0d, %0d, %0d times, expected %0d, %0d, %0d",
                         frame_start, frame_levels, levels_before, pin_edges[0], pin_edges[1], pin_edges[2],
                         expected[0], expected[1], expected[2]));
      end
    endfunction

    function bit shape_fits(timing_settings_t t, int index, line_shape_t s);
      int first_active = t.v_sync + t.v_back;
      bit active = index >= first_active && index < first_active + t.v_active;
      if (index >= frame_lines(t))
        return 0;
      if (s.hsync_clocks != t.h_sync)
        return 0;
      if (s.vsync_low != (index < t.v_sync) || !s.vsync_steady)
        return 0;
      if (s.length != 0 && s.length != line_clocks(t))
        return 0;
      if (active)
        return s.de_pulses == 1 && s.de_start == t.h_sync + t.h_back && s.de_clocks == t.h_active;
      return s.de_pulses == 0;
    endfunction

    // LINES
    function void line_done(line_shape_t s, pixels_t pixels);
      timing_choice kept[$];
      timing_settings_t t;
      int active_index;

      if (!in_frame) begin
        if (synced)
          fail($sformatf("line at %0.1f ns outside a frame (vsync never fell)", s.start));
        return;
      end
      lines_checked++;
      if (!s.data_clean)
        fail($sformatf("lcd_data not zero outside lcd_de in line %0d of frame from %0.1f ns",
                       line_index, frame_start));

      foreach (frame_timings[i])
        if (shape_fits(frame_timings[i].timing, line_index, s))
          kept.push_back(frame_timings[i]);
      if (kept.size() == 0) begin
        if (!frame_failed)
          fail($sformatf("line %0d of frame from %0.1f ns: hsync %0d, de at %0d for %0d in %0d pulses, length %0d, vsync low %0d; expected %s (%s)",
                         line_index, frame_start, s.hsync_clocks, s.de_start, s.de_clocks,
                         s.de_pulses, s.length, s.vsync_low, timing_text(frame_timings[0].timing),
                         frame_timings[0].name));
        frame_failed = 1;
        line_index++;
        return;
      end
      frame_timings = kept;

      t = frame_timings[0].timing;
      active_index = line_index - t.v_sync - t.v_back;
      if (active_index >= 0 && active_index < t.v_active) begin
        active_lines++;
        check_line(active_index, pixels, s.start);
      end
      line_index++;
    endfunction

    function void note_errors();
      while (events_seen < axi_error_events.size()) begin
        axi_error_event_t e = axi_error_events[events_seen];
        events_seen++;
        if (!e.write && e.id >= ID_LAYER0 && e.id < ID_LAYER0 + 4 && in_frame && e.at >= frame_start) begin
          int k = e.id - ID_LAYER0;
          layer_settings_t l = frame_layers[0].layers[k];
          int line = l.stride == 0 ? 0 : int'((e.address - l.base) / l.stride);
          if (line < layer_error_line[k])
            layer_error_line[k] = line;
        end
      end
    endfunction

    function bit [23:0] expected_pixel(layer_settings_t layers[4], int line, int x, int drop);
      layer_settings_t shown[4];
      shown = layers;
      for (int k = 0; k < 4; k++)
        if (line > layer_error_line[k] || k == drop)
          shown[k].enable = 0;
      return model.compose_pixel(shown, line, x);
    endfunction

    function void check_line(int line, pixels_t pixels, realtime start);
      layer_choice kept[$];
      bit black = 1;
      int first_bad = -1;
      bit [23:0] first_expected;

      if (!layers_chosen)
        choose_layers();
      frame_active_lines++;
      note_errors();
      foreach (pixels[x])
        if (pixels[x] != 0)
          black = 0;

      foreach (frame_layers[i]) begin
        bit match = 1;
        for (int x = 0; x < pixels.size() && match; x++) begin
          bit [23:0] expected = expected_pixel(frame_layers[i].layers, line, x, -1);
          pixels_compared++;
          if (pixels[x] != expected) begin
            bit either = 0;
            for (int k = 0; k < 4; k++)
              if (line == layer_error_line[k] && pixels[x] == expected_pixel(frame_layers[i].layers, line, x, k))
                either = 1;
            if (!either) begin
              match = 0;
              if (i == 0) begin
                first_bad = x;
                first_expected = expected;
              end
            end
          end
        end
        if (match)
          kept.push_back(frame_layers[i]);
      end

      if (kept.size() > 0) begin
        frame_layers = kept;
        if (black)
          black_lines++;
        return;
      end
      if (black && black_from >= 0 && start >= black_from && frame_start < black_frame_limit) begin
        black_lines++;
        frame_black_lines++;
        return;
      end
      line_failures++;
      if (!frame_failed) begin
        string others = "";
        for (int i = 1; i < frame_layers.size(); i++)
          others = {others, $sformatf(" or '%s'", frame_layers[i].name)};
        if (black)
          others = {others, " (line is black)"};
        fail({$sformatf("panel line %0d of frame from %0.1f ns: pixel %0d is %06h, expected %06h with layer settings '%s'",
                        line, frame_start, first_bad, pixels[first_bad], first_expected, frame_layers[0].name),
              others});
      end
      frame_failed = 1;
    endfunction

    // SDRAM AGAINST THE MODEL
    function int check_surface(string what, bit [31:0] base, int stride, int width, int height);
      int wrong = 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          bit [31:0] address = base + y * stride + 2 * x;
          bit [15:0] got = pixel_of(sdram_read(address & ~32'd3), address);
          bit [15:0] expected = pixel_of(model.read_word(address & ~32'd3), address);
          checks++;
          if (got != expected) begin
            wrong++;
            if (wrong <= 4)
              fail($sformatf("%s: pixel (%0d, %0d) at 0x%08h is %04h, expected %04h",
                             what, x, y, address, got, expected));
          end
        end
      if (wrong > 4)
        fail($sformatf("%s: %0d pixels differ from the model", what, wrong));
      return wrong;
    endfunction

  endclass

  scoreboard board;

endpackage
