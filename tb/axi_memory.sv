module axi_memory
  import abelia_pkg::*;
  import abelia_bench::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  // STATE
  class read_burst;
    bit [3:0]  id;
    bit [31:0] address;
    int        length;
    int        beat;
    int        ready_cycle;
    bit [1:0]  response;
    bit        hold;
    bit        paired;
    bit [63:0] data[$];
  endclass

  class write_burst;
    bit [3:0]  id;
    bit [31:0] address;
    int        length;
    int        beats;
    bit [1:0]  response;
    bit        hold;
    int        ready_cycle;
  endclass

  typedef struct {
    bit [63:0] data;
    bit [7:0]  strobe;
    bit        last;
  } write_beat_t;

  int unsigned cycle = 0;
  bit live = 0;                    // set once the first core reset has ended
  read_burst reads[$];
  read_burst presented;
  write_burst writes[$];           // address accepted, data still due
  write_burst responses[$];        // data complete, response due
  write_burst outstanding[$];      // address accepted, response not yet taken
  write_beat_t early_beats[$];     // data that came before its address
  bit ar_ready_q = 0;
  bit aw_ready_q = 0;
  bit w_ready_q = 0;
  bit b_valid_q = 0;
  write_burst b_presented;
  bit [3:0] last_rid = 0;
  int held_waiting = 0;            // cycles that a held error has waited for its partner
  bit trace = 0;

  // previous cycle, for the stability checks
  bit ar_wait = 0;
  bit aw_wait = 0;
  bit w_wait = 0;
  bit [48:0] ar_held;
  bit [48:0] aw_held;
  bit [72:0] w_held;
  bit [31:0] aw_held_address;
  bit [7:0] aw_held_length;

  // previous cycle, for the hold checks while a valid is low
  bit quiet_known = 0;
  bit [48:0] ar_before;
  bit [48:0] aw_before;
  bit [72:0] w_before;

  function automatic int random_between(int low, int high);
    return high <= low ? low : low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || int'($urandom_range(99)) < percent;
  endfunction

  function automatic void log_error(bit write, bit [3:0] id, bit [31:0] address, bit [1:0] response);
    axi_error_event_t e;
    if (trace)
      $display("%0.1f AXI error response %0d on %s ID %0d at %08h", $realtime, response, write ? "B" : "R", id, address);
    e.at = $realtime;
    e.write = write;
    e.id = id;
    e.address = address;
    e.response = response;
    axi_error_events.push_back(e);
    if (int'(cycle) == axi.last_error_cycle + 1)
      axi.consecutive_errors++;
    axi.last_error_cycle = cycle;
  endfunction

  // PROTOCOL CHECKS
  function automatic void check_burst(string channel, bit [3:0] id, bit [31:0] address,
                                      bit [7:0] length, bit [2:0] size, bit [1:0] burst);
    bit [31:0] last_byte = (address & ~32'd7) + 8 * (length + 1) - 1;
    checks++;
    if (burst != 2'b01)
      fail($sformatf("%s burst type %0d at 0x%08h, expected INCR", channel, burst, address));
    if (size != 3'd3)
      fail($sformatf("%s size %0d at 0x%08h, expected 3", channel, size, address));
    if (length > 7)
      fail($sformatf("%s burst of %0d beats at 0x%08h, more than 8", channel, length + 1, address));
    if (address[31:12] != last_byte[31:12])
      fail($sformatf("%s burst 0x%08h to 0x%08h crosses a 4 KiB boundary", channel, address, last_byte));
  endfunction

  function automatic void check_read_id(bit [3:0] id, bit [31:0] address, bit [7:0] length);
    bit [31:0] last_byte = (address & ~32'd7) + 8 * (length + 1) - 1;
    if (id > ID_DRAW_READ)
      fail($sformatf("read ID %0d at 0x%08h is not a read ID", id, address));
    else if (id == ID_COMMAND && axi.list_high > axi.list_low && (address < axi.list_low || last_byte >= axi.list_high))
      fail($sformatf("command fetch (ID 0) reads 0x%08h, outside the display list", address));
    else if (id >= ID_LAYER0 && id < ID_LAYER0 + 4 && axi.layer_high[id - 1] > axi.layer_low[id - 1]
             && (address < axi.layer_low[id - 1] || last_byte >= axi.layer_high[id - 1]))
      fail($sformatf("layer %0d fetch (ID %0d) reads 0x%08h, outside that layer", id - 1, id, address));
  endfunction

  function automatic bit blocks_overlap(bit [31:0] a, int a_beats, bit [31:0] b, int b_beats);
    bit [31:0] a_last = ((a & ~32'd7) + 8 * a_beats - 1) >> 6;
    bit [31:0] b_last = ((b & ~32'd7) + 8 * b_beats - 1) >> 6;
    return (a >> 6) <= b_last && (b >> 6) <= a_last;
  endfunction

  // A drawing read must wait for the response of every earlier drawing write to its blocks.
  function automatic void check_read_after_write(bit [31:0] address, bit [7:0] length);
    axi.raw_checks++;
    foreach (outstanding[i])
      if (blocks_overlap(address, length + 1, outstanding[i].address, outstanding[i].length + 1))
        fail($sformatf("drawing read of 0x%08h issued while the write to 0x%08h has no response",
                       address, outstanding[i].address));
    if (aw_wait && blocks_overlap(address, length + 1, aw_held_address, aw_held_length + 1))
      fail($sformatf("drawing read of 0x%08h issued while the write to 0x%08h waits for its address",
                     address, aw_held_address));
  endfunction

  // WRITE DATA
  function automatic void take_beat(write_burst burst, write_beat_t beat);
    bit [31:0] address = (burst.address & ~32'd7) + 8 * burst.beats;
    bit [7:0] strobe = beat.strobe;
    if (burst.beats == 0 && (strobe & ~(8'hFF << burst.address[2:0])) != 0)
      fail($sformatf("write strobe %02h below the start address 0x%08h", strobe, burst.address));
    if (beat.last != (burst.beats == burst.length))
      fail($sformatf("wlast %0d on beat %0d of a %0d-beat write to 0x%08h", beat.last,
                     burst.beats + 1, burst.length + 1, burst.address));
    sdram_write(address, beat.data[31:0], strobe[3:0]);
    sdram_write(address + 4, beat.data[63:32], strobe[7:4]);
    burst.beats++;
    if (burst.beats == burst.length + 1) begin
      burst.ready_cycle = cycle + random_between(axi.write_latency_min, axi.write_latency_max);
      void'(writes.pop_front());
      responses.push_back(burst);
    end
  endfunction

  // READ SCHEDULE
  function automatic bit head_of_id(int index);
    for (int j = 0; j < index; j++)
      if (reads[j].id == reads[index].id)
        return 0;
    return 1;
  endfunction

  function automatic read_burst next_read();
    int held = 0;
    int candidates[$];
    int paired[$];

    foreach (reads[i])
      if (reads[i].hold && head_of_id(i))
        held++;
    if (held >= 2 || held_waiting > axi.hold_limit)
      foreach (reads[i])
        if (reads[i].hold) begin
          reads[i].hold = 0;
          reads[i].paired = 1;
          reads[i].ready_cycle = cycle;
        end

    if (presented != null)
      if (!axi.interleave && !presented.paired)
        return presented;
    foreach (reads[i])
      if (!reads[i].hold && reads[i].ready_cycle <= int'(cycle) && head_of_id(i)) begin
        candidates.push_back(i);
        if (reads[i].paired)
          paired.push_back(i);
      end
    if (paired.size() > 0) begin
      foreach (paired[j])
        if (reads[paired[j]].id != last_rid)
          return reads[paired[j]];
      return reads[paired[0]];
    end
    if (candidates.size() == 0)
      return null;
    if (axi.interleave)
      return reads[candidates[$urandom_range(candidates.size() - 1)]];
    return reads[candidates[0]];
  endfunction

  function automatic void remove_read(read_burst burst);
    foreach (reads[i])
      if (reads[i] == burst) begin
        reads.delete(i);
        return;
      end
  endfunction

  function automatic void note_fetch(bit [3:0] id, bit [31:0] address, bit first);
    int k = id - ID_LAYER0;
    int line;
    if (k < 0 || k > 3 || axi.fetch_stride[k] == 0 || address < axi.fetch_base[k])
      return;
    line = int'((address - axi.fetch_base[k]) / axi.fetch_stride[k]);
    if (first && !axi.fetch_first.exists(line))
      axi.fetch_first[line] = cycle;
    if (!first)
      axi.fetch_last[line] = cycle;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    bit ar_take;
    bit aw_take;
    bit w_take;
    bit r_take;
    bit b_take;
    read_burst next;

    cycle++;
    if (!rst_n) begin
      if (live && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0
                   || bready !== 1'b0))
        fail($sformatf("AXI port not quiet in core reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       arvalid, awvalid, wvalid, rready, bready));
      live = 1;
      reads.delete();
      writes.delete();
      responses.delete();
      outstanding.delete();
      early_beats.delete();
      presented = null;
      b_presented = null;
      ar_ready_q = 0;
      aw_ready_q = 0;
      w_ready_q = 0;
      b_valid_q = 0;
      ar_wait = 0;
      aw_wait = 0;
      w_wait = 0;
      quiet_known = 0;
      arready <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end
    else if (live) begin
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail("AXI valid or ready output unknown out of reset");
      if (arvalid || awvalid || wvalid)
        axi.requests_seen++;

      // stability while waiting
      if (ar_wait && (!arvalid || {araddr, arid, arlen, arsize, arburst} != ar_held))
        fail($sformatf("AR changed while waiting for arready (was 0x%08h)", ar_held[48:17]));
      if (aw_wait && (!awvalid || {awaddr, awid, awlen, awsize, awburst} != aw_held))
        fail($sformatf("AW changed while waiting for awready (was 0x%08h)", aw_held_address));
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_held))
        fail("W changed while waiting for wready");

      // hold while valid is low
      if (quiet_known) begin
        checks++;
        if (!arvalid && {araddr, arid, arlen, arsize, arburst} != ar_before)
          fail($sformatf("AR outputs changed with arvalid low (0x%08h to 0x%08h)", ar_before[48:17], araddr));
        if (!awvalid && {awaddr, awid, awlen, awsize, awburst} != aw_before)
          fail($sformatf("AW outputs changed with awvalid low (0x%08h to 0x%08h)", aw_before[48:17], awaddr));
        if (!wvalid && {wdata, wstrb, wlast} != w_before)
          fail($sformatf("W outputs changed with wvalid low (%016h/%02h/%0d to %016h/%02h/%0d)", w_before[72:9],
                         w_before[8:1], w_before[0], wdata, wstrb, wlast));
      end
      quiet_known = 1;
      ar_before = {araddr, arid, arlen, arsize, arburst};
      aw_before = {awaddr, awid, awlen, awsize, awburst};
      w_before = {wdata, wstrb, wlast};

      ar_take = arvalid && ar_ready_q;
      aw_take = awvalid && aw_ready_q;
      w_take = wvalid && w_ready_q;
      r_take = presented != null && rready;
      b_take = b_valid_q && bready;

      // new drawing read against the writes still open
      if (arvalid && !ar_wait && arid == ID_DRAW_READ)
        check_read_after_write(araddr, arlen);

      // write response
      if (b_take) begin
        foreach (outstanding[i])
          if (outstanding[i] == b_presented) begin
            outstanding.delete(i);
            break;
          end
        if (b_presented.response != 0)
          log_error(1, b_presented.id, b_presented.address, b_presented.response);
        axi.last_response_at = $realtime;
        b_presented = null;
        b_valid_q = 0;
      end

      // write address
      if (aw_take) begin
        automatic write_burst burst = new();
        bit hold;
        check_burst("AW", awid, awaddr, awlen, awsize, awburst);
        if (awid != ID_DRAW_WRITE)
          fail($sformatf("write ID %0d at 0x%08h, expected %0d", awid, awaddr, ID_DRAW_WRITE));
        if (trace)
          $display("%0.1f AXI AW id %0d address %08h length %0d", $realtime, awid, awaddr, awlen + 1);
        burst.id = awid;
        burst.address = awaddr;
        burst.length = awlen;
        burst.response = axi.error_for(1, awid, awaddr, (awaddr & ~32'd7) + 8 * (awlen + 1), hold);
        burst.hold = hold;
        writes.push_back(burst);
        outstanding.push_back(burst);
        if (axi.window_first < 0)
          axi.window_first = cycle;
        while (early_beats.size() > 0 && writes.size() > 0)
          take_beat(writes[0], early_beats.pop_front());
      end

      // write data
      if (w_take) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        if (axi.window_first_write < 0)
          axi.window_first_write = cycle;
        axi.window_last_write = cycle;
        axi.window_beats++;
        if (trace)
          $display("%0.1f AXI W %016h strobe %02h last %0d", $realtime, wdata, wstrb, wlast);
        if (axi.lanes_follow) begin
          memory_settings::lane_beat_t expected;
          if (axi.lane_beats.size() == 0)
            fail($sformatf("W beat %016h/%02h beyond the beats of the fills and copies", wdata, wstrb));
          else begin
            expected = axi.lane_beats.pop_front();
            axi.lane_checks++;
            for (int lane = 0; lane < 4; lane++)
              if (wstrb[2*lane +: 2] != {2{expected.strobe[lane]}}
                  || (expected.known[lane] && wdata[16*lane +: 16] != expected.data[16*lane +: 16]))
                fail($sformatf("W lane %0d carries %04h with strobe %b, expected %s with strobe %0d", lane,
                               wdata[16*lane +: 16], wstrb[2*lane +: 2],
                               expected.known[lane] ? $sformatf("%04h", expected.data[16*lane +: 16]) : "any",
                               expected.strobe[lane]));
          end
        end
        if (writes.size() > 0)
          take_beat(writes[0], beat);
        else
          early_beats.push_back(beat);
      end

      // read address
      if (ar_take) begin
        automatic read_burst burst = new();
        bit hold;
        automatic bit [31:0] base = araddr & ~32'd7;
        check_burst("AR", arid, araddr, arlen, arsize, arburst);
        check_read_id(arid, araddr, arlen);
        if (trace)
          $display("%0.1f AXI AR id %0d address %08h length %0d", $realtime, arid, araddr, arlen + 1);
        burst.id = arid;
        burst.address = araddr;
        burst.length = arlen;
        burst.ready_cycle = cycle + random_between(axi.read_latency_min, axi.read_latency_max);
        burst.response = axi.error_for(0, arid, araddr, base + 8 * (arlen + 1), hold);
        burst.hold = hold;
        for (int i = 0; i <= int'(arlen); i++)
          burst.data.push_back({sdram_read(base + 8 * i + 4), sdram_read(base + 8 * i)});
        reads.push_back(burst);
        if (arid == ID_DRAW_READ && axi.window_first < 0)
          axi.window_first = cycle;
        note_fetch(arid, araddr, 1);
      end

      // read data
      if (r_take) begin
        if (presented.response != 0 && presented.beat == 0)
          log_error(0, presented.id, presented.address, presented.response);
        axi.beats_read[presented.id]++;
        if (presented.id == ID_COMMAND)
          axi.last_command_beat_at = $realtime;
        note_fetch(presented.id, presented.address, 0);
        last_rid = presented.id;
        presented.beat++;
        if (presented.beat > presented.length) begin
          remove_read(presented);
          presented = null;
        end
        else if (axi.interleave || presented.paired)
          presented = null;
      end
      if (presented == null || r_take) begin
        next = chance(100 - axi.r_gap_percent) ? next_read() : null;
        presented = next;
      end
      if (presented != null) begin
        rvalid <= 1;
        rid <= presented.id;
        rdata <= presented.data[presented.beat];
        rresp <= presented.response;
        rlast <= presented.beat == presented.length;
      end
      else begin
        rvalid <= 0;
        rlast <= 0;
        rdata <= {$urandom, $urandom};
        rid <= 4'($urandom);
      end

      // write response choice; a held error waits for a second one
      if (!b_valid_q) begin
        automatic int held = 0;
        foreach (responses[i])
          if (responses[i].hold)
            held++;
        if (held >= 2 || held_waiting > axi.hold_limit)
          foreach (responses[i])
            if (responses[i].hold) begin
              responses[i].hold = 0;
              responses[i].ready_cycle = cycle;
            end
        if (responses.size() > 0 && !responses[0].hold && responses[0].ready_cycle <= int'(cycle)) begin
          b_presented = responses.pop_front();
          b_valid_q = 1;
        end
      end
      bvalid <= b_valid_q;
      if (b_valid_q) begin
        bid <= b_presented.id;
        bresp <= b_presented.response;
      end
      else begin
        bid <= 4'($urandom);
        bresp <= 2'b00;
      end

      // a held error waits a limited time for its partner
      begin
        automatic bit waiting = 0;
        foreach (reads[i])
          waiting |= reads[i].hold;
        foreach (responses[i])
          waiting |= responses[i].hold;
        held_waiting = waiting ? held_waiting + 1 : 0;
      end

      // ready for the next cycle
      ar_ready_q = reads.size() < axi.max_reads && chance(axi.ar_ready_percent);
      aw_ready_q = chance(axi.aw_ready_percent);
      w_ready_q = chance(axi.w_ready_percent);
      arready <= ar_ready_q;
      awready <= aw_ready_q;
      wready <= w_ready_q;

      ar_wait = arvalid && !ar_take;
      aw_wait = awvalid && !aw_take;
      w_wait = wvalid && !w_take;
      ar_held = {araddr, arid, arlen, arsize, arburst};
      aw_held = {awaddr, awid, awlen, awsize, awburst};
      w_held = {wdata, wstrb, wlast};
      aw_held_address = awaddr;
      aw_held_length = awlen;
    end
  end

  initial begin
    trace = $test$plusargs("axi_trace");
    arready = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

endmodule
