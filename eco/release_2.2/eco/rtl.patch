diff --git a/rtl/abelia_pkg.sv b/rtl/abelia_pkg.sv
index 0cf0dd8..d52bb2e 100644
--- a/rtl/abelia_pkg.sv
+++ b/rtl/abelia_pkg.sv
@@ -4,7 +4,7 @@ package abelia_pkg;
   // SIZING
   localparam int LANES = 1;              // pixel lanes of the pixel processor, 1 to 4
   localparam logic [5:0] NODE_ID = 6'h01; // ring node address of this block
-  localparam logic [31:0] BLOCK_ID = 32'h4744_0002;
+  localparam logic [31:0] BLOCK_ID = 32'h4744_0003;
 
   // PANEL
   localparam int LINE_PIXELS = 1024;
diff --git a/rtl/pixel_planner.sv b/rtl/pixel_planner.sv
index e115d02..eec8bda 100644
--- a/rtl/pixel_planner.sv
+++ b/rtl/pixel_planner.sv
@@ -197,10 +197,14 @@ module pixel_planner
   assign slot_free = (4'(slots_taken - slots_used_count) < 4'(SLOTS));
 
   // RLE STREAM
-  // The source register walks the stream, read at most 64 bytes ahead of the
-  // decoder. A chunk of an RLE box is planned only for pixels that the words
-  // already asked for must cover (every word holds at least one pixel), so
-  // that its write request never waits on a read issued after it.
+  // The source register walks the stream one beat at a time, and a beat is
+  // asked for only once the decoder has taken every word asked for before.
+  // Both words then fit the stream's two holding registers in the memory
+  // port, so no stream word waits in the landing FIFO that layers 1 and 3
+  // share while the decoder spends up to 4,096 cycles on one run. A chunk of
+  // an RLE box is planned only for pixels that the words already asked for
+  // must cover (every word holds at least one pixel), so that its write
+  // request never waits on a read issued after it.
   logic [4:0]  stream_words;              // asked for and not yet decoded
   logic [17:0] slack;                     // pixels covered and not yet planned
   logic [11:0] loaded_extra;              // run of the word decoded last cycle, less one
@@ -210,9 +214,9 @@ module pixel_planner
   logic        stream_taken;
   logic [5:0]  planned;
 
-  assign stream_beats = 3'd4 - {1'b0, source[4:3]};
+  assign stream_beats = 3'd1;
   assign stream_active = (command == CMD_RLE) & (state != IDLE) & (state != FINISH) & (state != BOX_DEST);
-  assign stream_issue = stream_active & ~draw_read_valid & tag_room & (6'(stream_words) + {2'b00, stream_beats, 1'b0} <= 6'd16);
+  assign stream_issue = stream_active & ~draw_read_valid & tag_room & (stream_words == 5'd0);
   assign stream_taken = draw_read_valid & draw_read_ready & (select == SELECT_STREAM);
   assign planned = ((state == PUSH) && (command == CMD_RLE)) ? count : 6'd0;
 
