# Antenna ECO layers

# Hold the listed nets to the layers up to SPARE_ANTENNA_TOP_LAYER for the routers that follow
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(SPARE_ANTENNA_TOP_LAYER) [get_nets $names]
