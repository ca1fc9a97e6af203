// Output buffer reads and panel output registers.
module panel_output
  import abelia_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 running,
  input  logic [2:0]           panel_levels,    // hsync high, vsync high, de low
  input  logic                 hsync_on,
  input  logic                 vsync_on,
  input  logic                 data_enable,
  input  logic                 visible,
  input  logic                 pair,
  input  logic [LINE_BITS-1:0] pixel,
  output logic [1:0]           read_enable,     // even, odd
  output logic [9:0]           read_address [2],
  input  logic [31:0]          read_data [2],
  output logic [23:0]          lcd_data,
  output logic                 lcd_hsync,
  output logic                 lcd_vsync,
  output logic                 lcd_de,
  output logic                 busy
);

  logic        select;
  logic [3:0]  running_stage;   // running, then one bit per register stage
  logic [3:1]  hsync_delay;
  logic [3:1]  vsync_delay;
  logic [3:1]  enable_delay;
  logic [3:1]  visible_delay;
  logic        select_delay [1:3];
  logic [1:0]  capture;
  logic [23:0] pixel_data [2];
  logic [31:24] unused_data [2];

  assign select = pair;

  // READ PORTS
  // Each macro has its own enable and address register in its channel.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= '0;
      for (int k = 0; k < 2; k++) begin
        read_address[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        read_enable[k] <= visible && select == 1'(k);
        if (visible && select == 1'(k)) begin
          read_address[k] <= pixel;
        end
      end
    end
  end

  // SIDEBAND DELAY
  // Syncs and data enable follow the reads through the macro and its data register. The panel levels
  // change with the first sync of a frame, so they are applied here and reach the pins with it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running_stage[3:1] <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
      enable_delay <= '0;
      visible_delay <= '0;
      for (int s = 1; s <= 3; s++) begin
        select_delay[s] <= '0;
      end
    end else begin
      running_stage[3:1] <= running_stage[2:0];
      hsync_delay <= {hsync_delay[2:1], hsync_on ^ panel_levels[0]};
      vsync_delay <= {vsync_delay[2:1], vsync_on ^ panel_levels[1]};
      enable_delay <= {enable_delay[2:1], data_enable ^ panel_levels[2]};
      visible_delay <= {visible_delay[2:1], visible};
      select_delay[1] <= select;
      select_delay[2] <= select_delay[1];
      select_delay[3] <= select_delay[2];
    end
  end

  assign running_stage[0] = running;
  assign busy = |running_stage;

  // DATA REGISTERS
  // Read data goes straight from each macro into its own register.
  for (genvar k = 0; k < 2; k++) begin : g_data
    assign capture[k] = visible_delay[2] && select_delay[2] == 1'(k);
    assign unused_data[k] = read_data[k][31:24];

    always_ff @(posedge clock) begin
      if (capture[k]) begin
        pixel_data[k] <= read_data[k][23:0];
      end
    end
  end

  // PANEL REGISTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lcd_data <= '0;
      lcd_hsync <= 1'b1;
      lcd_vsync <= 1'b1;
      lcd_de <= 1'b0;
    end else begin
      lcd_data <= visible_delay[3] ? pixel_data[select_delay[3]] : '0;
      lcd_hsync <= !hsync_delay[3];
      lcd_vsync <= !vsync_delay[3];
      lcd_de <= enable_delay[3];
    end
  end

endmodule
