# Synthesis of kenora_ec

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last
read_liberty $::env(SLOW_LIB_FILE)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the source. Reset release trees and other copies are equal
# registers on purpose, and sign-off pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources in the order of the file list
set sources {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $list
read_rtl -top $top {*}$sources

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_design_area > $reports/synth_area.txt
write_netlist $results/1_synth.v
