// Commit transfer of the list and layer settings from the ring to the core.
module commit_crossing
  import abelia_pkg::*;
(
  input  logic             scan_en,

  // RING SIDE
  input  logic             ring_clock,
  input  logic             core_reset_in_ring_n,
  input  logic             ring_clear,           // synchronous ring reset
  input  logic             commit_write,
  input  list_settings_t   list_shadow,
  input  layer_settings_t  layer_shadow [4],
  input  logic             status_updated,       // a status snapshot arrived this cycle
  input  logic             status_token,         // core acknowledge carried by that snapshot
  output logic             pending,

  // CORE SIDE
  input  logic             core_clock,
  input  logic             core_reset_n,
  input  logic             frame_start,
  output list_settings_t   list_settings,
  output layer_settings_t  layer_settings [4],
  output logic             commit_pending,
  output logic             commit_landed,
  output logic             settled_acknowledge   // acknowledge once core_busy shows the commit
);

  // STORED FIELDS
  // The addresses and strides are multiples of 64 and the tail of 8, so their
  // low bits are not carried.
  typedef struct packed {
    logic [31:6] base;
    logic [31:6] size;
    logic [31:3] tail;
  } list_bits_t;

  typedef struct packed {
    logic        enable;
    logic [1:0]  format;
    logic [7:0]  alpha;
    logic [31:6] base;
    logic [15:6] stride;
  } layer_bits_t;

  logic        request;
  logic        acknowledge;
  logic [2:0]  acknowledge_delay;
  logic        acknowledge_seen;
  logic        queued;
  logic        idle;
  logic        send;
  logic        armed;
  list_bits_t  list_hold;
  logic [$bits(layer_bits_t)-1:0] layer_hold [4];        // layer_bits_t, kept as plain vectors
  logic        request_seen;
  logic        take;
  list_bits_t  list_working;
  logic [$bits(layer_bits_t)-1:0] layer_committed [4];
  logic [$bits(layer_bits_t)-1:0] layer_active [4];
  layer_bits_t active_fields [4];
  logic        send_clock;
  logic        take_clock;
  logic        frame_clock;

  // RING QUEUE
  // A commit waits here while the previous one is unacknowledged and then
  // carries the shadow values of the cycle in which it is sent.
  assign idle = request == acknowledge_seen;
  assign send = queued && idle && !ring_clear;

  always_ff @(posedge ring_clock or negedge core_reset_in_ring_n) begin
    if (!core_reset_in_ring_n) begin
      queued <= 1'b0;
    end else if (ring_clear) begin
      queued <= 1'b0;
    end else begin
      queued <= (queued || commit_write) && !send;
    end
  end

  // RING SENDING HALF
  // The holding registers and the request take the core's reset, never the
  // ring's, so that a ring reset alone can't tear a transfer or fake a request.
  clock_gate u_send_gate (
    .clock (ring_clock),
    .enable (send),
    .scan_enable (scan_en),
    .gated_clock (send_clock)
  );

  always_ff @(posedge send_clock or negedge core_reset_in_ring_n) begin
    if (!core_reset_in_ring_n) begin
      request <= 1'b0;
      list_hold <= '0;
      for (int n = 0; n < 4; n++) begin
        layer_hold[n] <= '0;
      end
    end else if (send) begin
      request <= !request;
      list_hold.base <= list_shadow.base[31:6];
      list_hold.size <= list_shadow.size[31:6];
      list_hold.tail <= list_shadow.tail[31:3];
      for (int n = 0; n < 4; n++) begin
        layer_hold[n] <= {layer_shadow[n].enable, layer_shadow[n].format, layer_shadow[n].alpha,
                          layer_shadow[n].base[31:6], layer_shadow[n].stride[15:6]};
      end
    end
  end

  synchronizer u_acknowledge_sync (
    .clock (ring_clock),
    .reset_n (core_reset_in_ring_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  // RING PENDING BIT
  // The token is one bit, so a snapshot taken before the previous commit
  // landed can still match. The second snapshot after the acknowledge was
  // taken after the first one was received, so only that one clears the bit.
  always_ff @(posedge ring_clock or negedge core_reset_in_ring_n) begin
    if (!core_reset_in_ring_n) begin
      pending <= 1'b0;
      armed <= 1'b0;
    end else if (ring_clear) begin
      pending <= 1'b0;
      armed <= 1'b0;
    end else begin
      armed <= idle && !queued && !commit_write && (armed || status_updated);
      if (commit_write) begin
        pending <= 1'b1;
      end else if (status_updated && armed && idle && !queued && status_token == request) begin
        pending <= 1'b0;
      end
    end
  end

  // CORE RECEIVING HALF
  synchronizer u_request_sync (
    .clock (core_clock),
    .reset_n (core_reset_n),
    .d (request),
    .q (request_seen)
  );

  assign take = request_seen != acknowledge;
  assign commit_pending = take;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      commit_landed <= 1'b0;
    end else begin
      commit_landed <= take;
      if (take) begin
        acknowledge <= request_seen;
      end
    end
  end

  // Working copies sit behind leaf gates, because the core tree above them
  // runs while the panel is in standby and the list is idle.
  clock_gate u_take_gate (
    .clock (core_clock),
    .enable (take),
    .scan_enable (scan_en),
    .gated_clock (take_clock)
  );

  always_ff @(posedge take_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      list_working <= '0;
      for (int n = 0; n < 4; n++) begin
        layer_committed[n] <= '0;
      end
    end else if (take) begin
      list_working <= list_hold;
      layer_committed <= layer_hold;
    end
  end

  // STATUS TOKEN
  // The status snapshot carries the acknowledge three cycles late, by when
  // core_busy has taken in the new tail (fetch unit and wake controller
  // register it one cycle each), so no snapshot pairs it with an old busy bit.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge_delay <= '0;
    end else begin
      acknowledge_delay <= {acknowledge_delay[1:0], acknowledge};
    end
  end

  assign settled_acknowledge = acknowledge_delay[2];

  // ACTIVE LAYER SET
  clock_gate u_frame_gate (
    .clock (core_clock),
    .enable (frame_start),
    .scan_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int n = 0; n < 4; n++) begin
        layer_active[n] <= '0;
      end
    end else if (frame_start) begin
      layer_active <= layer_committed;
    end
  end

  // CORE OUTPUTS
  assign list_settings.base = {list_working.base, 6'd0};
  assign list_settings.size = {list_working.size, 6'd0};
  assign list_settings.tail = {list_working.tail, 3'd0};

  for (genvar n = 0; n < 4; n++) begin : g_layer_settings
    assign active_fields[n] = layer_active[n];
    assign layer_settings[n].enable = active_fields[n].enable;
    assign layer_settings[n].format = active_fields[n].format;
    assign layer_settings[n].alpha = active_fields[n].alpha;
    assign layer_settings[n].base = {active_fields[n].base, 6'd0};
    assign layer_settings[n].stride = {active_fields[n].stride, 6'd0};
  end

endmodule
