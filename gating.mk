# SRAM clock gating check

# Pulses of each SRAM clock pin against its port's accesses, in the workload activity of the
# power check. Without GATING_ACTIVITY the power check runs on the 1.2 layout first.
GATING_ACTIVITY ?=
GATING_RUN = build/signoff_lp_gating

# Bad case: a 1.2 layout with the read gate of one CE macro enabled for good
GATING_BAD_FLOW = $(LP_DIR)/gating_bad
GATING_BAD_RUN = build/signoff_lp_gating_bad
GATING_BAD_GATE = u_ce_unit.g_macro[4].u_sram.u_rd_gate.u_cell
GATING_BAD_PIN = u_ce_unit.g_macro[4].u_sram.u_macro.clk1

.PHONY: check-gating check-gating-bad gating-bad-layout

check-gating: $(or $(GATING_ACTIVITY),$(GATING_RUN)/activity/activity.tcl)
	$(PYTHON) scripts/check_sram_gating.py $<

$(GATING_RUN)/activity/activity.tcl: $(LP_RESULTS_DIR)/6_final.def
	$(TASKSET) $(SIGNOFF) run $(LP_CONFIG) --only power --out $(GATING_RUN)
	@test -s $@

# Tie the gate's enable to a new tie cell beside it and route both changed nets. The power check
# reads the synthesis netlist, GDS and views of the flow folder as well, which are the 1.2
# layout's own.
gating-bad-layout: $(GATING_BAD_FLOW)/results/6_final.def

$(GATING_BAD_FLOW)/results/6_final.def: $(LP_RESULTS_DIR)/6_final.odb flow/lp/gating_bad.tcl
	@mkdir -p $(GATING_BAD_FLOW)/results $(GATING_BAD_FLOW)/reports $(GATING_BAD_FLOW)/logs
	ln -sfn ../../flow/results/1_synth.v $(GATING_BAD_FLOW)/results/1_synth.v
	ln -sfn ../../flow/results/6_final.gds $(GATING_BAD_FLOW)/results/6_final.gds
	ln -sfn ../flow/views $(GATING_BAD_FLOW)/views
	STAGE_INPUT=$< RESULTS_DIR=$(GATING_BAD_FLOW)/results REPORTS_DIR=$(GATING_BAD_FLOW)/reports \
	    GATING_BAD_GATE='$(GATING_BAD_GATE)' $(PNR) -log $(GATING_BAD_FLOW)/logs/gating_bad.log \
	    flow/lp/gating_bad.tcl > /dev/null
	@grep -E '^(Gate|Tie cell|Enable) ' $(GATING_BAD_FLOW)/logs/gating_bad.log

$(GATING_BAD_RUN)/activity/activity.tcl: $(GATING_BAD_FLOW)/results/6_final.def
	$(TASKSET) $(SIGNOFF) run $(LP_CONFIG) --only power -D flow=$(GATING_BAD_FLOW) --out $(GATING_BAD_RUN)
	@test -s $@

# Expect the check to fail on that pin alone
check-gating-bad: $(GATING_BAD_RUN)/activity/activity.tcl
	@set -o pipefail; status=0; \
	$(PYTHON) scripts/check_sram_gating.py $< | tee $(GATING_BAD_RUN)/gating.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -qxF 'GATING FAIL: 1 of 20 pins: $(GATING_BAD_PIN)' $(GATING_BAD_RUN)/gating.log; then \
	    echo "PASS: check_sram_gating.py rejected the layout with $(GATING_BAD_GATE) enabled for good"; \
	else \
	    echo "FAIL: check_sram_gating.py did not single out $(GATING_BAD_PIN) (exit $$status)"; exit 1; \
	fi
