# Release 1.4 flow settings, read after those of releases 1.2 and 1.3 when RELEASE_SPARE is 1.
# The island mix, places and count are derived in the specification's section on 1.4 spare cells.

# Spare islands, placed and fixed ahead of global placement
export PLACE_FIXED_CELLS_TCL = flow/spare/islands.tcl
STAGE_EXTRA_3_1_place_gp = flow/spare/islands.tcl

# Grid of general islands over the standard-cell area, in um. A grid point that falls on an
# SRAM, a channel, a region or a kept place moves up to half a pitch to the nearest free spot.
export SPARE_GRID_PITCH = 200
export SPARE_GRID_SHIFT = 100
# A moved grid island keeps this far from every other in both directions
export SPARE_MIN_SPACING = 120
# Islands keep this far from an SRAM's halo, which holds them out of its channels and their mouths
export SPARE_MACRO_MARGIN = 40
# Islands keep this far from the units' regions, whose registers pack against the region's edges.
# A grid island beside the configuration registers' region overflowed the global route there.
export SPARE_REGION_MARGIN = 40

# Places kept free of islands, in um: the interpolator's cluster in the band, where the 1.3 global
# route overflowed (its other overflow, at the array's south-east corner, lies in the pass), and
# the west edge strip beside the history SRAM with its corners, which the soft blockage leaves
# out. Keeping the band's grid islands out from 180 to 580 um did not clear the cluster's overflow
# (13 tracks at its middle), so they stay.
export SPARE_AVOID = 300 500 440 635 0 0 50 700

# Clear-capable clusters beside the configuration registers (1650 to 1950, 500 to 630) and below
# the register port's region under the north pins, as island centres in um. Each stands clear of
# its region by the margin: at 15 um the global route overflowed there by 1 track on 5 edges.
export SPARE_CLUSTERS = 1690 445 1800 445 1910 445 1580 565 2040 565 2340 1960 2490 1960 2640 1960

# Islands inside the register port's region, along the read data flops, for the ID edit, which
# must stand within about 75 um of rdata_q[8]. The clusters below the region stood 134 um away.
export SPARE_REGION_ISLANDS = u_ahb_regs.* 5

# Islands in each SRAM load strip, at its quarter points. With one at the middle, a CE word flop
# in column channel 1 had no delay cell or buffer within reach.
export SPARE_STRIP_ISLANDS = 2

# Island mixes, as masters and counts. Every island holds one tie cell and two antenna diodes.
export SPARE_MIX_GRID = conb_1 1 diode_2 2 inv_1 2 inv_2 1 buf_2 2 buf_4 1 nand2_1 2 nand2_2 1 \
    nor2_1 2 nor2_2 1 and2_1 2 and2_2 1 or2_1 1 or2_2 1 xor2_1 1 xnor2_1 1 mux2_1 1 a21oi_1 1 \
    o21ai_1 1 dlygate4sd3_1 2 dfrtp_1 1
export SPARE_MIX_CLUSTER = conb_1 1 diode_2 2 and2_1 8 and2_2 4 nor2_1 3 nand2_1 1 nand2_2 1 inv_1 2 inv_2 1 \
    buf_2 2 buf_4 2 mux2_1 1 or2_2 1 dlygate4sd3_1 1
export SPARE_MIX_STRIP = conb_1 1 diode_2 2 dlygate4sd3_1 3 buf_2 2 inv_2 1
export SPARE_MIX_REGION = conb_1 1 diode_2 2 inv_2 1 nand2_2 2 nor2_1 2 and2_1 1

PLACE_VARIABLES += PLACE_FIXED_CELLS_TCL SPARE_GRID_PITCH SPARE_GRID_SHIFT SPARE_MIN_SPACING SPARE_MACRO_MARGIN SPARE_REGION_MARGIN SPARE_AVOID \
    SPARE_CLUSTERS SPARE_REGION_ISLANDS SPARE_STRIP_ISLANDS SPARE_MIX_GRID SPARE_MIX_CLUSTER \
    SPARE_MIX_STRIP SPARE_MIX_REGION

# Repair margins, from the timing correlation of the first 1.4 layouts. At global route, where the
# flow repairs, the transmit inputs into the CE writer read up to 0.12 ns of setup better than at
# sign-off, and endpoints below 0.3 ns read up to 0.107 ns of hold better at the fast corner.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.12

# Antenna ECO after detailed routing
# The router's antenna check passed two SRAM input nets whose long met4 wire the sign-off check
# reads on the SRAM pin's gate alone. The stage lists the nets that break a rule as the sign-off
# check reads the routed DEF, and routes them again up to met3.
FINISH_INPUT = $(RESULTS_DIR)/5_3_antenna.odb
export SPARE_ANTENNA_TOP_LAYER = met3
DRT_VARIABLES += SPARE_ANTENNA_TOP_LAYER
