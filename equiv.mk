# Equivalence of the flow's netlist with the RTL

EQUIV_DIR ?= build/equiv

# Prove the newest checkpoint that CI builds
EQUIV_STAGE ?= 3_3_place_dp
EQUIV_LAYOUT ?= $(RESULTS_DIR)/$(EQUIV_STAGE).odb
EQUIV_FLOW_SYNTH ?= $(RESULTS_DIR)/1_synth.v

# Sources of the reference. Another design's sources go here and never into RTL_FILES, which the
# flow's synthesis rule reads.
EQUIV_RTL_FILES ?= $(RTL_FILES)

# The RTL ties scan_out low and the layout stitches the chains to it, so it is compared in neither.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# Set to 1 to guide the proof by the stages of a second synthesis run. That made the proof slower
# on this design, so it is worth trying only where a proof ends undecided.
EQUIV_HINTS ?= 0

include tools/equiv/equiv_tool.mk

EQUIV_REFERENCE_FILE = $(EQUIV_DIR)/reference/$(DESIGN_NAME).v
EQUIV_NETLIST = $(EQUIV_DIR)/netlist/$(EQUIV_STAGE).v
EQUIV_FUNCTIONAL = $(EQUIV_DIR)/netlist/$(EQUIV_STAGE)_functional.v
EQUIV_STAGES = $(EQUIV_DIR)/synth/stages
EQUIV_INPUTS = $(EQUIV_REFERENCE_FILE) $(EQUIV_FUNCTIONAL) $(if $(filter 1,$(EQUIV_HINTS)),$(EQUIV_DIR)/synth/1_synth.v)
EQUIV_GUIDE = $(if $(filter 1,$(EQUIV_HINTS)),--stages $(EQUIV_STAGES))

.PHONY: equiv equiv-bad equiv-bad-datapath

# The reference and the netlist take seconds, so they are written anew on every call. A file
# left from another source list or layout could otherwise pass for the current one.

# Reference
$(EQUIV_REFERENCE_FILE): FORCE
	@mkdir -p $(@D)
	$(EQUIV_REFERENCE) --findings $(@D)/findings.txt -o $@ $(EQUIV_RTL_FILES) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }

# Netlist of the layout, and a copy without the scan outputs
$(EQUIV_NETLIST): $(EQUIV_LAYOUT) FORCE
	@mkdir -p $(@D)
	LAYOUT_DB=$(EQUIV_LAYOUT) NETLIST_FILE=$@ $(PNR) -log $(@D)/$(EQUIV_STAGE).log tools/equiv/write_netlist.tcl > /dev/null

$(EQUIV_FUNCTIONAL): $(EQUIV_NETLIST)
	$(EQUIV_REMOVE_OUTPUTS) $< $@

# Synthesis stages, from the flow's script and settings
$(EQUIV_DIR)/synth/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(EQUIV_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/synth/1_synth.v: $(EQUIV_DIR)/synth/rtl.f $(EQUIV_RTL_FILES) tools/synth.tcl tools/equiv/synth_stages.tcl \
                              $(SYNTH_SDC_FILE) $(VIEWS)
	rm -rf $(EQUIV_STAGES)
	RTL_FILE_LIST=$< RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) EQUIV_STAGES_DIR=$(EQUIV_STAGES) \
	    $(EQUIV_SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if cmp -s $@ $(EQUIV_FLOW_SYNTH); then \
	    echo "equiv: the stages belong to the flow's synthesis netlist"; \
	else \
	    echo "equiv: this synthesis differs from $(EQUIV_FLOW_SYNTH), so the stages may not guide the proof"; \
	fi

# Proof of the flow's netlist
equiv: $(EQUIV_INPUTS)
	@if $(EQUIV_PROVE) --run $(EQUIV_DIR)/proof_$(EQUIV_STAGE) --reference $(EQUIV_REFERENCE_FILE) \
	        --netlist $(EQUIV_FUNCTIONAL) $(EQUIV_GUIDE); then \
	    echo "EQUIV PASS: $(EQUIV_STAGE) equals the RTL in functional mode"; \
	else \
	    echo "EQUIV FAIL: $(EQUIV_STAGE) is not proved equal to the RTL, see $(EQUIV_DIR)/proof_$(EQUIV_STAGE)"; \
	    exit 1; \
	fi

# Show the proof failing on a copy of the netlist with one NAND2 swapped for a NOR2. The proof
# must name that gate, so that a netlist which already differs from the RTL fails here too. Where
# the difference shows only some cycles later at a port, the proof names no cell, and then the
# proof of the same netlist without the swap must have passed in the same folder instead.
define equiv_bad_case
$(1): $$(EQUIV_INPUTS)
	@python3 tests/cases/equiv_bad/swap_gate.py $$(EQUIV_FUNCTIONAL) $$(EQUIV_DIR)/netlist/$(1).v \
	    --reads '$(2)' > $$(EQUIV_DIR)/$(1).log; \
	status=$$$$?; cat $$(EQUIV_DIR)/$(1).log; [ $$$$status -eq 0 ] || exit 1; \
	instance=$$$$(sed -n 's/^swap_gate: \([^ ]*\) .*/\1/p' $$(EQUIV_DIR)/$(1).log); \
	set -o pipefail; status=0; \
	$$(EQUIV_PROVE) --run $$(EQUIV_DIR)/proof_$(1) --reference $$(EQUIV_REFERENCE_FILE) \
	    --netlist $$(EQUIV_DIR)/netlist/$(1).v $$(EQUIV_GUIDE) | tee -a $$(EQUIV_DIR)/$(1).log || status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q "^prove: suspect cell $$$$instance " $$(EQUIV_DIR)/$(1).log; then \
	    echo "PASS: the proof found the swapped gate $$$$instance"; \
	elif [ $$$$status -eq 1 ] && ! grep -q "^prove: suspect cell " $$(EQUIV_DIR)/$(1).log \
	        && grep -qE '"verdict": ?"EQUIVALENT"' $$(EQUIV_DIR)/proof_$$(EQUIV_STAGE)/report.json 2>/dev/null; then \
	    echo "PASS: the proof rejected the netlist with $$$$instance swapped ($$$$(sed -n 's/^prove: the designs differ/the designs differ/p' $$(EQUIV_DIR)/$(1).log)), and passed it without the swap"; \
	elif [ $$$$status -eq 1 ]; then \
	    echo "FAIL: the proof found a difference but did not name the swapped gate $$$$instance"; exit 1; \
	else \
	    echo "FAIL: the proof did not reject the netlist with $$$$instance swapped (exit $$$$status)"; exit 1; \
	fi
endef

# A gate of the register port's write decode, which a few hclk cycles reach
$(eval $(call equiv_bad_case,equiv-bad,u_ahb_regs.write_index))

# A gate of the interpolator's datapath, which only ADSL2+ framing and a whole symbol reach.
# The proof gives no answer within the budget here, which fails this target.
$(eval $(call equiv_bad_case,equiv-bad-datapath,u_tx_interp.operand_sample))
