# Hand-off abstract check

# Print one check and count its failure
set failures 0
proc report {ok name detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "check-abstract: %-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Read the list tables under one heading
proc list_tables {path heading} {
    set input [open $path]
    set lines [split [read $input] "\n"]
    close $input
    set tables {}
    set section ""
    set previous ""
    set table -1
    foreach line $lines {
        if {[regexp {^[-=~]+$} $line] && $previous ne ""} {
            set section $previous
        }
        set previous [string trim $line]
        if {$section ne $heading} continue
        if {[string match ".. list-table::*" $line]} {
            incr table
            lappend tables {}
        } elseif {$table < 0} {
            continue
        } elseif {[regexp {^   \* -(.*)$} $line -> cell]} {
            lset tables $table end+1 [list [string trim $cell]]
        } elseif {[regexp {^     -(.*)$} $line -> cell]} {
            lset tables $table end end+1 [string trim $cell]
        } elseif {[regexp {^       +(\S.*)$} $line -> more]} {
            set cell [lindex $tables $table end end]
            lset tables $table end end [string trim "$cell $more"]
        }
    }
    return $tables
}

# Expand a name, bus range or pattern
proc pin_names {text known} {
    if {[regexp {^([a-z_0-9]+)\[(\d+):(\d+)\]$} $text -> base high low]} {
        set names {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend names "$base\[$bit\]"
        }
        return $names
    }
    if {$text in $known} {
        return [list $text]
    }
    set names {}
    foreach name $known {
        set base [regsub {\[\d+\]$} $name ""]
        if {[string match $text $name] || [string match $text $base]} {
            lappend names $name
        }
    }
    return $names
}

# Read the ports of the interface document
set tables [list_tables $::env(INTERFACE_DOC) Ports]
set rows [lindex $tables 0]
set header [lindex $rows 0]
foreach column {Port Dir Width} {
    if {[lsearch -exact $header $column] < 0} {
        error "check-abstract: the port table of $::env(INTERFACE_DOC) has no column $column"
    }
}
set expected {}
foreach row [lrange $rows 1 end] {
    set port [string trim [lindex $row [lsearch -exact $header Port]] "`"]
    set direction [lindex $row [lsearch -exact $header Dir]]
    set bits [lindex $row [lsearch -exact $header Width]]
    set names [list $port]
    if {$bits > 1} {
        set names {}
        for {set bit 0} {$bit < $bits} {incr bit} {
            lappend names "$port\[$bit\]"
        }
    }
    foreach name $names {
        dict set expected $name $direction
    }
}
if {[dict size $expected] < 10} {
    error "check-abstract: found only [dict size $expected] pins in the port table of $::env(INTERFACE_DOC)"
}
puts "check-abstract: [dict size $expected] pins in $::env(INTERFACE_DOC)"

# Read the edges of the integration notes
set rows [lindex [list_tables $::env(PIN_DOC) Pins] 0]
set header [lindex $rows 0]
if {[lsearch -exact $header Edge] < 0 || [lsearch -exact $header Pins] < 0} {
    error "check-abstract: $::env(PIN_DOC) has no table of pins by edge under Pins"
}
set edges {}
set doubled {}
foreach row [lrange $rows 1 end] {
    set edge [lindex $row [lsearch -exact $header Edge]]
    set cell [lindex $row [lsearch -exact $header Pins]]

    # Take a name right after "but" out of the pattern before it
    set names {}
    set excluded {}
    set after_but 0
    foreach {match word text} [regexp -all -inline {(\mbut\M)|``([^`]+)``} $cell] {
        if {$word ne ""} {
            set after_but 1
        } elseif {$after_but} {
            lappend excluded {*}[pin_names $text [dict keys $expected]]
            set after_but 0
        } else {
            lappend names {*}[pin_names $text [dict keys $expected]]
        }
    }
    foreach name $names {
        if {$name in $excluded} continue
        if {[dict exists $edges $name]} {
            lappend doubled $name
        }
        dict set edges $name $edge
    }
}
puts "check-abstract: [dict size $edges] pin edges in $::env(PIN_DOC)"

# Read the abstract back
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(DESIGN_NAME)]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "check-abstract: $::env(ABSTRACT_LEF) has no macro $::env(DESIGN_NAME)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "check-abstract: read $::env(ABSTRACT_LEF), $width x $height um"
lassign $::env(KEEP_OUT) keep_width keep_height
set keep_west [expr {$width - $keep_width}]

# Find the edges that a box touches
proc sides {box} {
    global width height
    lassign $box x1 y1 x2 y2
    set found {}
    if {$x1 < 0.005} { lappend found west }
    if {$x2 > $width - 0.005} { lappend found east }
    if {$y1 < 0.005} { lappend found south }
    if {$y2 > $height - 0.005} { lappend found north }
    return $found
}

# Collect the shapes of every pin
set shapes {}
set kinds {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set kinds $name [list [$mterm getSigType] [$mterm getIoType]]
    dict set shapes $name {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set coordinates [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($dbu)}
            }]
            dict lappend shapes $name [list $layer $coordinates]
        }
    }
}

# Check each signal pin against its edge
set missing {}
set directions {}
set misplaced {}
set high {}
set unplaced {}
dict for {name direction} $expected {
    if {![dict exists $edges $name]} {
        lappend unplaced $name
        continue
    }
    set edge [dict get $edges $name]
    set side [lindex [split $edge " ,"] 0]
    if {![dict exists $shapes $name]} {
        lappend missing $name
        continue
    }
    set io [lindex [dict get $kinds $name] 1]
    if {($direction eq "in" && $io ne "INPUT") || ($direction eq "out" && $io ne "OUTPUT")} {
        lappend directions $name
    }
    if {![llength [dict get $shapes $name]]} {
        lappend misplaced "$name (no shape)"
    }
    foreach shape [dict get $shapes $name] {
        lassign $shape layer box
        lassign $box x1 y1 x2 y2
        set centre [expr {($x1 + $x2) / 2}]
        set ok [expr {$side in [sides $box]}]
        if {[string match "*centre*" $edge] && abs($centre - $width / 2) > 0.1 * $width} {
            set ok 0
        }
        if {[string match "*west of the keep-out*" $edge] && !($centre < $keep_west && $centre >= $keep_west - $keep_width)} {
            set ok 0
        }
        if {[string match "*above the keep-out*" $edge] && $centre < $keep_west} {
            set ok 0
        }
        if {!$ok} {
            lappend misplaced "$name ($layer at [format %.1f $centre], [format %.1f [expr {($y1 + $y2) / 2}]])"
        }
        if {$layer eq $::env(SUPPLY_LAYER)} {
            lappend high $name
        }
    }
}
set detail "one for each of [dict size $expected] pins"
if {[llength $unplaced] || [llength $doubled]} {
    set detail "none for [llength $unplaced] pins such as [lrange $unplaced 0 3], two for [llength $doubled] such as [lrange $doubled 0 3]"
}
report [expr {![llength $unplaced] && ![llength $doubled]}] "documented edges" $detail

set extra {}
dict for {name kind} $kinds {
    if {[lindex $kind 0] ni {POWER GROUND} && ![dict exists $expected $name]} {
        lappend extra $name
    }
}
set detail "[dict size $expected] from the interface document"
if {[llength $missing]} {
    append detail ", missing: [lrange $missing 0 3]"
}
if {[llength $extra]} {
    append detail ", not in the document: [lrange $extra 0 3]"
}
report [expr {![llength $missing] && ![llength $extra]}] "signal pins" $detail

set detail [expr {[llength $directions] ? "wrong: [lrange $directions 0 3]" : "as documented"}]
report [expr {![llength $directions]}] "pin directions" $detail

set detail "every pin on its documented edge"
if {[llength $misplaced]} {
    set detail "[llength $misplaced] off their edge, such as [lrange $misplaced 0 2]"
}
report [expr {![llength $misplaced]}] "pin sides" $detail

set detail [expr {[llength $high] ? "on $::env(SUPPLY_LAYER): [lrange $high 0 3]" : "none on $::env(SUPPLY_LAYER)"}]
report [expr {![llength $high]}] "signal pin layers" $detail

# Check the supply pins
# The chip grid joins the block at the strap ends of its top layer, on the given edges.
foreach supply $::env(SUPPLY_PINS) {
    if {![dict exists $shapes $supply]} {
        report 0 "supply $supply" "no such pin"
        continue
    }
    set use [lindex [dict get $kinds $supply] 0]
    set reached {}
    set wrong {}
    foreach shape [dict get $shapes $supply] {
        lassign $shape layer box
        set on_edge [lmap side [sides $box] { expr {$side in $::env(SUPPLY_EDGES) ? $side : [continue]} }]
        if {$layer ne $::env(SUPPLY_LAYER) || ![llength $on_edge]} {
            lappend wrong "$layer [lmap value $box { format %.1f $value }]"
        }
        lappend reached {*}$on_edge
    }
    set absent [lmap side $::env(SUPPLY_EDGES) { expr {$side in $reached ? [continue] : $side} }]
    set ok [expr {$use in {POWER GROUND} && ![llength $wrong] && ![llength $absent]}]
    set detail "$use, [llength [dict get $shapes $supply]] shapes"
    if {$ok} {
        append detail " on $::env(SUPPLY_LAYER) at the [join $::env(SUPPLY_EDGES) { and }] edges"
    }
    if {[llength $absent]} {
        append detail ", none on the [join $absent { and }] edge"
    }
    if {[llength $wrong]} {
        append detail ", elsewhere: [lrange $wrong 0 1]"
    }
    report $ok "supply $supply" $detail
}

# Sum up
if {$failures} {
    puts "CHECK-ABSTRACT FAIL: $failures checks failed"
    exit 1
}
puts "CHECK-ABSTRACT PASS"
