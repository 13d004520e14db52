# Continuous integration and sign-off

CI_STEPS = ci-tables ci-function ci-eco-function ci-eco2-function ci-layout ci-early ci-floorplan ci-checks ci-equiv \
    ci-signoff ci-eco-layout
CI_LP_STEPS = ci-lp-function ci-lp-layout ci-lp-checks ci-lp-equiv ci-lp-trace ci-lp-gating
CI_COMPACT_STEPS = ci-compact-layout ci-compact-function ci-compact-checks ci-compact-equiv
CI_SPARE_STEPS = ci-spare-layout ci-spare-function ci-spare-checks ci-spare-equiv ci-spare-report ci-spare-gating
CI_ECO2_STEPS = ci-eco2-layout ci-eco2-checks
CI_LOG_DIR = build/ci

# Steps of the second sequence
# The 1.4 steps would take the second sequence to about 75 minutes after those of releases 1.2 and
# 1.3, so CI keeps the 1.0 layout, the ECO and the 1.4 layout. The 1.2 and 1.3 layouts and the steps
# on them are left to make signoff-1v2 and make signoff-1v3, and can still be run by hand. The 1.4
# function step runs the 1.2 function checks on the same sources, and the gating check moves to the
# 1.4 layout.
CI_SECOND_STEPS = ci-lp-trace $(CI_SPARE_STEPS) $(CI_ECO2_STEPS)

.PHONY: ci ci-sequence signoff signoff-1v2 signoff-1v3 signoff-1v4 signoff-1v5 signoff-all $(CI_STEPS) $(CI_LP_STEPS) \
        $(CI_COMPACT_STEPS) $(CI_SPARE_STEPS) $(CI_ECO2_STEPS) ci-eco2-function

# Run every step, even after a failure, and end with the plain count
# The release 1.2 and 1.4 steps run as a second sequence beside the others, with which they share
# only the patched sources, made first. Their output is held in a log and printed once both are done.
ci:
	@mkdir -p $(CI_LOG_DIR); rm -f $(CI_LOG_DIR)/*.count
	@$(MAKE) --no-print-directory eco-src lp-src || echo "ci: the patched sources could not be made"
	@echo "ci: the release 1.2 and 1.4 steps run beside these, with their output in $(CI_LOG_DIR)/lp.log"
	@$(MAKE) --no-print-directory ci-sequence CI_SEQUENCE="$(CI_SECOND_STEPS)" \
	    CI_COUNT=$(CI_LOG_DIR)/lp.count > $(CI_LOG_DIR)/lp.log 2>&1 & lp_sequence=$$!; \
	$(MAKE) --no-print-directory ci-sequence CI_SEQUENCE="$(CI_STEPS)" CI_COUNT=$(CI_LOG_DIR)/release.count; \
	wait $$lp_sequence; \
	echo "ci: output of the release 1.2 and 1.4 steps"; cat $(CI_LOG_DIR)/lp.log; \
	passed=0; failed=0; \
	for sequence in release lp; do \
	    if read sequence_passed sequence_failed < $(CI_LOG_DIR)/$$sequence.count; then \
	        passed=$$((passed + sequence_passed)); failed=$$((failed + sequence_failed)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: the $$sequence sequence left no count"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-sequence:
	@passed=0; failed=0; \
	for step in $(CI_SEQUENCE); do \
	    echo "ci: $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed $$failed" > $(CI_COUNT)

FINAL_NETLIST = $(RESULTS_DIR)/6_final.v
FINAL_LAYOUT = $(RESULTS_DIR)/6_final.odb

# Generated tables match their generator
ci-tables:
	python3 scripts/gen_tables.py --check

# Lock, design list, bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) run signoff/kenora_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# The same on the RTL with the ECO's patches applied
ci-eco-function: eco-function

# Full-size flow through detailed routing, fill and the GDS
ci-layout: layout

# The ECO on the release's routed database, held to its frozen parts and cell goals, with its
# slack and routing, the project's floorplan, clock, abutment, scan and reset checks on its layout,
# the proof of its netlist against the patched RTL, and the monitor word proofs
ci-eco-layout: ci-layout
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory ECO_HOLD=1 check-floorplan-eco check-clocks-eco check-abutments-eco scan-shift-eco reset-x-eco
	$(MAKE) --no-print-directory ECO_HOLD=1 equiv-eco monitor-words monitor-words-bad
	$(SIGNOFF) run signoff/kenora_ec_eco.toml --only frozen,routing,parasitics,slack --out build/signoff_eco_ci

# The same on the 1.2 RTL
ci-lp-function: lp-function

# The 1.2 layout through detailed routing, fill and the GDS, with its constraints and taps on the
# placed layout
ci-lp-layout: layout-lp
	$(MAKE) --no-print-directory LP_HOLD=1 signoff-early-lp

# Floorplan, clock, abutment, reset and scan-shift checks on the 1.2 layout and its RTL
ci-lp-checks: layout-lp
	$(MAKE) --no-print-directory -k LP_HOLD=1 check-floorplan-lp check-clocks-lp check-abutments-lp \
	    reset-x-lp-rtl reset-x-lp scan-shift-lp

# The 1.2 netlist proved equal to its RTL, and the proof seen failing on a changed netlist
ci-lp-equiv: layout-lp
	$(MAKE) --no-print-directory -k LP_HOLD=1 equiv-lp equiv-lp-bad

# Port traces of 1.1 and 1.2 compared on every bench run, and SRAM clock pulses against accesses,
# each also seen failing on a bad copy
ci-lp-trace: trace-compare trace-compare-bad

ci-lp-gating: check-gating check-gating-bad

# The 1.3 layout through detailed routing, fill and the GDS, with its constraints and taps on the
# placed layout
ci-compact-layout: layout-compact
	$(MAKE) --no-print-directory COMPACT_HOLD=1 signoff-early-compact

# Lock, design list, bench, gate simulation, coverage and mutants of the 1.3 configuration, whose
# gate simulation reads the 1.3 netlists
ci-compact-function: layout-compact
	$(MAKE) --no-print-directory COMPACT_HOLD=1 compact-function

# Floorplan with its bad case, clock, abutment, reset and scan-shift checks on the 1.3 layout. The
# reset check on the RTL is that of release 1.2, which ci-lp-checks runs.
ci-compact-checks: layout-compact
	$(MAKE) --no-print-directory -k COMPACT_HOLD=1 check-floorplan-compact check-floorplan-compact-bad \
	    check-clocks-compact check-abutments-compact reset-x-compact scan-shift-compact

# The 1.3 netlist proved equal to the 1.2 RTL, and the proof seen failing on a changed netlist
ci-compact-equiv: layout-compact
	$(MAKE) --no-print-directory -k COMPACT_HOLD=1 equiv-compact equiv-compact-bad

# The 1.4 layout through detailed routing, fill and the GDS, with its constraints and taps on the
# placed layout
ci-spare-layout: layout-spare
	$(MAKE) --no-print-directory SPARE_HOLD=1 signoff-early-spare

# Lock, design list, bench, gate simulation, coverage and mutants of the 1.4 configuration, whose
# gate simulation reads the 1.4 netlists
ci-spare-function: layout-spare
	$(MAKE) --no-print-directory SPARE_HOLD=1 spare-function

# Floorplan with its bad case, clock, abutment, reset and scan-shift checks on the 1.4 layout, and
# the reset check on the 1.2 RTL, which no other step of CI runs now
ci-spare-checks: layout-spare
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 check-floorplan-spare check-floorplan-spare-bad \
	    check-clocks-spare check-abutments-spare reset-x-spare-rtl reset-x-spare scan-shift-spare

# The 1.4 netlist proved equal to the 1.2 RTL, and the proof seen failing on a changed netlist
ci-spare-equiv: layout-spare
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 equiv-spare equiv-spare-bad

# Spares within reach of each case of change, and the report seen failing on a layout with the
# spares of one region removed
ci-spare-report: layout-spare
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 spare-report spare-report-bad

# SRAM clock pulses against accesses on the 1.4 layout, also seen failing on a bad copy
ci-spare-gating: layout-spare
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 check-gating-spare check-gating-spare-bad

# Lock, design list, bench, coverage and mutants of the 1.5 configuration on its RTL, and the proofs
# of the count's rule and of the one mutant that changes no output, each seen failing on its faults.
# The hand-placed mutants of the new logic take 20 minutes and are left to make signoff-1v5.
ci-eco2-function: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco2_ci_function
	$(MAKE) --no-print-directory -k eco2-monitor-words eco2-monitor-words-bad eco2-mutant-proof eco2-mutant-proof-bad

# The 1.5 edit on the 1.4 layout with its start check, the mask check against 1.4, the spare report of
# the edit and the slack of its paths with sign-off's parasitics, the proof of the edited netlist
# against the 1.5 RTL and the project's checks on the 1.5 layout, each check also seen failing on a
# bad input, and the 1.4 bench seen failing on the edited netlist
ci-eco2-layout: layout-spare
	$(MAKE) --no-print-directory eco2-start-check-bad
	$(MAKE) --no-print-directory SPARE_HOLD=1 eco2-layout
ci-eco2-checks: layout-spare
	$(SIGNOFF) run $(ECO2_CONFIG) --only parasitics --out build/signoff_eco2_ci_parasitics
	$(MAKE) --no-print-directory -k ECO2_HOLD=1 SPARE_HOLD=1 ECO2_PATHS_SIGNOFF=build/signoff_eco2_ci_parasitics \
	    mask-check mask-check-bad spare-report-eco2 eco2-paths equiv-eco2 eco2-old-bench eco2-old-bench-bad \
	    check-clocks-eco2 check-abutments-eco2 reset-x-eco2 scan-shift-eco2

# Constraints and taps on the placed layout
ci-early: signoff-early

# Floorplan and scan targets, and the check seen failing on a bad layout
ci-floorplan: check-floorplan check-floorplan-bad

# Reset and scan-shift simulations on the RTL and the final netlist, clock skew and insertion,
# abutting cells against npc spacing, the abstract's pins and supplies, the stop record's
# reader, the interpolator mutant's proof and the timing correlation table, each also seen
# failing on a bad case
ci-checks: ci-layout
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FINAL_LAYOUT)
	$(MAKE) --no-print-directory check-clocks check-abutments
	$(MAKE) --no-print-directory reset-x-bad scan-shift-bad check-clocks-bad check-abstract-bad check-abutments-bad
	$(MAKE) --no-print-directory stops-bad mutant-interp mutant-interp-bad correlation-bad

# Last netlist of the flow proved equal to the RTL, and the proof seen failing on a changed netlist
ci-equiv: ci-layout
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_final
	$(MAKE) --no-print-directory equiv-bad

# Unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router
# violations and slack on the routed layout, and the committed hand-off views equal to the
# built ones; misses that signoff/pending lists leave it open
ci-signoff: ci-layout
	$(MAKE) --no-print-directory handoff LP_HANDOFF=0
	$(SIGNOFF) run signoff/kenora_ec.toml --only sdc,constrained,exceptions,macros,grid,routing,parasitics,slack,rebuilt \
	    --out build/signoff_layout

# Whole sign-off from a clean checkout: the release layout, the command and the project's own checks,
# then the ECO layout on it and the same for the ECO. Every part runs even after a failure, and the
# target fails if any part failed. make handoff leaves the 1.2 views to make signoff-1v2 here.
SIGNOFF_PARTS = handoff signoff-command check-clocks check-abutments check-floorplan signoff-reset-x signoff-scan-shift signoff-equiv

.PHONY: $(SIGNOFF_PARTS)

signoff: layout
	@failed=0; \
	for part in $(SIGNOFF_PARTS) eco-layout; do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part LP_HANDOFF=0 || { failed=$$((failed + 1)); echo "signoff: $$part FAILED"; }; \
	done; \
	for part in $(ECO_SIGNOFF_PARTS); do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part ECO_HOLD=1 || { failed=$$((failed + 1)); echo "signoff: $$part FAILED"; }; \
	done; \
	echo "signoff: $$failed parts failed"; \
	test $$failed -eq 0

# Release 1.2 from a clean checkout, in the same way. Its layout needs nothing of the other two, so
# it is a run of its own, which keeps each run near an hour. Only one of them may run at a time,
# for the memory that DRC takes. The gating check reads the workload activity of the whole run.
signoff-1v2: layout-lp
	@failed=0; \
	for part in $(LP_SIGNOFF_PARTS); do \
	    echo "signoff-1v2: $$part"; \
	    $(MAKE) --no-print-directory $$part LP_HOLD=1 GATING_ACTIVITY=$(LP_SIGNOFF_DIR)/activity/activity.tcl \
	        || { failed=$$((failed + 1)); echo "signoff-1v2: $$part FAILED"; }; \
	done; \
	echo "signoff-1v2: $$failed parts failed"; \
	test $$failed -eq 0

# Release 1.3 from a clean checkout, in the same way, as a run of its own. Its gating check reads
# the workload activity of the whole run.
signoff-1v3: layout-compact
	@failed=0; \
	for part in $(COMPACT_SIGNOFF_PARTS); do \
	    echo "signoff-1v3: $$part"; \
	    $(MAKE) --no-print-directory $$part COMPACT_HOLD=1 \
	        COMPACT_GATING_ACTIVITY=$(COMPACT_SIGNOFF_DIR)/activity/activity.tcl \
	        || { failed=$$((failed + 1)); echo "signoff-1v3: $$part FAILED"; }; \
	done; \
	echo "signoff-1v3: $$failed parts failed"; \
	test $$failed -eq 0

# Release 1.4 from a clean checkout, in the same way, as a run of its own. Its gating check reads
# the workload activity of the whole run.
signoff-1v4: layout-spare
	@failed=0; \
	for part in $(SPARE_SIGNOFF_PARTS); do \
	    echo "signoff-1v4: $$part"; \
	    $(MAKE) --no-print-directory $$part SPARE_HOLD=1 \
	        SPARE_GATING_ACTIVITY=$(SPARE_SIGNOFF_DIR)/activity/activity.tcl \
	        || { failed=$$((failed + 1)); echo "signoff-1v4: $$part FAILED"; }; \
	done; \
	echo "signoff-1v4: $$failed parts failed"; \
	test $$failed -eq 0

# Release 1.5 from a clean checkout, in the same way, as a run of its own: the 1.4 layout that it
# starts from, the edit on it, and every check of the 1.5 layout. The gating check reads the
# workload activity of the whole run.
signoff-1v5: layout-spare
	@failed=0; \
	for part in eco2-layout $(ECO2_SIGNOFF_PARTS); do \
	    echo "signoff-1v5: $$part"; \
	    $(MAKE) --no-print-directory $$part ECO2_HOLD=1 SPARE_HOLD=1 \
	        || { failed=$$((failed + 1)); echo "signoff-1v5: $$part FAILED"; }; \
	done; \
	echo "signoff-1v5: $$failed parts failed"; \
	test $$failed -eq 0

# Every release, one run after the other, since DRC has memory for only one whole sign-off at a
# time. Each run goes ahead after a failure of the one before.
SIGNOFF_RUNS = signoff signoff-1v2 signoff-1v3 signoff-1v4 signoff-1v5

signoff-all:
	@failed=0; \
	for run in $(SIGNOFF_RUNS); do \
	    echo "signoff-all: $$run"; \
	    $(MAKE) --no-print-directory $$run || { failed=$$((failed + 1)); echo "signoff-all: $$run FAILED"; }; \
	done; \
	echo "signoff-all: $$failed of $(words $(SIGNOFF_RUNS)) runs failed"; \
	test $$failed -eq 0

signoff-command:
	$(SIGNOFF) run signoff/kenora_ec.toml --out build/signoff

signoff-reset-x:
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST)

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FINAL_LAYOUT)

signoff-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_final
