    // COMMAND MIXES
    function words_t random_polygon(int cx, int cy, int radius, int count);
      int xs[$];
      int ys[$];
      real angles[$];
      for (int i = 0; i < count; i++)
        angles.push_back($urandom_range(0, 62831) / 10000.0);
      angles.sort();
      foreach (angles[i]) begin
        xs.push_back(cx + int'(radius * $cos(angles[i])));
        ys.push_back(cy + int'(radius * $sin(angles[i])));
      end
      return command_poly(xs, ys);
    endfunction

    // Every command of the display list, on a surface of the given size
    function words_t every_command(bit [31:0] base, int stride, int width, int height,
                                             bit [31:0] rle_source);
      words_t w;
      int xs[$];
      int ys[$];
      append(w, command_target(base, stride));
      append(w, command_color(255, 16'($urandom)));
      append(w, command_rect(3, 2, width / 3, height / 4));
      append(w, command_color(200, 16'($urandom)));
      append(w, command_line(5, 5, width - 9, height / 2));
      append(w, command_line(width - 20, 4, 30, height - 6));
      append(w, command_line(10, height - 4, 14, 3));
      append(w, command_line(40, 20, 40, 60));
      append(w, command_line(60, 30, 160, 30));
      append(w, command_line(77, 41, 77, 41));
      append(w, command_color(90, 16'($urandom)));
      append(w, random_polygon(width / 2, height / 2, height / 3, 6));
      append(w, random_polygon(width / 4, height / 2, height / 4, 3));
      append(w, command_color(255, 16'($urandom)));
      append(w, random_polygon(3 * width / 4, height / 3, height / 5, 8));
      xs = '{10, 20, 30};
      ys = '{10, 20, 15};
      append(w, command_poly(xs, ys, 2));
      xs = '{10, 20, 30, 40, 50, 60, 70, 80, 90};
      ys = '{10, 12, 14, 16, 18, 20, 22, 24, 26};
      append(w, command_poly(xs, ys, 9));
      append(w, command_nop());
      append(w, '{{8'h3C, 24'h123456}});
      append(w, command_rle(width / 2, 4, width / 3, height / 5, rle_source));
      append(w, command_copy(SOURCE_AREA, STRIDE, 17, 3, width / 8, height / 2, width / 5, height / 6));
      append(w, command_blend(170, ALPHA_AREA, STRIDE, 9, 1, width / 2, height / 2 + 2, width / 6, height / 7));
      append(w, command_color(0, 16'($urandom)));
      append(w, command_line(8, 9, width - 12, height - 10));
      return w;
    endfunction

    // The drawing window of the AXI model, from its first drawing request to its last write beat
    function real window_rate(int pixels);
      int cycles = axi.window_last_write - axi.window_first + 1;
      if (axi.window_first < 0 || axi.window_last_write < axi.window_first)
        return 0.0;
      return real'(pixels) / real'(cycles);
    endfunction

    // WORKLOAD
    // Full panel timing with four layers while every command draws; the big fill, copy and blend
    // are measured on their own while active lines are shown.
    task run_workload();
      timing_settings_t t = TIMING_DEFAULT;
      int first_active = t.v_sync + t.v_back;
      int shown_lines = 24;
      int fetch_lines = 0;
      real fetch_total = 0;
      int fetch_worst = 0;
      real fill_rate;
      real copy_rate;
      real blend_rate;
      bit [31:0] flags;
      words_t w;
      realtime start_at;

      axi.configure(100, 8, 16, 0, 0);
      for (int k = 0; k < 4; k++) begin
        fill_layer_lines(k, shown_lines + 8);
        axi.fetch_base[k] = layer_area(k);
        axi.fetch_stride[k] = STRIDE;
      end
      memory_fill_random(TARGET_AREA, 200 * STRIDE);
      memory_fill_random(SECOND_TARGET, 128 * 1024);
      memory_fill_random(SOURCE_AREA, 64 * STRIDE);
      memory_fill_random(ALPHA_AREA, 64 * STRIDE);

      set_layer(0, 1, FORMAT_YUV422, 255, layer_area(0));
      set_layer(1, 1, FORMAT_RGB565, 96, layer_area(1));
      set_layer(2, 1, FORMAT_ARGB4444, 255, layer_area(2));
      set_layer(3, 1, FORMAT_ARGB4444, 160, layer_area(3));
      list_setup(LIST_AREA, LIST_BYTES);
      commit("workload layers");
      wait_idle(20000, "layer commit");
      set_standby(0);

      // drawing starts with the first active line
      wait_line(first_active, 1.0e6);
      start_at = $realtime;
      $display("FIGURE workload_start_ns %0.1f", start_at);

      axi.open_window();
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_color(255, 16'hA51C));
      append(w, command_rect(0, 0, 512, 64));
      draw(w, "fill");
      fill_rate = window_rate(512 * 64) / LANES;

      axi.open_window();
      draw(command_copy(SOURCE_AREA, STRIDE, 0, 0, 512, 0, 256, 64), "copy");
      copy_rate = window_rate(256 * 64) / LANES;

      axi.open_window();
      draw(command_blend(200, ALPHA_AREA, STRIDE, 0, 0, 768, 0, 256, 64), "blend");
      blend_rate = window_rate(256 * 64) / LANES;

      w = every_command(TARGET_AREA + 64 * STRIDE, STRIDE, 1024, 136, RLE_AREA);
      void'(rle_stream(RLE_AREA, 1024 * 136 / 15));
      append(w, every_command(SECOND_TARGET, 1024, 512, 128, RLE_AREA + 32'h1_0000));
      void'(rle_stream(RLE_AREA + 32'h1_0000, 512 * 128 / 15));
      draw(w, "every command");

      void'(board.check_surface("workload target", TARGET_AREA, STRIDE, 1024, 200));
      void'(board.check_surface("workload second target", SECOND_TARGET, 1024, 512, 128));

      while (panel.frames == 1 && panel.line_in_frame < first_active + shown_lines)
        @(posedge pins.pix_clk);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      read_register(REG_FLAGS, flags);
      expect_equal("FLAGS underflow bit after the workload", flags[FLAG_UNDERFLOW], 0);
      expect_equal("FLAGS error bits after the workload", flags & 32'h7, 0);
      expect_true($sformatf("panel showed %0d active lines, %0d expected", board.active_lines, shown_lines),
                  board.active_lines >= shown_lines);
      expect_true("no black panel line in the workload", board.black_lines == 0);

      foreach (axi.fetch_first[line])
        if (axi.fetch_last.exists(line) && line >= 1 && line < shown_lines) begin
          int span = axi.fetch_last[line] - axi.fetch_first[line] + 1;
          fetch_lines++;
          fetch_total += span;
          if (span > fetch_worst)
            fetch_worst = span;
        end

      $display("FIGURE fill_rate_per_lane %0.3f", fill_rate);
      $display("FIGURE copy_rate_per_lane %0.3f", copy_rate);
      $display("FIGURE blend_rate_per_lane %0.3f", blend_rate);
      if (fetch_lines > 0) begin
        $display("FIGURE fetch_cycles_per_line %0.1f", fetch_total / fetch_lines);
        $display("FIGURE fetch_cycles_per_line_max %0d", fetch_worst);
      end
      else
        fail("no layer line fetch was measured");
      expect_true($sformatf("fill rate %0.3f pixels per lane per cycle is below 0.9", fill_rate),
                  fill_rate >= 0.9);
    endtask

    // From the first to the last W beat of the window
    function real write_rate(int pixels);
      int cycles = axi.window_last_write - axi.window_first_write + 1;
      if (axi.window_first_write < 0 || axi.window_last_write < axi.window_first_write)
        return 0.0;
      return real'(pixels) / real'(cycles);
    endfunction

    // PLAIN COPY RATE
    // A 1024 x 96 COPY between aligned 2,048-byte rows with the panel in standby, so the read channel
    // carries only the command fetch and the copy's own reads. Reads answer in 8 to 16 cycles and
    // writes in 1 to 8, with every ready high. The rate is taken from the first to the last W beat and
    // is held to the fill rate's bound.
    task run_copy_rate();
      bit [31:0] source = 32'h0400_0000;
      int width = 1024;
      int height = 96;
      int pixels = width * height;
      int layer_beats_before;
      real rate;
      bit busy;
      bit vblank;
      bit standby;
      int line;
      bit [31:0] flags;
      words_t w;

      axi.configure(100, 8, 16, 0, 0);
      axi.write_latency_min = 1;
      axi.write_latency_max = 8;
      memory_fill_random(source, height * STRIDE);
      memory_fill_random(TARGET_AREA, height * STRIDE);
      list_setup(LIST_AREA, 4096);
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS standby bit before the copy", standby, 1);

      layer_beats_before = axi.layer_beats();
      axi.open_window();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_copy(source, STRIDE, 0, 0, 0, 0, width, height));
      draw(w, "plain copy");
      rate = write_rate(pixels);
      $display("plain copy: %0d W beats in cycles %0d to %0d, %0.3f pixels a core cycle with %0d lanes",
               axi.window_beats, axi.window_first_write, axi.window_last_write, rate, LANES);
      $display("FIGURE copy_rate_plain_per_lane %0.3f", rate / LANES);

      expect_equal("layer beats read during the copy", axi.layer_beats() - layer_beats_before, 0);
      expect_equal("W beats of the copy", axi.window_beats, pixels / 4);
      void'(board.check_surface("plain copy", TARGET_AREA, STRIDE, width, height));
      read_register(REG_FLAGS, flags);
      expect_equal("FLAGS error bits after the copy", flags & 32'h7, 0);
      expect_true($sformatf("plain copy rate %0.3f pixels per lane per cycle is below 0.9", rate / LANES),
                  rate / LANES >= 0.9);
    endtask

    // IDLE
    // Panel in standby and no commands: the window must show no AXI request and idle outputs.
    task run_idle();
      int requests;
      realtime start_at;
      bit busy;
      bit vblank;
      bit standby;
      int line;

      read_status(busy, vblank, standby, line);
      wait_core(200);
      start_at = $realtime;
      requests = axi.requests_seen;
      $display("FIGURE idle_start_ns %0.1f", start_at);
      #(20000);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      expect_equal("AXI requests while idle", axi.requests_seen - requests, 0);
      expect_true("panel outputs idle through the idle window", panel.idle_since >= 0
                  && panel.idle_since <= start_at && panel.lines == 0);
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS.busy while idle", busy, 0);
      expect_equal("STATUS standby bit while idle", standby, 1);
    endtask

    // The line counter and vertical blank bit cross from pix, so they may trail the panel by a line.
    task check_line_counter();
      bit busy;
      bit vblank;
      bit standby;
      int line;
      int seen;
      timing_settings_t t = shadow_timing();
      read_status(busy, vblank, standby, line);
      seen = panel.line_in_frame;
      expect_true($sformatf("STATUS line counter %0d against panel line %0d", line, seen),
                  line == seen || line + 1 == seen || (seen == 0 && line == frame_lines(t) - 1));
      if (line == seen)
        expect_equal($sformatf("STATUS vertical blank bit in line %0d", line), vblank,
                     line < t.v_sync + t.v_back || line >= t.v_sync + t.v_back + t.v_active);
    endtask

    // STANDBY
    task run_standby();
      words_t w;
      int xs[$];
      int ys[$];
      int frames_seen;
      realtime cleared_at;
      realtime frame_at;
      realtime frame_time = line_clocks(TIMING_SMALL) * frame_lines(TIMING_SMALL) * PIX_PERIOD;
      int request_line = TIMING_SMALL.v_sync + TIMING_SMALL.v_back - 1;
      bit [31:0] layer_two_on = {16'd0, 8'd140, 5'd0, FORMAT_ARGB4444, 1'b1};
      bit [31:0] layer_two_off = {16'd0, 8'd140, 5'd0, FORMAT_ARGB4444, 1'b0};
      bit busy;
      bit vblank;
      bit standby;
      int line;

      axi.configure(90, 4, 12, 5, 1);
      // layer 1 lines cross 4 KiB boundaries at a different offset each line
      for (int k = 0; k < 3; k++)
        fill_layer_lines(k, 8);
      memory_fill_random(layer_area(1) + 32'hFC0, 8 * 2112);
      set_layer(0, 1, FORMAT_RGB565, 255, layer_area(0));
      set_layer(1, 1, FORMAT_ARGB4444, 200, layer_area(1) + 32'hFC0, 2112);
      set_layer(2, 0, FORMAT_ARGB4444, 140, layer_area(2));
      set_timing(TIMING_SMALL);

      // timing committed in standby, standby cleared in the next ring frame
      commit("small timing");
      set_standby(0);
      cleared_at = last_write_at;
      wait_frames(1);
      expect_true($sformatf("first frame %0.0f ns after standby was cleared", panel.frame_started - cleared_at),
                  panel.frame_started - cleared_at < 2000);
      wait_frames(1);

      // layer enabled in mid-frame: this frame stays as it was, the next one has it whole
      write_register(REG_LAYER_CTRL + 8, layer_two_on);
      wait_line(3);
      #($urandom_range(1000, 9000));
      commit("layer 2 on in mid-frame");
      frame_at = panel.frame_started;
      wait_frames(2);
      expect_frame_layers(frame_at, "small timing", "commit in mid-frame");
      expect_frame_layers(frame_at + frame_time, "layer 2 on in mid-frame", "frame after a commit in mid-frame");

      // commits in the vertical sync and back porch, before the line-0 request, apply to the coming frame
      write_register(REG_LAYER_CTRL + 8, layer_two_off);
      wait_frames(1);
      commit("layer 2 off in the vertical sync");
      frame_at = panel.frame_started;
      expect_true($sformatf("commit in the vertical sync landed %0.0f ns before the line-0 request",
                            board.line_zero_request(TIMING_SMALL) - last_commit_at),
                  last_commit_at < board.line_zero_request(TIMING_SMALL) - board.margin);
      wait_frames(1);
      expect_frame_layers(frame_at, "layer 2 off in the vertical sync", "commit in the vertical sync");

      write_register(REG_LAYER_CTRL + 8, layer_two_on);
      wait_line(request_line - 1);
      #($urandom_range(0, 8000));
      commit("layer 2 on in the back porch");
      frame_at = panel.frame_started;
      expect_true($sformatf("commit in the back porch landed %0.0f ns before the line-0 request",
                            board.line_zero_request(TIMING_SMALL) - last_commit_at),
                  last_commit_at < board.line_zero_request(TIMING_SMALL) - board.margin);
      wait_frames(1);
      expect_frame_layers(frame_at, "layer 2 on in the back porch", "commit in the back porch");

      // a commit after the line-0 request and before the first active line waits for the next frame
      write_register(REG_LAYER_CTRL + 8, layer_two_off);
      wait_line(request_line);
      #(board.margin + $urandom_range(500, 8000));
      commit("layer 2 off after the line-0 request");
      frame_at = panel.frame_started;
      expect_true($sformatf("commit landed %0.0f ns after the line-0 request and before the first active line",
                            last_commit_at - board.line_zero_request(TIMING_SMALL)),
                  last_commit_at > board.line_zero_request(TIMING_SMALL) + board.margin
                  && panel.line_in_frame == request_line);
      wait_frames(2);
      expect_frame_layers(frame_at, "layer 2 on in the back porch", "commit after the line-0 request");
      expect_frame_layers(frame_at + frame_time, "layer 2 off after the line-0 request",
                          "frame after a commit after the line-0 request");

      write_register(REG_LAYER_CTRL + 8, layer_two_on);
      commit("layer 2 on again");
      wait_frames(2);

      // PANEL LEVELS
      // Every bit is set and cleared by commits in mid-frame. The frame under way keeps its levels, and
      // the next one has the new levels from its first pixel clock, with every pulse whole.
      begin
        logic [2:0] settings[8] = '{3'd1, 3'd3, 3'd7, 3'd6, 3'd4, 3'd5, 3'd2, 3'd5};
        logic [2:0] was = 3'd0;
        bit [1:0] shown_bits[3] = '{2'b00, 2'b00, 2'b00};
        realtime committed_in[8];
        foreach (settings[i]) begin
          write_register(MODEL_PANEL_CTRL, settings[i]);
          wait_line($urandom_range(0, 5));
          #($urandom_range(0, 12000) + $urandom_range(0, 999) / 1000.0);
          commit($sformatf("panel levels %0d in mid-frame", settings[i]));
          committed_in[i] = panel.frame_started;
          wait_frames(1);
        end
        wait_frames(1);
        foreach (settings[i]) begin
          expect_frame_levels(committed_in[i], was, $sformatf("frame in which PANEL_CTRL %0d was committed", settings[i]));
          expect_frame_levels(committed_in[i] + frame_time, settings[i],
                              $sformatf("frame after PANEL_CTRL %0d was committed", settings[i]));
          was = settings[i];
        end
        foreach (board.shown[f])
          if (board.shown[f].start > committed_in[0] - PIX_PERIOD && !board.shown[f].failed
              && board.shown[f].lines == TIMING_SMALL.v_active)
            for (int b = 0; b < 3; b++)
              shown_bits[b][board.shown[f].levels[b]] = 1'b1;
        for (int b = 0; b < 3; b++)
          expect_equal($sformatf("settings of PANEL_CTRL bit %0d shown in whole frames", b), shown_bits[b], 2'b11);
      end

      // standby entered mid-frame and left at random pixel-clock phases
      for (int i = 0; i < 5; i++) begin
        int fetched;
        #($urandom_range(2000, 60000) + $urandom_range(0, 999) / 1000.0);
        set_standby(1);
        wait_panel_idle(200000);
        wait_core(400);
        expect_idle_pins(i < 4 ? 3'd5 : 3'd6, $sformatf("outputs in standby %0d", i));
        read_status(busy, vblank, standby, line);
        expect_equal("STATUS standby bit in standby", standby, 1);
        fetched = axi.beats_read[1] + axi.beats_read[2] + axi.beats_read[3] + axi.beats_read[4];
        #($urandom_range(1000, 15000) + $urandom_range(0, 999) / 1000.0);
        expect_equal("layer beats fetched in standby",
                     axi.beats_read[1] + axi.beats_read[2] + axi.beats_read[3] + axi.beats_read[4],
                     fetched);
        if (i == 1) begin
          set_timing(TIMING_OTHER);
          commit("other timing in standby");
        end
        // Both syncs change level, so the first frame shows no leading edge on either.
        if (i == 3) begin
          set_timing(TIMING_SMALL);
          write_register(MODEL_PANEL_CTRL, 3'd6);
          commit("small timing and PANEL_CTRL 6 in standby");
          expect_idle_pins(3'd5, "outputs after a commit of PANEL_CTRL 6 in standby", 500);
        end
        frames_seen = panel.frames;
        set_standby(0);
        cleared_at = last_write_at;
        wait_frames(1);
        expect_true($sformatf("frame started %0.0f ns after standby was cleared", panel.frame_started - cleared_at),
                    panel.frame_started - cleared_at < 2000);
        frame_at = panel.frame_started;
        wait_frames(1);
        expect_frame_levels(frame_at, i < 3 ? 3'd5 : 3'd6, $sformatf("first frame after standby %0d", i));
        read_status(busy, vblank, standby, line);
        expect_equal("STATUS standby bit while running", standby, 0);
        check_line_counter();
      end

      // a list that ends in a polygon, with the panel in standby
      set_standby(1);
      wait_panel_idle(200000);
      wait_core(400);
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS standby bit before the polygon list", standby, 1);
      list_setup(LIST_AREA, 4096);
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_color(255, 16'h07E0));
      append(w, command_rect(4, 4, 40, 20));
      append(w, command_color(180, 16'hF81F));
      xs = '{60, 120, 110, 70, 50};
      ys = '{5, 12, 50, 60, 30};
      append(w, command_poly(xs, ys));
      draw(w, "list ending in a polygon", 200000);
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS.busy after the polygon list in standby", busy, 0);
      expect_equal("STATUS standby bit after the polygon list", standby, 1);
      void'(board.check_surface("polygon in standby", TARGET_AREA, STRIDE, 160, 64));
      expect_register(REG_LIST_HEAD, list_tail, '1, " (LIST_HEAD after the polygon list)");
    endtask

    // W LANES
    // Rows are cut into chunks at 64-byte blocks. A fill takes LANES pixels at a time from the start of
    // the chunk. A copy takes the pixels of one 32-bit source word with one or two lanes, and LANES
    // pixels at a time from the start of the chunk with three or four.
    function void plan_rect_lanes(bit [31:0] base, int stride, int x, int y, int width, int height,
                                  bit [15:0] color);
      for (int j = 0; j < height; j++)
        for (int i = 0; i < width; ) begin
          bit [31:0] address = base + (y + j) * stride + 2 * (x + i);
          int size = 32 - int'(address[5:1]);
          if (size > width - i)
            size = width - i;
          for (int k = 0; k < size; ) begin
            bit [15:0] pixels[$];
            while (pixels.size() < LANES && k + pixels.size() < size)
              pixels.push_back(color);
            axi.lanes_take(k == 0, address[2:1], k + pixels.size() == size, pixels);
            k += pixels.size();
          end
          i += size;
        end
    endfunction

    function void plan_copy_lanes(bit [31:0] base, int stride, bit [31:0] source, int source_stride, int sx,
                                  int sy, int dx, int dy, int width, int height);
      for (int j = 0; j < height; j++)
        for (int i = 0; i < width; ) begin
          bit [31:0] address = base + (dy + j) * stride + 2 * (dx + i);
          int size = 32 - int'(address[5:1]);
          if (size > width - i)
            size = width - i;
          for (int k = 0; k < size; ) begin
            bit [31:0] from = source + (sy + j) * source_stride + 2 * (sx + i + k);
            bit [15:0] pixels[$];
            pixels.push_back(pixel_of(sdram_read(from), from));
            if (LANES > 2)
              while (pixels.size() < LANES && k + pixels.size() < size) begin
                from += 2;
                pixels.push_back(pixel_of(sdram_read(from), from));
              end
            else if (!from[1] && k + 1 < size)
              pixels.push_back(pixel_of(sdram_read(from + 2), from + 2));
            axi.lanes_take(k == 0, address[2:1], k + pixels.size() == size, pixels);
            k += pixels.size();
          end
          i += size;
        end
    endfunction

    // RANDOM DRAWING
    // Random commands on surfaces whose rows cross 4 KiB boundaries, with a slow, reordering
    // memory; the list is small, so that the head wraps.
    task run_draw();
      bit [31:0] targets[2] = '{32'h0400_0F00, 32'h0440_0FC8};
      int strides[2] = '{1000, 1304};
      int widths[2] = '{480, 600};
      int heights[2] = '{96, 64};
      bit [31:0] rle_at = 32'h0500_0FF8;
      int lists = 10;
      int list_words = 60;
      void'($value$plusargs("lists=%d", lists));
      void'($value$plusargs("list_words=%d", list_words));

      if (seed % 2 == 1)
        axi.configure(60, 2, 30, 20, 1);
      else
        axi.configure(85, 1, 6, 5, 0);
      memory_fill_random(targets[0], heights[0] * strides[0]);
      memory_fill_random(targets[1], heights[1] * strides[1]);
      memory_fill_random(32'h0480_0FF8, 64 * 1016);
      memory_fill_random(32'h04C0_0FF0, 64 * 1032);
      list_setup(LIST_AREA, 1024);

      // spans of two 64-byte blocks read again while their write has no response
      begin
        words_t w;
        int saved_min = axi.write_latency_min;
        int saved_max = axi.write_latency_max;
        axi.write_latency_min = 40;
        axi.write_latency_max = 80;
        append(w, command_target(targets[0], strides[0]));
        append(w, command_color(150, 16'($urandom)));
        for (int y = 2; y < 10; y++) begin
          int row = int'((targets[0] + y * strides[0]) % 64);
          int x = ((104 - row) % 64) / 2 + 32 * (y % 3);
          int width = 16 + y;
          append(w, command_blend($urandom_range(60, 255), 32'h04C0_0FF0, 1032, y, y, x, y, width, 1));
          append(w, command_blend($urandom_range(60, 255), 32'h04C0_0FF0, 1032, 2 * y, y, x, y, width, 1));
          append(w, command_line(x, y, x + width - 1, y));
          append(w, command_copy(targets[0], strides[0], x, y, x + 200, y, width, 1));
          append(w, command_blend($urandom_range(60, 255), 32'h04C0_0FF0, 1032, 3 * y, y, x + 200, y, width, 1));
        end

        // empty boxes, and a polygon whose closing edge is horizontal
        append(w, command_color(255, 16'($urandom)));
        append(w, command_rect(5, 12, 0, 4));
        append(w, command_rect(5, 12, 7, 0));
        append(w, command_copy(32'h0480_0FF8, 1016, 3, 3, 40, 14, 0, 6));
        append(w, command_blend(200, 32'h04C0_0FF0, 1032, 3, 3, 40, 14, 9, 0));
        append(w, command_color(120, 16'($urandom)));
        begin
          int xs[$] = '{380, 470, 420};
          int ys[$] = '{20, 60, 20};
          append(w, command_poly(xs, ys));
        end
        draw(w, "directed spans, empty boxes and a polygon", 4.0e6);
        void'(board.check_surface("directed spans, empty boxes and a polygon", targets[0], strides[0], widths[0], 64));
        axi.write_latency_min = saved_min;
        axi.write_latency_max = saved_max;
      end

      for (int n = 0; n < lists; n++) begin
        words_t w;
        int s = $urandom_range(1);
        int width = widths[s];
        int height = heights[s];
        append(w, command_target(targets[s], strides[s]));
        while (w.size() < list_words) begin
          int x = $urandom_range(2, width - 3);
          int y = $urandom_range(2, height - 3);
          int x1 = $urandom_range(2, width - 3);
          int y1 = $urandom_range(2, height - 3);
          int cw = $urandom_range(1, 60);
          int ch = $urandom_range(1, 20);
          case ($urandom_range(11))
            0: append(w, command_color($urandom_range(3) == 0 ? 255 : $urandom_range(255), 16'($urandom)));
            1: append(w, command_rect(x, y, x + cw > width ? width - x : cw, y + ch > height ? height - y : ch));
            2, 3: append(w, command_line(x, y, x1, y1));
            4: append(w, command_line(x, y, x, y1));
            5: append(w, random_polygon(width / 2, height / 2, $urandom_range(3, height / 2 - 3),
                                        $urandom_range(3, 8)));
            6: begin
              int rw = x + cw > width ? width - x : cw;
              int rh = y + ch > height ? height - y : ch;
              void'(rle_stream(rle_at, rw * rh));
              append(w, command_rle(x, y, rw, rh, rle_at));
              rle_at += 32'h1000;
            end
            7: append(w, command_copy(32'h0480_0FF8, 1016, $urandom_range(0, 400), $urandom_range(0, 40),
                                      x, y, x + cw > width ? width - x : cw, y + ch > height ? height - y : ch));
            8: append(w, command_blend($urandom_range(255), 32'h04C0_0FF0, 1032, $urandom_range(0, 400),
                                       $urandom_range(0, 40), x, y, x + cw > width ? width - x : cw,
                                       y + ch > height ? height - y : ch));
            9: append(w, command_nop());
            10: append(w, '{{8'($urandom_range(9, 255)), 24'($urandom)}});
            11: append(w, command_copy(targets[s], strides[s], $urandom_range(2, width / 2 - 10),
                                       $urandom_range(2, height / 2 - 6), $urandom_range(width / 2, width - 10),
                                       $urandom_range(height / 2, height - 6), 8, 4));
          endcase
        end

        // one command straddles the tail until the host writes the rest of it
        if (n == 3) begin
          words_t copy_words = command_copy(32'h0480_0FF8, 1016, 5, 5, 20, 20, 30, 10);
          words_t head_words;
          if ((list_tail / 4 + w.size()) % 2 != 0)
            append(w, command_nop());
          head_words = w;
          append(head_words, copy_words[0:1]);
          list_put(head_words, 0);
          list_start("straddling head");
          wait_core(3000);
          list_put(copy_words[2:4], 0);
          append(w, copy_words);
          model.run_list(w);
          list_start("straddling rest");
          wait_idle(2.0e6, "straddling command");
        end
        else
          draw(w, $sformatf("random list %0d", n), 4.0e6);
        void'(board.check_surface($sformatf("random list %0d, surface %0d", n, s), targets[s], strides[s],
                                  width, height));
      end
      expect_register(REG_LIST_HEAD, list_tail, '1, " (LIST_HEAD after the random lists)");

      // Fills and copies alone, with every lane of every W beat predicted. Copies of odd widths
      // end rows on every lane, so closing beats with a carried pixel come up.
      axi.lanes_begin();
      for (int n = 0; n < 2; n++) begin
        words_t w;
        int s = n % 2;
        bit [15:0] color = 16'($urandom);
        append(w, command_target(targets[s], strides[s]));
        append(w, command_color(255, color));

        // two-pixel copies from one source word that start on lane 3 inside a block, so that each
        // closes on a carried pixel
        for (int k = 0; k < 4; k++) begin
          int x = 20 + 40 * k;
          bit [31:0] address = targets[s] + (2 + k) * strides[s] + 2 * x;
          while (address[2:1] != 2'd3 || address[5:1] == 5'd31) begin
            x++;
            address += 2;
          end
          append(w, command_copy(32'h0480_0FF8, 1016, 2 * k, 0, x, 2 + k, 2, 1));
          plan_copy_lanes(targets[s], strides[s], 32'h0480_0FF8, 1016, 2 * k, 0, x, 2 + k, 2, 1);
        end
        while (w.size() < list_words) begin
          int x = $urandom_range(2, widths[s] - 70);
          int y = $urandom_range(2, heights[s] - 12);
          int cw = $urandom_range(1, 64);
          int ch = $urandom_range(1, 8);
          case ($urandom_range(4))
            0: begin
              color = 16'($urandom);
              append(w, command_color($urandom_range(255), color));
            end
            1: begin
              append(w, command_rect(x, y, cw, ch));
              plan_rect_lanes(targets[s], strides[s], x, y, cw, ch, color);
            end
            default: begin
              int sx = $urandom_range(0, 400);
              int sy = $urandom_range(0, 40);
              append(w, command_copy(32'h0480_0FF8, 1016, sx, sy, x, y, cw, ch));
              plan_copy_lanes(targets[s], strides[s], 32'h0480_0FF8, 1016, sx, sy, x, y, cw, ch);
            end
          endcase
        end
        axi.lanes_close();
        draw(w, $sformatf("fills and copies %0d", n), 4.0e6);
        void'(board.check_surface($sformatf("fills and copies %0d, surface %0d", n, s), targets[s], strides[s],
                                  widths[s], heights[s]));
      end
      axi.lanes_follow = 0;
      $display("W lanes with %0d lanes: groups past lane 3 carrying 1, 2 and 3 pixels: %0d, %0d, %0d", LANES,
               axi.carried_groups[1], axi.carried_groups[2], axi.carried_groups[3]);
      expect_true($sformatf("every predicted W beat of the fills and copies came (%0d checked, %0d closing, %0d left)",
                            axi.lane_checks, axi.closing_beats, axi.lane_beats.size()),
                  axi.closing_beats > 0 && axi.lane_beats.size() == 0);

      // A slow copy ahead of more small boxes than the command FIFO holds, so that the fetcher
      // waits on a full FIFO. The list grows to 8 KiB while the unit is idle.
      begin
        words_t w;
        write_register(REG_LIST_SIZE, 8192);
        list_size = 8192;
        axi.list_high = list_base + 8192;
        append(w, command_target(targets[0], strides[0]));
        append(w, command_copy(32'h0480_0FF8, 1016, 0, 0, 2, 2, 200, 40));
        for (int i = 0; i < 200; i++) begin
          append(w, command_color(255, 16'($urandom)));
          append(w, command_rect($urandom_range(2, widths[0] - 6), $urandom_range(2, heights[0] - 6), 3, 2));
        end
        draw(w, "a slow copy ahead of a full command FIFO", 4.0e6);
        void'(board.check_surface("a slow copy ahead of a full command FIFO", targets[0], strides[0], widths[0],
                                  heights[0]));
        expect_register(REG_LIST_HEAD, list_tail, '1, " (LIST_HEAD after the full command FIFO)");
      end
    endtask
