// Line fetch of one layer into its line buffer.
module layer_fetcher (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,             // layer enabled in the active set
  input  logic        line_start,
  input  logic        frame_start,

  // LINE ADDRESS
  input  logic        address_load,
  input  logic [25:0] address_block,      // line address bits 31:6

  // BURSTS
  output logic        request,
  output logic        pending,            // bursts of this line still to issue
  output logic [25:0] request_block,
  input  logic        grant,
  input  logic        word,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_error,

  // LINE BUFFER
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  words,              // 512 when the line is complete or not fetched
  output logic        busy,
  output logic        stopped,            // error seen, held until frame start
  output logic        error_event
);

  localparam int BURSTS_IN_FLIGHT = 4;
  localparam logic [9:0] LINE_WORDS = 10'd512;

  logic       stopped_next;
  logic       address_ready;
  logic [5:0] bursts;                     // bursts issued, 32 when the line is issued
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic       stale;                      // bursts in flight belong to an earlier line
  logic       burst_landed;
  logic       accepting;
  logic       error_seen;

  // REQUESTS
  assign request = address_ready & ~stale & ~stopped & ~bursts[5] & (in_flight != 3'(BURSTS_IN_FLIGHT));

  assign pending = ~stopped & ~bursts[5];
  assign burst_landed = word & word_last;
  assign in_flight_next = in_flight + {2'b00, grant} - {2'b00, burst_landed};
  assign accepting = ~stale & ~stopped & ~line_start;
  assign error_seen = word & word_error & ~stale;
  assign stopped_next = frame_start ? 1'b0 : (stopped | error_seen);

  logic block_load;
  logic block_clock;

  assign block_load = (address_load & ~line_start) | grant;

  clock_gate u_block_gate (
    .clock,
    .enable (block_load),
    .scan_enable (scan_en),
    .gated_clock (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (address_load & ~line_start) begin
      request_block <= address_block;
    end else if (grant) begin
      request_block <= request_block + 26'd1;
    end
  end

  // A new line may start while bursts of an earlier one still land, after
  // an error for example. Those bursts are dropped, and the new line issues
  // nothing until they are all in.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stopped <= 1'b0;
      address_ready <= 1'b0;
      bursts <= 6'd32;
      in_flight <= '0;
      stale <= 1'b0;
      error_event <= 1'b0;
    end else begin
      stopped <= stopped_next;
      in_flight <= in_flight_next;
      error_event <= word & word_error & ~stopped;
      if (line_start) begin
        address_ready <= 1'b0;
        bursts <= (enable & ~stopped_next) ? 6'd0 : 6'd32;
        stale <= (in_flight_next != 3'd0);
      end else begin
        if (address_load) begin
          address_ready <= 1'b1;
        end
        bursts <= bursts + {5'b00000, grant};
        stale <= stale & (in_flight_next != 3'd0);
      end
    end
  end

  // LINE BUFFER WRITE
  // The address register is kept apart from the word count so that it can
  // sit in the macro channel.
  always_ff @(posedge clock) begin
    if (word) begin
      write_data <= word_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      words <= LINE_WORDS;
    end else begin
      write_enable <= word & ~word_error & accepting;
      if (line_start) begin
        write_address <= '0;
        words <= (enable & ~stopped_next) ? 10'd0 : LINE_WORDS;
      end else if (stopped_next) begin
        write_address <= write_address + {8'd0, write_enable};
        words <= LINE_WORDS;
      end else begin
        write_address <= write_address + {8'd0, write_enable};
        words <= words + {9'd0, write_enable};
      end
    end
  end

  assign busy = ~words[9] | (in_flight != 3'd0);

endmodule
