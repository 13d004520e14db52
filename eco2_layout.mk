# Release 1.5 layout

# The edit runs on the released 1.4 layout, which make layout-spare rebuilds. Every 1.4 cell stays
# where it is and only the nets whose pins change are routed again, on met1 to met3.
ECO2_EDIT = eco2/edit.tsv
ECO2_START = $(SPARE_RESULTS_DIR)/6_final
ECO2_START_RECORD = runs/release_1.4.rst
ECO2_LOG_DIR = $(ECO2_FLOW_DIR)/logs
ECO2_NETS = $(ECO2_RESULTS_DIR)/6_1_nets.txt
ECO2_TOP_LAYER ?= met3
ECO2_VIEW_FILES = $(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef $(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lib
ECO2_LEFS = $(TECH_LEF) $(SC_LEF) $(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef
ECO2_LAYOUT_INPUTS = $(ECO2_EDIT) flow/eco2/edit.tcl flow/eco2/hold_nets.py flow/eco2/route.tcl \
    flow/eco2/finish.tcl scripts/def_splice.py scripts/check_start.py flow/merge_gds.py \
    flow/spare/antenna_nets.tcl $(ECO2_LAYER_HOOK) $(ECO2_START_RECORD) $(ECO2_START).def $(ECO2_START).v \
    $(ECO2_START).odb
ECO2_HELD = $(TASKSET) openroad -python -exit -threads $(NUM_CORES)
ECO2_ANTENNA_CHECK = $(TASKSET) openroad -exit -no_splash -threads $(NUM_CORES)

.PHONY: eco2-layout eco2-start-check eco2-start-check-bad

# Start check
# The metal of 1.5 is made for the released 1.4 base alone, so the rebuilt 1.4 DEF and netlist
# must equal the checksums of the 1.4 release record.
eco2-start-check:
	@python3 scripts/check_start.py --record $(ECO2_START_RECORD) $(ECO2_START).def $(ECO2_START).v

# Show the check failing on a copy of the 1.4 DEF with one cell moved by a site
ECO2_START_BAD = $(ECO2_DIR)/checks/start_bad/6_final.def

eco2-start-check-bad:
	@mkdir -p $(dir $(ECO2_START_BAD))
	@python3 tests/cases/def_move_cell.py $(ECO2_START).def $(ECO2_START_BAD)
	@cp $(ECO2_START).v $(dir $(ECO2_START_BAD))/6_final.v
	@status=0; python3 scripts/check_start.py --record $(ECO2_START_RECORD) $(ECO2_START_BAD) \
	    $(dir $(ECO2_START_BAD))/6_final.v > $(dir $(ECO2_START_BAD))/check.log 2>&1 || status=$$?; \
	cat $(dir $(ECO2_START_BAD))/check.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  6_final.def: SHA-256" $(dir $(ECO2_START_BAD))/check.log \
	        && grep -q "^PASS  6_final.v" $(dir $(ECO2_START_BAD))/check.log; then \
	    echo "PASS: check_start.py rejected the 1.4 DEF with one cell moved"; \
	else \
	    echo "FAIL: check_start.py did not reject the altered 1.4 DEF (exit $$status)"; exit 1; \
	fi

# Layout
# The stage runs whole when the content of any input changes, and not otherwise.
eco2-layout: eco2-src
	@$(SPARE_MAKE) finish
	@$(MAKE) --no-print-directory $(ECO2_FINAL).gds

$(ECO2_FINAL).gds: FORCE
	@sums=$$(md5sum $(ECO2_LAYOUT_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ -f $(ECO2_RESULTS_DIR)/inputs.md5 ] && [ "$$sums" = "$$(cat $(ECO2_RESULTS_DIR)/inputs.md5)" ]; then \
	    echo "eco2-layout: $(ECO2_FLOW_DIR) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO2_RESULTS_DIR) $(ECO2_REPORTS_DIR) $(ECO2_LOG_DIR); \
	mkdir -p $(ECO2_RESULTS_DIR) $(ECO2_REPORTS_DIR) $(ECO2_LOG_DIR); \
	$(MAKE) --no-print-directory eco2-layout-stages && echo "$$sums" > $(ECO2_RESULTS_DIR)/inputs.md5

.PHONY: eco2-layout-stages
eco2-layout-stages:
	python3 scripts/check_start.py --record $(ECO2_START_RECORD) $(ECO2_START).def $(ECO2_START).v \
	    | tee $(ECO2_LOG_DIR)/6_0_start.log
	STAGE_INPUT=$(ECO2_START).odb ECO2_EDIT=$(ECO2_EDIT) ECO2_NETS=$(ECO2_NETS) RESULTS_DIR=$(ECO2_RESULTS_DIR) \
	    $(PNR) -log $(ECO2_LOG_DIR)/6_1_edit.log flow/eco2/edit.tcl > /dev/null
	@grep '^eco2 edit: [0-9]' $(ECO2_LOG_DIR)/6_1_edit.log
	STAGE_INPUT=$(ECO2_RESULTS_DIR)/6_1_edit.def ECO2_NETS=$(ECO2_NETS) ECO2_LEFS="$(ECO2_LEFS)" \
	    ECO2_SCRATCH_DEF=$(ECO2_RESULTS_DIR)/6_2_held.def \
	    $(ECO2_HELD) flow/eco2/hold_nets.py > $(ECO2_LOG_DIR)/6_2_held.log 2>&1 \
	    || { tail -20 $(ECO2_LOG_DIR)/6_2_held.log; exit 1; }
	@grep '^hold_nets: .* special shapes' $(ECO2_LOG_DIR)/6_2_held.log
	STAGE_INPUT=$(ECO2_RESULTS_DIR)/6_2_held.def ECO2_NETS=$(ECO2_NETS) ECO2_LEFS="$(ECO2_LEFS)" \
	    ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) ECO2_DRC_REPORT=$(ECO2_REPORTS_DIR)/6_3_route_drc.rpt \
	    ECO2_ROUTED_DEF=$(ECO2_RESULTS_DIR)/6_3_routed.def \
	    $(PNR) -log $(ECO2_LOG_DIR)/6_3_route.log flow/eco2/route.tcl > /dev/null
	python3 scripts/def_splice.py --base $(ECO2_RESULTS_DIR)/6_1_edit.def --routed $(ECO2_RESULTS_DIR)/6_3_routed.def \
	    --nets $(ECO2_NETS) --out $(ECO2_FINAL).def > $(ECO2_LOG_DIR)/6_4_splice.log
	@tail -1 $(ECO2_LOG_DIR)/6_4_splice.log
	STAGE_INPUT=$(ECO2_FINAL).def ECO2_LEFS="$(ECO2_LEFS)" ECO2_DRC_REPORT=$(ECO2_REPORTS_DIR)/6_final_drc.rpt \
	    RESULTS_DIR=$(ECO2_RESULTS_DIR) $(PNR) -log $(ECO2_LOG_DIR)/6_final.log flow/eco2/finish.tcl > /dev/null
	@grep '^eco2 finish:' $(ECO2_LOG_DIR)/6_final.log
	STAGE_INPUT=$(ECO2_FINAL).def ANTENNA_REPORT=$(ECO2_REPORTS_DIR)/6_final_antennas.rpt \
	    ANTENNA_NETS=$(ECO2_REPORTS_DIR)/6_final_antenna_nets.txt MACRO_LEF_FILES=$(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef \
	    $(ECO2_ANTENNA_CHECK) -log $(ECO2_LOG_DIR)/6_final_antennas.log flow/spare/antenna_nets.tcl > /dev/null
	@grep '^Antennas:' $(ECO2_LOG_DIR)/6_final_antennas.log
	@if [ -s $(ECO2_REPORTS_DIR)/6_final_antenna_nets.txt ]; then \
	    echo "eco2-layout: nets over an antenna rule: $$(tr '\n' ' ' < $(ECO2_REPORTS_DIR)/6_final_antenna_nets.txt)"; exit 1; \
	fi
	set -o pipefail; STAGE_INPUT=$(ECO2_FINAL).def GDS_FILE=$(ECO2_FINAL).gds \
	    MACRO_LEF_FILES=$(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef $(MERGE) flow/merge_gds.py 2>&1 \
	    | tee $(ECO2_LOG_DIR)/6_gds.log | grep '^merge: wrote'
