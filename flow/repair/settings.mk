# Release 1.6 flow settings, read after those of releases 1.2 to 1.4 when RELEASE_REPAIR is 1

# Global routing
# Check slew again on the global routes of the nets that the timing repairs made. Their inverters
# can drive a net of 480 um whose route through the CE array's column channel is 1.7 mm long,
# which the placed estimate misses. Sign-off's extraction read five such pins of a 1.6 layout 4 to
# 14% over the 0.75 ns limit, so the flow repairs against a limit 20% lower.
export SLEW_REPAIR_MARGIN = 20
GRT_VARIABLES += SLEW_REPAIR_MARGIN
