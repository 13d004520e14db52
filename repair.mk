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
# Release 1.6 is laid out by the release 1.4 flow, islands included, with its own sources, folder,
# configuration and hand-off folder. Its targets are those of release 1.4 run with these settings.
REPAIR_FLOW_DIR = $(REPAIR_DIR)/flow
REPAIR_RESULTS_DIR = $(REPAIR_FLOW_DIR)/results
REPAIR_CONFIG = signoff/kenora_ec_repair.toml
REPAIR_SETTINGS = SPARE_DIR=$(REPAIR_DIR) SPARE_CONFIG=$(REPAIR_CONFIG) SPARE_IMAGE=doc/layout_1v6.png \
    SPARE_CHECKS_DIR=build/repair_checks SPARE_EQUIV_DIR=build/equiv_repair SPARE_SIGNOFF_DIR=build/signoff_repair \
    SPARE_GATING_RUN=build/signoff_repair_gating SPARE_GATING_BAD_RUN=build/signoff_repair_gating_bad \
    SPARE_HANDOFF_COMMITTED=handoff/repair LP_DESIGN=$(REPAIR_DESIGN) LP_RTL_FILES="$(REPAIR_RTL_FILES)"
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
spare-report-repair: repair-src ; @$(REPAIR_MAKE) spare-report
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
    spare-report-repair-bad stops-repair
