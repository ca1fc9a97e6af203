// Free-running qualified copy of a status word from one clock domain into another.
module snapshot_crossing #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  // SOURCE SIDE
  input  logic             source_clock,
  input  logic             source_reset_n,   // target reset, released in the source clock
  input  logic             source_own_reset_n,
  input  logic [WIDTH-1:0] source_data,

  // TARGET SIDE
  input  logic             target_clock,
  input  logic             target_reset_n,
  input  logic             target_clear,     // source domain in reset, as seen in the target clock
  output logic [WIDTH-1:0] target_data,
  output logic             target_updated    // target_data took a new snapshot
);

  logic             source_running;
  logic             primed;           // hold loaded in the previous cycle
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             idle;
  logic [WIDTH-1:0] hold;
  logic             request_seen;
  logic             take;

  // SOURCE RESET
  always_ff @(posedge source_clock or negedge source_own_reset_n) begin
    if (!source_own_reset_n) begin
      source_running <= 1'b0;
    end else begin
      source_running <= 1'b1;
    end
  end

  // SOURCE SENDING HALF
  // A new snapshot is taken as soon as the previous one has been received. The hold is loaded
  // one cycle before the request flips, and the flip needs the source out of reset. A hold
  // loaded as the source reset asserts can be torn, and its flip finds source_running low.
  assign idle = request == acknowledge_seen;

  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      primed <= 1'b0;
      request <= 1'b0;
      hold <= '0;
    end else begin
      primed <= source_running && idle && !primed;
      if (idle && !primed) begin
        hold <= source_data;
      end
      if (idle && primed && source_running) begin
        request <= !request;
      end
    end
  end

  synchronizer u_acknowledge_sync (
    .clock (source_clock),
    .reset_n (source_reset_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  // TARGET RECEIVING HALF
  synchronizer u_request_sync (
    .clock (target_clock),
    .reset_n (target_reset_n),
    .d (request),
    .q (request_seen)
  );

  assign take = request_seen != acknowledge;

  // While the source is in reset, a snapshot is acknowledged and replaced by CLEAR_VALUE.
  always_ff @(posedge target_clock or negedge target_reset_n) begin
    if (!target_reset_n) begin
      acknowledge <= 1'b0;
      target_updated <= 1'b0;
      target_data <= '0;
    end else begin
      target_updated <= take && !target_clear;
      if (take) begin
        acknowledge <= request_seen;
      end
      if (target_clear) begin
        target_data <= CLEAR_VALUE;
      end else if (take) begin
        target_data <= hold;
      end
    end
  end

endmodule
