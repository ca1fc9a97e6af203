// Panel timing generator with frame starts, line requests and buffer checks.
module display_timing
  import abelia_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 clear,           // synchronous pix reset
  input  timing_settings_t     timing_settings,
  input  logic                 run,
  input  logic [1:0]           line_ready,      // per pair: requested and filled
  output logic                 running,
  output logic                 frame_begin,
  output logic                 request_now,
  output logic [ROW_BITS-1:0]  request_line,
  output logic                 active_end,
  output logic                 pair,
  output logic [2:0]           panel_levels,    // PANEL_CTRL in effect
  output logic                 hsync_on,
  output logic                 vsync_on,
  output logic                 data_enable,
  output logic                 visible,
  output logic [LINE_BITS-1:0] pixel,
  output logic [ROW_BITS-1:0]  pix_line,
  output logic                 pix_vblank,
  output logic                 frame_event,
  output logic                 underflow_event
);

  typedef enum logic [1:0] {
    SYNC,
    BACK,
    ACTIVE,
    FRONT
  } phase_t;

  timing_settings_t timing;       // applied at frame start
  phase_t           h_phase;
  logic [10:0]      h_count;
  logic [10:0]      h_length;
  logic [10:0]      h_following;
  logic             h_last;
  phase_t           v_phase;
  logic [9:0]       v_count;
  logic [9:0]       v_length;
  logic [9:0]       v_following;
  logic             v_last;
  logic             line_end;
  logic             frame_end;
  logic             frame_stop;
  logic             active_line;
  logic             active_start;
  logic             show_line;
  logic             line_zero_next;

  // PHASE LENGTHS
  always_comb begin
    case (h_phase)
      SYNC: h_length = timing.h_sync;
      BACK: h_length = timing.h_back;
      ACTIVE: h_length = timing.h_active;
      default: h_length = timing.h_front;
    endcase
  end

  always_comb begin
    case (v_phase)
      SYNC: v_length = timing.v_sync;
      BACK: v_length = timing.v_back;
      ACTIVE: v_length = timing.v_active;
      default: v_length = timing.v_front;
    endcase
  end

  assign h_following = h_count + 11'd1;
  assign h_last = h_following == h_length;
  assign v_following = v_count + 10'd1;
  assign v_last = v_following == v_length;

  // FRAME CONTROL
  assign line_end = h_last && h_phase == FRONT;
  assign frame_end = line_end && v_last && v_phase == FRONT;
  assign frame_begin = run && (!running || frame_end);
  assign frame_stop = running && frame_end && !run;

  // The timing copy is loaded at every frame start, so it needs no reset value.
  always_ff @(posedge clock) begin
    if (frame_begin) begin
      timing <= timing_settings;
    end
  end

  // PANEL LEVELS
  // Unlike the timing copy these take the pix reset, so idle outputs show the reset levels after it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      panel_levels <= '0;
    end else if (frame_begin) begin
      panel_levels <= timing_settings.panel;
    end
  end

  // COUNTERS
  // These registers feed holding registers of crossings, so they take the synchronous clear.
  always_ff @(posedge clock) begin
    if (clear) begin
      running <= 1'b0;
      h_phase <= SYNC;
      h_count <= '0;
      v_phase <= SYNC;
      v_count <= '0;
      pix_line <= '0;
      pix_vblank <= 1'b1;
    end else if (frame_begin || frame_stop) begin
      running <= frame_begin;
      h_phase <= SYNC;
      h_count <= '0;
      v_phase <= SYNC;
      v_count <= '0;
      pix_line <= '0;
      pix_vblank <= 1'b1;
    end else if (running) begin
      if (h_last) begin
        h_phase <= phase_t'(h_phase + 2'd1);
        h_count <= '0;
      end else begin
        h_count <= h_following;
      end
      if (line_end) begin
        pix_line <= pix_line + 1'b1;
        if (v_last) begin
          v_phase <= phase_t'(v_phase + 2'd1);
          v_count <= '0;
          pix_vblank <= v_phase != BACK;
        end else begin
          v_count <= v_following;
        end
      end
    end
  end

  // LINE REQUESTS
  // Line n is asked for at the end of the sync of the panel line before the one that shows it.
  assign line_zero_next = v_phase == BACK;
  assign request_line = line_zero_next ? '0 : v_following;
  assign request_now = running && h_phase == SYNC && h_last && (line_zero_next ? v_last : (v_phase == ACTIVE && !v_last));

  // BUFFER CHECK
  assign pair = v_count[0];
  assign active_line = running && v_phase == ACTIVE;
  assign active_start = active_line && h_phase == BACK && h_last;
  assign active_end = active_line && h_phase == ACTIVE && h_last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      show_line <= 1'b0;
      frame_event <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      frame_event <= frame_begin;
      underflow_event <= active_start && !line_ready[pair];
      if (active_start) begin
        show_line <= line_ready[pair];
      end
    end
  end

  // PANEL SIGNALS
  assign hsync_on = running && h_phase == SYNC;
  assign vsync_on = running && v_phase == SYNC;
  assign data_enable = active_line && h_phase == ACTIVE;
  assign visible = data_enable && show_line;
  assign pixel = h_count[LINE_BITS-1:0];

endmodule
