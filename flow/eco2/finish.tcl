# Release 1.5 final views

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Check the whole routed design against the rules and for opens, held wires included
detailed_route -check_only -output_drc $::env(ECO2_DRC_REPORT) -verbose 0
set file [open $::env(ECO2_DRC_REPORT)]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set faults [check_wiring]
puts "eco2 finish: $violations routing violations, $faults wiring faults"
if {$violations != 0 || $faults != 0} {
    error "eco2 finish: the routed 1.5 layout is not clean"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
