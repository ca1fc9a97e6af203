// Core side of the line requests and output buffer ownership.
module line_sequencer
  import abelia_pkg::*;
(
  input  logic                clock,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                clear,            // synchronous core reset
  input  logic                pix_reset_n,      // pix reset, released in core
  input  logic                request_toggle,   // from pix
  input  logic [ROW_BITS-1:0] request_line,     // pix holding register
  input  logic                request_frame,    // pix holding register, first request of a frame
  input  logic [1:0]          release_toggle,   // from pix, one per pair
  output logic [1:0]          fill_toggle,
  output logic                frame_start,
  output logic                line_start,
  output logic [ROW_BITS-1:0] line_number,
  output logic                line_odd,
  input  logic                line_done,
  output logic                line_pending
);

  logic                request_seen;
  logic                request_taken;
  logic                request_arrived;
  logic [1:0]          release_seen;
  logic [1:0]          owned;
  logic                pix_alive;        // pix has started a frame since its reset
  logic [1:0]          waiting;          // one request slot per pair
  logic [1:0]          waiting_frame;
  logic [ROW_BITS-2:0] waiting_line [2];
  logic                older;            // slot that was filled first
  logic                serve;
  logic                arrival_pair;
  logic                line_busy;
  logic                line_stale;       // started before a pix reset
  logic                ready;
  logic                begin_frame;
  logic                begin_line;
  logic                fill_now;

  // RECEIVERS
  synchronizer u_request_sync (
    .clock,
    .reset_n,
    .d (request_toggle),
    .q (request_seen)
  );

  synchronizer u_release_even (
    .clock,
    .reset_n,
    .d (release_toggle[0]),
    .q (release_seen[0])
  );

  synchronizer u_release_odd (
    .clock,
    .reset_n,
    .d (release_toggle[1]),
    .q (release_seen[1])
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_seen;
    end
  end

  // The holding registers have been stable for two cycles when the toggle arrives.
  assign request_arrived = request_seen != request_taken;
  assign owned = ~(fill_toggle ^ release_seen);

  // SEQUENCING
  // Pix has at most one request out per pair, so a slot per pair never overflows.
  // Requests are served in arrival order, one line at a time, and frame start waits
  // for the line in production to finish.
  assign arrival_pair = request_line[0];
  assign serve = (waiting[0] && waiting[1]) ? older : waiting[1];
  assign ready = waiting[serve] && pix_alive && !line_busy && !frame_start;
  assign begin_frame = ready && waiting_frame[serve];
  assign begin_line = ready && !waiting_frame[serve] && owned[serve];
  assign fill_now = line_done && line_busy && !line_stale;
  assign line_odd = line_number[0];
  assign line_pending = |waiting || line_busy;

  // The line registers feed the fill toggle, so they clear synchronously.
  always_ff @(posedge clock) begin
    if (clear) begin
      waiting <= '0;
      waiting_frame <= '0;
      older <= 1'b0;
      line_busy <= 1'b0;
      line_stale <= 1'b0;
      frame_start <= 1'b0;
      line_start <= 1'b0;
      line_number <= '0;
    end else begin
      frame_start <= begin_frame;
      line_start <= begin_line;

      // A request seen before pix came out of reset belongs to its old frame.
      for (int p = 0; p < 2; p++) begin
        if (request_arrived && arrival_pair == 1'(p)) begin
          waiting[p] <= 1'b1;
          waiting_frame[p] <= request_frame;
        end else begin
          if (!pix_alive || (begin_line && serve == 1'(p))) begin
            waiting[p] <= 1'b0;
          end
          if (begin_frame && serve == 1'(p)) begin
            waiting_frame[p] <= 1'b0;
          end
        end
      end
      if (request_arrived) begin
        older <= waiting[!arrival_pair] ? !arrival_pair : arrival_pair;
      end

      if (begin_line) begin
        line_busy <= 1'b1;
        line_stale <= 1'b0;
        line_number <= {waiting_line[serve], serve};
      end else begin
        if (line_done) begin
          line_busy <= 1'b0;
        end
        if (line_busy && !pix_alive) begin
          line_stale <= 1'b1;
        end
      end
    end
  end

  // WAITING LINE NUMBERS
  // The gate opens on any arrival, and the pair is picked behind it, so that the
  // pair bit, which comes from pix, stays off the gate enable.
  logic line_clock;

  clock_gate u_line_gate (
    .clock,
    .enable (clear | request_arrived),
    .scan_enable (scan_en),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (clear) begin
      waiting_line[0] <= '0;
      waiting_line[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (request_arrived && arrival_pair == 1'(p)) begin
          waiting_line[p] <= request_line[ROW_BITS-1:1];
        end
      end
    end
  end

  // SENDING HALF
  // Cleared by the pix reset, which also drops the lines of the old frame.
  always_ff @(posedge clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      pix_alive <= 1'b0;
      fill_toggle <= '0;
    end else begin
      if (request_arrived && request_frame) begin
        pix_alive <= 1'b1;
      end
      if (fill_now) begin
        fill_toggle[line_odd] <= !fill_toggle[line_odd];
      end
    end
  end

endmodule
