--- a/rtl/pixel_command.sv
+++ b/rtl/pixel_command.sv
@@ -285,4 +285,16 @@
 
   assign busy = (state != IDLE) | command_read_enable | read_pending | data_valid;
 
+  // HOLD CHECKS
+  // Each register below is written in some arms of the state case only. In the other arms the
+  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
+  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
+  // simulation from failing them on values that are still unknown before the reset.
+  read_pointer_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !(state inside {COLLECT, EXECUTE}))
+      -> command_read_pointer === $past(command_read_pointer));
+  received_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !(state inside {IDLE, COLLECT}))
+      -> received === $past(received));
+
 endmodule
--- a/rtl/pixel_datapath.sv
+++ b/rtl/pixel_datapath.sv
@@ -389,4 +389,16 @@
     end
   end
 
+  // HOLD CHECKS
+  // Each register below is written in some arms of the state case only. In the other arms the
+  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
+  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
+  // simulation from failing them on values that are still unknown before the reset.
+  remaining_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !chunk_pop && !(state inside {FILL, COPY, OPS}))
+      -> remaining === $past(remaining));
+  touched_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {OPS, DRAIN}))
+      -> touched === $past(touched));
+
 endmodule
--- a/rtl/pixel_packer.sv
+++ b/rtl/pixel_packer.sv
@@ -138,4 +138,28 @@
     end
   end
 
+  // HOLD CHECKS
+  // The output beat and the state below are written on a taken group or a flush only. Otherwise
+  // the equivalence reference leaves their next value open (x) behind a hold, and these checks
+  // fire if they change. A cycle in reset is left out, and case equality keeps a four-state
+  // simulation from failing them on pixels that were never written, which the beat carries as x.
+  out_data_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !emit && !(flush && (!out_valid || out_ready)))
+      -> out_data === $past(out_data));
+  out_strobe_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !emit && !(flush && (!out_valid || out_ready)))
+      -> out_strobe === $past(out_strobe));
+  out_last_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !emit && !(flush && (!out_valid || out_ready)))
+      -> out_last === $past(out_last));
+  held_strobe_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !take && !(flush && (!out_valid || out_ready)))
+      -> held_strobe === $past(held_strobe));
+  position_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !take && !(flush && (!out_valid || out_ready)))
+      -> position === $past(position));
+  flush_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !take && !(flush && (!out_valid || out_ready)))
+      -> flush === $past(flush));
+
 endmodule
--- a/rtl/pixel_planner.sv
+++ b/rtl/pixel_planner.sv
@@ -749,4 +749,49 @@
     end
   end
 
+  // HOLD CHECKS
+  // Each register below is written in some arms of the state case only. In the other arms the
+  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
+  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
+  // simulation from failing them on values that are still unknown before the reset.
+  after_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, POLY_EDGES}))
+      -> after === $past(after));
+  command_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, FINISH}))
+      -> command === $past(command));
+  rows_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, PUSH}))
+      -> rows === $past(rows));
+  address_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {BOX_DEST, ROW, PUSH, LINE_RUN, POLY_EDGES}))
+      -> address === $past(address));
+  remaining_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {BOX_DEST, ROW, PUSH, POLY_EDGES}))
+      -> remaining === $past(remaining));
+  kind_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, POLY_EDGES}))
+      -> kind === $past(kind));
+  count_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {SIZE, LINE_RUN, POLY_EDGES}))
+      -> count === $past(count));
+  beats_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {SIZE, LINE_CHUNK, POLY_EDGES}))
+      -> beats === $past(beats));
+  needs_dest_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, POLY_EDGES}))
+      -> needs_dest === $past(needs_dest));
+  chunk_open_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {LINE_ADDRESS, LINE_RUN, LINE_CHUNK}))
+      -> chunk_open === $past(chunk_open));
+  left_pending_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {POLY_ROW, POLY_EDGES}))
+      -> left_pending === $past(left_pending));
+  right_pending_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {POLY_ROW, POLY_EDGES}))
+      -> right_pending === $past(right_pending));
+  fill_pending_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {POLY_ROW, POLY_EDGES}))
+      -> fill_pending === $past(fill_pending));
+
 endmodule
--- a/rtl/pixel_polygon.sv
+++ b/rtl/pixel_polygon.sv
@@ -317,4 +317,28 @@
     end
   end
 
+  // HOLD CHECKS
+  // Each register below is written in some arms of the state case only. In the other arms the
+  // equivalence reference leaves its next value open (x) behind a hold, and these checks fire if
+  // the register changes there. A cycle in reset is left out, and case equality keeps a four-state
+  // simulation from failing them on values that are still unknown before the reset.
+  top_valid_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, SPIN}))
+      -> top_valid === $past(top_valid));
+  row_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, SETUP_WAIT, ROW_OUTPUT}))
+      -> row === $past(row));
+  bottom_row_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {IDLE, SETUP_WAIT}))
+      -> bottom_row === $past(bottom_row));
+  found_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {SPIN, ROW_PASS, ROW_OUTPUT}))
+      -> found === $past(found));
+  spin_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {SETUP_WAIT, SETUP_DIVIDE, SPIN, ROW_PASS}))
+      -> spin === $past(spin));
+  spin_to_rows_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && !abort && !(state inside {SETUP_WAIT, SETUP_DIVIDE, SPIN}))
+      -> spin_to_rows === $past(spin_to_rows));
+
 endmodule
--- a/rtl/pixel_span.sv
+++ b/rtl/pixel_span.sv
@@ -305,4 +305,10 @@
     end
   end
 
+  // The read index wraps from ENTRIES - 1 to 0. At 3 it would read past the end of entry, and
+  // beat_data and beat_strobe would carry x. The check looks at each step out of reset, so that
+  // an index that is still unknown or random before the reset does not count.
+  queue_read_in_range: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
+    $past(reset_n === 1'b1 && entry_read !== 2'd3) -> entry_read !== 2'd3);
+
 endmodule
