# SRAM port gate with its enable tied high

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Find the gate and the enable net it leaves
# The layout keeps the netlist's escaped brackets in its names.
set gate_name $::env(GATING_BAD_GATE)
set gate [$block findInst [regsub -all {([][])} $gate_name {\\\1}]]
if {$gate eq "NULL"} {
    error "no cell $gate_name in the layout"
}
set enable_pin [$gate findITerm GATE]
set enable_net [$enable_pin getNet]
if {$enable_net eq "NULL"} {
    error "$gate_name has no enable net"
}
puts "Gate $gate_name, enable [$enable_net getName] with [llength [$enable_net getITerms]] pins"

remove_fillers
global_route -start_incremental

# Add a tie cell beside the gate and move the enable pin to its HI net
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] gating_bad_tie]
set one [odb::dbNet_create $block gating_bad_one]
[$tie findITerm HI] connect $one
$enable_pin disconnect
$enable_pin connect $one
global_connect

# Legalize the tie cell beside the gate, every other cell held where it is
set held {}
foreach inst [$block getInsts] {
    if {$inst ne $tie && [$inst isPlaced]} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set box [$gate getBBox]
$tie setLocation [$box xMax] [$box yMin]
$tie setPlacementStatus PLACED
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
set tie_box [$tie getBBox]
set dbu [$block getDbUnitsPerMicron]
puts [format "Tie cell at %.2f %.2f um, %.2f um from the gate" [expr {[$tie_box xMin] / double($dbu)}] \
          [expr {[$tie_box yMin] / double($dbu)}] \
          [expr {(abs([$tie_box xMin] - [$box xMax]) + abs([$tie_box yMin] - [$box yMin])) / double($dbu)}]]

# Route the two changed nets again
if {[$enable_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$enable_net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/gating_bad_drc.rpt -verbose 1

# Fill the rows again and check the placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Confirm the change
if {[[$enable_pin getNet] getName] ne [$one getName] || [[$tie findITerm HI] getNet] ne $one} {
    error "the enable of $gate_name is not on the tie cell's HI net"
}
# The old enable net may be left with its driver alone, and then has no wire to route
foreach net [list $one $enable_net] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        error "net [$net getName] has no routed wire"
    }
}
puts "Enable of $gate_name tied high through [$tie getName]"

write_def $::env(RESULTS_DIR)/6_final.def
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
