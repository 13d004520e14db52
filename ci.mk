# Continuous integration and sign-off

CI_STEPS = ci-tables ci-function ci-eco-function ci-layout ci-early ci-floorplan ci-checks ci-equiv ci-signoff \
    ci-eco-layout

.PHONY: ci signoff $(CI_STEPS)

# Run every step, even after a failure, and end with the plain count
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

# Constraints and taps on the placed layout
ci-early: signoff-early

# Floorplan and scan targets, and the check seen failing on a bad layout
ci-floorplan: check-floorplan check-floorplan-bad

# Reset and scan-shift simulations on the RTL and the final netlist, clock skew and insertion,
# abutting cells against npc spacing, the abstract's pins and supplies, the stop record's
# reader and the interpolator mutant's proof, each also seen failing on a bad case
ci-checks: ci-layout
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FINAL_LAYOUT)
	$(MAKE) --no-print-directory check-clocks check-abutments
	$(MAKE) --no-print-directory reset-x-bad scan-shift-bad check-clocks-bad check-abstract-bad check-abutments-bad
	$(MAKE) --no-print-directory stops-bad mutant-interp mutant-interp-bad

# Last netlist of the flow proved equal to the RTL, and the proof seen failing on a changed netlist
ci-equiv: ci-layout
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_final
	$(MAKE) --no-print-directory equiv-bad

# Unconstrained endpoints, unmatched constraints, macros, supplies, unrouted nets, router
# violations and slack on the routed layout, and the committed hand-off views equal to the
# built ones; misses that signoff/pending lists leave it open
ci-signoff: ci-layout
	$(MAKE) --no-print-directory handoff
	$(SIGNOFF) run signoff/kenora_ec.toml --only sdc,constrained,exceptions,macros,grid,routing,parasitics,slack,rebuilt \
	    --out build/signoff_layout

# Whole sign-off from a clean checkout: the release layout, the command and the project's own checks,
# then the ECO layout on it and the same for the ECO. Every part runs even after a failure, and the
# target fails if any part failed.
SIGNOFF_PARTS = handoff signoff-command check-clocks check-abutments check-floorplan signoff-reset-x signoff-scan-shift signoff-equiv

.PHONY: $(SIGNOFF_PARTS)

signoff: layout
	@failed=0; \
	for part in $(SIGNOFF_PARTS) eco-layout; do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part || { failed=$$((failed + 1)); echo "signoff: $$part FAILED"; }; \
	done; \
	for part in $(ECO_SIGNOFF_PARTS); do \
	    echo "signoff: $$part"; \
	    $(MAKE) --no-print-directory $$part ECO_HOLD=1 || { failed=$$((failed + 1)); echo "signoff: $$part FAILED"; }; \
	done; \
	echo "signoff: $$failed parts failed"; \
	test $$failed -eq 0

signoff-command:
	$(SIGNOFF) run signoff/kenora_ec.toml --out build/signoff

signoff-reset-x:
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(FINAL_NETLIST)

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FINAL_LAYOUT)

signoff-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_final
