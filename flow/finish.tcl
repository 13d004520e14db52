# Fill and final views

set ::clock_tree_built 1
source flow/load.tcl

# Fill the rows and join the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/$::env(STAGE_NAME).v
