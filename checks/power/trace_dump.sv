module trace_dump;

  // The activity of every cell pin under the design, and nothing of the bench.
  initial begin
    $dumpfile(`TRACE_FILE);
    $dumpvars(0, `BENCH_TOP.dut);
  end

endmodule
