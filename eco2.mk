# Release 1.5 metal-only change

# Release 1.5 changes the 1.4 layout in metal alone. Its sources are the release's with the
# patches of releases 1.1 and 1.2 and then its own applied, in a copy of their own.
ECO2_DIR = build/eco2
ECO2_SRC_DIR = $(ECO2_DIR)/src
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_RESULTS_DIR = $(ECO2_FLOW_DIR)/results
ECO2_REPORTS_DIR = $(ECO2_FLOW_DIR)/reports
ECO2_FINAL = $(ECO2_RESULTS_DIR)/6_final
ECO2_CONFIG = signoff/kenora_ec_eco2.toml
ECO2_DESIGN = $(ECO2_SRC_DIR)/design.json

ifneq ($(filter %/$(ECO2_FLOW_DIR),$(abspath $(FLOW_DIR)) $(realpath $(FLOW_DIR))),)
$(error FLOW_DIR=$(FLOW_DIR) is the 1.5 folder, which the release flow must not build; use the eco2 targets)
endif

.PHONY: eco2-src

# Patched sources
# The copy is made again whenever a patch, a released source or the rebase script changes in
# content. Each patch must apply exactly.
ECO2_PATCHES = $(LP_PATCHES) $(sort $(wildcard eco2/*.patch))
ECO2_INPUTS = $(ECO2_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) scripts/rebase_design.py

eco2-src: $(ECO2_SRC_DIR)/inputs.md5

$(ECO2_SRC_DIR)/inputs.md5: FORCE
	@if [ -z "$(wildcard eco2/*.patch)" ]; then echo "eco2-src: no patch in eco2/"; exit 1; fi
	@sums=$$(md5sum $(ECO2_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "eco2-src: $(ECO2_SRC_DIR) is up to date"; exit 0; fi; \
	rm -rf $(ECO2_SRC_DIR); mkdir -p $(ECO2_SRC_DIR); \
	cp -r rtl model tb design.json $(ECO2_SRC_DIR)/; \
	for patch in $(abspath $(ECO2_PATCHES)); do \
	    echo "eco2-src: applying $$patch"; \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(ECO2_SRC_DIR) -i $$patch < /dev/null \
	        > $(ECO2_SRC_DIR)/patch.log 2>&1 || status=$$?; \
	    sed 's/^/  /' $(ECO2_SRC_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(ECO2_SRC_DIR)/patch.log; then \
	        echo "eco2-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(ECO2_SRC_DIR); exit 1; \
	    fi; \
	done; \
	rm -f $(ECO2_SRC_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(ECO2_SRC_DIR) || { rm -rf $(ECO2_SRC_DIR); exit 1; }; \
	echo "$$sums" > $@

# Sources of the 1.5 design, read once the copy exists
ECO2_RTL_FILES = $(if $(wildcard $(ECO2_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))'))

# Synthesis of the 1.5 RTL with the 1.4 settings, which sign-off's equivalence compares with the
# edited netlist. It stands in a folder of its own, since the layout of 1.5 is no flow run.
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SYNTH = $(ECO2_SYNTH_DIR)/results/1_synth.v
ECO2_SYNTH_MAKE = $(MAKE) --no-print-directory RELEASE_SPARE=1 FLOW_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

.PHONY: eco2-synth
eco2-synth: eco2-src
	@$(ECO2_SYNTH_MAKE) synth

# Function checks of the 1.5 RTL and netlist
include eco2_function.mk

# Layout of release 1.5 on the 1.4 layout, and its mask check against 1.4
include eco2_layout.mk
include mask_check.mk

.PHONY: equiv-eco2 equiv-eco2-bad equiv-eco2-released

# Equivalence
# The edited netlist against the 1.5 RTL, by the release's proof in a folder of its own
ECO2_EQUIV_DIR = build/equiv_eco2
ECO2_MAKE_FLAGS = --no-print-directory -o $(ECO2_FINAL).odb -o $(SPARE_FINAL).odb
ECO2_EQUIV = EQUIV_DIR=$(ECO2_EQUIV_DIR) EQUIV_STAGE=6_final EQUIV_LAYOUT=$(ECO2_FINAL).odb \
    EQUIV_FLOW_SYNTH=$(ECO2_SYNTH) EQUIV_RTL_FILES="$(ECO2_RTL_FILES)"

equiv-eco2: eco2-src
	@$(MAKE) $(ECO2_MAKE_FLAGS) equiv $(ECO2_EQUIV)

# Show the proof failing on the released 1.4 netlist, which lacks the change, and on the edited
# netlist with a gate of the register port swapped
equiv-eco2-bad: eco2-src
	@status=0; \
	$(MAKE) $(ECO2_MAKE_FLAGS) equiv-eco2-released || status=1; \
	$(MAKE) $(ECO2_MAKE_FLAGS) equiv-bad $(ECO2_EQUIV) || status=1; \
	exit $$status

equiv-eco2-released: eco2-src
	@mkdir -p $(ECO2_EQUIV_DIR); set -o pipefail; status=0; \
	$(MAKE) $(ECO2_MAKE_FLAGS) equiv EQUIV_DIR=$(ECO2_EQUIV_DIR)/released EQUIV_STAGE=6_final \
	    EQUIV_LAYOUT=$(SPARE_FINAL).odb EQUIV_RTL_FILES="$(ECO2_RTL_FILES)" \
	    | tee $(ECO2_EQUIV_DIR)/released.log || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^prove: NOT EQUIVALENT' $(ECO2_EQUIV_DIR)/released.log; then \
	    echo "PASS: the proof found the released 1.4 netlist different from the 1.5 RTL"; \
	else \
	    echo "FAIL: the proof did not reject the 1.4 netlist against the 1.5 RTL (exit $$status)"; exit 1; \
	fi

.PHONY: eco2-paths

# Slack of the new paths
# Every net that the edit connects, timed at each corner in both modes with the parasitics of a
# sign-off run of the 1.5 layout (make signoff-eco2, or signoff run with --only parasitics)
ECO2_SIGNOFF_DIR = build/signoff_eco2
ECO2_PATHS_SIGNOFF ?= $(ECO2_SIGNOFF_DIR)
ECO2_PATHS_DIR = $(ECO2_DIR)/checks/paths
ECO2_PATHS_CORNERS = ss:$(SLOW_LIB_FILE) tt:$(TYPICAL_LIB_FILE) ff:$(FAST_LIB_FILE)

eco2-paths:
	@mkdir -p $(ECO2_PATHS_DIR)/logs; rm -f $(ECO2_PATHS_DIR)/paths.tsv
	@awk -F'\t' '!/^#/ && NF == 6 && $$6 != "-" && $$6 !~ /_lo$$/ {print $$6}' $(ECO2_EDIT) | sort -u \
	    > $(ECO2_PATHS_DIR)/nets.txt
	@for entry in $(ECO2_PATHS_CORNERS); do \
	    corner=$${entry%%:*}; library=$${entry#*:}; \
	    spef=$$(ls $(ECO2_PATHS_SIGNOFF)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
	    if [ -z "$$spef" ]; then echo "eco2-paths: no $$corner parasitics in $(ECO2_PATHS_SIGNOFF)"; exit 1; fi; \
	    for mode in func shift; do \
	        PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_LIBERTY=$$library PATHS_SPEF=$$spef \
	        PATHS_LAYOUT=$(ECO2_FINAL).odb PATHS_NETS=$(ECO2_PATHS_DIR)/nets.txt \
	        PATHS_REPORT=$(ECO2_PATHS_DIR)/paths.tsv MACRO_LIB_FILES=$(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lib \
	            $(PNR) -log $(ECO2_PATHS_DIR)/logs/paths_$${corner}_$$mode.log scripts/eco2_paths.tcl \
	            | grep '^eco2-paths:' || exit 1; \
	    done; \
	done
	@if awk -F'\t' '$$4 ~ /^-[0-9]/ || $$6 ~ /^-[0-9]/ {found = 1} END {exit !found}' $(ECO2_PATHS_DIR)/paths.tsv; then \
	    echo "ECO2 PATHS FAIL: a path through the edit has negative slack, see $(ECO2_PATHS_DIR)/paths.tsv"; exit 1; \
	fi
	@echo "ECO2 PATHS PASS: $$(wc -l < $(ECO2_PATHS_DIR)/nets.txt) nets of the edit, no negative slack at any corner in either mode"

# Checks, hand-off views and sign-off of the 1.5 layout
include eco2_checks.mk
