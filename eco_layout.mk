# Release 1.1 ECO layout

# The ECO starts from the release's routed database and leaves every release file as it is. Its
# stages write to build/eco/flow and keep their own content stamps there.
ECO_REPORTS_DIR = $(ECO_FLOW_DIR)/reports
ECO_LOG_DIR = $(ECO_FLOW_DIR)/logs
ECO_STAMP_DIR = $(ECO_FLOW_DIR)/stamps
eco_stamps = $(foreach file,$(1),$(ECO_STAMP_DIR)/$(subst /,+,$(file)).md5)

$(ECO_STAMP_DIR)/%.md5: $$(subst +,/,$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMP_DIR)/%.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(foreach name,$($*_VARIABLES),$(name)=$($(name)))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_ENV = RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) LOG_DIR=$(ECO_LOG_DIR)

# Registers whose next state the change alters. Synthesis restructures the whole design after any
# change, so these are named from the RTL change, and the equivalence proof of the ECO netlist
# against the patched RTL holds the list to it. New registers are found by name.
ECO_CHANGED_REGISTERS = u_dsp_regs.rd_word_q* u_ahb_regs.rdata_q[8] u_ahb_regs.rdata_q[9]
ECO_PREFIX = eco1_
# Sinks a dsp_clk leaf may have once the new flops hang on it, against CTS_CLUSTER_SIZE in the tree
ECO_LEAF_LIMIT = 16
ECO_VARIABLES = ECO_CHANGED_REGISTERS ECO_PREFIX ECO_LEAF_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    MIN_CLOCK_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_RATIO_MARGIN SETUP_SLACK_MARGIN \
    HOLD_SLACK_MARGIN DONT_USE_CELLS

# The release layout's extracted parasitics, as the hand-off writes them with sign-off's RC rules
ECO_SPEF_SS = $(FLOW_DIR)/handoff/$(DESIGN_NAME)_ss_100C_1v60.spef
ECO_SPEF_FF = $(FLOW_DIR)/handoff/$(DESIGN_NAME)_ff_n40C_1v95.spef

.PHONY: eco-layout eco-synth eco-patch eco-doc-images

eco-layout: $(ECO_FINAL).gds $(ECO_REPORTS_DIR)/6_timing.rpt $(ECO_REPORTS_DIR)/6_final.png \
            $(ECO_REPORTS_DIR)/6_patch.png $(ECO_REPORTS_DIR)/6_patch_window.png
eco-synth: $(ECO_RESULTS_DIR)/1_synth.v
eco-patch: $(ECO_RESULTS_DIR)/7_0_patch.json

# Synthesis of the patched RTL
# The RTL stamp keeps its date while the patched RTL is unchanged, so that a testbench or model
# patch alone does not start the synthesis again.
$(ECO_RTL_STAMP): $(ECO_SRC_DIR)/inputs.md5
	@test -f $@

$(ECO_RESULTS_DIR)/rtl.f: $(ECO_RTL_STAMP)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["files"]))' > $@

$(ECO_RESULTS_DIR)/1_synth.v: $(ECO_RESULTS_DIR)/rtl.f $(call eco_stamps,tools/synth.tcl $(SYNTH_SDC_FILE) \
                              constraints/kenora_ec_func.sdc $(VIEWS)) $(ECO_STAMP_DIR)/SYNTH.vars
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	$(ECO_ENV) RTL_FILE_LIST=$< $(SYNTH) 2>&1 | tee $(ECO_LOG_DIR)/1_synth.log > /dev/null
	@grep -m1 "cells" $(ECO_REPORTS_DIR)/synth_stat.txt

# Cones of the changed and new registers, against the release's final netlist
$(ECO_RESULTS_DIR)/7_0_patch.json: $(ECO_RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/6_final.odb \
                                   $(call eco_stamps,scripts/eco_cones.py) $(ECO_STAMP_DIR)/ECO.vars
	set -o pipefail; python3 scripts/eco_cones.py --old $(RESULTS_DIR)/6_final.v --new $< \
	    --liberty $(SLOW_LIB_FILE) $(MACRO_LIB_FILES) --registers $(ECO_CHANGED_REGISTERS) \
	    --prefix $(ECO_PREFIX) --out $@ --tcl $(ECO_RESULTS_DIR)/7_0_patch.tcl | tee $(ECO_REPORTS_DIR)/7_0_patch.txt

# Patch, place, repair and route globally on the release database
$(ECO_RESULTS_DIR)/7_1_patch.odb: $(ECO_RESULTS_DIR)/7_0_patch.json $(RESULTS_DIR)/6_final.odb $(ECO_SPEF_SS) \
                                  $(ECO_SPEF_FF) $(call eco_stamps,flow/eco/patch.tcl $(ECO_ANTENNA_HOOK) $(LAYOUT_SCRIPTS)) \
                                  $(ECO_STAMP_DIR)/ECO.vars
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	$(ECO_ENV) STAGE_INPUT=$(RESULTS_DIR)/6_final.odb STAGE_NAME=7_1_patch ECO_PATCH=$(ECO_RESULTS_DIR)/7_0_patch.tcl \
	    ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) ECO_PREFIX=$(ECO_PREFIX) \
	    ECO_LEAF_LIMIT=$(ECO_LEAF_LIMIT) $(PNR) -log $(ECO_LOG_DIR)/7_1_patch.log flow/eco/patch.tcl > /dev/null
	@grep '^cells:' $(ECO_REPORTS_DIR)/7_1_patch.txt

# Detailed routing and fill by the release's own stage scripts
$(ECO_RESULTS_DIR)/7_2_route.odb: $(ECO_RESULTS_DIR)/7_1_patch.odb $(call eco_stamps,flow/route_detail.tcl \
                                  $(LAYOUT_SCRIPTS)) $(ECO_STAMP_DIR)/DRT.vars
	$(ECO_ENV) STAGE_INPUT=$< STAGE_NAME=7_2_route $(PNR) -log $(ECO_LOG_DIR)/7_2_route.log \
	    flow/route_detail.tcl > /dev/null
	@grep 'router DRC violations' $(ECO_LOG_DIR)/7_2_route.log

$(ECO_FINAL).odb: $(ECO_RESULTS_DIR)/7_2_route.odb $(call eco_stamps,flow/finish.tcl $(LAYOUT_SCRIPTS)) \
                  $(ECO_STAMP_DIR)/FINISH.vars
	$(ECO_ENV) STAGE_INPUT=$< STAGE_NAME=6_final $(PNR) -log $(ECO_LOG_DIR)/6_final.log flow/finish.tcl > /dev/null

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb
	@test -s $@

$(ECO_FINAL).gds: $(ECO_FINAL).odb $(call eco_stamps,flow/merge_gds.py)
	set -o pipefail; STAGE_INPUT=$(ECO_FINAL).def GDS_FILE=$@ $(MERGE) flow/merge_gds.py 2>&1 \
	    | tee $(ECO_LOG_DIR)/6_gds.log

# Timing on extracted parasitics, the whole layout and the patched region
$(ECO_REPORTS_DIR)/6_timing.rpt: $(ECO_FINAL).odb $(call eco_stamps,flow/report_timing.tcl)
	STAGE_INPUT=$< REPORT_FILE=$@ PARASITICS=extracted CLOCK_TREE=1 \
	    $(PNR) -log $(ECO_LOG_DIR)/6_timing.log flow/report_timing.tcl > /dev/null
	@sed -n '1,/^$$/p' $@

$(ECO_REPORTS_DIR)/6_final.png: $(ECO_FINAL).odb $(call eco_stamps,flow/image.py)
	STAGE_INPUT=$(ECO_FINAL).def IMAGE_FILE=$@ IMAGE_SIZE=2400 $(IMAGE) flow/image.py

# The cells that the ECO added, over the whole die and in the window around them
$(ECO_REPORTS_DIR)/6_patch.png: $(ECO_FINAL).odb $(call eco_stamps,flow/eco/image_patch.py)
	START_DEF=$(RESULTS_DIR)/6_final.def STAGE_INPUT=$(ECO_FINAL).def IMAGE_FILE=$@ IMAGE_SIZE=1600 MARK_UM=6 \
	    $(IMAGE) flow/eco/image_patch.py

$(ECO_REPORTS_DIR)/6_patch_window.png: $(ECO_FINAL).odb $(call eco_stamps,flow/eco/image_patch.py)
	START_DEF=$(RESULTS_DIR)/6_final.def STAGE_INPUT=$(ECO_FINAL).def IMAGE_FILE=$@ IMAGE_SIZE=1600 MARK_UM=2 \
	    IMAGE_WINDOW="$$(sed -n 's/^window: //p' $(ECO_REPORTS_DIR)/7_1_patch.txt)" $(IMAGE) flow/eco/image_patch.py

# Pictures for the ECO record, small enough to commit
eco-doc-images: $(ECO_FINAL).odb
	START_DEF=$(RESULTS_DIR)/6_final.def STAGE_INPUT=$(ECO_FINAL).def IMAGE_FILE=runs/eco1_patch.png IMAGE_SIZE=900 \
	    MARK_UM=8 $(IMAGE) flow/eco/image_patch.py
	START_DEF=$(RESULTS_DIR)/6_final.def STAGE_INPUT=$(ECO_FINAL).def IMAGE_FILE=runs/eco1_window.png IMAGE_SIZE=900 \
	    MARK_UM=2 IMAGE_WINDOW="$$(sed -n 's/^window: //p' $(ECO_REPORTS_DIR)/7_1_patch.txt)" $(IMAGE) flow/eco/image_patch.py
