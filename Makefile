include tools/tools.mk

THREADS ?= 6
FLOW_DIR := build/flow
CHECK_DIR := build/checks
EARLY_DIR := build/signoff/early

# RTL in compile order, from the design description when it is there.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/abelia_pkg.sv $(filter-out rtl/abelia_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CONSTRAINTS := constraints/abelia_gdc.func.sdc constraints/abelia_gdc.shift.sdc
FLOW_COMMON := flow/load.tcl $(CONSTRAINTS) tools/tools.mk
STAGES := floorplan scan_swap power_grid tie_cells global_place scan_stitch detail_place cts global_route detail_route fill

.PHONY: all synth placed flow gds handoff picture ci ci-flow ci-early check-floorplan equiv clean-flow FORCE
all: gds

# CONTENT STAMPS
# A stage's stamp holds a hash of its inputs: its script, the common scripts and constraints, the parts of
# flow/settings.tcl that it reads, and the stamp of the stage before it. The stamp is rewritten only when
# that hash changes, so a stage runs again when what it reads changes, never because a file was touched,
# and a changed setting restarts the flow at the first stage that reads it.
settings_part = sed -n '/^\# $(subst _, ,$(1))$$/,/^\# [A-Z][A-Z ]*$$/p' flow/settings.tcl;
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) | sed 's/ .*//'; $(foreach part,$(3),$(call settings_part,$(part))) } \
  | sha256sum > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Settings that each stage reads, by the section headings of flow/settings.tcl.
SETTINGS_floorplan := LIBRARIES FLOORPLAN PINS SCAN
SETTINGS_scan_swap := SCAN
SETTINGS_power_grid := POWER_GRID
SETTINGS_tie_cells :=
SETTINGS_global_place := FLOORPLAN SCAN PLACEMENT ROUTING
SETTINGS_scan_stitch := FLOORPLAN SCAN
SETTINGS_detail_place := PLACEMENT TIMING_REPAIR
SETTINGS_cts := CLOCK_TREE TIMING_REPAIR
SETTINGS_global_route := PLACEMENT TIMING_REPAIR ROUTING
SETTINGS_detail_route := PLACEMENT
SETTINGS_fill := ROUTING

# SYNTHESIS
$(FLOW_DIR)/synth.stamp: FORCE
	@$(call stamp,$@,$(SYNTH_SCRIPT) tools/tools.mk constraints/abelia_gdc.func.sdc $(RTL_FILES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	rm -rf $(FLOW_DIR)/stages $(FLOW_DIR)/hints
	$(call synthesize,$(FLOW_DIR),constraints/abelia_gdc.func.sdc,$(RTL_FILES)) > $(FLOW_DIR)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	python3 flow/unit_cells.py $(FLOW_DIR)/synth.v > $(FLOW_DIR)/synth_units.txt
	cat $(FLOW_DIR)/synth_units.txt

synth: $(FLOW_DIR)/synth.v

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own database and a DEF.
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2).stamp FORCE
	@$$(call stamp,$$@,flow/$(1).tcl $(FLOW_COMMON) $(FLOW_DIR)/$(2).stamp,$(SETTINGS_$(1)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp $(3)
	$$(call place_and_route,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h -E '^(FLOORPLAN|SCAN|TIMING|CHECK)' $(FLOW_DIR)/$(1).log || true

$(1): $(FLOW_DIR)/$(1).odb
endef
$(eval $(call layout_stage,floorplan,synth,$(FLOW_DIR)/synth.v))
$(foreach index,$(wordlist 2,$(words $(STAGES)),$(shell seq $(words $(STAGES)))), \
  $(eval $(call layout_stage,$(word $(index),$(STAGES)),$(word $(shell expr $(index) - 1),$(STAGES)), \
    $(FLOW_DIR)/$(word $(shell expr $(index) - 1),$(STAGES)).odb)))

placed: $(FLOW_DIR)/detail_place.odb
flow: $(FLOW_DIR)/fill.odb

# GDS
$(FLOW_DIR)/abelia_gdc.gds: $(FLOW_DIR)/fill.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/fill.def $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(FLOW_DIR)/abelia_gdc.gds

# CI
# The flow through placement, with the constraint, macro and supply checks and the floorplan check.
ci-flow: $(FLOW_DIR)/detail_place.odb
	mkdir -p $(CHECK_DIR)
	$(call place_and_route,checks/placement.tcl,$(CHECK_DIR)/placement.log) > /dev/null 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECK_DIR)/placement.log; exit $$status
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: $(FLOW_DIR)/detail_place.odb
	mkdir -p $(CHECK_DIR)
	$(call place_and_route,checks/floorplan.tcl,$(CHECK_DIR)/floorplan.log) > /dev/null 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECK_DIR)/floorplan.log; exit $$status

ci-early: $(FLOW_DIR)/detail_place.odb
	signoff run signoff/abelia_gdc.toml --early $(FLOW_DIR)/detail_place.def --out $(EARLY_DIR)

# EQUIVALENCE
# The netlist is cut into the five units that synthesis keeps with the ports of their RTL and the top with
# those units as boxes, and each part is proved against its own RTL, all jobs side by side. The check
# runs in the real folder behind the build link, with its inputs one folder below.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_NETLIST ?= $(FLOW_DIR)/synth.v
EQUIV_UNITS := u_pixel u_fetch u_compositor u_registers u_display

$(FLOW_DIR)/synth_hier.v: $(FLOW_DIR)/synth.v

equiv: $(EQUIV_NETLIST) $(FLOW_DIR)/synth_hier.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	python3 flow/cut_units.py --placed $(EQUIV_NETLIST) --hierarchy $(FLOW_DIR)/synth_hier.v \
	  $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --unit ,$(EQUIV_UNITS)) --drop scan_out --out $(EQUIV_DIR)/cut
	$(call equivalence,$(EQUIV_DIR),top $(EQUIV_UNITS),$(KIT_LIBS),$(RTL_FILES))

clean-flow:
	rm -rf $(FLOW_DIR)

# HAND-OFF VIEWS
# The timing views are written one corner a session from the routed database, with the constraints
# read without their port driving cells.
HANDOFF_DIR := build/handoff

handoff: $(FLOW_DIR)/abelia_gdc.gds flow/handoff.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' constraints/abelia_gdc.func.sdc > $(HANDOFF_DIR)/driverless.func.sdc
	for corner in slow fast typical; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$$corner \
	    $(call place_and_route,flow/handoff.tcl,$(HANDOFF_DIR)/$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	rm $(HANDOFF_DIR)/driverless.func.sdc
	cp $(FLOW_DIR)/abelia_gdc.gds $(HANDOFF_DIR)/abelia_gdc.gds
	cp $(FLOW_DIR)/fill.v $(HANDOFF_DIR)/abelia_gdc.v
	cp $(FLOW_DIR)/fill_typical.spef $(HANDOFF_DIR)/abelia_gdc.spef
	cp constraints/abelia_gdc.func.sdc constraints/abelia_gdc.shift.sdc $(HANDOFF_DIR)/
	ls $(HANDOFF_DIR)

# LAYOUT PICTURE
# doc/layout.png is generated from the routed GDS by flow/picture.py.
picture: $(FLOW_DIR)/abelia_gdc.gds flow/picture.py
	GDS=$(FLOW_DIR)/abelia_gdc.gds PICTURE=doc/layout.png \
	  LAYER_PROPERTIES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp klayout -zz -r flow/picture.py

# LANDING CHECKS
# Lock, design, bench, mutants and coverage by the sign-off command, then the flow through
# placement with its checks, equivalence of the placed netlist and the early sign-off.
CI_DIR := build/signoff/ci

ci:
	signoff run signoff/abelia_gdc.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/detail_place.v || sh checks/listed.sh equivalence
	$(MAKE) --no-print-directory ci-early

# PROJECT CHECKS
include checks/checks.mk
include tests/bench.mk
