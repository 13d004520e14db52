# Release 1.4 checks and sign-off

SPARE_CHECKS_DIR = build/spare_checks
SPARE_EQUIV_DIR = build/equiv_spare
SPARE_SIGNOFF_DIR = build/signoff_spare
SPARE_VIEW_FILES = $(addprefix $(SPARE_FLOW_DIR)/views/,$(SRAM_NAME).lib $(SRAM_NAME).lef)
SPARE_HANDOFF_LIST = $(SPARE_FLOW_DIR)/handoff/$(DESIGN_NAME)_spares.txt
SPARE_HANDOFF_COMMITTED = handoff/spare

# Cores for the sign-off runs below, or the command's own default when empty
SPARE_SIGNOFF_CORES ?=
# With SIGNOFF_RECORD=1 the whole run writes its main figures to runs/signoff.csv for the record check.
SPARE_SIGNOFF = $(TASKSET) $(SIGNOFF) run $(SPARE_CONFIG) -D flow=$(SPARE_FLOW_DIR) \
    $(if $(SPARE_SIGNOFF_CORES),-j $(SPARE_SIGNOFF_CORES))

.PHONY: spare-function check-clocks-spare check-floorplan-spare check-floorplan-spare-bad \
        check-floorplan-1v4 check-abutments-spare reset-x-spare-rtl reset-x-spare scan-shift-spare \
        equiv-spare equiv-spare-bad signoff-early-spare handoff-spare handoff-views-spare \
        spare-handoff spare-handoff-views check-gating-spare check-gating-spare-bad signoff-spare

# Layout stages
# Each check first brings the 1.4 stages it reads up to date through the release flow. With
# SPARE_HOLD=1, as make signoff-1v4 and CI set it after layout-spare, the layout is read as it
# stands, so that a failed layout is not started again by every check.
SPARE_HOLD ?= 0
spare_layout = $(if $(filter 1,$(SPARE_HOLD)),,spare-$(1))

# Sub-make of the checks
# The release's checks run with the 1.4 settings and folder. They get the layout files with -o, so
# that they never start a stage themselves.
SPARE_LAYOUT_FILES = $(addprefix $(SPARE_RESULTS_DIR)/,2_3_pdn.odb 3_3_place_dp.odb 6_final.odb 6_final.gds) \
    $(SPARE_VIEW_FILES)
SPARE_CHECK_MAKE = $(SPARE_MAKE) $(addprefix -o ,$(SPARE_LAYOUT_FILES))

# Lock, design list, bench, gate simulation, coverage and mutants on the 1.2 RTL and the 1.4 netlists
spare-function: lp-src $(call spare_layout,finish)
	$(SPARE_SIGNOFF) --only lock,design,bench,gatesim,coverage,mutants --out build/signoff_spare_function

# Checks on the 1.4 layout
check-clocks-spare: $(call spare_layout,finish)
	@mkdir -p $(SPARE_CHECKS_DIR)/logs
	@$(SPARE_CHECK_MAKE) check-clocks CLOCK_REPORT=$(SPARE_CHECKS_DIR)/6_clocks.txt LOG_DIR=$(SPARE_CHECKS_DIR)/logs

check-abutments-spare: $(call spare_layout,finish)
	@$(SPARE_CHECK_MAKE) check-abutments

# Floorplan check with the arguments of check-floorplan-1v3, since release 1.4 keeps the 1.3
# outline, utilization, macro places, channels and pass, which the 1.4 sub-make reads from the 1.3
# settings. Spare flops have no scan pin, so the chain count is that of release 1.3.
SPARE_FLOORPLAN_PLACED ?= $(SPARE_RESULTS_DIR)/3_3_place_dp.def

check-floorplan-1v4:
	$(CHECK_FLOORPLAN) --channel $(COMPACT_CHANNEL) --die "$(DIE_SIZE)" --history-place south-west \
	    --history-orient $(MACRO_HISTORY_ORIENT) --corner-pass "$(PLACE_CORNER_PASS)" \
	    --floorplan $(SPARE_RESULTS_DIR)/2_3_pdn.def --placed $(SPARE_FLOORPLAN_PLACED)

check-floorplan-spare: $(call spare_layout,place)
	@$(SPARE_CHECK_MAKE) check-floorplan-1v4

# Show the check failing on a copy of the placed 1.4 layout with the history SRAM moved into the
# pass, made by the script of the 1.3 bad case
SPARE_FLOORPLAN_BAD = $(SPARE_CHECKS_DIR)/floorplan_bad_pass.def

check-floorplan-spare-bad: $(call spare_layout,place)
	@mkdir -p $(SPARE_CHECKS_DIR)
	@python3 tests/cases/floorplan_bad_pass.py $(SPARE_RESULTS_DIR)/3_3_place_dp.def $(SPARE_FLOORPLAN_BAD) \
	    --lef $(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef --macro $(SRAM_NAME) --ce-pattern '$(MACRO_CE_PATTERN)' \
	    --history-pattern '$(MACRO_HISTORY_PATTERN)' --channel $(firstword $(MACRO_PLACE_CHANNEL))
	@status=0; $(SPARE_CHECK_MAKE) check-floorplan-1v4 SPARE_FLOORPLAN_PLACED=$(SPARE_FLOORPLAN_BAD) \
	    > $(SPARE_CHECKS_DIR)/floorplan_bad.log 2>&1 || status=$$?; \
	grep -E "^FAIL|checks failed|checks passed" $(SPARE_CHECKS_DIR)/floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  history SRAM " $(SPARE_CHECKS_DIR)/floorplan_bad.log \
	        && grep -q "^FAIL  pass at the array's corner " $(SPARE_CHECKS_DIR)/floorplan_bad.log \
	        && grep -q "^[0-9]* checks failed$$" $(SPARE_CHECKS_DIR)/floorplan_bad.log; then \
	    echo "PASS: check_floorplan.py rejected the history SRAM in the pass of the 1.4 layout"; \
	else \
	    echo "FAIL: check_floorplan.py did not reject the history SRAM in the pass, see $(SPARE_CHECKS_DIR)/floorplan_bad.log"; \
	    exit 1; \
	fi

# Reset simulation on the 1.2 RTL and on the final 1.4 netlist
reset-x-spare-rtl: lp-src
	$(PYTHON) scripts/check_reset_x.py --build $(SPARE_CHECKS_DIR)/reset_x --design $(LP_DESIGN)

reset-x-spare: lp-src $(call spare_layout,finish)
	$(PYTHON) scripts/check_reset_x.py --build $(SPARE_CHECKS_DIR)/reset_x_final --design $(LP_DESIGN) \
	    --netlist $(SPARE_FINAL).v

# Shift every chain of the final layout. Write the stitched netlist on every call, since -o keeps
# make from seeing a newer layout.
scan-shift-spare: $(call spare_layout,finish)
	@rm -f $(SPARE_CHECKS_DIR)/kenora_ec_stitched.v
	@$(SPARE_CHECK_MAKE) scan-shift CHECKS_DIR=$(SPARE_CHECKS_DIR) SCAN_LAYOUT=$(SPARE_FINAL).odb

# Equivalence
# The final 1.4 netlist against the 1.2 RTL, and the proof seen failing on a copy with one gate swapped
SPARE_EQUIV = EQUIV_DIR=$(SPARE_EQUIV_DIR) EQUIV_STAGE=6_final

equiv-spare: lp-src $(call spare_layout,finish)
	@$(SPARE_CHECK_MAKE) equiv $(SPARE_EQUIV)

equiv-spare-bad: lp-src $(call spare_layout,finish)
	@$(SPARE_CHECK_MAKE) equiv-bad $(SPARE_EQUIV)

# Constraints and taps before routing
signoff-early-spare: lp-src $(call spare_layout,place)
	$(SPARE_SIGNOFF) --early $(SPARE_RESULTS_DIR)/3_3_place_dp.def --out build/signoff_spare_early

# Hand-off views
# The release's hand-off rules with HANDOFF_FLOW on the 1.4 folder and FLOW_DIR left on the release,
# which keeps the ECO's and the 1.2 views out of the sub-make. The sub-make reads the SRAM views of
# the 1.4 layout and never builds them. The spare list comes from the spare report's rule.
SPARE_HANDOFF_MAKE = $(MAKE) --no-print-directory RELEASE_SPARE=1 HANDOFF_FLOW=$(SPARE_FLOW_DIR) \
    VIEW_DIR=$(SPARE_FLOW_DIR)/views $(addprefix -o ,$(SPARE_VIEW_FILES))

handoff-spare: $(call spare_layout,gds)
	@$(SPARE_HANDOFF_MAKE) handoff
	@$(MAKE) --no-print-directory $(SPARE_HANDOFF_LIST)

handoff-views-spare: $(call spare_layout,gds)
	@$(MAKE) --no-print-directory $(SPARE_HANDOFF_LIST)
	@$(SPARE_HANDOFF_MAKE) handoff-views HANDOFF_COMMITTED=$(SPARE_HANDOFF_COMMITTED)
	cp $(SPARE_HANDOFF_LIST) $(SPARE_HANDOFF_COMMITTED)/

# Send make spare-handoff to these targets, since the pattern rule would run make handoff in the
# 1.4 folder, where eco.mk and lp_checks.mk add the ECO's and the 1.2 views, and make
# spare-handoff-views would copy the 1.4 views over those of release 1.0.
spare-handoff: handoff-spare
spare-handoff-views: handoff-views-spare

# SRAM clock gating
# The check of gating.mk on the 1.4 layout: pulses of each SRAM clock pin against its port's
# accesses in the workload activity. Without SPARE_GATING_ACTIVITY the power check runs on the
# 1.4 layout first.
SPARE_GATING_ACTIVITY ?=
SPARE_GATING_RUN = build/signoff_spare_gating
SPARE_GATING_INPUT = $(or $(SPARE_GATING_ACTIVITY),$(SPARE_GATING_RUN)/activity/activity.tcl)

check-gating-spare: $(call spare_layout,finish) $(SPARE_GATING_INPUT)
	$(PYTHON) scripts/check_sram_gating.py $(SPARE_GATING_INPUT)

$(SPARE_GATING_RUN)/activity/activity.tcl: $(SPARE_RESULTS_DIR)/6_final.def
	$(SPARE_SIGNOFF) --only power --out $(SPARE_GATING_RUN)
	@test -s $@

# Bad case: a copy of the 1.4 layout with the read gate of one CE macro enabled for good, made by
# the 1.2 script. The power check reads the synthesis netlist, GDS and views of the 1.4 layout.
SPARE_GATING_BAD_FLOW = $(SPARE_CHECKS_DIR)/gating_bad
SPARE_GATING_BAD_RUN = build/signoff_spare_gating_bad

$(SPARE_GATING_BAD_FLOW)/results/6_final.def: $(SPARE_RESULTS_DIR)/6_final.odb flow/lp/gating_bad.tcl
	@mkdir -p $(SPARE_GATING_BAD_FLOW)/results $(SPARE_GATING_BAD_FLOW)/reports $(SPARE_GATING_BAD_FLOW)/logs
	ln -sfn $(abspath $(SPARE_RESULTS_DIR)/1_synth.v) $(SPARE_GATING_BAD_FLOW)/results/1_synth.v
	ln -sfn $(abspath $(SPARE_RESULTS_DIR)/6_final.gds) $(SPARE_GATING_BAD_FLOW)/results/6_final.gds
	ln -sfn $(abspath $(SPARE_FLOW_DIR)/views) $(SPARE_GATING_BAD_FLOW)/views
	STAGE_INPUT=$< RESULTS_DIR=$(SPARE_GATING_BAD_FLOW)/results REPORTS_DIR=$(SPARE_GATING_BAD_FLOW)/reports \
	    GATING_BAD_GATE='$(GATING_BAD_GATE)' $(PNR) -log $(SPARE_GATING_BAD_FLOW)/logs/gating_bad.log \
	    flow/lp/gating_bad.tcl > /dev/null
	@grep -E '^(Gate|Tie cell|Enable) ' $(SPARE_GATING_BAD_FLOW)/logs/gating_bad.log

$(SPARE_GATING_BAD_RUN)/activity/activity.tcl: $(SPARE_GATING_BAD_FLOW)/results/6_final.def
	$(TASKSET) $(SIGNOFF) run $(SPARE_CONFIG) -D flow=$(SPARE_GATING_BAD_FLOW) \
	    $(if $(SPARE_SIGNOFF_CORES),-j $(SPARE_SIGNOFF_CORES)) --only power --out $(SPARE_GATING_BAD_RUN)
	@test -s $@

# Expect the check to fail on that pin alone
check-gating-spare-bad: $(call spare_layout,finish) $(SPARE_GATING_BAD_RUN)/activity/activity.tcl
	@set -o pipefail; status=0; \
	$(PYTHON) scripts/check_sram_gating.py $(SPARE_GATING_BAD_RUN)/activity/activity.tcl \
	    | tee $(SPARE_GATING_BAD_RUN)/gating.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -qxF 'GATING FAIL: 1 of 20 pins: $(GATING_BAD_PIN)' $(SPARE_GATING_BAD_RUN)/gating.log; then \
	    echo "PASS: check_sram_gating.py rejected the 1.4 layout with $(GATING_BAD_GATE) enabled for good"; \
	else \
	    echo "FAIL: check_sram_gating.py did not single out $(GATING_BAD_PIN) on the 1.4 layout (exit $$status)"; exit 1; \
	fi

# Whole 1.4 configuration
signoff-spare: lp-src $(call spare_layout,gds)
	$(SPARE_SIGNOFF) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) --out $(SPARE_SIGNOFF_DIR)

# Parts of make signoff-1v4 after layout-spare, which take the 1.4 layout as it left it. The stop
# record of the 1.2 RTL stands for release 1.4, whose RTL is the same, so no stops run is made.
SPARE_SIGNOFF_PARTS = handoff-spare signoff-spare check-clocks-spare check-abutments-spare \
    check-floorplan-spare check-floorplan-spare-bad reset-x-spare-rtl reset-x-spare scan-shift-spare \
    equiv-spare equiv-spare-bad check-gating-spare check-gating-spare-bad spare-report spare-report-bad
