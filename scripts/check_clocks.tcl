# Clock skew and insertion check

# Read every corner, the SRAMs by their one typical view
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners library [list $::env(SLOW_LIB_FILE) $::env(TYPICAL_LIB_FILE) $::env(FAST_LIB_FILE)] {
    read_liberty -corner $corner $library
    foreach macro $::env(MACRO_LIB_FILES) {
        read_liberty -corner $corner $macro
    }
}
read_db $::env(CLOCK_CHECK_LAYOUT)

# Time the mode with its tree propagated
set mode $::env(CLOCK_CHECK_MODE)
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
puts "check-clocks: $mode mode, extracting $::env(CLOCK_CHECK_LAYOUT)"
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Measure without the on-chip derates, which the timing sign-off applies on top
unset_timing_derate

# Read the earliest and latest arrival at the clock pins of the registers and SRAMs. Only the
# sections that end on a rising pin count, since every register captures on that edge; a
# section from the falling source edge holds the registers behind an inverter.
proc arrivals {clock corner} {
    with_output_to_variable text {
        report_clock_latency -clock $clock -corner $corner -digits 4
    }
    set earliest ""
    set latest ""
    set active 0
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> source pin]} {
            set active [expr {$pin eq "rise"}]
        } elseif {$active && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
            if {$earliest eq "" || $low < $earliest} {
                set earliest $low
            }
            if {$latest eq "" || $high > $latest} {
                set latest $high
            }
        }
    }
    if {$earliest eq ""} {
        error "no clock pin of $clock reported at the $corner corner"
    }
    return [list $earliest $latest]
}

# Compare every clock at every corner with its limits
set report [open $::env(CLOCK_CHECK_REPORT) a]
set failures 0
foreach {clock skew_limit insertion_limit} $::env(CLOCK_LIMITS) {
    foreach corner $corners {
        lassign [arrivals $clock $corner] earliest latest
        set skew [expr {$latest - $earliest}]
        set verdict [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
            incr failures
        }
        set line [format "%-6s %-8s %-3s insertion %6.3f ns (limit %.1f), skew %6.3f ns (limit %.1f) %s" \
                      $mode $clock $corner $latest $insertion_limit $skew $skew_limit $verdict]
        puts "check-clocks: $line"
        puts $report $line
    }
}
close $report

if {$failures} {
    puts "check-clocks: $failures of [expr {[llength $::env(CLOCK_LIMITS)] / 3 * [llength $corners]}] over a limit in $mode mode"
    exit 1
}
puts "check-clocks: every clock within its limits in $mode mode"
