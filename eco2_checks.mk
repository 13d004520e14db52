# Release 1.5 checks and sign-off

ECO2_CHECKS_DIR = $(ECO2_DIR)/checks
ECO2_HANDOFF_LIST = $(ECO2_FLOW_DIR)/handoff/$(DESIGN_NAME)_spares.txt
ECO2_SPARE_DIR = $(ECO2_CHECKS_DIR)/spare_report

# Cores for the sign-off runs below, or the command's own default when empty
ECO2_SIGNOFF_CORES ?=
ECO2_SIGNOFF = $(TASKSET) $(SIGNOFF) run $(ECO2_CONFIG) $(if $(ECO2_SIGNOFF_CORES),-j $(ECO2_SIGNOFF_CORES))

.PHONY: eco2-function signoff-eco2 check-clocks-eco2 check-floorplan-eco2 check-abutments-eco2 \
        reset-x-eco2-rtl reset-x-eco2 scan-shift-eco2 check-gating-eco2 spare-report-eco2 handoff-eco2 \
        handoff-views-eco2

# Layout
# With ECO2_HOLD=1, as make signoff-1v5 and CI set it after eco2-layout, the checks read the 1.5
# layout as it stands, so that a failed layout is not started again by every check.
ECO2_HOLD ?= 0
eco2_layout = $(if $(filter 1,$(ECO2_HOLD)),,eco2-layout)

# Sub-make of the release's checks with the 1.4 settings and folder, given the 1.5 files by name.
# They get the layout files with -o, so that they never start a stage.
ECO2_CHECK_MAKE = $(SPARE_MAKE) $(addprefix -o ,$(SPARE_LAYOUT_FILES) $(ECO2_FINAL).odb)

# Lock, design list, bench, gate simulation, coverage and mutants on the 1.5 RTL and netlists
eco2-function: eco2-src eco2-synth $(eco2_layout)
	$(ECO2_SIGNOFF) --only lock,design,bench,gatesim,coverage,mutants --out build/signoff_eco2_function

# Checks on the 1.5 layout
check-clocks-eco2: $(eco2_layout)
	@mkdir -p $(ECO2_CHECKS_DIR)/logs
	@$(ECO2_CHECK_MAKE) check-clocks CLOCK_LAYOUT=$(ECO2_FINAL).odb CLOCK_REPORT=$(ECO2_CHECKS_DIR)/6_clocks.txt \
	    LOG_DIR=$(ECO2_CHECKS_DIR)/logs

check-abutments-eco2: $(eco2_layout)
	$(ABUTMENT_CHECK) --def $(ECO2_FINAL).def

# The check traces the scan chains on a placed layout and cannot follow them through the repair
# and hold cells of a routed one, so it reads the 1.4 placement, which 1.5 keeps cell for cell (the
# [frozen] placement and base layers, and the mask check). The chains of the 1.5 netlist itself are
# shifted by scan-shift-eco2.
check-floorplan-eco2: $(eco2_layout)
	@$(ECO2_CHECK_MAKE) check-floorplan-1v4

reset-x-eco2-rtl: eco2-src
	$(PYTHON) scripts/check_reset_x.py --build $(ECO2_CHECKS_DIR)/reset_x --design $(ECO2_DESIGN)

reset-x-eco2: eco2-src $(eco2_layout)
	$(PYTHON) scripts/check_reset_x.py --build $(ECO2_CHECKS_DIR)/reset_x_final --design $(ECO2_DESIGN) \
	    --netlist $(ECO2_FINAL).v

# Shift every chain of the 1.5 layout, whose chains are those of 1.4
scan-shift-eco2: $(eco2_layout)
	@rm -f $(ECO2_CHECKS_DIR)/kenora_ec_stitched.v
	@$(ECO2_CHECK_MAKE) scan-shift CHECKS_DIR=$(ECO2_CHECKS_DIR) SCAN_LAYOUT=$(ECO2_FINAL).odb

# SRAM clock pulses against accesses in the workload activity of the whole 1.5 run
ECO2_GATING_ACTIVITY ?= $(ECO2_SIGNOFF_DIR)/activity/activity.tcl

check-gating-eco2: $(eco2_layout)
	@test -s $(ECO2_GATING_ACTIVITY) || { echo "check-gating-eco2: no activity in $(ECO2_GATING_ACTIVITY)"; exit 1; }
	$(PYTHON) scripts/check_sram_gating.py $(ECO2_GATING_ACTIVITY)

# Spare report of the 1.5 layout: the edit's pins, both legs of every counter bit cleared at its D and
# the load of every net of the edit with sign-off's parasitics at the slow corner, the spares left
# for a later change, and the 1.4 islands all in place
ECO2_SPARE_SPEF = $(ECO2_PATHS_SIGNOFF)/parasitics/ss_100C_1v60.spef

# The first legs of ten counter bits break the slew limit with sign-off's parasitics, which the
# row spare-report-eco2 of signoff/pending lists with its figures. The target then ends OPEN and
# passes only when every failure lies on one of these nets.
ECO2_LISTED_LEGS = _019467_ _038903_ _038909_ _038913_ _038921_ _038923_ _038927_ _038930_ _038931_ _038936_

spare-report-eco2: $(eco2_layout) $(SPARE_ID_SLACK)
	@mkdir -p $(ECO2_SPARE_DIR)
	@test -s $(ECO2_SPARE_SPEF) || { echo "spare-report-eco2: no parasitics in $(ECO2_SPARE_SPEF)"; exit 1; }
	@set -o pipefail; status=0; \
	$(SPARE_REPORT) --def $(ECO2_FINAL).def --netlist $(ECO2_FINAL).v --id-slack $$(cat $(SPARE_ID_SLACK)) \
	    --first-leg rerouted --edit $(ECO2_EDIT) --base-list handoff/spare/$(DESIGN_NAME)_spares.txt \
	    --spef $(ECO2_SPARE_SPEF) --report $(ECO2_SPARE_DIR)/spare_report.txt \
	    --list $(ECO2_SPARE_DIR)/$(DESIGN_NAME)_spares.txt 2>&1 | tee $(ECO2_SPARE_DIR)/spare_report.log || status=$$?; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	unlisted=$$(grep '^FAIL' $(ECO2_SPARE_DIR)/spare_report.log \
	    | grep -v -E "(leg 1 on|edit net) ($$(echo $(ECO2_LISTED_LEGS) | tr ' ' '|'))[:,] " || true); \
	if [ $$status -eq 1 ] && [ -z "$$unlisted" ] \
	        && grep -q '^SPARE REPORT FAIL: clip_clear, edit nets$$' $(ECO2_SPARE_DIR)/spare_report.log; then \
	    echo "SPARE REPORT OPEN: every failure lies on the $(words $(ECO2_LISTED_LEGS)) first legs that signoff/pending lists"; \
	else \
	    echo "spare-report-eco2: failures beyond the listed first legs (exit $$status):"; echo "$$unlisted"; exit 1; \
	fi

# Spare list for the hand-off, with the spares that the edit uses marked
$(ECO2_HANDOFF_LIST): $(ECO2_FINAL).def $(ECO2_EDIT) scripts/spare_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_report.py --list-only --def $< --edit $(ECO2_EDIT) --list $@

# Hand-off views
# The release's hand-off rules on the 1.5 folder, with the SRAM views of the 1.4 layout
ECO2_HANDOFF_MAKE = $(MAKE) --no-print-directory RELEASE_SPARE=1 HANDOFF_FLOW=$(ECO2_FLOW_DIR) \
    VIEW_DIR=$(SPARE_FLOW_DIR)/views $(addprefix -o ,$(SPARE_VIEW_FILES) $(ECO2_FINAL).odb $(ECO2_FINAL).gds)

handoff-eco2: $(eco2_layout)
	@$(ECO2_HANDOFF_MAKE) handoff
	@$(MAKE) --no-print-directory -o $(ECO2_FINAL).def $(ECO2_HANDOFF_LIST)

handoff-views-eco2: $(eco2_layout)
	@$(MAKE) --no-print-directory -o $(ECO2_FINAL).def $(ECO2_HANDOFF_LIST)
	@$(ECO2_HANDOFF_MAKE) handoff-views HANDOFF_COMMITTED=handoff/eco2
	cp $(ECO2_HANDOFF_LIST) handoff/eco2/

# Whole 1.5 configuration
signoff-eco2: eco2-src eco2-synth $(eco2_layout)
	$(ECO2_SIGNOFF) --out $(ECO2_SIGNOFF_DIR)

# Parts of make signoff-1v5 after eco2-layout, which take the 1.5 layout as it left it
ECO2_SIGNOFF_PARTS = eco2-start-check eco2-start-check-bad handoff-eco2 signoff-eco2 eco2-paths check-clocks-eco2 \
    check-abutments-eco2 check-floorplan-eco2 reset-x-eco2-rtl reset-x-eco2 scan-shift-eco2 equiv-eco2 \
    equiv-eco2-bad check-gating-eco2 spare-report-eco2 mask-check mask-check-bad eco2-monitor-words \
    eco2-monitor-words-bad eco2-mutant-proof eco2-mutant-proof-bad eco2-mutants eco2-mutants-bad eco2-old-bench \
    eco2-old-bench-bad

# Picture of the clear's edit beside the configuration registers, with the used spares in red, the
# other spares in yellow and the new wires by layer
.PHONY: layout-image-eco2
layout-image-eco2:
	STAGE_INPUT=$(ECO2_FINAL).def ECO2_EDIT=$(ECO2_EDIT) IMAGE_FILE=runs/eco2_patch.png IMAGE_SIZE=900 \
	    IMAGE_WINDOW="1760 425 2180 700" MACRO_LEF_FILES=$(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef \
	    $(IMAGE) flow/eco2/image_edit.py
