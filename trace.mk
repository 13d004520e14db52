# Port traces of releases 1.1 and 1.2

TRACE_DIR = build/trace
TRACE_JOBS ?= 4
TRACE_COMPARE = $(TASKSET) python3 scripts/trace_compare.py --design $(LP_DESIGN) --jobs $(TRACE_JOBS)
TRACE_RUNS = TRACE_JOBS=$(TRACE_JOBS) $(TASKSET) tools/trace_runs.sh

.PHONY: trace-compare trace-compare-bad

# Bench runs of 1.1 and 1.2 with the ports recorded, compared change by change
trace-compare: eco-src lp-src
	@$(TRACE_RUNS) $(TRACE_DIR)/compare 1.1=$(ECO_SRC_DIR) 1.2=$(LP_SRC_DIR)
	@$(TRACE_COMPARE) --folder $(TRACE_DIR)/compare --reference 1.1 --candidate 1.2 \
	    | tee $(TRACE_DIR)/compare.log; exit $${PIPESTATUS[0]}

# Show the comparison failing on a 1.2 copy whose rx_data differs between residuals
# The bench reads rx_data only while rx_valid is high, so it passes this copy, and only the
# trace can catch it.
TRACE_BAD_SRC = $(TRACE_DIR)/bad_src
TRACE_BAD_PATCH = tests/cases/trace_bad/rx_data_bit0.patch

trace-compare-bad: eco-src lp-src
	@rm -rf $(TRACE_BAD_SRC); mkdir -p $(TRACE_BAD_SRC)
	@cp -r $(LP_SRC_DIR)/rtl $(LP_SRC_DIR)/model $(LP_SRC_DIR)/tb $(TRACE_BAD_SRC)/
	@sed 's#"$(LP_SRC_DIR)/#"$(TRACE_BAD_SRC)/#' $(LP_DESIGN) > $(TRACE_BAD_SRC)/design.json
	@patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(TRACE_BAD_SRC) -i $(abspath $(TRACE_BAD_PATCH)) \
	    < /dev/null > $(TRACE_DIR)/bad_patch.log 2>&1 && ! grep -qi 'fuzz\|offset' $(TRACE_DIR)/bad_patch.log \
	    || { cat $(TRACE_DIR)/bad_patch.log; echo "FAIL: $(TRACE_BAD_PATCH) does not apply exactly"; exit 1; }
	@python3 scripts/rebase_design.py $(TRACE_BAD_SRC)
	@$(TRACE_RUNS) $(TRACE_DIR)/bad 1.1=$(ECO_SRC_DIR) 1.2-bad=$(TRACE_BAD_SRC)
	@status=0; $(TRACE_COMPARE) --folder $(TRACE_DIR)/bad --reference 1.1 --candidate 1.2-bad \
	    > $(TRACE_DIR)/bad.log || status=$$?; \
	cat $(TRACE_DIR)/bad.log; \
	if [ $$status -eq 1 ] && grep -q '^differences by port: rx_data [0-9]*$$' $(TRACE_DIR)/bad.log \
	        && grep -q '^TRACE-COMPARE FAIL: [1-9][0-9]* of [0-9]* runs differ, 0 could not be compared' $(TRACE_DIR)/bad.log; then \
	    echo "PASS: the comparison rejected the bad copy on rx_data alone"; \
	else \
	    echo "FAIL: the comparison gave exit $$status and did not reject the bad copy on rx_data alone"; exit 1; \
	fi
