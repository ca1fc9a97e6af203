// Shared sizes, register map, command codes and settings types of Abelia-GDC.
package abelia_pkg;

  // SIZING
  localparam int LANES = 1;              // pixel lanes of the pixel processor, 1 to 4
  localparam int SOURCE_BITS = (LANES > 2) ? 64 : 32; // drawing source stream, a word or a whole beat
  localparam logic [5:0] NODE_ID = 6'h01; // ring node address of this block
  localparam logic [31:0] BLOCK_ID = 32'h4744_0003;

  // PANEL
  localparam int LINE_PIXELS = 1024;
  localparam int LINE_BITS = 10;         // pixel index within a line
  localparam int ROW_BITS = 10;          // line index within a frame

  // REGISTER MAP (word addresses on the ring)
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_FLAGS       = 8'h03;
  localparam logic [7:0] REG_COMMIT      = 8'h04;
  localparam logic [7:0] REG_LIST_HEAD   = 8'h05;
  localparam logic [7:0] REG_LIST_BASE   = 8'h08;
  localparam logic [7:0] REG_LIST_SIZE   = 8'h09;
  localparam logic [7:0] REG_LIST_TAIL   = 8'h0A;
  localparam logic [7:0] REG_LAYER_CTRL  = 8'h10; // + 4 * layer
  localparam logic [7:0] REG_LAYER_BASE  = 8'h11; // + 4 * layer
  localparam logic [7:0] REG_LAYER_STRIDE = 8'h12; // + 4 * layer
  localparam logic [7:0] REG_H_SYNC      = 8'h20;
  localparam logic [7:0] REG_H_BACK      = 8'h21;
  localparam logic [7:0] REG_H_ACTIVE    = 8'h22;
  localparam logic [7:0] REG_H_FRONT     = 8'h23;
  localparam logic [7:0] REG_V_SYNC      = 8'h24;
  localparam logic [7:0] REG_V_BACK      = 8'h25;
  localparam logic [7:0] REG_V_ACTIVE    = 8'h26;
  localparam logic [7:0] REG_V_FRONT     = 8'h27;
  localparam logic [7:0] REG_PANEL_CTRL  = 8'h28;

  // FLAG BITS
  localparam int FLAG_FETCH_ERROR = 0;
  localparam int FLAG_DRAW_ERROR  = 1;
  localparam int FLAG_LAYER_ERROR = 2;
  localparam int FLAG_UNDERFLOW   = 3;
  localparam int FLAG_FRAME_START = 4;
  localparam int FLAG_LIST_DONE   = 5;
  localparam int FLAGS = 6;

  // COMMAND CODES
  localparam logic [7:0] CMD_NOP    = 8'h00;
  localparam logic [7:0] CMD_TARGET = 8'h01;
  localparam logic [7:0] CMD_COLOR  = 8'h02;
  localparam logic [7:0] CMD_RECT   = 8'h03;
  localparam logic [7:0] CMD_LINE   = 8'h04;
  localparam logic [7:0] CMD_POLY   = 8'h05;
  localparam logic [7:0] CMD_RLE    = 8'h06;
  localparam logic [7:0] CMD_COPY   = 8'h07;
  localparam logic [7:0] CMD_BLEND  = 8'h08;

  // LAYER FORMATS
  localparam logic [1:0] FORMAT_RGB565   = 2'd0;
  localparam logic [1:0] FORMAT_ARGB4444 = 2'd1;
  localparam logic [1:0] FORMAT_YUV422   = 2'd2;

  // AXI IDS
  localparam logic [3:0] ID_COMMAND = 4'd0;
  localparam logic [3:0] ID_LAYER0  = 4'd1;
  localparam logic [3:0] ID_DRAW_READ  = 4'd5;
  localparam logic [3:0] ID_DRAW_WRITE = 4'd6;

  // SETTINGS
  typedef struct packed {
    logic        enable;
    logic [1:0]  format;
    logic [7:0]  alpha;
    logic [31:0] base;
    logic [15:0] stride;
  } layer_settings_t;

  typedef struct packed {
    logic [31:0] base;
    logic [31:0] size;
    logic [31:0] tail;
  } list_settings_t;

  // The panel levels lead the struct, so the other fields keep their bit positions.
  typedef struct packed {
    logic [2:0]  panel;           // hsync active high, vsync active high, de active low
    logic [10:0] h_sync;
    logic [10:0] h_back;
    logic [10:0] h_active;
    logic [10:0] h_front;
    logic [9:0]  v_sync;
    logic [9:0]  v_back;
    logic [9:0]  v_active;
    logic [9:0]  v_front;
  } timing_settings_t;

  // 1024x600 panel, 1,344 clocks a line and 635 lines a frame
  localparam timing_settings_t TIMING_DEFAULT = '{
    panel:    3'd0,
    h_sync:   11'd20,
    h_back:   11'd140,
    h_active: 11'd1024,
    h_front:  11'd160,
    v_sync:   10'd3,
    v_back:   10'd20,
    v_active: 10'd600,
    v_front:  10'd12
  };

endpackage
