# Clock latency breakdown

# Read the slow corner alone, the SRAMs by their typical view
read_liberty $::env(SLOW_LIB_FILE)
foreach macro $::env(MACRO_LIB_FILES) {
    read_liberty $macro
}
read_db $::env(LATENCY_LAYOUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time func mode with the tree propagated and without derates, as the clock check does
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(LATENCY_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}
unset_timing_derate

# Tell the clock cells, and the input pin that carries the clock through each
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
        return CLK
    }
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_} $master]} {
        return A
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm edge} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_$edge]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Walk from a clock pin back to the port, one stage a step
proc stages {sink} {
    set edge rise
    set rows {}
    set load $sink
    while {1} {
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lassign [location $load] load_x load_y
        if {$driver eq ""} {
            set port [lindex [$net getBTerms] 0]
            lassign [$port getFirstPinLocation] found port_x port_y
            set distance [expr {abs($load_x - $port_x / $::dbu) + abs($load_y - $port_y / $::dbu)}]
            lappend rows [list "port [$port getName]" - [format "%.0f %.0f" [expr {$port_x / $::dbu}] [expr {$port_y / $::dbu}]] \
                              0.0 [arrival $load $edge] $distance [arrival $load $edge]]
            break
        }
        set inst [$driver getInst]
        set input_pin [clock_input $inst]
        lassign [location $driver] driver_x driver_y
        set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        set wire [expr {[arrival $load $edge] - [arrival $driver $edge]}]
        set master [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
        if {$input_pin eq ""} {
            error "no clock input known for [$inst getName] ($master)"
        }
        set input [$inst findITerm $input_pin]
        set input_edge [expr {[string match *inv* $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        set cell [expr {[arrival $driver $edge] - [arrival $input $input_edge]}]
        lappend rows [list [$inst getName] $master [format "%.0f %.0f" $driver_x $driver_y] \
                          $cell $wire $distance [arrival $load $edge]]
        set load $input
        set edge $input_edge
    }
    return [lreverse $rows]
}

# Collect the rising arrival at every dsp_clk register and SRAM clock pin
set macros {}
set clock_sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach name {clk0 clk1} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend macros $iterm
            }
        }
        continue
    }
    if {[clock_input $inst] ne "" || [string match *dlclkp* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set clocks [get_property [get_pins [pin_name $iterm]] clocks]
    if {[lsearch [lmap clock $clocks {get_name $clock}] dsp_clk] < 0} continue
    set value [arrival $iterm rise]
    if {$value eq "" || $value eq "INF"} continue
    lappend clock_sinks [list $iterm $value]
}
set clock_sinks [lsort -real -decreasing -index 1 $clock_sinks]
puts "clock-latency: [llength $clock_sinks] dsp_clk register clock pins, [llength $macros] SRAM clock pins"

# Write each path as a table of stages
set report [open $::env(LATENCY_REPORT) w]
puts $report "dsp_clk latency at the slow corner, no derates, $::env(LATENCY_PARASITICS) parasitics"
puts $report "layout $::env(LATENCY_LAYOUT)"
puts $report [format "dsp_clk register clock pins %d, earliest %.3f ns, latest %.3f ns" [llength $clock_sinks] \
                  [lindex $clock_sinks end 1] [lindex $clock_sinks 0 1]]

# Take the latest sink behind each leaf driver, since a group of registers on one driver
# arrives within a few picoseconds
set selected {}
set drivers {}
foreach entry $clock_sinks {
    set iterm [lindex $entry 0]
    set driver [[$iterm getNet] getName]
    if {$driver in $drivers} continue
    lappend drivers $driver
    lappend selected $iterm
    if {[llength $selected] == $::env(LATENCY_COUNT)} break
}
foreach iterm [concat $selected $macros] {
    puts $report ""
    puts $report [format "%s  arrival %.3f ns" [pin_name $iterm] [arrival $iterm rise]]
    puts $report [format "  %-44s %-12s %-11s %7s %7s %8s %8s" stage cell "x y um" cell_ns wire_ns wire_um arrival]
    foreach row [stages $iterm] {
        lassign $row name master place cell wire distance total
        puts $report [format "  %-44s %-12s %-11s %7.3f %7.3f %8.0f %8.3f" $name $master $place $cell $wire $distance $total]
    }
}
close $report
puts "clock-latency: wrote $::env(LATENCY_REPORT)"
