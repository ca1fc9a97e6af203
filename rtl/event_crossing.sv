// Event pulses carried into another clock domain as acknowledged toggles.
module event_crossing #(
  parameter int COUNT = 1
) (
  // SOURCE SIDE
  input  logic             source_clock,
  input  logic             source_reset_n,   // target reset, released in the source clock
  input  logic [COUNT-1:0] source_event,

  // TARGET SIDE
  input  logic             target_clock,
  input  logic             target_reset_n,
  output logic [COUNT-1:0] target_event      // one target cycle for each flip
);

  logic [COUNT-1:0] waiting;
  logic [COUNT-1:0] request;
  logic [COUNT-1:0] acknowledge;
  logic [COUNT-1:0] acknowledge_seen;
  logic [COUNT-1:0] idle;
  logic [COUNT-1:0] request_seen;

  // SOURCE SENDING HALF
  // Events that come while a flip is unacknowledged are kept and merged into
  // the next flip.
  assign idle = ~(request ^ acknowledge_seen);

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      waiting <= '0;
      request <= '0;
    end else begin
      waiting <= (waiting | source_event) & ~idle;
      request <= request ^ ((waiting | source_event) & idle);
    end
  end

  synchronizer #(
    .WIDTH (COUNT)
  ) u_acknowledge_sync (
    .clock (source_clock),
    .reset_n (source_reset_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  // TARGET RECEIVING HALF
  synchronizer #(
    .WIDTH (COUNT)
  ) u_request_sync (
    .clock (target_clock),
    .reset_n (target_reset_n),
    .d (request),
    .q (request_seen)
  );

  assign target_event = request_seen ^ acknowledge;

  always_ff @(posedge target_clock or negedge target_reset_n) begin
    if (!target_reset_n) begin
      acknowledge <= '0;
    end else begin
      acknowledge <= request_seen;
    end
  end

endmodule
