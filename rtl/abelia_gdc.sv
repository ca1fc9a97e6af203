// Top level of the Abelia-GDC graphics and display controller.
module abelia_gdc
  import abelia_pkg::*;
(
  // CORE CLOCK AND AXI4 MASTER (NORTH)
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // PANEL (SOUTH)
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [23:0] lcd_data,
  output logic        lcd_hsync,
  output logic        lcd_vsync,
  output logic        lcd_de,

  // REGISTER RING (EAST)
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // SCAN (WEST)
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_clock;       // ungated core branch
  logic draw_clock;       // core, gated for the pixel processor
  logic fetch_clock;      // core, gated for the memory port and fetchers
  logic compose_clock;    // core, gated for the compositor
  logic pix_free_clock;   // ungated pix branch
  logic pix_clock;        // pix, gated off in standby
  logic ring_clock;
  logic core_reset_n;
  logic pix_reset_n;
  logic ring_reset_n;
  logic core_clear;             // core reset, synchronous and two cycles late
  logic pix_clear;              // pix reset, synchronous and two cycles late
  logic core_reset_in_ring_n;   // senders in ring towards core
  logic core_reset_in_pix_n;    // senders in pix towards core
  logic pix_reset_in_ring_n;    // senders in ring towards pix
  logic pix_reset_in_core_n;    // senders in core towards pix
  logic ring_reset_in_core_n;   // senders in core towards ring
  logic ring_reset_in_pix_n;    // senders in pix towards ring
  logic draw_enable;
  logic fetch_enable;
  logic compose_enable;
  logic pix_enable;

  clock_reset u_clock_reset (
    .core_clk,
    .pix_clk,
    .ring_clk,
    .scan_clk,
    .scan_mode,
    .scan_en,
    .core_rst_n,
    .pix_rst_n,
    .ring_rst_n,
    .draw_enable,
    .fetch_enable,
    .compose_enable,
    .pix_enable,
    .core_clock,
    .draw_clock,
    .fetch_clock,
    .compose_clock,
    .pix_free_clock,
    .pix_clock,
    .ring_clock,
    .core_reset_n,
    .pix_reset_n,
    .ring_reset_n,
    .core_clear,
    .pix_clear,
    .core_reset_in_ring_n,
    .core_reset_in_pix_n,
    .pix_reset_in_ring_n,
    .pix_reset_in_core_n,
    .ring_reset_in_core_n,
    .ring_reset_in_pix_n
  );

  // SETTINGS AND STATUS
  list_settings_t   list_settings;
  layer_settings_t  layer_settings [4];   // active set, loaded at frame start
  timing_settings_t timing_settings;      // pix copy, applied at frame start
  logic             timing_pending;       // pix: a timing transfer is in flight
  logic             timing_taken;         // pix: pulse, timing applied
  logic             standby;              // pix: panel standby requested
  logic             commit_pending;
  logic             commit_landed;
  logic             frame_start;          // core: pulse before line 0 is fetched
  logic [31:0]      list_head;
  logic             core_busy;
  logic [2:0]       core_events;          // fetch, draw and layer AXI errors
  logic             list_done;
  logic             underflow_event;      // pix
  logic             frame_event;          // pix
  logic [ROW_BITS-1:0] pix_line;
  logic             pix_vblank;

  register_block u_registers (
    .ring_clock,
    .ring_reset_n,
    .core_clock,
    .core_reset_n,
    .pix_clock (pix_free_clock),
    .pix_reset_n,
    .core_reset_in_ring_n,
    .pix_reset_in_ring_n,
    .ring_reset_in_core_n,
    .ring_reset_in_pix_n,
    .scan_mode,
    .scan_en,
    .ring_in_data,
    .ring_in_valid,
    .ring_out_data,
    .ring_out_valid,
    .list_settings,
    .layer_settings,
    .commit_pending,
    .commit_landed,
    .frame_start,
    .list_head,
    .core_busy,
    .core_events,
    .list_done,
    .timing_settings,
    .timing_pending,
    .timing_taken,
    .standby,
    .underflow_event,
    .frame_event,
    .pix_line,
    .pix_vblank
  );

  // DISPLAY
  logic             line_start;           // core: pulse, fetch and compose one line
  logic [ROW_BITS-1:0] line_number;
  logic             line_odd;             // output buffer that receives the line
  logic             line_done;            // core: pulse, the line is in its output buffer
  logic             line_pending;
  logic [1:0]       out_read_enable;      // even, odd
  logic [9:0]       out_read_address [2];
  logic [31:0]      out_read_data [2];

  display_controller u_display (
    .core_clock,
    .core_reset_n,
    .core_clear,
    .scan_en,
    .pix_clock,
    .pix_free_clock,
    .pix_reset_n,
    .pix_clear,
    .core_reset_in_pix_n,
    .pix_reset_in_core_n,
    .scan_mode,
    .timing_settings,
    .timing_pending,
    .timing_taken,
    .standby,
    .pix_enable,
    .frame_start,
    .line_start,
    .line_number,
    .line_odd,
    .line_done,
    .line_pending,
    .underflow_event,
    .frame_event,
    .pix_line,
    .pix_vblank,
    .out_read_enable,
    .out_read_address,
    .out_read_data,
    .lcd_data,
    .lcd_hsync,
    .lcd_vsync,
    .lcd_de
  );

  // MEMORY PORT AND FETCHERS
  logic             command_write_enable;
  logic [8:0]       command_write_address;
  logic [31:0]      command_write_data;
  logic [9:0]       command_write_pointer;   // words written, one bit past the address
  logic [9:0]       command_read_pointer;    // words taken by the pixel processor
  logic [3:0]       layer_write_enable;
  logic [8:0]       layer_write_address [4];
  logic [31:0]      layer_write_data [4];
  logic [9:0]       layer_words [4];         // words of the current line in each layer buffer
  logic [3:0]       layer_stopped;           // layer fetch stopped by an error until frame start
  logic             fetch_busy;
  logic             command_outstanding;
  logic             head_differs;

  logic             draw_read_valid;
  logic             draw_read_ready;
  logic [31:0]      draw_read_address;
  logic [2:0]       draw_read_length;        // beats minus one
  logic             draw_read_source;        // lands on the source stream
  logic [1:0]       draw_data_valid;         // destination and source streams
  logic [1:0]       draw_data_ready;
  logic [31+SOURCE_BITS:0] draw_data;        // source word or beat above the destination word
  logic             draw_write_valid;
  logic             draw_write_ready;
  logic [31:0]      draw_write_address;
  logic [2:0]       draw_write_length;       // beats minus one
  logic             draw_wdata_valid;
  logic             draw_wdata_ready;
  logic [63:0]      draw_wdata;
  logic [7:0]       draw_wstrb;
  logic             draw_wlast;
  logic             draw_error;
  logic             draw_outstanding;

  fetch_unit u_fetch (
    .clock (fetch_clock),
    .reset_n (core_reset_n),
    .scan_en,
    .axi_awid,
    .axi_awaddr,
    .axi_awlen,
    .axi_awsize,
    .axi_awburst,
    .axi_awvalid,
    .axi_awready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wlast,
    .axi_wvalid,
    .axi_wready,
    .axi_bid,
    .axi_bresp,
    .axi_bvalid,
    .axi_bready,
    .axi_arid,
    .axi_araddr,
    .axi_arlen,
    .axi_arsize,
    .axi_arburst,
    .axi_arvalid,
    .axi_arready,
    .axi_rid,
    .axi_rdata,
    .axi_rresp,
    .axi_rlast,
    .axi_rvalid,
    .axi_rready,
    .list_settings,
    .list_head,
    .head_differs,
    .command_outstanding,
    .command_write_enable,
    .command_write_address,
    .command_write_data,
    .command_write_pointer,
    .command_read_pointer,
    .layer_settings,
    .line_start,
    .line_number,
    .layer_write_enable,
    .layer_write_address,
    .layer_write_data,
    .layer_words,
    .layer_stopped,
    .draw_read_valid,
    .draw_read_ready,
    .draw_read_address,
    .draw_read_length,
    .draw_read_source,
    .draw_data_valid,
    .draw_data_ready,
    .draw_data,
    .draw_write_valid,
    .draw_write_ready,
    .draw_write_address,
    .draw_write_length,
    .draw_wdata_valid,
    .draw_wdata_ready,
    .draw_wdata,
    .draw_wstrb,
    .draw_wlast,
    .draw_error,
    .draw_outstanding,
    .busy (fetch_busy),
    .events (core_events)
  );

  // COMPOSITOR
  logic [3:0]       layer_read_enable;
  logic [8:0]       layer_read_address [4];
  logic [31:0]      layer_read_data [4];
  logic [1:0]       out_write_enable;        // even, odd
  logic [9:0]       out_write_address [2];
  logic [31:0]      out_write_data [2];
  logic             compose_busy;
  layer_settings_t  compose_settings [4];

  // A layer whose fetch was stopped by an error is composed as disabled.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      compose_settings[i] = layer_settings[i];
      compose_settings[i].enable = layer_settings[i].enable & ~layer_stopped[i];
    end
  end

  compositor u_compositor (
    .clock (compose_clock),
    .reset_n (core_reset_n),
    .scan_en,
    .clear (core_clear),
    .layer_settings (compose_settings),
    .line_start,
    .line_odd,
    .line_done,
    .layer_words,
    .layer_read_enable,
    .layer_read_address,
    .layer_read_data,
    .out_write_enable,
    .out_write_address,
    .out_write_data,
    .busy (compose_busy)
  );

  // PIXEL PROCESSOR
  logic             command_read_enable;
  logic [8:0]       command_read_address;
  logic [31:0]      command_read_data;
  logic             span_write_enable;
  logic [8:0]       span_write_address;
  logic [31:0]      span_write_data;
  logic [31:0]      span_write_mask;
  logic             span_read_enable;
  logic [8:0]       span_read_address;
  logic [31:0]      span_read_data;
  logic             draw_busy;

  pixel_processor u_pixel (
    .clock (draw_clock),
    .reset_n (core_reset_n),
    .scan_en,
    .command_write_pointer,
    .command_read_pointer,
    .command_read_enable,
    .command_read_address,
    .command_read_data,
    .span_write_enable,
    .span_write_address,
    .span_write_data,
    .span_write_mask,
    .span_read_enable,
    .span_read_address,
    .span_read_data,
    .draw_read_valid,
    .draw_read_ready,
    .draw_read_address,
    .draw_read_length,
    .draw_read_source,
    .draw_data_valid,
    .draw_data_ready,
    .draw_data,
    .draw_write_valid,
    .draw_write_ready,
    .draw_write_address,
    .draw_write_length,
    .draw_wdata_valid,
    .draw_wdata_ready,
    .draw_wdata,
    .draw_wstrb,
    .draw_wlast,
    .draw_error,
    .busy (draw_busy)
  );

  // WAKE CONTROLLER
  wake_control u_wake (
    .clock (core_clock),
    .reset_n (core_reset_n),
    .commit_pending,
    .commit_landed,
    .head_differs,
    .command_outstanding,
    .command_write_pointer,
    .command_read_pointer,
    .draw_busy,
    .draw_outstanding,
    .fetch_busy,
    .line_pending,
    .compose_busy,
    .draw_enable,
    .fetch_enable,
    .compose_enable,
    .core_busy,
    .list_done
  );

  // MEMORIES
  sram_2p_512x32 u_command_fifo (
    .scan_mode,
    .write_clock (fetch_clock),
    .write_enable (command_write_enable),
    .write_address (command_write_address),
    .write_data (command_write_data),
    .write_mask ('1),
    .read_clock (draw_clock),
    .read_enable (command_read_enable),
    .read_address (command_read_address),
    .read_data (command_read_data)
  );

  sram_2p_512x32 u_span_buffer (
    .scan_mode,
    .write_clock (draw_clock),
    .write_enable (span_write_enable),
    .write_address (span_write_address),
    .write_data (span_write_data),
    .write_mask (span_write_mask),
    .read_clock (draw_clock),
    .read_enable (span_read_enable),
    .read_address (span_read_address),
    .read_data (span_read_data)
  );

  sram_2p_512x32 u_layer_buffer0 (
    .scan_mode,
    .write_clock (fetch_clock),
    .write_enable (layer_write_enable[0]),
    .write_address (layer_write_address[0]),
    .write_data (layer_write_data[0]),
    .write_mask ('1),
    .read_clock (compose_clock),
    .read_enable (layer_read_enable[0]),
    .read_address (layer_read_address[0]),
    .read_data (layer_read_data[0])
  );

  sram_2p_512x32 u_layer_buffer1 (
    .scan_mode,
    .write_clock (fetch_clock),
    .write_enable (layer_write_enable[1]),
    .write_address (layer_write_address[1]),
    .write_data (layer_write_data[1]),
    .write_mask ('1),
    .read_clock (compose_clock),
    .read_enable (layer_read_enable[1]),
    .read_address (layer_read_address[1]),
    .read_data (layer_read_data[1])
  );

  sram_2p_512x32 u_layer_buffer2 (
    .scan_mode,
    .write_clock (fetch_clock),
    .write_enable (layer_write_enable[2]),
    .write_address (layer_write_address[2]),
    .write_data (layer_write_data[2]),
    .write_mask ('1),
    .read_clock (compose_clock),
    .read_enable (layer_read_enable[2]),
    .read_address (layer_read_address[2]),
    .read_data (layer_read_data[2])
  );

  sram_2p_512x32 u_layer_buffer3 (
    .scan_mode,
    .write_clock (fetch_clock),
    .write_enable (layer_write_enable[3]),
    .write_address (layer_write_address[3]),
    .write_data (layer_write_data[3]),
    .write_mask ('1),
    .read_clock (compose_clock),
    .read_enable (layer_read_enable[3]),
    .read_address (layer_read_address[3]),
    .read_data (layer_read_data[3])
  );

  sram_2p_1024x32 u_output_even (
    .scan_mode,
    .write_clock (compose_clock),
    .write_enable (out_write_enable[0]),
    .write_address (out_write_address[0]),
    .write_data (out_write_data[0]),
    .write_mask ('1),
    .read_clock (pix_clock),
    .read_enable (out_read_enable[0]),
    .read_address (out_read_address[0]),
    .read_data (out_read_data[0])
  );

  sram_2p_1024x32 u_output_odd (
    .scan_mode,
    .write_clock (compose_clock),
    .write_enable (out_write_enable[1]),
    .write_address (out_write_address[1]),
    .write_data (out_write_data[1]),
    .write_mask ('1),
    .read_clock (pix_clock),
    .read_enable (out_read_enable[1]),
    .read_address (out_read_address[1]),
    .read_data (out_read_data[1])
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
