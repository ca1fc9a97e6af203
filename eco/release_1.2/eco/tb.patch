--- a/model/abelia_model.sv
+++ b/model/abelia_model.sv
@@ -3,6 +3,21 @@
 
   import abelia_pkg::*;
 
+  // IDENTIFIER AND PANEL LEVELS
+  localparam logic [31:0] MODEL_ID = 32'h4744_0002;
+  localparam logic [7:0] MODEL_PANEL_CTRL = 8'h28;      // bit 0 hsync high, 1 vsync high, 2 de low
+
+  // Pins {lcd_de, lcd_vsync, lcd_hsync} for the given asserted states under a PANEL_CTRL setting. A set
+  // bit inverts its output, idle level as well as active level.
+  function automatic logic [2:0] panel_pins(logic [2:0] levels, bit hsync_on, bit vsync_on, bit de_on);
+    return {de_on ^ levels[2], !vsync_on ^ levels[1], !hsync_on ^ levels[0]};
+  endfunction
+
+  // Asserted states {de, vsync, hsync} that pins {lcd_de, lcd_vsync, lcd_hsync} show under a setting
+  function automatic logic [2:0] panel_states(logic [2:0] levels, logic [2:0] pins);
+    return panel_pins(levels, pins[0], pins[1], pins[2]);
+  endfunction
+
   // COLOR ARITHMETIC
 
   function automatic int div255(int t);
--- a/tb/abelia_gdc_tb.sv
+++ b/tb/abelia_gdc_tb.sv
@@ -182,6 +182,9 @@
   );
 
   assign signals.lcd_de = lcd_de;
+  assign signals.lcd_hsync = lcd_hsync;
+  assign signals.lcd_vsync = lcd_vsync;
+  assign signals.lcd_data = lcd_data;
 
   panel_monitor monitor (
     .pix_clk (pix_clk),
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -318,6 +318,7 @@
     realtime frame_started = -1;
     realtime last_line_start = -1;
     realtime idle_since = 0;       // outputs idle since, or -1 while lines run
+    logic [2:0] levels = 0;        // PANEL_CTRL in effect at the pins
   endclass
 
   panel_state panel;
@@ -384,12 +385,12 @@
   // Lines of 700 clocks leave time to fetch and compose a full 1,024-pixel line, since the
   // specification does not say that a shorter active part needs less.
   localparam timing_settings_t TIMING_SMALL = '{
-    h_sync: 11'd4, h_back: 11'd8, h_active: 11'd256, h_front: 11'd432,
+    panel: 3'd0, h_sync: 11'd4, h_back: 11'd8, h_active: 11'd256, h_front: 11'd432,
     v_sync: 10'd1, v_back: 10'd2, v_active: 10'd4, v_front: 10'd1
   };
 
   localparam timing_settings_t TIMING_OTHER = '{
-    h_sync: 11'd6, h_back: 11'd10, h_active: 11'd200, h_front: 11'd500,
+    panel: 3'd5, h_sync: 11'd6, h_back: 11'd10, h_active: 11'd200, h_front: 11'd500,
     v_sync: 10'd2, v_back: 10'd1, v_active: 10'd3, v_front: 10'd2
   };
 
@@ -402,8 +403,8 @@
   endfunction
 
   function automatic string timing_text(timing_settings_t t);
-    return $sformatf("H %0d/%0d/%0d/%0d V %0d/%0d/%0d/%0d", t.h_sync, t.h_back, t.h_active,
-                     t.h_front, t.v_sync, t.v_back, t.v_active, t.v_front);
+    return $sformatf("H %0d/%0d/%0d/%0d V %0d/%0d/%0d/%0d levels %0d", t.h_sync, t.h_back, t.h_active,
+                     t.h_front, t.v_sync, t.v_back, t.v_active, t.v_front, t.panel);
   endfunction
 
   function automatic layer_settings_t layer_off();
--- a/tb/bench_signals.sv
+++ b/tb/bench_signals.sv
@@ -11,5 +11,8 @@
   logic [15:0] ring_out_data;
   logic        ring_out_valid;
   logic        lcd_de;
+  logic        lcd_hsync;
+  logic        lcd_vsync;
+  logic [23:0] lcd_data;
   real         core_period;       // core clock period in ns, set by the bench
 endinterface
--- a/tb/host.sv
+++ b/tb/host.sv
@@ -82,6 +82,7 @@
       t.v_back = shadow[REG_V_BACK][9:0];
       t.v_active = shadow[REG_V_ACTIVE][9:0];
       t.v_front = shadow[REG_V_FRONT][9:0];
+      t.panel = shadow[MODEL_PANEL_CTRL][2:0];
       return t;
     endfunction
 
@@ -139,6 +140,7 @@
       write_register(REG_V_BACK, t.v_back);
       write_register(REG_V_ACTIVE, t.v_active);
       write_register(REG_V_FRONT, t.v_front);
+      write_register(MODEL_PANEL_CTRL, t.panel);
     endtask
 
     task set_layer(int k, bit enable, bit [1:0] format, int alpha, bit [31:0] base,
@@ -159,6 +161,7 @@
       end
       for (int a = REG_H_SYNC; a <= REG_V_FRONT; a++)
         write_register(a, saved[a]);
+      write_register(MODEL_PANEL_CTRL, saved[MODEL_PANEL_CTRL]);
       write_register(REG_LIST_BASE, saved[REG_LIST_BASE]);
       write_register(REG_LIST_SIZE, saved[REG_LIST_SIZE]);
       write_register(REG_LIST_TAIL, saved[REG_LIST_TAIL]);
@@ -295,6 +298,35 @@
       fail($sformatf("%s: no frame was shown after %0.1f ns", what, at));
     endtask
 
+    // PANEL LEVELS
+    // The pins must sit at the idle levels of a setting for a while.
+    task expect_idle_pins(logic [2:0] levels, string what, int clocks = 200);
+      logic [2:0] expected = panel_pins(levels, 0, 0, 0);
+      int wrong = 0;
+      repeat (clocks) begin
+        @(posedge pins.pix_clk);
+        if ({pins.lcd_de, pins.lcd_vsync, pins.lcd_hsync} !== expected || pins.lcd_data !== 24'd0)
+          wrong++;
+      end
+      expect_true($sformatf("%s: de, vsync, hsync at %03b in %0d of %0d pixel clocks, idle levels of PANEL_CTRL %0d are %03b",
+                            what, {pins.lcd_de, pins.lcd_vsync, pins.lcd_hsync}, wrong, clocks, levels, expected),
+                  wrong == 0);
+    endtask
+
+    // The frame that started nearest a time was shown whole, with the given levels.
+    task expect_frame_levels(realtime start, logic [2:0] levels, string what);
+      frame_record_t f;
+      string seen = "not found";
+      foreach (board.shown[i])
+        if (board.shown[i].start > start - PIX_PERIOD && board.shown[i].start < start + PIX_PERIOD) begin
+          f = board.shown[i];
+          seen = $sformatf("shown with levels %0d, %0d active lines%s", f.levels, f.lines,
+                           f.failed ? " and a fault" : "");
+        end
+      expect_true($sformatf("%s: frame from %0.1f ns %s, expected levels %0d", what, start, seen, levels),
+                  seen != "not found" && f.levels == levels && !f.failed && f.lines > 0);
+    endtask
+
     task wait_panel_idle(realtime timeout);
       realtime limit = $realtime + timeout;
       while (panel.idle_since < 0 && $realtime < limit)
@@ -343,6 +375,7 @@
         "workload": watchdog = 3.0e6;
         "reset_lines": watchdog = 10.0e6;
         "reset_commit": watchdog = 8.0e6;
+        "standby": watchdog = 6.0e6;
         default: watchdog = 4.0e6;
       endcase
       fork
--- a/tb/panel_monitor.sv
+++ b/tb/panel_monitor.sv
@@ -1,5 +1,6 @@
 module panel_monitor
   import abelia_pkg::*;
+  import abelia_model::*;
   import abelia_bench::*;
   import abelia_scoreboard::*;
 (
@@ -19,9 +20,10 @@
   bit in_line = 0;
   bit in_hsync = 0;
   bit first_after_idle = 1;
-  bit hsync_before = 1;
-  bit vsync_before = 1;
-  bit de_before = 0;
+  bit hsync_was_on = 0;
+  bit vsync_was_on = 0;
+  bit de_was_on = 0;
+  logic [2:0] pins_before = 3'b011;
   int clock_in_line = 0;
   int quiet_clocks = 0;
   line_shape_t shape;
@@ -36,9 +38,46 @@
     in_line = 0;
   endfunction
 
+  function automatic void start_line(realtime at);
+    if (in_line)
+      finish_line(clock_in_line);
+    in_line = 1;
+    in_hsync = 1;
+    clock_in_line = 0;
+    shape.start = at;
+    shape.hsync_clocks = 0;
+    shape.de_start = -1;
+    shape.de_clocks = 0;
+    shape.de_pulses = 0;
+    shape.length = 0;
+    shape.vsync_low = 0;
+    shape.vsync_steady = 1;
+    shape.data_clean = 1;
+    pixels.delete();
+    panel.lines++;
+    panel.last_line_start = at;
+    panel.idle_since = -1;
+  endfunction
+
+  function automatic void start_frame(realtime at, logic [2:0] prior);
+    board.frame_begin(at, first_after_idle, panel.levels, prior);
+    panel.frames++;
+    panel.frame_started = at;
+    panel.line_in_frame = 0;
+    first_after_idle = 0;
+  endfunction
+
   always @(posedge pix_clk) begin
     bit line_start;
+    logic [2:0] pins;
+    logic [2:0] on;
+    logic [2:0] prior;
+    logic [2:0] started;
+    bit go_on;
+    int sync;
 
+    pins = {lcd_de, lcd_vsync, lcd_hsync};
+    prior = panel.levels;
     if (!pix_rst_n) begin
       if (panel.enabled && (lcd_de !== 1'b0 || lcd_hsync !== 1'b1 || lcd_vsync !== 1'b1 || lcd_data !== 24'd0)) begin
         reset_faults++;
@@ -54,51 +93,70 @@
       if (panel.idle_since < 0)
         panel.idle_since = $realtime;
       quiet_clocks = 0;
+      panel.levels = 0;
     end
     else if (panel.enabled) begin
       if ($isunknown({lcd_data, lcd_hsync, lcd_vsync, lcd_de}))
         fail("panel output unknown out of pix reset");
-      line_start = hsync_before && !lcd_hsync;
 
-      if (line_start) begin
-        if (in_line)
-          finish_line(clock_in_line);
-        in_line = 1;
-        in_hsync = 1;
-        clock_in_line = 0;
-        shape.start = $realtime;
-        shape.hsync_clocks = 0;
-        shape.de_start = -1;
-        shape.de_clocks = 0;
-        shape.de_pulses = 0;
-        shape.length = 0;
-        shape.vsync_low = !lcd_vsync;
-        shape.vsync_steady = 1;
-        shape.data_clean = 1;
-        pixels.delete();
-        panel.lines++;
-        panel.last_line_start = $realtime;
-        panel.idle_since = -1;
-        if (!lcd_vsync && (vsync_before || first_after_idle)) begin
-          board.frame_begin($realtime, first_after_idle);
-          panel.frames++;
-          panel.frame_started = $realtime;
-          panel.line_in_frame = 0;
-          first_after_idle = 0;
+      // LEVEL CHANGES
+      // At a frame start the pins show the new levels directly: hsync and vsync at their active
+      // levels, lcd_de at its idle one. A frame may start only where the frame in progress may end.
+      if (in_line && board.in_frame && board.frame_may_end(panel.line_in_frame + 1, clock_in_line)) begin
+        go_on = board.frame_may_go_on(panel.line_in_frame + 1) && pins == panel_pins(panel.levels, 1, 0, 0);
+        if (pins != panel.levels && !go_on && board.levels_possible($realtime, 0, pins)) begin
+          if (pins == panel_pins(panel.levels, 0, 0, 0))
+            fail("bench: standby and a change of both sync levels meet at one frame end");
+          panel.levels = pins;
+        end
+      end
+      else if (!in_line && first_after_idle && pins != panel_pins(panel.levels, 0, 0, 0) && pins != panel.levels) begin
+        started = pins ^ 3'b001;
+        sync = board.sync_clocks($realtime, 1, started);
+        if (board.levels_possible($realtime, 1, pins))
+          panel.levels = pins;
+
+        // A first hsync pulse with no leading edge shows only its end, so the line and the frame
+        // are started where the pulse began.
+        else if (started[0] != panel.levels[0] && sync > 0 && board.levels_possible($realtime, 1, started)) begin
+          panel.levels = started;
+          start_line($realtime - sync * PIX_PERIOD);
+          start_frame($realtime - sync * PIX_PERIOD, prior);
+          shape.hsync_clocks = sync;
+          shape.vsync_low = 1;
+          in_hsync = 0;
+          clock_in_line = sync;
+          hsync_was_on = 1;
+          vsync_was_on = 1;
+          de_was_on = 0;
+          quiet_clocks = 0;
         end
+      end
+
+      // LINES AND FRAMES
+      on = panel_states(panel.levels, pins);
+      line_start = !hsync_was_on && on[0];
+      if (line_start) begin
+        start_line($realtime);
+        shape.vsync_low = on[1];
+        if (on[1] && (!vsync_was_on || first_after_idle))
+          start_frame($realtime, prior);
         else
           panel.line_in_frame++;
       end
+      if (board.in_frame)
+        for (int i = 0; i < 3; i++)
+          board.pin_edges[i] += int'(pins[i] != pins_before[i]);
 
       if (in_line) begin
-        if (in_hsync && !lcd_hsync)
+        if (in_hsync && on[0])
           shape.hsync_clocks++;
         else
           in_hsync = 0;
-        if (!line_start && lcd_vsync != vsync_before)
+        if (!line_start && on[1] != vsync_was_on)
           shape.vsync_steady = 0;
-        if (lcd_de) begin
-          if (!de_before || line_start) begin
+        if (on[2]) begin
+          if (!de_was_on || line_start) begin
             shape.de_pulses++;
             if (shape.de_start < 0)
               shape.de_start = clock_in_line;
@@ -110,14 +168,14 @@
           shape.data_clean = 0;
         clock_in_line++;
       end
-      else if (lcd_de || lcd_data != 0 || !lcd_vsync || !lcd_hsync) begin
+      else if (|on || lcd_data != 0) begin
         idle_faults++;
         if (idle_faults <= 3)
-          fail($sformatf("panel outputs not idle between frames: de %b hsync %b vsync %b data %06h",
-                         lcd_de, lcd_hsync, lcd_vsync, lcd_data));
+          fail($sformatf("panel outputs not idle between frames: de %b hsync %b vsync %b data %06h at levels %0d",
+                         lcd_de, lcd_hsync, lcd_vsync, lcd_data, panel.levels));
       end
 
-      if (lcd_hsync && !lcd_de)
+      if (!on[0] && !on[2])
         quiet_clocks++;
       else
         quiet_clocks = 0;
@@ -128,9 +186,11 @@
         panel.idle_since = $realtime - IDLE_CLOCKS * PIX_PERIOD;
       end
     end
-    hsync_before = lcd_hsync;
-    vsync_before = lcd_vsync;
-    de_before = lcd_de;
+    on = panel_states(panel.levels, pins);
+    hsync_was_on = on[0];
+    vsync_was_on = on[1];
+    de_was_on = on[2];
+    pins_before = pins;
   end
 
 endmodule
--- a/tb/runs_control.svh
+++ b/tb/runs_control.svh
@@ -14,6 +14,7 @@
       int first;
       int last;
 
+      write_register(MODEL_PANEL_CTRL, 32'd5);
       fork
         begin
           int traffic_first;
@@ -26,7 +27,9 @@
           end
         end
       join_none
-      #($urandom_range(50, 400));
+
+      // The write leaves the task on a ring edge, and the reset is kept off the edges.
+      #($urandom_range(50, 400) + 0.3);
       resets.assert_reset(0, 0, 1);
       #(200 + $urandom_range(0, 100));
       @(posedge pins.ring_clk);
@@ -49,6 +52,7 @@
       expect_register(REG_LAYER3_STRIDE, 0, '1, " (decoy header in a data word)");
       expect_register(REG_LAYER3_BASE, after, '1, " (first frame after an idle cycle)");
       expect_register(REG_CONTROL, 1, '1, " after ring reset");
+      expect_register(MODEL_PANEL_CTRL, 0, '1, " after ring reset");
     endtask
 
     task run_ring();
@@ -61,7 +65,7 @@
       int line;
 
       // reset values
-      expect_register(REG_ID, BLOCK_ID);
+      expect_register(REG_ID, MODEL_ID);
       expect_register(REG_CONTROL, 1);
       expect_register(REG_COMMIT, 0);
       expect_register(REG_LIST_HEAD, 0);
@@ -81,6 +85,7 @@
       expect_register(REG_V_BACK, 20);
       expect_register(REG_V_ACTIVE, 600);
       expect_register(REG_V_FRONT, 12);
+      expect_register(MODEL_PANEL_CTRL, 0);
       wait_core(100);
       read_status(busy, vblank, standby, line);
       expect_equal("STATUS.busy after reset", busy, 0);
@@ -103,6 +108,10 @@
         write_register(a, 32'hFFFF_FFFF);
         expect_register(a, 32'h0000_03FF);
       end
+      write_register(MODEL_PANEL_CTRL, 32'hFFFF_FFFF);
+      expect_register(MODEL_PANEL_CTRL, 32'h0000_0007);
+      write_register(MODEL_PANEL_CTRL, 32'hFFFF_FFFA);
+      expect_register(MODEL_PANEL_CTRL, 32'h0000_0002);
       write_register(REG_CONTROL, 32'hFFFF_FFFF);
       expect_register(REG_CONTROL, 1);
       write_register(REG_LIST_BASE, 32'h00AB_CD40);
@@ -110,7 +119,7 @@
       write_register(REG_LIST_SIZE, 32'h0001_2340);
       expect_register(REG_LIST_SIZE, 32'h0001_2340);
       write_register(REG_ID, 0);
-      expect_register(REG_ID, BLOCK_ID, '1, " after a write");
+      expect_register(REG_ID, MODEL_ID, '1, " after a write");
       write_register(REG_STATUS, 32'hFFFF_FFFF);
       read_status(busy, vblank, standby, line);
       expect_equal("STATUS.busy after a write to STATUS", busy, 0);
@@ -190,12 +199,12 @@
         ring.wait_tag(ring.tag_count);
         shadow_reset();
         expect_register(REG_LAYER3_STRIDE, 0, '1, " after back-to-back frames across a ring reset");
-        expect_register(REG_ID, BLOCK_ID, '1, " after back-to-back frames across a ring reset");
+        expect_register(REG_ID, MODEL_ID, '1, " after back-to-back frames across a ring reset");
       end
 
       // line counter through a frame of 532 short lines, so that every bit of it is seen set and clear
       begin
-        timing_settings_t tall = '{h_sync: 11'd4, h_back: 11'd4, h_active: 11'd16, h_front: 11'd16,
+        timing_settings_t tall = '{panel: 3'd3, h_sync: 11'd4, h_back: 11'd4, h_active: 11'd16, h_front: 11'd16,
                                    v_sync: 10'd2, v_back: 10'd3, v_active: 10'd520, v_front: 10'd7};
         bit [9:0] ones = 0;
         bit [9:0] zeros = 0;
@@ -404,7 +413,7 @@
 
       // frame-start flag cleared around its event
       begin
-        timing_settings_t race = '{h_sync: 11'd4, h_back: 11'd8, h_active: 11'd64, h_front: 11'd624,
+        timing_settings_t race = '{panel: 3'd4, h_sync: 11'd4, h_back: 11'd8, h_active: 11'd64, h_front: 11'd624,
                                    v_sync: 10'd1, v_back: 10'd1, v_active: 10'd1, v_front: 10'd1};
         int offsets[9] = '{-6, -3, -1, 0, 1, 2, 4, 8, 14};
         realtime frame_time = line_clocks(race) * frame_lines(race) * PIX_PERIOD;
--- a/tb/runs_display.svh
+++ b/tb/runs_display.svh
@@ -286,6 +286,38 @@
       commit("layer 2 on again");
       wait_frames(2);
 
+      // PANEL LEVELS
+      // Every bit is set and cleared by commits in mid-frame. The frame under way keeps its levels, and
+      // the next one has the new levels from its first pixel clock, with every pulse whole.
+      begin
+        logic [2:0] settings[8] = '{3'd1, 3'd3, 3'd7, 3'd6, 3'd4, 3'd5, 3'd2, 3'd5};
+        logic [2:0] was = 3'd0;
+        bit [1:0] shown_bits[3] = '{2'b00, 2'b00, 2'b00};
+        realtime committed_in[8];
+        foreach (settings[i]) begin
+          write_register(MODEL_PANEL_CTRL, settings[i]);
+          wait_line($urandom_range(0, 5));
+          #($urandom_range(0, 12000) + $urandom_range(0, 999) / 1000.0);
+          commit($sformatf("panel levels %0d in mid-frame", settings[i]));
+          committed_in[i] = panel.frame_started;
+          wait_frames(1);
+        end
+        wait_frames(1);
+        foreach (settings[i]) begin
+          expect_frame_levels(committed_in[i], was, $sformatf("frame in which PANEL_CTRL %0d was committed", settings[i]));
+          expect_frame_levels(committed_in[i] + frame_time, settings[i],
+                              $sformatf("frame after PANEL_CTRL %0d was committed", settings[i]));
+          was = settings[i];
+        end
+        foreach (board.shown[f])
+          if (board.shown[f].start > committed_in[0] - PIX_PERIOD && !board.shown[f].failed
+              && board.shown[f].lines == TIMING_SMALL.v_active)
+            for (int b = 0; b < 3; b++)
+              shown_bits[b][board.shown[f].levels[b]] = 1'b1;
+        for (int b = 0; b < 3; b++)
+          expect_equal($sformatf("settings of PANEL_CTRL bit %0d shown in whole frames", b), shown_bits[b], 2'b11);
+      end
+
       // standby entered mid-frame and left at random pixel-clock phases
       for (int i = 0; i < 5; i++) begin
         int fetched;
@@ -293,6 +325,7 @@
         set_standby(1);
         wait_panel_idle(200000);
         wait_core(400);
+        expect_idle_pins(i < 4 ? 3'd5 : 3'd6, $sformatf("outputs in standby %0d", i));
         read_status(busy, vblank, standby, line);
         expect_equal("STATUS standby bit in standby", standby, 1);
         fetched = axi.beats_read[1] + axi.beats_read[2] + axi.beats_read[3] + axi.beats_read[4];
@@ -304,9 +337,12 @@
           set_timing(TIMING_OTHER);
           commit("other timing in standby");
         end
+        // Both syncs change level, so the first frame shows no leading edge on either.
         if (i == 3) begin
           set_timing(TIMING_SMALL);
-          commit("small timing in standby");
+          write_register(MODEL_PANEL_CTRL, 3'd6);
+          commit("small timing and PANEL_CTRL 6 in standby");
+          expect_idle_pins(3'd5, "outputs after a commit of PANEL_CTRL 6 in standby", 500);
         end
         frames_seen = panel.frames;
         set_standby(0);
@@ -314,7 +350,9 @@
         wait_frames(1);
         expect_true($sformatf("frame started %0.0f ns after standby was cleared", panel.frame_started - cleared_at),
                     panel.frame_started - cleared_at < 2000);
+        frame_at = panel.frame_started;
         wait_frames(1);
+        expect_frame_levels(frame_at, i < 3 ? 3'd5 : 3'd6, $sformatf("first frame after standby %0d", i));
         read_status(busy, vblank, standby, line);
         expect_equal("STATUS standby bit while running", standby, 0);
         check_line_counter();
--- a/tb/runs_resets.svh
+++ b/tb/runs_resets.svh
@@ -1,10 +1,10 @@
     // RESET HELPERS
     localparam timing_settings_t TIMING_A = '{
-      h_sync: 11'd4, h_back: 11'd8, h_active: 11'd128, h_front: 11'd560,
+      panel: 3'd5, h_sync: 11'd4, h_back: 11'd8, h_active: 11'd128, h_front: 11'd560,
       v_sync: 10'd1, v_back: 10'd1, v_active: 10'd2, v_front: 10'd1
     };
     localparam timing_settings_t TIMING_B = '{
-      h_sync: 11'd6, h_back: 11'd6, h_active: 11'd120, h_front: 11'd570,
+      panel: 3'd2, h_sync: 11'd6, h_back: 11'd6, h_active: 11'd120, h_front: 11'd570,
       v_sync: 10'd2, v_back: 10'd1, v_active: 10'd2, v_front: 10'd2
     };
 
@@ -24,7 +24,7 @@
           ring.read_register(REG_ID, data, acted);
           if (acted) begin
             background_reads++;
-            expect_equal("ID read beside a reset", data, BLOCK_ID);
+            expect_equal("ID read beside a reset", data, MODEL_ID);
           end
           repeat ($urandom_range(1, 6)) @(posedge pins.ring_clk);
         end
@@ -148,10 +148,13 @@
       realtime at;
       int tag;
 
+      timing_settings_t inverted = TIMING_SMALL;
+
+      inverted.panel = 3'd7;
       axi.configure(90, 3, 12, 5, 1);
       memory_fill_random(TARGET_AREA, 64 * STRIDE);
       memory_fill_random(SOURCE_AREA, 64 * STRIDE);
-      bring_up_display(TIMING_SMALL);
+      bring_up_display(inverted);
       background_ring();
 
       // core reset alone, with a commit landing in the first ring edge after it
@@ -211,6 +214,7 @@
       resets.pulse(0, 1, 0);
       wait_core(500);
       expect_true("panel idle after a pix reset in standby", panel.idle_since > 0);
+      expect_idle_pins(3'd0, "outputs after a pix reset in standby");
       commit("timing again after pix reset");
       set_standby(0);
       wait_frames(2);
@@ -493,7 +497,7 @@
         wait_line(2);
         list_start($sformatf("drawing under line trial %0d", i));
         if (at_de)
-          while (!pins.lcd_de)
+          while (!(pins.lcd_de ^ panel.levels[2]))
             @(posedge pins.pix_clk);
         mark = panel.last_line_start + (at_de ? (TIMING_A.h_sync + TIMING_A.h_back + TIMING_A.h_active) * PIX_PERIOD
                                               : line_clocks(TIMING_A) * PIX_PERIOD);
@@ -508,6 +512,7 @@
         else begin
           wait_core(300);
           expect_true($sformatf("panel in standby after pix reset %0d", i), panel.idle_since > 0);
+          expect_idle_pins(3'd0, $sformatf("outputs after pix reset %0d with PANEL_CTRL 5 in effect", i));
           commit($sformatf("timing again after pix reset %0d", i));
           set_standby(0);
           wait_frames(2);
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -28,6 +28,7 @@
     int      lines;                // active lines compared
     int      black;                // black lines let through after a core reset
     bit      failed;
+    logic [2:0] levels;            // PANEL_CTRL in effect at the pins
   } frame_record_t;
 
   class layer_choice;
@@ -72,6 +73,9 @@
     int layer_error_line[4];
     int events_seen = 0;
     bit frame_failed;
+    logic [2:0] frame_levels;
+    logic [2:0] levels_before;     // in effect at the pins up to the frame start
+    int pin_edges[3];              // hsync, vsync, de toggles since the frame start
 
     // COUNTS
     int frames_checked = 0;
@@ -154,10 +158,70 @@
     endfunction
 
     // FRAMES
-    function void frame_begin(realtime at, bit first_after_idle);
+    // Timing settings, with their panel levels, that a frame starting at the given time may use
+    function void timing_candidates(realtime at, bit first_after_idle, output timing_choice list[$]);
       realtime limit;
       timing_choice definite_timing;
 
+      // Timing committed before the standby clear is in force for the first frame.
+      limit = at - margin;
+      if (first_after_idle && standby_cleared_at > last_pix_reset && standby_cleared_at > limit)
+        limit = standby_cleared_at;
+      foreach (timing_history[i]) begin
+        timing_choice t = timing_history[i];
+        if (!t.maybe && (t.immediate ? t.at <= at : t.at <= limit))
+          definite_timing = t;
+      end
+      list.delete();
+      list.push_back(definite_timing);
+      foreach (timing_history[i]) begin
+        timing_choice t = timing_history[i];
+        if (!t.immediate && t.at <= at + margin && t.at > definite_timing.at && (t.maybe || t.at > limit))
+          list.push_back(t);
+      end
+    endfunction
+
+    function bit levels_possible(realtime at, bit first_after_idle, logic [2:0] levels);
+      timing_choice list[$];
+      timing_candidates(at, first_after_idle, list);
+      foreach (list[i])
+        if (list[i].timing.panel == levels)
+          return 1;
+      return 0;
+    endfunction
+
+    // Sync length of the settings with these levels, or -1 when none or several differ
+    function int sync_clocks(realtime at, bit first_after_idle, logic [2:0] levels);
+      timing_choice list[$];
+      int clocks = -1;
+      timing_candidates(at, first_after_idle, list);
+      foreach (list[i])
+        if (list[i].timing.panel == levels) begin
+          if (clocks >= 0 && clocks != list[i].timing.h_sync)
+            return -1;
+          clocks = list[i].timing.h_sync;
+        end
+      return clocks;
+    endfunction
+
+    // The frame in progress may end after this many lines, or may go on.
+    function bit frame_may_end(int lines, int clocks);
+      foreach (frame_timings[i])
+        if (frame_lines(frame_timings[i].timing) == lines && line_clocks(frame_timings[i].timing) == clocks)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit frame_may_go_on(int lines);
+      foreach (frame_timings[i])
+        if (frame_lines(frame_timings[i].timing) > lines)
+          return 1;
+      return 0;
+    endfunction
+
+    function void frame_begin(realtime at, bit first_after_idle, logic [2:0] levels, logic [2:0] prior);
+      timing_choice kept[$];
+
       if (in_frame)
         frame_end(0, at);
       if (!synced)
@@ -167,25 +231,25 @@
       frame_first = first_after_idle;
       line_index = 0;
       frame_failed = 0;
+      frame_levels = levels;
+      levels_before = prior;
+      foreach (pin_edges[i])
+        pin_edges[i] = 0;
       foreach (layer_error_line[k])
         layer_error_line[k] = 1 << 20;
-      frame_timings.delete();
       frame_layers.delete();
+      timing_candidates(at, first_after_idle, frame_timings);
 
-      // Timing committed before the standby clear is in force for the first frame.
-      limit = at - margin;
-      if (first_after_idle && standby_cleared_at > last_pix_reset && standby_cleared_at > limit)
-        limit = standby_cleared_at;
-      foreach (timing_history[i]) begin
-        timing_choice t = timing_history[i];
-        if (!t.maybe && (t.immediate ? t.at <= at : t.at <= limit))
-          definite_timing = t;
-      end
-      frame_timings.push_back(definite_timing);
-      foreach (timing_history[i]) begin
-        timing_choice t = timing_history[i];
-        if (!t.immediate && t.at <= at + margin && t.at > definite_timing.at && (t.maybe || t.at > limit))
-          frame_timings.push_back(t);
+      // the levels seen at the frame start pick among the settings
+      foreach (frame_timings[i])
+        if (frame_timings[i].timing.panel == levels)
+          kept.push_back(frame_timings[i]);
+      if (kept.size() > 0)
+        frame_timings = kept;
+      else begin
+        fail($sformatf("frame from %0.1f ns started with panel levels %0d, expected %0d (%s)", at, levels,
+                       frame_timings[0].timing.panel, frame_timings[0].name));
+        frame_failed = 1;
       end
 
       layers_chosen = 0;
@@ -242,6 +306,7 @@
     // The frame ends at the next frame start, when the outputs go idle, or when pix reset cuts it.
     function void frame_end(bit idle, realtime at);
       bit complete = 0;
+      timing_settings_t done;
       if (!in_frame)
         return;
       in_frame = 0;
@@ -253,15 +318,32 @@
         record.lines = frame_active_lines;
         record.black = frame_black_lines;
         record.failed = frame_failed;
+        record.levels = frame_levels;
         shown.push_back(record);
       end
       foreach (frame_timings[i])
-        if (line_index == frame_lines(frame_timings[i].timing))
+        if (line_index == frame_lines(frame_timings[i].timing)) begin
           complete = 1;
+          done = frame_timings[i].timing;
+        end
       if (!complete && !(at >= cut_from && at <= cut_to + 3 * margin) && !frame_failed)
         fail($sformatf("frame from %0.1f ns ended after %0d lines, expected %0d (%s)",
                        frame_start, line_index, frame_lines(frame_timings[0].timing),
                        timing_text(frame_timings[0].timing)));
+
+      // Every pulse has both edges at the pins, except a first pulse whose active level is the idle
+      // level before the frame, and lcd_de changes once at the frame start when its idle level does.
+      if (complete && !(at >= cut_from && at <= cut_to + 3 * margin)) begin
+        int expected[3];
+        expected[0] = 2 * frame_lines(done) - int'(frame_levels[0] != levels_before[0]);
+        expected[1] = 2 - int'(frame_levels[1] != levels_before[1]);
+        expected[2] = 2 * int'(done.v_active) + int'(frame_levels[2] != levels_before[2]);
+        checks++;
+        if (pin_edges != expected)
+          fail($sformatf("frame from %0.1f ns with levels %0d after %0d: hsync, vsync, de changed %0d, %0d, %0d times, expected %0d, %0d, %0d",
+                         frame_start, frame_levels, levels_before, pin_edges[0], pin_edges[1], pin_edges[2],
+                         expected[0], expected[1], expected[2]));
+      end
     endfunction
 
     function bit shape_fits(timing_settings_t t, int index, line_shape_t s);
