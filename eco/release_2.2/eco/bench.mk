# ECO BENCH
# Every run of the patched design description, built as the release bench is. The file lists are read
# when the recipe runs, after the description has been written.
ECO_BENCH_DIR := $(ECO_DIR)/bench
eco_field = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))')

.PHONY: eco-bench eco-bench-fault eco-bench-rate

$(ECO_BENCH_DIR)/obj/Vbench: $(ECO_DESIGN)
	$(call bench_build,$(ECO_BENCH_DIR),$(call eco_field,d["bench"]["top"]),\
	  $(addprefix -I,$(call eco_field," ".join(d["bench"]["inc"]))),\
	  $(call eco_field," ".join(d["files"])) $(TB_MODELS) $(call eco_field," ".join(d["bench"]["files"])))

eco-bench: $(ECO_BENCH_DIR)/obj/Vbench
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_DIR)/runs.txt
	sh tests/run_bench.sh $(ECO_BENCH_DIR)/logs $(TB_PERIOD) $(ECO_BENCH_DIR)/runs.txt $(ECO_BENCH_DIR)/obj/Vbench

# PATCHED BENCH ON RELEASE 2.1
# The bench patch alone, applied to copies of the release's sources, so that the new tests run on the
# RTL whose fault they were written for.
ECO_BASE_SRC := $(ECO_DIR)/base_src
ECO_BASE_BENCH_DIR := $(ECO_DIR)/base_bench
ECO_BASE_FILES = $(RTL_FILES) $(TB_MODELS) $(addprefix $(ECO_BASE_SRC)/,$(TB_FILES))

$(ECO_BASE_SRC)/sources.stamp: FORCE
	@$(call stamp,$@,$(wildcard eco/tb.patch) eco/bench.mk $(sort $(wildcard tb/*)) $(wildcard model/*.sv))

$(ECO_BASE_SRC)/tb/host.sv: $(ECO_BASE_SRC)/sources.stamp
	rm -rf $(ECO_BASE_SRC)/tb $(ECO_BASE_SRC)/model
	cp -r tb model $(ECO_BASE_SRC)/
	patch -d $(ECO_BASE_SRC) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch \
	  || { echo "eco/tb.patch does not apply to the release bench"; exit 1; }

$(ECO_BASE_BENCH_DIR)/obj/Vbench: $(ECO_BASE_SRC)/tb/host.sv $(RTL_FILES)
	$(call bench_build,$(ECO_BASE_BENCH_DIR),$(TB_TOP),-I$(ECO_BASE_SRC)/tb,$(ECO_BASE_FILES))

# The errors run ends with the draws beside four layers. On release 2.1 it must fail, and every RLE of
# runs of 200 pixels or more must be among the draws that failed, so that the fault stays shown. The
# shorter runs, COPY and BLEND are listed without a verdict.
ECO_FAULT_RUN := +test=errors

eco-bench-fault: $(ECO_BASE_BENCH_DIR)/obj/Vbench
	echo '$(ECO_FAULT_RUN)' > $(ECO_BASE_BENCH_DIR)/fault_runs.txt
	! sh tests/run_bench.sh $(ECO_BASE_BENCH_DIR)/fault_logs $(TB_PERIOD) $(ECO_BASE_BENCH_DIR)/fault_runs.txt \
	  $(ECO_BASE_BENCH_DIR)/obj/Vbench
	python3 eco/beside_layers.py --fail-from 200 $(ECO_BASE_BENCH_DIR)/fault_logs/test=errors.log

# RLE DRAWING RATE
# The rle_rate run on release 2.1 and on the patched RTL, with the loss of each run length. It is not
# one of the sign-off runs.
ECO_RATE_RUN := +test=rle_rate

eco-bench-rate: $(ECO_BASE_BENCH_DIR)/obj/Vbench $(ECO_BENCH_DIR)/obj/Vbench
	echo '$(ECO_RATE_RUN)' > $(ECO_BENCH_DIR)/rate_runs.txt
	sh tests/run_bench.sh $(ECO_BASE_BENCH_DIR)/rate_logs $(TB_PERIOD) $(ECO_BENCH_DIR)/rate_runs.txt \
	  $(ECO_BASE_BENCH_DIR)/obj/Vbench
	sh tests/run_bench.sh $(ECO_BENCH_DIR)/rate_logs $(TB_PERIOD) $(ECO_BENCH_DIR)/rate_runs.txt \
	  $(ECO_BENCH_DIR)/obj/Vbench
	python3 eco/rle_rate.py $(ECO_BASE_BENCH_DIR)/rate_logs/test=rle_rate.log $(ECO_BENCH_DIR)/rate_logs/test=rle_rate.log
