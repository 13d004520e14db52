# Spare islands

# Sourced by global placement ahead of the placer, after the soft blockages, the regions and the
# SRAM load strips exist. Each island is placed on free sites and fixed, so that the placer's
# density and every later legalization see it. Spare gates and their tie nets are dont_touch, so
# that repair neither sizes, buffers nor removes them. Spare flops are left free of dont_touch,
# which stops the tree builder, and are held by their fixed places and dont_touch tie nets.

set spare_library sky130_fd_sc_hd__
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Free sites
# Each row holds a sorted list of occupied site spans, from the placed and fixed cells and the
# SRAMs with their halos. Rows are keyed by their lower edge.
set row_spans [dict create]
set row_info [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_info $row_y [list $row_x [$row getSiteCount] [$row getOrient]]
    dict set row_spans $row_y {}
}
set row_ys [lsort -integer [dict keys $row_info]]

proc occupy {x1 y1 x2 y2} {
    global row_spans row_info row_ys row_height site_width
    foreach row_y $row_ys {
        if {$row_y + $row_height <= $y1 || $row_y >= $y2} continue
        lassign [dict get $row_info $row_y] row_x count
        set first [expr {max(0, ($x1 - $row_x) / $site_width)}]
        set last [expr {min($count, ($x2 - $row_x + $site_width - 1) / $site_width)}]
        if {$last > $first} {
            dict lappend row_spans $row_y [list $first $last]
        }
    }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {int($halo_x * $dbu)}]
set halo_y [expr {int($halo_y * $dbu)}]
set macro_areas {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set area [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        occupy {*}$area
        lappend macro_areas $area
    } else {
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
dict for {row_y spans} $row_spans {
    dict set row_spans $row_y [lsort -integer -index 0 $spans]
}

# Places kept free of islands
# Every placement blockage, soft or hard, every region but the load strips, and the places that
# the settings list. Load strips take only their own islands.
set kept {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A unit's region keeps SPARE_REGION_MARGIN around it too, since its registers pack against its
# edges.
set strips {}
set region_margin [expr {int($::env(SPARE_REGION_MARGIN) * $dbu)}]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend kept $area
            lappend strips [list [$region getName] $area]
        } else {
            lassign $area x1 y1 x2 y2
            lappend kept [list [expr {$x1 - $region_margin}] [expr {$y1 - $region_margin}] \
                              [expr {$x2 + $region_margin}] [expr {$y2 + $region_margin}]]
        }
    }
}
# The space within SPARE_MACRO_MARGIN of an SRAM, where its channels, edge strips and the
# load strips' ends lie
set margin [expr {int($::env(SPARE_MACRO_MARGIN) * $dbu)}]
foreach area $macro_areas {
    lassign $area x1 y1 x2 y2
    lappend kept [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
foreach {x1 y1 x2 y2} $::env(SPARE_AVOID) {
    lappend kept [lmap value [list $x1 $y1 $x2 $y2] {expr {int($value * $dbu)}}]
}

proc inside {x y areas} {
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Find the free span of a row nearest to x, for a cell of width sites; return its first site
proc nearest_free {row_y x width} {
    global row_spans row_info site_width
    lassign [dict get $row_info $row_y] row_x count
    set target [expr {($x - $row_x) / $site_width - $width / 2}]
    set best ""
    set start 0
    foreach span [concat [dict get $row_spans $row_y] [list [list $count $count]]] {
        lassign $span first last
        if {$first - $start >= $width} {
            set site [expr {min(max($target, $start), $first - $width)}]
            if {$best eq "" || abs($site - $target) < abs($best - $target)} {
                set best $site
            }
        }
        set start [expr {max($start, $last)}]
    }
    return $best
}

# Place one cell on the free site nearest to the island's centre, within 60 um of it and inside
# the allowed area
proc place_spare {inst x y padding areas_allowed} {
    global row_spans row_info row_ys row_height site_width kept
    set width [expr {[[$inst getMaster] getWidth] / $site_width + 2 * $padding}]
    set best ""
    foreach row_y $row_ys {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > 60000} continue
        set site [nearest_free $row_y $x $width]
        if {$site eq ""} continue
        lassign [dict get $row_info $row_y] row_x count orient
        set cell_x [expr {$row_x + ($site + $padding) * $site_width}]
        set middle_x [expr {$cell_x + [[$inst getMaster] getWidth] / 2}]
        set middle_y [expr {$row_y + $row_height / 2}]
        if {abs($middle_x - $x) > 60000} continue
        if {$areas_allowed eq ""} {
            if {[inside $middle_x $middle_y $kept]} continue
        } elseif {![inside $middle_x $middle_y $areas_allowed]} {
            continue
        }
        set cost [expr {abs($middle_x - $x) + 2 * $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $site $cell_x $orient]
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best cost row_y site cell_x orient
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    set spans [dict get $row_spans $row_y]
    lappend spans [list $site [expr {$site + $width}]]
    dict set row_spans $row_y [lsort -integer -index 0 $spans]
    return 1
}

# Build one island: its tie cell, then its spares with every input tied
proc build_island {name mix x y areas_allowed} {
    global block spare_library row_spans
    set spans_before $row_spans
    set created {}
    set low [odb::dbNet_create $block "spare_${name}_lo"]
    set high [odb::dbNet_create $block "spare_${name}_hi"]
    foreach net [list $low $high] {
        $net setSigType SIGNAL
    }
    set index 0
    set placed 0
    set held {}
    foreach {kind count} $mix {
        set master [[ord::get_db] findMaster $spare_library$kind]
        if {$master eq "NULL"} {
            error "spare island $name: no master $spare_library$kind"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $name [incr index]]]
            lappend created $inst
            set padding [expr {$kind eq "conb_1" ? 1 : 0}]
            if {![place_spare $inst $x $y $padding $areas_allowed]} {
                puts "Spares: island $name has no free site for [$inst getName]"
                foreach cell $created {
                    odb::dbInst_destroy $cell
                }
                odb::dbNet_destroy $low
                odb::dbNet_destroy $high
                set row_spans $spans_before
                return 0
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$kind eq "conb_1"} {
                    $iterm connect [expr {$pin eq "HI" ? $high : $low}]
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {$pin in {RESET_B SET_B} ? $high : $low}]
                }
            }
            if {![string match df* $kind]} {
                lappend held $inst
            }
            incr placed
        }
    }
    # Drop a tie net that nothing reads
    if {[llength [$high getITerms]] < 2} {
        foreach iterm [$high getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $high
    } else {
        $high setDoNotTouch 1
    }
    $low setDoNotTouch 1
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    return $placed
}

# Keep a moved grid island SPARE_MIN_SPACING from every other in both directions, so that two
# rows of grid points cannot close up in a strip between SRAMs
proc far_from_islands {x y centres spacing} {
    foreach centre $centres {
        lassign $centre other_x other_y
        if {max(abs($x - $other_x), abs($y - $other_y)) < $spacing} {
            return 0
        }
    }
    return 1
}

set core [$block getCoreArea]
set pitch [expr {int($::env(SPARE_GRID_PITCH) * $dbu)}]
set shift [expr {int($::env(SPARE_GRID_SHIFT) * $dbu)}]
set spacing [expr {int($::env(SPARE_MIN_SPACING) * $dbu)}]
set step [expr {int(10 * $dbu)}]
set centres {}
set islands 0
set cells 0

# Clusters beside the configuration registers and the register port
set index 0
foreach {x y} $::env(SPARE_CLUSTERS) {
    set x [expr {int($x * $dbu)}]
    set y [expr {int($y * $dbu)}]
    set placed [build_island [format "cluster_%02d" [incr index]] $::env(SPARE_MIX_CLUSTER) $x $y ""]
    if {!$placed} {
        error "spare cluster $index at ($x, $y) does not fit"
    }
    incr cells $placed
    lappend centres [list $x $y]
    incr islands
}
puts "Spares: $index clusters"

# Islands inside a unit's region, spread evenly along its long side, for edits that must stand
# beside its registers
set index 0
foreach {pattern count} $::env(SPARE_REGION_ISLANDS) {
    set area ""
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach inst [$group getInsts] {
            if {[string match $pattern [$inst getName]]} {
                set box [lindex [$region getBoundaries] 0]
                set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
        if {$area ne ""} break
    }
    if {$area eq ""} {
        error "no region holds $pattern"
    }
    lassign $area x1 y1 x2 y2
    for {set part 0} {$part < $count} {incr part} {
        if {$x2 - $x1 >= $y2 - $y1} {
            set x [expr {$x1 + (2 * $part + 1) * ($x2 - $x1) / (2 * $count)}]
            set y [expr {($y1 + $y2) / 2}]
        } else {
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {$y1 + (2 * $part + 1) * ($y2 - $y1) / (2 * $count)}]
        }
        set placed [build_island [format "region_%02d" [incr index]] $::env(SPARE_MIX_REGION) $x $y [list $area]]
        if {!$placed} {
            error "spare island in the region of $pattern does not fit"
        }
        incr cells $placed
        incr islands
    }
}
puts "Spares: $index islands in the units' regions"

# Islands in the SRAM load strips, spread evenly along each strip
set index 0
set count $::env(SPARE_STRIP_ISLANDS)
foreach strip [lsort -index 0 $strips] {
    lassign $strip name area
    lassign $area x1 y1 x2 y2
    for {set part 0} {$part < $count} {incr part} {
        set x [expr {$x1 + (2 * $part + 1) * ($x2 - $x1) / (2 * $count)}]
        set y [expr {($y1 + $y2) / 2}]
        set placed [build_island [format "strip_%02d" [incr index]] $::env(SPARE_MIX_STRIP) $x $y [list $area]]
        if {!$placed} {
            error "spare island in strip $name does not fit"
        }
        incr cells $placed
        incr islands
    }
}
puts "Spares: $index islands in SRAM load strips"

# General islands on the grid, each moved to the nearest free spot within the shift
set grid 0
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set found ""
        for {set radius 0} {$radius <= $shift && $found eq ""} {incr radius $step} {
            foreach {dx dy} [list 0 0 $radius 0 -$radius 0 0 $radius 0 -$radius \
                                 $radius $radius -$radius $radius $radius -$radius -$radius -$radius] {
                set spot_x [expr {$x + $dx}]
                set spot_y [expr {$y + $dy}]
                if {$spot_x < [$core xMin] || $spot_x > [$core xMax] || $spot_y < [$core yMin] || $spot_y > [$core yMax]} continue
                if {[inside $spot_x $spot_y $kept]} continue
                if {![far_from_islands $spot_x $spot_y $centres $spacing]} continue
                set found [list $spot_x $spot_y]
                break
            }
        }
        if {$found eq ""} {
            incr skipped
            continue
        }
        lassign $found spot_x spot_y
        set column [expr {($x - [$core xMin]) / $pitch}]
        set line [expr {($y - [$core yMin]) / $pitch}]
        set placed [build_island [format "grid_%02d_%02d" $column $line] $::env(SPARE_MIX_GRID) $spot_x $spot_y ""]
        if {!$placed} {
            incr skipped
            continue
        }
        incr cells $placed
        lappend centres $found
        incr grid
        incr islands
    }
}
puts "Spares: $grid grid islands, $skipped grid points with no free spot"
puts "Spares: $islands islands, $cells cells"

# Supplies of the new cells
global_connect
