# Synthesis with stages for the equivalence check

# Run the flow's own synthesis script, with the inner stages written beside the netlist.
# They tell the proof which registers synthesis kept, merged or dropped.
rename synthesize synthesize_flow
proc synthesize {args} {
    puts "Equivalence: writing the synthesis stages to $::env(EQUIV_STAGES_DIR)"
    synthesize_flow {*}$args -stages $::env(EQUIV_STAGES_DIR)
}

source tools/synth.tcl
