# Release 1.3 area recovery

# Release 1.3 is the 1.2 function in a smaller outline. Its sources are those of release 1.2 (the
# ECO's patches, then lp/rtl.patch), made by lp-src; its layout runs the release flow with the
# settings of flow/lp/settings.mk and flow/compact/settings.mk in a folder of its own.
COMPACT_DIR = build/compact
COMPACT_FLOW_DIR = $(COMPACT_DIR)/flow
COMPACT_RESULTS_DIR = $(COMPACT_FLOW_DIR)/results
COMPACT_REPORTS_DIR = $(COMPACT_FLOW_DIR)/reports
COMPACT_FINAL = $(COMPACT_RESULTS_DIR)/6_final
COMPACT_CONFIG = signoff/kenora_ec_compact.toml

.PHONY: layout-compact layout-image-compact

# The release flow's targets with the 1.3 settings, the 1.2 sources and the 1.3 folder
COMPACT_MAKE = $(MAKE) --no-print-directory RELEASE_COMPACT=1 FLOW_DIR=$(COMPACT_FLOW_DIR) RTL_FILES="$(LP_RTL_FILES)"

# Layout to the GDS, with its reports and pictures
layout-compact: lp-src
	@$(COMPACT_MAKE) layout

compact-%: lp-src
	@$(COMPACT_MAKE) $*

# Checks, hand-off views and sign-off of the 1.3 layout
include compact_checks.mk

# Picture of the 1.3 placement for the README and its record
layout-image-compact: lp-src
	@$(COMPACT_MAKE) $(COMPACT_REPORTS_DIR)/3_place.png
	STAGE_INPUT=$(COMPACT_RESULTS_DIR)/3_3_place_dp.def IMAGE_FILE=doc/layout_1v3.png IMAGE_SIZE=640 $(IMAGE) flow/image.py
