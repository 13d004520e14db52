# Flow against sign-off timing

# The table reads a routed layout folder and the folder of a sign-off run with slack in it (make
# signoff-spare, or signoff run CONFIG --only slack --out FOLDER), and builds neither. The flow's
# five worst setup paths of each clock at the slow corner and hold paths at the fast one are looked
# up by startpoint and endpoint in sign-off's table of the same corner.
CORRELATION_LAYOUT ?= $(SPARE_FLOW_DIR)
CORRELATION_SIGNOFF ?= $(SPARE_SIGNOFF_DIR)
CORRELATION_DIR ?= build/correlation
CORRELATION_CORNERS = $(foreach lib,$(SLOW_LIB_FILE) $(FAST_LIB_FILE),$(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(lib))))
CORRELATION_TABLE = $(PYTHON) scripts/timing_correlation.py --corners $(CORRELATION_CORNERS)
CORRELATION_BAD_CASE = tests/cases/timing_correlation_bad
CORRELATION_BAD_DIR = build/correlation_bad

.PHONY: correlation correlation-bad

correlation:
	@mkdir -p $(CORRELATION_DIR)/logs
	@for corner in ss ff; do \
	    PATHS_LAYOUT=$(CORRELATION_LAYOUT)/results/6_final.odb PATHS_CORNER=$$corner \
	    PATHS_REPORT=$(CORRELATION_DIR)/worst_paths_$$corner.txt \
	    MACRO_LIB_FILES=$(CORRELATION_LAYOUT)/views/$(SRAM_NAME).lib \
	        $(PNR) -log $(CORRELATION_DIR)/logs/worst_paths_$$corner.log scripts/worst_paths.tcl \
	        | grep '^worst-paths:' || exit 1; \
	done
	$(CORRELATION_TABLE) --flow $(CORRELATION_DIR)/worst_paths_ss.txt $(CORRELATION_DIR)/worst_paths_ff.txt \
	    --signoff $(CORRELATION_SIGNOFF) --table $(CORRELATION_DIR)/correlation.txt
	@cat $(CORRELATION_DIR)/correlation.txt

# Lay out a sign-off folder of the small case with the slow corner's table given
define correlation_case
	rm -rf $(CORRELATION_BAD_DIR)/$(1)
	mkdir -p $(addprefix $(CORRELATION_BAD_DIR)/$(1)/timing/func/,$(CORRELATION_CORNERS))
	cp $(CORRELATION_BAD_CASE)/report.json $(CORRELATION_BAD_DIR)/$(1)/
	cp $(CORRELATION_BAD_CASE)/$(2) $(CORRELATION_BAD_DIR)/$(1)/timing/func/$(firstword $(CORRELATION_CORNERS))/sta.tsv
	cp $(CORRELATION_BAD_CASE)/sta_ff.tsv $(CORRELATION_BAD_DIR)/$(1)/timing/func/$(lastword $(CORRELATION_CORNERS))/sta.tsv
endef

CORRELATION_BAD_TABLE = $(CORRELATION_TABLE) \
    --flow $(CORRELATION_BAD_CASE)/worst_paths_ss.txt $(CORRELATION_BAD_CASE)/worst_paths_ff.txt

# Expect the table of the small case, then a failure on a flow path that sign-off's table lacks and
# another on a table that ends in the middle of a row
correlation-bad:
	$(call correlation_case,good,sta_ss.tsv)
	$(call correlation_case,missing,sta_ss_missing.tsv)
	$(call correlation_case,truncated,sta_ss_truncated.tsv)
	@$(CORRELATION_BAD_TABLE) --signoff $(CORRELATION_BAD_DIR)/good --table $(CORRELATION_BAD_DIR)/good.txt || \
	    { echo "FAIL: timing_correlation.py rejected the good case"; exit 1; }
	@set -o pipefail; status=0; \
	$(CORRELATION_BAD_TABLE) --signoff $(CORRELATION_BAD_DIR)/missing --table $(CORRELATION_BAD_DIR)/missing.txt \
	    2>&1 | tee $(CORRELATION_BAD_DIR)/missing.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'p_word\[9\].* is not in the sign-off report' $(CORRELATION_BAD_DIR)/missing.log; then \
	    echo "PASS: timing_correlation.py rejected a flow path missing from sign-off's table"; \
	else \
	    echo "FAIL: timing_correlation.py did not reject the missing path"; exit 1; \
	fi
	@set -o pipefail; status=0; \
	$(CORRELATION_BAD_TABLE) --signoff $(CORRELATION_BAD_DIR)/truncated --table $(CORRELATION_BAD_DIR)/truncated.txt \
	    2>&1 | tee $(CORRELATION_BAD_DIR)/truncated.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'truncated' $(CORRELATION_BAD_DIR)/truncated.log; then \
	    echo "PASS: timing_correlation.py rejected a truncated sign-off table"; \
	else \
	    echo "FAIL: timing_correlation.py did not reject the truncated table"; exit 1; \
	fi
