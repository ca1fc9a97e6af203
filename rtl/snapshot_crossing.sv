// Free-running qualified copy of a status word from one clock domain into another.
module snapshot_crossing #(
  parameter int WIDTH = 1
) (
  // SOURCE SIDE
  input  logic             source_clock,
  input  logic             source_reset_n,   // target reset, released in the source clock
  input  logic [WIDTH-1:0] source_data,

  // TARGET SIDE
  input  logic             target_clock,
  input  logic             target_reset_n,
  output logic [WIDTH-1:0] target_data,
  output logic             target_updated    // target_data took a new snapshot
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] hold;
  logic             request_seen;
  logic             take;

  // SOURCE SENDING HALF
  // A new snapshot is taken as soon as the previous one has been received.
  always_ff @(posedge source_clock or negedge source_reset_n) begin
    if (!source_reset_n) begin
      request <= 1'b0;
      hold <= '0;
    end else if (request == acknowledge_seen) begin
      request <= !request;
      hold <= source_data;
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

  always_ff @(posedge target_clock or negedge target_reset_n) begin
    if (!target_reset_n) begin
      acknowledge <= 1'b0;
      target_updated <= 1'b0;
      target_data <= '0;
    end else begin
      target_updated <= take;
      if (take) begin
        acknowledge <= request_seen;
        target_data <= hold;
      end
    end
  end

endmodule
