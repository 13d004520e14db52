// Miter of dsp_regs and its mutant without rd_busy in the clear

module answer_without_busy_miter (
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
    input  [31:0] discard_count,
    input  [31:0] symbol_count,
    input         residual_valid,
    input  [15:0] residual_error,
    input         residual_clip,
    input         pair_valid,
    input         pair_gap,
    input  [15:0] pair_dac,
    input  [13:0] pair_adc,
    input  [3:0]  echo_step,
    input  [9:0]  echo_delay,
    input         echo_adapt,
    input         echo_pending
);

    localparam LANES = 46;

    // The echo core answers the reads of both copies
    logic        core_rd_start;
    logic [11:0] core_rd_index;
    logic        core_rd_done;
    logic [31:0] core_rd_word;

    ec_core #(.LANES(LANES)) u_ec_core (
        .clk(clk),
        .rst_n(rst_n),
        .lane_rst_n({LANES{rst_n}}),
        .scan_en(1'b0),
        .pair_valid(pair_valid),
        .pair_gap(pair_gap),
        .pair_dac(pair_dac),
        .pair_adc(pair_adc),
        .pair_pop(),
        .echo_step(echo_step),
        .echo_delay(echo_delay),
        .echo_adapt(echo_adapt),
        .echo_pending(echo_pending),
        .echo_taken(),
        .rx_valid(),
        .rx_data(),
        .residual_valid(),
        .residual_error(),
        .residual_clip(),
        .rd_start(core_rd_start),
        .rd_index(core_rd_index),
        .rd_done(core_rd_done),
        .rd_word(core_rd_word),
        .idle()
    );

    // Both copies with the same inputs
    logic [83:0] outputs [2];
    logic [31:0] clip_counts [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        cfg_ack;
        logic        rd_ack;
        logic [31:0] rd_word;
        logic        path_enable;
        logic        link_enable;
        logic        mode_adsl;
        logic [3:0]  symbol_log2;
        logic [13:0] extension;
        logic [8:0]  window;
        logic [3:0]  step;
        logic [9:0]  delay;
        logic        adapt;
        logic        pending;
        logic        cfg_loaded;
        logic        tx_drained;
        logic        tx_flush;
        logic        rd_start;
        logic [11:0] rd_index;

        if (copy == 0) begin : g_original
            dsp_regs u_dsp_regs (
                .clk(clk), .rst_n(rst_n), .cfg_req_raw(cfg_req_raw), .cfg_ack(cfg_ack), .cfg_bus(cfg_bus),
                .rd_req_raw(rd_req_raw), .rd_ack(rd_ack), .rd_index_in(rd_index_in), .rd_word_out(rd_word),
                .path_enable(path_enable), .link_enable(link_enable), .mode_adsl(mode_adsl),
                .symbol_log2(symbol_log2), .extension(extension), .window(window), .echo_step(step),
                .echo_delay(delay), .echo_adapt(adapt), .echo_pending(pending), .echo_taken(echo_taken),
                .cfg_loaded(cfg_loaded), .ce_idle(ce_idle), .interp_idle(interp_idle),
                .tx_fifo_empty(tx_fifo_empty), .tx_drained(tx_drained), .tx_flush(tx_flush),
                .core_rd_start(rd_start), .core_rd_index(rd_index), .core_rd_done(core_rd_done),
                .core_rd_word(core_rd_word), .discard_count(discard_count), .symbol_count(symbol_count),
                .residual_valid(residual_valid), .residual_error(residual_error), .residual_clip(residual_clip)
            );
            assign clip_counts[copy] = u_dsp_regs.clip_count_q;
        end else begin : g_mutant
            dsp_regs_mutant u_dsp_regs (
                .clk(clk), .rst_n(rst_n), .cfg_req_raw(cfg_req_raw), .cfg_ack(cfg_ack), .cfg_bus(cfg_bus),
                .rd_req_raw(rd_req_raw), .rd_ack(rd_ack), .rd_index_in(rd_index_in), .rd_word_out(rd_word),
                .path_enable(path_enable), .link_enable(link_enable), .mode_adsl(mode_adsl),
                .symbol_log2(symbol_log2), .extension(extension), .window(window), .echo_step(step),
                .echo_delay(delay), .echo_adapt(adapt), .echo_pending(pending), .echo_taken(echo_taken),
                .cfg_loaded(cfg_loaded), .ce_idle(ce_idle), .interp_idle(interp_idle),
                .tx_fifo_empty(tx_fifo_empty), .tx_drained(tx_drained), .tx_flush(tx_flush),
                .core_rd_start(rd_start), .core_rd_index(rd_index), .core_rd_done(core_rd_done),
                .core_rd_word(core_rd_word), .discard_count(discard_count), .symbol_count(symbol_count),
                .residual_valid(residual_valid), .residual_error(residual_error), .residual_clip(residual_clip)
            );
            assign clip_counts[copy] = u_dsp_regs.clip_count_q;
        end

        assign outputs[copy] = {cfg_ack, rd_ack, rd_word, path_enable, link_enable, mode_adsl, symbol_log2,
                                extension, window, step, delay, adapt, pending, cfg_loaded, tx_drained,
                                tx_flush, rd_start, rd_index};
    end

    assign core_rd_start = g_copy[0].rd_start;
    assign core_rd_index = g_copy[0].rd_index;

    // Start from the dsp reset, which reaches dsp_regs and the echo core in the same cycle
    logic started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @* begin
        if (!started)
            assume (!rst_n);
    end

    // Every output and the count agree
    always @(posedge clk) begin
        if (started) begin
            assert (outputs[0] == outputs[1]);
            assert (clip_counts[0] == clip_counts[1]);
        end
    end

endmodule
