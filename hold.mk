# Release 1.7 holding registers

# Release 1.7 is a new layout of the release 1.6 function in which the register port's holding
# registers load only while no request is outstanding, also at an hclk reset's assertion. Its
# sources are those of release 1.6 with the patches of hold/ applied on top, in a copy of their own.
HOLD_DIR = build/hold
HOLD_SRC_DIR = $(HOLD_DIR)/src
HOLD_DESIGN = $(HOLD_SRC_DIR)/design.json

.PHONY: hold-src

# Patched sources
# The copy is made again whenever a patch, a released source or the rebase script changes in
# content. Each patch must apply exactly.
HOLD_PATCHES = $(REPAIR_PATCHES) $(sort $(wildcard hold/*.patch))
HOLD_INPUTS = $(HOLD_PATCHES) design.json $(sort $(shell find rtl model tb -type f)) scripts/rebase_design.py

hold-src: $(HOLD_SRC_DIR)/inputs.md5

$(HOLD_SRC_DIR)/inputs.md5: FORCE
	@sums=$$(md5sum $(HOLD_INPUTS)) || exit 1; \
	if [ -f $@ ] && [ "$$sums" = "$$(cat $@)" ]; then echo "hold-src: $(HOLD_SRC_DIR) is up to date"; exit 0; fi; \
	rm -rf $(HOLD_SRC_DIR); mkdir -p $(HOLD_SRC_DIR); \
	cp -r rtl model tb design.json $(HOLD_SRC_DIR)/; \
	for patch in $(abspath $(HOLD_PATCHES)); do \
	    status=0; \
	    patch -p1 -N -F0 --no-backup-if-mismatch -r - -d $(HOLD_SRC_DIR) -i $$patch < /dev/null \
	        > $(HOLD_SRC_DIR)/patch.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -qi 'fuzz\|reject\|hunk.*failed\|reversed' $(HOLD_SRC_DIR)/patch.log; then \
	        cat $(HOLD_SRC_DIR)/patch.log; \
	        echo "hold-src: $$patch does not apply exactly (exit $$status)"; rm -rf $(HOLD_SRC_DIR); exit 1; \
	    fi; \
	    echo "hold-src: applied $$patch"; \
	done; \
	rm -f $(HOLD_SRC_DIR)/patch.log; \
	python3 scripts/rebase_design.py $(HOLD_SRC_DIR) || { rm -rf $(HOLD_SRC_DIR); exit 1; }; \
	echo "$$sums" > $@

# Sources of the 1.7 design, read once the copy exists
HOLD_RTL_FILES = $(if $(wildcard $(HOLD_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HOLD_DESIGN)"))["files"]))'))
HOLD_BENCH_FILES = $(if $(wildcard $(HOLD_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HOLD_DESIGN)"))["bench"]["files"]))'))

# Layout
# Release 1.7 is laid out by the release 1.6 flow, islands and second slew round included, with its
# own sources, folder, configuration and hand-off folder. Its targets are those of release 1.4 run
# with these settings.
HOLD_FLOW_DIR = $(HOLD_DIR)/flow
HOLD_RESULTS_DIR = $(HOLD_FLOW_DIR)/results
HOLD_CONFIG = signoff/kenora_ec_hold.toml
HOLD_SETTINGS = RELEASE_REPAIR=1 SPARE_DIR=$(HOLD_DIR) SPARE_CONFIG=$(HOLD_CONFIG) SPARE_IMAGE=doc/layout_1v7.png \
    SPARE_CHECKS_DIR=build/hold_checks SPARE_EQUIV_DIR=build/equiv_hold SPARE_SIGNOFF_DIR=build/signoff_hold \
    SPARE_GATING_RUN=build/signoff_hold_gating SPARE_GATING_BAD_RUN=build/signoff_hold_gating_bad \
    SPARE_HANDOFF_COMMITTED=handoff/hold SPARE_REPORT_EDIT_BAD= LP_DESIGN=$(HOLD_DESIGN) \
    LP_RTL_FILES="$(HOLD_RTL_FILES)"
HOLD_MAKE = $(MAKE) --no-print-directory $(HOLD_SETTINGS)

.PHONY: layout-hold layout-image-hold check-clocks-hold check-abutments-hold check-floorplan-hold \
        check-floorplan-hold-bad reset-x-hold-rtl reset-x-hold scan-shift-hold equiv-hold equiv-hold-bad \
        signoff-early-hold handoff-hold handoff-views-hold check-gating-hold check-gating-hold-bad signoff-hold \
        spare-report-hold spare-report-hold-bad stops-hold

layout-hold: hold-src
	@$(HOLD_MAKE) layout-spare

# A stage of the 1.7 flow, for example make hold-stage-place
hold-stage-%: hold-src
	@$(HOLD_MAKE) spare-$*

# Checks, hand-off views and sign-off of the 1.7 layout, by the release 1.4 rules
check-clocks-hold: hold-src ; @$(HOLD_MAKE) check-clocks-spare
check-abutments-hold: hold-src ; @$(HOLD_MAKE) check-abutments-spare
check-floorplan-hold: hold-src ; @$(HOLD_MAKE) check-floorplan-spare
check-floorplan-hold-bad: hold-src ; @$(HOLD_MAKE) check-floorplan-spare-bad
reset-x-hold-rtl: hold-src ; @$(HOLD_MAKE) reset-x-spare-rtl
reset-x-hold: hold-src ; @$(HOLD_MAKE) reset-x-spare
scan-shift-hold: hold-src ; @$(HOLD_MAKE) scan-shift-spare
equiv-hold: hold-src ; @$(HOLD_MAKE) equiv-spare
equiv-hold-bad: hold-src ; @$(HOLD_MAKE) equiv-spare-bad
signoff-early-hold: hold-src ; @$(HOLD_MAKE) signoff-early-spare
handoff-hold: hold-src ; @$(HOLD_MAKE) handoff-spare
handoff-views-hold: hold-src ; @$(HOLD_MAKE) handoff-views-spare
check-gating-hold: hold-src ; @$(HOLD_MAKE) check-gating-spare
check-gating-hold-bad: hold-src ; @$(HOLD_MAKE) check-gating-spare-bad
signoff-hold: hold-src ; @$(HOLD_MAKE) signoff-spare
spare-report-hold-bad: hold-src ; @$(HOLD_MAKE) spare-report-bad
layout-image-hold: hold-src ; @$(HOLD_MAKE) layout-image-spare

# Stop-and-restart record
# The stops run of make stops on the 1.7 RTL and bench, written to a record of its own
HOLD_STOPS_DIR = build/bench_stops_hold
HOLD_STOPS_OUTPUT = $(HOLD_STOPS_DIR)/stops_seed$(STOPS_SEED).out

stops-hold: hold-src
	@mkdir -p $(HOLD_STOPS_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(HOLD_RTL_FILES) $(HOLD_SRC_DIR)/tb/models/$(SRAM_NAME).v $(HOLD_BENCH_FILES); } \
	    > $(HOLD_STOPS_DIR)/stops.f
	@echo "stops-hold: +test=stops +seed=$(STOPS_SEED) on the 1.7 RTL, simulator messages in $(HOLD_STOPS_DIR)/stops_seed$(STOPS_SEED).log"
	@SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(HOLD_STOPS_DIR)/stops.f \
	    $(HOLD_STOPS_DIR)/stops_seed$(STOPS_SEED).log +test=stops +seed=$(STOPS_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    | tee $(HOLD_STOPS_OUTPUT) | grep --line-buffered -E '^STOP_EVENT|stops:|^BENCH'; \
	status=$${PIPESTATUS[0]}; \
	python3 scripts/stops_record.py --log $(HOLD_STOPS_OUTPUT) --seed $(STOPS_SEED) --status $$status \
	    --netlist "release 1.7 RTL" --target stops-hold --design $(HOLD_DESIGN) \
	    --sources rtl tb model design.json eco lp eco2 repair hold \
	    --title "Stop-and-restart record, release 1.7" --out runs/stops_1v7.rst

# Register crossing at an hclk reset assertion
# The unit bench of ahb_regs and dsp_regs places at the hclk edge of the assertion every value that
# the flops which the reset reaches can settle to, in a configuration update that the dsp side has
# taken and in a pending read. It must pass on the 1.7 RTL and fail on that of release 1.6, whose
# flop set a define selects.
HOLD_SPLIT_DIR = build/hold_split

define hold_split_run
mkdir -p $(HOLD_SPLIT_DIR); \
{ $(if $(3),echo +define+$(3);) \
  printf '%s\n' $(1)/rtl/sync_bit.sv $(1)/rtl/reset_sync.sv $(1)/rtl/ahb_regs.sv $(1)/rtl/dsp_regs.sv \
      $(HOLD_SRC_DIR)/tb/regs_split_tb.sv; } > $(HOLD_SPLIT_DIR)/$(2).f; \
echo "$(2): regs_split_tb on $(1)/rtl, simulator messages in $(HOLD_SPLIT_DIR)/$(2).log"; \
status=0; SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh regs_split_tb $(HOLD_SPLIT_DIR)/$(2).f \
    $(HOLD_SPLIT_DIR)/$(2).log > $(HOLD_SPLIT_DIR)/$(2).out 2>&1 || status=$$?; \
grep -E 'placements, [0-9]+ failed|^BENCH' $(HOLD_SPLIT_DIR)/$(2).out
endef

.PHONY: hold-split hold-split-bad hold-unchanged

hold-split: hold-src
	@$(call hold_split_run,$(HOLD_SRC_DIR),split); \
	if [ $$status -eq 0 ] && tail -1 $(HOLD_SPLIT_DIR)/split.out | grep -qx 'BENCH PASS'; then \
	    echo "HOLD-SPLIT PASS: no settled value changes the 1.7 holding registers or read index under the dsp side"; \
	else \
	    echo "HOLD-SPLIT FAIL: see $(HOLD_SPLIT_DIR)/split.out (exit $$status)"; exit 1; \
	fi

# Show the bench failing on the release 1.6 register port, in both scenarios
hold-split-bad: hold-src repair-src
	@$(call hold_split_run,$(REPAIR_SRC_DIR),split_1v6,REGS_SPLIT_RELEASE_1V6); \
	scenarios=$$(grep -cE 'placements, [1-9][0-9]* failed' $(HOLD_SPLIT_DIR)/split_1v6.out); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(HOLD_SPLIT_DIR)/split_1v6.out && [ $$scenarios -ge 2 ]; then \
	    echo "PASS: regs_split_tb rejected the release 1.6 register port in $$scenarios scenarios"; \
	else \
	    echo "FAIL: regs_split_tb did not reject the release 1.6 register port (exit $$status, $$scenarios scenarios failed)"; \
	    exit 1; \
	fi

# The 1.6 checks of the converter link and of CLIP_COUNT run on the 1.6 copy, which must hold the
# same cnv_link and dsp_regs as the 1.7 copy for them to stand for release 1.7
hold-unchanged: hold-src repair-src
	@for file in cnv_link.sv dsp_regs.sv; do \
	    if cmp -s $(REPAIR_SRC_DIR)/rtl/$$file $(HOLD_SRC_DIR)/rtl/$$file; then \
	        echo "hold-unchanged: $$file is the same in releases 1.6 and 1.7"; \
	    else \
	        echo "hold-unchanged: $$file differs between releases 1.6 and 1.7"; exit 1; \
	    fi; \
	done

# Parts of make signoff-1v7 after layout-hold, which take the 1.7 layout as it left it
HOLD_SIGNOFF_PARTS = handoff-hold signoff-hold check-clocks-hold check-abutments-hold check-floorplan-hold \
    check-floorplan-hold-bad reset-x-hold-rtl reset-x-hold scan-shift-hold equiv-hold equiv-hold-bad \
    check-gating-hold check-gating-hold-bad spare-report-hold spare-report-hold-bad stops-hold hold-split \
    hold-split-bad hold-unchanged repair-split repair-monitor-words repair-monitor-words-bad

# Spare report
# The 1.4 plan's report on the 1.7 layout. The case clip_clear, a further change of the counter that
# release 1.5 already clears, finds no spare for bit 11 with both legs within the slew limit, which
# the row spare-report-hold of signoff/pending lists with its figures. The target then ends OPEN
# and passes only when that is the one failure.
HOLD_SPARE_LOG = build/hold_checks/spare_report_hold.log

spare-report-hold: hold-src
	@mkdir -p $(dir $(HOLD_SPARE_LOG))
	@set -o pipefail; status=0; $(HOLD_MAKE) spare-report 2>&1 | tee $(HOLD_SPARE_LOG) || status=$$?; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	unlisted=$$(grep '^FAIL' $(HOLD_SPARE_LOG) | grep -v -E '^FAIL  case clip_clear: (bit 11 \(|both legs within the slew limit for no spare at bits 11$$)' || true); \
	if [ -z "$$unlisted" ] && grep -q '^SPARE REPORT FAIL: clip_clear$$' $(HOLD_SPARE_LOG) \
	        && grep -q '^FAIL  case clip_clear: bit 11 (' $(HOLD_SPARE_LOG); then \
	    echo "SPARE REPORT OPEN: the one failure is bit 11 of clip_clear, which signoff/pending lists"; \
	else \
	    echo "SPARE REPORT FAIL: failures that signoff/pending does not list, see $(HOLD_SPARE_LOG)"; exit 1; \
	fi
