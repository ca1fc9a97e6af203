    // RESET HELPERS
    localparam timing_settings_t TIMING_A = '{
      panel: 3'd5, h_sync: 11'd4, h_back: 11'd8, h_active: 11'd128, h_front: 11'd560,
      v_sync: 10'd1, v_back: 10'd1, v_active: 10'd2, v_front: 10'd1
    };
    localparam timing_settings_t TIMING_B = '{
      panel: 3'd2, h_sync: 11'd6, h_back: 11'd6, h_active: 11'd120, h_front: 11'd570,
      v_sync: 10'd2, v_back: 10'd1, v_active: 10'd2, v_front: 10'd2
    };

    int trials = 0;
    bit background_stop = 0;
    bit background_pause = 0;
    int background_reads = 0;

    // Register reads that run beside every reset; the ID must read right whenever the node answers.
    task background_ring();
      fork
        while (!background_stop) begin
          bit [31:0] data;
          bit acted;
          while (background_pause)
            @(posedge pins.ring_clk);
          ring.read_register(REG_ID, data, acted);
          if (acted) begin
            background_reads++;
            expect_equal("ID read beside a reset", data, MODEL_ID);
          end
          repeat ($urandom_range(1, 6)) @(posedge pins.ring_clk);
        end
      join_none
    endtask

    // A long list that keeps the drawing side busy
    function words_t traffic(int rectangles);
      words_t w;
      append(w, command_target(TARGET_AREA, STRIDE));
      for (int i = 0; i < rectangles; i++) begin
        append(w, command_color(255, 16'($urandom)));
        append(w, command_rect($urandom_range(0, 200), $urandom_range(0, 40), 256, 16));
        append(w, command_copy(SOURCE_AREA, STRIDE, $urandom_range(0, 100), 0, $urandom_range(500, 800),
                               $urandom_range(0, 40), 128, 16));
      end
      return w;
    endfunction

    task start_traffic(int rectangles);
      list_put(traffic(rectangles));
      list_start("traffic");
    endtask

    // After a core reset the head is 0, so the interrupted list is written again from there. Its
    // commands only fill and copy, so running them twice leaves the model's image.
    task replay_after_core_reset(words_t w, string why);
      wait_core(50);
      wait_idle(3000, why);
      clear_flags();
      list_tail = 0;
      list_put(w, 0);
      list_start(why);
    endtask

    // Edge of the ring clock at or after a time, predicted from the last edge
    function realtime ring_edge_after(realtime at);
      realtime edge_time = ring.last_edge;
      while (edge_time <= at)
        edge_time += RING_PERIOD;
      return edge_time;
    endfunction

    // Queues a register write so that its third word is taken at the given ring edge, which must be
    // at least four edges away.
    task write_at_edge(bit [7:0] address, bit [31:0] data, realtime edge_time, output int tag);
      int last;
      while (ring.queue.size() > 0 || ring.last_edge + 4 * RING_PERIOD < edge_time - 1) begin
        @(posedge pins.ring_clk);
        #1;
      end
      ring.idle(int'((edge_time - ring.last_edge) / RING_PERIOD) - 4);
      ring.send('{ring.header(1, NODE_ID, address), data[31:16], data[15:0]}, 1, tag, last);
    endtask

    task wait_tag_outcome(int tag, output realtime at, input bit may_drop = 0);
      bit acted;
      bit [31:0] reply;
      ring.wait_tag(tag + 2);
      ring.outcome(tag, acted, at, reply);
      if (!acted && !may_drop)
        fail("a lined-up register write was not taken");
    endtask

    // A host waits for the node to come out of a ring reset and see an idle cycle before it
    // sends again.
    task after_ring_reset();
      while (resets.released_at[2] < resets.asserted_at[2])
        @(posedge pins.ring_clk);
      repeat (4)
        @(posedge pins.ring_clk);
    endtask

    task pause_background();
      background_pause = 1;
      while (ring.queue.size() > 0)
        @(posedge pins.ring_clk);
    endtask

    // A command group that sets its own target and color, so that running the list again from its
    // start after a core reset gives the same image.
    function words_t target_rect(int x, int y);
      words_t w = command_target(TARGET_AREA, STRIDE);
      append(w, command_color(255, 16'($urandom)));
      append(w, command_rect(x, y, 3, 3));
      return w;
    endfunction

    // A core reset brings the list head to 0, so the host sets the tail there first and the list
    // starts empty.
    task restart_list(string why);
      write_register(REG_LIST_TAIL, 0);
      resets.pulse(1, 0, 0);
      wait_core(50);
      wait_idle(3000, why);
      clear_flags();
      list_tail = 0;
      commit(why);
      wait_idle(20000, why);
    endtask

    task bring_up_display(timing_settings_t timing);
      for (int k = 0; k < 2; k++)
        fill_layer_lines(k, 8);
      set_layer(0, 1, FORMAT_RGB565, 255, layer_area(0));
      set_layer(1, 1, FORMAT_ARGB4444, 200, layer_area(1));
      set_timing(timing);
      list_setup(LIST_AREA, LIST_BYTES);
      commit("display settings");
      wait_idle(20000, "display settings");
      set_standby(0);
      wait_frames(1);
    endtask

    // RESETS IN MID-TRAFFIC
    task run_resets();
      bit [31:0] flags;
      bit [31:0] saved[256];
      realtime release_at;
      realtime edge_time;
      realtime at;
      int tag;

      timing_settings_t inverted = TIMING_SMALL;

      inverted.panel = 3'd7;
      axi.configure(90, 3, 12, 5, 1);
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      memory_fill_random(SOURCE_AREA, 64 * STRIDE);
      bring_up_display(inverted);
      background_ring();

      // core reset alone, with a commit landing in the first ring edge after it
      start_traffic(6);
      #($urandom_range(2000, 6000) + $urandom_range(0, 999) / 1000.0);
      write_register(REG_LIST_TAIL, 0);
      pause_background();
      #($urandom_range(1, 38) + 0.37);
      fork
        resets.pulse(1, 0, 0);
      join_none
      #0;
      release_at = resets.asserted_at[0] + MINIMUM;
      edge_time = ring_edge_after(release_at);
      write_at_edge(REG_COMMIT, 0, edge_time, tag);
      wait_tag_outcome(tag, at);
      expect_true("commit lined up with the core reset release", at > release_at && at <= release_at + RING_PERIOD);
      commit_to_board(at, "commit as core reset ends");
      background_pause = 0;
      wait_idle(3000, "STATUS.busy after a core reset alone");
      read_register(REG_FLAGS, flags);
      expect_equal("core reset flag after a core reset alone", flags[6], 1);
      clear_flags();
      list_tail = 0;
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      start_traffic(2);
      wait_idle(200000, "drawing after a core reset");
      void'(board.check_surface("drawing after a core reset", TARGET_AREA, STRIDE, 1024, 64));
      wait_frames(2);
      expect_frame_whole_after(release_at, TIMING_SMALL, "first frame after a core reset alone");

      // pix reset alone, with a commit landing in the first ring edge after it
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      start_traffic(4);
      wait_line(3);
      #($urandom_range(1000, 6000) + $urandom_range(0, 999) / 1000.0);
      pause_background();
      #($urandom_range(1, 38) + 0.37);
      fork
        resets.pulse(0, 1, 0);
      join_none
      #0;
      release_at = resets.asserted_at[1] + MINIMUM;
      edge_time = ring_edge_after(release_at);
      write_at_edge(REG_COMMIT, 0, edge_time, tag);
      wait_tag_outcome(tag, at);
      commit_to_board(at, "commit as pix reset ends");
      background_pause = 0;
      begin
        int lines_before = panel.lines;
        realtime limit = $realtime + 200000;
        while (panel.lines < lines_before + 3 && $realtime < limit)
          @(posedge pins.pix_clk);
        expect_true("panel lines after a pix reset alone", panel.lines >= lines_before + 3);
      end
      set_standby(1);
      resets.pulse(0, 1, 0);
      wait_core(500);
      expect_true("panel idle after a pix reset in standby", panel.idle_since > 0);
      expect_idle_pins(3'd0, "outputs after a pix reset in standby");
      commit("timing again after pix reset");
      set_standby(0);
      wait_frames(2);
      wait_idle(200000, "drawing across a pix reset");
      void'(board.check_surface("drawing across a pix reset", TARGET_AREA, STRIDE, 1024, 64));

      // ring reset alone, with a frame whose header comes in the first edge after it
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      start_traffic(4);
      wait_line(2);
      #($urandom_range(1000, 6000) + $urandom_range(0, 999) / 1000.0);
      saved = shadow;
      resets.assert_reset(0, 0, 1);
      #(MINIMUM + $urandom_range(0, 30));
      @(posedge pins.ring_clk);
      #1;
      ring.flush();
      ring.send('{ring.header(1, NODE_ID, REG_LAYER3_STRIDE), 16'h0000, 16'h0440}, 1, tag, tag);
      @(posedge pins.ring_clk);
      #5;
      resets.release_reset(0, 0, 1);
      shadow_reset();
      after_ring_reset();
      set_standby(0);
      expect_register(REG_LAYER3_STRIDE, 0, '1, " after a write in the first edge after ring reset");
      wait_idle(200000, "drawing across a ring reset");
      void'(board.check_surface("drawing across a ring reset", TARGET_AREA, STRIDE, 1024, 64));
      read_register(REG_FLAGS, flags);
      expect_equal("flags other than frame start and list done after a ring reset", flags & 32'h4F, 0);
      wait_frames(2);
      rewrite_shadows(saved);
      list_tail = saved[REG_LIST_TAIL];

      // all three together in mid-traffic
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      start_traffic(4);
      wait_line(3);
      #($urandom_range(1000, 6000) + $urandom_range(0, 999) / 1000.0);
      resets.pulse(1, 1, 1);
      shadow_reset();
      after_ring_reset();
      wait_core(100);
      expect_register(REG_LIST_HEAD, 0, '1, " after every reset");
      expect_register(REG_CONTROL, 1, '1, " after every reset");
      wait_panel_idle(100000);
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      bring_up_display(TIMING_SMALL);
      start_traffic(2);
      wait_idle(200000, "drawing after every reset");
      void'(board.check_surface("drawing after every reset", TARGET_AREA, STRIDE, 1024, 64));
      wait_frames(2);
      background_stop = 1;
      expect_true("ID reads answered beside the resets", background_reads > 20);
    endtask

    // RESETS ACROSS THE COMMIT AND STATUS TRANSFERS
    // The reset is asserted in each core cycle around the edge at which the commit is taken. A ring
    // reset is also asserted in each ring cycle before that edge and after it, up to the end of the
    // synchronous clear two ring cycles after the reset.
    task run_reset_commit();
      int count = 24;
      int panel_count = 12;
      int working_tail;
      timing_settings_t timings[2] = '{TIMING_A, TIMING_B};
      words_t chunks[$];
      int chunk_ends[$];
      int run_chunks = 0;
      bit [31:0] head;
      bit [31:0] flags;
      realtime at;
      realtime edge_time;
      int tag;
      int ring_cycles[7] = '{-3, -2, -1, 2, 3, 4, 5};
      int ring_resets;
      realtime ring_offsets[$];

      void'($value$plusargs("trials=%d", count));
      void'($value$plusargs("panel_trials=%d", panel_count));
      for (int i = 0; i < panel_count; i++)
        ring_offsets.push_back((i - 2) * core_period);
      foreach (ring_cycles[r])
        ring_offsets.push_back(ring_cycles[r] * RING_PERIOD);
      axi.configure(100, 3, 8, 0, 0);
      memory_fill_random(TARGET_AREA, 16 * STRIDE);
      for (int k = 0; k < 2; k++)
        fill_layer_lines(k, 8);

      // ring reset across a commit that changes timing, layers and tail, with the panel running
      set_layer(0, 1, FORMAT_RGB565, 255, layer_area(0));
      set_layer(1, 0, FORMAT_ARGB4444, 200, layer_area(1));
      set_timing(TIMING_A);
      list_setup(LIST_AREA, LIST_BYTES);
      list_put(command_target(TARGET_AREA, STRIDE));
      list_pad();
      write_register(REG_LIST_TAIL, list_tail);
      commit("first");
      working_tail = list_tail;
      set_standby(0);
      wait_frames(1);
      foreach (ring_offsets[i]) begin
        bit [31:0] saved[256];
        words_t w;
        int old_tail = working_tail;
        w = target_rect(4 * i, 0);
        list_put(w, 0);
        chunks.push_back(w);
        chunk_ends.push_back(list_tail);
        set_timing(timings[(i + 1) % 2]);
        write_register(REG_LAYER_CTRL + 4, {16'd0, 8'(100 + 10 * i), 5'd0, FORMAT_ARGB4444, 1'(i % 2)});
        write_register(REG_LAYER_BASE, layer_area(0) + (i % 2) * STRIDE);
        write_register(REG_LIST_TAIL, list_tail);
        saved = shadow;
        wait_line(3);
        edge_time = ring_edge_after($realtime + 8 * RING_PERIOD);
        write_at_edge(REG_COMMIT, 0, edge_time, tag);
        ring_resets = resets.count[2];
        fork
          begin
            #(edge_time - $realtime + ring_offsets[i] + 0.25);
            resets.pulse(0, 0, 1);
          end
        join_none
        wait_tag_outcome(tag, at, 1);
        commit_to_board(at > 0 ? at : edge_time, $sformatf("commit under ring reset %0d", i), 1);
        while (resets.count[2] == ring_resets)
          @(posedge pins.ring_clk);
        after_ring_reset();
        shadow_reset();
        set_standby(0);
        wait_frames(2);
        wait_idle(20000, "list after a ring reset across a commit");
        read_register(REG_LIST_HEAD, head);
        expect_true($sformatf("LIST_HEAD %0d after ring reset %0d is the old tail %0d or the new %0d", head, i,
                              old_tail, list_tail), head == old_tail || head == list_tail);
        working_tail = head;
        while (run_chunks < chunks.size() && chunk_ends[run_chunks] <= head && head != 0) begin
          model.run_list(chunks[run_chunks]);
          run_chunks++;
        end
        void'(board.check_surface($sformatf("after ring reset %0d", i), TARGET_AREA, STRIDE, 4 * ring_offsets.size(), 3));
        rewrite_shadows(saved);
      end
      commit("after the ring reset trials");
      wait_idle(20000, "after the ring reset trials");
      while (run_chunks < chunks.size()) begin
        model.run_list(chunks[run_chunks]);
        run_chunks++;
      end
      void'(board.check_surface("after the ring reset trials", TARGET_AREA, STRIDE, 4 * ring_offsets.size(), 3));

      // pix reset across a commit of new timing: after it the panel has lost every timing
      for (int i = 0; i < panel_count; i++) begin
        set_timing(timings[(i + 1) % 2]);
        wait_line(1);
        set_standby(1);
        edge_time = ring_edge_after($realtime + 8 * RING_PERIOD);
        write_at_edge(REG_COMMIT, 0, edge_time, tag);
        fork
          begin
            #(edge_time - $realtime - 2 * core_period + i * core_period + 0.25);
            resets.pulse(0, 1, 0);
          end
        join_none
        wait_tag_outcome(tag, at);
        commit_to_board(at, $sformatf("commit under pix reset %0d", i), 1);
        while (resets.released_at[1] < resets.asserted_at[1])
          @(posedge pins.ring_clk);
        wait_core(300);
        expect_true($sformatf("panel in standby after pix reset %0d", i), panel.idle_since > 0);
        commit($sformatf("timing again after pix reset %0d", i));
        set_standby(0);
        wait_frames(1);
      end

      // core reset across a commit of a new tail, panel in standby
      set_standby(1);
      wait_panel_idle(300000);
      for (int i = 0; i < count; i++) begin
        if (i % 6 == 0)
          restart_list("fresh list for the core reset trials");
        list_put(target_rect(4 * i, 6));
        write_register(REG_LIST_TAIL, list_tail);
        wait_core(100);
        edge_time = ring_edge_after($realtime + 8 * RING_PERIOD);
        write_at_edge(REG_COMMIT, 0, edge_time, tag);
        fork
          begin
            #(edge_time - $realtime - 2 * core_period + i * core_period + 0.25);
            resets.pulse(1, 0, 0);
          end
        join_none
        wait_tag_outcome(tag, at);
        commit_to_board(at, $sformatf("commit under core reset %0d", i), 1);
        while (resets.released_at[0] < resets.asserted_at[0])
          @(posedge pins.ring_clk);
        wait_core(50);
        wait_idle(3000, $sformatf("STATUS.busy after core reset %0d across a commit", i));
        read_register(REG_FLAGS, flags);
        expect_equal($sformatf("core reset flag after core reset %0d across a commit", i), flags[6], 1);
        clear_flags();
        read_register(REG_LIST_HEAD, head);
        expect_true($sformatf("LIST_HEAD %0d after core reset %0d is 0 or the new tail", head, i),
                    head == 0 || head == list_tail);
        commit($sformatf("tail again after core reset %0d", i));
        wait_idle(50000, "list again after a core reset");
        expect_register(REG_LIST_HEAD, list_tail, '1, $sformatf(" after core reset %0d", i));
        void'(board.check_surface($sformatf("after core reset %0d", i), TARGET_AREA, STRIDE, 4 * count, 10));
      end

      // ring and core resets across the status transfer at the end of a list
      for (int i = 0; i < 2 * count; i++) begin
        bit core = i % 2;
        int offset = i / 2;
        bit [31:0] saved[256];
        realtime done_at;
        realtime calibrated_at;
        words_t w = target_rect(4 * offset, 12 + core * 4);
        if (i % 6 == 0)
          restart_list("fresh list for the status trials");
        list_put(w);
        write_register(REG_LIST_TAIL, list_tail);
        commit($sformatf("status trial %0d", i));
        calibrated_at = last_commit_at;
        wait_idle(20000, "status trial calibration");
        done_at = axi.last_response_at;

        // the same commands again, with the reset placed against their end
        list_put(w);
        write_register(REG_LIST_TAIL, list_tail);
        saved = shadow;
        wait_core(100);
        commit($sformatf("status trial %0d again", i));
        #(last_commit_at + (done_at - calibrated_at) - $realtime - 2 * core_period + offset * core_period + 0.25);
        resets.pulse(core, 0, !core);
        wait_core(50);
        if (core) begin
          wait_idle(3000, $sformatf("STATUS.busy after core reset %0d at the end of a list", offset));
          read_register(REG_FLAGS, flags);
          expect_equal("core reset flag after a core reset at the end of a list", flags[6], 1);
          expect_register(REG_LIST_HEAD, 0, '1, " after a core reset at the end of a list");
          clear_flags();
          commit("tail again after a core reset at the end of a list");
        end
        else begin
          shadow_reset();
          after_ring_reset();
          wait_idle(3000, $sformatf("STATUS.busy after ring reset %0d at the end of a list", offset));
          read_register(REG_FLAGS, flags);
          expect_equal("flags other than list done after a ring reset at the end of a list", flags & 32'h5F, 0);
          expect_register(REG_LIST_HEAD, list_tail, '1, " after a ring reset at the end of a list");
          rewrite_shadows(saved);
        end
        wait_idle(50000, "list after a status trial");
        void'(board.check_surface($sformatf("status trial %0d", i), TARGET_AREA, STRIDE, 4 * count, 20));
      end
    endtask

    // RESETS ACROSS LINE REQUESTS AND OUTPUT BUFFER HANDSHAKES
    // A core or pix reset of the minimum length is placed in each core cycle around a line start and
    // around the end of an active part, with a fill and a copy running, and every line and the drawn
    // surface are compared with the model.
    task run_reset_lines();
      int count = 12;
      void'($value$plusargs("trials=%d", count));
      axi.configure(100, 3, 8, 0, 0);
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      memory_fill_random(SOURCE_AREA, 64 * STRIDE);
      bring_up_display(TIMING_A);

      for (int i = 0; i < 4 * count; i++) begin
        bit core = (i / count) % 2;
        bit at_de = i / (2 * count);
        int offset = i % count;
        realtime mark;
        words_t w = traffic(1);
        wait_idle(200000, "drawing before a line trial");
        list_put(w);
        if (!core)
          set_standby(1);
        wait_line(2);
        list_start($sformatf("drawing under line trial %0d", i));
        if (at_de)
          while (!(pins.lcd_de ^ panel.levels[2]))
            @(posedge pins.pix_clk);
        mark = panel.last_line_start + (at_de ? (TIMING_A.h_sync + TIMING_A.h_back + TIMING_A.h_active) * PIX_PERIOD
                                              : line_clocks(TIMING_A) * PIX_PERIOD);
        #(mark - $realtime - 3 * core_period + offset * core_period + 0.25);
        resets.pulse(core, !core, 0);
        if (core) begin
          realtime release_at = $realtime;
          replay_after_core_reset(w, $sformatf("list and layers again after core reset %0d", i));
          wait_frames(2);
          expect_frame_whole_after(release_at, TIMING_A, $sformatf("frame after core reset %0d against a line", i));
        end
        else begin
          wait_core(300);
          expect_true($sformatf("panel in standby after pix reset %0d", i), panel.idle_since > 0);
          expect_idle_pins(3'd0, $sformatf("outputs after pix reset %0d with PANEL_CTRL 5 in effect", i));
          commit($sformatf("timing again after pix reset %0d", i));
          set_standby(0);
          wait_frames(2);
        end
        wait_idle(200000, "drawing after a line trial");
        void'(board.check_surface($sformatf("after line trial %0d", i), TARGET_AREA, STRIDE, 1024, 64));
      end

      // Core reset released against a frame start: the frame driven at the sixth pix edge after
      // the release shows underflow lines, the one at the eighth is shown whole.
      for (int n = 0; n < 4; n++) begin
        int edges = (n % 2) ? 8 : 6;
        realtime frame_time = line_clocks(TIMING_A) * frame_lines(TIMING_A) * PIX_PERIOD;
        realtime start;
        realtime release_at;
        bit found = 0;
        frame_record_t f;
        wait_frames(1);
        start = panel.frame_started + 2 * frame_time;
        release_at = start - PIX_PERIOD - (edges - 1 + $urandom_range(200, 800) / 1000.0) * PIX_PERIOD;
        #(release_at - MINIMUM - $realtime);
        resets.pulse(1, 0, 0);
        commit($sformatf("layers again after a core reset %0d pix edges before a frame", edges));
        wait_frames(2);
        foreach (board.shown[i])
          if (board.shown[i].start > start - PIX_PERIOD / 2 && board.shown[i].start < start + PIX_PERIOD / 2) begin
            f = board.shown[i];
            found = 1;
          end
        expect_true($sformatf("frame %0d pix edges after a core reset: %0d of %0d active lines shown, %0d black",
                              edges, f.lines, TIMING_A.v_active, f.black),
                    found && f.lines == TIMING_A.v_active && !f.failed
                    && f.black == (edges == 6 ? TIMING_A.v_active : 0));
      end
    endtask

    // STATUS AS EACH RESET ENDS
    // A STATUS read whose header comes in the first ring cycle after a core or pix reset alone, with
    // the panel and the drawing running.
    task read_at_edge(bit [7:0] address, realtime edge_time, output int tag);
      int last;
      while (ring.queue.size() > 0 || ring.last_edge + 4 * RING_PERIOD < edge_time - 1) begin
        @(posedge pins.ring_clk);
        #1;
      end
      ring.idle(int'((edge_time - ring.last_edge) / RING_PERIOD) - 2);
      ring.send('{ring.header(0, NODE_ID, address), 16'hD1A5, 16'h5A1D}, 1, tag, last);
    endtask

    task run_reset_status();
      int count = 6;
      void'($value$plusargs("trials=%d", count));
      axi.configure(90, 3, 12, 5, 1);
      memory_fill_random(TARGET_AREA, 64 * STRIDE);
      memory_fill_random(SOURCE_AREA, 64 * STRIDE);
      bring_up_display(TIMING_SMALL);

      for (int i = 0; i < 2 * count; i++) begin
        bit core = i % 2;
        string domain = "pix reset";
        realtime release_at;
        realtime edge_time;
        realtime at;
        bit acted;
        bit [31:0] reply;
        logic [31:0] expected;
        logic [31:0] mask;
        int tag;

        words_t w = traffic(1);
        wait_idle(200000, "drawing before a status trial");
        list_put(w);
        wait_line(1);
        list_start("status trial traffic");
        if (!core)
          set_standby(1);
        if (core)
          domain = "core reset";

        // one read taken in just as the reset begins, and one as it ends
        begin
          realtime assert_at = $realtime + $urandom_range(500, 6000) + $urandom_range(0, 999) / 1000.0;
          int early_tag;
          read_at_edge(REG_STATUS, ring_edge_after(assert_at), early_tag);
          #(assert_at - $realtime);
          fork
            resets.pulse(core, !core, 0);
          join_none
          #0;
          release_at = resets.asserted_at[core ? 0 : 1] + MINIMUM;
          edge_time = ring_edge_after(release_at);
          read_at_edge(REG_STATUS, edge_time, tag);
          ring.wait_tag(tag + 4);
          ring.outcome(early_tag, acted, at, reply);
          model.status_as_reset_begins(core, 1, 1, 1, expected, mask);
          expect_true($sformatf("STATUS read %0d with its header in the first ring edge of the reset", i), acted);
          expect_equal($sformatf("STATUS in the third ring edge of %s %0d", domain, i), reply & mask,
                       expected & mask);
        end
        ring.outcome(tag, acted, at, reply);
        model.status_after_reset(core, expected, mask);
        expect_true($sformatf("STATUS read %0d with its header in the first ring edge after the reset", i), acted);
        expect_equal($sformatf("STATUS in the first ring cycle after %s %0d", domain, i), reply & mask,
                     expected & mask);

        if (core)
          replay_after_core_reset(w, $sformatf("list again after core reset %0d", i));
        else begin
          wait_core(300);
          commit($sformatf("timing again after pix reset %0d", i));
          set_standby(0);
          wait_frames(1);
        end
        wait_idle(200000, "drawing after a status trial");
        void'(board.check_surface($sformatf("after status trial %0d", i), TARGET_AREA, STRIDE, 1024, 64));
      end
    endtask
