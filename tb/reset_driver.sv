package abelia_resets;
  timeunit 1ns;
  timeprecision 1ps;

  import abelia_bench::*;
  import abelia_scoreboard::*;

  localparam realtime MINIMUM = 200.0;   // shortest reset that the specification allows

  class reset_driver;
    virtual bench_signals pins;
    realtime last_ring_edge = 0;
    realtime asserted_at[3];       // core, pix, ring
    realtime released_at[3];
    int count[3];

    function new(virtual bench_signals pins);
      this.pins = pins;
      foreach (count[i]) begin
        count[i] = 0;
        asserted_at[i] = -1e9;
        released_at[i] = -1e9;
      end
    endfunction

    task start();
      pins.core_rst_n = 1;
      pins.pix_rst_n = 1;
      pins.ring_rst_n = 1;
      fork
        forever begin
          @(posedge pins.ring_clk);
          last_ring_edge = $realtime;
        end
      join_none
    endtask

    function void assert_reset(bit core, bit pix, bit ring);
      if (core) begin
        pins.core_rst_n = 0;
        asserted_at[0] = $realtime;
        count[0]++;
        board.core_reset($realtime, MINIMUM);
        board.commits_uncertain($realtime - 2000, $realtime);
        model.reset_state();
      end
      if (pix) begin
        pins.pix_rst_n = 0;
        asserted_at[1] = $realtime;
        count[1]++;
        board.pix_reset($realtime, MINIMUM);
      end
      if (ring) begin
        pins.ring_rst_n = 0;
        asserted_at[2] = $realtime;
        count[2]++;
        board.commits_uncertain($realtime - 2000, $realtime);
      end
    endfunction

    function void release_reset(bit core, bit pix, bit ring);
      if (core) begin
        if ($realtime - asserted_at[0] < MINIMUM - 0.001)
          fail("bench released core reset early");
        pins.core_rst_n = 1;
        released_at[0] = $realtime;
      end
      if (pix) begin
        if ($realtime - asserted_at[1] < MINIMUM - 0.001)
          fail("bench released pix reset early");
        pins.pix_rst_n = 1;
        released_at[1] = $realtime;
        board.cut_to = $realtime;
      end
      if (ring) begin
        if ($realtime - asserted_at[2] < MINIMUM - 0.001)
          fail("bench released ring reset early");
        pins.ring_rst_n = 1;
        released_at[2] = $realtime;
      end
    endfunction

    // A ring release is kept at least 1 ns away from a ring edge, so that the bench knows the
    // edge at which the node leaves reset.
    function realtime ring_safe(realtime hold);
      realtime phase = $realtime + hold - last_ring_edge;
      while (phase >= RING_PERIOD)
        phase -= RING_PERIOD;
      if (phase < 1.0 || phase > RING_PERIOD - 1.0)
        hold += 2.0;
      return hold;
    endfunction

    task pulse(bit core, bit pix, bit ring, realtime hold = MINIMUM);
      assert_reset(core, pix, ring);
      #(ring ? ring_safe(hold) : hold);
      release_reset(core, pix, ring);
    endtask

    // Power-up: the resets start released, so that the design runs for a while from whatever
    // state it came up in, and are then asserted together.
    task power_up(realtime delay);
      #(delay);
      pulse(1, 1, 1);
    endtask
  endclass

endpackage
