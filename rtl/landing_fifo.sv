// Landing FIFO of four 64-bit read beats, drained one 32-bit word a cycle.
module landing_fifo #(
  parameter int HEAD_BITS = 32        // 64: a drawing beat leaves whole, high word on top
) (
  input  logic        clock,
  input  logic        reset_n,

  // FILL
  input  logic        offer,          // the beat register holds a beat for this FIFO
  input  logic [63:0] push_data,
  input  logic        push_layer,     // beat belongs to a layer fetcher
  input  logic        push_select,    // second layer of this FIFO
  input  logic        push_last,
  input  logic        push_error,
  output logic        accept,         // the offered beat is pushed in this cycle
  output logic        room_next,      // a beat offered in the next cycle will be pushed
  input  logic        draw_leaves,    // a drawing word at the head in the next cycle is taken

  // DRAIN
  input  logic        pop,
  output logic        head_valid,
  output logic [HEAD_BITS-1:0] head_data,
  output logic        head_layer,
  output logic        head_select,
  output logic        head_last,      // last word of a burst
  output logic        head_error
);

  // STORAGE
  logic [63:0] data [4];
  logic [3:0]  layer;
  logic [3:0]  select;
  logic [3:0]  last;
  logic [3:0]  error;
  logic [1:0]  write_slot;
  logic [2:0]  read_word;             // slot in bits 2:1, high word in bit 0
  logic [3:0]  words;                 // 0 to 8
  logic [3:0]  words_next;
  logic [2:0]  read_word_next;
  logic [1:0]  read_slot;
  logic [1:0]  read_slot_next;
  logic        empty;
  logic        push;

  always_ff @(posedge clock) begin
    if (push) begin
      data[write_slot] <= push_data;
      layer[write_slot] <= push_layer;
      select[write_slot] <= push_select;
      last[write_slot] <= push_last;
      error[write_slot] <= push_error;
    end
  end

  // POINTERS
  // With whole drawing beats a copy's source leaves at four pixels a cycle.
  if (HEAD_BITS > 32) begin : g_whole
    logic whole;

    assign whole = empty ? (~push_layer & push_select) : (~layer[read_slot] & select[read_slot]);
    assign words_next = words + {2'b00, push, 1'b0} - {2'b00, pop & whole, pop & ~whole};
    assign read_word_next = read_word + {1'b0, pop & whole, pop & ~whole};
    assign head_last = empty ? (push_last & whole) : (last[read_slot] & (read_word[0] | whole));
  end else begin : g_word
    assign words_next = words + {2'b00, push, 1'b0} - {3'b000, pop};
    assign read_word_next = read_word + {2'b00, pop};
    assign head_last = last[read_slot] & read_word[0];
  end
  assign read_slot = read_word[2:1];
  assign read_slot_next = read_word_next[2:1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= '0;
      read_word <= '0;
      words <= '0;
    end else begin
      write_slot <= write_slot + {1'b0, push};
      read_word <= read_word_next;
      words <= words_next;
    end
  end

  // SPACE
  // A beat needs a whole slot, and the slot of a half-read beat frees only
  // when its high word leaves. Layer and command words always drain in the
  // next cycle, and a drawing word does when the memory port says so, so
  // such a head counts as leaving when room is predicted.
  logic head_leaves;

  assign head_leaves = layer[read_slot_next] | ~select[read_slot_next] | draw_leaves;
  assign accept = offer & ((words < 4'd7) | ((words == 4'd7) & pop));
  assign push = accept;
  assign room_next = (words_next < 4'd7) | ((words_next == 4'd7) & head_leaves);

  // HEAD WORD
  // An empty FIFO hands the low word of the offered beat straight to the
  // drain. Without this bypass an eight-beat burst needs nine words of space
  // and the read channel loses a cycle at every burst.
  assign empty = (words == 4'd0);
  assign head_valid = ~empty | offer;
  assign head_data[31:0] = empty ? push_data[31:0] : (read_word[0] ? data[read_slot][63:32] : data[read_slot][31:0]);
  if (HEAD_BITS > 32) begin : g_high
    assign head_data[HEAD_BITS-1:32] = empty ? push_data[63:32] : data[read_slot][63:32];
  end
  assign head_layer = empty ? push_layer : layer[read_slot];
  assign head_select = empty ? push_select : select[read_slot];
  assign head_error = empty ? push_error : error[read_slot];

endmodule
