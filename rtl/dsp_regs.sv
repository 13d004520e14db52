// dsp side of the register crossings

module dsp_regs #(
    // LANES is kept for the common unit interface and not needed here.
    /* verilator lint_off UNUSEDPARAM */
    parameter LANES = 40
    /* verilator lint_on UNUSEDPARAM */
) (
    input         clk,
    input         rst_n,
    input         cfg_req_raw,
    output        cfg_ack,
    /* verilator lint_off UNUSEDSIGNAL */
    // The reserved bits of both images are not used.
    input  [63:0] cfg_bus,
    /* verilator lint_on UNUSEDSIGNAL */
    input         rd_req_raw,
    output        rd_ack,
    input  [11:0] rd_index_in,
    output [31:0] rd_word_out,
    output        path_enable,
    output        link_enable,
    output        mode_adsl,
    output [3:0]  symbol_log2,
    output [13:0] extension,
    output [8:0]  window,
    output [3:0]  echo_step,
    output [9:0]  echo_delay,
    output        echo_adapt,
    output        echo_pending,
    input         echo_taken,
    output        cfg_loaded,
    input         ce_idle,
    input         interp_idle,
    input         tx_fifo_empty,
    output        tx_drained,
    output        tx_flush,
    output        core_rd_start,
    output [11:0] core_rd_index,
    input         core_rd_done,
    input  [31:0] core_rd_word,
    input  [31:0] discard_count,
    input  [31:0] symbol_count
);

    localparam [11:0] INDEX_DISCARD_COUNT = 12'h802;
    localparam [11:0] INDEX_SYMBOL_COUNT = 12'h803;

    // Framing as {MODE, SYMBOL_LOG2, EXTENSION, WINDOW} and echo as {ADAPT, DELAY, STEP}
    localparam [27:0] FRAMING_DEFAULT = {1'b0, 4'd13, 14'd640, 9'd0};
    localparam [14:0] ECHO_DEFAULT = {1'b0, 10'd100, 4'd10};

    // Unpack the configuration images
    // cfg_bus carries two register images. Bits 31:0 are FRAMING, with TX_ENABLE in
    // bit 1 and LINK_ENABLE in bit 2, which FRAMING leaves unused. Bits 63:32 are ECHO.
    logic        bus_tx_enable;
    logic        bus_link_enable;
    logic [27:0] bus_framing;
    logic [14:0] bus_echo;

    assign bus_tx_enable = cfg_bus[1];
    assign bus_link_enable = cfg_bus[2];
    assign bus_framing = {cfg_bus[0], cfg_bus[7:4], cfg_bus[21:8], cfg_bus[31:23]};
    assign bus_echo = {cfg_bus[63], cfg_bus[57:48], cfg_bus[35:32]};

    // Configuration handshake
    logic cfg_req_sync;
    logic cfg_ack_q;
    logic cfg_apply;

    sync_bit u_cfg_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(cfg_req_raw),
        .q(cfg_req_sync)
    );

    assign cfg_apply = cfg_req_sync && !cfg_ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack_q <= 1'b0;
        end else begin
            cfg_ack_q <= cfg_req_sync;
        end
    end

    // Enables, applied at once
    logic tx_enable_q;
    logic link_enable_q;
    logic cfg_loaded_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_enable_q <= 1'b0;
            link_enable_q <= 1'b0;
            cfg_loaded_q <= 1'b0;
        end else if (cfg_apply) begin
            tx_enable_q <= bus_tx_enable;
            link_enable_q <= bus_link_enable;
            cfg_loaded_q <= 1'b1;
        end
    end

    // Framing, held until the transmit path is disabled and drained
    logic [27:0] framing_held;
    logic [27:0] framing_used;
    logic        framing_pending;
    logic        path_enable_q;
    logic        path_idle;
    logic        framing_load;

    assign path_idle = !path_enable_q && ce_idle && interp_idle;
    assign framing_load = framing_pending && path_idle && tx_fifo_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_held <= FRAMING_DEFAULT;
            framing_used <= FRAMING_DEFAULT;
            framing_pending <= 1'b0;
        end else if (cfg_apply) begin
            framing_held <= bus_framing;
            framing_pending <= bus_framing != framing_used;
        end else if (framing_load) begin
            framing_used <= framing_held;
            framing_pending <= 1'b0;
        end
    end

    // Path enable and drain state
    logic tx_drained_q;
    logic tx_flush_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_enable_q <= 1'b0;
            tx_drained_q <= 1'b0;
            tx_flush_q <= 1'b0;
        end else begin
            path_enable_q <= tx_enable_q && cfg_loaded_q && !framing_pending && (path_enable_q || path_idle);
            tx_drained_q <= path_idle && tx_fifo_empty;
            tx_flush_q <= path_idle;
        end
    end

    // Echo fields, taken by the core at its next pop
    // The first update after reset is always passed on, so the core starts from the
    // register values whatever its own reset values are.
    logic [14:0] echo_held;
    logic [14:0] echo_used;
    logic [14:0] echo_used_next;
    logic        echo_used_valid;
    logic        echo_pending_q;

    assign echo_used_next = echo_taken ? echo_held : echo_used;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_held <= ECHO_DEFAULT;
            echo_used <= ECHO_DEFAULT;
            echo_used_valid <= 1'b0;
            echo_pending_q <= 1'b0;
        end else begin
            echo_used <= echo_used_next;
            if (cfg_apply) begin
                echo_held <= bus_echo;
                echo_used_valid <= 1'b1;
                echo_pending_q <= !echo_used_valid || bus_echo != echo_used_next;
            end else if (echo_taken) begin
                echo_pending_q <= 1'b0;
            end
        end
    end

    // Read handshake
    logic        rd_req_sync;
    logic        rd_ack_q;
    logic        rd_busy;
    logic        rd_start_q;
    logic [11:0] rd_index_q;
    logic [31:0] rd_word_q;

    sync_bit u_rd_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(rd_req_raw),
        .q(rd_req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ack_q <= 1'b0;
            rd_busy <= 1'b0;
            rd_start_q <= 1'b0;
            rd_index_q <= '0;
            rd_word_q <= '0;
        end else begin
            rd_start_q <= 1'b0;
            if (rd_req_sync && !rd_ack_q && !rd_busy) begin
                rd_busy <= 1'b1;
                rd_start_q <= 1'b1;
                rd_index_q <= rd_index_in;
            end
            if (rd_busy && core_rd_done) begin
                rd_busy <= 1'b0;
                rd_ack_q <= 1'b1;
                if (rd_index_q == INDEX_DISCARD_COUNT) begin
                    rd_word_q <= discard_count;
                end else if (rd_index_q == INDEX_SYMBOL_COUNT) begin
                    rd_word_q <= symbol_count;
                end else begin
                    rd_word_q <= core_rd_word;
                end
            end
            if (!rd_req_sync && rd_ack_q) begin
                rd_ack_q <= 1'b0;
            end
        end
    end

    // Outputs
    assign cfg_ack = cfg_ack_q;
    assign rd_ack = rd_ack_q;
    assign rd_word_out = rd_word_q;
    assign path_enable = path_enable_q;
    assign link_enable = link_enable_q;
    assign {mode_adsl, symbol_log2, extension, window} = framing_used;
    assign {echo_adapt, echo_delay, echo_step} = echo_held;
    assign echo_pending = echo_pending_q;
    assign cfg_loaded = cfg_loaded_q;
    assign tx_drained = tx_drained_q;
    assign tx_flush = tx_flush_q;
    assign core_rd_start = rd_start_q;
    assign core_rd_index = rd_index_q;

endmodule
