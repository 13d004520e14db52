# Kenora-EC build

SHELL := /bin/bash
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/settings.mk
# Release 1.2 builds with the release flow and its own settings on top
ifeq ($(RELEASE_LP),1)
include flow/lp/settings.mk
endif
# Release 1.3 builds with the settings of release 1.2 and its own on top
ifeq ($(RELEASE_COMPACT),1)
include flow/lp/settings.mk
include flow/compact/settings.mk
endif
# Release 1.4 builds with the settings of releases 1.2 and 1.3 and its own on top
ifeq ($(RELEASE_SPARE),1)
include flow/lp/settings.mk
include flow/compact/settings.mk
include flow/spare/settings.mk
endif
# Release 1.6 builds with the settings of releases 1.2 to 1.4 and its own on top
ifeq ($(RELEASE_REPAIR),1)
include flow/repair/settings.mk
endif
# Release 1.8 builds with the settings of releases 1.2 to 1.6 and its own on top
ifeq ($(RELEASE_ACK),1)
include flow/ack/settings.mk
endif
include tools/tools.mk

export FLOW_DIR ?= build/flow
export RESULTS_DIR = $(FLOW_DIR)/results
export REPORTS_DIR = $(FLOW_DIR)/reports
export LOG_DIR = $(FLOW_DIR)/logs
export VIEW_DIR = $(FLOW_DIR)/views
STAMP_DIR = $(FLOW_DIR)/stamps

# Checks and CI read the folders above
include checks.mk
include ci.mk
include equiv.mk
include handoff.mk
-include bench.mk

export RTL_FILE_LIST = $(RESULTS_DIR)/rtl.f
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export MACRO_LIB_FILES = $(VIEW_DIR)/$(SRAM_NAME).lib
export MACRO_LEF_FILES = $(VIEW_DIR)/$(SRAM_NAME).lef

.PHONY: all flow synth floorplan place cts route finish gds route-flow layout report image doc-image \
        check-floorplan check-floorplan-bad check-clocks check-clocks-bad \
        handoff signoff-early clean-flow FORCE
all: flow

# Content stamps
# A stage depends on the checksums of its inputs, not on their dates, so it runs again only when
# a file or one of its settings has changed. A stamp is rewritten only when its checksum moves.
stamps = $(foreach file,$(1),$(STAMP_DIR)/$(subst /,+,$(file)).md5)

$(STAMP_DIR)/%.md5: $$(subst +,/,$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/%.vars: FORCE
	@mkdir -p $(@D)
	@echo '$(foreach name,$($*_VARIABLES),$(name)=$($(name)))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Source list
$(RTL_FILE_LIST): $(call stamps,design.json)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

# Run-time SRAM views
# Drop the 0.04 ns slew limit of the address and mask pins, which no cell meets and which
# stops repair at the slow corner. The constraints set the limit that applies instead.
$(VIEW_DIR)/$(SRAM_NAME).lib: $(call stamps,$(SRAM_KIT_LIB))
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $(SRAM_KIT_LIB) > $@

# Give every SRAM input a gate area, which the kit leaves out, so that antenna repair sees the pins.
$(VIEW_DIR)/$(SRAM_NAME).lef: $(call stamps,$(SRAM_KIT_LEF))
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_KIT_LEF) > $@

VIEWS = $(MACRO_LIB_FILES) $(MACRO_LEF_FILES)

# Synthesis
synth: $(RESULTS_DIR)/1_synth.v

$(RESULTS_DIR)/1_synth.v: $(call stamps,$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC_FILE) \
                          constraints/kenora_ec_func.sdc $(VIEWS)) $(STAMP_DIR)/SYNTH.vars
	@mkdir -p $(LOG_DIR)
	$(SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null
	@grep -m1 "cells" $(REPORTS_DIR)/synth_stat.txt

# Layout stages
# Each stage reads the checkpoint of the one before and writes its own, as .odb and DEF.
LAYOUT_SCRIPTS = flow/load.tcl flow/sram_loads.tcl $(SDC_FILE) constraints/kenora_ec_func.sdc $(VIEWS)

# A release's own settings may give a stage another script, as STAGE_SCRIPT_<stage>, and more
# scripts that it sources, as STAGE_EXTRA_<stage>.
define layout_stage
$(RESULTS_DIR)/$(1).odb: $(call stamps,$(or $(STAGE_SCRIPT_$(1)),flow/$(2).tcl) $(STAGE_EXTRA_$(1)) $(LAYOUT_SCRIPTS) $(3)) \
                          $(STAMP_DIR)/$(4).vars
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	STAGE_INPUT=$(3) STAGE_NAME=$(1) $(PNR) -log $(LOG_DIR)/$(1).log $(or $(STAGE_SCRIPT_$(1)),flow/$(2).tcl) > /dev/null
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(RESULTS_DIR)/1_synth.v,FLOORPLAN))
$(eval $(call layout_stage,2_2_scan,scan_replace,$(RESULTS_DIR)/2_1_floorplan.odb,SCAN))
$(eval $(call layout_stage,2_3_pdn,pdn,$(RESULTS_DIR)/2_2_scan.odb,PDN))
$(eval $(call layout_stage,3_1_place_gp,place_global,$(RESULTS_DIR)/2_3_pdn.odb,PLACE))
$(eval $(call layout_stage,3_2_stitch,scan_stitch,$(RESULTS_DIR)/3_1_place_gp.odb,SCAN))
$(eval $(call layout_stage,3_3_place_dp,place_detail,$(RESULTS_DIR)/3_2_stitch.odb,PLACE))
$(eval $(call layout_stage,4_1_cts,cts,$(RESULTS_DIR)/3_3_place_dp.odb,CTS))
$(eval $(call layout_stage,5_1_grt,route_global,$(RESULTS_DIR)/4_1_cts.odb,GRT))
$(eval $(call layout_stage,5_2_route,route_detail,$(RESULTS_DIR)/5_1_grt.odb,DRT))
# A release may put a stage of its own between detailed routing and the finish, as FINISH_INPUT
$(eval $(call layout_stage,6_final,finish,$(or $(FINISH_INPUT),$(RESULTS_DIR)/5_2_route.odb),FINISH))

floorplan: $(RESULTS_DIR)/2_3_pdn.odb
place: $(RESULTS_DIR)/3_3_place_dp.odb
cts: $(RESULTS_DIR)/4_1_cts.odb
route: $(RESULTS_DIR)/5_2_route.odb
finish: $(RESULTS_DIR)/6_final.odb
flow: place report image

# Reports
# Each stage's slack by clock, from wires estimated on the placement or the global routes,
# or extracted from the routed layout
report: $(REPORTS_DIR)/3_timing.rpt

define timing_report
$(REPORTS_DIR)/$(1)_timing.rpt: $(call stamps,flow/report_timing.tcl $(LAYOUT_SCRIPTS) $(RESULTS_DIR)/$(2).odb)
	STAGE_INPUT=$(RESULTS_DIR)/$(2).odb REPORT_FILE=$$@ PARASITICS=$(3) CLOCK_TREE=$(4) \
	    $(PNR) -log $(LOG_DIR)/$(1)_timing.log flow/report_timing.tcl > /dev/null
	@sed -n '1,/^$$$$/p' $$@
endef

$(eval $(call timing_report,3,3_3_place_dp,placement,0))
$(eval $(call timing_report,4,4_1_cts,placement,1))
$(eval $(call timing_report,5_1,5_1_grt,global_routing,1))
$(eval $(call timing_report,6,6_final,extracted,1))

# Pictures
image: $(REPORTS_DIR)/3_place.png

$(REPORTS_DIR)/3_place.png: $(call stamps,flow/image.py $(RESULTS_DIR)/3_3_place_dp.odb)
	STAGE_INPUT=$(RESULTS_DIR)/3_3_place_dp.def IMAGE_FILE=$@ IMAGE_SIZE=2400 $(IMAGE) flow/image.py

# Mark the global routing cells over capacity on the placement
$(REPORTS_DIR)/5_1_congestion.png: $(call stamps,flow/image.py $(RESULTS_DIR)/5_1_grt.odb)
	STAGE_INPUT=$(RESULTS_DIR)/5_1_grt.def CONGESTION_FILE=$(REPORTS_DIR)/5_1_congestion.rpt IMAGE_FILE=$@ \
	    IMAGE_SIZE=2400 $(IMAGE) flow/image.py

$(REPORTS_DIR)/6_final.png: $(call stamps,flow/image.py $(RESULTS_DIR)/6_final.odb)
	STAGE_INPUT=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_SIZE=2400 $(IMAGE) flow/image.py

# GDS
# Merge the kit's cell and SRAM layouts into the final DEF
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds: $(call stamps,flow/merge_gds.py $(RESULTS_DIR)/6_final.odb)
	set -o pipefail; STAGE_INPUT=$(RESULTS_DIR)/6_final.def GDS_FILE=$@ $(MERGE) flow/merge_gds.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# Whole flows
route-flow: flow route $(REPORTS_DIR)/4_timing.rpt $(REPORTS_DIR)/5_1_timing.rpt $(REPORTS_DIR)/5_1_congestion.png
layout: route-flow finish gds $(REPORTS_DIR)/6_timing.rpt $(REPORTS_DIR)/6_final.png

doc-image: $(REPORTS_DIR)/3_place.png
	STAGE_INPUT=$(RESULTS_DIR)/3_3_place_dp.def IMAGE_FILE=doc/layout.png IMAGE_SIZE=640 $(IMAGE) flow/image.py

# Floorplan and scan check
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(SC_LEF) --lef $(MACRO_LEF_FILES) \
    --utilization $(CORE_UTILIZATION) --keep-out "$(KEEP_OUT)" --macro $(SRAM_NAME) \
    --ce-pattern '$(MACRO_CE_PATTERN)' --history-pattern '$(MACRO_HISTORY_PATTERN)' \
    --channel $(firstword $(MACRO_PLACE_CHANNEL)) --chains "$(SCAN_CHAINS)" --max-layer $(MAX_ROUTING_LAYER)

check-floorplan: $(RESULTS_DIR)/2_3_pdn.odb $(RESULTS_DIR)/3_3_place_dp.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS_DIR)/2_3_pdn.def --placed $(RESULTS_DIR)/3_3_place_dp.def

# Show the check failing on a layout with a cell in the keep-out, a turned SRAM and misplaced pins
check-floorplan-bad: $(VIEWS)
	@if $(CHECK_FLOORPLAN) --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def; then \
	    echo "FAIL: check_floorplan.py passed a bad layout"; exit 1; \
	else \
	    echo "PASS: check_floorplan.py rejected the bad layout"; \
	fi

# Clock skew and insertion
# Measure every clock at each corner in both modes on the final layout, against the
# specification's limits: skew, then insertion delay, in ns.
CLOCK_LIMITS ?= dsp_clk 0.6 4.0 cnv_clk 0.7 4.5 hclk 0.7 5.0
CLOCK_LAYOUT ?= $(RESULTS_DIR)/6_final.odb
CLOCK_REPORT ?= $(REPORTS_DIR)/6_clocks.txt

check-clocks: $(CLOCK_LAYOUT)
	@rm -f $(CLOCK_REPORT); set -o pipefail; status=0; \
	for mode in func shift; do \
	    CLOCK_CHECK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_REPORT=$(CLOCK_REPORT) \
	    CLOCK_LIMITS="$(CLOCK_LIMITS)" $(PNR) -log $(LOG_DIR)/check_clocks_$$mode.log scripts/check_clocks.tcl \
	        | grep '^check-clocks:' || status=1; \
	done; \
	if [ $$status -eq 0 ] && [ $$(grep -c ' ok$$' $(CLOCK_REPORT)) -eq $$(( $(words $(CLOCK_LIMITS)) / 3 * 6 )) ]; then \
	    echo "CHECK-CLOCKS PASS"; \
	else \
	    echo "CHECK-CLOCKS FAIL: see $(CLOCK_REPORT)"; exit 1; \
	fi

# Show the check failing on the same layout against limits that no tree meets
check-clocks-bad: $(CLOCK_LAYOUT)
	@if $(MAKE) --no-print-directory check-clocks CLOCK_LIMITS="dsp_clk 0.01 0.5 cnv_clk 0.01 0.5 hclk 0.01 0.5" \
	        CLOCK_REPORT=$(REPORTS_DIR)/6_clocks_bad.txt > $(LOG_DIR)/check_clocks_bad.log 2>&1; then \
	    echo "FAIL: check_clocks.tcl passed limits of 10 ps skew and 0.5 ns insertion"; exit 1; \
	elif grep -q 'FAIL$$' $(REPORTS_DIR)/6_clocks_bad.txt; then \
	    echo "PASS: check_clocks.tcl rejected limits of 10 ps skew and 0.5 ns insertion"; \
	else \
	    echo "FAIL: check_clocks.tcl did not run, see $(LOG_DIR)/check_clocks_bad.log"; exit 1; \
	fi

# dsp_clk latency breakdown at the slow corner
# The latest register clock pins and every SRAM clock pin, stage by stage, with cell and wire
# delay apart, from the routed layout or from any earlier database with placement wires.
LATENCY_LAYOUT ?= $(RESULTS_DIR)/6_final.odb
LATENCY_PARASITICS ?= extracted
LATENCY_COUNT ?= 10
LATENCY_REPORT ?= $(REPORTS_DIR)/$(basename $(notdir $(LATENCY_LAYOUT)))_latency.txt

clock-latency:
	LATENCY_LAYOUT=$(LATENCY_LAYOUT) LATENCY_PARASITICS=$(LATENCY_PARASITICS) LATENCY_COUNT=$(LATENCY_COUNT) \
	    LATENCY_REPORT=$(LATENCY_REPORT) $(PNR) -log $(LOG_DIR)/clock_latency.log scripts/clock_latency.tcl | grep '^clock-latency:'

# Five worst setup paths of each clock at the slow corner and hold paths at the fast one
PATHS_LAYOUT ?= $(RESULTS_DIR)/6_final.odb

worst-paths:
	@for corner in ss ff; do \
	    PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_CORNER=$$corner PATHS_REPORT=$(REPORTS_DIR)/6_worst_paths_$$corner.txt \
	        $(PNR) -log $(LOG_DIR)/worst_paths_$$corner.log scripts/worst_paths.tcl | grep '^worst-paths:' || exit 1; \
	done

# Constraints and taps before routing
signoff-early: $(RESULTS_DIR)/3_3_place_dp.odb
	$(SIGNOFF) run signoff/kenora_ec.toml --early $(RESULTS_DIR)/3_3_place_dp.def --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# Release 1.1 ECO
include eco.mk
include monitor.mk

# Release 1.2 power recovery
include lp.mk

# Release 1.3 area recovery
include compact.mk

# Wire table of the channels and passes
include wire_table.mk

# Release 1.4 spare cells
include spare.mk

# Release 1.6 RTL repairs. The metal-only change of release 1.5 (eco2.mk and the files it includes,
# flow/eco2 and eco2/edit.tsv) is not part of the build since release 1.6; it runs at commit bd8f189.
include repair.mk

# Release 1.7 holding registers
include hold.mk

# Release 1.8 stop rounds
include ack.mk

# Flow against sign-off timing
include correlation.mk
