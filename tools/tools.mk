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
# One job for the top and one for each unit, run side by side by tools/equivalence.sh, each with its
# job file tools/equivalence_PART.yaml.
EQUIV := eqcheck
equivalence = EQUIV_DIR=$(1) EQUIV_PARTS="$(2)" KIT_LIBS="$(3)" RTL_FILES="$(4)" SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  bash tools/equivalence.sh
