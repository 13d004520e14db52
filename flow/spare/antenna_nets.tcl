# Nets over an antenna rule

# The router cures its own antenna violations, but its check joins a macro pin and a far gate
# where the sign-off check reads a long met4 wire on the SRAM pin's gate alone. Read the routed
# DEF as the sign-off check does and list every net that breaks a rule there.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

set found [check_antennas -report_file $::env(ANTENNA_REPORT)]

# Take the nets from the report, each with a violated ratio
set file [open $::env(ANTENNA_REPORT)]
set net ""
set nets {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        set net $name
    } elseif {[string match "*(VIOLATED)*" $line] && $net ne "" && $net ni $nets} {
        lappend nets $net
    }
}
close $file
if {[llength $nets] == 0 && $found > 0} {
    error "check_antennas found $found violations, but the report names no violated net"
}

set file [open $::env(ANTENNA_NETS) w]
foreach net $nets {
    puts $file $net
}
close $file
puts "Antennas: [llength $nets] nets over a rule in [file tail $::env(STAGE_INPUT)]"
