# Reset and scan checks

CHECKS_DIR = build/checks
PYTHON ?= python3

.PHONY: reset-x reset-x-bad scan-shift scan-shift-bad

# Reset simulation, on the RTL unless RESET_X_NETLIST names a netlist
RESET_X_NETLIST ?=

reset-x:
	$(PYTHON) scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x \
	    $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST))

# Show the check failing on a design whose tx_ready comes from a flop without reset
reset-x-bad:
	@mkdir -p $(CHECKS_DIR); set -o pipefail; status=0; \
	$(PYTHON) scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x_bad --top reset_x_bad \
	    --files tests/cases/reset_x_bad/reset_x_bad.sv | tee $(CHECKS_DIR)/reset_x_bad.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^RESET-X FAIL: .*tx_ready' $(CHECKS_DIR)/reset_x_bad.log; then \
	    echo "PASS: check_reset_x.py rejected the design with an unreset tx_ready"; \
	else \
	    echo "FAIL: check_reset_x.py did not report tx_ready (exit $$status)"; exit 1; \
	fi

# Scan shift simulation on the newest stitched layout, or on SCAN_NETLIST
SCAN_LAYOUT ?= $(RESULTS_DIR)/3_3_place_dp.odb
SCAN_NETLIST ?= $(CHECKS_DIR)/kenora_ec_stitched.v

$(CHECKS_DIR)/kenora_ec_stitched.v: $(SCAN_LAYOUT) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(SCAN_LAYOUT) NETLIST_FILE=$@ $(PNR) -log $(CHECKS_DIR)/write_netlist.log \
	    tests/scan_shift/write_netlist.tcl > /dev/null

scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py $(SCAN_NETLIST) --top kenora_ec --build $(CHECKS_DIR)/scan_shift

# Show the check passing the small reference netlist and failing each copy with one fault
SCAN_BAD_CASES = broken_link falling_inside enable_tied

scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_scan_shift.py tests/cases/scan_shift_bad/reference.v \
	    --build $(CHECKS_DIR)/scan_shift_reference
	@for case in $(SCAN_BAD_CASES); do \
	    status=0; \
	    $(PYTHON) scripts/check_scan_shift.py tests/cases/scan_shift_bad/$$case.v \
	        --build $(CHECKS_DIR)/scan_shift_$$case || status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        echo "FAIL: check_scan_shift.py gave exit $$status on $$case.v, not a fault"; exit 1; \
	    fi; \
	done; \
	echo "PASS: check_scan_shift.py rejected $(words $(SCAN_BAD_CASES)) broken netlists"

# Abutting cells that break npc spacing in the final layout
ABUTMENT_CHECK = $(PYTHON_EXE) scripts/npc_abutments.py --lef $(SC_LEF) --gds $(CELL_GDS)

.PHONY: check-abutments check-abutments-bad

check-abutments: $(RESULTS_DIR)/6_final.odb
	$(ABUTMENT_CHECK) --def $(RESULTS_DIR)/6_final.def

# Show the check failing on an and2_0 abutting an o21ai_0
check-abutments-bad:
	@status=0; $(ABUTMENT_CHECK) --def tests/cases/npc_abutment_bad.def > /dev/null 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "PASS: npc_abutments.py rejected the abutting and2_0 and o21ai_0"; \
	else \
	    echo "FAIL: npc_abutments.py gave exit $$status on the bad case"; exit 1; \
	fi
