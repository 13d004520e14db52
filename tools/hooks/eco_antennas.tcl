# ECO antenna repair

# Repair the changed nets with diodes alone. -spare_given leaves the held nets, whose routed
# wires met every antenna rule at sign-off, and their wires as they are.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only -spare_given
