# Monitor word proofs

# RESIDUAL_PEAK and CLIP_COUNT on the patched dsp_regs. The peak task follows the rule from the reset
# at the exact answer edge, which the bench's ports cannot show. The count task starts from any state,
# so it reaches the limit of 0xFFFFFFFF, which no run of the bench reaches.
MONITOR_DIR ?= build/monitor_words
MONITOR_SOURCE = build/eco/src/rtl/dsp_regs.sv
MONITOR_COPY = python3 tests/monitor_words/make_copy.py $(MONITOR_SOURCE) $(MONITOR_DIR)/dsp_regs.sv
MONITOR_PROOF = sed 's|@COPY_DIR@|$(MONITOR_DIR)|' tests/monitor_words/monitor_words.sby \
    | sby -f -j 2 --prefix $(MONITOR_DIR)/proof

.PHONY: monitor-words monitor-words-bad

monitor-words: eco-src
	@mkdir -p $(MONITOR_DIR); rm -rf $(MONITOR_DIR)/proof_*
	@$(MONITOR_COPY)
	@echo "monitor-words: proving the peak and count tasks, logs in $(MONITOR_DIR)/proof_*"
	@status=0; $(MONITOR_PROOF) > $(MONITOR_DIR)/proof.log 2>&1 || status=$$?; \
	grep -E '\] (summary|DONE)' $(MONITOR_DIR)/proof.log; \
	passed=$$(grep -c 'DONE (PASS' $(MONITOR_DIR)/proof.log); \
	if [ $$status -eq 0 ] && [ $$passed -eq 2 ]; then \
	    echo "MONITOR-WORDS PASS: RESIDUAL_PEAK follows its rule and CLIP_COUNT holds at its limit"; \
	else \
	    echo "MONITOR-WORDS FAIL: $$passed of 2 tasks proved (exit $$status), see $(MONITOR_DIR)/proof.log"; exit 1; \
	fi

# Show each task failing on its own fault: a count that wraps, and an answer that takes the residual
# of its own edge
monitor-words-bad: eco-src
	@mkdir -p $(MONITOR_DIR); found=0; \
	for case in saturation:count same-edge:peak; do \
	    mutant=$${case%%:*}; task=$${case##*:}; \
	    rm -rf $(MONITOR_DIR)/proof_*; \
	    $(MONITOR_COPY) --mutant $$mutant || exit 1; \
	    status=0; $(MONITOR_PROOF) > $(MONITOR_DIR)/proof_$$mutant.log 2>&1 || status=$$?; \
	    grep -E 'failed assertion|DONE' $(MONITOR_DIR)/proof_$$mutant.log; \
	    if [ $$status -ne 0 ] && grep -q "proof_$$task\] DONE (FAIL" $(MONITOR_DIR)/proof_$$mutant.log; then \
	        found=$$((found + 1)); \
	    else \
	        echo "FAIL: the $$task task did not reject the $$mutant mutant (exit $$status)"; \
	    fi; \
	done; \
	if [ $$found -eq 2 ]; then \
	    echo "PASS: the proof rejected both mutants"; \
	else \
	    echo "FAIL: the proof rejected $$found of 2 mutants"; exit 1; \
	fi
