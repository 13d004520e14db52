# Global routing

set ::clock_tree_built 1
set hold_corner 1
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Hold back part of each layer for the detailed router. Set here and not before placement,
# since the placer reads them too and inflates cells by as much.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result even with overflow so that its map can be read
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# Repair timing on the global routes, then route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Check slew again where a release asks for it, on the global routes of the nets that the timing
# repairs made, since a route around a full channel can be three times the placed length
if {[info exists ::env(SLEW_REPAIR_MARGIN)] && $::env(SLEW_REPAIR_MARGIN) ne ""} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_REPAIR_MARGIN)
    detailed_placement
    global_route -end_incremental
    # Route every net again with the congestion passes of the first route, which the incremental
    # route of this second round leaves out
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
}

# Repair antennas with diodes, keeping a margin below the allowed ratios
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/$::env(STAGE_NAME).guide
write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
