// Register ring node, shadow registers and the crossings of settings and status.
module register_block
  import abelia_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic              ring_clock,
  input  logic              ring_reset_n,
  input  logic              core_clock,
  input  logic              core_reset_n,
  input  logic              pix_clock,          // ungated pix branch
  input  logic              pix_reset_n,
  input  logic              core_reset_in_ring_n,
  input  logic              pix_reset_in_ring_n,
  input  logic              ring_reset_in_core_n,
  input  logic              ring_reset_in_pix_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  // RING
  input  logic [15:0]       ring_in_data,
  input  logic              ring_in_valid,
  output logic [15:0]       ring_out_data,
  output logic              ring_out_valid,

  // CORE
  output list_settings_t    list_settings,
  output layer_settings_t   layer_settings [4],
  output logic              commit_pending,
  output logic              commit_landed,
  input  logic              frame_start,
  input  logic [31:0]       list_head,
  input  logic              core_busy,
  input  logic [2:0]        core_events,
  input  logic              list_done,

  // PIX
  output timing_settings_t  timing_settings,
  output logic              timing_pending,
  input  logic              timing_taken,
  output logic              standby,
  input  logic              underflow_event,
  input  logic              frame_event,
  input  logic [ROW_BITS-1:0] pix_line,
  input  logic              pix_vblank
);

  localparam int FLAG_CORE_RESET = 6;

  logic              ring_running;
  logic              ring_running_seen;
  logic              ring_clear;
  logic              write;
  logic [7:0]        address;
  logic [31:0]       write_data;
  logic [31:0]       read_data;
  logic              commit_write;
  logic              control_write;
  logic              control_standby;
  list_settings_t    list_shadow;
  layer_settings_t   layer_shadow [4];
  timing_settings_t  timing_shadow;
  logic              commit_waiting;
  logic              standby_sent;
  logic              core_acknowledge;
  logic [33:0]       status_seen;
  logic              status_updated;
  logic [ROW_BITS:0] line_seen;
  logic              line_updated;
  logic [3:0]        core_flag_events;
  logic [1:0]        pix_flag_events;
  logic              core_in_reset;
  logic              core_was_in_reset;
  logic              pix_in_reset;
  logic [6:0]        flag_events;
  logic              unused_inputs;

  // The top wires scan_mode and timing_taken for other units, and nothing
  // here waits for a new line status.
  assign unused_inputs = scan_mode ^ timing_taken ^ line_updated;

  // SYNCHRONOUS RING CLEAR
  // The clear asserts two ring cycles after ring_reset_n, so an asynchronous
  // assertion never reaches the holding registers of a transfer in flight.
  // It ends one cycle after ring_reset_n, in time for the frame decoder to
  // see the first word after the reset.
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  synchronizer u_ring_clear_sync (
    .clock (ring_clock),
    .reset_n (1'b1),
    .d (ring_running),
    .q (ring_running_seen)
  );

  assign ring_clear = !ring_running_seen && !ring_running;

  // RING NODE
  ring_node u_node (
    .clock (ring_clock),
    .reset_n (ring_reset_n),
    .scan_en,
    .clear (ring_clear),
    .in_data (ring_in_data),
    .in_valid (ring_in_valid),
    .out_data (ring_out_data),
    .out_valid (ring_out_valid),
    .write,
    .address,
    .write_data,
    .read_data
  );

  // SHADOW REGISTERS
  shadow_registers u_shadow (
    .clock (ring_clock),
    .reset_n (ring_reset_n),
    .scan_en,
    .clear (ring_clear),
    .write,
    .address,
    .write_data,
    .read_data,
    .commit_write,
    .control_write,
    .control_standby,
    .list_shadow,
    .layer_shadow,
    .timing_shadow,
    .busy (commit_waiting || status_seen[1]),
    .vblank (line_seen[0]),
    .panel_standby (standby_sent),
    .line (line_seen[ROW_BITS:1]),
    .list_head (status_seen[33:2]),
    .flag_events
  );

  // COMMIT TO CORE
  commit_crossing u_commit (
    .scan_en,
    .ring_clock,
    .core_reset_in_ring_n,
    .ring_clear,
    .commit_write,
    .list_shadow,
    .layer_shadow,
    .status_updated,
    .status_token (status_seen[0]),
    .pending (commit_waiting),
    .core_clock,
    .core_reset_n,
    .frame_start,
    .list_settings,
    .layer_settings,
    .commit_pending,
    .commit_landed,
    .settled_acknowledge (core_acknowledge)
  );

  // TIMING AND STANDBY TO PIX
  timing_crossing u_timing (
    .ring_clock,
    .pix_reset_in_ring_n,
    .ring_clear,
    .commit_write,
    .control_write,
    .control_standby,
    .timing_shadow,
    .standby_sent,
    .pix_clock,
    .pix_reset_n,
    .timing_settings,
    .timing_pending,
    .standby
  );

  // STATUS FROM CORE
  // While the ring sees a core or pix reset, the status reads as the reset state of that domain.
  snapshot_crossing #(
    .WIDTH (34)
  ) u_status (
    .source_clock (core_clock),
    .source_reset_n (ring_reset_in_core_n),
    .source_own_reset_n (core_reset_n),
    .source_data ({list_head, core_busy, core_acknowledge}),
    .target_clock (ring_clock),
    .target_reset_n (ring_reset_n),
    .target_clear (core_in_reset),
    .target_data (status_seen),
    .target_updated (status_updated)
  );

  // LINE STATUS FROM PIX
  synchronizer u_pix_reset_sync (
    .clock (ring_clock),
    .reset_n (ring_reset_n),
    .d (!pix_reset_in_ring_n),
    .q (pix_in_reset)
  );

  snapshot_crossing #(
    .WIDTH (ROW_BITS + 1),
    .CLEAR_VALUE ({ROW_BITS'(0), 1'b1})
  ) u_line (
    .source_clock (pix_clock),
    .source_reset_n (ring_reset_in_pix_n),
    .source_own_reset_n (pix_reset_n),
    .source_data ({pix_line, pix_vblank}),
    .target_clock (ring_clock),
    .target_reset_n (ring_reset_n),
    .target_clear (pix_in_reset),
    .target_data (line_seen),
    .target_updated (line_updated)
  );

  // FLAG EVENTS
  event_crossing #(
    .COUNT (4)
  ) u_core_events (
    .source_clock (core_clock),
    .source_reset_n (ring_reset_in_core_n),
    .source_event ({list_done, core_events}),
    .target_clock (ring_clock),
    .target_reset_n (ring_reset_n),
    .target_event (core_flag_events)
  );

  event_crossing #(
    .COUNT (2)
  ) u_pix_events (
    .source_clock (pix_clock),
    .source_reset_n (ring_reset_in_pix_n),
    .source_event ({frame_event, underflow_event}),
    .target_clock (ring_clock),
    .target_reset_n (ring_reset_n),
    .target_event (pix_flag_events)
  );

  // CORE RESET FLAG
  // A core reset that began while the ring was itself in reset is not flagged,
  // so FLAGS reads 0 after the resets of power-up.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clock (ring_clock),
    .reset_n (ring_reset_n),
    .d (!core_reset_in_ring_n),
    .q (core_in_reset)
  );

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      core_was_in_reset <= 1'b1;
    end else begin
      core_was_in_reset <= core_in_reset;
    end
  end

  always_comb begin
    flag_events = '0;
    flag_events[FLAG_FETCH_ERROR] = core_flag_events[0];
    flag_events[FLAG_DRAW_ERROR] = core_flag_events[1];
    flag_events[FLAG_LAYER_ERROR] = core_flag_events[2];
    flag_events[FLAG_LIST_DONE] = core_flag_events[3];
    flag_events[FLAG_UNDERFLOW] = pix_flag_events[0];
    flag_events[FLAG_FRAME_START] = pix_flag_events[1];
    flag_events[FLAG_CORE_RESET] = core_in_reset && !core_was_in_reset;
  end

endmodule
