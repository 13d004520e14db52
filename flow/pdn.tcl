# Power grid

source flow/load.tcl

# Connect the supplies of cells and SRAMs
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Lay met1 rails, met4 straps that stop at the SRAM halos, and met5 straps across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
    -offset [expr {$::env(PDN_MET4_PITCH) / 4}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
    -offset [expr {$::env(PDN_MET5_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' met4 supply columns to the met5 straps that cross them
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) \
    -halo [list $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Check that the grid stays out of the keep-out, whose routing blockages pdngen honours
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set keep_out $box
    }
}
foreach net [list [$block findNet vccd1] [$block findNet vssd1]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > [$keep_out xMin] && [$box yMin] < [$keep_out yMax]} {
                error "power grid shape in the keep-out at ([$box xMin] [$box yMin])"
            }
        }
    }
}

# Feed each rail at both ends of its met5 straps, where the chip grid joins
set met5 [[ord::get_db_tech] findLayer met5]
set feed [expr {int($::env(PDN_FEED_LENGTH) * $dbu)}]
foreach net [list [$block findNet vccd1] [$block findNet vssd1]] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $feed}] \
                                      east [expr {[$die xMax] - $feed}] [$die xMax]] {
                if {$x1 < [$box xMin] || $x2 > [$box xMax]} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $x1 [$box yMin] $x2 [$box yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "Power grid: [$net getName] fed at $pins strap ends"
}

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
