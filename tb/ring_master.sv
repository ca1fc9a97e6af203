package abelia_ring;
  timeunit 1ns;
  timeprecision 1ps;

  import abelia_pkg::*;
  import abelia_bench::*;

  typedef struct {
    bit        valid;
    bit [15:0] data;
    int        tag;
  } slot_t;

  // What the node took at one clock edge, as the specification frames it
  typedef struct {
    bit        valid;
    bit [15:0] data;
    int        tag;
    bit        active;             // node out of reset at this edge
    int        frame;              // -1 for a word outside any frame
    int        position;           // 0 header, 1 high data, 2 low data, 3 and up ignored
  } taken_t;

  typedef struct {
    bit [15:0] header;
    int        words;
    realtime   third_at;           // edge at which the third word arrived
    bit [15:0] reply_high;
    bit [15:0] reply_low;
    int        replies;            // reply words seen leaving ring_out
  } frame_t;

  // A word taken within this many edges of a reset may be dropped.
  localparam int SETTLE_EDGES = 3;

  class ring_master;
    virtual bench_signals pins;
    slot_t queue[$];
    slot_t driving;
    int tag_count = 0;
    int checked_tag = 0;           // every slot up to this tag has been seen leaving ring_out
    int unsigned edge_count = 0;
    realtime last_edge = 0;
    taken_t taken[int unsigned];
    bit low_seen[int unsigned];
    bit low_pending = 0;
    bit previous_idle = 0;
    int frame_count = 0;
    int frame_position = -1;
    frame_t frames[int];
    int frame_of_tag[int];
    int forwarded = 0;
    bit randomize_reserved = 1;
    bit enabled = 0;

    function new(virtual bench_signals pins);
      this.pins = pins;
      driving.valid = 0;
      driving.data = 0;
      driving.tag = 0;
    endfunction

    task start();
      pins.ring_in_valid = 0;
      pins.ring_in_data = 0;
      fork
        forever begin
          @(posedge pins.ring_clk);
          clock_edge();
        end
        forever begin
          @(negedge pins.ring_rst_n);
          low_pending = 1;
        end
      join_none
    endtask

    function bit [15:0] header(bit write, bit [5:0] node, bit [7:0] address);
      bit reserved = randomize_reserved ? 1'($urandom) : 1'b0;
      return {write, reserved, node, address};
    endfunction

    function bit frame_acted(int frame);
      frame_t f;
      if (frame < 0 || !frames.exists(frame))
        return 0;
      f = frames[frame];
      return f.header[13:8] == NODE_ID && f.words >= 3;
    endfunction

    function bit node_active(int unsigned edge_index);
      if (low_seen.exists(edge_index) && low_seen[edge_index])
        return 0;
      if (edge_index > 0 && low_seen.exists(edge_index - 1) && low_seen[edge_index - 1])
        return 0;
      return 1;
    endfunction

    function bit near_reset(int unsigned edge_index);
      for (int unsigned e = (edge_index > SETTLE_EDGES ? edge_index - SETTLE_EDGES : 0);
           e <= edge_index + 2; e++)
        if (low_seen.exists(e) && low_seen[e])
          return 1;
      return 0;
    endfunction

    // EDGE
    function void clock_edge();
      taken_t now;
      taken_t sent;
      slot_t next;
      bit out_valid = pins.ring_out_valid;
      bit [15:0] out_data = pins.ring_out_data;

      // low at any time since the last edge, including a reset still held from before it
      edge_count++;
      last_edge = $realtime;
      low_seen[edge_count] = low_pending || !pins.ring_rst_n;
      low_pending = !pins.ring_rst_n;

      // what the node takes at this edge
      now.valid = driving.valid;
      now.data = driving.data;
      now.tag = driving.tag;
      now.active = node_active(edge_count);
      now.frame = -1;
      now.position = -1;
      if (!now.active) begin
        previous_idle = 0;
        frame_position = -1;
      end
      else if (!now.valid) begin
        previous_idle = 1;
        frame_position = -1;
      end
      else begin
        if (previous_idle) begin
          frame_t f;
          frame_count++;
          f.header = now.data;
          f.words = 0;
          f.third_at = 0;
          f.reply_high = 0;
          f.reply_low = 0;
          f.replies = 0;
          frames[frame_count] = f;
          frame_position = 0;
        end
        else if (frame_position >= 0)
          frame_position++;
        previous_idle = 0;
        if (frame_position >= 0) begin
          now.frame = frame_count;
          now.position = frame_position;
          frames[frame_count].words = frame_position + 1;
          if (frame_position == 2)
            frames[frame_count].third_at = $realtime;
        end
      end
      taken[edge_count] = now;
      if (now.tag > 0 && now.frame >= 0 && now.position == 0)
        frame_of_tag[now.tag] = now.frame;

      // what leaves ring_out now was taken two edges ago
      if (enabled && !pins.ring_rst_n && pins.ring_out_valid !== 1'b0)
        fail("ring_out_valid high in ring reset");
      if (enabled && !pins.ring_rst_n && pins.ring_out_data !== 16'd0)
        fail($sformatf("ring_out_data %04h in ring reset", pins.ring_out_data));
      if (enabled && pins.ring_rst_n && $isunknown(pins.ring_out_valid))
        fail("ring_out_valid unknown");
      if (edge_count > 2 && taken.exists(edge_count - 2)) begin
        bit replaced;
        sent = taken[edge_count - 2];
        replaced = sent.position inside {1, 2} && frame_acted(sent.frame)
                   && !frames[sent.frame].header[15];
        if (!enabled)
          ;
        else if (near_reset(edge_count - 2) || !sent.active) begin
          checks++;
          if (out_valid && !(sent.valid && (replaced || out_data == sent.data))) begin
            fail($sformatf("ring word %0d/%04h near a reset left as %04h", sent.valid, sent.data, out_data));
          end
        end
        else begin
          checks++;
          if (out_valid != sent.valid) begin
            fail($sformatf("ring word taken at edge %0d (valid %0d, %04h) left with valid %0d two edges later",
                           edge_count - 2, sent.valid, sent.data, out_valid));
          end
          else if (sent.valid && !replaced && out_data != sent.data) begin
            fail($sformatf("ring word %04h (frame word %0d) forwarded as %04h", sent.data, sent.position,
                           out_data));
          end
          else if (!sent.valid && out_data != sent.data) begin
            fail($sformatf("idle ring data %04h forwarded as %04h", sent.data, out_data));
          end
        end
        if (sent.valid && out_valid)
          forwarded++;
        if (replaced && out_valid) begin
          frames[sent.frame].replies++;
          if (sent.position == 1)
            frames[sent.frame].reply_high = out_data;
          else
            frames[sent.frame].reply_low = out_data;
        end
        if (sent.tag > checked_tag)
          checked_tag = sent.tag;
        taken.delete(edge_count - 2);
        if (low_seen.exists(edge_count - 8))
          low_seen.delete(edge_count - 8);
      end

      // next slot; idle words carry random data
      if (queue.size() > 0)
        next = queue.pop_front();
      else begin
        tag_count++;
        next.valid = 0;
        next.tag = tag_count;
      end
      if (!next.valid)
        next.data = 16'($urandom);
      driving = next;
      pins.ring_in_valid <= next.valid;
      pins.ring_in_data <= next.data;
    endfunction

    // SENDING
    function int enqueue(bit valid, bit [15:0] data);
      slot_t s;
      tag_count++;
      s.valid = valid;
      s.data = data;
      s.tag = tag_count;
      queue.push_back(s);
      return tag_count;
    endfunction

    task wait_tag(int tag);
      while (checked_tag < tag)
        @(posedge pins.ring_clk);
    endtask

    // The words go as one run of valid cycles, followed by idle cycles.
    function void send(bit [15:0] words[$], int gap, output int first_tag, output int last_tag);
      first_tag = tag_count + 1;
      foreach (words[i])
        last_tag = enqueue(1, words[i]);
      for (int i = 0; i < gap; i++)
        void'(enqueue(0, 0));
    endfunction

    function void idle(int cycles);
      for (int i = 0; i < cycles; i++)
        void'(enqueue(0, 0));
    endfunction

    // Drops what is queued and not yet driven; used to line a frame up with a reset release.
    function void flush();
      queue.delete();
    endfunction

    function int frame_for(int tag);
      return frame_of_tag.exists(tag) ? frame_of_tag[tag] : -1;
    endfunction

    // Outcome of a frame sent earlier, by the tag of its header
    // A read counts as answered only when both reply words left ring_out, which a reset can prevent.
    function void outcome(int tag, output bit acted, output realtime applied_at, output bit [31:0] reply);
      int frame = frame_for(tag);
      acted = frame_acted(frame) && (frames[frame].header[15] || frames[frame].replies == 2);
      applied_at = acted ? frames[frame].third_at : 0;
      reply = acted ? {frames[frame].reply_high, frames[frame].reply_low} : 32'd0;
    endfunction

    task write_register(bit [7:0] address, bit [31:0] data, output realtime applied_at, output bit acted,
                        input int gap = 1);
      int first;
      int last;
      bit [31:0] reply;
      send('{header(1, NODE_ID, address), data[31:16], data[15:0]}, gap, first, last);
      wait_tag(last);
      outcome(first, acted, applied_at, reply);
    endtask

    task read_register(bit [7:0] address, output bit [31:0] data, output bit acted, input int gap = 1);
      int first;
      int last;
      realtime at;
      send('{header(0, NODE_ID, address), 16'hD1A5, 16'h5A1D}, gap, first, last);
      wait_tag(last);
      outcome(first, acted, at, data);
    endtask
  endclass

endpackage
