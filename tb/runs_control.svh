    // RING
    task send_and_wait(bit [15:0] words[$], int gap = 1);
      int first;
      int last;
      ring.send(words, gap, first, last);
      ring.wait_tag(last);
    endtask

    // Frames lined up with a ring reset: the frame under test has its header taken at the given
    // edge after the release (1 is the first edge), and a second frame follows after one idle cycle.
    task ring_reset_lined_up(int header_edge, bit read, bit [31:0] after);
      bit [15:0] decoy = {1'b1, 1'b0, NODE_ID, REG_LAYER3_STRIDE};
      bit stop = 0;
      int first;
      int last;

      write_register(MODEL_PANEL_CTRL, 32'd5);
      fork
        begin
          int traffic_first;
          int traffic_last;
          while (!stop) begin
            if (ring.queue.size() < 8)
              ring.send('{ring.header(1, NODE_ID, REG_LAYER1_BASE), decoy, decoy}, 1, traffic_first,
                        traffic_last);
            @(posedge pins.ring_clk);
          end
        end
      join_none

      // The write leaves the task on a ring edge, and the reset is kept off the edges.
      #($urandom_range(50, 400) + 0.3);
      resets.assert_reset(0, 0, 1);
      #(200 + $urandom_range(0, 100));
      @(posedge pins.ring_clk);
      #1;
      stop = 1;
      ring.flush();
      ring.idle(header_edge - 1);
      if (read)
        ring.send('{ring.header(0, NODE_ID, REG_ID), decoy, decoy}, 1, first, last);
      else
        ring.send('{ring.header(1, NODE_ID, REG_LAYER2_BASE), decoy, decoy}, 1, first, last);
      ring.send('{ring.header(1, NODE_ID, REG_LAYER3_BASE), after[31:16], after[15:0]}, 1, first, last);
      @(posedge pins.ring_clk);
      #5;
      resets.release_reset(0, 0, 1);
      ring.wait_tag(last);
      shadow_reset();

      expect_register(REG_LAYER2_BASE, 0, '1, $sformatf(" after a write whose header came %0d edges after ring reset", header_edge));
      expect_register(REG_LAYER3_STRIDE, 0, '1, " (decoy header in a data word)");
      expect_register(REG_LAYER3_BASE, after, '1, " (first frame after an idle cycle)");
      expect_register(REG_CONTROL, 1, '1, " after ring reset");
      expect_register(MODEL_PANEL_CTRL, 0, '1, " after ring reset");
    endtask

    task run_ring();
      bit [31:0] data;
      bit [15:0] decoy = {1'b1, 1'b0, NODE_ID, REG_LAYER3_STRIDE};
      bit [31:0] layer2_base = 0;
      bit busy;
      bit vblank;
      bit standby;
      int line;

      // reset values
      expect_register(REG_ID, MODEL_ID);
      expect_register(REG_CONTROL, 1);
      expect_register(REG_COMMIT, 0);
      expect_register(REG_LIST_HEAD, 0);
      expect_register(REG_LIST_BASE, 0);
      expect_register(REG_LIST_SIZE, 0);
      expect_register(REG_LIST_TAIL, 0);
      for (int k = 0; k < 4; k++) begin
        expect_register(REG_LAYER_CTRL + 4 * k, 0);
        expect_register(REG_LAYER_BASE + 4 * k, 0);
        expect_register(REG_LAYER_STRIDE + 4 * k, 0);
      end
      expect_register(REG_H_SYNC, 20);
      expect_register(REG_H_BACK, 140);
      expect_register(REG_H_ACTIVE, 1024);
      expect_register(REG_H_FRONT, 160);
      expect_register(REG_V_SYNC, 3);
      expect_register(REG_V_BACK, 20);
      expect_register(REG_V_ACTIVE, 600);
      expect_register(REG_V_FRONT, 12);
      expect_register(MODEL_PANEL_CTRL, 0);
      wait_core(100);
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS.busy after reset", busy, 0);
      expect_equal("STATUS standby bit after reset", standby, 1);
      clear_flags();
      expect_register(REG_FLAGS, 0, '1, " after clearing every flag in standby");

      // unused bits read as 0, read-only registers ignore writes
      write_register(REG_LAYER_CTRL + 4, 32'hFFFF_FFFF);
      expect_register(REG_LAYER_CTRL + 4, 32'h0000_FF07);
      write_register(REG_LAYER_STRIDE + 4, 32'hFFFF_FFC0);
      expect_register(REG_LAYER_STRIDE + 4, 32'h0000_FFC0);
      write_register(REG_LAYER_BASE + 4, 32'hFFFF_FFC0);
      expect_register(REG_LAYER_BASE + 4, 32'hFFFF_FFC0);
      for (int a = REG_H_SYNC; a <= REG_H_FRONT; a++) begin
        write_register(a, 32'hFFFF_FFFF);
        expect_register(a, 32'h0000_07FF);
      end
      for (int a = REG_V_SYNC; a <= REG_V_FRONT; a++) begin
        write_register(a, 32'hFFFF_FFFF);
        expect_register(a, 32'h0000_03FF);
      end
      write_register(MODEL_PANEL_CTRL, 32'hFFFF_FFFF);
      expect_register(MODEL_PANEL_CTRL, 32'h0000_0007);
      write_register(MODEL_PANEL_CTRL, 32'hFFFF_FFFA);
      expect_register(MODEL_PANEL_CTRL, 32'h0000_0002);
      write_register(REG_CONTROL, 32'hFFFF_FFFF);
      expect_register(REG_CONTROL, 1);
      write_register(REG_LIST_BASE, 32'h00AB_CD40);
      expect_register(REG_LIST_BASE, 32'h00AB_CD40);
      write_register(REG_LIST_SIZE, 32'h0001_2340);
      expect_register(REG_LIST_SIZE, 32'h0001_2340);
      write_register(REG_ID, 0);
      expect_register(REG_ID, MODEL_ID, '1, " after a write");
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS.busy after a write to STATUS", busy, 0);
      write_register(REG_LIST_HEAD, 32'h40);
      expect_register(REG_LIST_HEAD, 0, '1, " after a write");
      write_register(REG_LAYER_CTRL + 4, 0);
      write_register(REG_LAYER_BASE + 4, 0);
      write_register(REG_LAYER_STRIDE + 4, 0);
      set_timing(TIMING_DEFAULT);
      write_register(REG_LIST_BASE, 0);
      write_register(REG_LIST_SIZE, 0);

      // short, long and foreign frames mixed, back to back
      for (int i = 0; i < 160; i++) begin
        int kind = $urandom_range(7);
        int gap = $urandom_range(1, 3);
        bit [15:0] words[$];
        case (kind)
          0: begin
            bit [5:0] node;
            do node = 6'($urandom); while (node == NODE_ID);
            words = '{ring.header(1'($urandom), node, 8'($urandom)), 16'($urandom), 16'($urandom)};
            repeat ($urandom_range(2)) words.push_back(16'($urandom));
          end
          1: words = '{ring.header(1, NODE_ID, REG_LAYER3_BASE), 16'hBEEF};
          2: words = '{ring.header(1, NODE_ID, REG_LAYER3_BASE)};
          3: begin
            layer2_base = {$urandom_range(0, 16'hFFFF), 16'h0} | (32'($urandom_range(0, 1023)) << 6);
            words = '{ring.header(1, NODE_ID, REG_LAYER2_BASE), layer2_base[31:16], layer2_base[15:0],
                      decoy, decoy};
            repeat ($urandom_range(1)) words.push_back(decoy);
          end
          4: words = '{ring.header(0, NODE_ID, REG_ID), 16'h1234, 16'h5678, decoy};
          5: words = '{ring.header(0, NODE_ID, REG_LAYER2_BASE), decoy};
          default: begin
            read_register(REG_LAYER2_BASE, data);
            expect_equal("LAYER2_BASE between mixed frames", data, layer2_base);
          end
        endcase
        if (words.size() > 0)
          send_and_wait(words, gap);
      end
      expect_register(REG_LAYER3_BASE, 0, '1, " after short frames");
      expect_register(REG_LAYER3_STRIDE, 0, '1, " after long frames with header-like words");
      expect_register(REG_LAYER2_BASE, layer2_base, '1, " after long frames");

      // ring reset with a header in each of the first three edges after release
      for (int edge_index = 1; edge_index <= 3; edge_index++) begin
        ring_reset_lined_up(edge_index, 0, 32'h0123_4540 + edge_index * 64);
        ring_reset_lined_up(edge_index, 1, 32'h0765_4300 + edge_index * 64);
      end

      // back-to-back frames running through ring resets at random times
      for (int i = 0; i < 4; i++) begin
        bit stop = 0;
        fork
          begin
            int traffic_first;
            int traffic_last;
            while (!stop) begin
              if (ring.queue.size() < 8) begin
                if ($urandom_range(1))
                  ring.send('{ring.header(1, NODE_ID, REG_LAYER1_BASE), decoy, decoy}, 1, traffic_first,
                            traffic_last);
                else
                  ring.send('{ring.header(0, NODE_ID, REG_ID), decoy, decoy}, 1, traffic_first, traffic_last);
              end
              @(posedge pins.ring_clk);
            end
          end
        join_none
        #($urandom_range(100, 600) + $urandom_range(0, 999) / 1000.0);
        resets.pulse(0, 0, 1);
        #($urandom_range(100, 600));
        stop = 1;
        after_ring_reset();
        ring.wait_tag(ring.tag_count);
        shadow_reset();
        expect_register(REG_LAYER3_STRIDE, 0, '1, " after back-to-back frames across a ring reset");
        expect_register(REG_ID, MODEL_ID, '1, " after back-to-back frames across a ring reset");
      end

      // line counter through a frame of 532 short lines, so that every bit of it is seen set and clear
      begin
        timing_settings_t tall = '{panel: 3'd3, h_sync: 11'd4, h_back: 11'd4, h_active: 11'd16, h_front: 11'd16,
                                   v_sync: 10'd2, v_back: 10'd3, v_active: 10'd520, v_front: 10'd7};
        bit [9:0] ones = 0;
        bit [9:0] zeros = 0;
        int reads = 0;
        int frames_before;
        set_timing(tall);
        commit("tall frame");
        set_standby(0);
        wait_frames(1);
        frames_before = panel.frames;
        while (panel.frames == frames_before) begin
          int seen;
          read_status(busy, vblank, standby, line);
          seen = panel.line_in_frame;
          reads++;
          ones |= 10'(line);
          zeros |= ~10'(line);
          expect_true($sformatf("STATUS line counter %0d against panel line %0d", line, seen),
                      line == seen || line + 1 == seen || (seen == 0 && line == frame_lines(tall) - 1));
          if (line == seen)
            expect_equal($sformatf("STATUS vertical blank bit in line %0d", line), vblank,
                         line < tall.v_sync + tall.v_back || line >= tall.v_sync + tall.v_back + tall.v_active);
          ring.idle($urandom_range(0, 12));
        end
        expect_equal($sformatf("line counter bits seen set in %0d reads", reads), ones, 10'h3FF);
        expect_equal($sformatf("line counter bits seen clear in %0d reads", reads), zeros, 10'h3FF);
        set_standby(1);
      end
    endtask

    // COMMIT
    // Frames for a new tail, a commit and a status read, queued together after some idle cycles.
    task commit_with_status(int idle_slots, bit [31:0] tail, string name,
                                      output realtime commit_at, output bit busy_seen);
      int tail_first;
      int commit_first;
      int status_first;
      int last;
      bit acted;
      realtime at;
      bit [31:0] reply;

      ring.idle(idle_slots);
      ring.send('{ring.header(1, NODE_ID, REG_LIST_TAIL), tail[31:16], tail[15:0]}, 1, tail_first, last);
      ring.send('{ring.header(1, NODE_ID, REG_COMMIT), 16'h0, 16'h0}, 1, commit_first, last);
      ring.send('{ring.header(0, NODE_ID, REG_STATUS), 16'h0, 16'h0}, 1, status_first, last);
      ring.wait_tag(last);
      ring.outcome(tail_first, acted, at, reply);
      expect_true("LIST_TAIL write taken", acted);
      shadow[REG_LIST_TAIL] = tail;
      ring.outcome(commit_first, acted, at, reply);
      expect_true("COMMIT write taken", acted);
      commit_at = at;
      last_commit_at = at;
      commit_to_board(at, name);
      ring.outcome(status_first, acted, at, reply);
      expect_true("STATUS read answered", acted);
      busy_seen = reply[0];
    endtask

    task run_commit();
      localparam int BINS = 17;
      int clears_before = 0;
      int clears_after = 0;
      bit covered[BINS];
      int trials = 0;
      int stretched = 0;
      realtime commit_at;
      bit busy_seen;
      bit [31:0] data;
      bit [31:0] flags;
      bit [31:0] flags_later;
      realtime low_delay;
      realtime high_delay;
      words_t w;

      axi.configure(100, 3, 8, 0, 0);
      memory_fill_random(TARGET_AREA, 32 * STRIDE);
      list_setup(LIST_AREA, 16384);
      list_put(command_target(TARGET_AREA, STRIDE));

      // a commit into an idle, gated core at every ring-to-core phase
      // When no gap of idle ring cycles reaches an empty bin, as with periods in a small integer ratio
      // (7.5 and 40 ns give three phases), one low phase of the ring clock is stretched by less than a
      // core period. The ring clock then runs below its frequency for a cycle, which the interface note
      // allows, and the commit lands in the empty bin.
      foreach (covered[i])
        covered[i] = 0;
      while (trials < 80) begin
        int gap = -1;
        int bin;
        int empty_bin = -1;
        bit all = 1;
        foreach (covered[i]) begin
          all &= covered[i];
          if (!covered[i] && empty_bin < 0)
            empty_bin = i;
        end
        if (all)
          break;
        wait_core(150);
        @(posedge pins.ring_clk);
        #1;
        for (int g = 0; g < 16; g++) begin
          real phase = (edge_after(g + 7) - core_period / 2) / core_period;
          phase -= $floor(phase);
          if (!covered[int'($floor(phase * BINS))]) begin
            gap = g;
            break;
          end
        end
        if (gap < 0) begin
          real phase = (edge_after(7) - core_period / 2) / core_period;
          real aim = (empty_bin + $urandom_range(2, 8) / 10.0) / BINS - (phase - $floor(phase));
          gap = 0;
          pins.ring_delay = (aim - $floor(aim)) * core_period;
          stretched++;
        end
        list_put(command_color(255, 16'($urandom)));
        list_put(command_rect(4 * (trials % 60), 2 * (trials / 60), 3, 2));
        list_pad();
        commit_with_status(gap, list_tail, $sformatf("phase trial %0d", trials), commit_at, busy_seen);
        begin
          real phase = (commit_at - core_period / 2) / core_period;
          phase -= $floor(phase);
          bin = int'($floor(phase * BINS));
          covered[bin] = 1;
        end
        expect_equal($sformatf("STATUS.busy read right after commit %0d", trials), busy_seen, 1);
        wait_idle(20000, $sformatf("commit at phase bin %0d", bin));
        expect_register(REG_LIST_HEAD, list_tail, '1, $sformatf(" after commit %0d", trials));
        trials++;
      end
      foreach (covered[i])
        expect_true($sformatf("commit landed in core phase bin %0d", i), covered[i]);
      $display("commit phase trials: %0d, %0d of them after a stretched ring cycle", trials, stretched);
      void'(board.check_surface("commit phase trials", TARGET_AREA, STRIDE, 240, 4));

      // a commit with nothing new, then two commits back to back
      commit_with_status(0, list_tail, "empty commit", commit_at, busy_seen);
      expect_equal("STATUS.busy read right after an empty commit", busy_seen, 1);
      wait_idle(20000, "empty commit");
      begin
        int first;
        int last;
        int first_tail;
        list_put(command_color(255, 16'h1234));
        list_put(command_rect(10, 10, 20, 4));
        list_pad();
        first_tail = list_tail;
        list_put(command_color(255, 16'h4321));
        list_put(command_rect(12, 12, 20, 4));
        list_pad();
        ring.send('{ring.header(1, NODE_ID, REG_LIST_TAIL), 16'(first_tail >> 16), 16'(first_tail)}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_COMMIT), 16'h0, 16'h0}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_LIST_TAIL), 16'(list_tail >> 16), 16'(list_tail)}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_COMMIT), 16'h0, 16'h0}, 1, first, last);
        ring.wait_tag(last);
        shadow[REG_LIST_TAIL] = list_tail;
        commit_to_board($realtime, "second of two commits");
        wait_idle(20000, "two commits back to back");
        expect_register(REG_LIST_HEAD, list_tail, '1, " after two commits back to back");
        void'(board.check_surface("two commits", TARGET_AREA, STRIDE, 64, 20));
      end

      // list-done flag cleared around its event
      clear_flags();
      list_put(command_rect(100, 20, 64, 4));
      list_pad();
      commit_with_status(0, list_tail, "flag calibration", commit_at, busy_seen);
      wait_idle(20000, "flag calibration");
      low_delay = axi.last_command_beat_at - commit_at;
      high_delay = axi.last_response_at - commit_at;
      for (int j = 0; j < 20; j++) begin
        int first;
        int last;
        int flag_first;
        int slots;
        bit acted;
        realtime clear_at;
        bit [31:0] reply;
        clear_flags();
        wait_core(100);
        list_put(command_rect(100 + j, 20, 64, 4));
        list_pad();
        slots = int'((low_delay - 6 * RING_PERIOD + j * (high_delay - low_delay + 26 * RING_PERIOD) / 19)
                     / RING_PERIOD) - 4;
        if (slots < 0)
          slots = 0;
        @(posedge pins.ring_clk);
        #1;
        ring.send('{ring.header(1, NODE_ID, REG_LIST_TAIL), 16'(list_tail >> 16), 16'(list_tail)}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_COMMIT), 16'h0, 16'h0}, 1 + slots, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_FLAGS), 16'h0, 16'h0020}, 1, flag_first, last);
        ring.wait_tag(last);
        shadow[REG_LIST_TAIL] = list_tail;
        ring.outcome(first, acted, commit_at, reply);
        ring.outcome(flag_first, acted, clear_at, reply);
        commit_to_board(commit_at, "flag race");
        wait_idle(20000, "flag race list");
        #(1000);
        read_register(REG_FLAGS, flags);
        #(1000);
        read_register(REG_FLAGS, flags_later);
        if (clear_at < axi.last_command_beat_at) begin
          clears_before++;
          expect_equal($sformatf("list-done flag after a clear %0.0f ns before the list was fetched",
                                 axi.last_command_beat_at - clear_at), flags[FLAG_LIST_DONE], 1);
        end
        if (clear_at > axi.last_response_at + 12 * RING_PERIOD) begin
          clears_after++;
          expect_equal($sformatf("list-done flag after a clear %0.0f ns after the last write response",
                                 clear_at - axi.last_response_at), flags[FLAG_LIST_DONE], 0);
        end
        if (!flags[FLAG_LIST_DONE])
          expect_equal("list-done flag set again by a later snapshot", flags_later[FLAG_LIST_DONE], 0);
      end
      expect_true($sformatf("list-done clears before (%0d) and after (%0d) the event", clears_before, clears_after),
                  clears_before > 0 && clears_after > 0);
      void'(board.check_surface("flag race lists", TARGET_AREA, STRIDE, 200, 32));
      clears_before = 0;
      clears_after = 0;

      // frame-start flag cleared around its event
      begin
        timing_settings_t race = '{panel: 3'd4, h_sync: 11'd4, h_back: 11'd8, h_active: 11'd64, h_front: 11'd624,
                                   v_sync: 10'd1, v_back: 10'd1, v_active: 10'd1, v_front: 10'd1};
        int offsets[9] = '{-6, -3, -1, 0, 1, 2, 4, 8, 14};
        realtime frame_time = line_clocks(race) * frame_lines(race) * PIX_PERIOD;
        set_timing(race);
        commit("race timing");
        set_standby(0);
        wait_frames(2);
        foreach (offsets[j]) begin
          realtime next_frame = panel.frame_started + frame_time;
          realtime target = next_frame + offsets[j] * RING_PERIOD - 4 * RING_PERIOD;
          int frames_before;
          realtime clear_at;
          bit acted;
          bit [31:0] reply;
          int first;
          int last;
          clear_flags();
          if (target > $realtime)
            #(target - $realtime);
          @(posedge pins.ring_clk);
          #1;
          frames_before = panel.frames;
          ring.send('{ring.header(1, NODE_ID, REG_FLAGS), 16'h0, 16'h0010}, 1, first, last);
          ring.wait_tag(last);
          ring.outcome(first, acted, clear_at, reply);
          #(1000);
          read_register(REG_FLAGS, flags);
          #(1000);
          read_register(REG_FLAGS, flags_later);
          if (clear_at < panel.frame_started - 100 && panel.frames > frames_before) begin
            clears_before++;
            expect_equal($sformatf("frame-start flag after a clear %0.0f ns before the frame start",
                                   panel.frame_started - clear_at), flags[FLAG_FRAME_START], 1);
          end
          if (clear_at > panel.frame_started + 12 * RING_PERIOD) begin
            clears_after++;
            expect_equal($sformatf("frame-start flag after a clear %0.0f ns after the frame start",
                                   clear_at - panel.frame_started), flags[FLAG_FRAME_START], 0);
          end
          if (!flags[FLAG_FRAME_START])
            expect_equal("frame-start flag set again by a later snapshot", flags_later[FLAG_FRAME_START], 0);
          wait_frames(1);
        end
        expect_true($sformatf("frame-start clears before (%0d) and after (%0d) the event", clears_before, clears_after),
                    clears_before > 0 && clears_after > 0);
        set_standby(1);
        wait_panel_idle(200000);
      end

      // blended copy against an unthrottled memory: two pixels a cycle
      begin
        real rate;
        memory_fill_random(ALPHA_AREA, 32 * STRIDE);
        memory_fill_random(TARGET_AREA + 32 * STRIDE, 32 * STRIDE);
        axi.configure(100, 1, 1, 0, 0);
        wait_core(200);
        axi.open_window();
        w.delete();
        append(w, command_blend(180, ALPHA_AREA, STRIDE, 0, 0, 0, 32, 256, 32));
        draw(w, "unthrottled blend");
        rate = window_rate(256 * 32);
        $display("FIGURE blend_pixels_per_cycle_unthrottled %0.3f", rate);
        expect_true($sformatf("blended copy at %0.3f pixels a cycle against an unthrottled memory, below 2 by more than 10%%",
                              rate), rate >= 1.8);
        void'(board.check_surface("unthrottled blend", TARGET_AREA + 32 * STRIDE, STRIDE, 256, 32));
      end

      slow_core_commits();
    endtask

    // COMMITS WITH A SLOW CORE
    // With the core clock slower than three ring cycles, a status snapshot taken before the first of
    // two back-to-back commits landed can reach the ring after the second is acknowledged, with a
    // token that matches again. Once STATUS.busy reads 0 after the last commit, it must stay 0 and
    // the list head must be at the tail. The pair is sent at a random ring phase each time.
    task slow_core_commits();
      real saved_period = pins.core_period;
      int first;
      int last;
      int first_tail;
      int idle_reads;
      bit busy_seen;
      bit busy_again;
      bit [31:0] status;
      bit [31:0] head;

      axi.configure(100, 3, 8, 0, 0);
      wait_idle(20000, "before the slow core commits");
      @(posedge pins.core_clk);
      pins.core_period = 250.0;
      for (int trial = 0; trial < 24; trial++) begin
        list_put(command_color(255, 16'($urandom)));
        list_put(command_rect(4 * trial, 40, 3, 1));
        list_pad();
        first_tail = list_tail;
        list_put(command_color(255, 16'($urandom)));
        list_put(command_rect(4 * trial, 41, 3, 1));
        list_pad();
        ring.idle($urandom_range(0, 40));
        ring.send('{ring.header(1, NODE_ID, REG_LIST_TAIL), 16'(first_tail >> 16), 16'(first_tail)}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_COMMIT), 16'h0, 16'h0}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_LIST_TAIL), 16'(list_tail >> 16), 16'(list_tail)}, 1, first, last);
        ring.send('{ring.header(1, NODE_ID, REG_COMMIT), 16'h0, 16'h0}, 1, first, last);
        ring.wait_tag(last);
        shadow[REG_LIST_TAIL] = list_tail;
        commit_to_board($realtime, $sformatf("slow core commits %0d", trial));
        busy_seen = 0;
        busy_again = 0;
        idle_reads = 0;
        for (int reads = 0; idle_reads < 8 && reads < 400; reads++) begin
          read_register(REG_STATUS, status);
          if (status[0]) begin
            busy_again |= idle_reads > 0;
            busy_seen = 1;
          end
          else begin
            if (idle_reads == 0) begin
              read_register(REG_LIST_HEAD, head);
              expect_equal($sformatf("LIST_HEAD when STATUS.busy first read 0, slow core trial %0d", trial),
                           head, list_tail);
            end
            idle_reads++;
          end
        end
        expect_true($sformatf("STATUS.busy read 1 and then 0 after the slow core commits %0d", trial),
                    busy_seen && idle_reads >= 8);
        expect_true($sformatf("STATUS.busy read 1 after it read 0, slow core trial %0d", trial), !busy_again);
      end
      @(posedge pins.core_clk);
      pins.core_period = saved_period;
      wait_core(20);
      void'(board.check_surface("slow core commits", TARGET_AREA, STRIDE, 100, 44));
    endtask

    // AXI ERRORS
    task recover_core(string after);
      bit [31:0] flags;
      write_register(REG_LIST_TAIL, 0);
      resets.pulse(1, 0, 0);
      wait_core(100);
      wait_idle(3000, $sformatf("core reset after %s", after));
      read_register(REG_FLAGS, flags);
      expect_equal($sformatf("core reset flag after %s", after), flags[6], 1);
      clear_flags();
      list_tail = 0;
      commit($sformatf("recommit after %s", after));
      wait_idle(20000, "recommit");
      memory_fill_random(TARGET_AREA, 40 * STRIDE);
    endtask

    task run_errors();
      int errors_before;
      bit [31:0] flags;
      bit busy;
      bit vblank;
      bit standby;
      int line;
      words_t w;

      axi.configure(100, 3, 8, 0, 0);
      for (int k = 0; k < 2; k++)
        fill_layer_lines(k, 8);
      memory_fill_random(TARGET_AREA, 40 * STRIDE);
      memory_fill_random(SOURCE_AREA, 40 * STRIDE);
      set_layer(0, 1, FORMAT_RGB565, 255, layer_area(0));
      set_layer(1, 1, FORMAT_ARGB4444, 220, layer_area(1));
      set_timing(TIMING_SMALL);
      list_setup(LIST_AREA, 16384);
      commit("error run layers");
      set_standby(0);
      wait_frames(2);
      clear_flags();

      // layer fetch errors: the layer is shown disabled for the rest of that frame
      axi.add_error(0, ID_LAYER0 + 1, layer_area(1) + 2 * STRIDE, layer_area(1) + 3 * STRIDE, 2'b10, 1);
      wait_frames(2);
      read_register(REG_FLAGS, flags);
      expect_equal("layer fetch error flag after SLVERR", flags[FLAG_LAYER_ERROR], 1);
      expect_equal("other error flags after a layer error", flags & 32'h3, 0);
      clear_flags();
      axi.add_error(0, ID_LAYER0, layer_area(0), layer_area(0) + STRIDE, 2'b11, 1);
      wait_frames(2);
      read_register(REG_FLAGS, flags);
      expect_equal("layer fetch error flag after DECERR", flags[FLAG_LAYER_ERROR], 1);
      clear_flags();
      wait_frames(1);

      // command fetch error
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_color(255, 16'hFFE0));
      append(w, command_rect(0, 0, 64, 8));
      axi.add_error(0, ID_COMMAND, list_base, list_base + 64, 2'b10, 1);
      list_put(w);
      list_start("command fetch error");
      #(5000);
      read_register(REG_FLAGS, flags);
      expect_equal("command fetch error flag", flags[FLAG_FETCH_ERROR], 1);
      expect_equal("drawing error flag after a command fetch error", flags[FLAG_DRAW_ERROR], 0);
      recover_core("a command fetch error");

      // drawing read error
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_copy(SOURCE_AREA, STRIDE, 0, 0, 0, 8, 128, 8));
      axi.add_error(0, ID_DRAW_READ, SOURCE_AREA, SOURCE_AREA + 8 * STRIDE, 2'b10, 1);
      list_put(w);
      list_start("drawing read error");
      #(5000);
      read_register(REG_FLAGS, flags);
      expect_equal("drawing error flag after a read error", flags[FLAG_DRAW_ERROR], 1);
      recover_core("a drawing read error");

      // drawing write error
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_color(255, 16'h001F));
      append(w, command_rect(0, 16, 128, 8));
      axi.add_error(1, ID_DRAW_WRITE, TARGET_AREA + 16 * STRIDE, TARGET_AREA + 24 * STRIDE, 2'b11, 1);
      list_put(w);
      list_start("drawing write error");
      #(5000);
      read_register(REG_FLAGS, flags);
      expect_equal("drawing error flag after a write error", flags[FLAG_DRAW_ERROR], 1);
      recover_core("a drawing write error");

      // two error responses in consecutive cycles: command fetch and layer fetch
      clear_flags();
      errors_before = axi.consecutive_errors;
      axi.hold_limit = 20000;
      axi.add_error(0, ID_COMMAND, list_base, list_base + 64, 2'b10, 1, 1);
      axi.add_error(0, ID_LAYER0, layer_area(0) + 2 * STRIDE, layer_area(0) + 3 * STRIDE, 2'b10, 1, 1);
      list_put(w);
      list_start("two errors at once");
      wait_frames(2);
      read_register(REG_FLAGS, flags);
      expect_equal("command fetch flag after errors in consecutive cycles", flags[FLAG_FETCH_ERROR], 1);
      expect_equal("layer fetch flag after errors in consecutive cycles", flags[FLAG_LAYER_ERROR], 1);
      expect_true("the memory gave two read errors in consecutive cycles", axi.consecutive_errors > errors_before);
      recover_core("two read errors at once");

      // two write responses with errors in consecutive cycles
      clear_flags();
      errors_before = axi.consecutive_errors;
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_color(255, 16'h07FF));
      append(w, command_rect(0, 24, 256, 8));
      axi.add_error(1, ID_DRAW_WRITE, TARGET_AREA + 24 * STRIDE, TARGET_AREA + 32 * STRIDE, 2'b10, 2, 1);
      list_put(w);
      list_start("two write errors at once");
      #(8000);
      read_register(REG_FLAGS, flags);
      expect_equal("drawing error flag after two write errors in consecutive cycles", flags[FLAG_DRAW_ERROR], 1);
      expect_true("the memory gave two write errors in consecutive cycles", axi.consecutive_errors > errors_before);
      recover_core("two write errors at once");

      // normal drawing again
      w.delete();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, command_color(255, 16'hF800));
      append(w, command_rect(0, 0, 100, 10));
      append(w, command_copy(SOURCE_AREA, STRIDE, 0, 0, 0, 12, 100, 8));
      draw(w, "drawing after the errors");
      void'(board.check_surface("drawing after the errors", TARGET_AREA, STRIDE, 128, 24));
      read_status(busy, vblank, standby, line);
      expect_equal("STATUS.busy at the end", busy, 0);
      wait_frames(1);

      rle_beside_layers();
    endtask

    // DRAWING BESIDE LAYERS
    // Layers are shown at the default line length while RLE, COPY and BLEND draw, and no line may
    // underflow, because layer fetch goes before drawing reads. The decoder keeps an RLE stream word for
    // as many cycles as its run has pixels, so long runs hold stream words in the master while lines are
    // fetched. Each draw lasts several panel lines. Its lines and the underflow flag are checked once
    // two more lines have started, since a line fetched at the end of a draw is shown in the next one.
    task draw_beside_layers(string what, words_t words, int width, int height, string layers = "four layers");
      int failed_before = board.line_failures;
      int lines_before;
      int wrong_lines;
      int wrong_pixels;
      bit [31:0] flags;
      words_t w;

      clear_flags();
      append(w, command_target(TARGET_AREA, STRIDE));
      append(w, words);
      draw(w, what);
      lines_before = panel.lines;
      while (panel.lines < lines_before + 2)
        @(posedge pins.pix_clk);
      read_register(REG_FLAGS, flags);
      wrong_lines = board.line_failures - failed_before;
      expect_equal($sformatf("underflow flag after %s beside %s", what, layers), flags[FLAG_UNDERFLOW], 0);
      expect_equal($sformatf("wrong panel lines during %s beside %s", what, layers), wrong_lines, 0);
      wrong_pixels = board.check_surface(what, TARGET_AREA, STRIDE, width, height);
      $display("beside %s: %s: wrong lines %0d, underflow flag %0d, wrong pixels %0d", layers, what, wrong_lines,
               flags[FLAG_UNDERFLOW], wrong_pixels);
    endtask

    // Stream of runs from a list of lengths, repeated until it covers the box with 64 bytes to spare
    function void rle_runs_stream(bit [31:0] address, int pixels, int lengths[$]);
      int covered = 0;
      int words = 0;
      while (covered < pixels) begin
        int run = lengths[words % lengths.size()];
        memory_write(address + 4 * words, {4'd0, 12'(run - 1), 16'($urandom)});
        covered += run;
        words++;
      end
      repeat (16) begin
        memory_write(address + 4 * words, {4'd0, 12'($urandom), 16'($urandom)});
        words++;
      end
    endfunction

    // Rows of each RLE draw. The short runs decode slowest and still last a few lines. Runs of 150 and
    // 200 pixels lie either side of the shortest run at which release 2.1 showed black lines, and take
    // 40 rows, as the draw that found it did.
    function int rle_rows(int run);
      if (run <= 2)
        return 2;
      if (run <= 8)
        return 8;
      if (run <= 64 || run > 200)
        return 16;
      return 40;
    endfunction

    task rle_beside_layers();
      timing_settings_t t = TIMING_DEFAULT;
      int lengths[10] = '{1, 2, 7, 8, 64, 150, 200, 1023, 1024, 4096};
      int mix[$];

      t.v_sync = 1;
      t.v_back = 1;
      t.v_active = 16;
      t.v_front = 1;
      axi.configure(100, 8, 16, 0, 0);
      for (int k = 0; k < 4; k++)
        fill_layer_lines(k, t.v_active);
      memory_fill_random(TARGET_AREA, 40 * STRIDE);
      memory_fill_random(ALPHA_AREA, 16 * STRIDE);
      set_layer(0, 1, FORMAT_YUV422, 255, layer_area(0));
      set_layer(1, 1, FORMAT_RGB565, 96, layer_area(1));
      set_layer(2, 1, FORMAT_ARGB4444, 255, layer_area(2));
      set_layer(3, 1, FORMAT_ARGB4444, 160, layer_area(3));
      set_timing(t);
      commit("four layers beside drawing");
      wait_frames(1);

      foreach (lengths[i]) begin
        rle_runs_stream(RLE_AREA, 1024 * rle_rows(lengths[i]), '{lengths[i]});
        draw_beside_layers($sformatf("an RLE of %0d-pixel runs", lengths[i]),
                           command_rle(0, 0, 1024, rle_rows(lengths[i]), RLE_AREA), 1024, rle_rows(lengths[i]));
      end

      // short and long runs mixed, every length class in turn
      for (int i = 0; i < 64; i++)
        case (i % 4)
          0: mix.push_back($urandom_range(1, 8));
          1: mix.push_back($urandom_range(9, 199));
          2: mix.push_back($urandom_range(200, 1024));
          default: mix.push_back($urandom_range(1025, 4096));
        endcase
      rle_runs_stream(RLE_AREA, 1024 * 24, mix);
      draw_beside_layers("an RLE of mixed runs", command_rle(0, 0, 1024, 24, RLE_AREA), 1024, 24);

      draw_beside_layers("a COPY", command_copy(SOURCE_AREA, STRIDE, 0, 0, 0, 0, 1024, 16), 1024, 16);
      draw_beside_layers("a BLEND", command_blend(200, ALPHA_AREA, STRIDE, 0, 0, 0, 0, 1024, 16), 1024, 16);

      // COPY beside layers 1 and 3 alone, with a slow write channel
      // COPY sources land in the FIFO of layers 1 and 3, and with writes slowed each source word waits
      // there until its pixels are written. Source reads must therefore wait while those two layers have
      // bursts of the line to issue, and the idle layers 0 and 2 give no such pause.
      set_layer(0, 0, FORMAT_YUV422, 255, layer_area(0));
      set_layer(2, 0, FORMAT_ARGB4444, 255, layer_area(2));
      commit("layers 1 and 3 beside drawing");
      wait_frames(1);
      axi.w_ready_percent = 5;
      draw_beside_layers("a COPY with a slow write channel", command_copy(SOURCE_AREA, STRIDE, 0, 0, 0, 0, 1024, 4),
                         1024, 4, "layers 1 and 3");
      axi.w_ready_percent = 100;
    endtask

    // RLE DRAWING RATE
    // Pixels per core cycle of RLE boxes whose runs all have one length, from the first drawing request
    // to the last write beat, with the panel in standby and the workload's read latency of 8 to 16 cycles.
    task run_rle_rate();
      int lengths[5] = '{1, 4, 16, 64, 1024};

      axi.configure(100, 8, 16, 0, 0);
      memory_fill_random(TARGET_AREA, 16 * STRIDE);
      list_setup(LIST_AREA, 16384);
      foreach (lengths[i]) begin
        int rows = lengths[i] < 16 ? 4 : 16;
        real rate;
        words_t w;
        rle_runs_stream(RLE_AREA, 1024 * rows, '{lengths[i]});
        append(w, command_target(TARGET_AREA, STRIDE));
        append(w, command_rle(0, 0, 1024, rows, RLE_AREA));
        axi.open_window();
        draw(w, $sformatf("RLE rate at %0d-pixel runs", lengths[i]));
        rate = window_rate(1024 * rows);
        $display("FIGURE rle_pixels_per_cycle_run_%0d %0.3f", lengths[i], rate);
        expect_true($sformatf("RLE of %0d-pixel runs measured", lengths[i]), rate > 0.0);
        void'(board.check_surface($sformatf("RLE rate at %0d-pixel runs", lengths[i]), TARGET_AREA, STRIDE, 1024, rows));
      end
    endtask
