include tools/sim.mk

# FINAL LAYOUT
# The flow's results. Its Makefile sets these where its names differ.
FINAL_DEF ?= $(FLOW_DIR)/fill.def
FINAL_GDS ?= $(FLOW_DIR)/abelia_gdc.gds
FINAL_NETLIST ?= $(FLOW_DIR)/fill.v
FINAL_SPEF_SLOW ?= $(FLOW_DIR)/fill_slow.spef
FINAL_SPEF_FAST ?= $(FLOW_DIR)/fill_fast.spef
FINAL_SPEF_TYPICAL ?= $(FLOW_DIR)/fill_typical.spef
SDC_FUNC ?= constraints/abelia_gdc.func.sdc
SDC_SHIFT ?= constraints/abelia_gdc.shift.sdc
HOLD_LOGS ?= $(FLOW_DIR)/cts.log $(FLOW_DIR)/global_route.log $(FLOW_DIR)/detail_route.log
SIGNOFF_CONFIG ?= signoff/abelia_gdc.toml

# TOOLS AND MODELS
CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 3600
TIMER = openroad -no_splash -threads 3 -exit
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
KIT_MACRO_LIBS = $(foreach master,$(MACRO_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS = $(foreach master,$(MACRO_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(master).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIBERTY_MODELS = $(CHECK_DIR)/models/cells.v checks/models/sg13g2_slgcp_1.v

.PHONY: signoff checks check-clock-tree check-hold-buffers check-idle-power check-topmetal2 check-scan-shift \
  check-scan-chains check-reset-x check-reset-tree check-macros

# Runs a command into a log under a time limit, prints the lines of its check, and passes only on exit 0
# with a PASS line, so that a crash, a time-out or a missing report never passes.
# Arguments: check name (the lines' first word), log, command.
run_check = mkdir -p $(dir $(2)) && { timeout $(CHECK_TIMEOUT) $(3); } > $(2) 2>&1; status=$$?; \
  grep -h '^$(1) ' $(2); \
  if [ $$status -eq 124 ]; then echo "$(1) FAIL timed out after $(CHECK_TIMEOUT) s, see $(2)"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q '^$(1) PASS' $(2); then \
    grep -q '^$(1) FAIL' $(2) || tail -20 $(2); echo "$(1) FAIL exit $$status, see $(2)"; exit 1; fi

# Fails unless every file named can be read. Arguments: check name, files.
require = for file in $(2); do test -r "$$file" || { echo "$(1) FAIL cannot read $$file"; exit 1; }; done

# SIGN-OFF
# The layout by the command, then every check below. Each check runs even when the command or a check
# before it fails, so that each miss is seen. The command has a line of its own, without make, so that
# make -n only prints it.
SIGNOFF_MISSED = $(CHECK_DIR)/signoff.missed

signoff: gds
	@mkdir -p $(CHECK_DIR) && rm -f $(SIGNOFF_MISSED)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) || touch $(SIGNOFF_MISSED)
	$(MAKE) --no-print-directory -k checks || touch $(SIGNOFF_MISSED)
	@test ! -e $(SIGNOFF_MISSED)

checks: check-macros check-clock-tree check-hold-buffers check-idle-power check-topmetal2 check-scan-shift \
  check-scan-chains check-reset-x check-reset-tree check-footprint check-cell-count check-spares check-rle-rate

# FOOTPRINT
# 4.0 shrinks release 3.1's die, so the layout's abstract, written as make handoff writes it, must keep
# 3.1's pins by name, direction, layers, edge and order along each edge. Positions and the outline are
# reported but not compared, since the pins spread over the new edges. Obstructions and antenna figures
# follow the wiring and are only reported. The reference is a generated file, named with its run in its
# first lines (make footprint-reference). FOOTPRINT_COMPARE is --pins for a release on the same die.
FINAL_ODB ?= $(FLOW_DIR)/fill.odb
FOOTPRINT_REFERENCE := checks/handoff/release_3.1.lef
FOOTPRINT_COMPARE := --order
FOOTPRINT_DIR = $(CHECK_DIR)/footprint

# A release's hand-off abstract (FOOTPRINT_RELEASE_LEF) as the reference, from run FOOTPRINT_RELEASE_RUN on
# release commit FOOTPRINT_RELEASE_COMMIT.
FOOTPRINT_RELEASE_NAME := 3.1
.PHONY: footprint-reference
footprint-reference:
	@$(foreach name,FOOTPRINT_RELEASE_LEF FOOTPRINT_RELEASE_RUN FOOTPRINT_RELEASE_COMMIT, \
	  test -n "$($(name))" || { echo "FOOTPRINT FAIL $(name) is not set"; exit 1; };)
	python3 checks/handoff/footprint_reference.py --release $(FOOTPRINT_RELEASE_NAME) --run $(FOOTPRINT_RELEASE_RUN) \
	  --commit $(FOOTPRINT_RELEASE_COMMIT) --compare $(FOOTPRINT_COMPARE:--%=%) $(FOOTPRINT_RELEASE_LEF) \
	  checks/handoff/release_$(FOOTPRINT_RELEASE_NAME).lef
	python3 checks/handoff/compare_lef.py --pins --check FOOTPRINT checks/handoff/release_$(FOOTPRINT_RELEASE_NAME).lef \
	  $(FOOTPRINT_RELEASE_LEF)

.PHONY: check-footprint
check-footprint:
	@$(call require,FOOTPRINT,$(FINAL_ODB) $(FOOTPRINT_REFERENCE))
	@rm -rf $(FOOTPRINT_DIR) && mkdir -p $(FOOTPRINT_DIR)
	@HANDOFF_DIR=$(FOOTPRINT_DIR) HANDOFF_WORK=$(FOOTPRINT_DIR) LAYOUT_ODB=$(FINAL_ODB) \
	  $(call place_and_route,flow/abstract.tcl,$(FOOTPRINT_DIR)/abstract.log) > /dev/null 2>&1 \
	  || { echo "FOOTPRINT FAIL abstract not written, see $(FOOTPRINT_DIR)/abstract.log"; exit 1; }
	@$(PYTHON_EXE) flow/abstract_lef.py $(FLOW_TECH_LEF) $(FOOTPRINT_DIR)/abelia_gdc.raw.lef $(FOOTPRINT_DIR)/abelia_gdc.lef \
	  > $(FOOTPRINT_DIR)/abstract_lef.log 2>&1 || { echo "FOOTPRINT FAIL see $(FOOTPRINT_DIR)/abstract_lef.log"; exit 1; }
	@$(call run_check,FOOTPRINT,$(FOOTPRINT_DIR)/compare.log,python3 checks/handoff/compare_lef.py $(FOOTPRINT_COMPARE) \
	  --check FOOTPRINT $(FOOTPRINT_REFERENCE) $(FOOTPRINT_DIR)/abelia_gdc.lef)

# MACROS
# Every macro instance of the final netlist, by name and master, against the plan's list. A macro is a
# cell of class BLOCK in the standard-cell LEF or any of the kit's SRAM LEF files, so an SRAM of another
# size is found too.
MACRO_LIST ?= checks/macros.txt
MACRO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(wildcard $(KIT_REF)/sg13g2_sram/lef/*.lef)

.PHONY: check-macros
check-macros:
	@$(call require,MACROS,$(FINAL_NETLIST) $(MACRO_LIST))
	@$(call run_check,MACROS,$(CHECK_DIR)/macros.log,python3 checks/macro_list.py --list $(MACRO_LIST) \
	  $(addprefix --lef ,$(MACRO_LEFS)) $(FINAL_NETLIST))

# CLOCK TREES
# One session for each mode and corner. The macro clock pins of each clock are counted against the list
# of check-macros.
define clock_tree_check
check-clock-tree: check-clock-tree-$(1)-$(2)
.PHONY: check-clock-tree-$(1)-$(2)
check-clock-tree-$(1)-$(2):
	@$$(call run_check,CLOCK_TREE,$$(CHECK_DIR)/clock_tree_$(1)_$(2).log,env CHECK_DEF=$$(FINAL_DEF) \
	  CHECK_SPEF=$$($(3)) CHECK_SDC=$$($(4)) CHECK_MODE=$(1) CHECK_CORNER=$(2) MACRO_LIST=$$(MACRO_LIST) \
	  $$(TIMER) checks/clock_tree.tcl)
endef
$(eval $(call clock_tree_check,func,slow,FINAL_SPEF_SLOW,SDC_FUNC))
$(eval $(call clock_tree_check,func,fast,FINAL_SPEF_FAST,SDC_FUNC))
$(eval $(call clock_tree_check,shift,slow,FINAL_SPEF_SLOW,SDC_SHIFT))
$(eval $(call clock_tree_check,shift,fast,FINAL_SPEF_FAST,SDC_SHIFT))

# HOLD BUFFERS
check-hold-buffers:
	@$(call run_check,HOLD_BUFFERS,$(CHECK_DIR)/hold_buffers.log,env CHECK_DEF=$(FINAL_DEF) \
	  HOLD_LOGS="$(HOLD_LOGS)" MACRO_MASTERS="$(MACRO_MASTERS)" $(TIMER) checks/hold_buffers.tcl)

# CELL COUNT
# Standard cells as placed and their area against the speed grade's bounds.
.PHONY: check-cell-count
check-cell-count:
	@$(call run_check,CELL_COUNT,$(CHECK_DIR)/cell_count.log,env CHECK_DEF=$(FINAL_DEF) MACRO_MASTERS="$(MACRO_MASTERS)" \
	  $(TIMER) checks/cell_count.tcl)

# SPARES
# The spare groups in the routed database, which alone holds their placement status and dont_touch, and
# their inventory, which goes out with the hand-off.
SPARES_INVENTORY ?= $(CHECK_DIR)/spares_inventory.txt

.PHONY: check-spares
check-spares:
	@$(call require,SPARES,$(FINAL_ODB))
	@$(call run_check,SPARES,$(CHECK_DIR)/spares.log,env CHECK_ODB=$(FINAL_ODB) SPARES_INVENTORY=$(SPARES_INVENTORY) \
	  $(call place_and_route,checks/spares.tcl,$(CHECK_DIR)/spares.session.log))

# TOPMETAL2
check-topmetal2:
	@$(call run_check,TOPMETAL2,$(CHECK_DIR)/topmetal2.log,$(PYTHON_EXE) checks/no_topmetal2.py $(FINAL_GDS))

# CELL MODELS FROM LIBERTY
# Functional models without delays. Liberty leaves the clock gate's function out, so that model is written
# by hand in checks/models.
$(CHECK_DIR)/models/cells.v: $(KIT_CELL_LIB)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new" > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.new $@

# SCAN NETLIST
# The final netlist as Yosys JSON for the chain tracer. Arguments: check name, folder.
scan_netlist = mkdir -p $(2) && yosys -q -p "read_liberty -lib $(KIT_CELL_LIB); $(foreach lib,$(KIT_MACRO_LIBS),read_liberty -lib $(lib);) \
  read_verilog $(FINAL_NETLIST); hierarchy -top abelia_gdc; write_json $(2)/netlist.json" \
  > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; echo "$(1) FAIL netlist not read"; exit 1; }

# SCAN SHIFT
# The chains are traced in the final netlist and each is flushed with random bits, cells from Liberty.
SCAN_OUT = $(CHECK_DIR)/scan_shift
check-scan-shift: $(CHECK_DIR)/models/cells.v
	@$(call require,SCAN_SHIFT,$(FINAL_NETLIST))
	@$(call scan_netlist,SCAN_SHIFT,$(SCAN_OUT))
	@python3 checks/scan_shift/scan_chains.py --netlist $(SCAN_OUT)/netlist.json --liberty $(KIT_CELL_LIB) \
	  --package $(SCAN_OUT)/scan_chains.sv
	@$(call run_check,SCAN_SHIFT,$(SCAN_OUT)/sim.log,$(call simulate_gates,scan_shift_tb, \
	  $(SCAN_OUT)/scan_chains.sv checks/scan_shift/scan_shift_tb.sv $(FINAL_NETLIST) $(LIBERTY_MODELS) \
	  $(MACRO_MODELS)))

# SCAN CHAINS
# Every chain traced from scan_in to scan_out in the final netlist, every scan flop on one, and the chains
# of each clock domain within one flop of each other.
SCAN_CHAINS_OUT = $(CHECK_DIR)/scan_chains
SCAN_DOMAINS ?= core=0,1,2,3,4,5 pix=6 ring=7
check-scan-chains:
	@$(call require,SCAN_CHAINS,$(FINAL_NETLIST) $(KIT_CELL_LIB))
	@$(call scan_netlist,SCAN_CHAINS,$(SCAN_CHAINS_OUT))
	@$(call run_check,SCAN_CHAINS,$(SCAN_CHAINS_OUT)/balance.log,python3 checks/scan_shift/chain_balance.py \
	  --netlist $(SCAN_CHAINS_OUT)/netlist.json --liberty $(KIT_CELL_LIB) $(addprefix --domain ,$(SCAN_DOMAINS)))

# RESET TREES
# Each synchronized reset net's tree, its latest arrival and slew, and recovery and removal at every clear
# pin, one session for each mode, with the worst slacks of each clock domain. In func the latest arrival
# of each domain is held to reset_tree_latest of flow/settings.tcl and its worst slew at a reset pin to
# reset_tree_slew, neither may be at a spare flop, and no tree net above a spare flop may have more than
# reset_spare_slew, since a fix that uses the flop would inherit that slow net.
define reset_tree_check
check-reset-tree: check-reset-tree-$(1)
.PHONY: check-reset-tree-$(1)
check-reset-tree-$(1):
	@$$(call run_check,RESET,$$(CHECK_DIR)/reset_tree_$(1).log,env RESET_FLOW_DIR=$$(dir $$(FINAL_NETLIST)) \
	  RESET_MODE=$(1) sta -no_splash -threads 3 -exit flow/reset_report.tcl)
endef
$(foreach mode,func shift,$(eval $(call reset_tree_check,$(mode))))

# RESET X
# The kit's own cell models, from an unknown start.
check-reset-x:
	@$(call require,RESET_X,$(FINAL_NETLIST))
	@$(call run_check,RESET_X,$(CHECK_DIR)/reset_x/sim.log,$(call simulate_gates,reset_x_tb, \
	  checks/reset_x/reset_x_tb.sv $(FINAL_NETLIST) $(KIT_CELL_MODELS) $(MACRO_MODELS)))

# IDLE POWER
# The bench runs idle and workload on the final netlist, cells from Liberty as in the sign-off's own gate
# runs, while a second top dumps the activity. Each trace is cut to the window that the run reports by
# its FIGURE lines. Bench files, the RTL packages that it imports and the core period come from the
# design description.
POWER_OUT = $(CHECK_DIR)/power
IDLE_RUN ?= +test=idle
WORKLOAD_RUN ?= +test=workload
IDLE_WINDOW ?= idle_start_ns idle_end_ns
WORKLOAD_WINDOW ?= workload_start_ns workload_end_ns
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); $(1)' 2>/dev/null)
BENCH_TOP = $(call design_field,print((d.get("bench") or {}).get("top") or ""))
BENCH_FILES = $(call design_field,print(" ".join((d.get("bench") or {}).get("files") or [])))
BENCH_DIRS = $(call design_field,print(" ".join("+incdir+" + i for i in (d.get("bench") or {}).get("inc") or [])))
CORE_PERIOD = $(call design_field,print(d["clocks"][0]["period_ns"]))
RTL_PACKAGES = $(filter %_pkg.sv,$(call design_field,print(" ".join(d["files"]))))
BENCH_SOURCES = $(BENCH_DIRS) $(RTL_PACKAGES) $(BENCH_FILES) $(FINAL_NETLIST) $(LIBERTY_MODELS) $(MACRO_MODELS) \
  checks/power/trace_dump.sv

# Arguments: run name, plusargs, window figures.
define power_run
	@$(call run_check,BENCH,$(POWER_OUT)/$(1).log,$(call trace_gates,$(BENCH_TOP),$(POWER_OUT)/$(1).vcd, \
	  $(BENCH_SOURCES) $(2) +period_ns=$(CORE_PERIOD)))
	@python3 checks/power/vcd_window.py --log $(POWER_OUT)/$(1).log --start $(word 1,$(3)) --end $(word 2,$(3)) \
	  $(POWER_OUT)/$(1).vcd $(POWER_OUT)/$(1)_window.vcd
	@rm $(POWER_OUT)/$(1).vcd
endef

check-idle-power: $(CHECK_DIR)/models/cells.v
	@test -n "$(BENCH_TOP)" || { echo "IDLE_POWER FAIL $(DESIGN_JSON) names no bench"; exit 1; }
	@$(call require,IDLE_POWER,$(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF_TYPICAL) $(BENCH_FILES))
	$(call power_run,idle,$(IDLE_RUN),$(IDLE_WINDOW))
	$(call power_run,workload,$(WORKLOAD_RUN),$(WORKLOAD_WINDOW))
	@$(call run_check,IDLE_POWER,$(POWER_OUT)/idle_power.log,env CHECK_DEF=$(FINAL_DEF) \
	  CHECK_SPEF=$(FINAL_SPEF_TYPICAL) CHECK_SDC=$(SDC_FUNC) IDLE_VCD=$(POWER_OUT)/idle_window.vcd \
	  WORKLOAD_VCD=$(POWER_OUT)/workload_window.vcd VCD_SCOPE=$(BENCH_TOP)/dut MACRO_MASTERS="$(MACRO_MASTERS)" \
	  $(TIMER) checks/idle_power.tcl)

# RLE RATE
# The bench on the RTL runs rle_rate at the core period of the design description, and each run length's
# drawing rate must reach its bound in checks/rle_rate.py. The bench is built as make bench builds it, by a
# make of its own, since its folder is set after this file is read.
RLE_RATE_DIR = $(CHECK_DIR)/rle_rate
RLE_RATE_BENCH = $(TB_DIR)/obj/Vbench

.PHONY: check-rle-rate
check-rle-rate:
	@mkdir -p $(RLE_RATE_DIR) && echo '+test=rle_rate' > $(RLE_RATE_DIR)/runs.txt \
	  && $(MAKE) --no-print-directory $(RLE_RATE_BENCH) > $(RLE_RATE_DIR)/build.log 2>&1 \
	  || { tail -20 $(RLE_RATE_DIR)/build.log; echo "RLE_RATE FAIL the bench was not built, see $(RLE_RATE_DIR)/build.log"; exit 1; }
	@$(call run_check,RLE_RATE,$(RLE_RATE_DIR)/rate.log,sh tests/run_bench.sh $(RLE_RATE_DIR)/logs $(CORE_PERIOD) \
	  $(RLE_RATE_DIR)/runs.txt $(RLE_RATE_BENCH); \
	  python3 checks/rle_rate.py --bench-status $$? $(RLE_RATE_DIR)/logs/test=rle_rate.log)
