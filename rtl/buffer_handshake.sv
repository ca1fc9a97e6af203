// Pixel side of the line requests and output buffer ownership.
module buffer_handshake
  import abelia_pkg::*;
(
  input  logic                clock,
  input  logic                clear,            // synchronous pix reset
  input  logic                core_reset_n,     // core reset, released in pix
  input  logic                frame_begin,
  input  logic                request_now,
  input  logic [ROW_BITS-1:0] next_line,
  input  logic                active_end,
  input  logic                pair,
  input  logic [1:0]          fill_toggle,      // from core, one per pair
  output logic [1:0]          line_ready,
  output logic                busy,
  output logic                request_toggle,
  output logic [ROW_BITS-1:0] request_line,
  output logic                request_frame,
  output logic [1:0]          release_toggle
);

  logic [1:0] fill_seen;
  logic [1:0] released;        // pairs given back, counted under the pix reset
  logic [1:0] filled;
  logic [1:0] wanted;          // a requested line still to be shown from the pair
  logic [1:0] outstanding;     // requested and not yet released
  logic [1:0] release_now;
  logic       core_ready;
  logic       frame_due;       // no line of this frame requested yet
  logic       request_pair;
  logic       send;

  // FILL RECEIVERS
  // These feed the release toggle and have no reset. A pix reset clears the fill toggles in
  // core, and the receivers follow them to 0 within two cycles, long before the clear ends.
  synchronizer u_fill_even (
    .clock,
    .reset_n (1'b1),
    .d (fill_toggle[0]),
    .q (fill_seen[0])
  );

  synchronizer u_fill_odd (
    .clock,
    .reset_n (1'b1),
    .d (fill_toggle[1]),
    .q (fill_seen[1])
  );

  // Ownership is kept in pix registers, because the release toggle is cleared by a core reset.
  assign filled = fill_seen ^ released;
  assign line_ready = wanted & filled;

  // A filled pair that no line is waiting for goes straight back to core.
  // This also drops late lines and realigns the pairs after a reset of either side.
  assign release_now = filled & ~wanted;

  assign request_pair = next_line[0];
  assign send = request_now && core_ready && !outstanding[request_pair];
  assign busy = |outstanding;

  // SENDING HALVES
  // Cleared by the core reset, so that a pix reset alone never fakes a request or a release.
  // The release toggle is a copy of the pix release count. It takes the copy again when a core
  // reset ends, which tells core which pairs pix still holds.
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
      request_toggle <= 1'b0;
      request_line <= '0;
      request_frame <= 1'b0;
      release_toggle <= '0;
    end else begin
      if (frame_begin) begin
        core_ready <= 1'b1;
      end
      if (send) begin
        request_toggle <= !request_toggle;
        request_line <= next_line;
        request_frame <= frame_due;
      end
      release_toggle <= released ^ release_now;
    end
  end

  // FRAME MARK
  // The first request of a frame carries the frame start, even when a late line
  // holds the even pair and line 0 is not asked for.
  always_ff @(posedge clock) begin
    if (clear) begin
      frame_due <= 1'b0;
    end else if (frame_begin) begin
      frame_due <= 1'b1;
    end else if (send) begin
      frame_due <= 1'b0;
    end
  end

  // PAIR STATE
  // After a core reset no line is requested until the next frame start. A request that core
  // has not filled is dropped with the reset, while a filled line is still shown.
  always_ff @(posedge clock) begin
    if (clear) begin
      released <= '0;
      wanted <= '0;
      outstanding <= '0;
    end else begin
      released <= released ^ release_now;
      for (int p = 0; p < 2; p++) begin
        if (send && request_pair == 1'(p)) begin
          wanted[p] <= 1'b1;
          outstanding[p] <= 1'b1;
        end else begin
          if ((active_end && pair == 1'(p)) || (!core_ready && !filled[p])) begin
            wanted[p] <= 1'b0;
          end
          if (release_now[p] || (!core_ready && !filled[p])) begin
            outstanding[p] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
