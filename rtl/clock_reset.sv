// Clock roots, root clock gates and reset synchronizers of every domain.
module clock_reset (
  input  logic core_clk,
  input  logic pix_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic pix_rst_n,
  input  logic ring_rst_n,
  input  logic draw_enable,
  input  logic fetch_enable,
  input  logic compose_enable,
  input  logic pix_enable,
  output logic core_clock,
  output logic draw_clock,
  output logic fetch_clock,
  output logic compose_clock,
  output logic pix_free_clock,
  output logic pix_clock,
  output logic ring_clock,
  output logic core_reset_n,
  output logic pix_reset_n,
  output logic ring_reset_n,
  output logic core_clear,             // synchronous core reset
  output logic pix_clear,              // synchronous pix reset
  output logic core_reset_in_ring_n,
  output logic core_reset_in_pix_n,
  output logic pix_reset_in_ring_n,
  output logic pix_reset_in_core_n,
  output logic ring_reset_in_core_n,
  output logic ring_reset_in_pix_n
);

  logic core_running;
  logic core_running_seen;
  logic pix_running;
  logic pix_running_seen;

  // ROOT MUXES
  clock_mux u_core_mux (
    .functional_clock (core_clk),
    .scan_clock (scan_clk),
    .scan_mode,
    .clock (core_clock)
  );

  clock_mux u_pix_mux (
    .functional_clock (pix_clk),
    .scan_clock (scan_clk),
    .scan_mode,
    .clock (pix_free_clock)
  );

  clock_mux u_ring_mux (
    .functional_clock (ring_clk),
    .scan_clock (scan_clk),
    .scan_mode,
    .clock (ring_clock)
  );

  // CORE ROOT GATES
  clock_gate u_draw_gate (
    .clock (core_clock),
    .enable (draw_enable),
    .scan_enable (scan_en),
    .gated_clock (draw_clock)
  );

  clock_gate u_fetch_gate (
    .clock (core_clock),
    .enable (fetch_enable),
    .scan_enable (scan_en),
    .gated_clock (fetch_clock)
  );

  clock_gate u_compose_gate (
    .clock (core_clock),
    .enable (compose_enable),
    .scan_enable (scan_en),
    .gated_clock (compose_clock)
  );

  // PIX ROOT GATE
  clock_gate u_pix_gate (
    .clock (pix_free_clock),
    .enable (pix_enable),
    .scan_enable (scan_en),
    .gated_clock (pix_clock)
  );

  // DOMAIN RESETS
  // Each synchronizer runs on the ungated branch so that it releases while the gates are closed.
  reset_synchronizer u_core_reset (
    .clock (core_clock),
    .raw_reset_n (core_rst_n),
    .reset_n (core_reset_n)
  );

  reset_synchronizer u_pix_reset (
    .clock (pix_free_clock),
    .raw_reset_n (pix_rst_n),
    .reset_n (pix_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock (ring_clock),
    .raw_reset_n (ring_rst_n),
    .reset_n (ring_reset_n)
  );

  // SYNCHRONOUS CLEARS
  // The registers that feed a line handshake take these clears instead of the asynchronous reset.
  // A clear asserts two cycles after its domain reset, so an asynchronous assertion never reaches
  // a toggle or holding register, and it ends one cycle after the reset is released.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  synchronizer u_core_clear_sync (
    .clock (core_clock),
    .reset_n (1'b1),
    .d (core_running),
    .q (core_running_seen)
  );

  assign core_clear = !core_running_seen && !core_running;

  always_ff @(posedge pix_free_clock or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      pix_running <= 1'b0;
    end else begin
      pix_running <= 1'b1;
    end
  end

  synchronizer u_pix_clear_sync (
    .clock (pix_free_clock),
    .reset_n (1'b1),
    .d (pix_running),
    .q (pix_running_seen)
  );

  assign pix_clear = !pix_running_seen && !pix_running;

  // CROSS RESETS
  // A receiver's pad reset clears the sending halves in the other domains, released in the sender's clock.
  reset_synchronizer u_core_reset_in_ring (
    .clock (ring_clock),
    .raw_reset_n (core_rst_n),
    .reset_n (core_reset_in_ring_n)
  );

  reset_synchronizer u_core_reset_in_pix (
    .clock (pix_free_clock),
    .raw_reset_n (core_rst_n),
    .reset_n (core_reset_in_pix_n)
  );

  reset_synchronizer u_pix_reset_in_ring (
    .clock (ring_clock),
    .raw_reset_n (pix_rst_n),
    .reset_n (pix_reset_in_ring_n)
  );

  reset_synchronizer u_pix_reset_in_core (
    .clock (core_clock),
    .raw_reset_n (pix_rst_n),
    .reset_n (pix_reset_in_core_n)
  );

  reset_synchronizer u_ring_reset_in_core (
    .clock (core_clock),
    .raw_reset_n (ring_rst_n),
    .reset_n (ring_reset_in_core_n)
  );

  reset_synchronizer u_ring_reset_in_pix (
    .clock (pix_free_clock),
    .raw_reset_n (ring_rst_n),
    .reset_n (ring_reset_in_pix_n)
  );

endmodule
