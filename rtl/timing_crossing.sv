// Commit transfer of the display timing and the standby level from the ring to pix.
module timing_crossing
  import abelia_pkg::*;
(
  // RING SIDE
  input  logic             ring_clock,
  input  logic             pix_reset_in_ring_n,
  input  logic             ring_clear,           // synchronous ring reset
  input  logic             commit_write,
  input  logic             control_write,
  input  logic             control_standby,
  input  timing_settings_t timing_shadow,
  output logic             standby_sent,         // standby level as sent to pix

  // PIX SIDE
  input  logic             pix_clock,
  input  logic             pix_reset_n,
  output timing_settings_t timing_settings,
  output logic             timing_pending,
  output logic             standby
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             queued;
  logic             idle;
  logic             send;
  logic             standby_changed;
  timing_settings_t timing_hold;
  logic             request_seen;

  // RING QUEUE
  assign idle = request == acknowledge_seen;
  assign send = queued && idle && !ring_clear;

  always_ff @(posedge ring_clock or negedge pix_reset_in_ring_n) begin
    if (!pix_reset_in_ring_n) begin
      queued <= 1'b0;
    end else if (ring_clear) begin
      queued <= 1'b0;
    end else begin
      queued <= (queued || commit_write) && !send;
    end
  end

  // RING SENDING HALF
  // Reset by the pix reset alone, so that a ring reset can't tear a transfer.
  always_ff @(posedge ring_clock or negedge pix_reset_in_ring_n) begin
    if (!pix_reset_in_ring_n) begin
      request <= 1'b0;
      timing_hold <= TIMING_DEFAULT;
    end else if (send) begin
      request <= !request;
      timing_hold <= timing_shadow;
    end
  end

  synchronizer u_acknowledge_sync (
    .clock (ring_clock),
    .reset_n (pix_reset_in_ring_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  // STANDBY LEVEL
  // A new standby level waits until every timing transfer before it has been
  // taken in pix, so that leaving standby starts with the committed timing.
  // After a pix reset the level is reloaded from CONTROL. A ring reset alone
  // leaves it as it was, because the panel goes on running.
  always_ff @(posedge ring_clock or negedge pix_reset_in_ring_n) begin
    if (!pix_reset_in_ring_n) begin
      standby_changed <= 1'b1;
      standby_sent <= 1'b1;
    end else if (ring_clear) begin
      standby_changed <= 1'b0;
    end else if (control_write) begin
      standby_changed <= 1'b1;
    end else if (standby_changed && idle && !queued) begin
      standby_changed <= 1'b0;
      standby_sent <= control_standby;
    end
  end

  // PIX RECEIVING HALF
  synchronizer u_request_sync (
    .clock (pix_clock),
    .reset_n (pix_reset_n),
    .d (request),
    .q (request_seen)
  );

  assign timing_pending = request_seen != acknowledge;

  always_ff @(posedge pix_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      acknowledge <= 1'b0;
      timing_settings <= TIMING_DEFAULT;
    end else if (timing_pending) begin
      acknowledge <= request_seen;
      timing_settings <= timing_hold;
    end
  end

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_standby_sync (
    .clock (pix_clock),
    .reset_n (pix_reset_n),
    .d (standby_sent),
    .q (standby)
  );

endmodule
