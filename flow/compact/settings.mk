# Release 1.3 flow settings, read after those of the release flow and of release 1.2 when
# RELEASE_COMPACT is 1. Every figure is derived in the specification's floorplan section for 1.3.

# Floorplan of its own: the CE array in the north-west as before, the history SRAM in the south
# strip at its west end, and pins on the same edges of a smaller outline
STAGE_SCRIPT_2_1_floorplan = flow/compact/floorplan.tcl
# 80% of the 7,340,000 um2 bound at 1.3:1, on whole sites and rows: 2,762.76 x 2,124.32 um,
# 5,868,986 um2
export DIE_SIZE = 2762.76 2124.32
# Utilization by the specification's measure, which the floorplan check holds to 1.5 points
export CORE_UTILIZATION = 68
# Channels of the CE array, from west to east and from north to south
export MACRO_COLUMN_CHANNELS = 60 60
export MACRO_ROW_CHANNELS = 60 60
# The history SRAM's space to the core's west edge and to its south edge
export MACRO_HISTORY_WEST_SPACE = 20
export MACRO_HISTORY_SOUTH_SPACE = 60
export MACRO_HISTORY_ORIENT = R0
FLOORPLAN_VARIABLES += MACRO_COLUMN_CHANNELS MACRO_ROW_CHANNELS MACRO_HISTORY_WEST_SPACE \
    MACRO_HISTORY_SOUTH_SPACE MACRO_HISTORY_ORIENT

# Placement
# Soft blockages fill the array's channels and its diagonal passes (60 to 67 um), not the 197 um
# band between the history SRAM and the array, which is a placeable row band.
export PLACE_BLOCKED_GAP = 100
# The cells fill about 48% of the placeable area
export PLACE_DENSITY = 0.60

# Clock tree: the release 1.2 tree with the trunk's repeaters spaced along a trunk shorter than
# one repeater spacing
STAGE_SCRIPT_4_1_cts = flow/compact/cts.tcl

# Global placement with a pass kept clear at the CE array's south-east corner
STAGE_SCRIPT_3_1_place_gp = flow/compact/place_global.tcl
export PLACE_CORNER_PASS = 120 200
# Strips between an SRAM and the core's edge that are kept free of logic but for the load strip
export PLACE_EDGE_BLOCKED_GAP = 100
# Channel along the array's east edge, kept free of logic but for the load strip
export PLACE_EAST_CHANNEL = 70
# Channel along the array's south edge, above the placeable band
export PLACE_SOUTH_CHANNEL = 60
# Channel along the history SRAM's east edge
export PLACE_HISTORY_EAST_CHANNEL = 0
PLACE_VARIABLES += PLACE_CORNER_PASS PLACE_EDGE_BLOCKED_GAP PLACE_EAST_CHANNEL PLACE_SOUTH_CHANNEL \
    PLACE_HISTORY_EAST_CHANNEL
# Regions behind the pins for the register port and the converter side of the converter link
export PLACE_UNIT_REGIONS = u_ahb_regs.* ahb_* 80 440 \
    {u_cnv_link.adc_* u_cnv_link.dac_* u_cnv_link.cnv_* u_cnv_link.tx_rd_* u_cnv_link.rx_wr_* \
     u_cnv_link.g_to_cnv.* u_cnv_link.u_*_to_cnv.*} {adc_* dac_*} 60 240
# The configuration registers in the band's east end, beside the echo core and the CE reader
export PLACE_UNIT_BOXES = u_dsp_regs.* 1650 500 1950 630
PLACE_VARIABLES += PLACE_UNIT_REGIONS PLACE_UNIT_BOXES
