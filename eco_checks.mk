# Release 1.1 ECO layout checks

# Not part of the build since release 1.6, which is a new layout; these rules run at commit bd8f189,
# where the Makefile includes them through eco.mk.

# Sub-makes
# The ECO targets read the release layout and its SRAM views but never build them, so the release
# targets that they call get those files with -o.
ECO_RELEASE_FILES = $(VIEWS) $(RESULTS_DIR)/6_final.odb
ECO_MAKE_FLAGS = --no-print-directory $(addprefix -o ,$(ECO_RELEASE_FILES))

# Equivalence
# The ECO's final netlist against the patched RTL, by the release's proof in a folder of its own
ECO_EQUIV = EQUIV_DIR=$(ECO_EQUIV_DIR) EQUIV_STAGE=6_final EQUIV_LAYOUT=$(ECO_FINAL).odb \
    EQUIV_FLOW_SYNTH=$(ECO_RESULTS_DIR)/1_synth.v EQUIV_RTL_FILES="$(ECO_RTL_FILES)"

equiv-eco: eco-src $(ECO_FINAL).odb
	@$(MAKE) $(ECO_MAKE_FLAGS) equiv $(ECO_EQUIV)

# Show the proof failing on the released netlist, which lacks the change, and on the ECO netlist
# with a gate of the register port swapped
equiv-eco-bad: eco-src $(ECO_FINAL).odb
	@status=0; \
	$(MAKE) $(ECO_MAKE_FLAGS) equiv-eco-released || status=1; \
	$(MAKE) $(ECO_MAKE_FLAGS) equiv-bad $(ECO_EQUIV) || status=1; \
	exit $$status

equiv-eco-released: eco-src
	@mkdir -p $(ECO_EQUIV_DIR); set -o pipefail; status=0; \
	$(MAKE) $(ECO_MAKE_FLAGS) equiv EQUIV_DIR=$(ECO_EQUIV_DIR)/released EQUIV_STAGE=6_final \
	    EQUIV_LAYOUT=$(RESULTS_DIR)/6_final.odb EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
	    | tee $(ECO_EQUIV_DIR)/released.log || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^prove: NOT EQUIVALENT' $(ECO_EQUIV_DIR)/released.log; then \
	    echo "PASS: the proof found the released netlist different from the patched RTL"; \
	else \
	    echo "FAIL: the proof did not reject the released netlist against the patched RTL (exit $$status)"; exit 1; \
	fi

# Checks on the ECO layout
# The release's checks, given the ECO's files by name. Their reports go to a folder of their own.
check-clocks-eco: $(ECO_FINAL).odb
	@mkdir -p $(ECO_CHECKS_DIR)/logs
	@$(MAKE) $(ECO_MAKE_FLAGS) check-clocks CLOCK_LAYOUT=$(ECO_FINAL).odb \
	    CLOCK_REPORT=$(ECO_CHECKS_DIR)/6_clocks.txt LOG_DIR=$(ECO_CHECKS_DIR)/logs

check-abutments-eco: $(ECO_FINAL).def
	$(ABUTMENT_CHECK) --def $(ECO_FINAL).def

# The ECO keeps the release floorplan, so utilization is read there and the rest on the ECO layout.
check-floorplan-eco: $(ECO_FINAL).def
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS_DIR)/2_3_pdn.def --placed $(ECO_FINAL).def

reset-x-eco-rtl: eco-src
	$(PYTHON) scripts/check_reset_x.py --build $(ECO_CHECKS_DIR)/reset_x --design $(ECO_DESIGN)

reset-x-eco: eco-src $(ECO_FINAL).v
	$(PYTHON) scripts/check_reset_x.py --build $(ECO_CHECKS_DIR)/reset_x_final --design $(ECO_DESIGN) \
	    --netlist $(ECO_FINAL).v

# Write the stitched netlist on every call, since one from another layout may be newer.
scan-shift-eco: $(ECO_FINAL).odb
	@rm -f $(ECO_CHECKS_DIR)/kenora_ec_stitched.v
	@$(MAKE) $(ECO_MAKE_FLAGS) scan-shift CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_LAYOUT=$(ECO_FINAL).odb

# Hand-off views of the ECO layout, and the small ones copied to handoff/eco1
handoff-eco: $(ECO_FINAL).odb $(ECO_FINAL).gds
	@$(MAKE) $(ECO_MAKE_FLAGS) handoff HANDOFF_FLOW=$(ECO_FLOW_DIR)

# make handoff builds the views of both layouts. The sub-make for the ECO's views names the ECO's
# flow folder, which keeps it from calling itself.
ifeq ($(HANDOFF_FLOW),$(FLOW_DIR))
handoff: handoff-eco
endif

handoff-views-eco: $(ECO_FINAL).odb $(ECO_FINAL).gds
	@$(MAKE) $(ECO_MAKE_FLAGS) handoff-views HANDOFF_FLOW=$(ECO_FLOW_DIR) HANDOFF_COMMITTED=handoff/eco1

# Whole ECO configuration
signoff-eco: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --out build/signoff_eco

# Parts of make signoff after eco-layout, which take the ECO layout as it left it
ECO_SIGNOFF_PARTS = handoff-eco signoff-eco check-clocks-eco check-abutments-eco check-floorplan-eco \
    reset-x-eco-rtl reset-x-eco scan-shift-eco equiv-eco equiv-eco-bad monitor-words
