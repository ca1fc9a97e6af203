// Reset synchronizer with asynchronous assertion and a scan bypass.
module reset_synchronizer (
  input  logic clock,
  input  logic raw_reset_n,
  input  logic scan_mode,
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

  // Scan drives the reset straight from the pin so that test can control it.
  assign reset_n = scan_mode ? raw_reset_n : second_stage;

endmodule
