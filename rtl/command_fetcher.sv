// Display list fetch from head to tail into the command FIFO.
module command_fetcher
  import abelia_pkg::*;
(
  input  logic           clock,
  input  logic           reset_n,
  input  list_settings_t list_settings,
  output logic [31:0]    list_head,
  output logic           head_differs,
  output logic           outstanding,       // a burst is in flight

  // BURSTS
  output logic           request,
  output logic [28:0]    request_address,   // address bits 31:3
  output logic [2:0]     request_length,    // beats minus one
  input  logic           grant,
  input  logic           word,
  input  logic [31:0]    word_data,
  input  logic           word_last,
  input  logic           word_error,

  // COMMAND FIFO
  output logic           write_enable,
  output logic [8:0]     write_address,
  output logic [31:0]    write_data,
  output logic [9:0]     write_pointer,
  input  logic [9:0]     read_pointer,
  output logic           error_event
);

  localparam int BURSTS_IN_FLIGHT = 3;
  localparam logic [9:0] ROOM_LIMIT = 10'd496;   // 512 words less one burst

  // NEXT BURST
  // The list is kept in 8-byte units. A burst runs to the tail when the tail
  // lies ahead in the same 64-byte block, else to the end of the block. The
  // size is a multiple of 64, so the head wraps only at a block end.
  logic [28:0] head;
  logic [28:0] tail;
  logic        same_block;
  logic        to_tail;
  logic        differs;
  logic [2:0]  length;
  logic [9:0]  used;
  logic [9:0]  reserve;                    // words written or in flight
  logic [1:0]  in_flight;
  logic        stopped;
  logic        start;

  assign tail = list_settings.tail[31:3];
  assign same_block = (tail[28:3] == head[28:3]);
  assign to_tail = same_block & (tail[2:0] > head[2:0]);
  assign differs = ~same_block | (tail[2:0] != head[2:0]);
  assign length = to_tail ? (tail[2:0] - head[2:0] - 3'd1) : ~head[2:0];
  assign used = reserve - read_pointer;
  assign start = ~request & ~stopped & differs & (used <= ROOM_LIMIT) & (in_flight != 2'(BURSTS_IN_FLIGHT));

  always_ff @(posedge clock) begin
    if (start) begin
      request_address <= {list_settings.base[31:6] + head[28:3], head[2:0]};
      request_length <= length;
    end
  end

  // HEAD ADVANCE
  // The head moves when the burst is granted. Its new value comes from the
  // stored length, since the tail may have moved since the request was made.
  logic [3:0]  request_end;
  logic [25:0] block_next;
  logic [28:0] head_after;
  logic [3:0]  request_beats;

  assign request_end = {1'b0, head[2:0]} + {1'b0, request_length} + 4'd1;
  assign block_next = head[28:3] + 26'd1;
  assign request_beats = {1'b0, request_length} + 4'd1;

  always_comb begin
    if (!request_end[3]) begin
      head_after = {head[28:3], request_end[2:0]};
    end else if (block_next == list_settings.size[31:6]) begin
      head_after = '0;
    end else begin
      head_after = {block_next, 3'b000};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      head <= '0;
      reserve <= '0;
      head_differs <= 1'b0;
    end else begin
      request <= start | (request & ~grant);
      head_differs <= differs;
      if (grant) begin
        head <= head_after;
        reserve <= reserve + {5'd0, request_beats, 1'b0};
      end
    end
  end

  assign list_head = {head, 3'b000};

  // COMMAND FIFO WRITE
  // A burst counts as in flight until its last word is in the macro, so
  // outstanding hands over to the write pointer without a gap.
  logic landing_last;

  always_ff @(posedge clock) begin
    if (word) begin
      write_data <= word_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_pointer <= '0;
      landing_last <= 1'b0;
      in_flight <= '0;
      stopped <= 1'b0;
      error_event <= 1'b0;
    end else begin
      write_enable <= word & ~word_error & ~stopped;
      write_address <= write_address + {8'd0, write_enable};
      write_pointer <= write_pointer + {9'd0, write_enable};
      landing_last <= word & word_last;
      in_flight <= in_flight + {1'b0, grant} - {1'b0, landing_last};
      stopped <= stopped | (word & word_error);
      error_event <= word & word_error & ~stopped;
    end
  end

  assign outstanding = (in_flight != 2'd0);

endmodule
