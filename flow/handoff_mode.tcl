# Hand-off constraints of one mode

read_liberty $::env(SLOW_LIB_FILE)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Extract before the constraints are read, since the port budgets pick their reference
# register from the clock arrivals at that moment
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Write the constraints as the timer resolves them on the built tree
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_$mode.sdc
set sdc_file $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -map_hpins $sdc_file
puts "Hand-off: $sdc_file"
