# Clock tree synthesis of release 1.3

# The release 1.2 tree, with the trunk's repeaters spaced along the trunk that exists where it is
# shorter than the number of repeaters times CTS_TRUNK_SPACING

# The release tree, with the clock gates of the SRAM ports stood beside the macros' clock pins

set hold_corner 1
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Tell clock buffers, inverters and gates from sinks
proc is_clock_cell {inst} {
    return [regexp {__(clkbuf|buf|clkinv|inv|s?dlclkp)_} [[$inst getMaster] getName]]
}

# Find the net that a clock cell drives
proc cell_output {inst} {
    foreach pin {GCLK X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# List the nets of a clock network, from its root through buffers, inverters and clock gates
proc clock_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![is_clock_cell $inst] || [[$iterm getMTerm] getName] ni {CLK A}} continue
            set output [cell_output $inst]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# List the clock pins of registers and SRAMs that a network reaches
proc clock_sinks {root} {
    set sinks {}
    foreach net [clock_nets $root] {
        foreach iterm [$net getITerms] {
            if {[is_clock_cell [$iterm getInst]] || ![$iterm isInputSignal]} continue
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Find the dsp_clk sinks, their centroid and the middle of their extent
set dsp_port [$block findBTerm dsp_clk]
set root_net [$dsp_port getNet]
set sinks [clock_sinks $root_net]
set xs {}
set ys {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
}
set centroid_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set centroid_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
puts [format "Clock tree: dsp_clk has %d sinks, centroid at (%.1f, %.1f) um, middle at (%.1f, %.1f) um" \
          [llength $sinks] [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] \
          [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]]

# End the trunk in the middle of the sinks' extent, not at their centroid. The farthest sink
# sets the insertion delay of the tree below the tap, and the lanes pull the centroid 400 to
# 560 um east of the middle. The middle can fall in a channel of the CE array, where the root
# of the tree crowded global routing, so the tap then moves south until it clears every SRAM
# and its channel.
set tap_x $middle_x
set tap_y $middle_y
lassign $::env(MACRO_PLACE_CHANNEL) channel_x channel_y
set clear_x [expr {int($channel_x * $dbu)}]
set clear_y [expr {int($channel_y * $dbu)}]
set moved 1
while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$tap_x > [$box xMin] - $clear_x && $tap_x < [$box xMax] + $clear_x &&
            $tap_y > [$box yMin] - $clear_y && $tap_y < [$box yMax] + $clear_y} {
            set tap_y [expr {[$box yMin] - $clear_y}]
            set moved 1
        }
    }
}
puts [format "Clock tree: tap at (%.1f, %.1f) um" [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]

# Lay the trunk from the south pin up to the tap's row, then across to it, with repeaters
# CTS_TRUNK_SPACING apart counted back from the tap. The port's own driver then takes only
# the short first span, which took 0.14 ns off the insertion delay at the slow corner.
lassign [$dsp_port getFirstPinLocation] found pin_x pin_y
set rise [expr {abs($tap_y - $pin_y)}]
set run [expr {abs($tap_x - $pin_x)}]
set length [expr {$rise + $run}]
set segments [expr {max(1, int(ceil($length / ($::env(CTS_TRUNK_SPACING) * $dbu))))}]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]

# Keep the trunk's polarity with an even number of inverters
if {[string match *inv* $::env(CTS_TRUNK_BUFFER)] && $segments % 2} {
    incr segments
}
set input $root_net
set trunk {}
# Repeaters stand at most CTS_TRUNK_SPACING apart, counted back from the tap. A trunk shorter than
# that many spacings (the 1.3 trunk of about 640 um needs one repeater, and a second for the
# polarity) shares its length out evenly, so that the first repeater stays on the trunk.
set spacing [expr {min($::env(CTS_TRUNK_SPACING) * $dbu, $length / double($segments))}]
for {set index 1} {$index <= $segments} {incr index} {
    set distance [expr {$length - ($segments - $index) * $spacing}]
    if {$distance <= $rise} {
        set x $pin_x
        set y [expr {$pin_y + $distance}]
    } else {
        set x [expr {$pin_x + ($tap_x > $pin_x ? 1 : -1) * ($distance - $rise)}]
        set y $tap_y
    }
    set buffer [odb::dbInst_create $block $trunk_master "dsp_clk_trunk_$index"]
    $buffer setLocation [expr {int($x - [$trunk_master getWidth] / 2)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block "dsp_clk_trunk_net_$index"]
    [$buffer findITerm [expr {[$trunk_master findMTerm Y] ne "NULL" ? "Y" : "X"}]] connect $input
    $input setSigType CLOCK
    lappend trunk $buffer
    puts [format "Clock tree: trunk repeater %d at (%.1f, %.1f) um, %.0f um along" $index \
              [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
}
set tap_net $input

# Move every sink of the port onto the tap at the end of the trunk
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] eq [lindex $trunk 0]} continue
    $iterm disconnect
    $iterm connect $tap_net
}

# Give every clock gate with few registers its own leaf buffers, and move the gate to their
# middle. The tree builder put a root buffer and two levels behind each gate, up to 1.4 ns with
# gates left up to 1.1 mm from their registers, and the tree had to reach them that much earlier.
set leaf_master [[ord::get_db] findMaster $::env(CTS_GATE_LEAF_BUFFER)]
set own_nets {}
set leaf_buffers {}

# Stand each gate that clocks one SRAM pin just outside the macro's edge, in front of the pin,
# and build no tree behind it: the gate drives the pin alone over a few microns of wire, and the
# tree reaches the gate's clock pin as a sink.
set macro_gates {}
set gap [expr {int($::env(CTS_MACRO_GATE_GAP) * $dbu)}]
foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set pin [lindex $loads 0]
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set master [$gate getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    # Step across the edge nearest the pin
    set distances [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
                       [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    switch $side {
        left   {set gate_x [expr {[$box xMin] - $gap - $width}]; set gate_y [expr {$y - $height / 2}]}
        right  {set gate_x [expr {[$box xMax] + $gap}]; set gate_y [expr {$y - $height / 2}]}
        bottom {set gate_x [expr {$x - $width / 2}]; set gate_y [expr {[$box yMin] - $gap - $height}]}
        top    {set gate_x [expr {$x - $width / 2}]; set gate_y [expr {[$box yMax] + $gap}]}
    }
    $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
    lappend own_nets $gated_net
    lappend macro_gates $gate
    puts [format "Clock tree: %s stands %s of %s, at (%.1f, %.1f) um" [$gate getName] $side \
              [[$pin getInst] getName] [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]]
}
puts "Clock tree: [llength $macro_gates] SRAM port gates beside their pins"
foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_clock_cell [$iterm getInst]]} {
            set sinks {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2 || [llength $sinks] > $::env(CTS_GATE_LEAF_LIMIT)} continue

    # Cut the registers into equal groups along the longer side of their extent
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($::env(CTS_GATE_LEAF_SIZE))))}]
    set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]

    # Drive each group from a buffer at its centroid
    set leaf_xs {}
    set leaf_ys {}
    for {set index 0} {$index < $groups} {incr index} {
        set members [lrange $sinks [expr {$index * $per_group}] [expr {($index + 1) * $per_group - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
        set buffer [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf_$index"]
        $buffer setLocation [expr {int($x - [$leaf_master getWidth] / 2)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "[$gate getName]_leaf_net_$index"]
        $leaf_net setSigType CLOCK
        foreach sink $members {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm X] connect $leaf_net
        lappend own_nets $leaf_net
        lappend leaf_buffers $buffer
        lappend leaf_xs $x
        lappend leaf_ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$leaf_xs] / [llength $leaf_xs]}]
    set y [expr {[tcl::mathop::+ {*}$leaf_ys] / [llength $leaf_ys]}]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    lappend own_nets $gated_net
}
puts "Clock tree: [llength $leaf_buffers] leaf buffers behind [expr {[llength $own_nets] - [llength $leaf_buffers]}] clock gates"

# Legalize the repeaters, gates and leaf buffers, and keep the repeaters as placed
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
    set_dont_touch [$buffer getName]
    set_dont_touch [[[$buffer findITerm A] getNet] getName]
}
foreach buffer $leaf_buffers {
    set_dont_touch [$buffer getName]
}

# Build the trees behind clock gates and inverters first. The tree builder balances only
# the nets that one call lists, but it counts the delay of trees that stand behind a sink,
# so the second call, from the tap and the other ports, starts the gates that much earlier.
set roots [list $tap_net [[$block findBTerm cnv_clk] getNet] [[$block findBTerm hclk] getNet]]
set branch_nets {}
foreach root $roots {
    foreach net [lrange [clock_nets $root] 1 end] {
        if {$net ni $own_nets} {
            lappend branch_nets $net
        }
    }
}
set tree_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
                      -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
                      -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -no_tree_balance]
puts "Clock tree: [llength $branch_nets] nets behind gates and inverters"
clock_tree_synthesis -clk_nets [lmap net $branch_nets {$net getName}] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $roots {$net getName}] {*}$tree_options
detailed_placement
estimate_parasitics -placement

# Report the insertion delay at the slow corner, before any repair and without the on-chip
# derates, as the clock check measures it
report_cts -out_file $::env(REPORTS_DIR)/4_cts.txt
unset_timing_derate
set latency_report $::env(REPORTS_DIR)/4_cts_latency.txt
with_output_to_variable latency {
    report_clock_latency -corner ss -digits 3
}
set file [open $latency_report w]
puts $file $latency
close $file
puts $latency

# Compare each SRAM clock pin with the registers on its data pins
set file [open $latency_report a]
puts $file [format "\n%-48s %8s %8s %8s" "SRAM clock pin, slow corner" pin registers difference]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    foreach clock_pin {clk0 clk1} {
        set arrivals {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            set port [expr {$clock_pin eq "clk0" ? 0 : 1}]
            if {![regexp "^(dout|din|addr|wmask|csb|web)$port" $name] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                set register [$other getInst]
                set clock [$register findITerm CLK]
                if {$register eq $inst || $clock eq "NULL" || [$register findITerm Q] eq "NULL"} continue
                lappend arrivals [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
            }
        }
        set own [get_property [get_pins "[$inst getName]/$clock_pin"] arrival_max_rise]
        if {![llength $arrivals]} {
            puts $file [format "%-48s %8.3f %8s %8s" "[$inst getName]/$clock_pin" $own - -]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $file [format "%-48s %8.3f %8.3f %8.3f" "[$inst getName]/$clock_pin" $own $mean [expr {$own - $mean}]]
    }
}
close $file

# Time from the tree from here on, so that the port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
