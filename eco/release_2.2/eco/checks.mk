# ECO CHECKS
# The checks of checks/checks.mk pointed at the ECO's layout and the patched sources, and the checks that
# only a metal-only ECO has: masks and clock wires against release 2.1, and the patched netlist proved
# against the patched RTL. Release 2.1 is the flow's own build in FLOW_DIR. The ECO adds no cell, so the
# hold buffers are counted against the release's own logs.
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_TABLE := eco/connections.tsv
ECO_CHECK_DIR := build/checks/eco2
RELEASE_DEF := $(FLOW_DIR)/fill.def
RELEASE_GDS := $(FLOW_DIR)/abelia_gdc.gds

ECO_CHECKS = CHECK_DIR=$(ECO_CHECK_DIR) DESIGN_JSON=$(ECO_DESIGN) FINAL_ODB=$(ECO_LAYOUT)/fill.odb \
  FINAL_DEF=$(ECO_LAYOUT)/fill.def FINAL_GDS=$(ECO_LAYOUT)/abelia_gdc.gds FINAL_NETLIST=$(ECO_LAYOUT)/fill.v \
  FINAL_SPEF_SLOW=$(ECO_LAYOUT)/fill_slow.spef FINAL_SPEF_FAST=$(ECO_LAYOUT)/fill_fast.spef \
  FINAL_SPEF_TYPICAL=$(ECO_LAYOUT)/fill_typical.spef SPARES_TABLE=$(ECO_TABLE) LEF_ORDER=--any-order

.PHONY: eco-checks eco-masks eco-clock-wires eco-equiv

# Every check runs even when one before it fails, so that each miss is seen.
eco-checks: $(ECO_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-clock-wires || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	exit $$status

# MASKS
# Every GDS layer of the ECO against release 2.1's. The base layers, TopVia1 and TopMetal1 must be equal,
# and with ECO_FREEZE_UPPER=1 so must Via4 and Metal5. The list of changed and frozen masks goes out with
# the hand-off.
ECO_FREEZE_UPPER ?=
ECO_MASKS_LIST := $(ECO_CHECK_DIR)/masks.txt

eco-masks:
	@$(call require,MASKS,$(RELEASE_GDS) $(ECO_LAYOUT)/abelia_gdc.gds)
	@$(call run_check,MASKS,$(ECO_CHECK_DIR)/masks.log,$(PYTHON_EXE) checks/masks.py --threads $(THREADS) \
	  $(if $(ECO_FREEZE_UPPER),--freeze-upper) --table $(ECO_CHECK_DIR)/mask_layers.txt --masks $(ECO_MASKS_LIST) \
	  $(RELEASE_GDS) $(ECO_LAYOUT)/abelia_gdc.gds)

# CLOCK WIRES
# Every net with USE CLOCK keeps its pins, rule and routed wires from release 2.1.
eco-clock-wires:
	@$(call require,CLOCK_WIRES,$(RELEASE_DEF) $(ECO_LAYOUT)/fill.def)
	@$(call run_check,CLOCK_WIRES,$(ECO_CHECK_DIR)/clock_wires.log,python3 checks/clock_wires.py \
	  --report $(ECO_CHECK_DIR)/clock_wires.txt $(RELEASE_DEF) $(ECO_LAYOUT)/fill.def)

# EQUIVALENCE OF THE PATCHED NETLIST
# The ECO's routed netlist is cut into release 2.1's parts with the connection table, and each part is
# proved against the patched RTL. Fillers, decap and the open spare diodes have no connection and are left
# out first, since the timing libraries hold no model of them. The cut reads the netlist as routed: it
# leaves out the router's antenna diodes and wires the gates that repair remapped after placement as
# placed.
ECO_EQUIV_NETLIST ?= $(ECO_LAYOUT)/fill.v
ECO_EQUIV_DIR = $(realpath $(ECO_DIR))/equiv

eco-equiv: $(ECO_DESIGN)
	@$(call require,EQUIV,$(ECO_EQUIV_NETLIST) $(FLOW_DIR)/synth_hier.v $(ECO_TABLE) $(ECO_RTL_FILES))
	@test -n "$(ECO_RTL_FILES)" || { echo "EQUIV FAIL $(ECO_DESIGN) lists no RTL"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)
	sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$$/d' $(ECO_EQUIV_NETLIST) > $(ECO_EQUIV_DIR)/netlist.v
	python3 flow/eco2_cut_units.py --placed $(ECO_EQUIV_DIR)/netlist.v --hierarchy $(FLOW_DIR)/synth_hier.v \
	  $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --unit ,$(EQUIV_UNITS)) --drop scan_out \
	  $(addprefix --spare-prefix ,$(SPARE_PREFIX)) $(addprefix --spare-table ,$(ECO_TABLE)) --routed \
	  --out $(ECO_EQUIV_DIR)/cut
	$(call equivalence,$(ECO_EQUIV_DIR),top $(EQUIV_UNITS),$(KIT_LIBS),$(ECO_RTL_FILES))

# ECO PATHS ON THE SIGN-OFF'S EXTRACTION
# Every path through a changed net, on the parasitics that the ECO level's sign-off run extracted: at
# least 0.1 ns of setup at func slow and 0.03 ns of hold at func and shift fast.
ECO_PATHS_SPEF_DIR = $(ECO_SIGNOFF_DIR)/parasitics

.PHONY: eco-paths
eco-paths:
	@$(call require,ECO_PATHS,$(ECO_PATHS_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_PATHS_SPEF_DIR)/fast_1p32V_m40C.spef \
	  $(ECO_DIR)/work/changed_nets.txt)
	@$(call run_check,ECO_PATHS,$(ECO_CHECK_DIR)/eco_paths_slow.log,env ECO_LAYOUT_DIR=$(ECO_LAYOUT) \
	  ECO_CHANGED_NETS=$(ECO_DIR)/work/changed_nets.txt ECO_PATHS_SPEF=$(ECO_PATHS_SPEF_DIR)/slow_1p08V_125C.spef \
	  ECO_PATHS_CHECKS="func_slow:max:0.1" $(call place_and_route,checks/eco_paths.tcl,$(ECO_CHECK_DIR)/eco_paths_slow.session.log))
	@$(call run_check,ECO_PATHS,$(ECO_CHECK_DIR)/eco_paths_fast.log,env ECO_LAYOUT_DIR=$(ECO_LAYOUT) \
	  ECO_CHANGED_NETS=$(ECO_DIR)/work/changed_nets.txt ECO_PATHS_SPEF=$(ECO_PATHS_SPEF_DIR)/fast_1p32V_m40C.spef \
	  ECO_PATHS_CHECKS="func_fast:min:0.03 shift_fast:min:0.03" \
	  $(call place_and_route,checks/eco_paths.tcl,$(ECO_CHECK_DIR)/eco_paths_fast.session.log))
