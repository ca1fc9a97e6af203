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
  output logic core_reset_in_ring_n,
  output logic core_reset_in_pix_n,
  output logic pix_reset_in_ring_n,
  output logic pix_reset_in_core_n,
  output logic ring_reset_in_core_n,
  output logic ring_reset_in_pix_n
);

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
    .scan_mode,
    .reset_n (core_reset_n)
  );

  reset_synchronizer u_pix_reset (
    .clock (pix_free_clock),
    .raw_reset_n (pix_rst_n),
    .scan_mode,
    .reset_n (pix_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock (ring_clock),
    .raw_reset_n (ring_rst_n),
    .scan_mode,
    .reset_n (ring_reset_n)
  );

  // CROSS RESETS
  // A receiver's pad reset clears the sending halves in the other domains, released in the sender's clock.
  reset_synchronizer u_core_reset_in_ring (
    .clock (ring_clock),
    .raw_reset_n (core_rst_n),
    .scan_mode,
    .reset_n (core_reset_in_ring_n)
  );

  reset_synchronizer u_core_reset_in_pix (
    .clock (pix_free_clock),
    .raw_reset_n (core_rst_n),
    .scan_mode,
    .reset_n (core_reset_in_pix_n)
  );

  reset_synchronizer u_pix_reset_in_ring (
    .clock (ring_clock),
    .raw_reset_n (pix_rst_n),
    .scan_mode,
    .reset_n (pix_reset_in_ring_n)
  );

  reset_synchronizer u_pix_reset_in_core (
    .clock (core_clock),
    .raw_reset_n (pix_rst_n),
    .scan_mode,
    .reset_n (pix_reset_in_core_n)
  );

  reset_synchronizer u_ring_reset_in_core (
    .clock (core_clock),
    .raw_reset_n (ring_rst_n),
    .scan_mode,
    .reset_n (ring_reset_in_core_n)
  );

  reset_synchronizer u_ring_reset_in_pix (
    .clock (pix_free_clock),
    .raw_reset_n (ring_rst_n),
    .scan_mode,
    .reset_n (ring_reset_in_pix_n)
  );

endmodule
