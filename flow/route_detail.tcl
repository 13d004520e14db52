# Detailed routing

set ::clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the signal layers alone, since met5 belongs to the power grid
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "Routing: $violations router DRC violations"
check_antennas

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
