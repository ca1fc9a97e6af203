// AXI4 master of the fetch unit, with the read arbiter, the landing FIFOs and the drawing channels.
module memory_port
  import abelia_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // AXI4 MASTER
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // FETCHER REQUESTS
  input  logic [3:0]  layer_request,
  input  logic [3:0]  layer_pending,        // bursts of the line still to issue
  input  logic [25:0] layer_block [4],      // address bits 31:6
  output logic [3:0]  layer_grant,
  input  logic        command_request,
  input  logic [28:0] command_address,      // address bits 31:3
  input  logic [2:0]  command_length,       // beats minus one
  output logic        command_grant,

  // LANDED WORDS
  output logic [3:0]  layer_word,
  output logic        command_word,
  output logic [31:0] word_data [2],        // one bus per landing FIFO
  output logic [1:0]  word_last,            // last word of a burst
  output logic [1:0]  word_error,

  // DRAWING
  input  logic        draw_read_valid,
  output logic        draw_read_ready,
  input  logic [31:0] draw_read_address,
  input  logic [2:0]  draw_read_length,
  input  logic        draw_read_source,     // lands on the source stream
  output logic [1:0]  draw_data_valid,      // destination and source streams
  input  logic [1:0]  draw_data_ready,
  output logic [31+SOURCE_BITS:0] draw_data, // source word or beat above the destination word
  input  logic        draw_write_valid,
  output logic        draw_write_ready,
  input  logic [31:0] draw_write_address,
  input  logic [2:0]  draw_write_length,
  input  logic        draw_wdata_valid,
  output logic        draw_wdata_ready,
  input  logic [63:0] draw_wdata,
  input  logic [7:0]  draw_wstrb,
  input  logic        draw_wlast,
  output logic        draw_error,
  output logic        draw_outstanding,
  output logic        draw_reading,         // drawing reads in flight
  output logic        draw_error_event
);

  localparam int DRAW_READS = 6;            // drawing read bursts in flight

  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awid = ID_DRAW_WRITE;

  // PENDING DRAWING READ
  logic        read_pending;
  logic [31:0] read_address;
  logic [2:0]  read_length;
  logic        read_source;
  logic [5:0]  read_last;                   // bits 11:6 of the last block
  logic        read_crosses;                // the burst runs into the next block
  logic        read_take;
  logic        read_blocked;
  logic [2:0]  reads_in_flight;
  logic        draw_candidate;
  logic        draw_grant;
  logic [1:0]  draw_burst_done;
  logic        write_take;
  logic        tracker_full;
  logic        tracker_empty;
  logic        write_response;

  assign draw_read_ready = ~read_pending;
  assign read_take = draw_read_valid & ~read_pending;
  assign read_crosses = ({1'b0, draw_read_address[5:3]} + {1'b0, draw_read_length}) > 4'd7;

  always_ff @(posedge clock) begin
    if (read_take) begin
      read_address <= draw_read_address;
      read_length <= draw_read_length;
      read_source <= draw_read_source;
      read_last <= draw_read_address[11:6] + {5'b00000, read_crosses};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      reads_in_flight <= '0;
    end else begin
      read_pending <= read_take | (read_pending & ~draw_grant);
      reads_in_flight <= reads_in_flight + {2'b00, draw_grant} - {2'b00, draw_burst_done[0]} - {2'b00, draw_burst_done[1]};
    end
  end

  assign draw_candidate = read_pending & ~read_blocked & (reads_in_flight != 3'(DRAW_READS));

  write_tracker u_tracker (
    .clock,
    .reset_n,
    .insert (write_take),
    .insert_address (draw_write_address[31:3]),
    .insert_length (draw_write_length),
    .retire (write_response),
    .full (tracker_full),
    .empty (tracker_empty),
    .capture (read_take),
    .read_block (read_address[31:6]),
    .read_last,
    .blocked (read_blocked)
  );

  // READ ARBITER
  // Layers 0 and 2 land in FIFO 0 and layers 1 and 3 in FIFO 1. A layer pair
  // does not take two bursts in a row while the other pair still has bursts
  // of the line to issue, so consecutive bursts land in different FIFOs and
  // both drain at once. Without this rule an uneven order, once started,
  // repeats for the whole line because each credit returns in issue order.
  logic       last_fifo;                    // FIFO of the last burst granted
  logic [1:0] pair_turn;                    // per pair, 1 when the upper layer is next
  logic [1:0] pair_request;
  logic [1:0] pair_pending;
  logic [1:0] pair_ready;
  logic [1:0] pair_pick;
  logic       pair;
  logic [1:0] layer_index;
  logic       layer_any;
  logic       command_wins;
  logic       draw_wins;
  logic       address_load;
  logic       grant_any;

  assign pair_request[0] = layer_request[0] | layer_request[2];
  assign pair_request[1] = layer_request[1] | layer_request[3];
  assign pair_pending[0] = layer_pending[0] | layer_pending[2];
  assign pair_pending[1] = layer_pending[1] | layer_pending[3];
  assign pair_ready[0] = pair_request[0] & (last_fifo | ~pair_pending[1]);
  assign pair_ready[1] = pair_request[1] & (~last_fifo | ~pair_pending[0]);
  assign pair_pick[0] = pair_turn[0] ? layer_request[2] : ~layer_request[0];
  assign pair_pick[1] = pair_turn[1] ? layer_request[3] : ~layer_request[1];
  assign pair = pair_ready[1];
  assign layer_index = {pair_pick[pair], pair};
  assign layer_any = |pair_ready;

  // Command reads and drawing destinations share FIFO 0 with layers 0 and
  // 2, drawing sources FIFO 1 with layers 1 and 3. Each waits while its
  // pair still has bursts of the line to issue, so that it cannot take a
  // share of the drain and stretch the line fetch.
  logic command_ready;
  logic draw_ready;

  assign command_ready = command_request & ~pair_pending[0];
  assign draw_ready = draw_candidate & ~pair_pending[read_source];
  assign command_wins = ~layer_any & command_ready;
  assign draw_wins = ~layer_any & ~command_ready & draw_ready;

  assign address_load = ~axi_arvalid | axi_arready;
  assign grant_any = address_load & (layer_any | command_ready | draw_ready);
  assign layer_grant = (address_load & layer_any) ? (4'b0001 << layer_index) : 4'b0000;
  assign command_grant = address_load & command_wins;
  assign draw_grant = address_load & draw_wins;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
      last_fifo <= 1'b1;
      pair_turn <= '0;
    end else begin
      if (address_load) begin
        axi_arvalid <= grant_any;
      end
      if (address_load & layer_any) begin
        last_fifo <= pair;
        pair_turn[pair] <= ~pair_pick[pair];
      end else if (command_grant) begin
        last_fifo <= 1'b0;
      end else if (draw_grant) begin
        last_fifo <= read_source;
      end
    end
  end

  // The leaf gates of this module take AXI ready or valid from the ports in their
  // enables. The input budget of those ports leaves room for the gate's earlier clock.
  logic address_clock;

  clock_gate u_address_gate (
    .clock,
    .enable (grant_any),
    .scan_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (grant_any) begin
      if (layer_any) begin
        axi_arid <= {2'b00, layer_index} + ID_LAYER0;
        axi_araddr <= {layer_block[layer_index], 6'b000000};
        axi_arlen <= 8'd7;
      end else if (command_ready) begin
        axi_arid <= ID_COMMAND;
        axi_araddr <= {command_address, 3'b000};
        axi_arlen <= {5'b00000, command_length};
      end else begin
        axi_arid <= ID_DRAW_READ;
        axi_araddr <= read_address;
        axi_arlen <= {5'b00000, read_length};
      end
    end
  end

  // DRAWING ROUTES
  // Drawing reads share one ID and return in order, so the FIFO of each
  // granted burst is queued until its last beat arrives.
  logic [7:0] route;
  logic [2:0] route_write;
  logic [2:0] route_read;
  logic       route_fifo;
  logic       route_done;

  assign route_fifo = route[route_read];

  always_ff @(posedge clock) begin
    if (draw_grant) begin
      route[route_write] <= read_source;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      route_write <= '0;
      route_read <= '0;
    end else begin
      route_write <= route_write + {2'b00, draw_grant};
      route_read <= route_read + {2'b00, route_done};
    end
  end

  // READ BEAT REGISTER
  // Every beat is registered at the port before it is pushed. The beat
  // waits here while its FIFO is full, and rready falls in the same cycle,
  // so a beat is never lost.
  logic        beat_valid;
  logic        beat_fifo;
  logic        beat_layer;
  logic        beat_select;
  logic        beat_last;
  logic        beat_error;
  logic [63:0] beat_data;
  logic        take;
  logic        known;
  logic        take_fifo;
  logic        take_layer;
  logic        take_select;
  logic [1:0]  accept;
  logic [1:0]  room_next;
  logic [1:0]  offer;
  logic        beat_moves;
  logic        beat_valid_next;
  logic        beat_fifo_next;

  assign take = axi_rvalid & axi_rready;
  assign route_done = take & axi_rlast & (axi_rid == ID_DRAW_READ);

  always_comb begin
    known = 1'b1;
    take_fifo = 1'b0;
    take_layer = 1'b0;
    take_select = 1'b0;
    case (axi_rid)
      4'd0: take_fifo = 1'b0;
      4'd1: take_layer = 1'b1;
      4'd2: begin
        take_fifo = 1'b1;
        take_layer = 1'b1;
      end
      4'd3: begin
        take_layer = 1'b1;
        take_select = 1'b1;
      end
      4'd4: begin
        take_fifo = 1'b1;
        take_layer = 1'b1;
        take_select = 1'b1;
      end
      4'd5: begin
        take_fifo = route_fifo;
        take_select = 1'b1;
      end
      default: known = 1'b0;
    endcase
  end

  assign offer[0] = beat_valid & ~beat_fifo;
  assign offer[1] = beat_valid & beat_fifo;
  assign beat_moves = |accept;
  assign beat_valid_next = take ? known : (beat_valid & ~beat_moves);
  assign beat_fifo_next = take ? take_fifo : beat_fifo;

  logic beat_clock;

  clock_gate u_beat_gate (
    .clock,
    .enable (take),
    .scan_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (take) begin
      beat_fifo <= take_fifo;
      beat_layer <= take_layer;
      beat_select <= take_select;
      beat_last <= axi_rlast;
      beat_error <= (axi_rresp >= 2'b10);
      beat_data <= axi_rdata;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      axi_rready <= ~beat_valid_next | room_next[beat_fifo_next];
    end
  end

  // LANDING FIFOS
  // FIFO 0 takes command words, drawing destinations and layers 0 and 2,
  // FIFO 1 drawing sources and layers 1 and 3. A word that is not a layer's
  // is a drawing word when its select bit is set. Only drawing words can
  // wait at the head.
  logic [1:0]  pop;
  logic [1:0]  head_valid;
  logic [31:0] head_data [2];
  logic [31:0] head_high;                   // high word of a whole source beat
  logic [1:0]  head_layer;
  logic [1:0]  head_select;
  logic [1:0]  head_last;
  logic [1:0]  head_error;
  logic [1:0]  head_draw;
  logic [1:0]  draw_free;
  logic [1:0]  draw_load;
  logic [1:0]  draw_leaves;

  for (genvar f = 0; f < 2; f++) begin : g_fifo
    localparam int HEAD_BITS = (f == 1) ? SOURCE_BITS : 32;

    logic [HEAD_BITS-1:0] head;

    landing_fifo #(
      .HEAD_BITS (HEAD_BITS)
    ) u_fifo (
      .clock,
      .reset_n,
      .offer (offer[f]),
      .push_data (beat_data),
      .push_layer (beat_layer),
      .push_select (beat_select),
      .push_last (beat_last),
      .push_error (beat_error),
      .accept (accept[f]),
      .room_next (room_next[f]),
      .draw_leaves (draw_leaves[f]),
      .pop (pop[f]),
      .head_valid (head_valid[f]),
      .head_data (head),
      .head_layer (head_layer[f]),
      .head_select (head_select[f]),
      .head_last (head_last[f]),
      .head_error (head_error[f])
    );

    assign head_data[f] = head[31:0];
    if (HEAD_BITS > 32) begin : g_high
      assign head_high = head[HEAD_BITS-1:32];
    end
  end

  assign head_draw = ~head_layer & head_select;
  assign pop = head_valid & (~head_draw | draw_free);
  assign draw_load = pop & head_draw;

  assign layer_word[0] = pop[0] & head_layer[0] & ~head_select[0];
  assign layer_word[1] = pop[1] & head_layer[1] & ~head_select[1];
  assign layer_word[2] = pop[0] & head_layer[0] & head_select[0];
  assign layer_word[3] = pop[1] & head_layer[1] & head_select[1];
  assign command_word = pop[0] & ~head_layer[0] & ~head_select[0];
  assign word_data = head_data;
  assign word_last = head_last;
  assign word_error = head_error;

  // DRAWING READ DATA
  // Each stream holds two words: the one offered and a spare. A word leaves
  // its landing FIFO whenever the spare is free, so a FIFO holding seven
  // words still has room for the next beat, and the read channel does not
  // pause at every change of stream.
  logic [1:0]  draw_data_last;
  logic [31:0] spare_data [2];
  logic [1:0]  spare_last;
  logic [1:0]  spare_valid;
  logic [1:0]  spare_valid_next;
  logic [1:0]  offer_free;

  assign offer_free = ~draw_data_valid | draw_data_ready;
  assign draw_free = ~spare_valid;
  assign spare_valid_next = ~offer_free & (spare_valid | draw_load);
  assign draw_leaves = ~spare_valid_next;

  for (genvar f = 0; f < 2; f++) begin : g_draw
    always_ff @(posedge clock) begin
      if (offer_free[f] && spare_valid[f]) begin
        draw_data[32*f +: 32] <= spare_data[f];
        draw_data_last[f] <= spare_last[f];
      end else if (offer_free[f] && draw_load[f]) begin
        draw_data[32*f +: 32] <= head_data[f];
        draw_data_last[f] <= head_last[f];
      end
      if (!offer_free[f] && draw_load[f]) begin
        spare_data[f] <= head_data[f];
        spare_last[f] <= head_last[f];
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        draw_data_valid[f] <= 1'b0;
        spare_valid[f] <= 1'b0;
      end else begin
        draw_data_valid[f] <= ~offer_free[f] | spare_valid[f] | draw_load[f];
        spare_valid[f] <= spare_valid_next[f];
      end
    end
  end

  // The source stream's high word, when its beats leave whole
  if (SOURCE_BITS == 32) begin : g_source_word
    assign head_high = '0;
  end else begin : g_source_high
    logic [31:0] spare_high;

    always_ff @(posedge clock) begin
      if (offer_free[1] && spare_valid[1]) begin
        draw_data[SOURCE_BITS+31 -: 32] <= spare_high;
      end else if (offer_free[1] && draw_load[1]) begin
        draw_data[SOURCE_BITS+31 -: 32] <= head_high;
      end
      if (!offer_free[1] && draw_load[1]) begin
        spare_high <= head_high;
      end
    end
  end

  assign draw_burst_done = draw_data_valid & draw_data_ready & draw_data_last;

  // DRAWING WRITE ADDRESS
  // A write that overlaps the drawing read still held here comes after that
  // read (it writes back the span the read fetches), so it waits until the
  // read is issued. Its address would otherwise reach AXI first, and the read
  // could then neither go out nor wait for a response that needs its data.
  logic [5:0] write_final;
  logic       write_crosses;
  logic       write_behind_read;

  assign write_crosses = ({1'b0, draw_write_address[5:3]} + {1'b0, draw_write_length}) > 4'd7;
  assign write_final = draw_write_address[11:6] + {5'b00000, write_crosses};
  assign write_behind_read = read_pending
                           & (draw_write_address[31:12] == read_address[31:12])
                           & ((draw_write_address[11:6] == read_address[11:6])
                            | (write_final == read_address[11:6])
                            | (draw_write_address[11:6] == read_last));
  assign draw_write_ready = ~axi_awvalid & ~tracker_full & ~write_behind_read;
  assign write_take = draw_write_valid & draw_write_ready;

  always_ff @(posedge clock) begin
    if (write_take) begin
      axi_awaddr <= draw_write_address;
      axi_awlen <= {5'b00000, draw_write_length};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
    end else begin
      axi_awvalid <= write_take | (axi_awvalid & ~axi_awready);
    end
  end

  // DRAWING WRITE DATA
  // A one-beat skid register keeps draw_wdata_ready off the AXI inputs and
  // still passes a beat every cycle.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_strb;
  logic        skid_last;
  logic        wdata_take;
  logic        w_free;

  assign draw_wdata_ready = ~skid_valid;
  assign wdata_take = draw_wdata_valid & ~skid_valid;
  assign w_free = ~axi_wvalid | axi_wready;

  // The skid register loads on every accepted beat and counts only when
  // skid_valid is set, which keeps axi_wready off its enables.
  always_ff @(posedge clock) begin
    if (wdata_take) begin
      skid_data <= draw_wdata;
      skid_strb <= draw_wstrb;
      skid_last <= draw_wlast;
    end
  end

  // WRITE DATA OUTPUT
  logic wdata_load;
  logic wdata_clock;

  assign wdata_load = w_free & (skid_valid | wdata_take);

  clock_gate u_wdata_gate (
    .clock,
    .enable (wdata_load),
    .scan_enable (scan_en),
    .gated_clock (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    if (w_free & skid_valid) begin
      axi_wdata <= skid_data;
      axi_wstrb <= skid_strb;
    end else if (w_free & wdata_take) begin
      axi_wdata <= draw_wdata;
      axi_wstrb <= draw_wstrb;
    end
  end

  // WLAST is a control output, so it is reset and never unknown while WVALID is low.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      if (w_free & skid_valid) begin
        axi_wlast <= skid_last;
      end else if (w_free & wdata_take) begin
        axi_wlast <= draw_wlast;
      end
      if (w_free) begin
        axi_wvalid <= skid_valid | wdata_take;
        skid_valid <= 1'b0;
      end else if (wdata_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // WRITE RESPONSES
  assign write_response = axi_bvalid & axi_bready & (axi_bid == ID_DRAW_WRITE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
    end
  end

  // DRAWING ERRORS
  logic error_seen;

  assign error_seen = (write_response & (axi_bresp >= 2'b10)) | |(draw_load & head_error);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      draw_error <= 1'b0;
      draw_error_event <= 1'b0;
    end else begin
      draw_error <= draw_error | error_seen;
      draw_error_event <= error_seen & ~draw_error;
    end
  end

  assign draw_reading = read_pending | (reads_in_flight != 3'd0);
  assign draw_outstanding = draw_reading | ~tracker_empty;

endmodule
