package abelia_host;
  timeunit 1ns;
  timeprecision 1ps;

  import abelia_pkg::*;
  import abelia_model::*;
  import abelia_bench::*;
  import abelia_scoreboard::*;
  import abelia_ring::*;
  import abelia_resets::*;

  class bench_host;
    virtual bench_signals pins;
    ring_master ring;
    reset_driver resets;
    real core_period;

    function new(virtual bench_signals pins, real core_period);
      this.pins = pins;
      this.core_period = core_period;
      ring = new(pins);
      resets = new(pins);
    endfunction

    // MEMORY MAP
    localparam bit [31:0] LIST_AREA = 32'h0010_0000;
    localparam int LIST_BYTES = 65536;
    localparam bit [31:0] LAYER_AREA = 32'h0100_0000;     // layer k at + k * 2 MiB
    localparam bit [31:0] TARGET_AREA = 32'h0200_0000;
    localparam bit [31:0] SECOND_TARGET = 32'h0210_0000;
    localparam bit [31:0] SOURCE_AREA = 32'h0280_0000;    // RGB565
    localparam bit [31:0] ALPHA_AREA = 32'h02C0_0000;     // ARGB4444
    localparam bit [31:0] RLE_AREA = 32'h0300_0000;
    localparam int STRIDE = 2048;

    function bit [31:0] layer_area(int k);
      return LAYER_AREA + k * 32'h0020_0000;
    endfunction

    // HOST STATE
    bit [31:0] shadow[256];
    realtime last_write_at = 0;
    realtime last_commit_at = 0;
    bit [31:0] list_base = 0;
    int list_size = 0;
    int list_tail = 0;
    string test = "workload";
    int seed = 1;

    function void shadow_reset();
      foreach (shadow[a])
        shadow[a] = 0;
      shadow[REG_CONTROL] = 1;
      shadow[REG_H_SYNC] = TIMING_DEFAULT.h_sync;
      shadow[REG_H_BACK] = TIMING_DEFAULT.h_back;
      shadow[REG_H_ACTIVE] = TIMING_DEFAULT.h_active;
      shadow[REG_H_FRONT] = TIMING_DEFAULT.h_front;
      shadow[REG_V_SYNC] = TIMING_DEFAULT.v_sync;
      shadow[REG_V_BACK] = TIMING_DEFAULT.v_back;
      shadow[REG_V_ACTIVE] = TIMING_DEFAULT.v_active;
      shadow[REG_V_FRONT] = TIMING_DEFAULT.v_front;
    endfunction

    function layer_settings_t shadow_layer(int k);
      layer_settings_t l;
      bit [31:0] control = shadow[REG_LAYER_CTRL + 4 * k];
      l.enable = control[0];
      l.format = control[2:1];
      l.alpha = control[15:8];
      l.base = shadow[REG_LAYER_BASE + 4 * k];
      l.stride = shadow[REG_LAYER_STRIDE + 4 * k][15:0];
      return l;
    endfunction

    function timing_settings_t shadow_timing();
      timing_settings_t t;
      t.h_sync = shadow[REG_H_SYNC][10:0];
      t.h_back = shadow[REG_H_BACK][10:0];
      t.h_active = shadow[REG_H_ACTIVE][10:0];
      t.h_front = shadow[REG_H_FRONT][10:0];
      t.v_sync = shadow[REG_V_SYNC][9:0];
      t.v_back = shadow[REG_V_BACK][9:0];
      t.v_active = shadow[REG_V_ACTIVE][9:0];
      t.v_front = shadow[REG_V_FRONT][9:0];
      t.panel = shadow[MODEL_PANEL_CTRL][2:0];
      return t;
    endfunction

    function void commit_to_board(realtime at, string name, bit maybe = 0);
      layer_settings_t layers[4];
      foreach (layers[k])
        layers[k] = shadow_layer(k);
      board.commit(layers, shadow_timing(), at, name, maybe);
    endfunction

    // REGISTER ACCESS
    task write_register(bit [7:0] address, bit [31:0] data);
      realtime at;
      bit acted;
      ring.write_register(address, data, at, acted);
      if (!acted)
        fail($sformatf("write of register 0x%02h was not taken", address));
      if (address != REG_COMMIT && address != REG_FLAGS)
        shadow[address] = data;
      last_write_at = at;
    endtask

    task read_register(bit [7:0] address, output bit [31:0] data);
      bit acted;
      ring.read_register(address, data, acted);
      if (!acted)
        fail($sformatf("read of register 0x%02h was not answered", address));
    endtask

    task expect_register(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = '1,
                                   string what = "");
      bit [31:0] data;
      read_register(address, data);
      expect_equal($sformatf("register 0x%02h%s", address, what), data & mask, expected & mask);
    endtask

    task commit(string name = "commit");
      write_register(REG_COMMIT, $urandom);
      last_commit_at = last_write_at;
      commit_to_board(last_write_at, name);
    endtask

    task set_standby(bit standby);
      write_register(REG_CONTROL, {31'd0, standby});
      if (!standby)
        board.standby_cleared(last_write_at);
    endtask

    task set_timing(timing_settings_t t);
      write_register(REG_H_SYNC, t.h_sync);
      write_register(REG_H_BACK, t.h_back);
      write_register(REG_H_ACTIVE, t.h_active);
      write_register(REG_H_FRONT, t.h_front);
      write_register(REG_V_SYNC, t.v_sync);
      write_register(REG_V_BACK, t.v_back);
      write_register(REG_V_ACTIVE, t.v_active);
      write_register(REG_V_FRONT, t.v_front);
      write_register(MODEL_PANEL_CTRL, t.panel);
    endtask

    task set_layer(int k, bit enable, bit [1:0] format, int alpha, bit [31:0] base,
                             int stride = STRIDE);
      write_register(REG_LAYER_CTRL + 4 * k, {16'd0, alpha[7:0], 5'd0, format, enable});
      write_register(REG_LAYER_BASE + 4 * k, base);
      write_register(REG_LAYER_STRIDE + 4 * k, stride);
      axi.allow_layer(k, base, stride);
    endtask

    // After a ring reset the shadow registers hold their reset values, so the host writes its
    // settings again before the next commit.
    task rewrite_shadows(bit [31:0] saved[256]);
      for (int k = 0; k < 4; k++) begin
        write_register(REG_LAYER_CTRL + 4 * k, saved[REG_LAYER_CTRL + 4 * k]);
        write_register(REG_LAYER_BASE + 4 * k, saved[REG_LAYER_BASE + 4 * k]);
        write_register(REG_LAYER_STRIDE + 4 * k, saved[REG_LAYER_STRIDE + 4 * k]);
      end
      for (int a = REG_H_SYNC; a <= REG_V_FRONT; a++)
        write_register(a, saved[a]);
      write_register(MODEL_PANEL_CTRL, saved[MODEL_PANEL_CTRL]);
      write_register(REG_LIST_BASE, saved[REG_LIST_BASE]);
      write_register(REG_LIST_SIZE, saved[REG_LIST_SIZE]);
      write_register(REG_LIST_TAIL, saved[REG_LIST_TAIL]);
    endtask

    task read_status(output bit busy, output bit vblank, output bit standby,
                               output int line);
      bit [31:0] status;
      read_register(REG_STATUS, status);
      busy = status[0];
      vblank = status[1];
      standby = status[2];
      line = status[25:16];
    endtask

    task wait_idle(realtime timeout, string what);
      realtime limit = $realtime + timeout;
      bit [31:0] status;
      forever begin
        read_register(REG_STATUS, status);
        if (!status[0])
          break;
        if ($realtime > limit) begin
          fail($sformatf("%s: STATUS.busy still 1 after %0.0f ns", what, timeout));
          break;
        end
      end
    endtask

    task clear_flags(bit [31:0] mask = 32'h7F);
      write_register(REG_FLAGS, mask);
    endtask

    // DISPLAY LIST
    task list_setup(bit [31:0] base, int size);
      list_base = base;
      list_size = size;
      list_tail = 0;
      write_register(REG_LIST_BASE, base);
      write_register(REG_LIST_SIZE, size);
      axi.list_low = base;
      axi.list_high = base + size;
    endtask

    function void list_put(words_t words, bit run_model = 1);
      foreach (words[i]) begin
        sdram_write(list_base + list_tail, words[i]);
        list_tail = (list_tail + 4) % list_size;
      end
      if (run_model)
        model.run_list(words);
    endfunction

    function void list_pad();
      while (list_tail % 8 != 0)
        list_put(command_nop());
    endfunction

    task list_start(string name = "list");
      list_pad();
      write_register(REG_LIST_TAIL, list_tail);
      commit(name);
    endtask

    task draw(words_t words, string name, realtime timeout = 2.0e6);
      list_put(words);
      list_start(name);
      wait_idle(timeout, name);
    endtask

    // SURFACES
    function void fill_layer_lines(int k, int lines);
      memory_fill_random(layer_area(k), lines * STRIDE);
    endfunction

    function words_t rle_stream(bit [31:0] address, int pixels);
      words_t stream;
      int covered = 0;
      while (covered < pixels + 64) begin
        int run = $urandom_range(1, 48);
        if ($urandom_range(9) == 0)
          run = $urandom_range(100, 600);
        stream.push_back({4'd0, 12'(run - 1), 16'($urandom)});
        covered += run;
      end
      foreach (stream[i])
        memory_write(address + 4 * i, stream[i]);
      return stream;
    endfunction

    // WAITING
    task wait_core(int cycles);
      repeat (cycles) @(posedge pins.core_clk);
    endtask

    task wait_frames(int count, realtime timeout = 5.0e6);
      int target = panel.frames + count;
      realtime limit = $realtime + timeout;
      while (panel.frames < target && $realtime < limit)
        @(posedge pins.pix_clk);
      if (panel.frames < target)
        fail($sformatf("panel showed %0d frames, %0d expected, in %0.0f ns", panel.frames - target + count,
                       count, timeout));
    endtask

    task wait_line(int line, realtime timeout = 5.0e6);
      realtime limit = $realtime + timeout;
      while (panel.line_in_frame != line && $realtime < limit)
        @(posedge pins.pix_clk);
      if (panel.line_in_frame != line)
        fail($sformatf("panel never reached line %0d", line));
    endtask

    // Frame starts are compared to within a pixel clock, since they come from the monitor's own record.
    task expect_frame_layers(realtime start, string name, string what);
      string seen = "";
      foreach (board.shown[i])
        if (board.shown[i].start > start - PIX_PERIOD && board.shown[i].start < start + PIX_PERIOD)
          seen = board.layers_shown(board.shown[i].start);
      expect_true($sformatf("%s: frame from %0.1f ns showed layer settings '%s', expected '%s'", what, start,
                            seen, name), seen == name);
    endtask

    // The first frame that started after a time must show all its active lines from one commit, none black.
    task expect_frame_whole_after(realtime at, timing_settings_t t, string what);
      foreach (board.shown[i])
        if (board.shown[i].start > at) begin
          frame_record_t f = board.shown[i];
          expect_true($sformatf("%s: frame from %0.1f ns showed %0d of %0d active lines, %0d of them black, %0s with layer settings '%s'",
                                what, f.start, f.lines, t.v_active, f.black, f.failed ? "not" : "all", f.layers),
                      f.lines == t.v_active && f.black == 0 && !f.failed && f.choices == 1 && f.layers != "core reset");
          return;
        end
      fail($sformatf("%s: no frame was shown after %0.1f ns", what, at));
    endtask

    // PANEL LEVELS
    // The pins must sit at the idle levels of a setting for a while.
    task expect_idle_pins(logic [2:0] levels, string what, int clocks = 200);
      logic [2:0] expected = panel_pins(levels, 0, 0, 0);
      int wrong = 0;
      repeat (clocks) begin
        @(posedge pins.pix_clk);
        if ({pins.lcd_de, pins.lcd_vsync, pins.lcd_hsync} !== expected || pins.lcd_data !== 24'd0)
          wrong++;
      end
      expect_true($sformatf("%s: de, vsync, hsync at %03b in %0d of %0d pixel clocks, idle levels of PANEL_CTRL %0d are %03b",
                            what, {pins.lcd_de, pins.lcd_vsync, pins.lcd_hsync}, wrong, clocks, levels, expected),
                  wrong == 0);
    endtask

    // The frame that started nearest a time was shown whole, with the given levels.
    task expect_frame_levels(realtime start, logic [2:0] levels, string what);
      frame_record_t f;
      string seen = "not found";
      foreach (board.shown[i])
        if (board.shown[i].start > start - PIX_PERIOD && board.shown[i].start < start + PIX_PERIOD) begin
          f = board.shown[i];
          seen = $sformatf("shown with levels %0d, %0d active lines%s", f.levels, f.lines,
                           f.failed ? " and a fault" : "");
        end
      expect_true($sformatf("%s: frame from %0.1f ns %s, expected levels %0d", what, start, seen, levels),
                  seen != "not found" && f.levels == levels && !f.failed && f.lines > 0);
    endtask

    task wait_panel_idle(realtime timeout);
      realtime limit = $realtime + timeout;
      while (panel.idle_since < 0 && $realtime < limit)
        @(posedge pins.pix_clk);
      if (panel.idle_since < 0)
        fail("panel outputs did not go idle");
    endtask

    // Time at which a frame sent now would have its last word taken, given idle slots before it
    function realtime edge_after(int slots);
      return ring.last_edge + RING_PERIOD * (slots + 1);
    endfunction

    // RESULT
    task finish_run();
      $display("BENCH SUMMARY test=%s checks=%0d frames=%0d active_lines=%0d pixels=%0d ring_words=%0d raw_checks=%0d lane_checks=%0d",
               test, checks, board.frames_checked, board.active_lines, board.pixels_compared,
               ring.forwarded, axi.raw_checks, axi.lane_checks);
      if (failures == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL %0d checks failed", failures);
        $error("bench failed");
      end
      $finish;
    endtask

    // STARTUP
    task start_up();
      resets.power_up(20.0 + $urandom_range(80));
      ring.enabled = 1;
      panel.enabled = 1;
      repeat (8) @(posedge pins.ring_clk);
      shadow_reset();
    endtask

    // Picks the run by name, under a watchdog in simulated time.
    task run(string name, int run_seed);
      realtime watchdog;
      test = name;
      seed = run_seed;
      shadow_reset();
      ring.start();
      resets.start();
      case (test)
        "workload": watchdog = 3.0e6;
        "reset_lines": watchdog = 10.0e6;
        "reset_commit": watchdog = 8.0e6;
        "standby": watchdog = 6.0e6;
        "errors": watchdog = 8.0e6;
        default: watchdog = 4.0e6;
      endcase
      fork
        begin
          #(watchdog);
          fail($sformatf("watchdog: run %s did not end within %0.0f ns", test, watchdog));
          finish_run();
        end
      join_none

      start_up();
      case (test)
        "workload": run_workload();
        "idle": run_idle();
        "ring": run_ring();
        "standby": run_standby();
        "commit": run_commit();
        "draw": run_draw();
        "errors": run_errors();
        "resets": run_resets();
        "reset_commit": run_reset_commit();
        "reset_lines": run_reset_lines();
        "reset_status": run_reset_status();
        "rle_rate": run_rle_rate();
        "copy_rate": run_copy_rate();
        default: fail($sformatf("no run named %s", test));
      endcase
      finish_run();
    endtask

    // RUNS
    `include "runs_display.svh"
    `include "runs_control.svh"
    `include "runs_resets.svh"

  endclass

endpackage
