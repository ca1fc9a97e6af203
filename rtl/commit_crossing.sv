// Commit transfer of the list and layer settings from the ring to the core.
module commit_crossing
  import abelia_pkg::*;
(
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
  output logic             acknowledge
);

  logic            request;
  logic            acknowledge_seen;
  logic            queued;
  logic            idle;
  logic            send;
  logic            armed;
  list_settings_t  list_hold;
  layer_settings_t layer_hold [4];
  logic            request_seen;
  logic            take;
  layer_settings_t layer_committed [4];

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
  always_ff @(posedge ring_clock or negedge core_reset_in_ring_n) begin
    if (!core_reset_in_ring_n) begin
      request <= 1'b0;
      list_hold <= '0;
      for (int n = 0; n < 4; n++) begin
        layer_hold[n] <= '0;
      end
    end else if (send) begin
      request <= !request;
      list_hold <= list_shadow;
      layer_hold <= layer_shadow;
    end
  end

  synchronizer u_acknowledge_sync (
    .clock (ring_clock),
    .reset_n (core_reset_in_ring_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  // RING PENDING BIT
  // A snapshot that arrives just after the acknowledge may have been taken
  // before the commit landed. The second snapshot after the acknowledge was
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
      list_settings <= '0;
      for (int n = 0; n < 4; n++) begin
        layer_committed[n] <= '0;
      end
    end else begin
      commit_landed <= take;
      if (take) begin
        acknowledge <= request_seen;
        list_settings <= list_hold;
        layer_committed <= layer_hold;
      end
    end
  end

  // ACTIVE LAYER SET
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int n = 0; n < 4; n++) begin
        layer_settings[n] <= '0;
      end
    end else if (frame_start) begin
      layer_settings <= layer_committed;
    end
  end

endmodule
