// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clock,
  input  logic raw_reset_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The scan bypass is added with the scan chains, so that synthesis sees a timed reset behind every
  // register and can turn their enables into clock gates.
  assign reset_n = second_stage;

endmodule
