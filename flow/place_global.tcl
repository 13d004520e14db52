# Global placement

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

# Hold SRAM read data loads beside their pins
source flow/sram_loads.tcl
puts "Placement: [hold_sram_loads] SRAM read data loads held in strips"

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
