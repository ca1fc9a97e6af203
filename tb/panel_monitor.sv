module panel_monitor
  import abelia_pkg::*;
  import abelia_model::*;
  import abelia_bench::*;
  import abelia_scoreboard::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [23:0] lcd_data,
  input  logic        lcd_hsync,
  input  logic        lcd_vsync,
  input  logic        lcd_de
);
  timeunit 1ns;
  timeprecision 1ps;

  // Longer than any line the bench sets up, so that a high hsync for this long means standby.
  localparam int IDLE_CLOCKS = 2500;

  bit in_line = 0;
  bit in_hsync = 0;
  bit first_after_idle = 1;
  bit hsync_was_on = 0;
  bit vsync_was_on = 0;
  bit de_was_on = 0;
  logic [2:0] pins_before = 3'b011;
  int clock_in_line = 0;
  int quiet_clocks = 0;
  line_shape_t shape;
  pixels_t pixels;

  int reset_faults = 0;
  int idle_faults = 0;

  function automatic void finish_line(int length);
    shape.length = length;
    board.line_done(shape, pixels);
    in_line = 0;
  endfunction

  function automatic void start_line(realtime at);
    if (in_line)
      finish_line(clock_in_line);
    in_line = 1;
    in_hsync = 1;
    clock_in_line = 0;
    shape.start = at;
    shape.hsync_clocks = 0;
    shape.de_start = -1;
    shape.de_clocks = 0;
    shape.de_pulses = 0;
    shape.length = 0;
    shape.vsync_low = 0;
    shape.vsync_steady = 1;
    shape.data_clean = 1;
    pixels.delete();
    panel.lines++;
    panel.last_line_start = at;
    panel.idle_since = -1;
  endfunction

  function automatic void start_frame(realtime at, logic [2:0] prior);
    board.frame_begin(at, first_after_idle, panel.levels, prior);
    panel.frames++;
    panel.frame_started = at;
    panel.line_in_frame = 0;
    first_after_idle = 0;
  endfunction

  always @(posedge pix_clk) begin
    bit line_start;
    logic [2:0] pins;
    logic [2:0] on;
    logic [2:0] prior;
    logic [2:0] started;
    bit go_on;
    int sync;

    pins = {lcd_de, lcd_vsync, lcd_hsync};
    prior = panel.levels;
    if (!pix_rst_n) begin
      if (panel.enabled && (lcd_de !== 1'b0 || lcd_hsync !== 1'b1 || lcd_vsync !== 1'b1 || lcd_data !== 24'd0)) begin
        reset_faults++;
        if (reset_faults <= 3)
          fail($sformatf("panel outputs not idle in pix reset: de %b hsync %b vsync %b data %06h",
                         lcd_de, lcd_hsync, lcd_vsync, lcd_data));
      end
      if (in_line) begin
        in_line = 0;
        board.frame_end(1, $realtime);
      end
      first_after_idle = 1;
      if (panel.idle_since < 0)
        panel.idle_since = $realtime;
      quiet_clocks = 0;
      panel.levels = 0;
    end
    else if (panel.enabled) begin
      if ($isunknown({lcd_data, lcd_hsync, lcd_vsync, lcd_de}))
        fail("panel output unknown out of pix reset");

      // LEVEL CHANGES
      // At a frame start the pins show the new levels directly: hsync and vsync at their active
      // levels, lcd_de at its idle one. A frame may start only where the frame in progress may end.
      if (in_line && board.in_frame && board.frame_may_end(panel.line_in_frame + 1, clock_in_line)) begin
        go_on = board.frame_may_go_on(panel.line_in_frame + 1) && pins == panel_pins(panel.levels, 1, 0, 0);
        if (pins != panel.levels && !go_on && board.levels_possible($realtime, 0, pins)) begin
          if (pins == panel_pins(panel.levels, 0, 0, 0))
            fail("bench: standby and a change of both sync levels meet at one frame end");
          panel.levels = pins;
        end
      end
      else if (!in_line && first_after_idle && pins != panel_pins(panel.levels, 0, 0, 0) && pins != panel.levels) begin
        started = pins ^ 3'b001;
        sync = board.sync_clocks($realtime, 1, started);
        if (board.levels_possible($realtime, 1, pins))
          panel.levels = pins;

        // A first hsync pulse with no leading edge shows only its end, so the line and the frame
        // are started where the pulse began.
        else if (started[0] != panel.levels[0] && sync > 0 && board.levels_possible($realtime, 1, started)) begin
          panel.levels = started;
          start_line($realtime - sync * PIX_PERIOD);
          start_frame($realtime - sync * PIX_PERIOD, prior);
          shape.hsync_clocks = sync;
          shape.vsync_low = 1;
          in_hsync = 0;
          clock_in_line = sync;
          hsync_was_on = 1;
          vsync_was_on = 1;
          de_was_on = 0;
          quiet_clocks = 0;
        end
      end

      // LINES AND FRAMES
      on = panel_states(panel.levels, pins);
      line_start = !hsync_was_on && on[0];
      if (line_start) begin
        start_line($realtime);
        shape.vsync_low = on[1];
        if (on[1] && (!vsync_was_on || first_after_idle))
          start_frame($realtime, prior);
        else
          panel.line_in_frame++;
      end
      if (board.in_frame)
        for (int i = 0; i < 3; i++)
          board.pin_edges[i] += int'(pins[i] != pins_before[i]);

      if (in_line) begin
        if (in_hsync && on[0])
          shape.hsync_clocks++;
        else
          in_hsync = 0;
        if (!line_start && on[1] != vsync_was_on)
          shape.vsync_steady = 0;
        if (on[2]) begin
          if (!de_was_on || line_start) begin
            shape.de_pulses++;
            if (shape.de_start < 0)
              shape.de_start = clock_in_line;
          end
          shape.de_clocks++;
          pixels.push_back(lcd_data);
        end
        else if (lcd_data != 0)
          shape.data_clean = 0;
        clock_in_line++;
      end
      else if (|on || lcd_data != 0) begin
        idle_faults++;
        if (idle_faults <= 3)
          fail($sformatf("panel outputs not idle between frames: de %b hsync %b vsync %b data %06h at levels %0d",
                         lcd_de, lcd_hsync, lcd_vsync, lcd_data, panel.levels));
      end

      if (!on[0] && !on[2])
        quiet_clocks++;
      else
        quiet_clocks = 0;
      if (in_line && quiet_clocks > IDLE_CLOCKS) begin
        finish_line(0);
        board.frame_end(1, $realtime);
        first_after_idle = 1;
        panel.idle_since = $realtime - IDLE_CLOCKS * PIX_PERIOD;
      end
    end
    on = panel_states(panel.levels, pins);
    hsync_was_on = on[0];
    vsync_was_on = on[1];
    de_was_on = on[2];
    pins_before = pins;
  end

endmodule
