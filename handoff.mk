# Kenora-EC hand-off views

# The abstract and the netlist come from one session. The parasitics and the Liberty model of
# each corner, and the constraints of each mode, each come from a session of their own.
# HANDOFF_FLOW names the flow folder whose final layout gives the views, and HANDOFF_COMMITTED the
# repository folder that takes the small ones. A folder other than the flow's keeps its own stamps.
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_COMMITTED ?= handoff
HANDOFF_DIR = $(HANDOFF_FLOW)/handoff
HANDOFF_SOURCE = $(HANDOFF_FLOW)/results/6_final.odb
HANDOFF_STAMP_DIR = $(if $(filter $(FLOW_DIR),$(HANDOFF_FLOW)),$(STAMP_DIR),$(HANDOFF_DIR)/stamps)
handoff_stamps = $(foreach file,$(1),$(HANDOFF_STAMP_DIR)/$(subst /,+,$(file)).md5)
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_LARGE = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/work/$(DESIGN_NAME)_model.sdc
HANDOFF_COMPARE = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare_$(corner).txt)

.PHONY: handoff handoff-views handoff-compare check-abstract check-abstract-bad

ifneq ($(HANDOFF_STAMP_DIR),$(STAMP_DIR))
$(HANDOFF_STAMP_DIR)/%.md5: $$(subst +,/,$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

handoff: $(HANDOFF_DIR)/checksums.txt check-abstract handoff-compare

# Copy the small views into the repository, where sign-off holds them equal to the built ones
handoff-views: handoff
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/
	@echo "handoff-views: copied $(words $(HANDOFF_VIEWS)) views to $(HANDOFF_COMMITTED)/"

# Abstract and netlist
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $$(call handoff_stamps,flow/handoff.tcl $$(HANDOFF_SOURCE)) $$(MACRO_LIB_FILES)
	@mkdir -p $(@D)/work $(@D)/logs
	STAGE_INPUT=$(HANDOFF_SOURCE) HANDOFF_DIR=$(@D) $(PNR) -log $(@D)/logs/handoff.log flow/handoff.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	@test -s $@

# Parasitics of each corner
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $$(call handoff_stamps,flow/handoff_spef.tcl $$(HANDOFF_SOURCE)) $$(MACRO_LIB_FILES)
	@mkdir -p $(@D)/work $(@D)/logs
	STAGE_INPUT=$(HANDOFF_SOURCE) HANDOFF_DIR=$(@D) HANDOFF_CORNER=$* \
	    HANDOFF_LIB=$(word 1,$(HANDOFF_$*)) HANDOFF_RC_RULES=$(word 2,$(HANDOFF_$*)) \
	    $(PNR) -log $(@D)/logs/handoff_spef_$*.log flow/handoff_spef.tcl > /dev/null

# Constraints of each mode, with the reference registers of the port budgets picked at the
# slow corner, where setup binds
HANDOFF_MODE_CORNER = ss_100C_1v60

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $$(call handoff_stamps,flow/handoff_mode.tcl constraints/kenora_ec_$$*.sdc) \
                                     $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_MODE_CORNER).spef
	STAGE_INPUT=$(HANDOFF_SOURCE) HANDOFF_DIR=$(@D) HANDOFF_MODE=$* \
	    HANDOFF_LIB=$(word 1,$(HANDOFF_$(HANDOFF_MODE_CORNER))) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_MODE_CORNER).spef \
	    $(PNR) -log $(@D)/logs/handoff_$*.log flow/handoff_mode.tcl > /dev/null

# Constraints of the models: those of func without the driving cells, which would add a buffer of
# the slow corner to every arc, and with the test inputs free, so that they get arcs too
$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
	grep -v -e '^set_driving_cell ' -e '^set_case_analysis ' $< > $@

# Liberty model of each corner
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $$(call handoff_stamps,flow/handoff_corner.tcl) $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
                                     $(HANDOFF_MODEL_SDC)
	STAGE_INPUT=$(HANDOFF_SOURCE) HANDOFF_DIR=$(@D) HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    HANDOFF_LIB=$(word 1,$(HANDOFF_$*)) $(PNR) -log $(@D)/logs/handoff_$*.log flow/handoff_corner.tcl > /dev/null

# Merged GDS
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_FLOW)/results/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Sizes and checksums of every view, for the release record
$(HANDOFF_DIR)/checksums.txt: scripts/handoff_checksums.sh $(HANDOFF_LARGE) $(HANDOFF_VIEWS)
	bash scripts/handoff_checksums.sh $@ $(HANDOFF_LARGE) $(HANDOFF_VIEWS)

# Abstract pins against the ports of the interface document and the edges of the integration
# notes. The chip grid joins the ends of the met5 straps on the west and east edges.
CHECK_ABSTRACT = INTERFACE_DOC=doc/interface.rst PIN_DOC=doc/integration.rst \
    SUPPLY_PINS="vccd1 vssd1" SUPPLY_LAYER=met5 SUPPLY_EDGES="west east" $(PNR)

check-abstract: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	@set -o pipefail; ABSTRACT_LEF=$< $(CHECK_ABSTRACT) -log $(HANDOFF_DIR)/logs/check_abstract.log \
	    scripts/check_abstract.tcl | grep -i '^check-abstract'

# Show the check failing on an abstract with misplaced signal and supply pins
check-abstract-bad:
	@mkdir -p $(HANDOFF_DIR)/logs
	@if ABSTRACT_LEF=tests/cases/bad_abstract.lef $(CHECK_ABSTRACT) -log $(HANDOFF_DIR)/logs/check_abstract_bad.log \
	        scripts/check_abstract.tcl > $(HANDOFF_DIR)/logs/check_abstract_bad.txt 2>&1; then \
	    echo "FAIL: check_abstract.tcl passed an abstract with misplaced pins"; exit 1; \
	elif grep -q 'FAIL pin sides' $(HANDOFF_DIR)/logs/check_abstract_bad.txt && \
	        grep -q 'FAIL supply vccd1' $(HANDOFF_DIR)/logs/check_abstract_bad.txt; then \
	    echo "PASS: check_abstract.tcl rejected the misplaced signal and supply pins"; \
	else \
	    echo "FAIL: check_abstract.tcl did not run, see $(HANDOFF_DIR)/logs/check_abstract_bad.txt"; exit 1; \
	fi

# Port arcs of each model against the block's own timing of the same ports
COMPARE_PORTS = tx_data[0] tx_valid ahb_wdata[0] adc_data[0] scan_in[0] dsp_rst_n \
    rx_data[0] tx_ready ahb_rdata[0] dac_data[0] dsp_stop_ack

handoff-compare: $(HANDOFF_COMPARE)
	@cat $^

$(HANDOFF_DIR)/compare_%.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib scripts/compare_model.tcl scripts/compare_model.py
	STAGE_INPUT=$(HANDOFF_SOURCE) HANDOFF_CORNER=$* HANDOFF_LIB=$(word 1,$(HANDOFF_$*)) \
	    COMPARE_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef COMPARE_SDC=$(HANDOFF_MODEL_SDC) \
	    COMPARE_REPORT=$(HANDOFF_DIR)/work/paths_$*.txt COMPARE_PORTS="$(COMPARE_PORTS)" \
	    $(PNR) -log $(HANDOFF_DIR)/logs/compare_$*.log scripts/compare_model.tcl > /dev/null
	python3 scripts/compare_model.py --liberty $< --paths $(HANDOFF_DIR)/work/paths_$*.txt \
	    --sdc $(HANDOFF_MODEL_SDC) --corner $* > $@
