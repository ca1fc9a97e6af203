include tools/tools.mk

THREADS ?= 6
comma := ,
FLOW_DIR := build/flow
CHECK_DIR := build/checks
EARLY_DIR := build/signoff/early

# RTL in compile order, from the design description when it is there.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/abelia_pkg.sv $(filter-out rtl/abelia_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CONSTRAINTS := constraints/abelia_gdc.func.sdc constraints/abelia_gdc.shift.sdc
FLOW_COMMON := flow/load.tcl $(CONSTRAINTS) tools/tools.mk tools/repair.tcl
STAGES := floorplan scan_swap power_grid tie_cells global_place spares scan_stitch detail_place cts global_route decap detail_route eco fill

.PHONY: all synth placed flow gds handoff picture picture-trial ci ci-flow ci-early check-floorplan equiv clean-flow FORCE
all: gds

# CONTENT STAMPS
# A stage's stamp holds a hash of its inputs: its script, the common scripts and constraints, the parts of
# flow/settings.tcl that it reads, and the stamp of the stage before it. The stamp is rewritten only when
# that hash changes, so a stage runs again when what it reads changes, never because a file was touched,
# and a changed setting restarts the flow at the first stage that reads it.
settings_part = sed -n '/^\# $(subst _, ,$(1))$$/,/^\# [A-Z][A-Z ]*$$/p' flow/settings.tcl;
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) | sed 's/ .*//'; $(foreach part,$(3),$(call settings_part,$(part))) } \
  | sha256sum > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Files other than scripts that a stage reads.
INPUTS_floorplan := checks/handoff/release_1.2.lef
INPUTS_cts := flow/spare_leaves.tcl

# Settings that each stage reads, by the section headings of flow/settings.tcl.
SETTINGS_floorplan := LIBRARIES FLOORPLAN PINS SCAN
SETTINGS_scan_swap := SCAN
SETTINGS_power_grid := POWER_GRID
SETTINGS_tie_cells :=
SETTINGS_global_place := FLOORPLAN SCAN PLACEMENT ROUTING
SETTINGS_spares := FLOORPLAN PLACEMENT SPARES
SETTINGS_scan_stitch := FLOORPLAN SCAN
SETTINGS_detail_place := PLACEMENT TIMING_REPAIR SCAN_TREE RESET_TREE SPARES
SETTINGS_cts := CLOCK_TREE TIMING_REPAIR SPARES
SETTINGS_global_route := CLOCK_TREE PLACEMENT TIMING_REPAIR ROUTING
SETTINGS_decap := FLOORPLAN ROUTING DECAP
SETTINGS_detail_route := PLACEMENT
SETTINGS_eco := PLACEMENT TIMING_REPAIR ROUTING ECO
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
	@$$(call stamp,$$@,flow/$(1).tcl $(FLOW_COMMON) $(INPUTS_$(1)) $(FLOW_DIR)/$(2).stamp,$(SETTINGS_$(1)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp $(3)
	$$(call place_and_route,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -h -E '^(FLOORPLAN|SPARE|SCAN|TIMING|CHECK|ECO)' $(FLOW_DIR)/$(1).log || true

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
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_NETLIST ?= $(FLOW_DIR)/synth.v
EQUIV_UNITS := u_pixel u_fetch u_compositor u_registers u_display
# The cut checks and drops the spare cells by the prefix of the spares stage, when the settings give one.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([^ ;]*\).*/\1/p' flow/settings.tcl)

$(FLOW_DIR)/synth_hier.v: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/detail_place.v: $(FLOW_DIR)/detail_place.odb

equiv: $(EQUIV_NETLIST) $(FLOW_DIR)/synth_hier.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	python3 flow/cut_units.py --placed $(EQUIV_NETLIST) --hierarchy $(FLOW_DIR)/synth_hier.v \
	  $(addprefix --lib ,$(KIT_LIBS)) $(addprefix --unit ,$(EQUIV_UNITS)) --drop scan_out \
	  $(addprefix --spare-prefix ,$(SPARE_PREFIX)) --out $(EQUIV_DIR)/cut
	$(call equivalence,$(EQUIV_DIR),top $(EQUIV_UNITS),$(KIT_LIBS),$(RTL_FILES))

clean-flow:
	rm -rf $(FLOW_DIR)

# HAND-OFF VIEWS
# Built from the routed database in HANDOFF_LAYOUT into HANDOFF_DIR, with their logs and scratch files in
# HANDOFF_WORK. Each timing model is written in a session of its own, one mode and one corner, from
# constraints without the port driving cells, and with the sign-off timer's slews at the clock-tree cells
# behind a held input (flow/handoff_slews.tcl). The abstract closes every routing layer but at the pins
# (flow/abstract_lef.py).
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work

# Source layout, the flow's own unless set
HANDOFF_LAYOUT := $(FLOW_DIR)
HANDOFF_ODB = $(HANDOFF_LAYOUT)/fill.odb
HANDOFF_DEF = $(HANDOFF_LAYOUT)/fill.def
HANDOFF_NETLIST = $(HANDOFF_LAYOUT)/fill.v
HANDOFF_SPEF_STEM = $(HANDOFF_LAYOUT)/fill
HANDOFF_GDS = $(HANDOFF_LAYOUT)/abelia_gdc.gds
HANDOFF_LOG = $(HANDOFF_LAYOUT)/fill.log
HANDOFF_SOURCES = $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_LOG) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SPEF_STEM)_$(corner).spef)
VIEW_MODES := func shift
VIEW_CORNERS := slow fast typical
FLOW_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: check-handoff check-handoff-views handoff-pins

handoff: $(HANDOFF_GDS) flow/handoff.tcl flow/handoff_slews.tcl flow/abstract.tcl flow/abstract_lef.py
	@$(call require,HANDOFF,$(HANDOFF_SOURCES))
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	for mode in $(VIEW_MODES); do \
	  grep -v '^set_driving_cell' constraints/abelia_gdc.$$mode.sdc > $(HANDOFF_WORK)/driverless.$$mode.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    HANDOFF_WORK=$(HANDOFF_WORK) VIEW_MODE=$$mode VIEW_CORNER=$$corner LAYOUT_NETLIST=$(HANDOFF_NETLIST) \
	    LAYOUT_SPEF=$(HANDOFF_SPEF_STEM)_$$corner.spef SLEWS_OUT=$(HANDOFF_WORK)/held_slews.$${mode}_$$corner.tcl \
	      $(HANDOFF_TIMER) flow/handoff_slews.tcl > $(HANDOFF_WORK)/held_slews.$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/held_slews.$${mode}_$$corner.log; exit 1; }; \
	    grep -q '^HANDOFF INFO' $(HANDOFF_WORK)/held_slews.$${mode}_$$corner.log \
	      || { tail -20 $(HANDOFF_WORK)/held_slews.$${mode}_$$corner.log; exit 1; }; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    LAYOUT_ODB=$(HANDOFF_ODB) LAYOUT_SPEF=$(HANDOFF_SPEF_STEM)_$$corner.spef \
	      $(call place_and_route,flow/handoff.tcl,$(HANDOFF_WORK)/$${mode}_$$corner.log) > /dev/null 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) LAYOUT_ODB=$(HANDOFF_ODB) \
	  $(call place_and_route,flow/abstract.tcl,$(HANDOFF_WORK)/abstract.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) flow/abstract_lef.py $(FLOW_TECH_LEF) $(HANDOFF_WORK)/abelia_gdc.raw.lef $(HANDOFF_DIR)/abelia_gdc.lef
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/abelia_gdc.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/abelia_gdc.v
	$(MAKE) --no-print-directory check-spares FINAL_ODB=$(HANDOFF_ODB) CHECK_DIR=$(HANDOFF_WORK) \
	  SPARES_INVENTORY=$(HANDOFF_DIR)/abelia_gdc_spares.txt
	for corner in $(VIEW_CORNERS); do cp $(HANDOFF_SPEF_STEM)_$$corner.spef $(HANDOFF_DIR)/abelia_gdc_$$corner.spef; done
	$(MAKE) --no-print-directory check-handoff
	ls $(HANDOFF_DIR)

# The pin table of the integration notes, from the abstract.
handoff-pins:
	@python3 flow/pin_table.py $(HANDOFF_DIR)/abelia_gdc.lef

# HAND-OFF CHECKS
# Each view is read back by a tool that uses it. The layout must hold the abstract's outline and pins and
# nothing on TopMetal2. The abstract is read into an empty database with the kit's technology LEF. The
# netlist, its parasitics and the written constraints must give the flow's final slack. Each timing model
# is timed as the one cell of a top and must give the block's own port figures at its mode and corner.
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/checks
HANDOFF_TIMER = sta -no_splash -threads $(THREADS) -exit

check-handoff: check-handoff-views check-handoff-footprint

# The abstract must keep the pins of the footprint reference of check-footprint, compared as there.
.PHONY: check-handoff-footprint
check-handoff-footprint:
	@$(call run_check,HANDOFF,$(HANDOFF_CHECK_DIR)/footprint.log,python3 checks/handoff/compare_lef.py \
	  $(FOOTPRINT_COMPARE) $(FOOTPRINT_REFERENCE) $(HANDOFF_DIR)/abelia_gdc.lef)

check-handoff-views:
	@$(call run_check,HANDOFF,$(HANDOFF_CHECK_DIR)/gds.log,$(PYTHON_EXE) checks/handoff/gds_view.py \
	  $(HANDOFF_DIR)/abelia_gdc.gds $(HANDOFF_DIR)/abelia_gdc.lef)
	@$(call run_check,TOPMETAL2,$(HANDOFF_CHECK_DIR)/topmetal2.log,$(PYTHON_EXE) checks/no_topmetal2.py \
	  $(HANDOFF_DIR)/abelia_gdc.gds)
	@$(call run_check,HANDOFF,$(HANDOFF_CHECK_DIR)/abstract.log,env CHECK_LEF=$(HANDOFF_DIR)/abelia_gdc.lef \
	  CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_NETLIST=$(HANDOFF_DIR)/abelia_gdc.v CHECK_DEF=$(HANDOFF_DEF) \
	  openroad -no_splash -threads $(THREADS) -exit checks/handoff/abstract.tcl)
	@$(call run_check,HANDOFF,$(HANDOFF_CHECK_DIR)/netlist.log,env CHECK_NETLIST=$(HANDOFF_DIR)/abelia_gdc.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/abelia_gdc_slow.spef CHECK_SDC_FUNC=$(HANDOFF_DIR)/abelia_gdc.func.sdc \
	  CHECK_SDC_SHIFT=$(HANDOFF_DIR)/abelia_gdc.shift.sdc CHECK_FLOW_LOG=$(HANDOFF_LOG) \
	  $(HANDOFF_TIMER) checks/handoff/netlist_timing.tcl)

# One target for each timing model. The block's figures come from the netlist, the parasitics of the corner
# and constraints without port budgets, driving cells or the resets' latency-free bound, which the model
# can't carry; the model is timed under the same constraints. Both are timed twice, with zero slew at every
# input and with HANDOFF_INPUT_SLEW at the inputs of HANDOFF_SLEW_PORTS, the clocks among them (the panel has
# outputs only).
HANDOFF_INPUT_SLEW := 0.2
HANDOFF_SLEW_PORTS := ring_in_* lcd_* axi_* core_clk pix_clk ring_clk scan_clk

# Figures of the block and the model and their comparison: mode, corner, file suffix, input slew.
define liberty_figures
	@$$(call run_check,HANDOFF,$$(HANDOFF_CHECK_DIR)/block_$(1)_$(2)$(3).log,env FIGURE_CORNER=$(2) \
	  FIGURE_SDC=$$(HANDOFF_CHECK_DIR)/measure.$(1).sdc FIGURE_PORTS=$$(HANDOFF_DIR)/abelia_gdc.v \
	  FIGURE_NETLIST=$$(HANDOFF_DIR)/abelia_gdc.v FIGURE_SPEF=$$(HANDOFF_DIR)/abelia_gdc_$(2).spef \
	  FIGURE_INPUT_SLEW=$(4) FIGURE_SLEW_PORTS="$$(HANDOFF_SLEW_PORTS)" \
	  FIGURE_OUT=$$(HANDOFF_CHECK_DIR)/block_$(1)_$(2)$(3).txt $$(HANDOFF_TIMER) checks/handoff/port_figures.tcl)
	@$$(call run_check,HANDOFF,$$(HANDOFF_CHECK_DIR)/model_$(1)_$(2)$(3).log,env FIGURE_CORNER=$(2) \
	  FIGURE_SDC=$$(HANDOFF_CHECK_DIR)/measure.$(1).sdc FIGURE_PORTS=$$(HANDOFF_DIR)/abelia_gdc.v \
	  FIGURE_MODEL=$$(HANDOFF_DIR)/abelia_gdc_$(1)_$(2).lib \
	  FIGURE_INPUT_SLEW=$(4) FIGURE_SLEW_PORTS="$$(HANDOFF_SLEW_PORTS)" \
	  FIGURE_OUT=$$(HANDOFF_CHECK_DIR)/model_$(1)_$(2)$(3).txt $$(HANDOFF_TIMER) checks/handoff/port_figures.tcl)
	@$$(call run_check,HANDOFF,$$(HANDOFF_CHECK_DIR)/compare_$(1)_$(2)$(3).log,python3 checks/handoff/compare_figures.py \
	  --mode $(1) --corner $(2) --input-slew $(4) --ports $$(HANDOFF_CHECK_DIR)/block_$(1)_$(2)$(3).ports \
	  --summary $$(HANDOFF_CHECK_DIR)/summary_$(1)_$(2)$(3).txt \
	  $$(HANDOFF_CHECK_DIR)/block_$(1)_$(2)$(3).txt $$(HANDOFF_CHECK_DIR)/model_$(1)_$(2)$(3).txt)
endef

define liberty_check
check-handoff: check-handoff-liberty-$(1)-$(2)
.PHONY: check-handoff-liberty-$(1)-$(2)
check-handoff-liberty-$(1)-$(2):
	@mkdir -p $$(HANDOFF_CHECK_DIR)
	@grep -v -E '^set_(driving_cell|input_delay|output_delay)|^set_max_delay .*-from \[get_ports' \
	  constraints/abelia_gdc.$(1).sdc > $$(HANDOFF_CHECK_DIR)/measure.$(1).sdc
$(call liberty_figures,$(1),$(2),,0)
$(call liberty_figures,$(1),$(2),_slew,$$(HANDOFF_INPUT_SLEW))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_check,$(mode),$(corner)))))

# ARCS AGAINST THE PREVIOUS RELEASE
# The timing-model arcs of make handoff beside those of release ARCS_OLD_NAME, each arc that moved by more
# than ARCS_THRESHOLD traced to its worst path in both releases and split into clock latency at the
# register and data path. Every mode and corner is traced in a session of its own from the hand-off
# netlist, SPEF and constraints in ARCS_SOURCE, the sessions side by side. The previous release's arcs and
# paths are generated files, written by make handoff-arcs-reference. Release 4.1 is compared with
# release 4.0, laid out again on the same die. The pairs of releases 1.2 to 3.1 stay for the records of
# the releases after them, and ARCS_OLD_NAME selects one.
ARCS_DIR := $(HANDOFF_WORK)/arcs
ARCS_THRESHOLD := 0.100
ARCS_OLD_NAME := 4.0
ARCS_NEW_NAME := 4.1
ARCS_REFERENCE = checks/handoff/release_$(ARCS_OLD_NAME)_arcs.txt
ARCS_REFERENCE_PATHS = checks/handoff/release_$(ARCS_OLD_NAME)_paths.txt
ARCS_SOURCE ?= $(HANDOFF_DIR)
ARCS_OUT ?= $(ARCS_DIR)
ARCS_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
ARCS_FIGURES = $(foreach kind,model block,$(foreach view,$(ARCS_VIEWS),$(HANDOFF_CHECK_DIR)/$(kind)_$(view).txt))
ARCS_TRACES := $(foreach view,$(ARCS_VIEWS),handoff-arcs-trace-$(subst _,-,$(view)))

# Files STEM_MODE_CORNER.txt joined, with the mode and corner put first on every line
arcs_join = for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
  sed "s/^/$$mode $$corner /" $(1)_$${mode}_$$corner.txt || exit 1; done; done

.PHONY: handoff-arcs handoff-arcs-reference $(ARCS_TRACES)
handoff-arcs:
	@$(call require,ARCS,$(ARCS_FIGURES) $(ARCS_REFERENCE) $(ARCS_REFERENCE_PATHS))
	rm -rf $(ARCS_DIR) && mkdir -p $(ARCS_DIR)
	$(MAKE) --no-print-directory -j$(THREADS) $(ARCS_TRACES) ARCS_SOURCE=$(HANDOFF_DIR) ARCS_OUT=$(ARCS_DIR)
	@$(call arcs_join,$(ARCS_DIR)/paths) > $(ARCS_DIR)/paths.txt
	@$(call run_check,ARCS,$(ARCS_DIR)/table.log,python3 checks/handoff/arc_table.py \
	  --reference $(ARCS_REFERENCE) --checks $(HANDOFF_CHECK_DIR) --threshold $(ARCS_THRESHOLD) \
	  --old-name $(ARCS_OLD_NAME) --new-name $(ARCS_NEW_NAME) \
	  --old-paths $(ARCS_REFERENCE_PATHS) --new-paths $(ARCS_DIR)/paths.txt \
	  --table $(ARCS_DIR)/arcs.rst --moved $(ARCS_DIR)/moved.txt)

# Release ARCS_OLD_NAME's two files, from its hand-off folder (ARCS_RELEASE) and the folder of its model
# read-back checks (ARCS_RELEASE_CHECKS), made by run ARCS_RELEASE_RUN on release commit
# ARCS_RELEASE_COMMIT. Both are compared with the release's own figures first, with no threshold, and are
# written only when no arc moves and every trace gives the block's figure. The release's own figures that
# its read-back found outside the tolerance head the arcs file as comments, so that a later table is read
# with them in mind.
ARCS_RELEASE_DIR := $(ARCS_DIR)/release
ARCS_RELEASE_FIGURES = $(foreach kind,model block,$(foreach view,$(ARCS_VIEWS),$(ARCS_RELEASE_CHECKS)/$(kind)_$(view).txt))

handoff-arcs-reference:
	@$(foreach name,ARCS_RELEASE ARCS_RELEASE_CHECKS ARCS_RELEASE_RUN ARCS_RELEASE_COMMIT, \
	  test -n "$($(name))" || { echo "ARCS FAIL $(name) is not set"; exit 1; };)
	@$(call require,ARCS,$(ARCS_RELEASE_FIGURES))
	rm -rf $(ARCS_RELEASE_DIR) && mkdir -p $(ARCS_RELEASE_DIR)
	$(MAKE) --no-print-directory -j$(THREADS) $(ARCS_TRACES) ARCS_SOURCE=$(ARCS_RELEASE) ARCS_OUT=$(ARCS_RELEASE_DIR)
	{ printf '%s\n' "# GENERATED FILE: release $(ARCS_OLD_NAME)'s timing-model arcs, written by make handoff-arcs-reference" \
	  "# from the port figures of its six models (model_MODE_CORNER.txt of the read-back checks," \
	  "# checks/handoff/port_figures.tcl) in run $(ARCS_RELEASE_RUN) on release commit $(ARCS_RELEASE_COMMIT), each line with" \
	  "# its mode and corner put first. Columns: mode, corner, clock, port, kind, figure in ns. The reference" \
	  "# of the next release for checks/handoff/arc_table.py. Not to be edited by hand."; \
	  for view in $(ARCS_VIEWS); do mode=$${view%_*}; corner=$${view#*_}; \
	    python3 checks/handoff/compare_figures.py --mode $$mode --corner $$corner \
	      --ports $(ARCS_RELEASE_CHECKS)/block_$$view.ports --summary $(ARCS_RELEASE_DIR)/summary_$$view.txt \
	      --misses $(ARCS_RELEASE_DIR)/misses_$$view.txt $(ARCS_RELEASE_CHECKS)/block_$$view.txt \
	      $(ARCS_RELEASE_CHECKS)/model_$$view.txt > $(ARCS_RELEASE_DIR)/compare_$$view.log; \
	    test -f $(ARCS_RELEASE_DIR)/misses_$$view.txt || { echo "ARCS FAIL no read-back of $$view"; exit 1; }; \
	    sed "s/^/# outside the read-back's tolerance in run $(ARCS_RELEASE_RUN): $$mode $$corner /" \
	      $(ARCS_RELEASE_DIR)/misses_$$view.txt; \
	  done; \
	  $(call arcs_join,$(ARCS_RELEASE_CHECKS)/model); } > $(ARCS_RELEASE_DIR)/arcs.txt
	{ printf '%s\n' "# GENERATED FILE: release $(ARCS_OLD_NAME)'s worst path of every timing-model arc, written by make" \
	  "# handoff-arcs-reference (checks/handoff/arc_paths.tcl) from the hand-off views of run $(ARCS_RELEASE_RUN)" \
	  "# on release commit $(ARCS_RELEASE_COMMIT). Columns: mode, corner, clock, port, kind, figure, register pin," \
	  "# clock latency there, data delay, setup or hold time, all in ns. Not to be edited by hand."; \
	  $(call arcs_join,$(ARCS_RELEASE_DIR)/paths); } > $(ARCS_RELEASE_DIR)/paths.txt
	@$(call run_check,ARCS,$(ARCS_RELEASE_DIR)/table.log,python3 checks/handoff/arc_table.py \
	  --reference $(ARCS_RELEASE_DIR)/arcs.txt --checks $(ARCS_RELEASE_CHECKS) --threshold 0 \
	  --old-name $(ARCS_OLD_NAME) --new-name $(ARCS_OLD_NAME) \
	  --old-paths $(ARCS_RELEASE_DIR)/paths.txt --new-paths $(ARCS_RELEASE_DIR)/paths.txt \
	  --table $(ARCS_RELEASE_DIR)/arcs.rst --moved $(ARCS_RELEASE_DIR)/moved.txt)
	@test ! -s $(ARCS_RELEASE_DIR)/moved.txt \
	  || { echo "ARCS FAIL $$(wc -l < $(ARCS_RELEASE_DIR)/moved.txt) arcs differ from the release's own models"; exit 1; }
	cp $(ARCS_RELEASE_DIR)/arcs.txt $(ARCS_REFERENCE)
	cp $(ARCS_RELEASE_DIR)/paths.txt $(ARCS_REFERENCE_PATHS)

define arcs_trace
handoff-arcs-trace-$(1)-$(2):
	@$$(call run_check,ARCS,$$(ARCS_OUT)/paths_$(1)_$(2).log,env ARC_NETLIST=$$(ARCS_SOURCE)/abelia_gdc.v \
	  ARC_SPEF=$$(ARCS_SOURCE)/abelia_gdc_$(2).spef ARC_SDC=$$(ARCS_SOURCE)/abelia_gdc.$(1).sdc ARC_CORNER=$(2) \
	  ARC_OUT=$$(ARCS_OUT)/paths_$(1)_$(2).txt openroad -no_splash -threads 1 -exit checks/handoff/arc_paths.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call arcs_trace,$(mode),$(corner)))))

# LAYOUT PICTURES
# doc/layout.png is generated from the routed GDS by flow/picture.py, and doc/layout_spares.png, with the
# spare and decap cells marked, by flow/picture_marked.py.
picture: $(FLOW_DIR)/abelia_gdc.gds flow/picture.py flow/picture_marked.py
	GDS=$(FLOW_DIR)/abelia_gdc.gds PICTURE=doc/layout.png \
	  LAYER_PROPERTIES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp klayout -zz -r flow/picture.py
	GDS=$(FLOW_DIR)/abelia_gdc.gds DEF=$(FLOW_DIR)/fill.def PICTURE=doc/layout_spares.png \
	  LAYER_PROPERTIES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp klayout -zz -r flow/picture_marked.py

# doc/outline_trial.png shows the placed floorplan at global routing, from its DEF by flow/picture_trial.tcl,
# reduced to 16 colours.
picture-trial: $(FLOW_DIR)/global_route.odb flow/picture_trial.tcl
	DEF=$(FLOW_DIR)/global_route.def PICTURE=$(realpath $(FLOW_DIR))/outline_trial.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture_trial.tcl > $(FLOW_DIR)/picture_trial.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/picture_trial.log; exit 1; }
	convert $(FLOW_DIR)/outline_trial.png -colors 16 PNG8:doc/outline_trial.png

# LANDING CHECKS
# Four independent parts run side by side, each step timed into $(CI_TIMES): lock, design, bench, mutants
# and coverage by the sign-off command; the assertion proof of the pixel processor; the flow through
# placement with its checks, equivalence of the placed netlist and the early sign-off; and the bench at
# every lane count of LANES_LIST.
CI_DIR := build/signoff/ci
CI_TIMES := build/ci_times.txt
timed = start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(CI_TIMES); exit $$status

.PHONY: ci-function ci-proof ci-layout ci-lanes
ci:
	mkdir -p build && rm -f $(CI_TIMES)
	$(MAKE) --no-print-directory -j4 ci-function ci-proof ci-layout ci-lanes; status=$$?; cat $(CI_TIMES); exit $$status

ci-function:
	@$(call timed,function,signoff run signoff/abelia_gdc.toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(CI_DIR))

ci-proof:
	@$(call timed,assertion-proof,$(MAKE) --no-print-directory assertion-proof)

ci-layout:
	@$(call timed,flow,$(MAKE) --no-print-directory ci-flow)
	@$(call timed,equivalence,$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/detail_place.v)
	@$(call timed,early,$(MAKE) --no-print-directory ci-early)

# Every lane count is built and run even when one misses, so that the log shows them all.
ci-lanes:
	@$(call timed,lanes,$(MAKE) --no-print-directory -k bench-lanes)

# ASSERTION PROOF
# The assertions of the pixel processor, proved by k-induction from reset with Yosys and SBY on the RTL
# through the harness checks/proof/hold_proof.sv. A run that finds no assertion fails, since the proof
# would then hold for nothing. The solver is z3, because the installed Yices can pass a false property on
# the wide address sums of these units. The stream accounting is a second proof on the same harness file
# (top stream_proof), with the line, polygon, arithmetic, packer, span and writer units cut to free
# outputs. The cut only widens what the rest may see, so a pass still holds for the whole processor, and
# it keeps the induction within a minute.
PROOF_DIR := build/proof
PROOF_CUT := pixel_line pixel_polygon pixel_multiplier pixel_divider pixel_packer pixel_span pixel_writer
proof_config = printf '%s\n' '[options]' 'mode prove' 'depth 4' '[engines]' 'smtbmc z3' '[script]' \
  'read_slang $(abspath $(RTL_FILES) checks/proof/hold_proof.sv) --top $(1)' \
  'hierarchy -top $(1)' 'flatten' $(2) 'prep -top $(1)' 'async2sync' > $(PROOF_DIR)/$(3).sby
proof_verdict = checks=$$(grep -c 'yosys-smt2-assert' $(1)/model/design_smt2.smt2 2>/dev/null); \
  echo "$(2) PROOF $${checks:-0} assertions"; grep -h 'DONE' $(1).log; [ "$${checks:-0}" -gt 0 ]

.PHONY: assertion-proof
assertion-proof:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	$(call proof_config,hold_proof,,hold)
	$(call proof_config,stream_proof,'cutpoint $(foreach unit,$(PROOF_CUT),a:src=*/$(unit).sv:*)',stream)
	cd $(PROOF_DIR) && { sby -f hold.sby > hold.log 2>&1 & sby -f stream.sby > stream.log 2>&1; stream=$$?; \
	  wait $$!; hold=$$?; \
	  $(call proof_verdict,hold,HOLD) || hold=1; \
	  $(call proof_verdict,stream,STREAM) || stream=1; \
	  [ $$hold -eq 0 ] && [ $$stream -eq 0 ]; }

# PROJECT CHECKS
include checks/checks.mk
include tests/bench.mk
