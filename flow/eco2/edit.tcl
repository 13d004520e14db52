# Release 1.5 netlist edit

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Read the edit list
set rows {}
set file [open $::env(ECO2_EDIT)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        error "eco2 edit: line with [llength $fields] fields: $line"
    }
    lappend rows $fields
}
close $file
puts "eco2 edit: [llength $rows] pins to change"

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco2 edit: no instance $name"
    }
    return $inst
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# Clear dont_touch on the spares, diodes and tie nets that the edit takes. Release 1.4 set it so
# that repair would leave the islands alone, and a disconnect stops on it.
set changed {}
foreach row $rows {
    lassign $row name master island pin before after
    set inst [find_inst $block $name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        puts "eco2 edit: dont_touch cleared on $name"
    }
    foreach net_name [list $before $after] {
        if {$net_name eq "-"} {
            continue
        }
        set net [find_net $block $net_name]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            puts "eco2 edit: dont_touch cleared on net $net_name"
        }
        dict set changed $net_name 1
    }
}

# Move each pin from its net before to its net after
set created 0
foreach row $rows {
    lassign $row name master island pin before after
    set inst [find_inst $block $name]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
        error "eco2 edit: $name is [[$inst getMaster] getName], the list says $master"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2 edit: $name has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {[string map {\\ ""} $now] ne $before} {
        error "eco2 edit: $name/$pin is on $now, the list says $before"
    }
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    if {$after ne "-"} {
        set target [find_net $block $after]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $after]
            $target setSigType SIGNAL
            incr created
        }
        $iterm connect $target
    }
}
puts "eco2 edit: $created nets created"

# Take the wires off every net whose pins changed, and remove the nets left with no pin
set routed {}
set removed 0
foreach net_name [lsort [dict keys $changed]] {
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
        error "eco2 edit: net $net_name is gone"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed
        continue
    }
    lappend routed $net_name
}
puts "eco2 edit: $removed nets left with no pin removed, [llength $routed] nets to route"

set file [open $::env(ECO2_NETS) w]
puts $file [join $routed "\n"]
close $file

write_def $::env(RESULTS_DIR)/6_1_edit.def
write_db $::env(RESULTS_DIR)/6_1_edit.odb
