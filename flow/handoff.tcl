# Hand-off abstract and netlist

read_liberty $::env(SLOW_LIB_FILE)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Write the abstract with every used layer blocked over the die, since the grid covers met5 too
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
puts "Hand-off: $handoff/$design.lef"

# Write the netlist without fill cells
write_verilog -remove_cells $::env(FILL_CELLS) $handoff/$design.v
puts "Hand-off: $handoff/$design.v"
