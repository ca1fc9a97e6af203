// Register ring node that forwards every word two cycles later and answers its own frames in place.
module ring_node
  import abelia_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,          // synchronous ring reset, see register_block
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // FRAME POSITIONS
  localparam logic [1:0] AT_HEADER = 2'd0;
  localparam logic [1:0] AT_HIGH   = 2'd1;
  localparam logic [1:0] AT_LOW    = 2'd2;
  localparam logic [1:0] PAST_LOW  = 2'd3;

  logic [15:0] word_data;
  logic        word_valid;        // forwarded valid, held low in reset
  logic        frame_valid;       // decoded valid, never reset
  logic        seen_idle;
  logic [1:0]  position;
  logic        selected;          // header named this node after an idle cycle
  logic        is_write;
  logic [15:0] high_half;
  logic [15:0] read_low;
  logic        replace_high;
  logic        replace_low;

  // INPUT STAGE
  // The decoder takes its own copy of the valid bit and is cleared
  // synchronously, so that the asynchronous ring reset never reaches a write
  // strobe and through it the holding registers of a transfer in flight.
  always_ff @(posedge clock) begin
    word_data <= in_data;
    frame_valid <= in_valid;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  // FRAME TRACKING
  always_ff @(posedge clock) begin
    if (clear) begin
      seen_idle <= 1'b0;
      position <= AT_HEADER;
      selected <= 1'b0;
      is_write <= 1'b0;
      address <= '0;
    end else if (!frame_valid) begin
      seen_idle <= 1'b1;
      position <= AT_HEADER;
    end else begin
      case (position)
        AT_HEADER: begin
          position <= AT_HIGH;
          selected <= seen_idle && (word_data[13:8] == NODE_ID);
          is_write <= word_data[15];
          address <= word_data[7:0];
        end
        AT_HIGH: begin
          position <= AT_LOW;
        end
        default: begin
          position <= PAST_LOW;
        end
      endcase
    end
  end

  // WRITE
  always_ff @(posedge clock) begin
    if (frame_valid && position == AT_HIGH) begin
      high_half <= word_data;
    end
  end

  assign write = frame_valid && position == AT_LOW && selected && is_write;
  assign write_data = {high_half, word_data};

  // READ
  // The high half is replaced only when the low word is already on the ring
  // input, so a frame cut short after its high word passes unchanged.
  assign replace_high = frame_valid && position == AT_HIGH && selected && !is_write && in_valid;
  assign replace_low = frame_valid && position == AT_LOW && selected && !is_write;

  logic read_clock;

  clock_gate u_read_gate (
    .clock,
    .enable (replace_high),
    .scan_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (replace_high) begin
      read_low <= read_data[15:0];
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= word_valid;
      if (replace_high) begin
        out_data <= read_data[31:16];
      end else if (replace_low) begin
        out_data <= read_low;
      end else begin
        out_data <= word_data;
      end
    end
  end

endmodule
