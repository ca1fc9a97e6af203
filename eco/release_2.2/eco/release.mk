# RELEASE 2.2 SIGN-OFF AND HAND-OFF
# The ECO level abelia_gdc-eco2 is signed off beside the base level, and its views are written by the
# base hand-off recipe from the ECO's layout into folders of their own.
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_LAYOUT_LOG ?= $(ECO_LAYOUT_DIR)/eco2_timing.log
ECO_CONNECTIONS ?= eco/connections.tsv
ECO_SIGNOFF_CONFIG := signoff/abelia_gdc_eco2.toml
ECO_SIGNOFF_DIR := build/signoff/abelia_gdc-eco2

# SIGN-OFF OF THE ECO LEVEL
# make signoff runs this after the base level. The command and the ECO's checks both run even when the
# first fails, so that each miss is seen.
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-gds eco-synth
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-paths || status=1; \
	exit $$status

# LANDING CHECKS OF THE ECO LEVEL
CI_ECO_DIR := build/signoff/ci-eco2

.PHONY: ci-function-eco
ci-function-eco:
	@$(call timed,function-eco2,$(MAKE) --no-print-directory eco-sources \
	  && signoff run $(ECO_SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench --out $(CI_ECO_DIR))

# HAND-OFF VIEWS OF RELEASE 2.2
# The spare inventory marks the spares of the connection table, and the list of changed masks goes out with
# the views. The ECO keeps every pin where it was, so the abstract must also equal the base level's as
# written by make handoff.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_WORK := $(ECO_DIR)/handoff_work
ECO_HANDOFF = HANDOFF_LAYOUT=$(ECO_LAYOUT_DIR) HANDOFF_LOG=$(ECO_LAYOUT_LOG) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_WORK=$(ECO_HANDOFF_WORK) LEF_ORDER=--any-order
BASE_HANDOFF_LEF := build/handoff/abelia_gdc.lef

.PHONY: handoff-eco2 check-handoff-eco2-lef handoff-arcs-eco2

handoff-eco2:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF) SPARES_TABLE=$(ECO_CONNECTIONS)
	$(MAKE) --no-print-directory eco-masks
	@$(call require,HANDOFF,$(ECO_MASKS_LIST))
	cp $(ECO_MASKS_LIST) $(ECO_HANDOFF_DIR)/abelia_gdc_masks.txt
	$(MAKE) --no-print-directory check-handoff-eco2-lef

check-handoff-eco2-lef:
	@$(call require,HANDOFF,$(BASE_HANDOFF_LEF))
	@$(call run_check,HANDOFF,$(ECO_HANDOFF_WORK)/checks/lef.log,python3 checks/handoff/compare_lef.py --any-order \
	  $(BASE_HANDOFF_LEF) $(ECO_HANDOFF_DIR)/abelia_gdc.lef)

# The six timing models of release 2.2 against release 2.1's (checks/handoff/release_2.1_arcs.txt).
handoff-arcs-eco2:
	$(MAKE) --no-print-directory handoff-arcs HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
	  ARCS_OLD_NAME=2.1 ARCS_NEW_NAME=2.2
