# RELEASE 2.2 ECO
# Release 2.1 stays as it is and is still built by the flow above. The ECO's RTL and bench changes are
# patches applied to copies under ECO_SRC, with a design description that points at the copies.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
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
# The same script and constraints as the release. The ECO's sign-off compares the patched layout with this
# netlist, and the gate-level patch of eco/connections.tsv was derived against it.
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

include eco/bench.mk
include eco/layout.mk
include eco/checks.mk
include eco/release.mk
