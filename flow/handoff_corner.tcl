# Hand-off views of one corner

# Load this corner alone. With several corners in one session, the model of the fast corner
# takes the slow corner's clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(HANDOFF_LIB)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Extract with the corner's RC rules, before the constraints are read, since the port budgets
# pick their reference register from the clock arrivals at that moment
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
set spef_file $handoff/${design}_$corner.spef
write_spef $spef_file
read_spef $spef_file
puts "Hand-off: $spef_file"

# Drop the driving cells of the ports, which would otherwise add the delay of a slow-corner
# buffer to every arc of the model
set sdc_file $::env(RESULTS_DIR)/handoff_func.sdc
set input [open constraints/kenora_ec_func.sdc]
set output [open $sdc_file w]
foreach line [split [read $input] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $sdc_file

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "Hand-off: $handoff/${design}_$corner.lib"
