# Scan chain stitching

source flow/load.tcl

# Trace a clock pin back to its port through buffers, inverters and clock gates, and count
# the inverters on the way
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match *inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" 0]
}

proc output_net {flop} {
    global block
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove the buffers and tie cell that held a scan output low, once nothing reads them
proc remove_unread {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set cell [[$inst getMaster] getName]
        set input "NULL"
        if {[string match *__buf_* $cell]} {
            set input [[$inst findITerm A] getNet]
        } elseif {![string match *__conb_* $cell] || [[$inst findITerm [expr {[[$inst findITerm HI] getNet] eq $net ? "LO" : "HI"}]] getNet] ne "NULL"} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    set falling 0
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [clock_port $clock] port inverted
    if {$port eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend flops $port [list $inst [expr {$falling != $inverted}]]
}

# Accept a chain tail only if it has an asynchronous reset and is no synchronizer's first
# stage. A tail without reset leaves scan_out unknown after reset in operation, and a first
# stage that drives a port breaks its synchronizer.
proc has_reset {flop} {
    return [expr {[$flop findITerm RESET_B] ne "NULL" || [$flop findITerm SET_B] ne "NULL"}]
}

proc good_tail {flop} {
    return [expr {[has_reset $flop] && ![string match *sync_meta* [$flop getName]]}]
}

# Accept a chain head only if it has no asynchronous reset. The release tree settles only on
# the second clock edge of shift, so a head that it clears could lose the first bit.
proc good_head {flop} {
    return [expr {![has_reset $flop]}]
}

# Order a domain's flops into chains: equal counts in vertical stripes, each run down its west
# half and back up its east half, so that both ends lie near the scan pins on the north edge.
# Falling-edge flops lead, so shift loses no bit.
proc order_chains {members count} {
    set falling {}
    set rising {}
    foreach member $members {
        lassign $member inst edge
        set point [center $inst]
        if {$edge} {
            lappend falling [list $inst {*}$point]
        } else {
            lappend rising [list $inst {*}$point]
        }
    }
    set falling [lsort -integer -index 1 $falling]
    set ordered [concat $falling [lsort -integer -index 1 $rising]]
    set total [llength $ordered]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        set stripe [lrange $ordered $start [expr {$start + $size - 1}]]
        incr start $size
        set lead {}
        set rest {}
        foreach item $stripe {
            if {[lsearch -exact $falling $item] >= 0} {
                lappend lead $item
            } else {
                lappend rest $item
            }
        }
        set rest [lsort -integer -index 1 $rest]
        set half [expr {[llength $rest] / 2}]
        lappend chains [concat $lead [serpentine [lrange $rest 0 [expr {$half - 1}]] down] \
                            [serpentine [lrange $rest $half end] up]]
    }
    return $chains
}

proc serpentine {items direction} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(1, int(sqrt(double($width) * $height / [llength $items])))}]
    set top [tcl::mathfunc::max {*}$ys]
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {($top - [lindex $item 2]) / $band}] $item
    }
    set ordered {}
    set indexes [lsort -integer [dict keys $bands]]
    if {$direction eq "up"} {
        set indexes [lreverse $indexes]
    }
    foreach index $indexes {
        set row [lsort -integer -index 1 [dict get $bands $index]]
        if {$index % 2} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
    }
    return $ordered
}

# Give a chain without a flop that passes a test the nearest such flop of another chain that
# has several, in exchange for its own flop nearest to it, so that chain lengths stay the same.
# The lanes hold long runs of flops without reset, and the control logic long runs with one.
proc borrow {chains chain test port} {
    set insts [lindex $chains $chain]
    if {[llength [lmap flop $insts {expr {[$test $flop] ? $flop : [continue]}}]]} {
        return $chains
    }
    lassign [center [lindex $insts end]] x y
    set best ""
    for {set donor_index 0} {$donor_index < [llength $chains]} {incr donor_index} {
        if {$donor_index == $chain} continue
        set donor [lindex $chains $donor_index]
        set candidates [lmap flop $donor {expr {[$test $flop] ? $flop : [continue]}}]
        if {[llength $candidates] < 2} continue
        foreach flop $candidates {
            lassign [center $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $donor_index $flop]
            }
        }
    }
    if {$best eq ""} {
        error "no chain on $port can spare a flop that passes $test for chain $chain"
    }
    lassign $best distance donor_index flop

    # Give back the chain's own flop that lies nearest the one it takes
    lassign [center $flop] x y
    set given 0
    set nearest ""
    for {set index 0} {$index < [llength $insts]} {incr index} {
        lassign [center [lindex $insts $index]] own_x own_y
        set own_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
        if {$nearest eq "" || $own_distance < $nearest} {
            set nearest $own_distance
            set given $index
        }
    }
    set donor [lindex $chains $donor_index]
    set position [lsearch -exact $donor $flop]
    lset chains $donor_index [lreplace $donor $position $position [lindex $insts $given]]
    lset chains $chain [lreplace $insts $given $given $flop]
    puts [format "Scan: %s chain %d takes %s from chain %d for %s, %.0f um away" $port $chain \
              [$flop getName] $donor_index $test [expr {$distance / double($::dbu)}]]
    return $chains
}

# Start every chain on a good head, behind any falling-edge flops, and end it on a good tail
proc arrange_ends {chains port} {
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set chains [borrow $chains $chain good_tail $port]
        set chains [borrow $chains $chain good_head $port]
    }
    set result {}
    foreach insts $chains {
        for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
            if {[good_tail [lindex $insts $index]]} break
        }
        set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
        if {![good_head [lindex $insts 0]]} {
            for {set index 0} {$index < [llength $insts]} {incr index} {
                if {[good_head [lindex $insts $index]]} break
            }
            set insts [concat [list [lindex $insts $index]] [lreplace $insts $index $index]]
        }
        lappend result $insts
    }
    return $result
}

# Stitch scan_in to scan_out through each chain
set chain_index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "head ... tail"]
foreach {port count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $port]} {
        error "no scan flops on $port"
    }
    set chains [lmap chain [order_chains [dict get $flops $port] $count] {lmap item $chain {lindex $item 0}}]
    set chains [arrange_ends $chains $port]
    foreach insts $chains {
        set previous [port_net "scan_in\[$chain_index\]"]
        foreach flop $insts {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop]
        }

        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_unread $tied

        puts $report [format "%-6d %-8s %7d  %s ... %s" $chain_index $port [llength $insts] \
                          [[lindex $insts 0] getName] [[lindex $insts end] getName]]
        incr chain_index
    }
}
close $report
if {$chain_index != 16} {
    error "SCAN_CHAINS gives $chain_index chains, the ports hold 16"
}
puts "Scan: [dict size $flops] domains stitched into $chain_index chains"

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
