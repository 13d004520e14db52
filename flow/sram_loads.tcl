# SRAM read data loads

# A dout pin drives at most 27.6 fF, so the flop or buffer that it drives must sit within
# 100 um of routed wire. Each SRAM edge with used dout pins gets a strip, as wide as those
# pins and SRAM_LOAD_STRIP deep, that holds their loads alone. A placed load more than 40 um
# from its pin moves back to the pin, and legalization then finds it a site in the strip.
proc hold_sram_loads {} {
    global block dbu
    set depth [expr {int($::env(SRAM_LOAD_STRIP) * $dbu)}]
    set margin [expr {int(20 * $dbu)}]
    set reach [expr {int(40 * $dbu)}]
    set held 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
        set box [$inst getBBox]
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? "top" : "bottom"}]
            dict lappend pins $side [list $iterm $x]
        }
        dict for {side members} $pins {
            set name "[$inst getName]_$side"
            set group [$block findGroup $name]
            if {$group eq "NULL"} {
                set xs [lmap member $members {lindex $member 1}]
                set x1 [expr {max([$box xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
                set x2 [expr {min([$box xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
                set region [odb::dbRegion_create $block $name]
                $region setRegionType EXCLUSIVE
                if {$side eq "top"} {
                    odb::dbBox_create $region $x1 [$box yMax] $x2 [expr {[$box yMax] + $depth}]
                } else {
                    odb::dbBox_create $region $x1 [expr {[$box yMin] - $depth}] $x2 [$box yMin]
                }
                set group [odb::dbGroup_create $region $name]
            }
            foreach member $members {
                lassign $member iterm x
                foreach load [[$iterm getNet] getITerms] {
                    set cell [$load getInst]
                    if {$cell eq $inst} continue
                    if {[$cell getGroup] eq "NULL"} {
                        $group addInst $cell
                        incr held
                    }
                    lassign [$cell getLocation] cell_x cell_y
                    lassign [$iterm getAvgXY] found pin_x pin_y
                    if {[$cell getPlacementStatus] ne "PLACED" || abs($cell_x - $pin_x) + abs($cell_y - $pin_y) <= $reach} continue
                    if {$side eq "top"} {
                        $cell setLocation $x [$box yMax]
                    } else {
                        $cell setLocation $x [expr {[$box yMin] - [[$cell getMaster] getHeight]}]
                    }
                }
            }
        }
    }
    return $held
}

# Fix or free the held loads, so that placement improvement leaves them beside their pins
proc lock_sram_loads {status} {
    global block
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $inst setPlacementStatus $status
        }
    }
}
