# Read the design of the previous stage

if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEF_FILES) {
        read_lef $lef
    }
}
# Stages that repair hold read the fast corner as well. The SRAMs have only a typical view.
if {[info exists hold_corner] && $hold_corner} {
    define_corners ss ff
    read_liberty -corner ss $::env(SLOW_LIB_FILE)
    read_liberty -corner ff $::env(FAST_LIB_FILE)
    foreach lib $::env(MACRO_LIB_FILES) {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
} else {
    read_liberty $::env(SLOW_LIB_FILE)
    foreach lib $::env(MACRO_LIB_FILES) {
        read_liberty $lib
    }
}

if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(STAGE_INPUT)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
