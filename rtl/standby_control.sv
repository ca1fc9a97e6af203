// Standby control, pix gate enable and timing hand-over on the ungated pix branch.
module standby_control (
  input  logic clock,
  input  logic reset_n,
  input  logic standby,
  input  logic timing_pending,
  input  logic running,
  input  logic frame_begin,
  input  logic display_busy,
  output logic run,
  output logic pix_enable,
  output logic timing_taken
);

  logic run_next;
  logic pending_seen;
  logic arrival;
  logic arrived;

  // RUN REQUEST
  // Leaving standby waits for a timing transfer in flight, so the first frame uses it.
  assign run_next = !standby && (run || running || !timing_pending);

  // TIMING ARRIVAL
  assign arrival = pending_seen && !timing_pending;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      run <= 1'b0;
      pending_seen <= 1'b0;
      arrived <= 1'b0;
      timing_taken <= 1'b0;
    end else begin
      run <= run_next;
      pending_seen <= timing_pending;
      arrived <= !frame_begin && (arrived || arrival);
      timing_taken <= frame_begin && (arrived || arrival);
    end
  end

  // GATE ENABLE
  // The gate is open during reset so that the gated branch sees its synchronous clear.
  // A frame start keeps it open even when standby returns in the same cycle, because the
  // generator is already on its way and must not lose an edge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pix_enable <= 1'b1;
    end else begin
      pix_enable <= run_next || frame_begin || display_busy;
    end
  end

endmodule
