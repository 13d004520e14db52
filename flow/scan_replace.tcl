# Scan flop replacement

source flow/load.tcl

# Swap each flop for its scan twin of the same size, keeping its name and connections.
# The scan inputs stay open until the chains are stitched after global placement.
# The reset synchronizers and the dsp release tree stay plain flops. Shifted data through
# them would pulse the resets of a whole domain, while left alone test_mode holds them released.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    if {$twin eq "NULL" || [$twin getName] eq [$master getName]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops replaced, $kept kept out of the chains"

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
