# Functional ECO on the routed release layout

set ::clock_tree_built 1
set hold_corner 1
source flow/load.tcl

# Time the start layout with its extracted parasitics
read_spef -corner ss $::env(ECO_SPEF_SS)
read_spef -corner ff $::env(ECO_SPEF_FF)
report_worst_slack -max
report_worst_slack -min

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set prefix $::env(ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/7_1_patch.txt w]
proc note {text} {
    puts $::report $text
    puts "ECO: $text ([expr {[clock seconds] - $::start_time}] s)"
}
set start_time [clock seconds]

# Record the start placement, then take out the fillers
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
note "start: [dict size $start_cells] cells without fillers"
global_route -start_incremental

source $::env(ECO_PATCH)

# Names and places
proc db_name {name} {
    return [regsub -all {([][])} $name {\\\1}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf[0-9a-z]*|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} \
                [[$inst getMaster] getName]]
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# Registers of the layout by the name that synthesis gave them
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" && [$inst findITerm CLK_N] eq "NULL"} continue
    dict set registers [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""] $inst
}

proc register {name} {
    global registers
    set key [db_name $name]
    if {![dict exists $registers $key]} {
        error "no register $name in the layout"
    }
    return [dict get $registers $key]
}

# Nets that the change reads, made or found once each
set nets [dict create]
set touched [dict create]
set new_cells {}

proc source_net {key} {
    global nets patch block prefix new_cells
    if {[dict exists $nets $key]} {
        return [dict get $nets $key]
    }
    set source [dict get $patch nets $key]
    switch [dict get $source kind] {
        port {
            set bterm [$block findBTerm [dict get $source name]]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [db_name [dict get $source name]]]
            }
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on port [dict get $source name]"
            }
            set net [$bterm getNet]
        }
        register {
            set iterm [[register [dict get $source name]] findITerm [dict get $source pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "${prefix}net_[dict size $nets]"]
                $iterm connect $net
            }
        }
        instance {
            set inst [$block findInst [db_name [dict get $source name]]]
            if {$inst eq "NULL"} {
                error "no cell [dict get $source name] in the layout"
            }
            set net [[$inst findITerm [dict get $source pin]] getNet]
        }
        constant {
            set value [dict get $source value]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] \
                         "${prefix}tie_[dict size $nets]"]
            lappend new_cells $tie
            set net [new_net "${prefix}tie_net_[dict size $nets]"]
            [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        }
        new {
            error "net $key of a new cell was not made with its cell"
        }
    }
    dict set nets $key $net
    return $net
}

# Add the new registers as scan flops, with their outputs
set new_registers {}
set is_new [dict create]
dict for {name entry} [dict get $patch registers] {
    set master [[ord::get_db] findMaster [regsub {__(e?df)} [dict get $entry cell] {__s\1}]]
    if {$master eq "NULL"} {
        error "no scan twin of [dict get $entry cell]"
    }
    set inst [odb::dbInst_create $block $master [db_name [dict get $entry instance]]]
    lappend new_cells $inst
    lappend new_registers $inst
    dict set is_new $inst register
    dict set registers [db_name $name] $inst
    foreach {pin key} [dict get $entry connections] {
        if {$pin in {Q Q_N}} {
            set net [$block findNet [db_name $key]]
            if {$net eq "NULL"} {
                set net [new_net [db_name $key]]
            } else {
                set net [new_net "${prefix}[db_name $key]"]
            }
            [$inst findITerm $pin] connect $net
            dict set nets $key $net
        }
    }
}

# Add the gates of the new cones, outputs first
dict for {name entry} [dict get $patch cells] {
    set master [[ord::get_db] findMaster [dict get $entry cell]]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    dict set is_new $inst gate
    foreach {pin key} [dict get $entry connections] {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            set net [new_net "${prefix}[regsub -all {[^A-Za-z0-9_]} $key _]"]
            [$inst findITerm $pin] connect $net
            dict set nets $key $net
        }
    }
}
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $patch cells $name]} {
        set connections [dict get $patch cells $name connections]
    } elseif {[dict exists $is_new $inst] && [dict get $is_new $inst] eq "register"} {
        set connections {}
        dict for {register entry} [dict get $patch registers] {
            if {[db_name [dict get $entry instance]] eq $name} {
                set connections [dict get $entry connections]
            }
        }
    } else {
        continue
    }
    foreach {pin key} $connections {
        if {$pin in {CLK Q Q_N}} continue
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} continue
        $iterm connect [source_net $key]
    }
}

# Rewire the changed registers, and keep the nets that lost a load for the sweep
set dropped {}
foreach entry [dict get $patch rewired] {
    set iterm [[register [dict get $entry register]] findITerm [dict get $entry pin]]
    lappend dropped [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net [dict get $entry net]]
}
note "added [llength $new_registers] registers and [dict size [dict get $patch cells]] gates, rewired [llength [dict get $patch rewired]] register pins"

# Sweep the gates that no longer drive anything
proc unread {net} {
    if {[$net getBTermCount] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

set removed {}
while {[llength $dropped]} {
    set net [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    if {[catch {$net getName}] || ![unread $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
            incr outputs
        }
    }
    if {$outputs} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    set output_nets {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend output_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach output $output_nets {
        if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        dict set touched $input 1
        lappend dropped $input
    }
}
note "swept [llength $removed] cells"
foreach cell $removed {
    puts $report "  removed $cell"
}

# Place each new cell at the mean of the pins that it joins, the new ones as they settle
proc joined {inst} {
    global is_new
    set fixed {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {[dict exists $is_new $other]} {
                    lappend others $other
                } else {
                    lappend fixed [center $other]
                }
            }
            if {[$net getBTermCount]} {
                lappend fixed [driver_point $net]
            }
        } else {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver ne "" && [dict exists $is_new $driver]} {
                lappend others $driver
            } else {
                set point [driver_point $net]
                if {$point ne ""} {
                    lappend fixed $point
                }
            }
        }
    }
    return [list $fixed $others]
}

set neighbours [dict create]
foreach inst $new_cells {
    dict set neighbours $inst [joined $inst]
}
note "placement: neighbours found"
set locations [dict create]
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        lassign [dict get $neighbours $inst] fixed others
        set points $fixed
        foreach other $others {
            if {[dict exists $locations $other]} {
                lappend points [dict get $locations $other]
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set locations $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
note "placement: first places found"
foreach inst $new_cells {
    if {![dict exists $locations $inst]} {
        error "no place found for [$inst getName]"
    }
    lassign [dict get $locations $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

note "placement: new cells placed roughly"

# Place the new cells for the least wire length among the start cells, which stay locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_placement -skip_nesterov_place
note "placement: new cells placed for wire length"

# Connect high-fanout sources at the copy of their buffer tree nearest each new load. Only the
# start layout's buffers count, so that no new cell is joined to its own output.
proc buffer_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::is_new $inst] || ![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend copies $output
                lappend queue $output
            }
        }
    }
    return $copies
}

set moved_loads 0
set copy_points [dict create]
set done 0
foreach inst $new_cells {
    if {[incr done] % 100 == 0} {
        note "placement: $done cells joined to their nearest sources"
    }
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $copy_points $net]} {
            set points {}
            foreach copy [buffer_copies $net] {
                set point [driver_point $copy]
                if {$point ne ""} {
                    lappend points $copy $point
                }
            }
            dict set copy_points $net $points
            if {[llength $points] > 20} {
                note "placement: [$net getName] has [expr {[llength $points] / 2}] buffered copies"
            }
        }
        set best $net
        set best_distance ""
        foreach {copy point} [dict get $copy_points $net] {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved_loads
        }
    }
}
note "$moved_loads new loads moved to a nearer copy of their buffered source"

# Hang each new flop on the ungated dsp_clk leaf of the nearest flop of that clock
proc clock_root {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] 0 $inverted]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {[$driver findITerm GCLK] ne "NULL"} {
            return [list "" 1 $inverted]
        }
        if {[string match *inv_* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" 0 $inverted]
}

# Leaves of ungated dsp_clk that drive scan flops, and the polarity that most of them have
set leaves [dict create]
set leaf_loads [dict create]
set polarity_count {0 0}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $leaves $net]} {
        lassign [clock_root $net] port gated inverted
        dict set leaves $net [expr {$port eq "dsp_clk" && !$gated ? $inverted : -1}]
    }
    set inverted [dict get $leaves $net]
    if {$inverted >= 0} {
        dict lappend leaf_loads $net $inst
        lset polarity_count $inverted [expr {[lindex $polarity_count $inverted] + 1}]
    }
}
set polarity [expr {[lindex $polarity_count 1] > [lindex $polarity_count 0]}]
dict for {net flops} $leaf_loads {
    if {[dict get $leaves $net] != $polarity} {
        dict unset leaf_loads $net
    }
}
note "clock: [dict size $leaf_loads] ungated dsp_clk leaves, polarity counts $polarity_count"
set leaf_limit $::env(ECO_LEAF_LIMIT)
set added_loads [dict create]
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    dict for {net flops} $leaf_loads {
        set count [expr {[llength $flops] + ([dict exists $added_loads $net] ? [dict get $added_loads $net] : 0)}]
        if {$count >= $leaf_limit} continue
        foreach flop $flops {
            lassign [center $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    if {$best eq ""} {
        error "no dsp_clk leaf with room for [$inst getName]"
    }
    set net [lindex $best 1]
    [$inst findITerm CLK] connect $net
    dict incr added_loads $net
    dict set touched $net 1
    note "clock: [$inst getName] on [$net getName], [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um from its nearest flop"
}

# Join the scan enable at the nearest copy of its buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_copies [buffer_copies $scan_enable]
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    foreach copy $enable_copies {
        set point [driver_point $copy]
        if {$point eq ""} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $copy]
        }
    }
    [$inst findITerm SCE] connect [lindex $best 1]
    dict set touched [lindex $best 1] 1
}

# Stitch each new flop into the nearest dsp_clk chain that has room, after its nearest flop that
# is not a tail, so that every chain keeps its head and tail. A chain has room until it reaches
# its share of the new total, which keeps the chains within one flop of each other.
proc scan_next {flop} {
    set output [$flop findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    return [scan_load [$output getNet]]
}

proc scan_load {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set output [$inst findITerm X]
            if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return ""
}

set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> chain]} continue
    set next [scan_load [$bterm getNet]]
    set count 0
    while {$next ne ""} {
        set flop [$next getInst]
        dict set chain_of $flop $chain
        incr count
        set next [scan_next $flop]
    }
    dict set chain_length $chain $count
}
set dsp_chains {}
dict for {net flops} $leaf_loads {
    foreach flop $flops {
        if {[dict exists $chain_of $flop] && [dict get $chain_of $flop] ni $dsp_chains} {
            lappend dsp_chains [dict get $chain_of $flop]
        }
    }
}
set dsp_chains [lsort -integer $dsp_chains]
note "scan: chains [join [lmap chain [lsort -integer [dict keys $chain_length]] {format %d:%d $chain [dict get $chain_length $chain]}] { }], on dsp_clk [join $dsp_chains /]"
set total [llength $new_registers]
foreach chain $dsp_chains {
    incr total [dict get $chain_length $chain]
}
set share [expr {$total / [llength $dsp_chains]}]
set longer [expr {$total % [llength $dsp_chains]}]
set room [dict create]
foreach chain [lsort -integer -decreasing -command {apply {{a b} {
        expr {[dict get $::chain_length $a] - [dict get $::chain_length $b]}}}} $dsp_chains] {
    set target [expr {$share + ($longer > 0)}]
    incr longer -1
    dict set room $chain [expr {$target - [dict get $chain_length $chain]}]
    if {[dict get $room $chain] < 0} {
        error "chain $chain is longer than its share of $target flops"
    }
}
note "scan: dsp_clk chains [join [lmap chain $dsp_chains {dict get $chain_length $chain}] /] flops, room [join [lmap chain $dsp_chains {dict get $room $chain}] /]"

set stitched 0
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    set nearest ""
    dict for {net flops} $leaf_loads {
        foreach flop $flops {
            if {[dict exists $is_new $flop] || ![dict exists $chain_of $flop]} continue
            lassign [center $flop] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
            if {[dict get $room [dict get $chain_of $flop]] <= 0} continue
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set next [scan_next $flop]
            if {$next eq ""} continue
            set best [list $distance $flop $next]
        }
    }
    if {$best eq ""} {
        error "no chain flop found for [$inst getName]"
    }
    lassign $best distance flop next
    set chain [dict get $chain_of $flop]
    dict incr room $chain -1
    dict set chain_of $inst $chain
    set link [$next getNet]
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $link
    dict set touched $link 1
    incr stitched
    note [format "scan: %s in chain %d after %s, %.1f um away, the nearest chain flop %.1f um" [$inst getName] \
              $chain [$flop getName] [expr {$distance / double($dbu)}] [expr {$nearest / double($dbu)}]]
}

# Join the new cells to the supplies
global_connect

# Legalize the new cells, the start cells still locked through legalization and repair alike
detailed_placement

# Repair timing on the new and touched cells alone
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [$iterm getNet] 1
        }
    }
}
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
# Cells that drive a changed net may be sized too
set driving [dict create]
dict for {net flag} $touched {
    if {[catch {$net getName}] || [dict exists $leaf_loads $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set driving [[$iterm getInst] getName] 1
        }
    }
}
set held_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_names $name] && ![dict exists $driving $name]} {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {(![dict exists $touched $net] || [dict exists $leaf_loads $net]) && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
note "repair: $held_cells cells and $held_nets nets held"
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize what the repair added, then free the start cells again
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}

# Note the window that holds most new cells, for the picture
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
set margin [expr {40 * $dbu}]
puts $report [format "window: %.1f %.1f %.1f %.1f" [expr {([lindex $xs $low] - $margin) / double($dbu)}] \
                  [expr {([lindex $ys $low] - $margin) / double($dbu)}] [expr {([lindex $xs $high] + $margin) / double($dbu)}] \
                  [expr {([lindex $ys $high] + $margin) / double($dbu)}]]

# Count the cells against the start
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        note "moved $name from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts $report "  resized $name $master [[$inst getMaster] getName]"
    }
}
note "cells: $added added, [llength $removed] removed, $resized resized, $moved moved"
if {$moved} {
    error "$moved start cells moved"
}

# Route the changed nets again
set rerouted 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [$iterm getNet] 1
        }
    }
}
dict for {net flag} $touched {
    if {[catch {$net getName}]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
note "routes: wires of $rerouted nets removed"
global_route -end_incremental

# Repair antennas on the changed nets alone. The held nets keep their routed wires, which met
# every antenna rule at sign-off, so the layout tool's own step can replace the plain one.
if {[info exists ::env(ECO_ANTENNA_HOOK)] && $::env(ECO_ANTENNA_HOOK) ne ""} {
    source $::env(ECO_ANTENNA_HOOK)
} else {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
# Check legality without the padding, which the start layout meets only where it was legalized
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
close $report

write_guides $::env(RESULTS_DIR)/$::env(STAGE_NAME).guide
write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
