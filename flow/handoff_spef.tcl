# Hand-off parasitics of one corner

read_liberty $::env(HANDOFF_LIB)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# Extract with the corner's RC rules
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
set spef_file $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).spef
write_spef $spef_file
puts "handoff: wrote $spef_file"
