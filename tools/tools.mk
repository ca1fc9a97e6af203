# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = THREADS=$(THREADS) $(SYNTH) --run-record $(1)/synth.run.json $(SYNTH_SCRIPT) $(1) $(2) $(3)

# PLACE AND ROUTE
PNR := laypnr
place_and_route = FLOW_DIR=$(FLOW_DIR) $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# SIMULATION
SIM := poppy

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_BUDGET_S := 3600
reference = $(SYNTH) ref --top abelia_gdc --threads $(THREADS) --remove-port scan_out $(foreach lib,$(2),--lib $(lib)) -o $(1) $(3)
equivalence = cd $(1) && $(EQUIV) --config $(2)
