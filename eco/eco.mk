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

# HAND-OFF VIEWS OF RELEASE 1.2
# The release's own hand-off steps and read-back checks, run on the ECO's routed database into folders of
# their own. The ECO keeps every pin where it was, so the abstract must then equal release 1.1's as
# written by make handoff.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_LAYOUT_ODB = $(ECO_LAYOUT)/fill.odb
ECO_LAYOUT_DEF = $(ECO_LAYOUT)/fill.def
ECO_LAYOUT_NETLIST = $(ECO_LAYOUT)/fill.v
ECO_LAYOUT_SPEF_STEM = $(ECO_LAYOUT)/fill
ECO_LAYOUT_GDS = $(ECO_LAYOUT)/abelia_gdc.gds
ECO_LAYOUT_LOG = $(ECO_LAYOUT)/fill.log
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
