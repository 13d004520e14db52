# Kenora-EC hand-off views

# The abstract and the netlist come from one session, and the constraints of each mode and the
# Liberty model and SPEF of each corner from a session of their own.
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_FILES = $(foreach name,.lef .v _func.sdc _shift.sdc .gds,$(HANDOFF_DIR)/$(DESIGN_NAME)$(name)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(call stamps,flow/handoff.tcl $(RESULTS_DIR)/6_final.odb)
	@mkdir -p $(@D)
	STAGE_INPUT=$(RESULTS_DIR)/6_final.odb HANDOFF_DIR=$(@D) $(PNR) -log $(LOG_DIR)/handoff.log flow/handoff.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_DIR)/$(DESIGN_NAME).lef

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(call stamps,flow/handoff_mode.tcl $(RESULTS_DIR)/6_final.odb \
                                     constraints/kenora_ec_$$*.sdc constraints/kenora_ec_func.sdc)
	@mkdir -p $(@D)
	STAGE_INPUT=$(RESULTS_DIR)/6_final.odb HANDOFF_DIR=$(@D) HANDOFF_MODE=$* \
	    $(PNR) -log $(LOG_DIR)/handoff_$*.log flow/handoff_mode.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(call stamps,flow/handoff_corner.tcl $(RESULTS_DIR)/6_final.odb \
                                     constraints/kenora_ec_func.sdc)
	@mkdir -p $(@D)
	STAGE_INPUT=$(RESULTS_DIR)/6_final.odb HANDOFF_DIR=$(@D) HANDOFF_CORNER=$* \
	    HANDOFF_LIB=$(word 1,$(HANDOFF_$*)) HANDOFF_RC_RULES=$(word 2,$(HANDOFF_$*)) \
	    $(PNR) -log $(LOG_DIR)/handoff_$*.log flow/handoff_corner.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

