// Queue of RLE stream words between the source stream and the run decoder.
module stream_buffer
#(
  parameter int ENTRIES = 14
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,              // new command, box finished or abort

  // SOURCE STREAM
  input  logic        word_valid,         // a stream word is offered
  input  logic [27:0] word_data,          // run less one in 27:16, colour in 15:0
  output logic        word_ready,

  // DECODER
  input  logic        decoder_ready,
  output logic        decoder_load,
  output logic [27:0] decoder_data
);

  localparam int INDEX = $clog2(ENTRIES);

  logic [27:0]      entries [ENTRIES];
  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0]   count;
  logic             empty;
  logic             full;
  logic             bypass;
  logic             write;
  logic             read;

  assign empty = (count == '0);
  assign full = (count == (INDEX+1)'(ENTRIES));
  assign word_ready = ~full;

  // HANDOFF
  // With nothing queued the offered word goes to the decoder in its own
  // cycle. A queued word must keep its place, so it goes first.
  assign bypass = empty & word_valid & decoder_ready;
  assign read = ~empty & decoder_ready;
  assign write = word_valid & ~full & ~bypass & ~clear;
  assign decoder_load = bypass | read;
  assign decoder_data = empty ? word_data : entries[read_pointer];

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clock) begin
      if (write && write_pointer == INDEX'(i)) begin
        entries[i] <= word_data;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == INDEX'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == INDEX'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (INDEX+1)'(write) - (INDEX+1)'(read);
    end
  end

  // QUEUE CHECKS
  // The count is the number of words written and not yet read, so the write
  // pointer always stands that many entries past the read pointer. Each
  // check looks at a step out of reset from a state that passed it, so that
  // random values before the first reset do not count.
  logic queue_consistent;

  assign queue_consistent = (count <= (INDEX+1)'(ENTRIES))
                          & (write_pointer < INDEX'(ENTRIES))
                          & (read_pointer < INDEX'(ENTRIES))
                          & (((INDEX+1)'(read_pointer) + count) == (((INDEX+1)'(read_pointer) + count >= (INDEX+1)'(ENTRIES))
                             ? (INDEX+1)'(write_pointer) + (INDEX+1)'(ENTRIES) : (INDEX+1)'(write_pointer)));

  queue_kept: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && queue_consistent === 1'b1) -> queue_consistent === 1'b1);
  count_follows: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !clear && queue_consistent === 1'b1)
      -> count === $past(count + (INDEX+1)'(write) - (INDEX+1)'(read)));
  load_only_valid: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1) && decoder_load === 1'b1 -> (word_valid || !empty));
  full_refuses: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1) && full === 1'b1 -> (!write && !bypass && !word_ready));

endmodule
