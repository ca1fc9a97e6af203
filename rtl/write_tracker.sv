// Table of drawing writes without a write response, checked by later drawing reads.
module write_tracker (
  input  logic        clock,
  input  logic        reset_n,

  // WRITES
  input  logic        insert,
  input  logic [31:3] insert_address,
  input  logic [2:0]  insert_length,     // beats minus one
  input  logic        retire,
  output logic        full,
  output logic        empty,

  // PENDING READ
  input  logic        capture,           // a drawing read is taken this cycle
  input  logic [25:0] read_block,        // first 64-byte block, address bits 31:6
  input  logic [5:0]  read_last,         // bits 11:6 of the last block
  output logic        blocked
);

  localparam int ENTRIES = 4;

  // ENTRIES
  // A burst stays inside its 4 KiB page, so the last block differs from the
  // first in bits 11:6 alone.
  logic [19:0] page [ENTRIES];
  logic [5:0]  first [ENTRIES];
  logic [5:0]  final_block [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] earlier;           // entries older than the pending read
  logic [1:0]  insert_slot;
  logic [1:0]  retire_slot;
  logic [ENTRIES-1:0] insert_mask;
  logic [ENTRIES-1:0] retire_mask;
  logic [ENTRIES-1:0] overlap;
  logic        insert_crosses;

  assign insert_crosses = ({1'b0, insert_address[5:3]} + {1'b0, insert_length}) > 4'd7;
  assign insert_mask = insert ? (ENTRIES'(1) << insert_slot) : '0;
  assign retire_mask = (retire & valid[retire_slot]) ? (ENTRIES'(1) << retire_slot) : '0;

  always_ff @(posedge clock) begin
    if (insert) begin
      page[insert_slot] <= insert_address[31:12];
      first[insert_slot] <= insert_address[11:6];
      final_block[insert_slot] <= insert_address[11:6] + {5'b00000, insert_crosses};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      earlier <= '0;
      insert_slot <= '0;
      retire_slot <= '0;
    end else begin
      valid <= (valid & ~retire_mask) | insert_mask;
      insert_slot <= insert_slot + {1'b0, insert};
      retire_slot <= retire_slot + {1'b0, |retire_mask};
      if (capture) begin
        earlier <= (valid & ~retire_mask) | insert_mask;
      end else begin
        earlier <= earlier & ~retire_mask;
      end
    end
  end

  assign full = &valid;
  assign empty = ~|valid;

  // OVERLAP
  // Both ranges are one or two blocks long, so they overlap exactly when
  // one of these three pairs of blocks match.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      overlap[i] = (page[i] == read_block[25:6])
                 & ((first[i] == read_block[5:0])
                  | (final_block[i] == read_block[5:0])
                  | (first[i] == read_last));
    end
  end

  assign blocked = |(earlier & overlap);

endmodule
