# Release 1.5 mask check

# The check reads the GDS files as they stand and starts no layout stage.
MASK_BEFORE ?= build/spare/flow/results/6_final.gds
MASK_AFTER ?= build/eco2/flow/results/6_final.gds
MASK_CHECKS_DIR ?= build/eco2/checks
MASK_JOBS ?= 4
MASK_CHECK = $(TASKSET) $(PYTHON_EXE) scripts/mask_check.py --jobs $(MASK_JOBS)

.PHONY: mask-check mask-check-bad

mask-check:
	@mkdir -p $(MASK_CHECKS_DIR)
	$(MASK_CHECK) $(MASK_BEFORE) $(MASK_AFTER) --report $(MASK_CHECKS_DIR)/mask_check.txt

# Show the check failing on a base layer when one standard cell of the released layout moves by a site
MASK_MOVED = $(MASK_CHECKS_DIR)/mask_moved_cell.gds

mask-check-bad:
	@mkdir -p $(MASK_CHECKS_DIR)
	$(TASKSET) $(PYTHON_EXE) tests/cases/gds_move_cell.py $(MASK_BEFORE) $(MASK_MOVED)
	@status=0; $(MASK_CHECK) $(MASK_BEFORE) $(MASK_MOVED) --report $(MASK_CHECKS_DIR)/mask_check_bad.txt \
	    || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^MASK CHECK FAIL: layers below mcon differ: ' $(MASK_CHECKS_DIR)/mask_check_bad.txt; then \
	    echo "PASS: mask_check.py rejected the moved cell on a layer below mcon"; \
	else \
	    echo "FAIL: mask_check.py gave exit $$status on the moved cell, without a layer below mcon"; exit 1; \
	fi
