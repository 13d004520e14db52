# Release 1.6 RTL repairs

# Release 1.6 is a new layout of the release 1.5 function with three RTL repairs: the dsp side's
# read and configuration handshakes forget a round that an hclk reset aborts, the converter FIFOs
# publish no entry that a reset assertion can catch in its capture window, and ahb_readyout is
# low only for a transfer held in its data phase by the reset. Its sources are the release's with
# the patches of releases 1.1, 1.2 and 1.5 and then its own applied, in a copy of their own.
REPAIR_DIR = build/repair
REPAIR_SRC_DIR = $(REPAIR_DIR)/src
REPAIR_DESIGN = $(REPAIR_SRC_DIR)/design.json

.PHONY: repair-src

# Patched sources
# The copy is made again whenever a patch, a released source or the rebase script changes in
# content. Each patch must apply exactly.
REPAIR_PATCHES = $(LP_PATCHES) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard repair/*.patch))
REPAIR_INPUTS = $(REPAIR_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) scripts/rebase_design.py

repair-src: $(REPAIR_SRC_DIR)/inputs.md5

$(REPAIR_SRC_DIR)/inputs.md5: FORCE
	@sums=$$(md5sum $(REPAIR_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "repair-src: $(REPAIR_SRC_DIR) is up to date"; exit 0; fi; \
	rm -rf $(REPAIR_SRC_DIR); mkdir -p $(REPAIR_SRC_DIR); \
	cp -r rtl model tb design.json $(REPAIR_SRC_DIR)/; \
	for patch in $(abspath $(REPAIR_PATCHES)); do \
	    echo "repair-src: applying $$patch"; \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(REPAIR_SRC_DIR) -i $$patch < /dev/null \
	        > $(REPAIR_SRC_DIR)/patch.log 2>&1 || status=$$?; \
	    sed 's/^/  /' $(REPAIR_SRC_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(REPAIR_SRC_DIR)/patch.log; then \
	        echo "repair-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(REPAIR_SRC_DIR); exit 1; \
	    fi; \
	done; \
	rm -f $(REPAIR_SRC_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(REPAIR_SRC_DIR) || { rm -rf $(REPAIR_SRC_DIR); exit 1; }; \
	echo "$$sums" > $@

# Sources of the 1.6 design, read once the copy exists
REPAIR_RTL_FILES = $(if $(wildcard $(REPAIR_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["files"]))'))
REPAIR_BENCH_FILES = $(if $(wildcard $(REPAIR_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["bench"]["files"]))'))

# Layout
# Release 1.6 is laid out by the release 1.4 flow, islands included, with the settings of
# flow/repair/ on top and its own sources, folder, configuration and hand-off folder. Its targets
# are those of release 1.4 run with these settings.
REPAIR_FLOW_DIR = $(REPAIR_DIR)/flow
REPAIR_RESULTS_DIR = $(REPAIR_FLOW_DIR)/results
REPAIR_CONFIG = signoff/kenora_ec_repair.toml
REPAIR_SETTINGS = RELEASE_REPAIR=1 SPARE_DIR=$(REPAIR_DIR) SPARE_CONFIG=$(REPAIR_CONFIG) SPARE_IMAGE=doc/layout_1v6.png \
    SPARE_CHECKS_DIR=build/repair_checks SPARE_EQUIV_DIR=build/equiv_repair SPARE_SIGNOFF_DIR=build/signoff_repair \
    SPARE_GATING_RUN=build/signoff_repair_gating SPARE_GATING_BAD_RUN=build/signoff_repair_gating_bad \
    SPARE_HANDOFF_COMMITTED=handoff/repair SPARE_REPORT_EDIT_BAD= LP_DESIGN=$(REPAIR_DESIGN) \
    LP_RTL_FILES="$(REPAIR_RTL_FILES)"
REPAIR_MAKE = $(MAKE) --no-print-directory $(REPAIR_SETTINGS)

.PHONY: layout-repair layout-image-repair repair-function check-clocks-repair check-abutments-repair \
        check-floorplan-repair check-floorplan-repair-bad reset-x-repair-rtl reset-x-repair scan-shift-repair \
        equiv-repair equiv-repair-bad signoff-early-repair handoff-repair handoff-views-repair \
        check-gating-repair check-gating-repair-bad signoff-repair spare-report-repair spare-report-repair-bad \
        stops-repair

layout-repair: repair-src
	@$(REPAIR_MAKE) layout-spare

# A stage of the 1.6 flow, for example make repair-stage-place
repair-stage-%: repair-src
	@$(REPAIR_MAKE) spare-$*

# Checks, hand-off views and sign-off of the 1.6 layout, by the release 1.4 rules
repair-function: repair-src ; @$(REPAIR_MAKE) spare-function
check-clocks-repair: repair-src ; @$(REPAIR_MAKE) check-clocks-spare
check-abutments-repair: repair-src ; @$(REPAIR_MAKE) check-abutments-spare
check-floorplan-repair: repair-src ; @$(REPAIR_MAKE) check-floorplan-spare
check-floorplan-repair-bad: repair-src ; @$(REPAIR_MAKE) check-floorplan-spare-bad
reset-x-repair-rtl: repair-src ; @$(REPAIR_MAKE) reset-x-spare-rtl
reset-x-repair: repair-src ; @$(REPAIR_MAKE) reset-x-spare
scan-shift-repair: repair-src ; @$(REPAIR_MAKE) scan-shift-spare
equiv-repair: repair-src ; @$(REPAIR_MAKE) equiv-spare
equiv-repair-bad: repair-src ; @$(REPAIR_MAKE) equiv-spare-bad
signoff-early-repair: repair-src ; @$(REPAIR_MAKE) signoff-early-spare
handoff-repair: repair-src ; @$(REPAIR_MAKE) handoff-spare
handoff-views-repair: repair-src ; @$(REPAIR_MAKE) handoff-views-spare
check-gating-repair: repair-src ; @$(REPAIR_MAKE) check-gating-spare
check-gating-repair-bad: repair-src ; @$(REPAIR_MAKE) check-gating-spare-bad
signoff-repair: repair-src ; @$(REPAIR_MAKE) signoff-spare
spare-report-repair-bad: repair-src ; @$(REPAIR_MAKE) spare-report-bad
layout-image-repair: repair-src ; @$(REPAIR_MAKE) layout-image-spare

# Stop-and-restart record
# The stops run of make stops on the 1.6 RTL and bench, written to a record of its own
REPAIR_STOPS_DIR = build/bench_stops_repair
REPAIR_STOPS_OUTPUT = $(REPAIR_STOPS_DIR)/stops_seed$(STOPS_SEED).out

stops-repair: repair-src
	@mkdir -p $(REPAIR_STOPS_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(REPAIR_RTL_FILES) $(REPAIR_SRC_DIR)/tb/models/$(SRAM_NAME).v $(REPAIR_BENCH_FILES); } \
	    > $(REPAIR_STOPS_DIR)/stops.f
	@echo "stops-repair: +test=stops +seed=$(STOPS_SEED) on the 1.6 RTL, simulator messages in $(REPAIR_STOPS_DIR)/stops_seed$(STOPS_SEED).log"
	@SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(REPAIR_STOPS_DIR)/stops.f \
	    $(REPAIR_STOPS_DIR)/stops_seed$(STOPS_SEED).log +test=stops +seed=$(STOPS_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    | tee $(REPAIR_STOPS_OUTPUT) | grep --line-buffered -E '^STOP_EVENT|stops:|^BENCH'; \
	status=$${PIPESTATUS[0]}; \
	python3 scripts/stops_record.py --log $(REPAIR_STOPS_OUTPUT) --seed $(STOPS_SEED) --status $$status \
	    --netlist "release 1.6 RTL" --target stops-repair --design $(REPAIR_DESIGN) \
	    --sources rtl tb model design.json eco lp eco2 repair \
	    --title "Stop-and-restart record, release 1.6" --out runs/stops_1v6.rst

# Parts of make signoff-1v6 after layout-repair, which take the 1.6 layout as it left it
REPAIR_SIGNOFF_PARTS = handoff-repair signoff-repair check-clocks-repair check-abutments-repair \
    check-floorplan-repair check-floorplan-repair-bad reset-x-repair-rtl reset-x-repair scan-shift-repair \
    equiv-repair equiv-repair-bad check-gating-repair check-gating-repair-bad spare-report-repair \
    spare-report-repair-bad stops-repair repair-split repair-split-bad repair-before repair-monitor-words \
    repair-monitor-words-bad

# Release 1.6 bench on the release 1.5 RTL
# The sources of release 1.6 without its RTL patch, so that the new tests can be seen failing on the
# RTL that they were written against.
REPAIR_BASE_DIR = $(REPAIR_DIR)/base
REPAIR_BASE_PATCHES = $(filter-out repair/rtl.patch,$(REPAIR_PATCHES))

.PHONY: repair-base-src repair-split repair-split-bad repair-before

repair-base-src: $(REPAIR_BASE_DIR)/inputs.md5

$(REPAIR_BASE_DIR)/inputs.md5: FORCE
	@sums=$$(md5sum $(REPAIR_BASE_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) \
	    scripts/rebase_design.py) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "repair-base-src: $(REPAIR_BASE_DIR) is up to date"; exit 0; fi; \
	rm -rf $(REPAIR_BASE_DIR); mkdir -p $(REPAIR_BASE_DIR); \
	cp -r rtl model tb design.json $(REPAIR_BASE_DIR)/; \
	for patch in $(abspath $(REPAIR_BASE_PATCHES)); do \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(REPAIR_BASE_DIR) -i $$patch < /dev/null \
	        > $(REPAIR_BASE_DIR)/patch.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(REPAIR_BASE_DIR)/patch.log; then \
	        cat $(REPAIR_BASE_DIR)/patch.log; \
	        echo "repair-base-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(REPAIR_BASE_DIR); exit 1; \
	    fi; \
	done; \
	rm -f $(REPAIR_BASE_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(REPAIR_BASE_DIR) > /dev/null || { rm -rf $(REPAIR_BASE_DIR); exit 1; }; \
	echo "repair-base-src: $(REPAIR_BASE_DIR) holds the release 1.5 RTL with the release 1.6 bench"; \
	echo "$$sums" > $@

# Converter link at a reset assertion
# The unit bench of cnv_link places by hand every value that the flops which the assertion reaches
# can settle to. It must pass on the 1.6 RTL and fail on that of release 1.5, whose register set a
# define selects.
REPAIR_SPLIT_DIR = build/repair_split

define repair_split_run
mkdir -p $(REPAIR_SPLIT_DIR); \
{ $(if $(3),echo +define+$(3);) \
  printf '%s\n' $(1)/rtl/sync_bit.sv $(1)/rtl/reset_sync.sv $(1)/rtl/reset_tree.sv $(1)/rtl/cnv_link.sv \
      $(1)/tb/cnv_link_split_tb.sv; } > $(REPAIR_SPLIT_DIR)/$(2).f; \
echo "$(2): cnv_link_split_tb on $(1), simulator messages in $(REPAIR_SPLIT_DIR)/$(2).log"; \
status=0; SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh cnv_link_split_tb $(REPAIR_SPLIT_DIR)/$(2).f \
    $(REPAIR_SPLIT_DIR)/$(2).log > $(REPAIR_SPLIT_DIR)/$(2).out 2>&1 || status=$$?; \
grep -E 'placements, [0-9]+ failed|^BENCH' $(REPAIR_SPLIT_DIR)/$(2).out
endef

repair-split: repair-src
	@$(call repair_split_run,$(REPAIR_SRC_DIR),split); \
	if [ $$status -eq 0 ] && tail -1 $(REPAIR_SPLIT_DIR)/split.out | grep -qx 'BENCH PASS'; then \
	    echo "REPAIR-SPLIT PASS: every settled value leaves both FIFOs of the 1.6 converter link consistent"; \
	else \
	    echo "REPAIR-SPLIT FAIL: see $(REPAIR_SPLIT_DIR)/split.out (exit $$status)"; exit 1; \
	fi

# Show the bench failing on the release 1.5 converter link, in each of its three scenarios
repair-split-bad: repair-base-src
	@$(call repair_split_run,$(REPAIR_BASE_DIR),split_1v5,SPLIT_RELEASE_1V5); \
	scenarios=$$(grep -cE 'placements, [1-9][0-9]* failed' $(REPAIR_SPLIT_DIR)/split_1v5.out); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(REPAIR_SPLIT_DIR)/split_1v5.out && [ $$scenarios -ge 3 ]; then \
	    echo "PASS: cnv_link_split_tb rejected the release 1.5 converter link in $$scenarios scenarios"; \
	else \
	    echo "FAIL: cnv_link_split_tb did not reject the release 1.5 converter link (exit $$status, $$scenarios scenarios failed)"; \
	    exit 1; \
	fi

# The new bench runs on the release 1.5 RTL
# The aborts run and the register run with its readyout step, which pass on the 1.6 RTL in the
# sign-off's bench, must fail on the RTL of release 1.5 with the faults that they were written for.
REPAIR_BEFORE_DIR = build/repair_before
REPAIR_BASE_RTL_FILES = $(if $(wildcard $(REPAIR_BASE_DIR)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_BASE_DIR)/design.json"))["files"]))'))
REPAIR_BASE_BENCH_FILES = $(if $(wildcard $(REPAIR_BASE_DIR)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_BASE_DIR)/design.json"))["bench"]["files"]))'))

repair-before: repair-base-src
	@mkdir -p $(REPAIR_BEFORE_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(REPAIR_BASE_RTL_FILES) $(REPAIR_BASE_DIR)/tb/models/$(SRAM_NAME).v $(REPAIR_BASE_BENCH_FILES); } \
	    > $(REPAIR_BEFORE_DIR)/bench.f
	@found=0; \
	for entry in 'aborts:READ_DATA reads [0-9a-f]* for index 0x806, expected 0' \
	        'regs:readyout: ahb_readyout is low at [0-9]* of [0-9]* falling edges'; do \
	    run=$${entry%%:*}; message=$${entry#*:}; \
	    echo "repair-before: +test=$$run on the release 1.5 RTL, simulator messages in $(REPAIR_BEFORE_DIR)/$$run.log"; \
	    status=0; SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(REPAIR_BEFORE_DIR)/bench.f \
	        $(REPAIR_BEFORE_DIR)/$$run.log +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	        > $(REPAIR_BEFORE_DIR)/$$run.out 2>&1 || status=$$?; \
	    grep -m2 -E "$$message" $(REPAIR_BEFORE_DIR)/$$run.out | sed 's/^.*\.sv:[0-9]*: //'; \
	    if [ $$status -ne 0 ] && grep -qE "$$message" $(REPAIR_BEFORE_DIR)/$$run.out; then \
	        found=$$((found + 1)); \
	    else \
	        echo "repair-before: the $$run run did not fail on the release 1.5 RTL with its fault (exit $$status)"; \
	    fi; \
	done; \
	if [ $$found -eq 2 ]; then \
	    echo "REPAIR-BEFORE PASS: the aborts and readyout runs fail on the release 1.5 RTL with the faults they cover"; \
	else \
	    echo "REPAIR-BEFORE FAIL: $$found of 2 runs failed as they must"; exit 1; \
	fi

# CLIP_COUNT proof
# The count task starts from any state, so it covers the answer at 0xFFFFFFFF that no run of the
# bench reaches, and an answer of the echo core to a read that an hclk reset has aborted. The reach
# task shows that such an answer occurs, with and without a clip.
REPAIR_MONITOR_DIR = build/repair_monitor_words
REPAIR_MONITOR_COPY = python3 tests/monitor_words_1v6/make_copy.py $(REPAIR_SRC_DIR)/rtl/dsp_regs.sv \
    $(REPAIR_MONITOR_DIR)/dsp_regs.sv
REPAIR_MONITOR_PROOF = sed -e 's|@COPY_DIR@|$(REPAIR_MONITOR_DIR)|' -e 's|@SOURCE_DIR@|$(REPAIR_SRC_DIR)/rtl|' \
    tests/monitor_words_1v6/clip_count.sby | sby -f -j 2 --prefix $(REPAIR_MONITOR_DIR)/proof

.PHONY: repair-monitor-words repair-monitor-words-bad

repair-monitor-words: repair-src
	@mkdir -p $(REPAIR_MONITOR_DIR); rm -rf $(REPAIR_MONITOR_DIR)/proof_*
	@$(REPAIR_MONITOR_COPY)
	@echo "repair-monitor-words: proving the count and reach tasks, logs in $(REPAIR_MONITOR_DIR)/proof_*"
	@status=0; $(REPAIR_MONITOR_PROOF) > $(REPAIR_MONITOR_DIR)/proof.log 2>&1 || status=$$?; \
	grep -E '\] (summary: +reached|DONE)' $(REPAIR_MONITOR_DIR)/proof.log; \
	passed=$$(grep -c 'DONE (PASS' $(REPAIR_MONITOR_DIR)/proof.log); \
	reached=$$(grep -c 'summary: *reached cover statement' $(REPAIR_MONITOR_DIR)/proof.log); \
	if [ $$status -eq 0 ] && [ $$passed -eq 2 ] && [ $$reached -eq 2 ]; then \
	    echo "REPAIR-MONITOR-WORDS PASS: CLIP_COUNT follows its rule at every edge from any state"; \
	else \
	    echo "REPAIR-MONITOR-WORDS FAIL: $$passed of 2 tasks passed, $$reached of 2 covers reached (exit $$status), see $(REPAIR_MONITOR_DIR)/proof.log"; \
	    exit 1; \
	fi

# Show the count task failing on each fault of the count's logic
repair-monitor-words-bad: repair-src
	@mkdir -p $(REPAIR_MONITOR_DIR); found=0; \
	for mutant in clear-index bit-zero saturation-first; do \
	    rm -rf $(REPAIR_MONITOR_DIR)/proof_*; \
	    $(REPAIR_MONITOR_COPY) --mutant $$mutant || exit 1; \
	    status=0; $(REPAIR_MONITOR_PROOF) -T count > $(REPAIR_MONITOR_DIR)/bad_$$mutant.log 2>&1 || status=$$?; \
	    grep -E 'failed assertion|DONE' $(REPAIR_MONITOR_DIR)/bad_$$mutant.log; \
	    if [ $$status -ne 0 ] && grep -q 'proof_count\] DONE (FAIL' $(REPAIR_MONITOR_DIR)/bad_$$mutant.log; then \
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

# Spare report
# The 1.4 plan's report on the 1.6 layout. The case clip_clear, a further change of the counter that
# release 1.5 already clears, finds no spare for bit 31 with both legs within the slew limit, which
# the row spare-report-repair of signoff/pending lists with its figures. The target then ends OPEN
# and passes only when that is the one failure.
REPAIR_SPARE_LOG = build/repair_checks/spare_report_repair.log

spare-report-repair: repair-src
	@mkdir -p $(dir $(REPAIR_SPARE_LOG))
	@set -o pipefail; status=0; $(REPAIR_MAKE) spare-report 2>&1 | tee $(REPAIR_SPARE_LOG) || status=$$?; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	unlisted=$$(grep '^FAIL' $(REPAIR_SPARE_LOG) | grep -v -E '^FAIL  case clip_clear: (bit 31 \(|both legs within the slew limit for no spare at bits 31$$)' || true); \
	if [ -z "$$unlisted" ] && grep -q '^SPARE REPORT FAIL: clip_clear$$' $(REPAIR_SPARE_LOG) \
	        && grep -q '^FAIL  case clip_clear: bit 31 (' $(REPAIR_SPARE_LOG); then \
	    echo "SPARE REPORT OPEN: the one failure is bit 31 of clip_clear, which signoff/pending lists"; \
	else \
	    echo "SPARE REPORT FAIL: failures that signoff/pending does not list, see $(REPAIR_SPARE_LOG)"; exit 1; \
	fi
