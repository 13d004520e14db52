# Release 1.4 spare cells

# Release 1.4 is release 1.3 with spare islands placed and fixed ahead of global placement. Its
# sources are those of releases 1.2 and 1.3, made by lp-src, and its layout runs the release flow
# with the settings of releases 1.2, 1.3 and 1.4 in a folder of its own.
SPARE_DIR = build/spare
SPARE_FLOW_DIR = $(SPARE_DIR)/flow
SPARE_RESULTS_DIR = $(SPARE_FLOW_DIR)/results
SPARE_REPORTS_DIR = $(SPARE_FLOW_DIR)/reports
SPARE_FINAL = $(SPARE_RESULTS_DIR)/6_final
SPARE_CONFIG = signoff/kenora_ec_spare.toml
SPARE_IMAGE = doc/layout_1v4.png

.PHONY: layout-spare layout-image-spare

# The release flow's targets with the 1.4 settings, the 1.2 sources and the 1.4 folder
SPARE_MAKE = $(MAKE) --no-print-directory RELEASE_SPARE=1 FLOW_DIR=$(SPARE_FLOW_DIR) RTL_FILES="$(LP_RTL_FILES)"

# Layout to the GDS, with its reports and pictures
layout-spare: lp-src
	@$(SPARE_MAKE) layout

spare-%: lp-src
	@$(SPARE_MAKE) $*

# Checks, hand-off views and sign-off of the 1.4 layout, and the spare report with its list
include spare_checks.mk
include spare_report.mk

# Picture of the 1.4 placement with the spare islands marked, for the README and its record
layout-image-spare: lp-src
	@$(SPARE_MAKE) $(SPARE_REPORTS_DIR)/3_place.png
	STAGE_INPUT=$(SPARE_RESULTS_DIR)/3_3_place_dp.def IMAGE_FILE=$(SPARE_IMAGE) IMAGE_SIZE=640 \
	    MACRO_LEF_FILES=$(SPARE_FLOW_DIR)/views/$(SRAM_NAME).lef IMAGE_MARK=spare_ $(IMAGE) flow/image.py

# Antenna ECO on the routed 1.4 layout
# The release flow's stage between detailed routing and the finish: list the nets over an antenna
# rule as the sign-off check reads the routed DEF, route them again, and check the result the same
# way. The stage fails if a net is left over a rule.
ifeq ($(RELEASE_SPARE),1)
ANTENNA_CHECK = $(TASKSET) openroad -exit -no_splash -threads $(NUM_CORES)

$(RESULTS_DIR)/5_3_antenna.odb: $(call stamps,flow/spare/antenna_nets.tcl flow/spare/antenna_eco.tcl $(SPARE_ANTENNA_HOOK) \
                                $(LAYOUT_SCRIPTS) $(RESULTS_DIR)/5_2_route.odb) $(STAMP_DIR)/DRT.vars
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	STAGE_INPUT=$(RESULTS_DIR)/5_2_route.def ANTENNA_REPORT=$(REPORTS_DIR)/5_2_antennas.rpt \
	    ANTENNA_NETS=$(REPORTS_DIR)/5_2_antenna_nets.txt \
	    $(ANTENNA_CHECK) -log $(LOG_DIR)/5_3_antenna_nets.log flow/spare/antenna_nets.tcl > /dev/null
	@grep '^Antennas:' $(LOG_DIR)/5_3_antenna_nets.log
	STAGE_INPUT=$(RESULTS_DIR)/5_2_route.odb STAGE_NAME=5_3_antenna ANTENNA_NETS=$(REPORTS_DIR)/5_2_antenna_nets.txt \
	    $(PNR) -log $(LOG_DIR)/5_3_antenna.log flow/spare/antenna_eco.tcl > /dev/null
	STAGE_INPUT=$(RESULTS_DIR)/5_3_antenna.def ANTENNA_REPORT=$(REPORTS_DIR)/5_3_antennas.rpt \
	    ANTENNA_NETS=$(REPORTS_DIR)/5_3_antenna_nets.txt \
	    $(ANTENNA_CHECK) -log $(LOG_DIR)/5_3_antenna_check.log flow/spare/antenna_nets.tcl > /dev/null
	@grep '^Antennas:' $(LOG_DIR)/5_3_antenna_check.log
	@if [ -s $(REPORTS_DIR)/5_3_antenna_nets.txt ]; then \
	    echo "5_3_antenna: nets still over an antenna rule: $$(tr '\n' ' ' < $(REPORTS_DIR)/5_3_antenna_nets.txt)"; \
	    rm -f $@; exit 1; \
	fi
endif
