# Release 1.8 flow settings, read after those of releases 1.2 to 1.6 when RELEASE_ACK is 1

# Floorplan
# Keep every pin at its release 1.7 place. The floorplan places the pins before any cell, from the
# netlist alone, so the changed link moved 115 pins by up to 229 um in a first 1.8 layout.
export PIN_PLACES = handoff/hold/kenora_ec.lef
FLOORPLAN_VARIABLES += PIN_PLACES
STAGE_EXTRA_2_1_floorplan = $(PIN_PLACES)

# Clock tree
# Aim the leaves at 0.18 ns of slew at the slow corner. With the 1.7 pins, sign-off extracted up to
# 155.5 ps at the typical corner, over its 150 ps limit, on 36 clock pins of leaves that reach into
# the pass at the CE array's south-east corner, where the 0.2 ns aim had left them.
export CTS_MAX_SLEW = 0.18
