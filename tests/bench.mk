# TESTBENCH
# Every run that design.json lists, built as the sign-off builds the bench, and the same runs in the
# four-state simulator. The kit's SRAM and cell models are read from the PDK, the SRAM in its functional
# view.
TB_DIR := build/bench
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
TB_TOP := $(call tb_field,d["bench"]["top"])
TB_FILES := $(call tb_field," ".join(d["bench"]["files"]))
TB_INC := $(addprefix -I,$(call tb_field," ".join(d["bench"]["inc"])))
TB_PERIOD := $(call tb_field,d["clocks"][0]["period_ns"])

include tools/bench.mk

# Verilator build of a bench. Arguments: the build folder, the bench top, include flags, and the files.
bench_build = mkdir -p $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -DFUNCTIONAL -j $(THREADS) --top-module $(2) $(3) --Mdir $(1)/obj -o Vbench $(4) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

.PHONY: bench bench-ratio bench-four-state

$(TB_DIR)/runs.txt: design.json
	mkdir -p $(TB_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(TB_DIR)/files.f: design.json
	mkdir -p $(TB_DIR)
	printf '%s\n' $(RTL_FILES) $(TB_MODELS) $(TB_FILES) > $@

$(TB_DIR)/obj/Vbench: $(RTL_FILES) $(TB_FILES) $(wildcard tb/*.svh) design.json
	$(call bench_build,$(TB_DIR),$(TB_TOP),$(TB_INC),$(RTL_FILES) $(TB_MODELS) $(TB_FILES))

bench: $(TB_DIR)/obj/Vbench $(TB_DIR)/runs.txt
	sh tests/run_bench.sh $(TB_DIR)/logs $(TB_PERIOD) $(TB_DIR)/runs.txt $(TB_DIR)/obj/Vbench

# The same runs with the core clock at exactly 7.5 ns, three to sixteen against the ring clock.
RATIO_PERIOD ?= 7.5

bench-ratio: $(TB_DIR)/obj/Vbench $(TB_DIR)/runs.txt
	sh tests/run_bench.sh $(TB_DIR)/ratio_logs $(RATIO_PERIOD) $(TB_DIR)/runs.txt $(TB_DIR)/obj/Vbench

bench-four-state: $(TB_DIR)/runs.txt $(TB_DIR)/files.f
	sh tests/run_bench.sh $(TB_DIR)/four_state $(TB_PERIOD) $(TB_DIR)/runs.txt \
	  $(call bench_four_state,$(TB_TOP),$(TB_DIR)/files.f,$(TB_DIR)/cache) $(TB_INC)
	sh tests/run_bench.sh $(TB_DIR)/random_start $(TB_PERIOD) tests/cases/random_start_runs.txt \
	  $(call bench_random_start,$(TB_TOP),$(TB_DIR)/files.f,$(TB_DIR)/cache,7) $(TB_INC)

# LANE COUNTS
# The bench built once for each lane count in LANES_LIST, each from a copy of the package with its LANES
# line set to that count, and run on the lane run list. The copy is generated into the build folder.
LANES_LIST ?= 1 2 3 4
LANES_RUNS := tests/cases/lane_runs.txt

.PHONY: bench-lanes
.PRECIOUS: build/bench_lanes%/abelia_pkg.sv build/bench_lanes%/obj/Vbench

build/bench_lanes%/abelia_pkg.sv: rtl/abelia_pkg.sv
	mkdir -p $(@D)
	python3 -c 'import re, sys; text, count = re.subn(r"^(\s*localparam int LANES = )\d+;", r"\g<1>$*;", \
	  open(sys.argv[1]).read(), flags=re.M); count == 1 or sys.exit(f"LANES line set {count} times in {sys.argv[1]}"); \
	  open(sys.argv[2], "w").write(text)' $< $@

build/bench_lanes%/obj/Vbench: build/bench_lanes%/abelia_pkg.sv $(RTL_FILES) $(TB_FILES) $(wildcard tb/*.svh) design.json
	$(call bench_build,build/bench_lanes$*,$(TB_TOP),$(TB_INC),$(patsubst rtl/abelia_pkg.sv,$<,$(RTL_FILES)) \
	  $(TB_MODELS) $(TB_FILES))

bench-lanes-%: build/bench_lanes%/obj/Vbench $(LANES_RUNS)
	rm -rf build/bench_lanes$*/logs
	sh tests/run_bench.sh build/bench_lanes$*/logs $(TB_PERIOD) $(LANES_RUNS) $<; status=$$?; \
	  grep -h '^FIGURE' build/bench_lanes$*/logs/*.log | sed 's/^/lanes $* /'; exit $$status

bench-lanes: $(addprefix bench-lanes-,$(LANES_LIST))
