// Ring-side register file with the shadow settings, control, flags and status read-out.
module shadow_registers
  import abelia_pkg::*;
(
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              clear,              // synchronous ring reset
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [31:0]       write_data,
  output logic [31:0]       read_data,
  output logic              commit_write,
  output logic              control_write,
  output logic              control_standby,
  output list_settings_t    list_shadow,
  output layer_settings_t   layer_shadow [4],
  output timing_settings_t  timing_shadow,
  input  logic              busy,
  input  logic              vblank,
  input  logic              panel_standby,
  input  logic [ROW_BITS-1:0] line,
  input  logic [31:0]       list_head,
  input  logic [6:0]        flag_events
);

  logic [6:0]  flags;
  logic [7:0]  layer_address [4];
  logic [31:6] list_base;            // low bits of the addresses are zero and not stored
  logic [31:6] list_size;
  logic [31:3] list_tail;
  logic [3:0]  layer_enable;
  logic [1:0]  layer_format [4];
  logic [7:0]  layer_alpha [4];
  logic [25:0] layer_base [4];       // address bits 31:6
  logic [9:0]  layer_stride [4];     // stride bits 15:6
  logic        shadow_clock;

  // WRITE DECODE
  assign commit_write = write && address == REG_COMMIT;
  assign control_write = write && address == REG_CONTROL;

  for (genvar n = 0; n < 4; n++) begin : g_layer_address
    assign layer_address[n] = 8'(4 * n);
  end

  // SHADOW SETTINGS
  clock_gate u_shadow_gate (
    .clock,
    .enable (clear | write),
    .scan_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (clear) begin
      control_standby <= 1'b1;
      list_base <= '0;
      list_size <= '0;
      list_tail <= '0;
      timing_shadow <= TIMING_DEFAULT;
      layer_enable <= '0;
      for (int n = 0; n < 4; n++) begin
        layer_format[n] <= '0;
        layer_alpha[n] <= '0;
        layer_base[n] <= '0;
        layer_stride[n] <= '0;
      end
    end else if (write) begin
      case (address)
        REG_CONTROL: control_standby <= write_data[0];
        REG_LIST_BASE: list_base <= write_data[31:6];
        REG_LIST_SIZE: list_size <= write_data[31:6];
        REG_LIST_TAIL: list_tail <= write_data[31:3];
        REG_H_SYNC: timing_shadow.h_sync <= write_data[10:0];
        REG_H_BACK: timing_shadow.h_back <= write_data[10:0];
        REG_H_ACTIVE: timing_shadow.h_active <= write_data[10:0];
        REG_H_FRONT: timing_shadow.h_front <= write_data[10:0];
        REG_V_SYNC: timing_shadow.v_sync <= write_data[9:0];
        REG_V_BACK: timing_shadow.v_back <= write_data[9:0];
        REG_V_ACTIVE: timing_shadow.v_active <= write_data[9:0];
        REG_V_FRONT: timing_shadow.v_front <= write_data[9:0];
        REG_PANEL_CTRL: timing_shadow.panel <= write_data[2:0];
        default: ;
      endcase
      for (int n = 0; n < 4; n++) begin
        if (address == REG_LAYER_CTRL + layer_address[n]) begin
          layer_enable[n] <= write_data[0];
          layer_format[n] <= write_data[2:1];
          layer_alpha[n] <= write_data[15:8];
        end
        if (address == REG_LAYER_BASE + layer_address[n]) begin
          layer_base[n] <= write_data[31:6];
        end
        if (address == REG_LAYER_STRIDE + layer_address[n]) begin
          layer_stride[n] <= write_data[15:6];
        end
      end
    end
  end

  assign list_shadow.base = {list_base, 6'd0};
  assign list_shadow.size = {list_size, 6'd0};
  assign list_shadow.tail = {list_tail, 3'd0};

  for (genvar n = 0; n < 4; n++) begin : g_layer_shadow
    assign layer_shadow[n].enable = layer_enable[n];
    assign layer_shadow[n].format = layer_format[n];
    assign layer_shadow[n].alpha = layer_alpha[n];
    assign layer_shadow[n].base = {layer_base[n], 6'd0};
    assign layer_shadow[n].stride = {layer_stride[n], 6'd0};
  end

  // FLAGS
  // An event wins over a clear in the same cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flags <= '0;
    end else if (write && address == REG_FLAGS) begin
      flags <= (flags & ~write_data[6:0]) | flag_events;
    end else begin
      flags <= flags | flag_events;
    end
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    case (address)
      REG_ID: read_data = BLOCK_ID;
      REG_CONTROL: read_data[0] = control_standby;
      REG_STATUS: read_data = {6'd0, line, 13'd0, panel_standby, vblank, busy};
      REG_FLAGS: read_data[6:0] = flags;
      REG_LIST_HEAD: read_data = list_head;
      REG_LIST_BASE: read_data = list_shadow.base;
      REG_LIST_SIZE: read_data = list_shadow.size;
      REG_LIST_TAIL: read_data = list_shadow.tail;
      REG_H_SYNC: read_data[10:0] = timing_shadow.h_sync;
      REG_H_BACK: read_data[10:0] = timing_shadow.h_back;
      REG_H_ACTIVE: read_data[10:0] = timing_shadow.h_active;
      REG_H_FRONT: read_data[10:0] = timing_shadow.h_front;
      REG_V_SYNC: read_data[9:0] = timing_shadow.v_sync;
      REG_V_BACK: read_data[9:0] = timing_shadow.v_back;
      REG_V_ACTIVE: read_data[9:0] = timing_shadow.v_active;
      REG_V_FRONT: read_data[9:0] = timing_shadow.v_front;
      REG_PANEL_CTRL: read_data[2:0] = timing_shadow.panel;
      default: ;
    endcase
    for (int n = 0; n < 4; n++) begin
      if (address == REG_LAYER_CTRL + layer_address[n]) begin
        read_data = {16'd0, layer_shadow[n].alpha, 5'd0, layer_shadow[n].format, layer_shadow[n].enable};
      end
      if (address == REG_LAYER_BASE + layer_address[n]) begin
        read_data = layer_shadow[n].base;
      end
      if (address == REG_LAYER_STRIDE + layer_address[n]) begin
        read_data = {16'd0, layer_shadow[n].stride};
      end
    end
  end

endmodule
