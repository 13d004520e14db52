# Release 1.6 flow settings, read after those of releases 1.2 to 1.4 when RELEASE_REPAIR is 1

# Global routing
# Check slew again after the timing repairs, whose buffers can drive wires of over a millimetre.
# Sign-off's extraction read five such pins of the first 1.6 layout 4 to 14% over the 0.75 ns
# limit that the flow's estimate met, so the flow repairs against a limit 20% lower.
export SLEW_REPAIR_MARGIN = 20
GRT_VARIABLES += SLEW_REPAIR_MARGIN
