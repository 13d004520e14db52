# Release 1.8 stop rounds

# Release 1.8 is a new layout of the release 1.7 function in which the converter link serves only at
# a stop round that the dsp side has released, and dsp_stop_ack rises only while such a round is
# open. Its sources are those of release 1.7 with the patches of ack/ applied on top, in a copy of
# their own.
ACK_DIR = build/ack
ACK_SRC_DIR = $(ACK_DIR)/src
ACK_DESIGN = $(ACK_SRC_DIR)/design.json

.PHONY: ack-src

# Patched sources
# The copy is made again whenever a patch, a released source or the rebase script changes in
# content. Each patch must apply exactly.
ACK_PATCHES = $(HOLD_PATCHES) $(sort $(wildcard ack/*.patch))
ACK_INPUTS = $(ACK_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) scripts/rebase_design.py

ack-src: $(ACK_SRC_DIR)/inputs.md5

$(ACK_SRC_DIR)/inputs.md5: FORCE
	@sums=$$(md5sum $(ACK_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "ack-src: $(ACK_SRC_DIR) is up to date"; exit 0; fi; \
	rm -rf $(ACK_SRC_DIR); mkdir -p $(ACK_SRC_DIR); \
	cp -r rtl model tb design.json $(ACK_SRC_DIR)/; \
	for patch in $(abspath $(ACK_PATCHES)); do \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(ACK_SRC_DIR) -i $$patch < /dev/null \
	        > $(ACK_SRC_DIR)/patch.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(ACK_SRC_DIR)/patch.log; then \
	        cat $(ACK_SRC_DIR)/patch.log; \
	        echo "ack-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(ACK_SRC_DIR); exit 1; \
	    fi; \
	    echo "ack-src: applied $$patch"; \
	done; \
	rm -f $(ACK_SRC_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(ACK_SRC_DIR) || { rm -rf $(ACK_SRC_DIR); exit 1; }; \
	echo "$$sums" > $@

# Sources of the 1.8 design, read once the copy exists
ACK_RTL_FILES = $(if $(wildcard $(ACK_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACK_DESIGN)"))["files"]))'))
ACK_BENCH_FILES = $(if $(wildcard $(ACK_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACK_DESIGN)"))["bench"]["files"]))'))

# Layout
# Release 1.8 is laid out by the release 1.6 flow, islands and second slew round included, with its
# pins held at their 1.7 places and its own sources, folder, configuration and hand-off folder. Its
# targets are those of release 1.4 run with these settings.
ACK_FLOW_DIR = $(ACK_DIR)/flow
ACK_RESULTS_DIR = $(ACK_FLOW_DIR)/results
ACK_CONFIG = signoff/kenora_ec_ack.toml
ACK_SETTINGS = RELEASE_REPAIR=1 RELEASE_ACK=1 SPARE_DIR=$(ACK_DIR) SPARE_CONFIG=$(ACK_CONFIG) SPARE_IMAGE=doc/layout_1v8.png \
    SPARE_CHECKS_DIR=build/ack_checks SPARE_EQUIV_DIR=build/equiv_ack SPARE_SIGNOFF_DIR=build/signoff_ack \
    SPARE_GATING_RUN=build/signoff_ack_gating SPARE_GATING_BAD_RUN=build/signoff_ack_gating_bad \
    SPARE_HANDOFF_COMMITTED=handoff/ack SPARE_REPORT_EDIT_BAD= LP_DESIGN=$(ACK_DESIGN) \
    LP_RTL_FILES="$(ACK_RTL_FILES)"
ACK_MAKE = $(MAKE) --no-print-directory $(ACK_SETTINGS)

.PHONY: layout-ack layout-image-ack check-clocks-ack check-abutments-ack check-floorplan-ack \
        check-floorplan-ack-bad reset-x-ack-rtl reset-x-ack scan-shift-ack equiv-ack equiv-ack-bad \
        signoff-early-ack handoff-ack handoff-views-ack check-gating-ack check-gating-ack-bad signoff-ack \
        spare-report-ack spare-report-ack-bad stops-ack

layout-ack: ack-src
	@$(ACK_MAKE) layout-spare

# A stage of the 1.8 flow, for example make ack-stage-place
ack-stage-%: ack-src
	@$(ACK_MAKE) spare-$*

# Checks, hand-off views and sign-off of the 1.8 layout, by the release 1.4 rules
check-clocks-ack: ack-src ; @$(ACK_MAKE) check-clocks-spare
check-abutments-ack: ack-src ; @$(ACK_MAKE) check-abutments-spare
check-floorplan-ack: ack-src ; @$(ACK_MAKE) check-floorplan-spare
check-floorplan-ack-bad: ack-src ; @$(ACK_MAKE) check-floorplan-spare-bad
reset-x-ack-rtl: ack-src ; @$(ACK_MAKE) reset-x-spare-rtl
reset-x-ack: ack-src ; @$(ACK_MAKE) reset-x-spare
scan-shift-ack: ack-src ; @$(ACK_MAKE) scan-shift-spare
equiv-ack: ack-src ; @$(ACK_MAKE) equiv-spare
equiv-ack-bad: ack-src ; @$(ACK_MAKE) equiv-spare-bad
signoff-early-ack: ack-src ; @$(ACK_MAKE) signoff-early-spare
handoff-ack: ack-src ; @$(ACK_MAKE) handoff-spare
handoff-views-ack: ack-src ; @$(ACK_MAKE) handoff-views-spare
check-gating-ack: ack-src ; @$(ACK_MAKE) check-gating-spare
check-gating-ack-bad: ack-src ; @$(ACK_MAKE) check-gating-spare-bad
signoff-ack: ack-src ; @$(ACK_MAKE) signoff-spare
spare-report-ack-bad: ack-src ; @$(ACK_MAKE) spare-report-bad
layout-image-ack: ack-src ; @$(ACK_MAKE) layout-image-spare

# Stop-and-restart record
# The stops run of make stops on the 1.8 RTL and bench, written to a record of its own
ACK_STOPS_DIR = build/bench_stops_ack
ACK_STOPS_OUTPUT = $(ACK_STOPS_DIR)/stops_seed$(STOPS_SEED).out

stops-ack: ack-src
	@mkdir -p $(ACK_STOPS_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(ACK_RTL_FILES) $(ACK_SRC_DIR)/tb/models/$(SRAM_NAME).v $(ACK_BENCH_FILES); } \
	    > $(ACK_STOPS_DIR)/stops.f
	@echo "stops-ack: +test=stops +seed=$(STOPS_SEED) on the 1.8 RTL, simulator messages in $(ACK_STOPS_DIR)/stops_seed$(STOPS_SEED).log"
	@SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(ACK_STOPS_DIR)/stops.f \
	    $(ACK_STOPS_DIR)/stops_seed$(STOPS_SEED).log +test=stops +seed=$(STOPS_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    | tee $(ACK_STOPS_OUTPUT) | grep --line-buffered -E '^STOP_EVENT|stops:|^BENCH'; \
	status=$${PIPESTATUS[0]}; \
	python3 scripts/stops_record.py --log $(ACK_STOPS_OUTPUT) --seed $(STOPS_SEED) --status $$status \
	    --netlist "release 1.8 RTL" --target stops-ack --design $(ACK_DESIGN) \
	    --sources rtl tb model design.json eco lp eco2 repair hold ack \
	    --title "Stop-and-restart record, release 1.8" --out runs/stops_1v8.rst

# Release 1.8 bench on the release 1.7 RTL
# The sources of release 1.8 without its RTL patch, so that the new run can be seen failing on the
# RTL that it was written against.
ACK_BASE_DIR = $(ACK_DIR)/base
ACK_BASE_PATCHES = $(filter-out ack/rtl.patch,$(ACK_PATCHES))
ACK_BASE_RTL_FILES = $(if $(wildcard $(ACK_BASE_DIR)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACK_BASE_DIR)/design.json"))["files"]))'))
ACK_BASE_BENCH_FILES = $(if $(wildcard $(ACK_BASE_DIR)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACK_BASE_DIR)/design.json"))["bench"]["files"]))'))

.PHONY: ack-base-src ack-before ack-split ack-unchanged

ack-base-src: $(ACK_BASE_DIR)/inputs.md5

$(ACK_BASE_DIR)/inputs.md5: FORCE
	@sums=$$(md5sum $(ACK_BASE_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) \
	    scripts/rebase_design.py) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "ack-base-src: $(ACK_BASE_DIR) is up to date"; exit 0; fi; \
	rm -rf $(ACK_BASE_DIR); mkdir -p $(ACK_BASE_DIR); \
	cp -r rtl model tb design.json $(ACK_BASE_DIR)/; \
	for patch in $(abspath $(ACK_BASE_PATCHES)); do \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(ACK_BASE_DIR) -i $$patch < /dev/null \
	        > $(ACK_BASE_DIR)/patch.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(ACK_BASE_DIR)/patch.log; then \
	        cat $(ACK_BASE_DIR)/patch.log; \
	        echo "ack-base-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(ACK_BASE_DIR); exit 1; \
	    fi; \
	done; \
	rm -f $(ACK_BASE_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(ACK_BASE_DIR) > /dev/null || { rm -rf $(ACK_BASE_DIR); exit 1; }; \
	echo "ack-base-src: $(ACK_BASE_DIR) holds the release 1.7 RTL with the release 1.8 bench"; \
	echo "$$sums" > $@

# The restop run must fail on the release 1.7 RTL with the fault that it was written for
ACK_BEFORE_DIR = build/ack_before
ACK_BEFORE_MESSAGE = in the converter cycle that ends at

ack-before: ack-base-src
	@mkdir -p $(ACK_BEFORE_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(ACK_BASE_RTL_FILES) $(ACK_BASE_DIR)/tb/models/$(SRAM_NAME).v $(ACK_BASE_BENCH_FILES); } \
	    > $(ACK_BEFORE_DIR)/bench.f
	@echo "ack-before: +test=restop on the release 1.7 RTL, simulator messages in $(ACK_BEFORE_DIR)/restop.log"
	@status=0; SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(ACK_BEFORE_DIR)/bench.f \
	    $(ACK_BEFORE_DIR)/restop.log +test=restop +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ACK_BEFORE_DIR)/restop.out 2> $(ACK_BEFORE_DIR)/restop.err || status=$$?; \
	grep -m2 -F "$(ACK_BEFORE_MESSAGE)" $(ACK_BEFORE_DIR)/restop.out | sed 's/^.*\.sv:[0-9]*: //'; \
	grep -E 'restop: [0-9]+ rounds' $(ACK_BEFORE_DIR)/restop.out; \
	tail -n 1 $(ACK_BEFORE_DIR)/restop.out; \
	if [ $$status -ne 0 ] && grep -qF "$(ACK_BEFORE_MESSAGE)" $(ACK_BEFORE_DIR)/restop.out; then \
	    echo "ACK-BEFORE PASS: the restop run fails on the release 1.7 RTL with the fault it covers"; \
	else \
	    echo "ACK-BEFORE FAIL: the restop run did not fail on the release 1.7 RTL with its fault (exit $$status)"; exit 1; \
	fi

# Converter link at a reset assertion
# The release 1.6 unit bench of cnv_link, run on the 1.8 link, whose stop logic it drives idle
ack-split: ack-src
	@$(call repair_split_run,$(ACK_SRC_DIR),split_1v8); \
	if [ $$status -eq 0 ] && tail -1 $(REPAIR_SPLIT_DIR)/split_1v8.out | grep -qx 'BENCH PASS'; then \
	    echo "ACK-SPLIT PASS: every settled value leaves both FIFOs of the 1.8 converter link consistent"; \
	else \
	    echo "ACK-SPLIT FAIL: see $(REPAIR_SPLIT_DIR)/split_1v8.out (exit $$status)"; exit 1; \
	fi

# The register crossing bench and the CLIP_COUNT proof run on the 1.7 and 1.6 copies, which must
# hold the same register port as the 1.8 copy for them to stand for release 1.8. Only cnv_link may
# differ between releases 1.7 and 1.8.
ack-unchanged: ack-src hold-src
	@differ=0; \
	for path in $(HOLD_SRC_DIR)/rtl/*.sv; do \
	    file=$$(basename $$path); \
	    if cmp -s $$path $(ACK_SRC_DIR)/rtl/$$file; then continue; fi; \
	    if [ $$file = cnv_link.sv ]; then \
	        echo "ack-unchanged: cnv_link.sv differs between releases 1.7 and 1.8, as it must"; \
	    else \
	        echo "ack-unchanged: $$file differs between releases 1.7 and 1.8"; differ=$$((differ + 1)); \
	    fi; \
	done; \
	if [ $$(ls $(HOLD_SRC_DIR)/rtl/*.sv | wc -l) -ne $$(ls $(ACK_SRC_DIR)/rtl/*.sv | wc -l) ]; then \
	    echo "ack-unchanged: the two releases hold different RTL files"; differ=$$((differ + 1)); \
	fi; \
	if cmp -s $(HOLD_SRC_DIR)/rtl/cnv_link.sv $(ACK_SRC_DIR)/rtl/cnv_link.sv; then \
	    echo "ack-unchanged: cnv_link.sv is the same in releases 1.7 and 1.8"; differ=$$((differ + 1)); \
	fi; \
	if [ $$differ -eq 0 ]; then \
	    echo "ACK-UNCHANGED PASS: releases 1.7 and 1.8 differ in cnv_link.sv alone"; \
	else \
	    echo "ACK-UNCHANGED FAIL: $$differ differences other than cnv_link.sv"; exit 1; \
	fi

# Converter link stop bench
# The unit bench of cnv_link works the stop handshake at the link's ports over eight seeds. It must
# pass on the 1.8 link and fail on that of release 1.7.
ACK_STOPS_DIR = build/ack_stops
ACK_STOPS_SEEDS = 1 2 3 4 5 6 7 8
ACK_STOPS_MESSAGE = dac_valid and dsp_stop_ack are high together

define ack_stops_run
mkdir -p $(ACK_STOPS_DIR); \
printf '%s\n' $(1)/rtl/sync_bit.sv $(1)/rtl/cnv_link.sv $(1)/tb/cnv_link_stops_tb.sv > $(ACK_STOPS_DIR)/$(2).f; \
passed=0; failed=0; \
for seed in $(ACK_STOPS_SEEDS); do \
    status=0; SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh cnv_link_stops_tb $(ACK_STOPS_DIR)/$(2).f \
        $(ACK_STOPS_DIR)/$(2)_seed$$seed.log +seed=$$seed > $(ACK_STOPS_DIR)/$(2)_seed$$seed.out \
        2> $(ACK_STOPS_DIR)/$(2)_seed$$seed.err || status=$$?; \
    last=$$(tail -n 1 $(ACK_STOPS_DIR)/$(2)_seed$$seed.out); \
    echo "$(2): seed $$seed, exit $$status, $$last"; \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); fi; \
    if [ $$status -ne 0 ] && [ "$$last" = "BENCH FAIL" ]; then failed=$$((failed + 1)); fi; \
done
endef

.PHONY: ack-stops ack-stops-bad

ack-stops: ack-src
	@echo "ack-stops: cnv_link_stops_tb on the 1.8 link, seeds $(ACK_STOPS_SEEDS), output in $(ACK_STOPS_DIR)"
	@$(call ack_stops_run,$(ACK_SRC_DIR),stops_1v8); \
	grep -h 'worst' $(ACK_STOPS_DIR)/stops_1v8_seed*.out; \
	if [ $$passed -eq $(words $(ACK_STOPS_SEEDS)) ]; then \
	    echo "ACK-STOPS PASS: the 1.8 link meets every stop check in $$passed seeds"; \
	else \
	    echo "ACK-STOPS FAIL: $$passed of $(words $(ACK_STOPS_SEEDS)) seeds passed"; exit 1; \
	fi

# Show the bench failing on the release 1.7 link, with the acknowledge high in a cycle in service
ack-stops-bad: ack-base-src
	@echo "ack-stops-bad: cnv_link_stops_tb on the 1.7 link, seeds $(ACK_STOPS_SEEDS), output in $(ACK_STOPS_DIR)"
	@$(call ack_stops_run,$(ACK_BASE_DIR),stops_1v7); \
	grep -h -F '$(ACK_STOPS_MESSAGE)' $(ACK_STOPS_DIR)/stops_1v7_seed*.out | head -n 2; \
	found=$$(cat $(ACK_STOPS_DIR)/stops_1v7_seed*.out | grep -c -F '$(ACK_STOPS_MESSAGE)'); \
	if [ $$failed -eq $(words $(ACK_STOPS_SEEDS)) ] && [ $$found -gt 0 ]; then \
	    echo "PASS: cnv_link_stops_tb rejected the release 1.7 link in every seed, $$found times with the acknowledge high in service"; \
	else \
	    echo "FAIL: cnv_link_stops_tb did not reject the release 1.7 link ($$failed of $(words $(ACK_STOPS_SEEDS)) seeds failed, $$found such lines)"; \
	    exit 1; \
	fi

# Parts of make signoff-1v8 after layout-ack, which take the 1.8 layout as it left it
ACK_SIGNOFF_PARTS = handoff-ack signoff-ack check-clocks-ack check-abutments-ack check-floorplan-ack \
    check-floorplan-ack-bad reset-x-ack-rtl reset-x-ack scan-shift-ack equiv-ack equiv-ack-bad \
    check-gating-ack check-gating-ack-bad spare-report-ack spare-report-ack-bad stops-ack ack-before \
    ack-stops ack-stops-bad ack-split ack-unchanged hold-split hold-split-bad hold-unchanged repair-split-bad repair-monitor-words \
    repair-monitor-words-bad

# Spare report
# The 1.4 plan's report on the 1.8 layout. The case clip_clear, a further change of the counter that
# release 1.5 already clears, finds no spare for bits 5, 7, 9 and 31 with both legs within the
# slew limit, which the row spare-report-ack of signoff/pending lists with its figures. The target
# then ends OPEN and passes only when those are the one failure.
ACK_SPARE_LOG = build/ack_checks/spare_report_ack.log
ACK_SPARE_BITS = 5, 7, 9, 31

spare-report-ack: ack-src
	@mkdir -p $(dir $(ACK_SPARE_LOG))
	@set -o pipefail; status=0; $(ACK_MAKE) spare-report 2>&1 | tee $(ACK_SPARE_LOG) || status=$$?; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	unlisted=$$(grep '^FAIL' $(ACK_SPARE_LOG) \
	    | grep -v -E '^FAIL  case clip_clear: (bit (5|7|9|31) \(|both legs within the slew limit for no spare at bits $(ACK_SPARE_BITS)$$)' || true); \
	listed=$$(grep -c -E '^FAIL  case clip_clear: bit (5|7|9|31) \(' $(ACK_SPARE_LOG)); \
	if [ -z "$$unlisted" ] && grep -q '^SPARE REPORT FAIL: clip_clear$$' $(ACK_SPARE_LOG) && [ $$listed -ge 1 ]; then \
	    echo "SPARE REPORT OPEN: the only failures are bits $(ACK_SPARE_BITS) of clip_clear, which signoff/pending lists"; \
	else \
	    echo "SPARE REPORT FAIL: failures that signoff/pending does not list, see $(ACK_SPARE_LOG)"; exit 1; \
	fi
