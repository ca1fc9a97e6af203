// Line start addresses of the four layers, base plus line times stride, by shift and add.
module line_address
  import abelia_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            line_start,
  input  logic [ROW_BITS-1:0] line_number,
  input  layer_settings_t layer_settings [4],
  output logic [3:0]      load,             // address of this layer is ready
  output logic [25:0]     block             // address bits 31:6
);

  // Base and stride are multiples of 64, so the sum is kept in 64-byte
  // blocks and the product needs the stride bits 15:6 alone.
  logic                running;
  logic [1:0]          layer;
  logic [ROW_BITS-1:0] line;
  logic [ROW_BITS-1:0] remaining;         // line number bits still to add
  logic [18:0]         step;              // stride in blocks, shifted
  logic                carry;             // from block bit 12, not yet added above
  logic                done;
  logic [1:0]          next_layer;

  // The add is cut at bit 13 and the carry out of the low half goes into the
  // high half one cycle later, so a layer can take one more cycle to finish.
  assign done = running & (remaining == '0) & ~carry;
  assign next_layer = layer + 2'd1;
  assign load = done ? (4'b0001 << layer) : 4'b0000;

  always_ff @(posedge clock) begin
    if (line_start) begin
      block <= layer_settings[0].base[31:6];
      step <= {9'd0, layer_settings[0].stride[15:6]};
      remaining <= line_number;
      line <= line_number;
      carry <= 1'b0;
    end else if (done) begin
      block <= layer_settings[next_layer].base[31:6];
      step <= {9'd0, layer_settings[next_layer].stride[15:6]};
      remaining <= line;
      carry <= 1'b0;
    end else if (running) begin
      if (remaining[0]) begin
        {carry, block[12:0]} <= {1'b0, block[12:0]} + {1'b0, step[12:0]};
        block[25:13] <= block[25:13] + {7'd0, step[18:13]} + {12'd0, carry};
      end else begin
        carry <= 1'b0;
        block[25:13] <= block[25:13] + {12'd0, carry};
      end
      step <= step << 1;
      remaining <= remaining >> 1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      layer <= '0;
    end else if (line_start) begin
      running <= 1'b1;
      layer <= '0;
    end else if (done) begin
      running <= (layer != 2'd3);
      layer <= next_layer;
    end
  end

endmodule
