// Small first-in first-out queue in flops.
module pixel_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                // a power of two
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH):0] level
);

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;

  assign head = entries[read_index];
  assign empty = (level == '0);
  assign full = (level == (INDEX+1)'(DEPTH));

  always_ff @(posedge clock) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      level <= level + (INDEX+1)'(push) - (INDEX+1)'(pop);
    end
  end

endmodule
