# Block timing of the compared ports

read_liberty $::env(HANDOFF_LIB)
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(COMPARE_SPEF)
read_sdc $::env(COMPARE_SDC)
puts "compare-model: timing $::env(HANDOFF_CORNER) with $::env(COMPARE_SPEF) and $::env(COMPARE_SDC)"

# Start each report with a heading line
set report $::env(COMPARE_REPORT)
set output [open $report w]
close $output
proc heading {text} {
    set output [open $::report a]
    puts $output "=== $text"
    close $output
}

# Report the late and early path of each edge through each port
foreach name $::env(COMPARE_PORTS) {
    set port [get_ports $name]
    if {$port eq ""} {
        error "compare-model: no port $name"
    }
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
        foreach delay {max min} {
            heading "$name $side $edge $delay"
            report_checks -${edge}_$side $port -path_delay $delay -format full_clock -digits 5 >> $report
        }
    }
}

# Report every path between a port and a register, to show the clocks that each one joins
foreach clock [all_clocks] {
    heading "ports into [get_name $clock]"
    report_checks -from [all_inputs] -to $clock -group_path_count 100000 -endpoint_path_count 1 -format short >> $report
    heading "ports from [get_name $clock]"
    report_checks -from $clock -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -format short >> $report
}
puts "compare-model: wrote $report"
