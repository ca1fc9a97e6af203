// Display controller: panel timing, output buffer reads and line sequencing.
module display_controller
  import abelia_pkg::*;
(
  input  logic                core_clock,
  input  logic                core_reset_n,
  input  logic                core_clear,       // synchronous core reset
  input  logic                scan_en,
  input  logic                pix_clock,
  input  logic                pix_free_clock,
  input  logic                pix_reset_n,
  input  logic                pix_clear,        // synchronous pix reset
  input  logic                core_reset_in_pix_n,
  input  logic                pix_reset_in_core_n,
  input  logic                scan_mode,
  input  timing_settings_t    timing_settings,
  input  logic                timing_pending,
  output logic                timing_taken,
  input  logic                standby,
  output logic                pix_enable,
  output logic                frame_start,
  output logic                line_start,
  output logic [ROW_BITS-1:0] line_number,
  output logic                line_odd,
  input  logic                line_done,
  output logic                line_pending,
  output logic                underflow_event,
  output logic                frame_event,
  output logic [ROW_BITS-1:0] pix_line,
  output logic                pix_vblank,
  output logic [1:0]          out_read_enable,
  output logic [9:0]          out_read_address [2],
  input  logic [31:0]         out_read_data [2],
  output logic [23:0]         lcd_data,
  output logic                lcd_hsync,
  output logic                lcd_vsync,
  output logic                lcd_de
);

  // PIX SIGNALS
  logic                 run;
  logic                 running;
  logic                 frame_begin;
  logic                 request_now;
  logic [ROW_BITS-1:0]  next_line;
  logic                 active_end;
  logic                 pair;
  logic [1:0]           line_ready;
  logic [2:0]           panel_levels;
  logic                 hsync_on;
  logic                 vsync_on;
  logic                 data_enable;
  logic                 visible;
  logic [LINE_BITS-1:0] pixel;
  logic                 panel_busy;
  logic                 handshake_busy;

  // CROSSINGS
  logic                 request_toggle;   // pix to core, qualifies the two below
  logic [ROW_BITS-1:0]  request_line;
  logic                 request_frame;
  logic [1:0]           fill_toggle;      // core to pix
  logic [1:0]           release_toggle;   // pix to core

  logic                 unused_scan_mode;

  // Scan needs nothing here, because the resets and gates are bypassed in the clock and reset control.
  assign unused_scan_mode = scan_mode;

  // STANDBY AND GATE (UNGATED PIX)
  standby_control u_standby (
    .clock (pix_free_clock),
    .reset_n (pix_reset_n),
    .standby,
    .timing_pending,
    .running,
    .frame_begin,
    .display_busy (panel_busy || handshake_busy),
    .run,
    .pix_enable,
    .timing_taken
  );

  // BUFFER HANDSHAKE (UNGATED PIX)
  buffer_handshake u_handshake (
    .clock (pix_free_clock),
    .clear (pix_clear),
    .core_reset_n (core_reset_in_pix_n),
    .frame_begin,
    .request_now,
    .next_line,
    .active_end,
    .pair,
    .fill_toggle,
    .line_ready,
    .busy (handshake_busy),
    .request_toggle,
    .request_line,
    .request_frame,
    .release_toggle
  );

  // TIMING GENERATOR (GATED PIX)
  display_timing u_timing (
    .clock (pix_clock),
    .reset_n (pix_reset_n),
    .clear (pix_clear),
    .timing_settings,
    .run,
    .line_ready,
    .running,
    .frame_begin,
    .request_now,
    .request_line (next_line),
    .active_end,
    .pair,
    .panel_levels,
    .hsync_on,
    .vsync_on,
    .data_enable,
    .visible,
    .pixel,
    .pix_line,
    .pix_vblank,
    .frame_event,
    .underflow_event
  );

  // PANEL OUTPUT (GATED PIX)
  panel_output u_panel (
    .clock (pix_clock),
    .reset_n (pix_reset_n),
    .running,
    .panel_levels,
    .hsync_on,
    .vsync_on,
    .data_enable,
    .visible,
    .pair,
    .pixel,
    .read_enable (out_read_enable),
    .read_address (out_read_address),
    .read_data (out_read_data),
    .lcd_data,
    .lcd_hsync,
    .lcd_vsync,
    .lcd_de,
    .busy (panel_busy)
  );

  // LINE SEQUENCER (CORE)
  line_sequencer u_sequencer (
    .clock (core_clock),
    .reset_n (core_reset_n),
    .scan_en,
    .clear (core_clear),
    .pix_reset_n (pix_reset_in_core_n),
    .request_toggle,
    .request_line,
    .request_frame,
    .release_toggle,
    .fill_toggle,
    .frame_start,
    .line_start,
    .line_number,
    .line_odd,
    .line_done,
    .line_pending
  );

endmodule
