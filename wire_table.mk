# Wire table of the channels and passes

# The table reads a layout folder as it stands and builds none of it, so its targets name no
# layout file as a prerequisite. A region is sized for 85% of its tracks, because in the first
# tables of releases 1.2 and 1.3 four of the six cuts at 90% or more overflowed, and no cut at
# 84% or less overflowed by more than one track.
WIRE_TABLE = $(PYTHON) scripts/wire_table.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) \
    --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --reserves "$(GRT_LAYER_ADJUSTMENTS)" \
    --ce-pattern '$(MACRO_CE_PATTERN)' --history-pattern '$(MACRO_HISTORY_PATTERN)' \
    --east-channel $(firstword $(MACRO_PLACE_CHANNEL)) --target-use 0.85
WIRE_TABLE_COMPACT_FLOW = build/compact/flow
WIRE_TABLE_LP_FLOW = build/lp/flow
WIRE_TABLE_BAD_CASE = tests/cases/wire_table_bad
WIRE_TABLE_BAD_DIR = build/wire_table_bad

.PHONY: wire-table-compact wire-table-lp wire-table-bad wire-table-compact-record wire-table-lp-record

# Each release's table reads that release's settings
wire-table-compact:
	@$(MAKE) --no-print-directory RELEASE_COMPACT=1 wire-table-compact-record

wire-table-lp:
	@$(MAKE) --no-print-directory RELEASE_LP=1 wire-table-lp-record

# Release 1.3, for the record
wire-table-compact-record:
	$(WIRE_TABLE) --layout $(WIRE_TABLE_COMPACT_FLOW) --title "Wire table of release 1.3" \
	    --target "make wire-table-compact" --output runs/wire_table_1v3.rst

# Release 1.2, for comparison
wire-table-lp-record:
	$(WIRE_TABLE) --layout $(WIRE_TABLE_LP_FLOW) --title "Wire table of release 1.2" \
	    --target "make wire-table-lp" --output build/wire_table_lp.rst

# Lay out the small case as a layout folder, its files dated in the order of a run
define wire_table_case
	rm -rf $(WIRE_TABLE_BAD_DIR)/$(1)
	mkdir -p $(WIRE_TABLE_BAD_DIR)/$(1)/results $(WIRE_TABLE_BAD_DIR)/$(1)/reports $(WIRE_TABLE_BAD_DIR)/$(1)/logs
	cp $(WIRE_TABLE_BAD_CASE)/3_3_place_dp.def $(WIRE_TABLE_BAD_DIR)/$(1)/results/
	cp $(WIRE_TABLE_BAD_CASE)/$(2) $(WIRE_TABLE_BAD_DIR)/$(1)/results/5_1_grt.guide
	cp $(WIRE_TABLE_BAD_CASE)/5_1_congestion.rpt $(WIRE_TABLE_BAD_DIR)/$(1)/reports/
	cp $(WIRE_TABLE_BAD_CASE)/5_1_grt.log $(WIRE_TABLE_BAD_DIR)/$(1)/logs/
	touch -d '-3 minutes' $(WIRE_TABLE_BAD_DIR)/$(1)/results/3_3_place_dp.def
	touch -d '-2 minutes' $(WIRE_TABLE_BAD_DIR)/$(1)/results/5_1_grt.guide $(WIRE_TABLE_BAD_DIR)/$(1)/reports/5_1_congestion.rpt
endef

# Expect the table of the small case, then a failure on one guide line without its layer and
# another on a missing congestion report
wire-table-bad:
	$(call wire_table_case,good,5_1_grt.guide)
	$(call wire_table_case,unparsed,5_1_grt_unparsed.guide)
	$(call wire_table_case,missing,5_1_grt.guide)
	rm $(WIRE_TABLE_BAD_DIR)/missing/reports/5_1_congestion.rpt
	@$(WIRE_TABLE) --layout $(WIRE_TABLE_BAD_DIR)/good --output $(WIRE_TABLE_BAD_DIR)/good.rst || \
	    { echo "FAIL: wire_table.py rejected the good case"; exit 1; }
	@set -o pipefail; status=0; \
	$(WIRE_TABLE) --layout $(WIRE_TABLE_BAD_DIR)/unparsed --output $(WIRE_TABLE_BAD_DIR)/unparsed.rst \
	    2>&1 | tee $(WIRE_TABLE_BAD_DIR)/unparsed.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'line 19 not understood' $(WIRE_TABLE_BAD_DIR)/unparsed.log; then \
	    echo "PASS: wire_table.py rejected the guide line without a layer"; \
	else \
	    echo "FAIL: wire_table.py did not reject guide line 19 (exit $$status)"; exit 1; \
	fi
	@set -o pipefail; status=0; \
	$(WIRE_TABLE) --layout $(WIRE_TABLE_BAD_DIR)/missing --output $(WIRE_TABLE_BAD_DIR)/missing.rst \
	    2>&1 | tee $(WIRE_TABLE_BAD_DIR)/missing.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '5_1_congestion.rpt is missing' $(WIRE_TABLE_BAD_DIR)/missing.log; then \
	    echo "PASS: wire_table.py rejected the folder without a congestion report"; \
	else \
	    echo "FAIL: wire_table.py did not report the missing congestion report (exit $$status)"; exit 1; \
	fi
