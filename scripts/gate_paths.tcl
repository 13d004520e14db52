# Clock gate enables and SRAM read data

# Read one corner alone, the SRAMs by their typical view
set corner $::env(PATHS_CORNER)
set library [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILE) : $::env(FAST_LIB_FILE)}]
read_liberty $library
foreach macro $::env(MACRO_LIB_FILES) {
    read_liberty $macro
}
read_db $::env(PATHS_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Worst slack of a group of paths, with its ends
proc worst {delay args} {
    with_output_to_variable text {
        report_checks -path_delay $delay {*}$args -group_path_count 1 -format end -digits 3
    }
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(\S*)$} $line -> endpoint required arrival slack]} {
            return [list $slack $endpoint]
        }
    }
    error "gate-paths: no path reported, the report reads:\n$text"
}

# Sort the gates and the SRAM read pins into groups
set groups [dict create]
foreach pin [get_pins -hierarchical */GATE] {
    set name [get_full_name $pin]
    if {![string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set group [expr {[string match *u_sram.u_wr_gate* $name] ? "SRAM write gates" :
                     [string match *u_sram.u_rd_gate* $name] ? "SRAM read gates" :
                     [string match *u_line_gate* $name] || [string match *u_sign_gate* $name] ? "delay line gates" :
                     "other gates"}]
    dict lappend groups $group $pin
}
set dout {}
foreach pin [get_pins -hierarchical */dout1*] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
        lappend dout $pin
    }
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-28s %6s %9s %9s  %s" "paths at $corner" pins setup hold "worst setup end"]
dict for {group pins} $groups {
    lassign [worst max -to $pins] setup endpoint
    lassign [worst min -to $pins] hold
    puts $report [format "%-28s %6d %9.3f %9.3f  %s" "to $group" [llength $pins] $setup $hold $endpoint]
}
lassign [worst max -through $dout] setup endpoint
lassign [worst min -through $dout] hold
puts $report [format "%-28s %6d %9.3f %9.3f  %s" "from SRAM read data" [llength $dout] $setup $hold $endpoint]
close $report
puts "gate-paths: wrote $::env(PATHS_REPORT)"
