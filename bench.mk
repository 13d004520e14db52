# Bench records

BENCH_DIR = build/bench_stops
BENCH_THREADS ?= 2
CELL_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: stops stops-bad mutant-interp mutant-interp-bad

# Stop-and-restart record
# The stops run on the RTL writes one STOP_EVENT line for each event, and the record is written
# from those lines only when every event is within its limits.
STOPS_SEED ?= 3
STOPS_OUTPUT = $(BENCH_DIR)/stops_seed$(STOPS_SEED).out

stops:
	@mkdir -p $(BENCH_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(RTL_FILES) tb/models/$(SRAM_NAME).v $(BENCH_SOURCES); } > $(BENCH_DIR)/stops.f
	@echo "stops: +test=stops +seed=$(STOPS_SEED) on the RTL, simulator messages in $(BENCH_DIR)/stops_seed$(STOPS_SEED).log"
	@SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(BENCH_DIR)/stops.f \
	    $(BENCH_DIR)/stops_seed$(STOPS_SEED).log +test=stops +seed=$(STOPS_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    | tee $(STOPS_OUTPUT) | grep --line-buffered -E '^STOP_EVENT|stops:|^BENCH'; \
	status=$${PIPESTATUS[0]}; \
	python3 scripts/stops_record.py --log $(STOPS_OUTPUT) --seed $(STOPS_SEED) --status $$status --out runs/stops.rst

# Show the record refusing a run output with a lost event, an unread line and four misses
stops-bad:
	@mkdir -p $(BENCH_DIR); rm -f $(BENCH_DIR)/stops_bad.rst; status=0; \
	python3 scripts/stops_record.py --log tests/cases/stops_bad/stops_seed3.txt --seed 3 \
	    --out $(BENCH_DIR)/stops_bad.rst > $(BENCH_DIR)/stops_bad.log || status=$$?; \
	cat $(BENCH_DIR)/stops_bad.log; \
	found=0; \
	for message in 'line [0-9]* cannot be read' 'stop events have no line: 12, 20' 'fewer than 50' \
	        'event 30: dsp_clk acknowledge after 17 cycles' 'event 31: 2 samples differ' \
	        'event 32: 1 taps differ' 'event 33: no return to service'; do \
	    grep -q "FAIL: .*$$message" $(BENCH_DIR)/stops_bad.log && found=$$((found + 1)); \
	done; \
	if [ $$status -eq 1 ] && [ $$found -eq 7 ] && [ ! -e $(BENCH_DIR)/stops_bad.rst ]; then \
	    echo "PASS: stops_record.py rejected the bad run output on all 7 counts"; \
	else \
	    echo "FAIL: stops_record.py gave exit $$status and reported $$found of 7 faults"; exit 1; \
	fi

# Interpolator mutant proof
# Sign-off's mutant 110 (u_tx_interp.operand_valid stuck at 1) survives the bench. The proof
# compares it with the original interpolator in a miter and must pass in both of its tasks.
MUTANT_DIR = build/bench_mutant_interp
MUTANT_PROOF = python3 tests/mutant_interp/make_mutant.py rtl/tx_interp.sv $(MUTANT_DIR)/tx_interp_mutant.sv

mutant-interp:
	@mkdir -p $(MUTANT_DIR); rm -rf $(MUTANT_DIR)/proof_*
	@$(MUTANT_PROOF) --stuck 1
	@echo "mutant-interp: proving the control and datapath tasks, logs in $(MUTANT_DIR)/proof_*"
	@status=0; sby -f -j 2 --prefix $(MUTANT_DIR)/proof < tests/mutant_interp/mutant_interp.sby \
	    > $(MUTANT_DIR)/proof.log 2>&1 || status=$$?; \
	grep -E '\] (summary|DONE)' $(MUTANT_DIR)/proof.log; \
	passed=$$(grep -c 'DONE (PASS' $(MUTANT_DIR)/proof.log); \
	if [ $$status -eq 0 ] && [ $$passed -eq 2 ]; then \
	    echo "MUTANT-INTERP PASS: mutant 110 changes no output of tx_interp"; \
	else \
	    echo "MUTANT-INTERP FAIL: $$passed of 2 tasks proved (exit $$status), see $(MUTANT_DIR)/proof.log"; exit 1; \
	fi

# Show the proof failing on operand_valid stuck at 0, which acts as mutant 104 and which the bench catches
mutant-interp-bad:
	@mkdir -p $(MUTANT_DIR); rm -rf $(MUTANT_DIR)/proof_*
	@$(MUTANT_PROOF) --stuck 0
	@status=0; sby -f -j 2 --prefix $(MUTANT_DIR)/proof < tests/mutant_interp/mutant_interp.sby \
	    > $(MUTANT_DIR)/proof_bad.log 2>&1 || status=$$?; \
	grep -E 'failed assertion|DONE' $(MUTANT_DIR)/proof_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'proof_control\] DONE (FAIL' $(MUTANT_DIR)/proof_bad.log; then \
	    echo "PASS: the proof found the difference of operand_valid stuck at 0"; \
	else \
	    echo "FAIL: the proof did not reject operand_valid stuck at 0 (exit $$status)"; exit 1; \
	fi
