# Antenna ECO

set ::clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set file [open $::env(ANTENNA_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# Route the listed nets again below met4, where no long wire lands on an SRAM pin's gate alone
if {[llength $names]} {
    source $::env(SPARE_ANTENNA_HOOK)
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna ECO: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}
puts "Antennas: [llength $names] nets routed again, [check_antennas] violations left by the router's check"

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
