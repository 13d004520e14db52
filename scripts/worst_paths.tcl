# Worst paths by clock

# Read one corner alone, the SRAMs by their typical view
set corner $::env(PATHS_CORNER)
set library [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILE) : $::env(FAST_LIB_FILE)}]
set delay [expr {$corner eq "ss" ? "max" : "min"}]
read_liberty $library
foreach macro $::env(MACRO_LIB_FILES) {
    read_liberty $macro
}
read_db $::env(PATHS_LAYOUT)
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Split one path's data part into cell and wire delay, and count its logic levels
proc summarize {lines startpoint} {
    set cell 0.0
    set wire 0.0
    set levels 0
    set data 0
    set prefix "$startpoint/"
    foreach line $lines {
        if {[regexp {data arrival time} $line]} break
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment total pin type]} continue

        # Skip the launch clock, up to the port or the register's output
        if {!$data} {
            if {$pin eq $startpoint} {
                set data 1
            } elseif {[string equal -length [string length $prefix] $prefix $pin] &&
                      [get_property [get_pins $pin] direction] eq "output"} {
                set data 1
                set cell [expr {$cell + $increment}]
            }
            continue
        }
        if {$type eq "out" || [get_property [get_pins $pin] direction] ne "output"} {
            set wire [expr {$wire + $increment}]
        } else {
            set cell [expr {$cell + $increment}]
            incr levels
        }
    }
    if {!$data} {
        error "no data part found for the path from $startpoint"
    }
    return [list $levels $cell $wire]
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%s paths at %s, func mode, extracted, derates in" [expr {$delay eq "max" ? "Setup" : "Hold"}] $corner]
foreach clock {dsp_clk cnv_clk hclk} {
    with_output_to_variable text {
        report_checks -path_delay $delay -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
            -fields {input_pins} -format full -digits 3
    }
    set paths [regexp -all -inline -line {^Startpoint: .*} $text]
    if {![llength $paths]} {
        error "no $clock path reported at $corner"
    }
    puts $report "\n$clock"
    puts $report [format "  %7s %6s %6s %6s  %-s" slack levels cell wire "start -> end"]
    foreach block [lrange [split [string map {"Startpoint:" "\x01Startpoint:"} $text] "\x01"] 1 end] {
        regexp -line {^Startpoint: (\S+)} $block -> startpoint
        regexp -line {^Endpoint: (\S+)} $block -> endpoint
        if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $block -> slack]} {
            error "no slack in the $clock path from $startpoint"
        }
        lassign [summarize [split $block "\n"] $startpoint] levels cell wire
        puts $report [format "  %7.3f %6d %6.3f %6.3f  %s -> %s" $slack $levels $cell $wire $startpoint $endpoint]
    }
}
close $report
puts "worst-paths: wrote $::env(PATHS_REPORT)"
