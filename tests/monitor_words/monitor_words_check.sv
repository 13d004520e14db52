// Monitor word checks on dsp_regs

module monitor_words_check (
    input         clk,
    input         rst_n,
    input         cfg_req_raw,
    input  [63:0] cfg_bus,
    input         rd_req_raw,
    input  [11:0] rd_index_in,
    input         echo_taken,
    input         ce_idle,
    input         interp_idle,
    input         tx_fifo_empty,
    input         core_rd_done,
    input  [31:0] core_rd_word,
    input  [31:0] discard_count,
    input  [31:0] symbol_count,
    input         residual_valid,
    input  [15:0] residual_error,
    input         residual_clip
);

    logic [31:0] rd_word;

    dsp_regs u_dsp_regs (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_req_raw(cfg_req_raw),
        .cfg_ack(),
        .cfg_bus(cfg_bus),
        .rd_req_raw(rd_req_raw),
        .rd_ack(),
        .rd_index_in(rd_index_in),
        .rd_word_out(rd_word),
        .path_enable(),
        .link_enable(),
        .mode_adsl(),
        .symbol_log2(),
        .extension(),
        .window(),
        .echo_step(),
        .echo_delay(),
        .echo_adapt(),
        .echo_pending(),
        .echo_taken(echo_taken),
        .cfg_loaded(),
        .ce_idle(ce_idle),
        .interp_idle(interp_idle),
        .tx_fifo_empty(tx_fifo_empty),
        .tx_drained(),
        .tx_flush(),
        .core_rd_start(),
        .core_rd_index(),
        .core_rd_done(core_rd_done),
        .core_rd_word(core_rd_word),
        .discard_count(discard_count),
        .symbol_count(symbol_count),
        .residual_valid(residual_valid),
        .residual_error(residual_error),
        .residual_clip(residual_clip)
    );

    // Start from the reset, then keep it released. The count is checked from any start instead,
    // so that the proof can reach the limit.
    logic started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

`ifdef PEAK
    always @* begin
        assume (rst_n == started);
    end
`else
    always @* begin
        assume (rst_n);
    end
`endif

    // Reference peak
    // The answer edge of a RESIDUAL_PEAK read is the edge at which the dsp side loads its answer
    // word. The reference follows the rule from the reset, and both the register and every
    // answer word must equal it.
    logic        answer;
    logic [15:0] magnitude;
    logic [15:0] reference = '0;
    logic        answered = 1'b0;
    logic [15:0] answer_reference = '0;

    assign answer = u_dsp_regs.rd_busy && core_rd_done && u_dsp_regs.rd_index_q == 12'h804;
    assign magnitude = residual_error[15] ? 16'(-residual_error) : residual_error;

    always @(posedge clk) begin
        answered <= started && answer;
        answer_reference <= reference;
        if (!started || answer)
            reference <= residual_valid && started ? magnitude : 16'd0;
        else if (residual_valid && magnitude > reference)
            reference <= magnitude;
    end

`ifdef PEAK
    always @(posedge clk) begin
        if (started) begin
            assert (u_dsp_regs.residual_peak_q == reference);
            if (answered)
                assert (rd_word == {16'd0, answer_reference});
        end
    end
`endif

    // CLIP_COUNT holds at its limit and otherwise moves by one clip at most
    logic [31:0] count_before;

`ifndef PEAK
    always @(posedge clk) begin
        count_before <= u_dsp_regs.clip_count_q;
        if (started) begin
            if (count_before == 32'hFFFF_FFFF)
                assert (u_dsp_regs.clip_count_q == 32'hFFFF_FFFF);
            else
                assert (u_dsp_regs.clip_count_q == count_before
                        || u_dsp_regs.clip_count_q == count_before + 32'd1);
        end
    end
`endif

endmodule
