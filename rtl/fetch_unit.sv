// Memory port, display list fetch and layer fetch of Abelia-GDC.
module fetch_unit
  import abelia_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,

  // AXI4 MASTER
  output logic [3:0]      axi_awid,
  output logic [31:0]     axi_awaddr,
  output logic [7:0]      axi_awlen,
  output logic [2:0]      axi_awsize,
  output logic [1:0]      axi_awburst,
  output logic            axi_awvalid,
  input  logic            axi_awready,
  output logic [63:0]     axi_wdata,
  output logic [7:0]      axi_wstrb,
  output logic            axi_wlast,
  output logic            axi_wvalid,
  input  logic            axi_wready,
  input  logic [3:0]      axi_bid,
  input  logic [1:0]      axi_bresp,
  input  logic            axi_bvalid,
  output logic            axi_bready,
  output logic [3:0]      axi_arid,
  output logic [31:0]     axi_araddr,
  output logic [7:0]      axi_arlen,
  output logic [2:0]      axi_arsize,
  output logic [1:0]      axi_arburst,
  output logic            axi_arvalid,
  input  logic            axi_arready,
  input  logic [3:0]      axi_rid,
  input  logic [63:0]     axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,
  input  logic            axi_rvalid,
  output logic            axi_rready,

  // DISPLAY LIST
  input  list_settings_t  list_settings,
  output logic [31:0]     list_head,
  output logic            head_differs,
  output logic            command_outstanding,
  output logic            command_write_enable,
  output logic [8:0]      command_write_address,
  output logic [31:0]     command_write_data,
  output logic [9:0]      command_write_pointer,
  input  logic [9:0]      command_read_pointer,

  // LAYERS
  input  layer_settings_t layer_settings [4],
  input  logic            line_start,
  input  logic [ROW_BITS-1:0] line_number,
  output logic [3:0]      layer_write_enable,
  output logic [8:0]      layer_write_address [4],
  output logic [31:0]     layer_write_data [4],
  output logic [9:0]      layer_words [4],
  output logic [3:0]      layer_stopped,

  // DRAWING
  input  logic            draw_read_valid,
  output logic            draw_read_ready,
  input  logic [31:0]     draw_read_address,
  input  logic [2:0]      draw_read_length,
  input  logic            draw_read_source,
  output logic [1:0]      draw_data_valid,
  input  logic [1:0]      draw_data_ready,
  output logic [31+SOURCE_BITS:0] draw_data,
  input  logic            draw_write_valid,
  output logic            draw_write_ready,
  input  logic [31:0]     draw_write_address,
  input  logic [2:0]      draw_write_length,
  input  logic            draw_wdata_valid,
  output logic            draw_wdata_ready,
  input  logic [63:0]     draw_wdata,
  input  logic [7:0]      draw_wstrb,
  input  logic            draw_wlast,
  output logic            draw_error,
  output logic            draw_outstanding,

  // STATUS
  output logic            busy,
  output logic [2:0]      events            // command, drawing and layer errors
);

  // REQUESTS AND LANDED WORDS
  logic [3:0]  layer_request;
  logic [3:0]  layer_pending;
  logic [25:0] layer_block [4];
  logic [3:0]  layer_grant;
  logic        command_request;
  logic [28:0] command_address;
  logic [2:0]  command_length;
  logic        command_grant;
  logic [3:0]  layer_word;
  logic        command_word;
  logic [31:0] word_data [2];
  logic [1:0]  word_last;
  logic [1:0]  word_error;
  logic        draw_reading;
  logic        draw_error_event;
  logic        command_error_event;
  logic [3:0]  layer_error_event;
  logic [3:0]  layer_busy;

  memory_port u_port (
    .clock,
    .reset_n,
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
    .layer_request,
    .layer_pending,
    .layer_block,
    .layer_grant,
    .command_request,
    .command_address,
    .command_length,
    .command_grant,
    .layer_word,
    .command_word,
    .word_data,
    .word_last,
    .word_error,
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
    .draw_reading,
    .draw_error_event
  );

  // DISPLAY LIST
  command_fetcher u_command (
    .clock,
    .reset_n,
    .list_settings,
    .list_head,
    .head_differs,
    .outstanding (command_outstanding),
    .request (command_request),
    .request_address (command_address),
    .request_length (command_length),
    .grant (command_grant),
    .word (command_word),
    .word_data (word_data[0]),
    .word_last (word_last[0]),
    .word_error (word_error[0]),
    .write_enable (command_write_enable),
    .write_address (command_write_address),
    .write_data (command_write_data),
    .write_pointer (command_write_pointer),
    .read_pointer (command_read_pointer),
    .error_event (command_error_event)
  );

  // LAYERS
  // Line 0 is the first line of a frame, so its start also ends the error
  // stop of a layer.
  logic        frame_start;
  logic [3:0]  address_load;
  logic [25:0] address_block;

  assign frame_start = line_start & (line_number == '0);

  line_address u_line_address (
    .clock,
    .reset_n,
    .line_start,
    .line_number,
    .layer_settings,
    .load (address_load),
    .block (address_block)
  );

  for (genvar i = 0; i < 4; i++) begin : g_layer
    layer_fetcher u_layer (
      .clock,
      .reset_n,
      .scan_en,
      .enable (layer_settings[i].enable),
      .line_start,
      .frame_start,
      .address_load (address_load[i]),
      .address_block,
      .request (layer_request[i]),
      .pending (layer_pending[i]),
      .request_block (layer_block[i]),
      .grant (layer_grant[i]),
      .word (layer_word[i]),
      .word_data (word_data[i % 2]),
      .word_last (word_last[i % 2]),
      .word_error (word_error[i % 2]),
      .write_enable (layer_write_enable[i]),
      .write_address (layer_write_address[i]),
      .write_data (layer_write_data[i]),
      .words (layer_words[i]),
      .busy (layer_busy[i]),
      .stopped (layer_stopped[i]),
      .error_event (layer_error_event[i])
    );
  end

  // STATUS
  assign busy = |layer_busy | command_outstanding | draw_reading;
  assign events = {|layer_error_event, draw_error_event, command_error_event};

endmodule
