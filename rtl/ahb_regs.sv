// AHB-Lite register port

module ahb_regs #(
    parameter LANES = 40
) (
    input         hclk,
    input         hrst_n_sync,
    /* verilator lint_off UNUSEDSIGNAL */
    // The register port has no clock gate, so scan_en is only carried for a uniform unit interface.
    input         scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input         ahb_sel,
    input  [11:0] ahb_addr,
    // Only bit 1 of HTRANS tells a transfer from IDLE or BUSY.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]  ahb_trans,
    /* verilator lint_on UNUSEDSIGNAL */
    input         ahb_write,
    input  [2:0]  ahb_size,
    input  [31:0] ahb_wdata,
    input         ahb_ready,
    output        ahb_readyout,
    output        ahb_resp,
    output [31:0] ahb_rdata,
    output        cfg_req,
    input         cfg_ack_raw,
    output [63:0] cfg_bus,
    output        rd_req,
    input         rd_ack_raw,
    output [11:0] rd_index,
    input  [31:0] rd_word,
    output        dsp_stop_req,
    output        cnv_stop_req,
    input         tx_drained_raw,
    input         dsp_stop_ack_raw,
    input         cnv_stop_ack_raw,
    input         dsp_in_reset_raw,
    input         cnv_in_reset_raw
);

    localparam [3:0] REG_ID = 4'd0;
    localparam [3:0] REG_CONTROL = 4'd1;
    localparam [3:0] REG_FRAMING = 4'd2;
    localparam [3:0] REG_ECHO = 4'd3;
    localparam [3:0] REG_STOP = 4'd4;
    localparam [3:0] REG_STATUS = 4'd5;
    localparam [3:0] REG_ERROR = 4'd6;
    localparam [3:0] REG_READ_SELECT = 4'd7;
    localparam [3:0] REG_READ_DATA = 4'd8;

    localparam [31:0] ID_VALUE = {16'h4B45, 8'd1, 8'(LANES)};

    // Response states as {ahb_readyout, ahb_resp}
    localparam [1:0] RESPONSE_OKAY = 2'b10;
    localparam [1:0] RESPONSE_ERROR_FIRST = 2'b01;
    localparam [1:0] RESPONSE_ERROR_SECOND = 2'b11;

    // Build the register images
    function automatic [31:0] framing_image_of(input [27:0] framing, input [1:0] control);
        framing_image_of = {framing[8:0], 1'b0, framing[22:9], framing[26:23], 1'b0, control[1], control[0], framing[27]};
    endfunction

    function automatic [31:0] echo_image_of(input [14:0] echo);
        echo_image_of = {echo[14], 5'd0, echo[13:4], 12'd0, echo[3:0]};
    endfunction

    // Synchronize the status of the other domains
    // The acknowledges reset to 1, so after an hclk reset no request starts before
    // the dsp side is seen to have dropped its acknowledge.
    logic cfg_ack_sync;
    logic rd_ack_sync;
    logic tx_drained_sync;
    logic dsp_stop_ack_sync;
    logic cnv_stop_ack_sync;
    logic dsp_in_reset_sync;
    logic cnv_in_reset_sync;

    sync_bit #(
        .RESET_VALUE(1'b1)
    ) u_cfg_ack_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(cfg_ack_raw),
        .q(cfg_ack_sync)
    );

    sync_bit #(
        .RESET_VALUE(1'b1)
    ) u_rd_ack_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(rd_ack_raw),
        .q(rd_ack_sync)
    );

    sync_bit u_tx_drained_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(tx_drained_raw),
        .q(tx_drained_sync)
    );

    sync_bit u_dsp_stop_ack_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(dsp_stop_ack_raw),
        .q(dsp_stop_ack_sync)
    );

    sync_bit u_cnv_stop_ack_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(cnv_stop_ack_raw),
        .q(cnv_stop_ack_sync)
    );

    sync_bit u_dsp_in_reset_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(dsp_in_reset_raw),
        .q(dsp_in_reset_sync)
    );

    sync_bit u_cnv_in_reset_sync (
        .clk(hclk),
        .rst_n(hrst_n_sync),
        .d(cnv_in_reset_raw),
        .q(cnv_in_reset_sync)
    );

    // Registers
    logic [1:0]  response_state;
    logic [31:0] rdata_q;
    logic        write_pending;
    logic [3:0]  write_index;
    logic [1:0]  control_q;
    logic [27:0] framing_q;
    logic [14:0] echo_q;
    logic [1:0]  stop_q;
    logic [3:0]  error_q;
    logic [11:0] read_index_q;
    logic [31:0] read_data_q;
    logic        cfg_req_q;
    logic        dirty_q;
    logic        rd_req_q;
    logic        dsp_in_reset_previous;

    // Field views, FRAMING as {MODE, SYMBOL_LOG2, EXTENSION, WINDOW} and ECHO as {ADAPT, DELAY, STEP}
    logic [31:0] framing_image;
    logic [31:0] echo_image;
    logic [27:0] write_framing;
    logic [14:0] write_echo;
    logic [3:0]  write_symbol_log2;
    logic [13:0] write_extension;
    logic [8:0]  write_window;
    logic [9:0]  write_delay;

    assign write_symbol_log2 = ahb_wdata[7:4];
    assign write_extension = ahb_wdata[21:8];
    assign write_window = ahb_wdata[31:23];
    assign write_delay = ahb_wdata[25:16];
    assign write_framing = {ahb_wdata[0], write_symbol_log2, write_extension, write_window};
    assign write_echo = {ahb_wdata[31], write_delay, ahb_wdata[3:0]};

    // Check a FRAMING write
    logic [14:0] symbol_length;
    logic        framing_illegal;
    logic        echo_illegal;

    assign symbol_length = 15'd1 << write_symbol_log2;
    assign framing_illegal = write_symbol_log2 < 4'd9
        || write_symbol_log2 > 4'd13
        || write_extension[2:0] != 3'd0
        || write_window[2:0] != 3'd0
        || write_window > 9'd256
        || {5'd0, write_window} > write_extension
        || {1'b0, write_extension} > symbol_length;
    assign echo_illegal = write_delay < 10'd8 || write_delay > 10'd1000;

    // Commit the write whose data phase ends at this edge
    logic        config_pending;
    logic        read_pending;
    logic        framing_busy;
    logic        write_commit;
    logic [1:0]  control_next;
    logic [27:0] framing_next;
    logic [14:0] echo_next;
    logic [1:0]  stop_next;
    logic [3:0]  error_next;
    logic [11:0] read_index_next;
    logic        config_write;
    logic        read_start;

    assign config_pending = dirty_q || cfg_req_q || cfg_ack_sync;
    assign read_pending = rd_req_q || rd_ack_sync;
    assign framing_busy = control_q[0] || !tx_drained_sync || config_pending;
    assign write_commit = response_state == RESPONSE_OKAY && ahb_ready && write_pending;

    always_comb begin
        control_next = control_q;
        framing_next = framing_q;
        echo_next = echo_q;
        stop_next = stop_q;
        error_next = error_q;
        read_index_next = read_index_q;
        config_write = 1'b0;
        read_start = 1'b0;
        if (write_commit) begin
            case (write_index)
                REG_CONTROL: begin
                    control_next = ahb_wdata[1:0];
                    config_write = 1'b1;
                end
                REG_FRAMING: begin
                    if (framing_busy) begin
                        error_next[0] = 1'b1;
                    end else if (framing_illegal) begin
                        error_next[1] = 1'b1;
                    end else begin
                        framing_next = write_framing;
                        config_write = 1'b1;
                    end
                end
                REG_ECHO: begin
                    if (echo_illegal) begin
                        error_next[2] = 1'b1;
                    end else begin
                        echo_next = write_echo;
                        config_write = 1'b1;
                    end
                end
                REG_STOP: begin
                    stop_next = ahb_wdata[1:0];
                end
                REG_ERROR: begin
                    error_next = error_q & ~ahb_wdata[3:0];
                end
                REG_READ_SELECT: begin
                    if (read_pending) begin
                        error_next[3] = 1'b1;
                    end else begin
                        read_index_next = ahb_wdata[11:0];
                        read_start = 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Configuration update
    // A new update starts only once the previous acknowledge is seen low. A write at
    // the launch edge keeps the configuration dirty for the next update.
    logic        dsp_reset_done;
    logic        cfg_launch;
    logic        cfg_req_next;
    logic        dirty_next;
    logic [63:0] cfg_hold;

    assign dsp_reset_done = dsp_in_reset_previous && !dsp_in_reset_sync;
    assign cfg_launch = !cfg_req_q && !cfg_ack_sync && dirty_q;

    always_comb begin
        if (cfg_launch) begin
            cfg_req_next = 1'b1;
        end else if (cfg_ack_sync) begin
            cfg_req_next = 1'b0;
        end else begin
            cfg_req_next = cfg_req_q;
        end
    end

    assign dirty_next = (dirty_q && !cfg_launch) || config_write || dsp_reset_done;

    // Load the holding registers
    // cfg_bus carries two register images. Bits 31:0 are FRAMING, with TX_ENABLE in
    // bit 1 and LINK_ENABLE in bit 2, which FRAMING leaves unused. Bits 63:32 are ECHO.
    always_ff @(posedge hclk) begin
        if (cfg_launch) begin
            cfg_hold <= {echo_image_of(echo_q), framing_image_of(framing_q, control_q)};
        end
    end

    // Read of the dsp domain
    logic        rd_done;
    logic        rd_req_next;
    logic [31:0] read_data_next;
    logic [11:0] rd_index_hold;

    assign rd_done = rd_req_q && rd_ack_sync;
    assign rd_req_next = read_start || (rd_req_q && !rd_ack_sync);
    assign read_data_next = rd_done ? rd_word : read_data_q;

    always_ff @(posedge hclk) begin
        if (read_start) begin
            rd_index_hold <= read_index_next;
        end
    end

    assign framing_image = framing_image_of(framing_next, 2'b00);
    assign echo_image = echo_image_of(echo_next);

    // Decode the address phase on the bus
    logic        answer;
    logic [3:0]  answer_index;
    logic        answer_error;
    logic [31:0] answer_data;

    assign answer = ahb_ready && ahb_sel && ahb_trans[1] && response_state != RESPONSE_ERROR_FIRST;
    assign answer_index = ahb_addr[5:2];

    always_comb begin
        answer_error = ahb_size != 3'd2
            || ahb_addr[1:0] != 2'd0
            || ahb_addr[11:6] != 6'd0
            || answer_index > REG_READ_DATA;
        if (ahb_write && (answer_index == REG_ID || answer_index == REG_STATUS || answer_index == REG_READ_DATA)) begin
            answer_error = 1'b1;
        end
    end

    // Read multiplexer, from the values after this edge
    always_comb begin
        case (answer_index)
            REG_ID: answer_data = ID_VALUE;
            REG_CONTROL: answer_data = {30'd0, control_next};
            REG_FRAMING: answer_data = framing_image;
            REG_ECHO: answer_data = echo_image;
            REG_STOP: answer_data = {30'd0, stop_next};
            REG_STATUS: answer_data = {25'd0, cnv_in_reset_sync, dsp_in_reset_sync, cnv_stop_ack_sync, dsp_stop_ack_sync,
                tx_drained_sync, rd_req_next || rd_ack_sync, dirty_next || cfg_req_next || cfg_ack_sync};
            REG_ERROR: answer_data = {28'd0, error_next};
            REG_READ_SELECT: answer_data = {20'd0, read_index_next};
            REG_READ_DATA: answer_data = read_data_next;
            default: answer_data = 32'd0;
        endcase
    end

    // AHB response
    // The response flops have no reset and answer an address phase even while the
    // internal reset holds, with ahb_readyout kept low until it is released. So an
    // address phase in the first cycle after hrst_n rises is completed normally, and
    // one in the second cycle has no wait state. Three edges in a row with ahb_ready
    // low return the port to idle, which also clears a start-up value when the bus
    // holds ahb_ready low through the whole reset.
    logic [1:0] ready_history;

    always_ff @(posedge hclk) begin
        ready_history <= {ready_history[0], ahb_ready};
        if (response_state == RESPONSE_ERROR_FIRST) begin
            response_state <= RESPONSE_ERROR_SECOND;
        end else if (answer) begin
            write_pending <= !answer_error && ahb_write;
            write_index <= answer_index;
            rdata_q <= (answer_error || ahb_write) ? 32'd0 : answer_data;
            response_state <= answer_error ? RESPONSE_ERROR_FIRST : RESPONSE_OKAY;
        end else if (ahb_ready || ready_history == 2'b00) begin
            write_pending <= 1'b0;
            rdata_q <= 32'd0;
            response_state <= RESPONSE_OKAY;
        end
    end

    // Register state
    always_ff @(posedge hclk or negedge hrst_n_sync) begin
        if (!hrst_n_sync) begin
            control_q <= 2'b00;
            framing_q <= {1'b0, 4'd13, 14'd640, 9'd0};
            echo_q <= {1'b0, 10'd100, 4'd10};
            stop_q <= 2'b00;
            error_q <= 4'd0;
            read_index_q <= '0;
            read_data_q <= '0;
            cfg_req_q <= 1'b0;
            dirty_q <= 1'b1;
            rd_req_q <= 1'b0;
            dsp_in_reset_previous <= 1'b0;
        end else begin
            control_q <= control_next;
            framing_q <= framing_next;
            echo_q <= echo_next;
            stop_q <= stop_next;
            error_q <= error_next;
            read_index_q <= read_index_next;
            read_data_q <= read_data_next;
            cfg_req_q <= cfg_req_next;
            dirty_q <= dirty_next;
            rd_req_q <= rd_req_next;
            dsp_in_reset_previous <= dsp_in_reset_sync;
        end
    end

    // Outputs
    assign ahb_readyout = response_state[1] && hrst_n_sync;
    assign ahb_resp = response_state[0];
    assign ahb_rdata = rdata_q;
    assign cfg_req = cfg_req_q;
    assign cfg_bus = cfg_hold;
    assign rd_req = rd_req_q;
    assign rd_index = rd_index_hold;
    assign dsp_stop_req = stop_q[0];
    assign cnv_stop_req = stop_q[1];

endmodule
