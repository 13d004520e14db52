# Global placement of release 1.3

# The release's soft blockages between facing SRAMs, up to PLACE_BLOCKED_GAP apart, and a pass kept
# clear of cells at the CE array's south-east corner, where the wires between the southern and the
# eastern lanes turn.

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Keep logic out of the gaps between facing SRAMs, and out of the pass between the CE array and
# the history SRAM, where global routing overflowed at the mouths. The blockages are soft, so
# they steer only the global placer. A gap above or below an SRAM leaves out the load strips.
set widest [expr {int($::env(PLACE_BLOCKED_GAP) * $dbu)}]
set strip [expr {int($::env(SRAM_LOAD_STRIP) * $dbu)}]
# A pass between two SRAMs that meet only at their corners carries the traffic of both sides,
# so its blockage reaches one channel further each way.
lassign $::env(MACRO_PLACE_CHANNEL) channel_x channel_y
set reach_x [expr {int($channel_x * $dbu)}]
set reach_y [expr {int($channel_y * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set blocked 0
foreach first $boxes {
    lassign $first ax1 ay1 ax2 ay2
    foreach second $boxes {
        lassign $second bx1 by1 bx2 by2
        set gap_x [expr {$bx1 - $ax2}]
        set gap_y [expr {$by1 - $ay2}]
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set area ""
        if {$gap_x > 0 && $gap_x <= $widest && $overlap_y > 0} {
            set area [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
        } elseif {$gap_y > 2 * $strip && $gap_y <= $widest && $overlap_x > 0} {
            set area [list [expr {max($ax1, $bx1)}] [expr {$ay2 + $strip}] [expr {min($ax2, $bx2)}] \
                          [expr {$by1 - $strip}]]
        } elseif {$gap_x > 0 && $gap_x <= $widest && $gap_y > 0 && $gap_y <= $widest} {
            set area [list [expr {$ax2 - $reach_x}] [expr {$ay2 - $reach_y}] [expr {$bx1 + $reach_x}] \
                          [expr {$by1 + $reach_y}]]
        } elseif {$gap_x > 0 && $gap_x <= $widest && $ay1 - $by2 > 0 && $ay1 - $by2 <= $widest} {
            set area [list [expr {$ax2 - $reach_x}] [expr {$by2 - $reach_y}] [expr {$bx1 + $reach_x}] \
                          [expr {$ay1 + $reach_y}]]
        }
        if {$area ne ""} {
            [odb::dbBlockage_create $block {*}$area] setSoft
            incr blocked
        }
    }
}
puts "Placement: $blocked soft blockages between SRAMs"

# Keep logic out of the strips between an SRAM and the core's edge, up to PLACE_EDGE_BLOCKED_GAP
# wide, but for the load strip beside a top or bottom edge, where the read data pins are. The
# array's north strip filled with the read word's multiplexer and overflowed in global routing,
# and the west strip with the interpolator.
set core [$block getCoreArea]
set edge_gap [expr {int($::env(PLACE_EDGE_BLOCKED_GAP) * $dbu)}]
set edge_blocked 0
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set strips [list \
        [list [$core xMin] $y1 $x1 $y2 [expr {$x1 - [$core xMin]}]] \
        [list $x2 $y1 [$core xMax] $y2 [expr {[$core xMax] - $x2}]] \
        [list $x1 [$core yMin] $x2 [expr {$y1 - $strip}] [expr {$y1 - [$core yMin]}]] \
        [list $x1 [expr {$y2 + $strip}] $x2 [$core yMax] [expr {[$core yMax] - $y2}]]]
    foreach area $strips {
        set gap [lindex $area 4]
        if {$gap > $strip && $gap <= $edge_gap} {
            [odb::dbBlockage_create $block {*}[lrange $area 0 3]] setSoft
            incr edge_blocked
        }
    }
}
puts "Placement: $edge_blocked soft blockages between SRAMs and the core's edge"

set array_x2 0
set array_y1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(MACRO_CE_PATTERN) [$inst getName]]} {
        set box [$inst getBBox]
        if {[$box xMax] > $array_x2 || ([$box xMax] == $array_x2 && [$box yMin] < $array_y1)} {
            set array_x2 [$box xMax]
            set array_y1 [$box yMin]
        }
    }
}
# Keep the channel along the CE array's east edge, PLACE_EAST_CHANNEL wide, free of logic but for
# the load strip. The eastern lanes filled it, and the wires along the array's edge overflowed.
set east_channel [list [expr {$array_x2 + $strip}] $array_y1 [expr {$array_x2 + int($::env(PLACE_EAST_CHANNEL) * $dbu)}] \
                      [$core yMax]]
[odb::dbBlockage_create $block {*}$east_channel] setSoft

# Keep a channel PLACE_SOUTH_CHANNEL deep along the array's south edge free of logic but for the
# load strip. The rest of the band between the array and the history SRAM is placeable.
set array_x1 [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::env(MACRO_CE_PATTERN) [$inst getName]]} {
        set array_x1 [expr {min($array_x1, [[$inst getBBox] xMin])}]
    }
}
if {$::env(PLACE_SOUTH_CHANNEL) > 0} {
    set south_channel [list $array_x1 [expr {$array_y1 - int($::env(PLACE_SOUTH_CHANNEL) * $dbu)}] $array_x2 \
                           [expr {$array_y1 - $strip}]]
    [odb::dbBlockage_create $block {*}$south_channel] setSoft
}

# Keep a channel PLACE_HISTORY_EAST_CHANNEL wide along the history SRAM's east edge, where its read
# port's address and select pins are, free of logic.
if {$::env(PLACE_HISTORY_EAST_CHANNEL) > 0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $::env(MACRO_HISTORY_PATTERN) [$inst getName]]} {
            set box [$inst getBBox]
            [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
                 [expr {[$box xMax] + int($::env(PLACE_HISTORY_EAST_CHANNEL) * $dbu)}] [$box yMax]] setSoft
        }
    }
}

# The pass: PLACE_CORNER_PASS gives its width west of the array's east edge and its height below
# the array's south edge, and it reaches east across the array's east channel.
lassign $::env(PLACE_CORNER_PASS) pass_width pass_height
set pass [list [expr {$array_x2 - int($pass_width * $dbu)}] [expr {$array_y1 - int($pass_height * $dbu)}] \
              [expr {$array_x2 + int($::env(PLACE_EAST_CHANNEL) * $dbu)}] $array_y1]
[odb::dbBlockage_create $block {*}$pass] setSoft
puts [format "Placement: pass at the array's south-east corner from (%.1f, %.1f) to (%.1f, %.1f) um" \
          {*}[lmap value $pass {expr {$value / double($dbu)}}]]

# Keep a unit's registers behind the pins that it serves: PLACE_UNIT_REGIONS gives for each region
# the patterns of its instances, the patterns of its ports, and its depth and width, centred on
# the pins. PLACE_UNIT_BOXES gives patterns and a box in um. The units' other cells follow their
# registers.
proc hold_in_region {name patterns box} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "Placement: %d cells of %s in (%.1f, %.1f) to (%.1f, %.1f) um" $members $name \
              {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

set index 0
foreach {patterns ports depth width} $::env(PLACE_UNIT_REGIONS) {
    set xs {}
    set ys {}
    foreach port [get_ports $ports] {
        lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
    }
    set reach [expr {int($depth * $dbu)}]
    set half [expr {int($width * $dbu / 2)}]
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {[lindex $ys 0] == [lindex $ys end]} {
        set y1 [expr {$middle_y > [$core yMax] ? [$core yMax] - $reach : [$core yMin]}]
        set box [list [expr {max([$core xMin], $middle_x - $half)}] $y1 \
                     [expr {min([$core xMax], $middle_x + $half)}] [expr {$y1 + $reach}]]
    } else {
        set x1 [expr {$middle_x > [$core xMax] ? [$core xMax] - $reach : [$core xMin]}]
        set box [list $x1 [expr {max([$core yMin], $middle_y - $half)}] \
                     [expr {$x1 + $reach}] [expr {min([$core yMax], $middle_y + $half)}]]
    }
    hold_in_region pins_[incr index] $patterns $box
}
foreach {patterns x1 y1 x2 y2} $::env(PLACE_UNIT_BOXES) {
    hold_in_region box_[incr index] $patterns [lmap value [list $x1 $y1 $x2 $y2] {expr {int($value * $dbu)}}]
}

# Hold SRAM read data loads beside their pins
source flow/sram_loads.tcl
puts "Placement: [hold_sram_loads] SRAM read data loads held in strips"

# Place a release's own fixed cells, which the placer's density then sees
if {[info exists ::env(PLACE_FIXED_CELLS_TCL)]} {
    source $::env(PLACE_FIXED_CELLS_TCL)
}

set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
