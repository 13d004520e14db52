# Release 1.1 sources

# The RTL, model and bench patches of release 1.1, which every later release applies first. The ECO
# layout of release 1.1 and its checks (eco_layout.mk, eco_checks.mk and flow/eco) are not part of
# the build since release 1.6; they run at commit bd8f189.

ECO_DIR = build/eco
ECO_SRC_DIR = $(ECO_DIR)/src
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_RESULTS_DIR = $(ECO_FLOW_DIR)/results
ECO_FINAL = $(ECO_RESULTS_DIR)/6_final
ECO_CONFIG = signoff/kenora_ec_eco.toml
ECO_DESIGN = $(ECO_SRC_DIR)/design.json
ECO_CHECKS_DIR = build/signoff_eco_checks
ECO_EQUIV_DIR = build/equiv_eco
# Stamp of the patched RTL, which the ECO layout's synthesis rule names as its prerequisite, so it
# is set before that rule is read
ECO_RTL_STAMP = $(ECO_SRC_DIR)/rtl.md5

# The release flow's stage rules follow FLOW_DIR, so a run with FLOW_DIR set to the ECO's folder
# would rebuild that folder from synthesis. Stop such a run. The ECO targets below name the ECO's
# files instead and leave FLOW_DIR on the release flow.
ifneq ($(filter %/$(ECO_FLOW_DIR),$(abspath $(FLOW_DIR)) $(realpath $(FLOW_DIR))),)
$(error FLOW_DIR=$(FLOW_DIR) is the ECO's folder, which the release flow must not build; use the *-eco targets)
endif

.PHONY: eco-src eco-function

# Patched sources
# The copy is made again whenever a patch, a released source or the rebase script changes in
# content. A patch must apply exactly: a rejected hunk, a hunk that needs fuzz or a patch already
# applied stops the copy. rtl.md5 keeps its date while the patched RTL stays the same, so that a
# change of the testbench or the model alone does not start the ECO's synthesis again.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(ECO_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) scripts/rebase_design.py

eco-src: $(ECO_SRC_DIR)/inputs.md5

$(ECO_SRC_DIR)/inputs.md5: FORCE
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco-src: no patch in eco/"; exit 1; fi
	@sums=$$(md5sum $(ECO_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then \
	    if [ ! -f $(ECO_RTL_STAMP) ]; then \
	        (cd $(ECO_SRC_DIR) && md5sum rtl/*) > $(ECO_RTL_STAMP); touch -r $@ $(ECO_RTL_STAMP); \
	    fi; \
	    echo "eco-src: $(ECO_SRC_DIR) is up to date"; exit 0; \
	fi; \
	old_rtl=$$(cat $(ECO_RTL_STAMP) 2>/dev/null); old_date=$$(stat -c %Y $(ECO_RTL_STAMP) 2>/dev/null); \
	rm -rf $(ECO_SRC_DIR); mkdir -p $(ECO_SRC_DIR); \
	cp -r rtl model tb design.json $(ECO_SRC_DIR)/; \
	for patch in $(abspath $(ECO_PATCHES)); do \
	    echo "eco-src: applying $$patch"; \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(ECO_SRC_DIR) -i $$patch < /dev/null \
	        > $(ECO_SRC_DIR)/patch.log 2>&1 || status=$$?; \
	    sed 's/^/  /' $(ECO_SRC_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(ECO_SRC_DIR)/patch.log; then \
	        echo "eco-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(ECO_SRC_DIR); exit 1; \
	    fi; \
	done; \
	rm -f $(ECO_SRC_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(ECO_SRC_DIR) || { rm -rf $(ECO_SRC_DIR); exit 1; }; \
	(cd $(ECO_SRC_DIR) && md5sum rtl/*) > $(ECO_RTL_STAMP); \
	if [ -n "$$old_date" ] && [ "$$old_rtl" = "$$(cat $(ECO_RTL_STAMP))" ]; then \
	    touch -d @$$old_date $(ECO_RTL_STAMP); echo "eco-src: the patched RTL is unchanged"; \
	fi; \
	echo "$$sums" > $@

# Sources of the patched design, read once the copy exists
ECO_RTL_FILES = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))

# Lock, design list, bench, coverage and mutants on the patched RTL
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function

