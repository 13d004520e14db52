// CLIP_COUNT check on the release 1.6 dsp_regs

module clip_count_check (
    input         clk,
    input         rst_n,
    input         port_rst_n,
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
        .port_rst_n(port_rst_n),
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

    // Answer edge of a CLIP_COUNT read
    // The echo core answers a read at the edge that loads its answer word, also one that an
    // hclk reset has aborted. The clear logic is left out of it on purpose.
    logic answer;
    logic clipped;

    assign answer = core_rd_done && u_dsp_regs.rd_index_q == 12'h805;
    assign clipped = residual_valid && residual_clip;

    // Keep the state and inputs before each edge
    logic        started = 1'b0;
    logic        answer_before;
    logic        clipped_before;
    logic        reset_before;
    logic [31:0] count_before;

    always @(posedge clk) begin
        started <= 1'b1;
        answer_before <= answer;
        clipped_before <= clipped;
        reset_before <= !rst_n;
        count_before <= u_dsp_regs.clip_count_q;
    end

    // Check the count in reset and at every edge from any start state
    always @* begin
        if (!rst_n)
            assert (u_dsp_regs.clip_count_q == 32'd0);
    end

    always @(posedge clk) begin
        if (started && rst_n && !reset_before) begin
            if (answer_before) begin
                assert (rd_word == count_before);
                assert (u_dsp_regs.clip_count_q == {31'd0, clipped_before});
            end else if (clipped_before && count_before != 32'hFFFF_FFFF) begin
                assert (u_dsp_regs.clip_count_q == count_before + 32'd1);
            end else begin
                assert (u_dsp_regs.clip_count_q == count_before);
            end
        end
    end

    // Show that an answer at the limit is reached, with and without a clip at its edge
    always @(posedge clk) begin
        if (started && rst_n && !reset_before && answer_before && count_before == 32'hFFFF_FFFF) begin
            cover (clipped_before && u_dsp_regs.clip_count_q == 32'd1);
            cover (!clipped_before && u_dsp_regs.clip_count_q == 32'd0);
        end
    end

endmodule
