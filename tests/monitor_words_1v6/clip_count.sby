# The make target writes the copy of dsp_regs into @COPY_DIR@ before it runs the proof.
[tasks]
count
reach

[options]
count: mode prove
reach: mode cover

[engines]
count: abc pdr
reach: smtbmc

[script]
read_slang sync_bit.sv dsp_regs.sv clip_count_check.sv --top clip_count_check
prep -top clip_count_check

[files]
@SOURCE_DIR@/sync_bit.sv
@COPY_DIR@/dsp_regs.sv
tests/monitor_words_1v6/clip_count_check.sv
