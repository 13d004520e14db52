# Slack of the new paths

# Read one corner alone, the SRAMs by their typical view, with sign-off's parasitics. The SDC comes
# after the parasitics, so that the port budgets' reference pins are timed on the extracted tree.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_liberty $::env(PATHS_LIBERTY)
foreach macro $::env(MACRO_LIB_FILES) {
    read_liberty $macro
}
read_db $::env(PATHS_LAYOUT)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kenora_ec_$mode.sdc

set file [open $::env(PATHS_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# Take the worst path of each kind through every net of the edit
set report [open $::env(PATHS_REPORT) a]
set worst(max) ""
set worst(min) ""
foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        error "eco2-paths: no single net $name"
    }
    set row [list $corner $mode $name]
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -through $net -group_path_count 1]
        if {![llength $paths]} {
            lappend row - -
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        foreach other [lrange $paths 1 end] {
            if {[get_property $other slack] < $slack} {
                set path $other
                set slack [get_property $other slack]
            }
        }
        lappend row [format %+.3f $slack] [get_full_name [get_property $path endpoint]]
        if {$worst($delay) eq "" || $slack < [lindex $worst($delay) 0]} {
            set worst($delay) [list $slack $name]
        }
    }
    puts $report [join $row "\t"]
}
close $report
foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$worst($delay) eq ""} {
        puts "eco2-paths: $corner $mode: no $kind path through the edit"
    } else {
        puts [format "eco2-paths: %s %s: worst %s slack %+.3f ns through %s" $corner $mode $kind \
            [lindex $worst($delay) 0] [lindex $worst($delay) 1]]
    }
}
