# Release 1.3 checks and sign-off

COMPACT_CHECKS_DIR = build/compact_checks
COMPACT_EQUIV_DIR = build/equiv_compact
COMPACT_SIGNOFF_DIR = build/signoff_compact
COMPACT_VIEW_FILES = $(addprefix $(COMPACT_FLOW_DIR)/views/,$(SRAM_NAME).lib $(SRAM_NAME).lef)

# Cores for the sign-off runs below, or the command's own default when empty
COMPACT_SIGNOFF_CORES ?=
COMPACT_SIGNOFF = $(TASKSET) $(SIGNOFF) run $(COMPACT_CONFIG) -D flow=$(COMPACT_FLOW_DIR) \
    $(if $(COMPACT_SIGNOFF_CORES),-j $(COMPACT_SIGNOFF_CORES))

.PHONY: compact-function check-clocks-compact check-floorplan-compact check-floorplan-compact-bad \
        check-floorplan-1v3 check-abutments-compact reset-x-compact-rtl reset-x-compact scan-shift-compact \
        equiv-compact equiv-compact-bad signoff-early-compact handoff-compact handoff-views-compact \
        compact-handoff compact-handoff-views check-gating-compact check-gating-compact-bad signoff-compact

# Layout stages
# Each check first brings the 1.3 stages it reads up to date through the release flow. With
# COMPACT_HOLD=1, as make signoff-1v3 and CI set it after layout-compact, the layout is read as it
# stands, so that a failed layout is not started again by every check.
COMPACT_HOLD ?= 0
compact_layout = $(if $(filter 1,$(COMPACT_HOLD)),,compact-$(1))

# Sub-make of the checks
# The release's checks run with the 1.3 settings and folder. They get the layout files with -o, so
# that they never start a stage themselves.
COMPACT_LAYOUT_FILES = $(addprefix $(COMPACT_RESULTS_DIR)/,2_3_pdn.odb 3_3_place_dp.odb 6_final.odb 6_final.gds) \
    $(COMPACT_VIEW_FILES)
COMPACT_CHECK_MAKE = $(COMPACT_MAKE) $(addprefix -o ,$(COMPACT_LAYOUT_FILES))

# Lock, design list, bench, gate simulation, coverage and mutants on the 1.2 RTL and the 1.3 netlists
compact-function: lp-src $(call compact_layout,finish)
	$(COMPACT_SIGNOFF) --only lock,design,bench,gatesim,coverage,mutants --out build/signoff_compact_function

# Checks on the 1.3 layout
check-clocks-compact: $(call compact_layout,finish)
	@mkdir -p $(COMPACT_CHECKS_DIR)/logs
	@$(COMPACT_CHECK_MAKE) check-clocks CLOCK_REPORT=$(COMPACT_CHECKS_DIR)/6_clocks.txt LOG_DIR=$(COMPACT_CHECKS_DIR)/logs

check-abutments-compact: $(call compact_layout,finish)
	@$(COMPACT_CHECK_MAKE) check-abutments

# Floorplan check with the 1.3 outline, utilization and macro places, which the 1.3 sub-make reads
# from the 1.3 settings. The history SRAM stands at the west end of the south strip, clear of the
# pass at the array's south-east corner. The last --channel counts, the narrowest of the array's.
COMPACT_FLOORPLAN_PLACED ?= $(COMPACT_RESULTS_DIR)/3_3_place_dp.def
COMPACT_CHANNEL = $(firstword $(shell printf '%s\n' $(MACRO_PLACE_CHANNEL) $(MACRO_COLUMN_CHANNELS) \
    $(MACRO_ROW_CHANNELS) | sort -g))

check-floorplan-1v3:
	$(CHECK_FLOORPLAN) --channel $(COMPACT_CHANNEL) --die "$(DIE_SIZE)" --history-place south-west \
	    --history-orient $(MACRO_HISTORY_ORIENT) --corner-pass "$(PLACE_CORNER_PASS)" \
	    --floorplan $(COMPACT_RESULTS_DIR)/2_3_pdn.def --placed $(COMPACT_FLOORPLAN_PLACED)

check-floorplan-compact: $(call compact_layout,place)
	@$(COMPACT_CHECK_MAKE) check-floorplan-1v3

# Show the check failing on a copy of the placed 1.3 layout with the history SRAM moved into the
# pass, one channel below the array with its east edge in line with the array's
COMPACT_FLOORPLAN_BAD = $(COMPACT_CHECKS_DIR)/floorplan_bad_pass.def

check-floorplan-compact-bad: $(call compact_layout,place)
	@mkdir -p $(COMPACT_CHECKS_DIR)
	@python3 tests/cases/floorplan_bad_pass.py $(COMPACT_RESULTS_DIR)/3_3_place_dp.def $(COMPACT_FLOORPLAN_BAD) \
	    --lef $(COMPACT_FLOW_DIR)/views/$(SRAM_NAME).lef --macro $(SRAM_NAME) --ce-pattern '$(MACRO_CE_PATTERN)' \
	    --history-pattern '$(MACRO_HISTORY_PATTERN)' --channel $(firstword $(MACRO_PLACE_CHANNEL))
	@status=0; $(COMPACT_CHECK_MAKE) check-floorplan-1v3 COMPACT_FLOORPLAN_PLACED=$(COMPACT_FLOORPLAN_BAD) \
	    > $(COMPACT_CHECKS_DIR)/floorplan_bad.log 2>&1 || status=$$?; \
	grep -E "^FAIL|checks failed|checks passed" $(COMPACT_CHECKS_DIR)/floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  history SRAM " $(COMPACT_CHECKS_DIR)/floorplan_bad.log \
	        && grep -q "^FAIL  pass at the array's corner " $(COMPACT_CHECKS_DIR)/floorplan_bad.log \
	        && grep -q "^[0-9]* checks failed$$" $(COMPACT_CHECKS_DIR)/floorplan_bad.log; then \
	    echo "PASS: check_floorplan.py rejected the history SRAM in the pass at the array's south-east corner"; \
	else \
	    echo "FAIL: check_floorplan.py did not reject the history SRAM in the pass, see $(COMPACT_CHECKS_DIR)/floorplan_bad.log"; \
	    exit 1; \
	fi

# Reset simulation on the 1.2 RTL and on the final 1.3 netlist
reset-x-compact-rtl: lp-src
	$(PYTHON) scripts/check_reset_x.py --build $(COMPACT_CHECKS_DIR)/reset_x --design $(LP_DESIGN)

reset-x-compact: lp-src $(call compact_layout,finish)
	$(PYTHON) scripts/check_reset_x.py --build $(COMPACT_CHECKS_DIR)/reset_x_final --design $(LP_DESIGN) \
	    --netlist $(COMPACT_FINAL).v

# Shift every chain of the final layout. Write the stitched netlist on every call, since -o keeps
# make from seeing a newer layout.
scan-shift-compact: $(call compact_layout,finish)
	@rm -f $(COMPACT_CHECKS_DIR)/kenora_ec_stitched.v
	@$(COMPACT_CHECK_MAKE) scan-shift CHECKS_DIR=$(COMPACT_CHECKS_DIR) SCAN_LAYOUT=$(COMPACT_FINAL).odb

# Equivalence
# The final 1.3 netlist against the 1.2 RTL, and the proof seen failing on a copy with one gate swapped
COMPACT_EQUIV = EQUIV_DIR=$(COMPACT_EQUIV_DIR) EQUIV_STAGE=6_final

equiv-compact: lp-src $(call compact_layout,finish)
	@$(COMPACT_CHECK_MAKE) equiv $(COMPACT_EQUIV)

equiv-compact-bad: lp-src $(call compact_layout,finish)
	@$(COMPACT_CHECK_MAKE) equiv-bad $(COMPACT_EQUIV)

# Constraints and taps before routing
signoff-early-compact: lp-src $(call compact_layout,place)
	$(COMPACT_SIGNOFF) --early $(COMPACT_RESULTS_DIR)/3_3_place_dp.def --out build/signoff_compact_early

# Hand-off views
# The release's hand-off rules with HANDOFF_FLOW on the 1.3 folder and FLOW_DIR left on the release,
# which keeps the ECO's and the 1.2 views out of the sub-make. The sub-make reads the SRAM views of
# the 1.3 layout and never builds them.
COMPACT_HANDOFF_MAKE = $(MAKE) --no-print-directory RELEASE_COMPACT=1 HANDOFF_FLOW=$(COMPACT_FLOW_DIR) \
    VIEW_DIR=$(COMPACT_FLOW_DIR)/views $(addprefix -o ,$(COMPACT_VIEW_FILES))

handoff-compact: $(call compact_layout,gds)
	@$(COMPACT_HANDOFF_MAKE) handoff

handoff-views-compact: $(call compact_layout,gds)
	@$(COMPACT_HANDOFF_MAKE) handoff-views HANDOFF_COMMITTED=handoff/compact

# make handoff leaves the 1.3 views out. make signoff and CI call it, and would start the 1.3 layout
# beside the one that make signoff-1v3 or CI's 1.3 steps build at the same time.

# Send make compact-handoff to these targets, since the pattern rule would run make handoff in the
# 1.3 folder, where eco.mk and lp_checks.mk add the ECO's and the 1.2 views, and make
# compact-handoff-views would copy the 1.3 views over those of release 1.0.
compact-handoff: handoff-compact
compact-handoff-views: handoff-views-compact

# SRAM clock gating
# The check of gating.mk on the 1.3 layout: pulses of each SRAM clock pin against its port's
# accesses in the workload activity. Without COMPACT_GATING_ACTIVITY the power check runs on the
# 1.3 layout first.
COMPACT_GATING_ACTIVITY ?=
COMPACT_GATING_RUN = build/signoff_compact_gating
COMPACT_GATING_INPUT = $(or $(COMPACT_GATING_ACTIVITY),$(COMPACT_GATING_RUN)/activity/activity.tcl)

check-gating-compact: $(call compact_layout,finish) $(COMPACT_GATING_INPUT)
	$(PYTHON) scripts/check_sram_gating.py $(COMPACT_GATING_INPUT)

$(COMPACT_GATING_RUN)/activity/activity.tcl: $(COMPACT_RESULTS_DIR)/6_final.def
	$(COMPACT_SIGNOFF) --only power --out $(COMPACT_GATING_RUN)
	@test -s $@

# Bad case: a copy of the 1.3 layout with the read gate of one CE macro enabled for good, made by
# the 1.2 script. The power check reads the synthesis netlist, GDS and views of the 1.3 layout.
COMPACT_GATING_BAD_FLOW = $(COMPACT_CHECKS_DIR)/gating_bad
COMPACT_GATING_BAD_RUN = build/signoff_compact_gating_bad

$(COMPACT_GATING_BAD_FLOW)/results/6_final.def: $(COMPACT_RESULTS_DIR)/6_final.odb flow/lp/gating_bad.tcl
	@mkdir -p $(COMPACT_GATING_BAD_FLOW)/results $(COMPACT_GATING_BAD_FLOW)/reports $(COMPACT_GATING_BAD_FLOW)/logs
	ln -sfn $(abspath $(COMPACT_RESULTS_DIR)/1_synth.v) $(COMPACT_GATING_BAD_FLOW)/results/1_synth.v
	ln -sfn $(abspath $(COMPACT_RESULTS_DIR)/6_final.gds) $(COMPACT_GATING_BAD_FLOW)/results/6_final.gds
	ln -sfn $(abspath $(COMPACT_FLOW_DIR)/views) $(COMPACT_GATING_BAD_FLOW)/views
	STAGE_INPUT=$< RESULTS_DIR=$(COMPACT_GATING_BAD_FLOW)/results REPORTS_DIR=$(COMPACT_GATING_BAD_FLOW)/reports \
	    GATING_BAD_GATE='$(GATING_BAD_GATE)' $(PNR) -log $(COMPACT_GATING_BAD_FLOW)/logs/gating_bad.log \
	    flow/lp/gating_bad.tcl > /dev/null
	@grep -E '^(Gate|Tie cell|Enable) ' $(COMPACT_GATING_BAD_FLOW)/logs/gating_bad.log

$(COMPACT_GATING_BAD_RUN)/activity/activity.tcl: $(COMPACT_GATING_BAD_FLOW)/results/6_final.def
	$(TASKSET) $(SIGNOFF) run $(COMPACT_CONFIG) -D flow=$(COMPACT_GATING_BAD_FLOW) \
	    $(if $(COMPACT_SIGNOFF_CORES),-j $(COMPACT_SIGNOFF_CORES)) --only power --out $(COMPACT_GATING_BAD_RUN)
	@test -s $@

# Expect the check to fail on that pin alone
check-gating-compact-bad: $(call compact_layout,finish) $(COMPACT_GATING_BAD_RUN)/activity/activity.tcl
	@set -o pipefail; status=0; \
	$(PYTHON) scripts/check_sram_gating.py $(COMPACT_GATING_BAD_RUN)/activity/activity.tcl \
	    | tee $(COMPACT_GATING_BAD_RUN)/gating.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -qxF 'GATING FAIL: 1 of 20 pins: $(GATING_BAD_PIN)' $(COMPACT_GATING_BAD_RUN)/gating.log; then \
	    echo "PASS: check_sram_gating.py rejected the 1.3 layout with $(GATING_BAD_GATE) enabled for good"; \
	else \
	    echo "FAIL: check_sram_gating.py did not single out $(GATING_BAD_PIN) on the 1.3 layout (exit $$status)"; exit 1; \
	fi

# Whole 1.3 configuration
signoff-compact: lp-src $(call compact_layout,gds)
	$(COMPACT_SIGNOFF) --out $(COMPACT_SIGNOFF_DIR)

# Parts of make signoff-1v3 after layout-compact, which take the 1.3 layout as it left it. The stop
# record of the 1.2 RTL stands for release 1.3, whose RTL is the same, so no stops run is made.
COMPACT_SIGNOFF_PARTS = handoff-compact signoff-compact check-clocks-compact check-abutments-compact \
    check-floorplan-compact check-floorplan-compact-bad reset-x-compact-rtl reset-x-compact scan-shift-compact \
    equiv-compact equiv-compact-bad check-gating-compact check-gating-compact-bad
