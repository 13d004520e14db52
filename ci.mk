# Continuous integration and sign-off

CI_STEPS = ci-tables ci-ack-function ci-ack-layout ci-ack-checks ci-ack-equiv ci-ack-signoff \
    ci-ack-report ci-ack-gating
CI_RELEASE_STEPS = ci-layout ci-early ci-floorplan ci-checks ci-equiv ci-signoff
CI_LOG_DIR = build/ci

.PHONY: ci ci-sequence signoff signoff-1v2 signoff-1v3 signoff-1v4 signoff-1v6 signoff-1v7 signoff-1v8 signoff-all $(CI_STEPS) \
        $(CI_RELEASE_STEPS)

# Run every step, even after a failure, and end with the plain count
# The steps of release 1.8 run beside those of the release 1.0 flow, which hold the bad cases of the
# project's own checks. They share only the patched sources, made first. The output of the second
# sequence is held in a log and printed once both are done.
ci:
	@mkdir -p $(CI_LOG_DIR); rm -f $(CI_LOG_DIR)/*.count
	@$(MAKE) --no-print-directory repair-src hold-src ack-src ack-base-src || echo "ci: the patched sources could not be made"
	@echo "ci: the release 1.0 flow and its checks run beside these, with their output in $(CI_LOG_DIR)/release.log"
	@$(MAKE) --no-print-directory ci-sequence CI_SEQUENCE="$(CI_RELEASE_STEPS)" \
	    CI_COUNT=$(CI_LOG_DIR)/release.count > $(CI_LOG_DIR)/release.log 2>&1 & release_sequence=$$!; \
	$(MAKE) --no-print-directory ci-sequence CI_SEQUENCE="$(CI_STEPS)" CI_COUNT=$(CI_LOG_DIR)/ack.count; \
	wait $$release_sequence; \
	echo "ci: output of the release 1.0 flow and its checks"; cat $(CI_LOG_DIR)/release.log; \
	passed=0; failed=0; \
	for sequence in ack release; do \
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

# Release 1.8: lock, design list, bench, coverage and mutants on its RTL, the new runs with their
# failure on the release 1.7 RTL, the converter link bench on the 1.8 link, and the checks of
# releases 1.6 and 1.7 that still hold for 1.8 on the copies whose register port 1.8 keeps
ci-ack-function: ack-src
	$(SIGNOFF) run $(ACK_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ack_ci_function
	$(MAKE) --no-print-directory -k ack-before ack-stops ack-stops-bad ack-split ack-unchanged hold-split \
	    hold-split-bad hold-unchanged repair-split-bad repair-before repair-monitor-words repair-monitor-words-bad

# The 1.8 layout through detailed routing, fill and the GDS, with its constraints and taps on the
# placed layout
ci-ack-layout: layout-ack
	$(MAKE) --no-print-directory SPARE_HOLD=1 signoff-early-ack

# Floorplan with its bad case, clock, abutment, reset and scan-shift checks on the 1.8 layout and its
# RTL
ci-ack-checks: layout-ack
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 check-floorplan-ack check-floorplan-ack-bad \
	    check-clocks-ack check-abutments-ack reset-x-ack-rtl reset-x-ack scan-shift-ack

# The 1.8 netlist proved equal to its RTL, and the proof seen failing on a changed netlist
ci-ack-equiv: layout-ack
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 equiv-ack equiv-ack-bad

# Unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router
# violations, slack, gate simulation and the committed hand-off views against the built ones on the
# 1.8 layout; misses that signoff/pending lists leave it open
ci-ack-signoff: layout-ack
	$(MAKE) --no-print-directory SPARE_HOLD=1 handoff-ack
	$(SIGNOFF) run $(ACK_CONFIG) --only sdc,constrained,exceptions,macros,grid,routing,parasitics,slack,gatesim,rebuilt \
	    --out build/signoff_ack_ci_layout

# Spares within reach of each case of change on the 1.8 layout, and the report seen failing on a
# layout with the spares of one region removed
ci-ack-report: layout-ack
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 spare-report-ack spare-report-ack-bad

# SRAM clock pulses against accesses on the 1.8 layout, also seen failing on a bad copy
ci-ack-gating: layout-ack
	$(MAKE) --no-print-directory -k SPARE_HOLD=1 check-gating-ack check-gating-ack-bad

# Release 1.0 flow
# Full-size flow through detailed routing, fill and the GDS
ci-layout: layout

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

# Whole sign-off of release 1.0 from a clean checkout: the layout, the command and the project's own
# checks. Every part runs even after a failure, and the target fails if any part failed. make handoff
# leaves the 1.2 views to make signoff-1v2 here.
SIGNOFF_PARTS = handoff signoff-command check-clocks check-abutments check-floorplan signoff-reset-x signoff-scan-shift signoff-equiv

.PHONY: $(SIGNOFF_PARTS)

signoff: layout
	@failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part LP_HANDOFF=0 || { failed=$$((failed + 1)); echo "signoff: $$part FAILED"; }; \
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

# Release 1.6 from a clean checkout, in the same way, as a run of its own: its layout, hand-off views,
# whole configuration, the project's checks, the spare report and the stop record. The gating check
# reads the workload activity of the whole run.
signoff-1v6: layout-repair
	@failed=0; \
	for part in $(REPAIR_SIGNOFF_PARTS); do \
	    echo "signoff-1v6: $$part"; \
	    $(MAKE) --no-print-directory $$part SPARE_HOLD=1 \
	        SPARE_GATING_ACTIVITY=build/signoff_repair/activity/activity.tcl \
	        || { failed=$$((failed + 1)); echo "signoff-1v6: $$part FAILED"; }; \
	done; \
	echo "signoff-1v6: $$failed parts failed"; \
	test $$failed -eq 0

# Release 1.7 from a clean checkout, in the same way, as a run of its own: its layout, hand-off views,
# whole configuration, the project's checks, the spare report, the stop record and the register
# crossing bench. The gating check reads the workload activity of the whole run.
signoff-1v7: layout-hold
	@failed=0; \
	for part in $(HOLD_SIGNOFF_PARTS); do \
	    echo "signoff-1v7: $$part"; \
	    $(MAKE) --no-print-directory $$part SPARE_HOLD=1 \
	        SPARE_GATING_ACTIVITY=build/signoff_hold/activity/activity.tcl \
	        || { failed=$$((failed + 1)); echo "signoff-1v7: $$part FAILED"; }; \
	done; \
	echo "signoff-1v7: $$failed parts failed"; \
	test $$failed -eq 0

# Release 1.8 from a clean checkout, in the same way, as a run of its own: its layout, hand-off views,
# whole configuration, the project's checks, the spare report, the stop record and the new runs with
# their failure on the release 1.7 RTL. The gating check reads the workload activity of the whole
# run.
signoff-1v8: layout-ack
	@failed=0; \
	for part in $(ACK_SIGNOFF_PARTS); do \
	    echo "signoff-1v8: $$part"; \
	    $(MAKE) --no-print-directory $$part SPARE_HOLD=1 \
	        SPARE_GATING_ACTIVITY=build/signoff_ack/activity/activity.tcl \
	        || { failed=$$((failed + 1)); echo "signoff-1v8: $$part FAILED"; }; \
	done; \
	echo "signoff-1v8: $$failed parts failed"; \
	test $$failed -eq 0

# Every release, one run after the other, since DRC has memory for only one whole sign-off at a
# time. Each run goes ahead after a failure of the one before.
SIGNOFF_RUNS = signoff signoff-1v2 signoff-1v3 signoff-1v4 signoff-1v6 signoff-1v7 signoff-1v8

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
