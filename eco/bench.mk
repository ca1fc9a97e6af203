# ECO BENCH
