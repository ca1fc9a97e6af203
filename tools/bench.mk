# FOUR-STATE BENCH
# The RTL bench in four states, with the cells' specify blocks off. Arguments: the bench top, the file
# list and a cache folder; the run's plusargs follow the call.
BENCH_SIM_THREADS ?= 3
bench_four_state = $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads $(BENCH_SIM_THREADS) \
  --cache $(3) --seed 1 --top $(1) -f $(2)

# The same with the design started from random two-state values. The fourth argument is the seed.
bench_random_start = $(call bench_four_state,$(1),$(2),$(3)) --two-state=random:$(4) --two-state-module abelia_gdc
