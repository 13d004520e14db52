# Release 1.5 function checks

ECO2_FUNCTION_DIR ?= build/eco2_function

.PHONY: eco2-monitor-words eco2-monitor-words-bad eco2-mutant-proof eco2-mutant-proof-bad
.PHONY: eco2-mutants eco2-mutants-bad eco2-old-bench eco2-old-bench-bad

# CLIP_COUNT proof
# The count task starts from any state, so it covers the answer at 0xFFFFFFFF that no run of the
# bench reaches. The reach task shows that such an answer occurs, with and without a clip.
ECO2_MONITOR_DIR = $(ECO2_FUNCTION_DIR)/monitor_words
ECO2_MONITOR_COPY = python3 tests/monitor_words_1v5/make_copy.py $(ECO2_SRC_DIR)/rtl/dsp_regs.sv \
    $(ECO2_MONITOR_DIR)/dsp_regs.sv
ECO2_MONITOR_PROOF = sed -e 's|@COPY_DIR@|$(ECO2_MONITOR_DIR)|' -e 's|@SOURCE_DIR@|$(ECO2_SRC_DIR)/rtl|' \
    tests/monitor_words_1v5/clip_count.sby | sby -f -j 2 --prefix $(ECO2_MONITOR_DIR)/proof

eco2-monitor-words: eco2-src
	@mkdir -p $(ECO2_MONITOR_DIR); rm -rf $(ECO2_MONITOR_DIR)/proof_*
	@$(ECO2_MONITOR_COPY)
	@echo "eco2-monitor-words: proving the count and reach tasks, logs in $(ECO2_MONITOR_DIR)/proof_*"
	@status=0; $(ECO2_MONITOR_PROOF) > $(ECO2_MONITOR_DIR)/proof.log 2>&1 || status=$$?; \
	grep -E '\] (summary: +reached|DONE)' $(ECO2_MONITOR_DIR)/proof.log; \
	passed=$$(grep -c 'DONE (PASS' $(ECO2_MONITOR_DIR)/proof.log); \
	reached=$$(grep -c 'summary: *reached cover statement' $(ECO2_MONITOR_DIR)/proof.log); \
	if [ $$status -eq 0 ] && [ $$passed -eq 2 ] && [ $$reached -eq 2 ]; then \
	    echo "ECO2-MONITOR-WORDS PASS: CLIP_COUNT follows the 1.5 rule at every edge from any state"; \
	else \
	    echo "ECO2-MONITOR-WORDS FAIL: $$passed of 2 tasks passed, $$reached of 2 covers reached (exit $$status), see $(ECO2_MONITOR_DIR)/proof.log"; \
	    exit 1; \
	fi

# Show the count task failing on each fault of the new logic
eco2-monitor-words-bad: eco2-src
	@mkdir -p $(ECO2_MONITOR_DIR); found=0; \
	for mutant in clear-index bit-zero saturation-first; do \
	    rm -rf $(ECO2_MONITOR_DIR)/proof_*; \
	    $(ECO2_MONITOR_COPY) --mutant $$mutant || exit 1; \
	    status=0; $(ECO2_MONITOR_PROOF) -T count > $(ECO2_MONITOR_DIR)/bad_$$mutant.log 2>&1 || status=$$?; \
	    grep -E 'failed assertion|DONE' $(ECO2_MONITOR_DIR)/bad_$$mutant.log; \
	    if [ $$status -ne 0 ] && grep -q 'proof_count\] DONE (FAIL' $(ECO2_MONITOR_DIR)/bad_$$mutant.log; then \
	        found=$$((found + 1)); \
	    else \
	        echo "FAIL: the count task did not reject the $$mutant mutant (exit $$status)"; \
	    fi; \
	done; \
	if [ $$found -eq 3 ]; then \
	    echo "PASS: the proof rejected all 3 mutants"; \
	else \
	    echo "FAIL: the proof rejected $$found of 3 mutants"; exit 1; \
	fi

# Proof of a mutant that changes no output
# A mutant that survives the bench counts only where a miter of dsp_regs and its mutated copy, with
# the echo core answering the reads, proves every output equal from the dsp reset. The miter is
# tests/cases/eco2_mutants/NAME.sby beside the mutant's patch.
ECO2_MUTANT_DIR = $(ECO2_FUNCTION_DIR)/mutants

# Arguments: the mutant's folder, its patch's name and the miter's name
define eco2_mutant_proof
mkdir -p $(1)/proof_copy; \
cp $(ECO2_SRC_DIR)/rtl/dsp_regs.sv $(1)/proof_copy/dsp_regs.sv; \
patch -s -p2 -N -F0 --no-backup-if-mismatch -r - $(1)/proof_copy/dsp_regs.sv \
    < tests/cases/eco2_mutants/$(2).patch \
    && sed -i 's/^module dsp_regs /module dsp_regs_mutant /' $(1)/proof_copy/dsp_regs.sv \
    && mv $(1)/proof_copy/dsp_regs.sv $(1)/proof_copy/dsp_regs_mutant.sv \
    && sed -e "s|@COPY_DIR@|$(1)/proof_copy|" -e "s|@SOURCE_DIR@|$(ECO2_SRC_DIR)/rtl|" \
        tests/cases/eco2_mutants/$(3).sby | sby -f -j 2 --prefix $(1)/proof > $(1)/proof.log 2>&1
endef

ECO2_MUTANT_PROOF_DIR = $(ECO2_FUNCTION_DIR)/mutant_proof

eco2-mutant-proof: eco2-src
	@rm -rf $(ECO2_MUTANT_PROOF_DIR)/good
	@echo "eco2-mutant-proof: answer_without_busy against dsp_regs, log in $(ECO2_MUTANT_PROOF_DIR)/good/proof.log"
	@status=0; $(call eco2_mutant_proof,$(ECO2_MUTANT_PROOF_DIR)/good,answer_without_busy,answer_without_busy) \
	    || status=$$?; \
	grep -E '\] DONE' $(ECO2_MUTANT_PROOF_DIR)/good/proof.log; \
	if [ $$status -eq 0 ] && grep -q '\] DONE (PASS' $(ECO2_MUTANT_PROOF_DIR)/good/proof.log; then \
	    echo "ECO2-MUTANT-PROOF PASS: answer_without_busy changes no output of dsp_regs"; \
	else \
	    echo "ECO2-MUTANT-PROOF FAIL: exit $$status, see $(ECO2_MUTANT_PROOF_DIR)/good/proof.log"; exit 1; \
	fi

# Show the miter failing on answer_without_done, which the bench catches
eco2-mutant-proof-bad: eco2-src
	@rm -rf $(ECO2_MUTANT_PROOF_DIR)/bad
	@status=0; $(call eco2_mutant_proof,$(ECO2_MUTANT_PROOF_DIR)/bad,answer_without_done,answer_without_busy) \
	    || status=$$?; \
	grep -E 'failed assertion|\] DONE' $(ECO2_MUTANT_PROOF_DIR)/bad/proof.log; \
	if [ $$status -ne 0 ] && grep -q '\] DONE (FAIL' $(ECO2_MUTANT_PROOF_DIR)/bad/proof.log; then \
	    echo "PASS: the miter found the difference of answer_without_done"; \
	else \
	    echo "FAIL: the miter did not reject answer_without_done (exit $$status)"; exit 1; \
	fi

# Hand-placed mutants of the new logic
# Each patch of tests/cases/eco2_mutants/ is applied to its own copy of the 1.5 sources, and the
# bench of the 1.5 configuration runs on the copy. A mutant is caught when a run fails. One that
# passes every run must have a proof beside it, else it is a survivor and the target fails. A run
# that cannot be judged (a patch that does not apply, a bench that does not build) fails too.
ECO2_MUTANTS ?= $(sort $(wildcard tests/cases/eco2_mutants/*.patch))
ECO2_MUTANT_JOBS ?= 4

# Arguments: the patches and the folder of the runs
define eco2_mutant_runs
mkdir -p $(2); caught=0; proved=0; survived=0; broken=0; total=0; \
for patch in $(1); do \
    name=$$(basename $$patch .patch); copy=$(2)/$$name; total=$$((total + 1)); \
    rm -rf $$copy; mkdir -p $$copy; cp -r $(ECO2_SRC_DIR) $$copy/src; rm -f $$copy/src/inputs.md5; \
    sed -i 's|$(ECO2_SRC_DIR)/|'$$copy/src/'|g' $$copy/src/design.json; \
    if ! patch -s -p1 -N -F0 --no-backup-if-mismatch -r - -d $$copy/src -i $(CURDIR)/$$patch > $$copy/patch.log 2>&1; then \
        echo "$$name: BROKEN, the patch does not apply exactly, see $$copy/patch.log"; broken=$$((broken + 1)); continue; \
    fi; \
    status=0; \
    $(SIGNOFF) run $(ECO2_CONFIG) -D src=$$copy/src --only bench -j $(ECO2_MUTANT_JOBS) --out $$copy/signoff \
        > $$copy/signoff.log 2>&1 || status=$$?; \
    failed=$$(grep -c '^ *fail run/' $$copy/signoff.log); \
    if grep -q '^FAIL  bench' $$copy/signoff.log && [ $$failed -gt 0 ]; then \
        caught=$$((caught + 1)); \
        echo "$$name: caught, failing runs $$failed, first $$(grep -m1 '^ *fail run/' $$copy/signoff.log | sed 's/^ *fail //' | cut -c1-160)"; \
    elif grep -q '^PASS  bench' $$copy/signoff.log; then \
        if [ -f tests/cases/eco2_mutants/$$name.sby ]; then \
            proof=0; $(call eco2_mutant_proof,$$copy,$$name,$$name) || proof=$$?; \
            if [ $$proof -eq 0 ] && grep -q '\] DONE (PASS' $$copy/proof.log; then \
                proved=$$((proved + 1)); \
                echo "$$name: passes the bench, proved to change no output (see $$copy/proof.log)"; \
            else \
                survived=$$((survived + 1)); \
                echo "$$name: SURVIVOR, passes the bench and its proof fails (exit $$proof), see $$copy/proof.log"; \
            fi; \
        else \
            survived=$$((survived + 1)); \
            echo "$$name: SURVIVOR, passes every run of the bench"; \
        fi; \
    else \
        broken=$$((broken + 1)); \
        echo "$$name: BROKEN, the bench could not be judged (exit $$status), see $$copy/signoff.log"; \
    fi; \
done; \
echo "eco2-mutants: $$caught of $$total caught, $$proved proved to change no output, $$survived survivors, $$broken broken"; \
if [ $$total -gt 0 ] && [ $$caught -gt 0 ] && [ $$((caught + proved)) -eq $$total ]; then \
    echo "ECO2-MUTANTS PASS"; \
else \
    echo "ECO2-MUTANTS FAIL"; exit 1; \
fi
endef

eco2-mutants: eco2-src
	@echo "eco2-mutants: $(words $(ECO2_MUTANTS)) mutants of $(ECO2_SRC_DIR), runs in $(ECO2_MUTANT_DIR)"
	@$(call eco2_mutant_runs,$(ECO2_MUTANTS),$(ECO2_MUTANT_DIR))

# Show the target failing on a mutant that only edits a comment and has no proof
eco2-mutants-bad: eco2-src
	@mkdir -p $(ECO2_FUNCTION_DIR); status=0; \
	( $(call eco2_mutant_runs,tests/cases/eco2_mutants/bad/comment_only.patch,$(ECO2_FUNCTION_DIR)/mutants_bad) ) \
	    > $(ECO2_FUNCTION_DIR)/mutants_bad.log 2>&1 || status=$$?; \
	cat $(ECO2_FUNCTION_DIR)/mutants_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^comment_only: SURVIVOR' $(ECO2_FUNCTION_DIR)/mutants_bad.log; then \
	    echo "PASS: eco2-mutants failed on the surviving comment_only mutant"; \
	else \
	    echo "FAIL: eco2-mutants did not report comment_only as a survivor (exit $$status)"; exit 1; \
	fi

# The 1.4 bench on the 1.5 netlist
# Release 1.4 uses the bench and model of release 1.2. Its monitor run on the 1.5 netlist must fail
# at the CLIP_COUNT check, which shows that the change took effect, and at the ID check of the
# power-up, and nowhere else. The run's own count of errors must equal the lines of those two
# checks, so any other failure, or a run that ends without its verdict, fails the target. The
# netlist runs with the cell models of the PDK in their functional form.
ECO2_OLD_BENCH_NETLIST ?= $(ECO2_FINAL).v
ECO2_OLD_BENCH_DIR ?= $(ECO2_FUNCTION_DIR)/old_bench
ECO2_OLD_BENCH_THREADS ?= 2
ECO2_OLD_BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ECO2_OLD_BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

define eco2_old_bench_run
netlist=$(1); dir=$(2); \
if [ ! -s "$$netlist" ]; then \
    echo "ECO2-OLD-BENCH FAIL: the netlist $$netlist is missing or empty"; exit 1; \
fi; \
bench=$$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["bench"]["files"]))') || exit 1; \
mkdir -p $$dir; \
{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
  echo "-v $(ECO2_OLD_BENCH_CELLS)/primitives.v"; echo "-v $(ECO2_OLD_BENCH_CELLS)/sky130_fd_sc_hd.v"; \
  printf '%s\n' tb/models/$(SRAM_NAME).v $$netlist $(LP_SRC_DIR)/rtl/kenora_tables_pkg.sv $$bench; } > $$dir/old_bench.f; \
echo "eco2-old-bench: the 1.4 bench's monitor run on $$netlist, simulator messages in $$dir/monitor.log"; \
status=0; \
SIM_THREADS=$(ECO2_OLD_BENCH_THREADS) tools/simulate.sh kenora_ec_tb $$dir/old_bench.f $$dir/monitor.log \
    +test=monitor +period_ns=$(ECO2_OLD_BENCH_PERIOD_NS) > $$dir/monitor.out 2> $$dir/simulate.err || status=$$?; \
grep -E 'ID reads|CLIP_COUNT reads|before the dsp reset|^BENCH' $$dir/monitor.out; \
declared=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $$dir/monitor.out); \
identity=$$(grep -c 'ID reads [0-9a-f]*$$' $$dir/monitor.out); \
count=$$(grep -c 'CLIP_COUNT reads [0-9]*, the model gives' $$dir/monitor.out); \
zero=$$(grep -c 'monitor: CLIP_COUNT or the peak is 0 before the dsp reset$$' $$dir/monitor.out); \
if grep -q '^BENCH PASS' $$dir/monitor.out; then \
    echo "ECO2-OLD-BENCH FAIL: the 1.4 bench passes on $$netlist (exit $$status)"; exit 1; \
elif [ -z "$$declared" ]; then \
    echo "ECO2-OLD-BENCH FAIL: the run ended without its verdict (exit $$status), see $$dir/monitor.log"; exit 1; \
elif [ $$status -ne 0 ] && [ $$count -gt 0 ] && [ $$identity -eq 1 ] \
        && [ $$((count + identity + zero)) -eq $$declared ]; then \
    echo "ECO2-OLD-BENCH PASS: the 1.4 bench fails on $$netlist at CLIP_COUNT ($$count mismatched reads, $$zero zero counts before the dsp reset) and at ID, and nowhere else"; \
else \
    echo "ECO2-OLD-BENCH FAIL: $$declared errors, of which $$count CLIP_COUNT reads, $$zero zero counts and $$identity ID reads (exit $$status)"; \
    exit 1; \
fi
endef

eco2-old-bench: lp-src
	@$(call eco2_old_bench_run,$(ECO2_OLD_BENCH_NETLIST),$(ECO2_OLD_BENCH_DIR))

# Show the target failing on a missing netlist and on the 1.4 netlist, where the 1.4 bench passes
eco2-old-bench-bad: lp-src
	@mkdir -p $(ECO2_OLD_BENCH_DIR)_bad; found=0; \
	for netlist in $(ECO2_OLD_BENCH_DIR)_bad/missing.v $(SPARE_FLOW_DIR)/results/6_final.v; do \
	    name=$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v); status=0; \
	    ( $(call eco2_old_bench_run,$$netlist,$(ECO2_OLD_BENCH_DIR)_bad/$$name) ) \
	        > $(ECO2_OLD_BENCH_DIR)_bad/$$name.log 2>&1 || status=$$?; \
	    tail -n 1 $(ECO2_OLD_BENCH_DIR)_bad/$$name.log; \
	    if [ $$status -ne 0 ] && tail -n 1 $(ECO2_OLD_BENCH_DIR)_bad/$$name.log | grep -q '^ECO2-OLD-BENCH FAIL'; then \
	        found=$$((found + 1)); \
	    fi; \
	done; \
	if [ $$found -eq 2 ]; then \
	    echo "PASS: eco2-old-bench failed on the missing netlist and on the 1.4 netlist"; \
	else \
	    echo "FAIL: eco2-old-bench failed on $$found of 2 bad netlists"; exit 1; \
	fi
