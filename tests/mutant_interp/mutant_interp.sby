[tasks]
control
datapath

[options]
mode prove
multiclock on
datapath: depth 4

[engines]
control: abc pdr
datapath: smtbmc z3

[script]
control: read_slang kenora_tables_pkg.sv clock_gate.sv tx_interp.sv tx_interp_mutant.sv clock_gate_cell.sv interp_miter.sv --top interp_miter
datapath: read_slang -D DATAPATH kenora_tables_pkg.sv clock_gate.sv tx_interp.sv tx_interp_mutant.sv clock_gate_cell.sv interp_miter.sv --top interp_miter
prep -top interp_miter
memory_map
opt_clean
# The control task proves these registers equal in the two copies in every step, so the
# datapath task lets the mutant read the original's. Its gated clock and products are then
# the original's, and the proof is left with the valid flags and the datapath registers.
datapath: connect -set mutant.u_gate.u_cell.enable original.u_gate.u_cell.enable
datapath: connect -set mutant.busy original.busy
datapath: connect -set mutant.phase original.phase
datapath: connect -set mutant.half original.half
datapath: connect -set mutant.credits original.credits
datapath: connect -set mutant.clear_request original.clear_request
datapath: connect -set mutant.history_zero original.history_zero
datapath: connect -set mutant.history original.history
datapath: connect -set mutant.operand_valid original.operand_valid
datapath: connect -set mutant.operand_half original.operand_half
datapath: connect -set mutant.operand_sample original.operand_sample
datapath: connect -set mutant.operand_coefficient original.operand_coefficient
datapath: connect -set mutant.partial_half original.partial_half
datapath: connect -set mutant.sum_half original.sum_half
datapath: connect -set mutant.total_valid original.total_valid
datapath: connect -set mutant.write_slot original.write_slot
datapath: connect -set mutant.read_slot original.read_slot
datapath: connect -set mutant.queue_count original.queue_count
datapath: opt_clean
# Start both copies from a state of zeros, as the mutant check does
setundef -zero -init

[files]
rtl/kenora_tables_pkg.sv
rtl/clock_gate.sv
rtl/tx_interp.sv
build/bench_mutant_interp/tx_interp_mutant.sv
tests/mutant_interp/clock_gate_cell.sv
tests/mutant_interp/interp_miter.sv
