--- a/model/abelia_model.sv
+++ b/model/abelia_model.sv
@@ -4,7 +4,7 @@
   import abelia_pkg::*;
 
   // IDENTIFIER AND PANEL LEVELS
-  localparam logic [31:0] MODEL_ID = 32'h4744_0002;
+  localparam logic [31:0] MODEL_ID = 32'h4744_0003;
   localparam logic [7:0] MODEL_PANEL_CTRL = 8'h28;      // bit 0 hsync high, 1 vsync high, 2 de low
 
   // Pins {lcd_de, lcd_vsync, lcd_hsync} for the given asserted states under a PANEL_CTRL setting. A set
--- a/tb/host.sv
+++ b/tb/host.sv
@@ -376,6 +376,7 @@
         "reset_lines": watchdog = 10.0e6;
         "reset_commit": watchdog = 8.0e6;
         "standby": watchdog = 6.0e6;
+        "errors": watchdog = 8.0e6;
         default: watchdog = 4.0e6;
       endcase
       fork
@@ -399,6 +400,7 @@
         "reset_commit": run_reset_commit();
         "reset_lines": run_reset_lines();
         "reset_status": run_reset_status();
+        "rle_rate": run_rle_rate();
         default: fail($sformatf("no run named %s", test));
       endcase
       finish_run();
--- a/tb/runs_control.svh
+++ b/tb/runs_control.svh
@@ -703,17 +703,70 @@
       rle_beside_layers();
     endtask
 
-    // RLE BESIDE FOUR LAYERS
-    // Every run is 150 pixels, so the unit keeps each stream word for 150 cycles, and the words of a
-    // stream burst stay in the master for about 2,400. Four layers are shown at the default line length
-    // meanwhile, and no line may underflow, because layer fetch goes before drawing reads.
-    task rle_beside_layers();
-      timing_settings_t t = TIMING_DEFAULT;
-      localparam int RUN = 150;
-      localparam int ROWS = 40;
+    // DRAWING BESIDE LAYERS
+    // Layers are shown at the default line length while RLE, COPY and BLEND draw, and no line may
+    // underflow, because layer fetch goes before drawing reads. The decoder keeps an RLE stream word for
+    // as many cycles as its run has pixels, so long runs hold stream words in the master while lines are
+    // fetched. Each draw lasts several panel lines. Its lines and the underflow flag are checked once
+    // two more lines have started, since a line fetched at the end of a draw is shown in the next one.
+    task draw_beside_layers(string what, words_t words, int width, int height, string layers = "four layers");
+      int failed_before = board.line_failures;
+      int lines_before;
+      int wrong_lines;
+      int wrong_pixels;
       bit [31:0] flags;
       words_t w;
 
+      clear_flags();
+      append(w, command_target(TARGET_AREA, STRIDE));
+      append(w, words);
+      draw(w, what);
+      lines_before = panel.lines;
+      while (panel.lines < lines_before + 2)
+        @(posedge pins.pix_clk);
+      read_register(REG_FLAGS, flags);
+      wrong_lines = board.line_failures - failed_before;
+      expect_equal($sformatf("underflow flag after %s beside %s", what, layers), flags[FLAG_UNDERFLOW], 0);
+      expect_equal($sformatf("wrong panel lines during %s beside %s", what, layers), wrong_lines, 0);
+      wrong_pixels = board.check_surface(what, TARGET_AREA, STRIDE, width, height);
+      $display("beside %s: %s: wrong lines %0d, underflow flag %0d, wrong pixels %0d", layers, what, wrong_lines,
+               flags[FLAG_UNDERFLOW], wrong_pixels);
+    endtask
+
+    // Stream of runs from a list of lengths, repeated until it covers the box with 64 bytes to spare
+    function void rle_runs_stream(bit [31:0] address, int pixels, int lengths[$]);
+      int covered = 0;
+      int words = 0;
+      while (covered < pixels) begin
+        int run = lengths[words % lengths.size()];
+        memory_write(address + 4 * words, {4'd0, 12'(run - 1), 16'($urandom)});
+        covered += run;
+        words++;
+      end
+      repeat (16) begin
+        memory_write(address + 4 * words, {4'd0, 12'($urandom), 16'($urandom)});
+        words++;
+      end
+    endfunction
+
+    // Rows of each RLE draw. The short runs decode slowest and still last a few lines. Runs of 150 and
+    // 200 pixels lie either side of the shortest run at which release 2.1 showed black lines, and take
+    // 40 rows, as the draw that found it did.
+    function int rle_rows(int run);
+      if (run <= 2)
+        return 2;
+      if (run <= 8)
+        return 8;
+      if (run <= 64 || run > 200)
+        return 16;
+      return 40;
+    endfunction
+
+    task rle_beside_layers();
+      timing_settings_t t = TIMING_DEFAULT;
+      int lengths[10] = '{1, 2, 7, 8, 64, 150, 200, 1023, 1024, 4096};
+      int mix[$];
+
       t.v_sync = 1;
       t.v_back = 1;
       t.v_active = 16;
@@ -721,24 +774,71 @@
       axi.configure(100, 8, 16, 0, 0);
       for (int k = 0; k < 4; k++)
         fill_layer_lines(k, t.v_active);
-      memory_fill_random(TARGET_AREA, ROWS * STRIDE);
-      for (int i = 0; i < 1024 * ROWS / RUN + 16; i++)
-        memory_write(RLE_AREA + 4 * i, {4'd0, 12'(RUN - 1), 16'($urandom)});
+      memory_fill_random(TARGET_AREA, 40 * STRIDE);
+      memory_fill_random(ALPHA_AREA, 16 * STRIDE);
       set_layer(0, 1, FORMAT_YUV422, 255, layer_area(0));
       set_layer(1, 1, FORMAT_RGB565, 96, layer_area(1));
       set_layer(2, 1, FORMAT_ARGB4444, 255, layer_area(2));
       set_layer(3, 1, FORMAT_ARGB4444, 160, layer_area(3));
       set_timing(t);
-      commit("four layers beside an RLE");
-      wait_frames(2);
-      clear_flags();
+      commit("four layers beside drawing");
+      wait_frames(1);
 
-      append(w, command_target(TARGET_AREA, STRIDE));
-      append(w, command_rle(0, 0, 1024, ROWS, RLE_AREA));
-      draw(w, "RLE of long runs beside four layers");
-      read_register(REG_FLAGS, flags);
-      expect_equal($sformatf("underflow flag after an RLE of %0d-pixel runs beside four layers", RUN),
-                   flags[FLAG_UNDERFLOW], 0);
-      void'(board.check_surface("RLE of long runs", TARGET_AREA, STRIDE, 1024, ROWS));
+      foreach (lengths[i]) begin
+        rle_runs_stream(RLE_AREA, 1024 * rle_rows(lengths[i]), '{lengths[i]});
+        draw_beside_layers($sformatf("an RLE of %0d-pixel runs", lengths[i]),
+                           command_rle(0, 0, 1024, rle_rows(lengths[i]), RLE_AREA), 1024, rle_rows(lengths[i]));
+      end
+
+      // short and long runs mixed, every length class in turn
+      for (int i = 0; i < 64; i++)
+        case (i % 4)
+          0: mix.push_back($urandom_range(1, 8));
+          1: mix.push_back($urandom_range(9, 199));
+          2: mix.push_back($urandom_range(200, 1024));
+          default: mix.push_back($urandom_range(1025, 4096));
+        endcase
+      rle_runs_stream(RLE_AREA, 1024 * 24, mix);
+      draw_beside_layers("an RLE of mixed runs", command_rle(0, 0, 1024, 24, RLE_AREA), 1024, 24);
+
+      draw_beside_layers("a COPY", command_copy(SOURCE_AREA, STRIDE, 0, 0, 0, 0, 1024, 16), 1024, 16);
+      draw_beside_layers("a BLEND", command_blend(200, ALPHA_AREA, STRIDE, 0, 0, 0, 0, 1024, 16), 1024, 16);
+
+      // COPY beside layers 1 and 3 alone, with a slow write channel
+      // COPY sources land in the FIFO of layers 1 and 3, and with writes slowed each source word waits
+      // there until its pixels are written. Source reads must therefore wait while those two layers have
+      // bursts of the line to issue, and the idle layers 0 and 2 give no such pause.
+      set_layer(0, 0, FORMAT_YUV422, 255, layer_area(0));
+      set_layer(2, 0, FORMAT_ARGB4444, 255, layer_area(2));
+      commit("layers 1 and 3 beside drawing");
       wait_frames(1);
+      axi.w_ready_percent = 5;
+      draw_beside_layers("a COPY with a slow write channel", command_copy(SOURCE_AREA, STRIDE, 0, 0, 0, 0, 1024, 4),
+                         1024, 4, "layers 1 and 3");
+      axi.w_ready_percent = 100;
+    endtask
+
+    // RLE DRAWING RATE
+    // Pixels per core cycle of RLE boxes whose runs all have one length, from the first drawing request
+    // to the last write beat, with the panel in standby and the workload's read latency of 8 to 16 cycles.
+    task run_rle_rate();
+      int lengths[5] = '{1, 4, 16, 64, 1024};
+
+      axi.configure(100, 8, 16, 0, 0);
+      memory_fill_random(TARGET_AREA, 16 * STRIDE);
+      list_setup(LIST_AREA, 16384);
+      foreach (lengths[i]) begin
+        int rows = lengths[i] < 16 ? 4 : 16;
+        real rate;
+        words_t w;
+        rle_runs_stream(RLE_AREA, 1024 * rows, '{lengths[i]});
+        append(w, command_target(TARGET_AREA, STRIDE));
+        append(w, command_rle(0, 0, 1024, rows, RLE_AREA));
+        axi.open_window();
+        draw(w, $sformatf("RLE rate at %0d-pixel runs", lengths[i]));
+        rate = window_rate(1024 * rows);
+        $display("FIGURE rle_pixels_per_cycle_run_%0d %0.3f", lengths[i], rate);
+        expect_true($sformatf("RLE of %0d-pixel runs measured", lengths[i]), rate > 0.0);
+        void'(board.check_surface($sformatf("RLE rate at %0d-pixel runs", lengths[i]), TARGET_AREA, STRIDE, 1024, rows));
+      end
     endtask
