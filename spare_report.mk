# Release 1.4 spare report

SPARE_CHECKS_DIR ?= build/spare_checks
SPARE_HANDOFF_LIST ?= $(SPARE_FLOW_DIR)/handoff/$(DESIGN_NAME)_spares.txt
SPARE_REPORT_DIR = $(SPARE_CHECKS_DIR)/spare_report
SPARE_ID_SLACK = $(SPARE_REPORT_DIR)/id_slack.txt

.PHONY: spare-report spare-report-bad

# Report on the final DEF and netlist, with the slow-corner cells, the layer RC of the platform and
# the slew limit of the functional constraints
SPARE_REPORT = $(PYTHON) scripts/spare_report.py --liberty $(SLOW_LIB_FILE) --lef $(SC_LEF) \
    --lef $(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef --rc $(PLATFORM_DIR)/setRC.tcl --sdc constraints/kenora_ec_func.sdc

# Setup slack at the slow corner of the flop that registers bit 8 of the read data, the endpoint of
# the ID version change, from the flow's extraction of the final layout
$(SPARE_ID_SLACK): $(SPARE_FINAL).odb scripts/spare_id_slack.tcl constraints/kenora_ec_func.sdc
	@mkdir -p $(@D)
	@SLACK_LAYOUT=$< SLACK_PIN='u_ahb_regs.rdata_q\[8\]*/D' SLACK_FILE=$@ \
	    MACRO_LIB_FILES=$(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lib \
	    $(PNR) -log $(SPARE_REPORT_DIR)/id_slack.log scripts/spare_id_slack.tcl | grep '^spare-id-slack:'
	@test -s $@

spare-report: $(call spare_layout,finish) $(SPARE_ID_SLACK)
	@mkdir -p $(SPARE_REPORT_DIR)
	$(SPARE_REPORT) --def $(SPARE_FINAL).def --netlist $(SPARE_FINAL).v --id-slack $$(cat $(SPARE_ID_SLACK)) \
	    --report $(SPARE_REPORT_DIR)/spare_report.txt --list $(SPARE_REPORT_DIR)/$(DESIGN_NAME)_spares.txt

# Bad case: a copy of the final DEF and netlist without the islands within 400 um of the
# configuration registers' region. The report must fail there on the counter clear and on the
# control bits of those registers.
SPARE_BAD_DIR = $(SPARE_CHECKS_DIR)/spare_bad_region

$(SPARE_BAD_DIR)/6_final.def $(SPARE_BAD_DIR)/6_final.v &: $(SPARE_FINAL).def $(SPARE_FINAL).v \
        tests/cases/spare_bad_region.py
	@mkdir -p $(SPARE_BAD_DIR)
	$(PYTHON) tests/cases/spare_bad_region.py $(SPARE_FINAL).def $(SPARE_FINAL).v \
	    $(SPARE_BAD_DIR)/6_final.def $(SPARE_BAD_DIR)/6_final.v --unit 'u_dsp_regs.*' --margin 400

spare-report-bad: $(call spare_layout,finish) $(SPARE_BAD_DIR)/6_final.def $(SPARE_ID_SLACK)
	@status=0; $(SPARE_REPORT) --def $(SPARE_BAD_DIR)/6_final.def --netlist $(SPARE_BAD_DIR)/6_final.v \
	    --id-slack $$(cat $(SPARE_ID_SLACK)) --report $(SPARE_BAD_DIR)/spare_report.txt \
	    > $(SPARE_BAD_DIR)/spare_report.log 2>&1 || status=$$?; \
	grep -E "^FAIL  case (clip_clear|ctrl_dsp): |^SPARE REPORT" $(SPARE_BAD_DIR)/spare_report.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  case clip_clear: and2 for bits 1-31, " $(SPARE_BAD_DIR)/spare_report.log \
	        && grep -q "^FAIL  case clip_clear: [0-9]* and2 within reach of region " $(SPARE_BAD_DIR)/spare_report.log \
	        && grep -q "^FAIL  case ctrl_dsp: mux2 short at " $(SPARE_BAD_DIR)/spare_report.log \
	        && grep -q "^SPARE REPORT FAIL: .*ctrl_dsp.*clip_clear" $(SPARE_BAD_DIR)/spare_report.log; then \
	    echo "PASS: spare_report.py rejected the 1.4 layout without the spares beside u_dsp_regs"; \
	else \
	    echo "FAIL: spare_report.py did not reject the 1.4 layout without the spares beside u_dsp_regs" \
	        "(exit $$status), see $(SPARE_BAD_DIR)/spare_report.log"; \
	    exit 1; \
	fi

# Spare list for the hand-off, one line a spare with its kind, island and place
$(SPARE_HANDOFF_LIST): $(SPARE_FINAL).def scripts/spare_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_report.py --list-only --def $< --list $@
