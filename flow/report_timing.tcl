# Timing report of a stage

# Load the slow corner for setup and both corners for hold. The SRAMs have only a typical view.
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB_FILE)
read_liberty -corner ff $::env(FAST_LIB_FILE)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}
read_db $::env(STAGE_INPUT)

# Time the functional mode as sign-off does: scan flops, clock gates, derates and uncertainty in
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc constraints/kenora_ec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# Sum the slack of each path group (a capture clock, or the asynchronous checks) from the
# list of every failing endpoint
proc slack_by_group {delay corner} {
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -format end -group_path_count 1000000 \
            -endpoint_path_count 1 -digits 3
    }
    set worst [dict create]
    set total [dict create]
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ group (.+)$} $line -> name]} {
            set group [string map {" " _} $name]
            dict set worst $group ""
            dict set total $group 0.0
        } elseif {$group ne "" && [regexp {^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> slack]} {
            if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
            if {$slack < 0} {
                dict set total $group [expr {[dict get $total $group] + $slack}]
            }
        }
    }
    set rows {}
    foreach group [lsort [dict keys $worst]] {
        lappend rows [list $group [dict get $worst $group] [dict get $total $group]]
    }
    return $rows
}

set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report "Slack by clock (ns), [file tail $::env(STAGE_INPUT)], wires by $::env(PARASITICS)[expr {$::env(CLOCK_TREE) ? "" : ", ideal clocks"}]"
puts $report [format "%-12s %-6s %10s %12s" group check WNS TNS]
foreach {delay corner check} {max ss setup min ss hold min ff hold} {
    foreach row [slack_by_group $delay $corner] {
        lassign $row group wns tns
        puts $report [format "%-12s %-6s %10s %12.3f" $group "$check/$corner" $wns $tns]
    }
}
puts $report ""
close $report

# Add the worst paths of each clock and the electrical checks
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 3 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
