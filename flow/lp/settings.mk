# Release 1.2 flow settings, read after those of the release flow when RELEASE_LP is 1

# Clock tree with the SRAM port gates beside the macros' clock pins
STAGE_SCRIPT_4_1_cts = flow/lp/cts.tcl
# Space between a macro's edge and the clock gate of its pin, past the macro's 5 um halo
export CTS_MACRO_GATE_GAP = 6
CTS_VARIABLES += CTS_MACRO_GATE_GAP

# Outline of release 1.0, which the floorplan would otherwise size from this netlist's area
export DIE_SIZE = 3077.40 2382.72
FLOORPLAN_VARIABLES += DIE_SIZE
