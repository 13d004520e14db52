# Spare report

SPARE_CHECKS_DIR ?= build/spare_checks
SPARE_HANDOFF_LIST ?= $(SPARE_FLOW_DIR)/handoff/$(DESIGN_NAME)_spares.txt
SPARE_REPORT_DIR = $(SPARE_CHECKS_DIR)/spare_report
SPARE_ID_SLACK = $(SPARE_REPORT_DIR)/id_slack.txt

.PHONY: spare-report spare-report-bad spare-report-legs-bad spare-report-edit-bad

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

# Counter bits that a metal-only change carries without a direct and2, and existing nets that gain a
# branch to a spare (NET=INSTANCE or NET=INSTANCE/PIN), as its edit list decides them. Release 1.5 cuts
# bit 14 one gate further up and gives bit 30 a buffer of load strip 34 on its first leg, which the
# report's model puts 0.1 fF over the limit. The old D driver of a counter bit is loaded with its net
# as it stands plus the branch (kept), or with its net rerouted to the spare without the flop
# (rerouted), as the edit does.
SPARE_CUT_BITS ?= 14 30
SPARE_BRANCHES ?=
SPARE_FIRST_LEG ?= rerouted
SPARE_EDIT_OPTIONS = --first-leg $(SPARE_FIRST_LEG) $(if $(strip $(SPARE_CUT_BITS)),--cut-bits '$(SPARE_CUT_BITS)') \
    $(foreach branch,$(SPARE_BRANCHES),--branch '$(branch)')

spare-report: $(call spare_layout,finish) $(SPARE_ID_SLACK)
	@mkdir -p $(SPARE_REPORT_DIR)
	$(SPARE_REPORT) --def $(SPARE_FINAL).def --netlist $(SPARE_FINAL).v --id-slack $$(cat $(SPARE_ID_SLACK)) \
	    $(SPARE_EDIT_OPTIONS) --report $(SPARE_REPORT_DIR)/spare_report.txt \
	    --list $(SPARE_REPORT_DIR)/$(DESIGN_NAME)_spares.txt

# Bad case: a copy of the final DEF and netlist without the islands within 400 um of the
# configuration registers' region. The report must fail there on the counter clear and on the
# control bits of those registers.
SPARE_BAD_DIR = $(SPARE_CHECKS_DIR)/spare_bad_region

$(SPARE_BAD_DIR)/6_final.def $(SPARE_BAD_DIR)/6_final.v &: $(SPARE_FINAL).def $(SPARE_FINAL).v \
        tests/cases/spare_bad_region.py
	@mkdir -p $(SPARE_BAD_DIR)
	$(PYTHON) tests/cases/spare_bad_region.py $(SPARE_FINAL).def $(SPARE_FINAL).v \
	    $(SPARE_BAD_DIR)/6_final.def $(SPARE_BAD_DIR)/6_final.v --unit 'u_dsp_regs.*' --margin 400

# The edit mode's bad cases apply the edit lists of release 1.5, which name nets of the 1.4 netlist,
# so a later layout leaves them out by an empty SPARE_REPORT_EDIT_BAD.
SPARE_REPORT_EDIT_BAD = spare-report-edit-bad

spare-report-bad: $(call spare_layout,finish) $(SPARE_BAD_DIR)/6_final.def $(SPARE_ID_SLACK) \
        spare-report-legs-bad $(SPARE_REPORT_EDIT_BAD)
	@status=0; $(SPARE_REPORT) --def $(SPARE_BAD_DIR)/6_final.def --netlist $(SPARE_BAD_DIR)/6_final.v \
	    --id-slack $$(cat $(SPARE_ID_SLACK)) --report $(SPARE_BAD_DIR)/spare_report.txt \
	    > $(SPARE_BAD_DIR)/spare_report.log 2>&1 || status=$$?; \
	grep -E "^FAIL  case (clip_clear|ctrl_dsp): [^b]|^FAIL  case clip_clear: both|^SPARE REPORT" $(SPARE_BAD_DIR)/spare_report.log; \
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

# Bad case: a copy of the final DEF with every island moved at least 160 um from the counter flops.
# Each spare still reaches its flop, so the single-leg rule of release 1.4 passes, but the counter's
# weak D drivers can no longer drive out to the islands, and the clear must fail on both legs.
SPARE_LEGS_BAD_DIR = $(SPARE_CHECKS_DIR)/spare_bad_legs

$(SPARE_LEGS_BAD_DIR)/6_final.def $(SPARE_LEGS_BAD_DIR)/6_final.v &: $(SPARE_FINAL).def $(SPARE_FINAL).v \
        tests/cases/spare_bad_legs.py
	@mkdir -p $(SPARE_LEGS_BAD_DIR)
	$(PYTHON) tests/cases/spare_bad_legs.py $(SPARE_FINAL).def $(SPARE_FINAL).v \
	    $(SPARE_LEGS_BAD_DIR)/6_final.def $(SPARE_LEGS_BAD_DIR)/6_final.v --distance 160

spare-report-legs-bad: $(call spare_layout,finish) $(SPARE_LEGS_BAD_DIR)/6_final.def $(SPARE_ID_SLACK)
	@status=0; $(SPARE_REPORT) --def $(SPARE_LEGS_BAD_DIR)/6_final.def --netlist $(SPARE_LEGS_BAD_DIR)/6_final.v \
	    --id-slack $$(cat $(SPARE_ID_SLACK)) --report $(SPARE_LEGS_BAD_DIR)/spare_report.txt \
	    > $(SPARE_LEGS_BAD_DIR)/spare_report.log 2>&1 || status=$$?; \
	grep -E "^Rule of the spare's own leg|^Both legs: |^FAIL  case clip_clear: both legs|^SPARE REPORT" \
	    $(SPARE_LEGS_BAD_DIR)/spare_report.log; \
	if [ $$status -eq 1 ] && grep -q "^Rule of the spare's own leg alone, as release 1.4 counted it: pass" \
	        $(SPARE_LEGS_BAD_DIR)/spare_report.log \
	        && grep -q "^FAIL  case clip_clear: bit [0-9]* (.*): nothing carries it, best free .*, leg 1 " \
	        $(SPARE_LEGS_BAD_DIR)/spare_report.log \
	        && grep -q "^SPARE REPORT FAIL: clip_clear$$" $(SPARE_LEGS_BAD_DIR)/spare_report.log; then \
	    echo "PASS: spare_report.py rejected the clear on leg 1 where the spare's own leg alone passes"; \
	else \
	    echo "FAIL: spare_report.py did not reject the clear on leg 1 with the islands moved off the counter" \
	        "(exit $$status), see $(SPARE_LEGS_BAD_DIR)/spare_report.log"; \
	    exit 1; \
	fi

# Edit mode on copies of the final layout with a small edit applied. The report must accept the edit
# of counter bit 1 through an and2 of the nearest cluster, reject the same edit on bit 30, whose old
# xnor2_1 driver cannot reach that cluster, reject the bit 1 list on the unedited layout, and reject
# the layout with moved islands against the spare list of the final layout.
SPARE_EDIT_DIR = $(SPARE_CHECKS_DIR)/spare_edit
SPARE_EDIT_RUN = $(SPARE_REPORT) --id-slack $$(cat $(SPARE_ID_SLACK)) --base-list $(SPARE_EDIT_DIR)/base_spares.txt

$(SPARE_EDIT_DIR)/%.def $(SPARE_EDIT_DIR)/%.v &: tests/cases/spare_edit_%.tsv $(SPARE_FINAL).def $(SPARE_FINAL).v \
        tests/cases/spare_bad_legs.py
	@mkdir -p $(SPARE_EDIT_DIR)
	$(PYTHON) tests/cases/spare_bad_legs.py $(SPARE_FINAL).def $(SPARE_FINAL).v \
	    $(SPARE_EDIT_DIR)/$*.def $(SPARE_EDIT_DIR)/$*.v --edit $<

$(SPARE_EDIT_DIR)/base_spares.txt: $(SPARE_FINAL).def scripts/spare_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_report.py --list-only --def $< --list $@

spare-report-edit-bad: $(call spare_layout,finish) $(SPARE_EDIT_DIR)/near.def $(SPARE_EDIT_DIR)/far.def \
        $(SPARE_EDIT_DIR)/base_spares.txt $(SPARE_LEGS_BAD_DIR)/6_final.def $(SPARE_ID_SLACK)
	@failed=0; dir=$(SPARE_EDIT_DIR); \
	status=0; $(SPARE_EDIT_RUN) --def $$dir/near.def --netlist $$dir/near.v --edit tests/cases/spare_edit_near.tsv \
	    --report $$dir/near.txt --list $$dir/near_spares.txt > $$dir/near.log 2>&1 || status=$$?; \
	grep "^SPARE REPORT" $$dir/near.log; \
	[ $$status -eq 0 ] && grep -q "^spare_cluster_03_13 and2_2 .* used$$" $$dir/near_spares.txt \
	    || { echo "FAIL: the bit 1 edit was not accepted (exit $$status), see $$dir/near.log"; failed=1; }; \
	status=0; $(SPARE_EDIT_RUN) --def $$dir/far.def --netlist $$dir/far.v --edit tests/cases/spare_edit_far.tsv \
	    --report $$dir/far.txt > $$dir/far.log 2>&1 || status=$$?; \
	grep "^SPARE REPORT" $$dir/far.log; \
	[ $$status -eq 1 ] && grep -q "^FAIL  case clip_clear: .*clip_count_q\[30\].* leg 1 on " $$dir/far.log \
	    && grep -q "^SPARE REPORT FAIL: clip_clear, edit nets$$" $$dir/far.log \
	    || { echo "FAIL: the bit 30 edit was not rejected on leg 1 (exit $$status), see $$dir/far.log"; failed=1; }; \
	status=0; $(SPARE_EDIT_RUN) --def $(SPARE_FINAL).def --netlist $(SPARE_FINAL).v \
	    --edit tests/cases/spare_edit_near.tsv --report $$dir/unedited.txt > $$dir/unedited.log 2>&1 || status=$$?; \
	grep "^SPARE REPORT" $$dir/unedited.log; \
	[ $$status -eq 1 ] && grep -q "^FAIL  rule edit: line 4: spare_cluster_03_13/A: on spare_cluster_03_lo in the DEF" \
	    $$dir/unedited.log \
	    || { echo "FAIL: the edit list was not rejected on the unedited layout (exit $$status), see $$dir/unedited.log"; \
	         failed=1; }; \
	status=0; $(SPARE_EDIT_RUN) --def $(SPARE_LEGS_BAD_DIR)/6_final.def --netlist $(SPARE_LEGS_BAD_DIR)/6_final.v \
	    --report $$dir/moved.txt > $$dir/moved.log 2>&1 || status=$$?; \
	grep "^SPARE REPORT" $$dir/moved.log; \
	[ $$status -eq 1 ] && grep -q "^FAIL  rule base list: spare_cluster_02_01: conb_1 .* in the DEF, conb_1 " $$dir/moved.log \
	    || { echo "FAIL: the moved islands were not rejected against the base list (exit $$status)," \
	             "see $$dir/moved.log"; failed=1; }; \
	if [ $$failed -eq 0 ]; then \
	    echo "PASS: spare_report.py --edit accepted the bit 1 edit and rejected the bit 30 edit, the unedited" \
	        "layout and the moved islands"; \
	else \
	    exit 1; \
	fi

# Spare list for the hand-off, one line a spare with its kind, island and place
$(SPARE_HANDOFF_LIST): $(SPARE_FINAL).def scripts/spare_report.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_report.py --list-only --def $< --list $@
