# Release 1.2 checks and sign-off

LP_EQUIV_DIR = build/equiv_lp
LP_STOPS_DIR = build/bench_stops_lp
LP_STOPS_RECORD = runs/stops_1v2.rst
LP_SIGNOFF_DIR = build/signoff_lp
LP_VIEW_FILES = $(addprefix $(LP_FLOW_DIR)/views/,$(SRAM_NAME).lib $(SRAM_NAME).lef)

.PHONY: check-clocks-lp check-floorplan-lp check-abutments-lp reset-x-lp-rtl reset-x-lp scan-shift-lp \
        equiv-lp equiv-lp-bad stops-lp signoff-early-lp handoff-lp handoff-views-lp signoff-lp \
        lp-handoff lp-handoff-views

# Layout stages
# Each check first brings the 1.2 stages it reads up to date through the release flow. With
# LP_HOLD=1, as make signoff-1v2 and CI set it after layout-lp, the layout is read as it stands, so
# that a failed layout is not started again by every check.
LP_HOLD ?= 0
lp_layout = $(if $(filter 1,$(LP_HOLD)),,lp-$(1))

# Sub-make of the checks
# The release's checks run with the 1.2 settings and folder. They get the layout files with -o, so
# that they never start a stage themselves.
LP_LAYOUT_FILES = $(addprefix $(LP_RESULTS_DIR)/,2_3_pdn.odb 3_3_place_dp.odb 6_final.odb 6_final.gds) \
    $(LP_VIEW_FILES)
LP_CHECK_MAKE = $(LP_MAKE) $(addprefix -o ,$(LP_LAYOUT_FILES))

# Checks on the 1.2 layout
check-clocks-lp: $(call lp_layout,finish)
	@mkdir -p $(LP_CHECKS_DIR)/logs
	@$(LP_CHECK_MAKE) check-clocks CLOCK_REPORT=$(LP_CHECKS_DIR)/6_clocks.txt LOG_DIR=$(LP_CHECKS_DIR)/logs

check-floorplan-lp: $(call lp_layout,place)
	@$(LP_CHECK_MAKE) check-floorplan

check-abutments-lp: $(call lp_layout,finish)
	@$(LP_CHECK_MAKE) check-abutments

reset-x-lp-rtl: lp-src
	$(PYTHON) scripts/check_reset_x.py --build $(LP_CHECKS_DIR)/reset_x --design $(LP_DESIGN)

reset-x-lp: lp-src $(call lp_layout,finish)
	$(PYTHON) scripts/check_reset_x.py --build $(LP_CHECKS_DIR)/reset_x_final --design $(LP_DESIGN) \
	    --netlist $(LP_FINAL).v

# Write the stitched netlist on every call, since -o keeps make from seeing a newer layout.
scan-shift-lp: $(call lp_layout,finish)
	@rm -f $(LP_CHECKS_DIR)/kenora_ec_stitched.v
	@$(LP_CHECK_MAKE) scan-shift CHECKS_DIR=$(LP_CHECKS_DIR) SCAN_LAYOUT=$(LP_FINAL).odb

# Equivalence
# The final netlist against the 1.2 RTL, and the proof seen failing on a copy with one gate swapped
LP_EQUIV = EQUIV_DIR=$(LP_EQUIV_DIR) EQUIV_STAGE=6_final

equiv-lp: lp-src $(call lp_layout,finish)
	@$(LP_CHECK_MAKE) equiv $(LP_EQUIV)

equiv-lp-bad: lp-src $(call lp_layout,finish)
	@$(LP_CHECK_MAKE) equiv-bad $(LP_EQUIV)

# Constraints and taps before routing
signoff-early-lp: lp-src $(call lp_layout,place)
	$(TASKSET) $(SIGNOFF) run $(LP_CONFIG) -D flow=$(LP_FLOW_DIR) --early $(LP_RESULTS_DIR)/3_3_place_dp.def \
	    --out build/signoff_lp_early

# Stop-and-restart record
# The stops run of make stops on the 1.2 RTL and bench, written to a record of its own
LP_BENCH_FILES = $(if $(wildcard $(LP_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["bench"]["files"]))'))
LP_STOPS_OUTPUT = $(LP_STOPS_DIR)/stops_seed$(STOPS_SEED).out

stops-lp: lp-src
	@mkdir -p $(LP_STOPS_DIR)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	   echo "-v $(CELL_MODEL_DIR)/primitives.v"; echo "-v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v"; \
	   printf '%s\n' $(LP_RTL_FILES) $(LP_SRC_DIR)/tb/models/$(SRAM_NAME).v $(LP_BENCH_FILES); } > $(LP_STOPS_DIR)/stops.f
	@echo "stops-lp: +test=stops +seed=$(STOPS_SEED) on the 1.2 RTL, simulator messages in $(LP_STOPS_DIR)/stops_seed$(STOPS_SEED).log"
	@SIM_THREADS=$(BENCH_THREADS) tools/simulate.sh kenora_ec_tb $(LP_STOPS_DIR)/stops.f \
	    $(LP_STOPS_DIR)/stops_seed$(STOPS_SEED).log +test=stops +seed=$(STOPS_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    | tee $(LP_STOPS_OUTPUT) | grep --line-buffered -E '^STOP_EVENT|stops:|^BENCH'; \
	status=$${PIPESTATUS[0]}; \
	python3 scripts/stops_record.py --log $(LP_STOPS_OUTPUT) --seed $(STOPS_SEED) --status $$status \
	    --netlist "release 1.2 RTL" --target stops-lp --design $(LP_DESIGN) --sources rtl tb model design.json eco lp \
	    --title "Stop-and-restart record, release 1.2" --out $(LP_STOPS_RECORD)

# Hand-off views
# The release's hand-off rules with HANDOFF_FLOW on the 1.2 folder and FLOW_DIR left on the release.
# That keeps the handoff-eco rule of eco.mk out of the sub-make, which would build the ECO's views
# again. The sub-make reads the SRAM views of the 1.2 layout and never builds them.
LP_HANDOFF_MAKE = $(MAKE) --no-print-directory RELEASE_LP=1 HANDOFF_FLOW=$(LP_FLOW_DIR) \
    VIEW_DIR=$(LP_FLOW_DIR)/views $(addprefix -o ,$(LP_VIEW_FILES))

handoff-lp: $(call lp_layout,gds)
	@$(LP_HANDOFF_MAKE) handoff

handoff-views-lp: $(call lp_layout,gds)
	@$(LP_HANDOFF_MAKE) handoff-views HANDOFF_COMMITTED=handoff/lp

# make handoff in the release folder builds the 1.2 views as well, unless LP_HANDOFF is 0. A make
# whose FLOW_DIR is the 1.2 folder never adds them, since handoff-lp would call itself from there.
LP_HANDOFF ?= 1

ifeq ($(LP_HANDOFF),1)
ifeq ($(HANDOFF_FLOW),$(FLOW_DIR))
ifeq ($(filter %/$(LP_FLOW_DIR),$(abspath $(FLOW_DIR))),)
handoff: handoff-lp
endif
endif
endif

# Send make lp-handoff to these targets, since the pattern rule would run make handoff in the 1.2
# folder, where eco.mk adds the ECO's views.
lp-handoff: handoff-lp
lp-handoff-views: handoff-views-lp

# Whole 1.2 configuration
signoff-lp: lp-src $(call lp_layout,gds)
	$(TASKSET) $(SIGNOFF) run $(LP_CONFIG) -D flow=$(LP_FLOW_DIR) --out $(LP_SIGNOFF_DIR)

# Parts of make signoff-1v2 after layout-lp, which take the 1.2 layout as it left it
LP_SIGNOFF_PARTS = handoff-lp signoff-lp check-clocks-lp check-abutments-lp check-floorplan-lp \
    reset-x-lp-rtl reset-x-lp scan-shift-lp equiv-lp equiv-lp-bad stops-lp trace-compare trace-compare-bad \
    check-gating check-gating-bad
