# Setup slack of the ID read bit

read_liberty $::env(SLOW_LIB_FILE)
foreach macro $::env(MACRO_LIB_FILES) {
    read_liberty $macro
}
read_db $::env(SLACK_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Find the flop that registers bit 8 of the read data returned on the bus
set pins [get_pins -quiet $::env(SLACK_PIN)]
if {[llength $pins] != 1} {
    error "spare-id-slack: [llength $pins] pins match $::env(SLACK_PIN), expected one"
}
# Take the worst of the path groups that end there, a clock's and any max_delay
set slack ""
foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
        set slack $value
    }
}
if {$slack eq ""} {
    error "spare-id-slack: no setup path to [get_full_name $pins]"
}

set report [open $::env(SLACK_FILE) w]
puts $report [format %.3f $slack]
close $report
puts "spare-id-slack: [get_full_name $pins] [format %+.3f $slack] ns at the slow corner"
