# Release 1.5 routing layers

# Hold the changed nets to met1 up to ECO2_TOP_LAYER for the routers that follow
set_net_routing -layers met1-$::env(ECO2_TOP_LAYER) [get_nets $names]
