# ECO LAYOUT
# The connection table is applied to release 2.1's routed database with wires and vias alone. A net
# that only lost pins keeps its wires but for the branches to those pins. The other changed nets, and
# the few whose wires covered a spare pin that was open, are routed again in a scratch session where
# every other net is a fixed special net. Their wires are spliced into the patched DEF, which must equal
# the base byte for byte outside those nets.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_WORK_DIR := $(ECO_DIR)/work
ECO_TABLE := eco/connections.tsv
ECO_LAYOUT_SCRIPTS := flow/eco2.tcl flow/eco2_trim.py flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_import.tcl \
  flow/eco2_timing.tcl
ECO_SUMMARY := $(ECO_LAYOUT_DIR)/eco_summary.txt

eco_session = ECO_WORK_DIR=$(ECO_WORK_DIR) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_TABLE=$(ECO_TABLE) \
  $(call place_and_route,$(1),$(ECO_LAYOUT_DIR)/$(basename $(notdir $(1))).log) > /dev/null 2>&1 \
  || { tail -20 $(ECO_LAYOUT_DIR)/$(basename $(notdir $(1))).log; exit 1; }

.PHONY: eco-layout eco-gds

$(ECO_LAYOUT_DIR)/eco.stamp: $(FLOW_DIR)/fill.stamp FORCE
	@$(call stamp,$@,$(ECO_LAYOUT_SCRIPTS) eco/layout.mk eco/base_digest.py eco/base.digest $(ECO_TABLE) \
	  $(FLOW_COMMON) $(FLOW_DIR)/fill.stamp,LIBRARIES ROUTING ECO)

# The base check comes first: the table fits release 2.1's routed DEF and no other.
$(ECO_SUMMARY): $(ECO_LAYOUT_DIR)/eco.stamp $(FLOW_DIR)/fill.odb
	python3 eco/base_digest.py check $(FLOW_DIR)/fill.def eco/base.digest
	rm -rf $(ECO_WORK_DIR) $(ECO_LAYOUT_DIR)/fill* $(ECO_LAYOUT_DIR)/*.log $(ECO_SUMMARY)
	mkdir -p $(ECO_WORK_DIR) $(ECO_LAYOUT_DIR)
	$(call eco_session,flow/eco2.tcl)
	python3 flow/eco2_trim.py --patched $(ECO_WORK_DIR)/patched.def --pins $(ECO_WORK_DIR)/trim_pins.txt \
	  --rerouted $(ECO_WORK_DIR)/rerouted_nets.txt --trimmed $(ECO_WORK_DIR)/trimmed_nets.txt \
	  --out $(ECO_WORK_DIR)/trimmed.def > $(ECO_LAYOUT_DIR)/eco2_trim.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco2_trim.log; exit 1; }
	$(call eco_session,flow/eco2_route.tcl)
	python3 flow/eco2_splice.py --base $(FLOW_DIR)/fill.def --patched $(ECO_WORK_DIR)/trimmed.def \
	  --routed $(ECO_WORK_DIR)/routed.def --changed $(ECO_WORK_DIR)/changed_nets.txt \
	  --rerouted $(ECO_WORK_DIR)/rerouted_nets.txt --trimmed $(ECO_WORK_DIR)/trimmed_nets.txt \
	  --out $(ECO_WORK_DIR)/spliced.def \
	  > $(ECO_LAYOUT_DIR)/eco2_splice.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco2_splice.log; exit 1; }
	$(call eco_session,flow/eco2_import.tcl)
	cmp -s $(ECO_WORK_DIR)/spliced.def $(ECO_LAYOUT_DIR)/fill.def \
	  || { echo "ECO the database does not write back the spliced DEF"; exit 1; }
	$(call eco_session,flow/eco2_timing.tcl)
	cd $(ECO_LAYOUT_DIR) && grep -h -E '^(ECO|TIMING)' eco2.log eco2_trim.log eco2_route.log eco2_splice.log eco2_import.log \
	  eco2_timing.log > $(notdir $(ECO_SUMMARY)).new && mv $(notdir $(ECO_SUMMARY)).new $(notdir $(ECO_SUMMARY))
	@cat $(ECO_SUMMARY)

eco-layout: $(ECO_SUMMARY)

$(ECO_LAYOUT_DIR)/abelia_gdc.gds: $(ECO_SUMMARY) flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT_DIR)/fill.def $@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

eco-gds: $(ECO_LAYOUT_DIR)/abelia_gdc.gds
