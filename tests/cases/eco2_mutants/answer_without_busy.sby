# The make target writes the mutated copy, named dsp_regs_mutant, into @COPY_DIR@ before it runs the proof.
[options]
mode prove

[engines]
abc pdr

[script]
read_slang kenora_tables_pkg.sv sync_bit.sv dsp_regs.sv dsp_regs_mutant.sv ec_core.sv core_stubs.sv answer_without_busy_miter.sv --top answer_without_busy_miter
prep -top answer_without_busy_miter

[files]
@SOURCE_DIR@/kenora_tables_pkg.sv
@SOURCE_DIR@/sync_bit.sv
@SOURCE_DIR@/dsp_regs.sv
@SOURCE_DIR@/ec_core.sv
@COPY_DIR@/dsp_regs_mutant.sv
tests/cases/eco2_mutants/core_stubs.sv
tests/cases/eco2_mutants/answer_without_busy_miter.sv
