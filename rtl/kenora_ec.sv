// Kenora-EC top level

module kenora_ec #(
    parameter LANES = 46
) (
    input         dsp_clk,
    input         dsp_rst_n,
    input         cnv_clk,
    input         cnv_rst_n,
    input         hclk,
    input         hrst_n,
    input         tx_valid,
    output        tx_ready,
    input         tx_last,
    input  [15:0] tx_data,
    output        rx_valid,
    output [15:0] rx_data,
    input         ahb_sel,
    input  [11:0] ahb_addr,
    input  [1:0]  ahb_trans,
    input         ahb_write,
    input  [2:0]  ahb_size,
    input  [31:0] ahb_wdata,
    input         ahb_ready,
    output        ahb_readyout,
    output        ahb_resp,
    output [31:0] ahb_rdata,
    input  [13:0] adc_data,
    output [15:0] dac_data,
    output        dac_valid,
    output        dsp_stop_ack,
    output        cnv_stop_ack,
    input         scan_en,
    input         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // The scan chains are stitched in the layout, so the RTL leaves scan_in open.
    input  [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0] scan_out
);

    // One leaf for each echo lane, then the echo core, the CE unit, the interpolator,
    // the register side and the converter link.
    localparam LEAF_CORE = LANES;
    localparam LEAF_CE = LANES + 1;
    localparam LEAF_INTERP = LANES + 2;
    localparam LEAF_REGS = LANES + 3;
    localparam LEAF_LINK = LANES + 4;
    localparam LEAF_WINDOW = LANES + 5;
    localparam LEAVES = LANES + 6;

    // Reset synchronizers
    logic dsp_rst_n_sync;
    logic cnv_rst_n_sync;
    logic hrst_n_sync;
    logic [LEAVES-1:0] dsp_leaf_rst_n;

    reset_sync u_dsp_reset_sync (
        .clk(dsp_clk),
        .rst_n_in(dsp_rst_n),
        .test_mode(test_mode),
        .rst_n_out(dsp_rst_n_sync)
    );

    reset_tree #(
        .LEAVES(LEAVES)
    ) u_dsp_reset_tree (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n_sync),
        .leaf_rst_n(dsp_leaf_rst_n)
    );

    reset_sync u_cnv_reset_sync (
        .clk(cnv_clk),
        .rst_n_in(cnv_rst_n),
        .test_mode(test_mode),
        .rst_n_out(cnv_rst_n_sync)
    );

    reset_sync u_hclk_reset_sync (
        .clk(hclk),
        .rst_n_in(hrst_n),
        .test_mode(test_mode),
        .rst_n_out(hrst_n_sync)
    );

    // Register port and its crossings
    logic        cfg_req;
    logic        cfg_ack;
    logic [63:0] cfg_bus;
    logic        rd_req;
    logic        rd_ack;
    logic [11:0] rd_index;
    logic [31:0] rd_word;
    logic        dsp_stop_req;
    logic        cnv_stop_req;
    logic        tx_drained;
    logic        dsp_in_reset_status;
    logic        cnv_in_reset_status;

    ahb_regs #(
        .LANES(LANES)
    ) u_ahb_regs (
        .hclk(hclk),
        .hrst_n_sync(hrst_n_sync),
        .scan_en(scan_en),
        .ahb_sel(ahb_sel),
        .ahb_addr(ahb_addr),
        .ahb_trans(ahb_trans),
        .ahb_write(ahb_write),
        .ahb_size(ahb_size),
        .ahb_wdata(ahb_wdata),
        .ahb_ready(ahb_ready),
        .ahb_readyout(ahb_readyout),
        .ahb_resp(ahb_resp),
        .ahb_rdata(ahb_rdata),
        .cfg_req(cfg_req),
        .cfg_ack_raw(cfg_ack),
        .cfg_bus(cfg_bus),
        .rd_req(rd_req),
        .rd_ack_raw(rd_ack),
        .rd_index(rd_index),
        .rd_word(rd_word),
        .dsp_stop_req(dsp_stop_req),
        .cnv_stop_req(cnv_stop_req),
        .tx_drained_raw(tx_drained),
        .dsp_stop_ack_raw(dsp_stop_ack),
        .cnv_stop_ack_raw(cnv_stop_ack),
        .dsp_in_reset_raw(dsp_in_reset_status),
        .cnv_in_reset_raw(cnv_in_reset_status)
    );

    // Applied configuration
    logic        path_enable;
    logic        link_enable;
    logic        mode_adsl;
    logic [3:0]  symbol_log2;
    logic [13:0] extension;
    logic [8:0]  window;
    logic [3:0]  echo_step;
    logic [9:0]  echo_delay;
    logic        echo_adapt;
    logic        echo_pending;
    logic        echo_taken;
    logic        tx_flush;
    logic        ce_idle;
    logic        interp_idle;
    logic        tx_fifo_empty;
    logic        core_rd_start;
    logic [11:0] core_rd_index;
    logic        core_rd_done;
    logic [31:0] core_rd_word;
    logic [31:0] discard_count;
    logic [31:0] symbol_count;

    dsp_regs #(
        .LANES(LANES)
    ) u_dsp_regs (
        .clk(dsp_clk),
        .rst_n(dsp_leaf_rst_n[LEAF_REGS]),
        .cfg_req_raw(cfg_req),
        .cfg_ack(cfg_ack),
        .cfg_bus(cfg_bus),
        .rd_req_raw(rd_req),
        .rd_ack(rd_ack),
        .rd_index_in(rd_index),
        .rd_word_out(rd_word),
        .path_enable(path_enable),
        .link_enable(link_enable),
        .mode_adsl(mode_adsl),
        .symbol_log2(symbol_log2),
        .extension(extension),
        .window(window),
        .echo_step(echo_step),
        .echo_delay(echo_delay),
        .echo_adapt(echo_adapt),
        .echo_pending(echo_pending),
        .echo_taken(echo_taken),
        // The path enable already waits for the first update, so the flag is not needed here.
        /* verilator lint_off PINCONNECTEMPTY */
        .cfg_loaded(),
        /* verilator lint_on PINCONNECTEMPTY */
        .ce_idle(ce_idle),
        .interp_idle(interp_idle),
        .tx_fifo_empty(tx_fifo_empty),
        .tx_drained(tx_drained),
        .tx_flush(tx_flush),
        .core_rd_start(core_rd_start),
        .core_rd_index(core_rd_index),
        .core_rd_done(core_rd_done),
        .core_rd_word(core_rd_word),
        .discard_count(discard_count),
        .symbol_count(symbol_count)
    );

    // Transmit path
    logic        ce_valid;
    logic        ce_ready;
    logic [15:0] ce_data;
    logic        interp_valid;
    logic        interp_ready;
    logic [15:0] interp_data;
    logic        run_end;

    // End the interpolator run once the CE unit has sent its tail
    assign run_end = ~path_enable & ce_idle;

    ce_unit u_ce_unit (
        .clk(dsp_clk),
        .rst_n(dsp_leaf_rst_n[LEAF_CE]),
        .window_rst_n(dsp_leaf_rst_n[LEAF_WINDOW]),
        .scan_en(scan_en),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_last(tx_last),
        .tx_data(tx_data),
        .path_enable(path_enable),
        .symbol_log2(symbol_log2),
        .extension(extension),
        .window(window),
        .ce_valid(ce_valid),
        .ce_ready(ce_ready),
        .ce_data(ce_data),
        .idle(ce_idle),
        .discard_count(discard_count),
        .symbol_count(symbol_count)
    );

    tx_interp u_tx_interp (
        .clk(dsp_clk),
        .rst_n(dsp_leaf_rst_n[LEAF_INTERP]),
        .scan_en(scan_en),
        .mode_adsl(mode_adsl),
        .in_valid(ce_valid),
        .in_ready(ce_ready),
        .in_data(ce_data),
        .run_end(run_end),
        .out_valid(interp_valid),
        .out_ready(interp_ready),
        .out_data(interp_data),
        .idle(interp_idle)
    );

    // Converter link
    logic        pair_valid;
    logic        pair_gap;
    logic [15:0] pair_dac;
    logic [13:0] pair_adc;
    logic        pair_pop;

    cnv_link u_cnv_link (
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_leaf_rst_n[LEAF_LINK]),
        .cnv_clk(cnv_clk),
        .cnv_rst_n(cnv_rst_n_sync),
        .scan_en(scan_en),
        .tx_in_valid(interp_valid),
        .tx_in_ready(interp_ready),
        .tx_in_data(interp_data),
        .tx_fifo_empty(tx_fifo_empty),
        .pair_valid(pair_valid),
        .pair_gap(pair_gap),
        .pair_dac(pair_dac),
        .pair_adc(pair_adc),
        .pair_pop(pair_pop),
        .link_enable(link_enable),
        .tx_flush(tx_flush),
        .dsp_stop_req_raw(dsp_stop_req),
        .cnv_stop_req_raw(cnv_stop_req),
        .dsp_stop_ack(dsp_stop_ack),
        .cnv_stop_ack(cnv_stop_ack),
        // The link holds itself out of service until the dsp side is ready, so nothing else needs it.
        /* verilator lint_off PINCONNECTEMPTY */
        .dsp_ready(),
        /* verilator lint_on PINCONNECTEMPTY */
        .dsp_in_reset_status(dsp_in_reset_status),
        .cnv_in_reset_status(cnv_in_reset_status),
        .adc_data(adc_data),
        .dac_data(dac_data),
        .dac_valid(dac_valid)
    );

    // Echo canceller
    ec_core #(
        .LANES(LANES)
    ) u_ec_core (
        .clk(dsp_clk),
        .rst_n(dsp_leaf_rst_n[LEAF_CORE]),
        .lane_rst_n(dsp_leaf_rst_n[LANES-1:0]),
        .scan_en(scan_en),
        .pair_valid(pair_valid),
        .pair_gap(pair_gap),
        .pair_dac(pair_dac),
        .pair_adc(pair_adc),
        .pair_pop(pair_pop),
        .echo_step(echo_step),
        .echo_delay(echo_delay),
        .echo_adapt(echo_adapt),
        .echo_pending(echo_pending),
        .echo_taken(echo_taken),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rd_start(core_rd_start),
        .rd_index(core_rd_index),
        .rd_done(core_rd_done),
        .rd_word(core_rd_word),
        // The core's idle flag is for its own clock gates.
        /* verilator lint_off PINCONNECTEMPTY */
        .idle()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
