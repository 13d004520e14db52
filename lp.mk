# Release 1.2 power recovery

# Release 1.2 is a new full layout of the release 1.1 function. Its sources are the release's,
# with the ECO's patches and then its own applied; its layout runs the release flow with the
# settings of flow/lp/settings.mk in a folder of its own.
LP_DIR = build/lp
LP_SRC_DIR = $(LP_DIR)/src
LP_FLOW_DIR = $(LP_DIR)/flow
LP_RESULTS_DIR = $(LP_FLOW_DIR)/results
LP_REPORTS_DIR = $(LP_FLOW_DIR)/reports
LP_FINAL = $(LP_RESULTS_DIR)/6_final
LP_CONFIG = signoff/kenora_ec_lp.toml
LP_DESIGN = $(LP_SRC_DIR)/design.json
LP_CHECKS_DIR = build/signoff_lp_checks

ifneq ($(filter %/$(LP_DIR)/src,$(abspath $(FLOW_DIR))),)
$(error FLOW_DIR=$(FLOW_DIR) is the 1.2 source folder)
endif

.PHONY: lp-src lp-function layout-lp

# Patched sources
# The copy is made again whenever a patch, a released source or the rebase script changes in
# content. Each patch must apply exactly.
LP_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard lp/*.patch))
LP_INPUTS = $(LP_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) scripts/rebase_design.py

lp-src: $(LP_SRC_DIR)/inputs.md5

$(LP_SRC_DIR)/inputs.md5: FORCE
	@if [ -z "$(wildcard lp/*.patch)" ]; then echo "lp-src: no patch in lp/"; exit 1; fi
	@sums=$$(md5sum $(LP_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "lp-src: $(LP_SRC_DIR) is up to date"; exit 0; fi; \
	rm -rf $(LP_SRC_DIR); mkdir -p $(LP_SRC_DIR); \
	cp -r rtl model tb design.json $(LP_SRC_DIR)/; \
	for patch in $(abspath $(LP_PATCHES)); do \
	    echo "lp-src: applying $$patch"; \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(LP_SRC_DIR) -i $$patch < /dev/null \
	        > $(LP_SRC_DIR)/patch.log 2>&1 || status=$$?; \
	    sed 's/^/  /' $(LP_SRC_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(LP_SRC_DIR)/patch.log; then \
	        echo "lp-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(LP_SRC_DIR); exit 1; \
	    fi; \
	done; \
	rm -f $(LP_SRC_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(LP_SRC_DIR) || { rm -rf $(LP_SRC_DIR); exit 1; }; \
	echo "$$sums" > $@

# Sources of the 1.2 design, read once the copy exists
LP_RTL_FILES = $(if $(wildcard $(LP_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))'))

# The release flow's targets with the 1.2 settings, sources and folder
LP_MAKE = $(MAKE) --no-print-directory RELEASE_LP=1 FLOW_DIR=$(LP_FLOW_DIR) RTL_FILES="$(LP_RTL_FILES)"

# Lock, design list, bench, coverage and mutants on the 1.2 RTL
lp-function: lp-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_lp_function

# Layout to the GDS, with its reports and pictures
layout-lp: lp-src
	@$(LP_MAKE) layout

lp-%: lp-src
	@$(LP_MAKE) $*

# Port traces of the 1.1 and 1.2 RTL on every bench run
include trace.mk

# SRAM clock gating check and its bad case
include gating.mk

# Slack of the clock gates' enables and of the SRAM read data, at the slow and the fast corner
GATE_PATHS_LAYOUT ?= $(LP_FINAL).odb
GATE_PATHS_DIR ?= $(LP_REPORTS_DIR)

gate-paths-lp:
	@for corner in ss ff; do \
	    PATHS_LAYOUT=$(GATE_PATHS_LAYOUT) PATHS_CORNER=$$corner PATHS_REPORT=$(GATE_PATHS_DIR)/6_gate_paths_$$corner.txt \
	        $(PNR) -log $(GATE_PATHS_DIR)/gate_paths_$$corner.log scripts/gate_paths.tcl | grep '^gate-paths:' || exit 1; \
	    cat $(GATE_PATHS_DIR)/6_gate_paths_$$corner.txt; \
	done

# Checks, hand-off views and sign-off of the 1.2 layout
include lp_checks.mk

# Picture of the 1.2 layout for its record
lp-doc-image: lp-src
	@$(LP_MAKE) $(LP_REPORTS_DIR)/6_final.png
	STAGE_INPUT=$(LP_FINAL).def IMAGE_FILE=runs/power_1v2.png IMAGE_SIZE=640 $(IMAGE) flow/image.py
