# Floorplan of release 1.3

# The release floorplan in a smaller outline: the CE array keeps its place in the north-west with
# channels of their own widths, and the history SRAM moves from the east strip, now too narrow
# for it, to the west end of the south strip.

source flow/load.tcl

proc um {value} {
    return [expr {int(round($value * $::dbu))}]
}

# Measure the netlist, each flop as the scan flop that will replace it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    if {$twin ne "NULL" && [$twin getName] ne [$master getName]} {
        set master $twin
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the utilization, counting taps, which take a fixed share of every row.
# The keep-out is added on top, since it holds nothing.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / (2.0 * $::env(TAP_DISTANCE))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
lassign $::env(KEEP_OUT) keep_out_width keep_out_height
set keep_out_area [expr {$keep_out_width * $keep_out_height}]
set free_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_area [expr {$free_area + $keep_out_area}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_width * $::env(CORE_ASPECT_RATIO)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Keep an earlier release's outline where DIE_SIZE gives it, in um
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
    lassign $::env(DIE_SIZE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
          $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Block the keep-out in the south-east corner for cells and every routing layer
set keep_out [list [expr {$die_width - $keep_out_width}] 0 $die_width $keep_out_height]
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block [um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2]
    }
}

# Cut the rows short at the keep-out
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um $keep_y2] || [$box xMax] <= [um $keep_x1]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {([um $keep_x1] - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}

# Find the SRAMs by cell and by the unit that holds them
set ce_macros {}
set history_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    if {[string match $::env(MACRO_CE_PATTERN) [$inst getName]]} {
        lappend ce_macros [$inst getName]
    } elseif {[string match $::env(MACRO_HISTORY_PATTERN) [$inst getName]]} {
        lappend history_macros [$inst getName]
    }
}
set ce_macros [lsort -dictionary $ce_macros]
if {[llength $ce_macros] != 9 || [llength $history_macros] != 1} {
    error "expected 9 CE SRAMs and 1 history SRAM, found [llength $ce_macros] and [llength $history_macros]"
}
set sram [[ord::get_db] findMaster $::env(SRAM_NAME)]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# Place a macro so that its top edge sits just above a global routing grid line,
# where its top pins gave clean routes. Positions only move down and right.
proc place_sram {name x y_top} {
    global site_width macro_width macro_height margin_x
    set pitch $::env(MACRO_ROW_PITCH)
    set y_top [expr {floor(($y_top - $::env(MACRO_TOP_OFFSET)) / $pitch) * $pitch + $::env(MACRO_TOP_OFFSET)}]
    set x [expr {$margin_x + ceil(($x - $margin_x) / $site_width) * $site_width}]
    set y [expr {round(($y_top - $macro_height) * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    return [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
}

# Place the CE array in the north-west, row by row from the top, with each column and row
# channel as wide as MACRO_COLUMN_CHANNELS and MACRO_ROW_CHANNELS give, from west and north
lassign $::env(MACRO_PLACE_CHANNEL) channel_x channel_y
set column_channels $::env(MACRO_COLUMN_CHANNELS)
set row_channels $::env(MACRO_ROW_CHANNELS)
set edge $::env(MACRO_EDGE_SPACE)
set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$margin_y + $core_height}]
set y_top [expr {$core_y2 - $edge}]
set array_right 0.0
set array_bottom $core_y2
foreach row {0 1 2} {
    set x [expr {$margin_x + $edge}]
    foreach column {0 1 2} {
        set box [place_sram [lindex $ce_macros [expr {3 * $row + $column}]] $x $y_top]
        if {$column < 2} {
            set x [expr {[lindex $box 2] + [lindex $column_channels $column]}]
        }
        set array_right [expr {max($array_right, [lindex $box 2])}]
        set array_bottom [lindex $box 1]
    }
    if {$row < 2} {
        set y_top [expr {$array_bottom - [lindex $row_channels $row]}]
    }
}
puts [format "Floorplan: CE array right edge %.2f um, bottom edge %.2f um, east strip %.2f um" \
          $array_right $array_bottom [expr {$core_x2 - $array_right - $channel_x}]]

# Place the history SRAM at the west end of the south strip, one channel above the core's
# south edge. Its read port (dout1 on the top edge, its address and select on the east edge)
# faces the band below the array and the lanes to the east, where the delay line starts. Its
# write port's pins on the west and south edges face channels of their own. It keeps clear of
# the pass at the array's south-east corner, which joins the southern and the eastern lanes.
set x [expr {$core_x1 + $::env(MACRO_HISTORY_WEST_SPACE)}]
set y_top [expr {$core_y1 + $::env(MACRO_HISTORY_SOUTH_SPACE) + $macro_height}]
set history_box [place_sram [lindex $history_macros 0] $x $y_top]
if {$::env(MACRO_HISTORY_ORIENT) ne "R0"} {
    place_macro -macro_name [lindex $history_macros 0] -location [lrange $history_box 0 1] \
        -orientation $::env(MACRO_HISTORY_ORIENT) -exact
}
set band [expr {$array_bottom - [lindex $history_box 3]}]
if {[lindex $history_box 2] + $channel_x > $keep_x1 || $band < $channel_y} {
    error "the history SRAM does not fit in the south strip"
}
puts [format "Floorplan: history SRAM at (%.2f, %.2f) to (%.2f, %.2f) um, %s; band to the array %.2f um" \
          {*}$history_box $::env(MACRO_HISTORY_ORIENT) $band]

# Fix the macros and cut rows round them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins by interface
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set transmit [port_names {tx_valid tx_ready tx_last tx_data[*]}]
set receive [port_names {rx_valid rx_data[*]}]
set north [port_names {hclk hrst_n ahb_* dsp_stop_ack scan_en test_mode scan_in[*] scan_out[*]}]
set converter [port_names {cnv_clk cnv_rst_n cnv_stop_ack adc_data[*] dac_valid dac_data[*]}]
set dsp_clock [port_names {dsp_clk dsp_rst_n}]

# Transmit stream on the west edge, beside the band between the history SRAM and the array
set_io_pin_constraint -pin_names $transmit -group -order \
    -region left:[expr {[lindex $history_box 3] + 20}]-[expr {$array_bottom - 20}]
# Cancelled receive stream on the east edge, above the keep-out
set_io_pin_constraint -pin_names $receive -group -order \
    -region right:[expr {$keep_y2 + $channel_y}]-[expr {$keep_y2 + $channel_y + 400}]
# Register port and test pins on the north edge above the east strip
set_io_pin_constraint -pin_names $north \
    -region top:[expr {$array_right + $channel_x}]-[expr {$die_width - 50}]
# Converter pins on the south edge, just west of the keep-out
set_io_pin_constraint -pin_names $converter -group -order \
    -region bottom:[expr {$keep_x1 - 300}]-[expr {$keep_x1 - 20}]
# dsp_clk and its reset at the south centre
set_io_pin_constraint -pin_names $dsp_clock -group -order \
    -region bottom:[expr {$die_width / 2 - 20}]-[expr {$die_width / 2 + 20}]
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    # Keep every pin where an earlier release's abstract has it
    # The abstract gives each pin one shape on its layer, in microns from the die's origin.
    set abstract [open $::env(PIN_PLACES)]
    set pin_name ""
    set pin_layer ""
    set kept 0
    while {[gets $abstract line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            # Skip the supply pins, which the grid makes later
            set pin_name [expr {[$block findBTerm $name] eq "NULL" ? "" : $name}]
            set pin_layer ""
        } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set pin_layer $layer
        } elseif {$pin_layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            # Draw the shape itself, since a centre halfway between database units falls off the grid
            set pin [odb::dbBPin_create [$block findBTerm $pin_name]]
            odb::dbBox_create $pin [[ord::get_db_tech] findLayer $pin_layer] [um $x1] [um $y1] [um $x2] [um $y2]
            $pin setPlacementStatus FIRM
            incr kept
            set pin_name ""
            set pin_layer ""
        }
    }
    close $abstract
    set ports [llength [$block getBTerms]]
    if {$kept != $ports} {
        error "Floorplan: $::env(PIN_PLACES) places $kept pins of $ports"
    }
    puts "Floorplan: $kept pins kept at their places in $::env(PIN_PLACES)"
} else {
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 20
}

# Report the utilization as the plan defines it
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Floorplan: utilization %.1f%% of the core less the keep-out" \
          [expr {100.0 * $placed_area / ($core_width * $core_height - $keep_out_area)}]]

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
