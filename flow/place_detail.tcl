# Repair and detailed placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Pull SRAM read data loads back to their pins and buffer every port
source flow/sram_loads.tcl
hold_sram_loads
buffer_ports -inputs -outputs

# Keep conb_1 and and2_0 a site apart from their neighbours. Their npc stops 0.255 and 0.16 um
# short of a side edge over part of the height, and a neighbour whose npc reaches the shared
# edge there leaves a notch under the 0.27 um of npc.2.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Legalize before repair, since the SRAM strips push other cells out and stretch their wires
detailed_placement

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design

# Hold the repair buffers on SRAM read data beside their pins too
puts "Placement: [hold_sram_loads] SRAM read data loads added to their strips"
detailed_placement
lock_sram_loads LOCKED
improve_placement
lock_sram_loads PLACED

# Repair what placement improvement stretched, and legalize the new buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
