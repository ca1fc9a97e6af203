module panel_monitor
  import abelia_pkg::*;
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
  bit hsync_before = 1;
  bit vsync_before = 1;
  bit de_before = 0;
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

  always @(posedge pix_clk) begin
    bit line_start;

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
    end
    else if (panel.enabled) begin
      if ($isunknown({lcd_data, lcd_hsync, lcd_vsync, lcd_de}))
        fail("panel output unknown out of pix reset");
      line_start = hsync_before && !lcd_hsync;

      if (line_start) begin
        if (in_line)
          finish_line(clock_in_line);
        in_line = 1;
        in_hsync = 1;
        clock_in_line = 0;
        shape.start = $realtime;
        shape.hsync_clocks = 0;
        shape.de_start = -1;
        shape.de_clocks = 0;
        shape.de_pulses = 0;
        shape.length = 0;
        shape.vsync_low = !lcd_vsync;
        shape.vsync_steady = 1;
        shape.data_clean = 1;
        pixels.delete();
        panel.lines++;
        panel.last_line_start = $realtime;
        panel.idle_since = -1;
        if (!lcd_vsync && (vsync_before || first_after_idle)) begin
          board.frame_begin($realtime, first_after_idle);
          panel.frames++;
          panel.frame_started = $realtime;
          panel.line_in_frame = 0;
          first_after_idle = 0;
        end
        else
          panel.line_in_frame++;
      end

      if (in_line) begin
        if (in_hsync && !lcd_hsync)
          shape.hsync_clocks++;
        else
          in_hsync = 0;
        if (!line_start && lcd_vsync != vsync_before)
          shape.vsync_steady = 0;
        if (lcd_de) begin
          if (!de_before || line_start) begin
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
      else if (lcd_de || lcd_data != 0 || !lcd_vsync || !lcd_hsync) begin
        idle_faults++;
        if (idle_faults <= 3)
          fail($sformatf("panel outputs not idle between frames: de %b hsync %b vsync %b data %06h",
                         lcd_de, lcd_hsync, lcd_vsync, lcd_data));
      end

      if (lcd_hsync && !lcd_de)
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
    hsync_before = lcd_hsync;
    vsync_before = lcd_vsync;
    de_before = lcd_de;
  end

endmodule
