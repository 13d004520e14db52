# Release 1.5 routing of the changed nets

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

set file [open $::env(ECO2_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

# Route on met1 to the top layer given, below the grid's met5 and via4. Every other net is special
# here, so the routers take its wires as fixed shapes. The SRAM pins lie on met4, so the global
# router's layers reach met4 and the changed nets are held lower by their own setting.
set top $::env(ECO2_TOP_LAYER)
set_routing_layers -signal met1-met4
source $::env(ECO2_LAYER_HOOK)

global_route -verbose
# Cure antennas with metal alone, since a metal-only change can add no diode
detailed_route -bottom_routing_layer met1 -top_routing_layer $top -bridge_antennas -verbose 1 \
    -output_drc $::env(ECO2_DRC_REPORT)

write_def $::env(ECO2_ROUTED_DEF)
