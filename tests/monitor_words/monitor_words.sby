# The make target writes the copy of dsp_regs into @COPY_DIR@ before it runs the proof.
[tasks]
peak
count

[options]
mode prove

[engines]
abc pdr

[script]
peak: read_slang -D PEAK sync_bit.sv dsp_regs.sv monitor_words_check.sv --top monitor_words_check
count: read_slang sync_bit.sv dsp_regs.sv monitor_words_check.sv --top monitor_words_check
prep -top monitor_words_check

[files]
build/eco/src/rtl/sync_bit.sv
@COPY_DIR@/dsp_regs.sv
tests/monitor_words/monitor_words_check.sv
