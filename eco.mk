# Release 1.1 ECO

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

# ECO layout
# With ECO_HOLD=1, as make signoff sets it after eco-layout, the ECO layout's rules are left out, so
# that its files are read as they are and a failed ECO layout is not started again by every check.
ECO_HOLD ?= 0

ifneq ($(ECO_HOLD),1)
ifneq ($(wildcard eco_layout.mk),)
include eco_layout.mk
else
.PHONY: eco-layout
eco-layout:
	@echo "eco-layout: eco_layout.mk is missing, so there is no ECO layout to build"; exit 1
endif
endif

.PHONY: eco-src eco-function equiv-eco equiv-eco-bad equiv-eco-released check-clocks-eco check-abutments-eco \
        check-floorplan-eco reset-x-eco reset-x-eco-rtl scan-shift-eco handoff-eco handoff-views-eco \
        signoff-eco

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

# Sub-makes
# The ECO targets read the release layout and its SRAM views but never build them, so the release
# targets that they call get those files with -o.
ECO_RELEASE_FILES = $(VIEWS) $(RESULTS_DIR)/6_final.odb
ECO_MAKE_FLAGS = --no-print-directory $(addprefix -o ,$(ECO_RELEASE_FILES))

# Sources of the patched design, read once the copy exists
ECO_RTL_FILES = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))

# Lock, design list, bench, coverage and mutants on the patched RTL
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function

# Equivalence
# The ECO's final netlist against the patched RTL, by the release's proof in a folder of its own
ECO_EQUIV = EQUIV_DIR=$(ECO_EQUIV_DIR) EQUIV_STAGE=6_final EQUIV_LAYOUT=$(ECO_FINAL).odb \
    EQUIV_FLOW_SYNTH=$(ECO_RESULTS_DIR)/1_synth.v EQUIV_RTL_FILES="$(ECO_RTL_FILES)"

equiv-eco: eco-src $(ECO_FINAL).odb
	@$(MAKE) $(ECO_MAKE_FLAGS) equiv $(ECO_EQUIV)

# Show the proof failing on the released netlist, which lacks the change, and on the ECO netlist
# with a gate of the register port swapped
equiv-eco-bad: eco-src $(ECO_FINAL).odb
	@status=0; \
	$(MAKE) $(ECO_MAKE_FLAGS) equiv-eco-released || status=1; \
	$(MAKE) $(ECO_MAKE_FLAGS) equiv-bad $(ECO_EQUIV) || status=1; \
	exit $$status

equiv-eco-released: eco-src
	@mkdir -p $(ECO_EQUIV_DIR); set -o pipefail; status=0; \
	$(MAKE) $(ECO_MAKE_FLAGS) equiv EQUIV_DIR=$(ECO_EQUIV_DIR)/released EQUIV_STAGE=6_final \
	    EQUIV_LAYOUT=$(RESULTS_DIR)/6_final.odb EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
	    | tee $(ECO_EQUIV_DIR)/released.log || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^prove: NOT EQUIVALENT' $(ECO_EQUIV_DIR)/released.log; then \
	    echo "PASS: the proof found the released netlist different from the patched RTL"; \
	else \
	    echo "FAIL: the proof did not reject the released netlist against the patched RTL (exit $$status)"; exit 1; \
	fi

# Checks on the ECO layout
# The release's checks, given the ECO's files by name. Their reports go to a folder of their own.
check-clocks-eco: $(ECO_FINAL).odb
	@mkdir -p $(ECO_CHECKS_DIR)/logs
	@$(MAKE) $(ECO_MAKE_FLAGS) check-clocks CLOCK_LAYOUT=$(ECO_FINAL).odb \
	    CLOCK_REPORT=$(ECO_CHECKS_DIR)/6_clocks.txt LOG_DIR=$(ECO_CHECKS_DIR)/logs

check-abutments-eco: $(ECO_FINAL).def
	$(ABUTMENT_CHECK) --def $(ECO_FINAL).def

# The ECO keeps the release floorplan, so utilization is read there and the rest on the ECO layout.
check-floorplan-eco: $(ECO_FINAL).def
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS_DIR)/2_3_pdn.def --placed $(ECO_FINAL).def

reset-x-eco-rtl: eco-src
	$(PYTHON) scripts/check_reset_x.py --build $(ECO_CHECKS_DIR)/reset_x --design $(ECO_DESIGN)

reset-x-eco: eco-src $(ECO_FINAL).v
	$(PYTHON) scripts/check_reset_x.py --build $(ECO_CHECKS_DIR)/reset_x_final --design $(ECO_DESIGN) \
	    --netlist $(ECO_FINAL).v

# Write the stitched netlist on every call, since one from another layout may be newer.
scan-shift-eco: $(ECO_FINAL).odb
	@rm -f $(ECO_CHECKS_DIR)/kenora_ec_stitched.v
	@$(MAKE) $(ECO_MAKE_FLAGS) scan-shift CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_LAYOUT=$(ECO_FINAL).odb

# Hand-off views of the ECO layout, and the small ones copied to handoff/eco1
handoff-eco: $(ECO_FINAL).odb $(ECO_FINAL).gds
	@$(MAKE) $(ECO_MAKE_FLAGS) handoff HANDOFF_FLOW=$(ECO_FLOW_DIR)

# make handoff builds the views of both layouts. The sub-make for the ECO's views names the ECO's
# flow folder, which keeps it from calling itself.
ifeq ($(HANDOFF_FLOW),$(FLOW_DIR))
handoff: handoff-eco
endif

handoff-views-eco: $(ECO_FINAL).odb $(ECO_FINAL).gds
	@$(MAKE) $(ECO_MAKE_FLAGS) handoff-views HANDOFF_FLOW=$(ECO_FLOW_DIR) HANDOFF_COMMITTED=handoff/eco1

# Whole ECO configuration
signoff-eco: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --out build/signoff_eco

# Parts of make signoff after eco-layout, which take the ECO layout as it left it
ECO_SIGNOFF_PARTS = handoff-eco signoff-eco check-clocks-eco check-abutments-eco check-floorplan-eco \
    reset-x-eco-rtl reset-x-eco scan-shift-eco equiv-eco equiv-eco-bad monitor-words
