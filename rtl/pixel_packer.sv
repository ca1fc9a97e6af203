// Packs groups of consecutive pixels into 64-bit beats with pixel strobes.
module pixel_packer #(
  parameter int WIDTH = 2                 // pixels taken a cycle, 2 to 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        abort,

  // PIXEL GROUPS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,           // first group of a chunk, placed at in_start
  input  logic [1:0]  in_start,
  input  logic        in_last,            // last group of a chunk, closes its beat
  input  logic [2:0]  in_count,           // 1 to WIDTH
  input  logic [15:0] in_pixels [WIDTH],

  // BEATS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_strobe,
  output logic        out_last,           // last beat of a chunk
  output logic        idle
);

  logic [15:0] held [3];                  // pixels of the beat being built, the last one never waits
  logic [3:0]  held_strobe;
  logic [1:0]  position;                  // next free pixel of the beat
  logic        flush;                     // a closing beat still waits in held

  logic [2:0]  base;
  logic [3:0]  base_strobe;
  logic [3:0]  reach;                     // base + in_count
  logic        complete;
  logic        take;
  logic        emit;
  logic [15:0] slot [4];
  logic [3:0]  slot_strobe;
  logic [15:0] spill [4];
  logic [3:0]  spill_strobe;
  logic [2:0]  spill_count;

  assign base = in_first ? {1'b0, in_start} : {1'b0, position};
  assign base_strobe = in_first ? 4'b0000 : held_strobe;
  assign reach = {1'b0, base} + {1'b0, in_count};
  assign complete = reach >= 4'd4;
  assign spill_count = complete ? 3'(reach - 4'd4) : 3'd0;
  // A group that leaves its beat open only fills held, so it is taken even
  // while the previous beat still waits at the output.
  assign in_ready = ~flush & (~out_valid | out_ready | ~(complete | in_last));
  assign take = in_valid & in_ready;
  assign emit = take & (complete | in_last);
  assign idle = ~flush & ~out_valid & (held_strobe == 4'b0000);

  // PLACEMENT
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot[s] = (s < 3) ? held[s] : in_pixels[0];
      slot_strobe[s] = base_strobe[s];
      spill[s] = slot[s];
      spill_strobe[s] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (3'(i) < in_count && {1'b0, base} + 4'(i) == 4'(s)) begin
          slot[s] = in_pixels[i];
          slot_strobe[s] = 1'b1;
        end
        if (3'(i) < in_count && {1'b0, base} + 4'(i) == 4'(s) + 4'd4) begin
          spill[s] = in_pixels[i];
          spill_strobe[s] = 1'b1;
        end
      end
    end
  end

  // STATE
  always_ff @(posedge clock) begin
    if (take) begin
      for (int s = 0; s < 3; s++) begin
        held[s] <= complete ? spill[s] : slot[s];
      end
    end
  end

  // Reset clears the output beat because the span pipeline also takes it as
  // the source of words passed on unchanged. Their alpha is 0, but an
  // unknown source would still make an unknown result in simulation.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
      out_strobe <= '0;
      out_last <= 1'b0;
    end else if (emit) begin
      out_data <= {slot[3], slot[2], slot[1], slot[0]};
      out_strobe <= slot_strobe;
      out_last <= in_last & (spill_count == 3'd0);
    end else if (flush && (!out_valid || out_ready)) begin
      out_data <= {in_pixels[0], held[2], held[1], held[0]};
      out_strobe <= held_strobe;
      out_last <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_strobe <= '0;
      position <= '0;
      flush <= 1'b0;
      out_valid <= 1'b0;
    end else if (abort) begin
      held_strobe <= '0;
      position <= '0;
      flush <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        if (complete) begin
          held_strobe <= spill_strobe;
          position <= spill_count[1:0];
          flush <= in_last & (spill_count != 3'd0);
        end else if (in_last) begin
          held_strobe <= '0;
          position <= '0;
        end else begin
          held_strobe <= slot_strobe;
          position <= reach[1:0];
        end
      end else if (flush && (!out_valid || out_ready)) begin
        held_strobe <= '0;
        position <= '0;
        flush <= 1'b0;
      end
      if (emit || (flush && (!out_valid || out_ready))) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // HOLD CHECKS
  // The output beat and the state below are written on a taken group or a flush only. Otherwise
  // the equivalence reference leaves their next value open (x) behind a hold, and these checks
  // fire if they change. A cycle in reset is left out, and case equality keeps a four-state
  // simulation from failing them on pixels that were never written, which the beat carries as x.
  out_data_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !emit && !(flush && (!out_valid || out_ready)))
      -> out_data === $past(out_data));
  out_strobe_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !emit && !(flush && (!out_valid || out_ready)))
      -> out_strobe === $past(out_strobe));
  out_last_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !emit && !(flush && (!out_valid || out_ready)))
      -> out_last === $past(out_last));
  held_strobe_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !take && !(flush && (!out_valid || out_ready)))
      -> held_strobe === $past(held_strobe));
  position_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !take && !(flush && (!out_valid || out_ready)))
      -> position === $past(position));
  flush_held: assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
    $past(reset_n === 1'b1 && !abort && !take && !(flush && (!out_valid || out_ready)))
      -> flush === $past(flush));

endmodule
