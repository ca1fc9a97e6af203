# RELEASE 1.2 ECO
# The released RTL, bench and flow stay as they are. The ECO's RTL and bench changes are patches that are
# applied to copies under ECO_SRC, with a design description that points at the copies.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/assertions.patch) $(wildcard eco/tb.patch)
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-sources eco-synth

$(ECO_SRC)/sources.stamp: FORCE
	@$(call stamp,$@,$(ECO_PATCHES) eco/eco.mk design.json $(RTL_FILES) $(sort $(wildcard tb/*)) $(wildcard model/*.sv))

$(ECO_DESIGN): $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$file || { echo "ECO patch $$file does not apply"; exit 1; }; \
	done
	python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; \
	  move = lambda path: prefix + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design = json.load(open("design.json")); \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["model"] = move(design["model"]); \
	  bench = design["bench"]; \
	  bench["files"] = [move(path) for path in bench["files"]]; \
	  bench["inc"] = [move(path) for path in bench["inc"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@.new
	mv $@.new $@

eco-sources: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release. This netlist is what the gate-level patch is derived
# from and what the ECO's sign-off compares the patched layout with.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_DESIGN) FORCE
	@$(call stamp,$@,$(SYNTH_SCRIPT) tools/tools.mk constraints/abelia_gdc.func.sdc $(ECO_RTL_FILES))

$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.stamp
	$(call synthesize,$(ECO_SYNTH_DIR),constraints/abelia_gdc.func.sdc,$(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	python3 flow/unit_cells.py $@ > $(ECO_SYNTH_DIR)/synth_units.txt
	cat $(ECO_SYNTH_DIR)/synth_units.txt

eco-synth: $(ECO_SYNTH_DIR)/synth.v

# GATE-LEVEL PATCH ON THE RELEASED LAYOUT
# flow/eco1.tcl reads release 1.1's routed database from FLOW_DIR, checks it against eco/start.digest,
# applies the patch and writes the layout under the base flow's names. It is redone when its script, the
# start's stamp or the settings that it reads change.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

.PHONY: eco-start eco-layout eco-gds

eco-start: $(FLOW_DIR)/fill.odb
	python3 eco/start_digest.py $(FLOW_DIR)/fill.def --expect eco/start.digest

$(ECO_LAYOUT_DIR)/eco1.stamp: $(FLOW_DIR)/fill.stamp FORCE
	@$(call stamp,$@,flow/eco1.tcl eco/start_digest.py eco/start.digest $(FLOW_COMMON) $(FLOW_DIR)/fill.stamp,LIBRARIES PLACEMENT TIMING_REPAIR ROUTING ECO)

$(ECO_LAYOUT_DIR)/fill.odb: $(ECO_LAYOUT_DIR)/eco1.stamp $(FLOW_DIR)/fill.odb
	ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(call place_and_route,flow/eco1.tcl,$(ECO_LAYOUT_DIR)/eco1.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco1.log; exit 1; }
	@grep -h '^ECO' $(ECO_LAYOUT_DIR)/eco1.log

$(ECO_LAYOUT_DIR)/abelia_gdc.gds: $(ECO_LAYOUT_DIR)/fill.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT_DIR)/fill.def $@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

eco-layout: $(ECO_LAYOUT_DIR)/fill.odb
eco-gds: $(ECO_LAYOUT_DIR)/abelia_gdc.gds

# PROJECT CHECKS OF THE ECO LAYOUT
# The checks of checks/checks.mk, pointed at the ECO's layout and the patched bench.
ECO_SIGNOFF_CONFIG := signoff/abelia_gdc_eco1.toml
ECO_LAYOUT := $(ECO_LAYOUT_DIR)
ECO_HOLD_LOGS := $(ECO_LAYOUT_DIR)/eco1.log
ECO_CHECKS = CHECK_DIR=build/checks/eco1 DESIGN_JSON=$(ECO_DESIGN) FINAL_DEF=$(ECO_LAYOUT)/fill.def \
  FINAL_GDS=$(ECO_LAYOUT)/abelia_gdc.gds FINAL_NETLIST=$(ECO_LAYOUT)/fill.v \
  FINAL_SPEF_SLOW=$(ECO_LAYOUT)/fill_slow.spef FINAL_SPEF_FAST=$(ECO_LAYOUT)/fill_fast.spef \
  FINAL_SPEF_TYPICAL=$(ECO_LAYOUT)/fill_typical.spef HOLD_LOGS="$(HOLD_LOGS) $(ECO_HOLD_LOGS)"

.PHONY: eco-checks
eco-checks: eco-gds
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

# HOLD CHECKS PROOF
# The assertions of the patched pixel processor, proved by k-induction from reset with Yosys and SBY. A run
# that finds no assertion fails, since the proof would then hold for nothing. The solver is z3, because
# the installed Yices can pass a false property on the wide address sums of these units.
ECO_PROOF_DIR := $(ECO_DIR)/hold_proof

.PHONY: eco-hold-proof

eco-hold-proof: $(ECO_DESIGN)
	rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)
	printf '%s\n' '[options]' 'mode prove' 'depth 4' '[engines]' 'smtbmc z3' '[script]' \
	  'read_slang $(abspath $(ECO_RTL_FILES) eco/hold_proof.sv) --top hold_proof' \
	  'hierarchy -top hold_proof' 'flatten' 'prep -top hold_proof' 'async2sync' > $(ECO_PROOF_DIR)/hold.sby
	cd $(ECO_PROOF_DIR) && sby -f hold.sby > hold.log 2>&1; status=$$?; \
	  checks=$$(grep -c 'yosys-smt2-assert' hold/model/design_smt2.smt2 2>/dev/null); \
	  echo "HOLD PROOF $${checks:-0} assertions"; grep -h 'DONE' hold.log; \
	  [ "$${checks:-0}" -gt 0 ] && exit $$status; exit 1

# BENCH OF THE PATCHED SOURCES
# Every run of the patched design description, built as the release bench is. The file lists are read
# when the recipe runs, after the description has been written.
ECO_BENCH_DIR := $(ECO_DIR)/bench
eco_field = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))')

.PHONY: eco-bench

$(ECO_BENCH_DIR)/obj/Vbench: $(ECO_DESIGN)
	$(call bench_build,$(ECO_BENCH_DIR),$(call eco_field,d["bench"]["top"]),\
	  $(addprefix -I,$(call eco_field," ".join(d["bench"]["inc"]))),\
	  $(call eco_field," ".join(d["files"])) $(TB_MODELS) $(call eco_field," ".join(d["bench"]["files"])))

eco-bench: $(ECO_BENCH_DIR)/obj/Vbench
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_DIR)/runs.txt
	sh tests/run_bench.sh $(ECO_BENCH_DIR)/logs $(TB_PERIOD) $(ECO_BENCH_DIR)/runs.txt $(ECO_BENCH_DIR)/obj/Vbench

# LAYOUT PICTURE OF RELEASE 1.2
# doc/layout.png is generated from the ECO's GDS by flow/picture.py, as for release 1.1.
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/abelia_gdc.gds flow/picture.py
	GDS=$(ECO_LAYOUT_DIR)/abelia_gdc.gds PICTURE=doc/layout.png \
	  LAYER_PROPERTIES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp klayout -zz -r flow/picture.py

# HAND-OFF VIEWS OF RELEASE 1.2
# The release's own hand-off steps and read-back checks, run on the ECO's routed database into folders of
# their own. The ECO keeps every pin where it was, so the abstract must then equal release 1.1's as
# written by make handoff.
ECO_LAYOUT_ODB = $(ECO_LAYOUT)/fill.odb
ECO_LAYOUT_DEF = $(ECO_LAYOUT)/fill.def
ECO_LAYOUT_NETLIST = $(ECO_LAYOUT)/fill.v
ECO_LAYOUT_SPEF_STEM = $(ECO_LAYOUT)/fill
ECO_LAYOUT_GDS = $(ECO_LAYOUT)/abelia_gdc.gds
ECO_LAYOUT_LOG = $(ECO_LAYOUT)/eco1.log
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_WORK := $(ECO_DIR)/handoff_work
RELEASED_LEF := build/handoff/abelia_gdc.lef

.PHONY: handoff-eco check-handoff-eco-lef

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_ODB=$(ECO_LAYOUT_ODB) \
	  HANDOFF_DEF=$(ECO_LAYOUT_DEF) HANDOFF_NETLIST=$(ECO_LAYOUT_NETLIST) HANDOFF_SPEF_STEM=$(ECO_LAYOUT_SPEF_STEM) \
	  HANDOFF_GDS=$(ECO_LAYOUT_GDS) HANDOFF_LOG=$(ECO_LAYOUT_LOG) \
	  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_WORK)
	$(MAKE) --no-print-directory check-handoff-eco-lef

check-handoff-eco-lef:
	@$(call run_check,HANDOFF,$(ECO_HANDOFF_WORK)/checks/lef.log,python3 checks/handoff/compare_lef.py \
	  $(RELEASED_LEF) $(ECO_HANDOFF_DIR)/abelia_gdc.lef)
