--- a/rtl/abelia_pkg.sv
+++ b/rtl/abelia_pkg.sv
@@ -4,7 +4,7 @@
   // SIZING
   localparam int LANES = 1;              // pixel lanes of the pixel processor, 1 to 4
   localparam logic [5:0] NODE_ID = 6'h01; // ring node address of this block
-  localparam logic [31:0] BLOCK_ID = 32'h4744_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4744_0002;
 
   // PANEL
   localparam int LINE_PIXELS = 1024;
@@ -32,6 +32,7 @@
   localparam logic [7:0] REG_V_BACK      = 8'h25;
   localparam logic [7:0] REG_V_ACTIVE    = 8'h26;
   localparam logic [7:0] REG_V_FRONT     = 8'h27;
+  localparam logic [7:0] REG_PANEL_CTRL  = 8'h28;
 
   // FLAG BITS
   localparam int FLAG_FETCH_ERROR = 0;
@@ -79,7 +80,9 @@
     logic [31:0] tail;
   } list_settings_t;
 
+  // The panel levels lead the struct, so the other fields keep their bit positions.
   typedef struct packed {
+    logic [2:0]  panel;           // hsync active high, vsync active high, de active low
     logic [10:0] h_sync;
     logic [10:0] h_back;
     logic [10:0] h_active;
@@ -92,6 +95,7 @@
 
   // 1024x600 panel, 1,344 clocks a line and 635 lines a frame
   localparam timing_settings_t TIMING_DEFAULT = '{
+    panel:    3'd0,
     h_sync:   11'd20,
     h_back:   11'd140,
     h_active: 11'd1024,
--- a/rtl/display_controller.sv
+++ b/rtl/display_controller.sv
@@ -46,6 +46,7 @@
   logic                 active_end;
   logic                 pair;
   logic [1:0]           line_ready;
+  logic [2:0]           panel_levels;
   logic                 hsync_on;
   logic                 vsync_on;
   logic                 data_enable;
@@ -113,6 +114,7 @@
     .request_line (next_line),
     .active_end,
     .pair,
+    .panel_levels,
     .hsync_on,
     .vsync_on,
     .data_enable,
@@ -129,6 +131,7 @@
     .clock (pix_clock),
     .reset_n (pix_reset_n),
     .running,
+    .panel_levels,
     .hsync_on,
     .vsync_on,
     .data_enable,
--- a/rtl/display_timing.sv
+++ b/rtl/display_timing.sv
@@ -14,6 +14,7 @@
   output logic [ROW_BITS-1:0]  request_line,
   output logic                 active_end,
   output logic                 pair,
+  output logic [2:0]           panel_levels,    // PANEL_CTRL in effect
   output logic                 hsync_on,
   output logic                 vsync_on,
   output logic                 data_enable,
@@ -88,6 +89,16 @@
     end
   end
 
+  // PANEL LEVELS
+  // Unlike the timing copy these take the pix reset, so idle outputs show the reset levels after it.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      panel_levels <= '0;
+    end else if (frame_begin) begin
+      panel_levels <= timing_settings.panel;
+    end
+  end
+
   // COUNTERS
   // These registers feed holding registers of crossings, so they take the synchronous clear.
   always_ff @(posedge clock) begin
--- a/rtl/panel_output.sv
+++ b/rtl/panel_output.sv
@@ -5,6 +5,7 @@
   input  logic                 clock,
   input  logic                 reset_n,
   input  logic                 running,
+  input  logic [2:0]           panel_levels,    // hsync high, vsync high, de low
   input  logic                 hsync_on,
   input  logic                 vsync_on,
   input  logic                 data_enable,
@@ -53,7 +54,8 @@
   end
 
   // SIDEBAND DELAY
-  // Syncs and data enable follow the reads through the macro and its data register.
+  // Syncs and data enable follow the reads through the macro and its data register. The panel levels
+  // change with the first sync of a frame, so they are applied here and reach the pins with it.
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       running_stage[3:1] <= '0;
@@ -66,9 +68,9 @@
       end
     end else begin
       running_stage[3:1] <= running_stage[2:0];
-      hsync_delay <= {hsync_delay[2:1], hsync_on};
-      vsync_delay <= {vsync_delay[2:1], vsync_on};
-      enable_delay <= {enable_delay[2:1], data_enable};
+      hsync_delay <= {hsync_delay[2:1], hsync_on ^ panel_levels[0]};
+      vsync_delay <= {vsync_delay[2:1], vsync_on ^ panel_levels[1]};
+      enable_delay <= {enable_delay[2:1], data_enable ^ panel_levels[2]};
       visible_delay <= {visible_delay[2:1], visible};
       select_delay[1] <= select;
       select_delay[2] <= select_delay[1];
--- a/rtl/shadow_registers.sv
+++ b/rtl/shadow_registers.sv
@@ -80,6 +80,7 @@
         REG_V_BACK: timing_shadow.v_back <= write_data[9:0];
         REG_V_ACTIVE: timing_shadow.v_active <= write_data[9:0];
         REG_V_FRONT: timing_shadow.v_front <= write_data[9:0];
+        REG_PANEL_CTRL: timing_shadow.panel <= write_data[2:0];
         default: ;
       endcase
       for (int n = 0; n < 4; n++) begin
@@ -142,6 +143,7 @@
       REG_V_BACK: read_data[9:0] = timing_shadow.v_back;
       REG_V_ACTIVE: read_data[9:0] = timing_shadow.v_active;
       REG_V_FRONT: read_data[9:0] = timing_shadow.v_front;
+      REG_PANEL_CTRL: read_data[2:0] = timing_shadow.panel;
       default: ;
     endcase
     for (int n = 0; n < 4; n++) begin
