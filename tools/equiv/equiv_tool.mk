# Equivalence check commands

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 600

# Cell functions come from the slow corner, and the SRAM from the kit's only Liberty
EQUIV_LIBERTY = $(SLOW_LIB_FILE) $(SRAM_KIT_LIB)

# Reference of the RTL in word-level cells, without the outputs that only the layout drives
EQUIV_REFERENCE = $(TASKSET) $(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

# The flow's synthesis script again, writing the inner stages as hints
EQUIV_SYNTH = $(TASKSET) $(GATESYN) tools/equiv/synth_stages.tcl

EQUIV_REMOVE_OUTPUTS = python3 tools/equiv/remove_outputs.py --top $(DESIGN_NAME) \
    $(addprefix --port ,$(EQUIV_REMOVED_PORTS))

EQUIV_PROVE = $(TASKSET) python3 tools/equiv/prove.py --tool $(EQCHECK) --top $(DESIGN_NAME) \
    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
    $(addprefix --clock ,$(EQUIV_CLOCKS))
