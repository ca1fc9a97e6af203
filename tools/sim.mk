# GATE-LEVEL SIMULATION
# Four-state runs of a netlist from an unknown start. Cell models have no delays: the kit's models run with
# their specify blocks off, and the SRAM model takes its functional view. Arguments: the top, then the
# sources and plusargs.
SIM_THREADS ?= 3
SIM_GATES = $(SIM) sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads $(SIM_THREADS)
simulate_gates = $(SIM_GATES) --top $(1) $(2)

# The same, with a second top that dumps the nets at the top of the bench's dut to a VCD file, so that the
# bench itself writes nothing. Arguments: the bench top, the VCD file, then the sources and plusargs.
trace_gates = $(SIM_GATES) --top $(1) --top trace_dump -DBENCH_TOP=$(1) -DTRACE_FILE=\"$(2)\" $(3)
