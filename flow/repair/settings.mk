# Release 1.6 flow settings, read after those of releases 1.2 to 1.4 when RELEASE_REPAIR is 1

# Global routing
# Check slew again after the timing repairs, whose inverters can drive 1.7 mm of wire. Sign-off's
# extraction read five such pins of a 1.6 layout 4 to 14% over the 0.75 ns limit that the flow's
# estimate met. A 20% margin mended two, so wires are also cut at a millimetre, which needs no
# estimate of their slew.
export SLEW_REPAIR_MARGIN = 20
export SLEW_REPAIR_MAX_WIRE = 1000
GRT_VARIABLES += SLEW_REPAIR_MARGIN SLEW_REPAIR_MAX_WIRE
