# Continuous integration steps

CI_STEPS = ci-tables ci-function ci-flow ci-early ci-floorplan ci-checks

.PHONY: ci $(CI_STEPS)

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

# Generated tables match their generator
ci-tables:
	python3 scripts/gen_tables.py --check

# Lock, design list, bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) run signoff/kenora_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

# Full-size flow through detailed placement
ci-flow: flow

# Constraints and taps on the placed layout
ci-early: signoff-early

# Floorplan and scan targets, and the check seen failing on a bad layout
ci-floorplan: check-floorplan check-floorplan-bad

# Reset and scan-shift simulations, each also seen failing on a bad case
ci-checks: reset-x reset-x-bad scan-shift scan-shift-bad
