# Global placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Hold SRAM read data loads beside their pins
source flow/sram_loads.tcl
puts "Placement: [hold_sram_loads] SRAM read data loads held in strips"

set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
