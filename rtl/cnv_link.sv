// Converter link

module cnv_link (
    input         dsp_clk,
    input         dsp_rst_n,
    input         cnv_clk,
    input         cnv_rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    // The link has no clock gate, so scan_en is only carried for a uniform unit interface.
    input         scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input         tx_in_valid,
    output        tx_in_ready,
    input  [15:0] tx_in_data,
    output        tx_fifo_empty,
    output        pair_valid,
    output        pair_gap,
    output [15:0] pair_dac,
    output [13:0] pair_adc,
    input         pair_pop,
    input         link_enable,
    input         tx_flush,
    input         dsp_stop_req_raw,
    input         cnv_stop_req_raw,
    output        dsp_stop_ack,
    output        cnv_stop_ack,
    output        dsp_ready,
    output        dsp_in_reset_status,
    output        cnv_in_reset_status,
    input  [13:0] adc_data,
    output [15:0] dac_data,
    output        dac_valid
);

    localparam COPY_AT = 5'd8;
    localparam READY_AT = 5'd24;

    // dsp side

    logic       dsp_in_reset;
    logic       cnv_in_reset;
    logic       cnv_in_reset_dsp;
    logic [3:0] tx_wr_bin;
    logic [3:0] tx_wr_gray;
    logic [3:0] tx_rd_gray;
    logic [3:0] tx_rd_gray_dsp;
    logic [3:0] tx_rd_bin_dsp;
    logic [3:0] rx_rd_bin;
    logic [3:0] rx_rd_gray;
    logic [3:0] rx_wr_gray;
    logic [3:0] rx_wr_gray_dsp;
    logic [3:0] rx_wr_bin_dsp;

    // Flag the dsp reset for the other domains
    always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            dsp_in_reset <= 1'b1;
        end else begin
            dsp_in_reset <= 1'b0;
        end
    end

    // Synchronize the cnv reset and pointers into dsp_clk
    // These synchronizers have no reset, so that each side can watch the other
    // while its own reset is held.
    sync_bit u_cnv_reset_to_dsp (
        .clk(dsp_clk),
        .rst_n(1'b1),
        .d(cnv_in_reset),
        .q(cnv_in_reset_dsp)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_to_dsp
            sync_bit u_tx_rd_sync (
                .clk(dsp_clk),
                .rst_n(1'b1),
                .d(tx_rd_gray[bit_index]),
                .q(tx_rd_gray_dsp[bit_index])
            );

            sync_bit u_rx_wr_sync (
                .clk(dsp_clk),
                .rst_n(1'b1),
                .d(rx_wr_gray[bit_index]),
                .q(rx_wr_gray_dsp[bit_index])
            );
        end
    endgenerate

    // Convert the synchronized pointers to binary
    assign tx_rd_bin_dsp = {tx_rd_gray_dsp[3], tx_rd_gray_dsp[3] ^ tx_rd_gray_dsp[2], ^tx_rd_gray_dsp[3:1], ^tx_rd_gray_dsp};
    assign rx_wr_bin_dsp = {rx_wr_gray_dsp[3], rx_wr_gray_dsp[3] ^ rx_wr_gray_dsp[2], ^rx_wr_gray_dsp[3:1], ^rx_wr_gray_dsp};

    // Ready sequence after a dsp reset
    logic       dsp_ready_q;
    logic [4:0] ready_count;
    logic       pointer_copy;

    always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            ready_count <= '0;
            dsp_ready_q <= 1'b0;
        end else if (!dsp_ready_q) begin
            if (cnv_in_reset_dsp) begin
                ready_count <= '0;
            end else begin
                ready_count <= ready_count + 5'd1;
            end
            if (!cnv_in_reset_dsp && ready_count == READY_AT) begin
                dsp_ready_q <= 1'b1;
            end
        end
    end

    // Take over the cnv pointers once their synchronizers have settled. The ready flag
    // follows 16 cycles later, so the cnv side sees the new pointers before it.
    assign pointer_copy = !dsp_ready_q && !cnv_in_reset_dsp && ready_count == COPY_AT;

    // Transmit FIFO write
    logic [15:0] tx_memory [0:7];
    logic        tx_full;
    logic        tx_push;
    logic [3:0]  tx_wr_next;

    assign tx_full = (tx_wr_bin[3] != tx_rd_bin_dsp[3]) && (tx_wr_bin[2:0] == tx_rd_bin_dsp[2:0]);
    assign tx_in_ready = dsp_ready_q && !tx_full;
    assign tx_push = tx_in_valid && tx_in_ready;
    assign tx_wr_next = tx_wr_bin + 4'd1;
    assign tx_fifo_empty = tx_wr_bin == tx_rd_bin_dsp;

    always_ff @(posedge dsp_clk) begin
        if (tx_push) begin
            tx_memory[tx_wr_bin[2:0]] <= tx_in_data;
        end
    end

    // Receive FIFO head
    logic        head_valid;
    logic        head_load;
    logic        head_gap;
    logic [15:0] head_dac;
    logic [13:0] head_adc;
    logic [30:0] rx_memory [0:7];
    logic [3:0]  rx_rd_next;

    // Load the head one cycle after a pop at the earliest, so the popped pair stays
    // on the outputs through the cycle after the pop.
    assign head_load = dsp_ready_q && !head_valid && (rx_rd_bin != rx_wr_bin_dsp);
    assign rx_rd_next = rx_rd_bin + 4'd1;

    always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            head_valid <= 1'b0;
        end else if (pair_pop) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end
    end

    always_ff @(posedge dsp_clk) begin
        if (head_load) begin
            {head_gap, head_dac, head_adc} <= rx_memory[rx_rd_bin[2:0]];
        end
    end

    assign pair_valid = head_valid;
    assign pair_gap = head_gap;
    assign pair_dac = head_dac;
    assign pair_adc = head_adc;

    // dsp pointers
    // They have no reset. They clear only while both domains are in reset, and after
    // a dsp reset alone they take over the cnv pointers, which discards the queued
    // pairs and the unsent samples.
    always_ff @(posedge dsp_clk) begin
        if (dsp_in_reset && cnv_in_reset_dsp) begin
            tx_wr_bin <= '0;
            tx_wr_gray <= '0;
            rx_rd_bin <= '0;
            rx_rd_gray <= '0;
        end else if (pointer_copy) begin
            tx_wr_bin <= tx_rd_bin_dsp;
            tx_wr_gray <= tx_rd_gray_dsp;
            rx_rd_bin <= rx_wr_bin_dsp;
            rx_rd_gray <= rx_wr_gray_dsp;
        end else begin
            if (tx_push) begin
                tx_wr_bin <= tx_wr_next;
                tx_wr_gray <= tx_wr_next ^ (tx_wr_next >> 1);
            end
            if (head_load) begin
                rx_rd_bin <= rx_rd_next;
                rx_rd_gray <= rx_rd_next ^ (rx_rd_next >> 1);
            end
        end
    end

    // dsp stop acknowledge
    logic dsp_stop_req_dsp;
    logic link_stopped;
    logic link_stopped_dsp;
    logic dsp_stop_ack_q;

    sync_bit u_dsp_stop_req_to_dsp (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .d(dsp_stop_req_raw),
        .q(dsp_stop_req_dsp)
    );

    sync_bit u_link_stopped_to_dsp (
        .clk(dsp_clk),
        .rst_n(dsp_rst_n),
        .d(link_stopped),
        .q(link_stopped_dsp)
    );

    // Hold the acknowledge until the request falls. A cnv domain in reset is out of
    // service and stays out until it has seen the request, so it counts as stopped.
    always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            dsp_stop_ack_q <= 1'b0;
        end else begin
            dsp_stop_ack_q <= dsp_stop_req_dsp && (dsp_stop_ack_q || link_stopped_dsp || cnv_in_reset_dsp);
        end
    end

    assign dsp_stop_ack = dsp_stop_ack_q;
    assign dsp_ready = dsp_ready_q;
    assign dsp_in_reset_status = dsp_in_reset;

    // cnv side

    logic       dsp_in_reset_cnv;
    logic [3:0] tx_wr_gray_cnv;
    logic [3:0] tx_wr_bin_cnv;
    logic [3:0] rx_rd_gray_cnv;
    logic [3:0] rx_rd_bin_cnv;
    logic [3:0] tx_rd_bin;
    logic [3:0] rx_wr_bin;

    // Flag the cnv reset for the other domains
    always_ff @(posedge cnv_clk or negedge cnv_rst_n) begin
        if (!cnv_rst_n) begin
            cnv_in_reset <= 1'b1;
        end else begin
            cnv_in_reset <= 1'b0;
        end
    end

    // Synchronize the dsp reset and pointers into cnv_clk
    sync_bit u_dsp_reset_to_cnv (
        .clk(cnv_clk),
        .rst_n(1'b1),
        .d(dsp_in_reset),
        .q(dsp_in_reset_cnv)
    );

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_to_cnv
            sync_bit u_tx_wr_sync (
                .clk(cnv_clk),
                .rst_n(1'b1),
                .d(tx_wr_gray[bit_index]),
                .q(tx_wr_gray_cnv[bit_index])
            );

            sync_bit u_rx_rd_sync (
                .clk(cnv_clk),
                .rst_n(1'b1),
                .d(rx_rd_gray[bit_index]),
                .q(rx_rd_gray_cnv[bit_index])
            );
        end
    endgenerate

    assign tx_wr_bin_cnv = {tx_wr_gray_cnv[3], tx_wr_gray_cnv[3] ^ tx_wr_gray_cnv[2], ^tx_wr_gray_cnv[3:1], ^tx_wr_gray_cnv};
    assign rx_rd_bin_cnv = {rx_rd_gray_cnv[3], rx_rd_gray_cnv[3] ^ rx_rd_gray_cnv[2], ^rx_rd_gray_cnv[3:1], ^rx_rd_gray_cnv};

    // Synchronize the controls into cnv_clk
    logic dsp_ready_cnv;
    logic link_enable_cnv;
    logic tx_flush_cnv;
    logic dsp_stop_req_cnv;
    logic cnv_stop_req_cnv;
    logic dsp_stop_ack_cnv;

    sync_bit u_dsp_ready_to_cnv (
        .clk(cnv_clk),
        .rst_n(cnv_rst_n),
        .d(dsp_ready_q),
        .q(dsp_ready_cnv)
    );

    sync_bit u_link_enable_to_cnv (
        .clk(cnv_clk),
        .rst_n(cnv_rst_n),
        .d(link_enable),
        .q(link_enable_cnv)
    );

    sync_bit u_tx_flush_to_cnv (
        .clk(cnv_clk),
        .rst_n(cnv_rst_n),
        .d(tx_flush),
        .q(tx_flush_cnv)
    );

    sync_bit u_dsp_stop_req_to_cnv (
        .clk(cnv_clk),
        .rst_n(cnv_rst_n),
        .d(dsp_stop_req_raw),
        .q(dsp_stop_req_cnv)
    );

    sync_bit u_cnv_stop_req_to_cnv (
        .clk(cnv_clk),
        .rst_n(cnv_rst_n),
        .d(cnv_stop_req_raw),
        .q(cnv_stop_req_cnv)
    );

    sync_bit u_dsp_stop_ack_to_cnv (
        .clk(cnv_clk),
        .rst_n(cnv_rst_n),
        .d(dsp_stop_ack_q),
        .q(dsp_stop_ack_cnv)
    );

    // Capture the ADC sample on the falling edge
    logic [13:0] adc_capture;

    always_ff @(negedge cnv_clk) begin
        adc_capture <= adc_data;
    end

    // Service decision
    // A cycle in service is committed at the rising edge that ends it, where the
    // transmit sample is popped and the pair is pushed together. A cnv reset inside
    // the cycle clears dac_valid first, so that sample is sent again after the reset.
    logic        dac_valid_q;
    logic [15:0] dac_data_q;
    logic        launch_gap;
    logic        cnv_stop_ack_q;
    logic        link_stopped_q;
    logic [3:0]  tx_rd_next;
    logic [3:0]  rx_wr_next;
    logic [3:0]  tx_level;
    logic        rx_full_next;
    logic        service_allowed;
    logic        service_next;

    assign tx_rd_next = tx_rd_bin + {3'd0, dac_valid_q};
    assign rx_wr_next = rx_wr_bin + {3'd0, dac_valid_q};
    assign tx_level = tx_wr_bin_cnv - tx_rd_next;
    assign rx_full_next = (rx_wr_next[3] != rx_rd_bin_cnv[3]) && (rx_wr_next[2:0] == rx_rd_bin_cnv[2:0]);

    assign service_allowed = dsp_ready_cnv
        && !dsp_in_reset_cnv
        && link_enable_cnv
        && !dsp_stop_req_cnv
        && !cnv_stop_req_cnv
        && !dsp_stop_ack_cnv
        && !cnv_stop_ack_q
        && !rx_full_next;

    // Start with four samples, or with any while the transmit path is flushing, then
    // continue while any is left.
    always_comb begin
        if (!service_allowed) begin
            service_next = 1'b0;
        end else if (dac_valid_q) begin
            service_next = tx_level != 4'd0;
        end else if (tx_flush_cnv) begin
            service_next = tx_level != 4'd0;
        end else begin
            service_next = tx_level >= 4'd4;
        end
    end

    always_ff @(posedge cnv_clk or negedge cnv_rst_n) begin
        if (!cnv_rst_n) begin
            dac_valid_q <= 1'b0;
            dac_data_q <= '0;
            launch_gap <= 1'b1;
            cnv_stop_ack_q <= 1'b0;
            link_stopped_q <= 1'b0;
        end else begin
            dac_valid_q <= service_next;
            dac_data_q <= service_next ? tx_memory[tx_rd_next[2:0]] : 16'd0;
            launch_gap <= !dac_valid_q;
            cnv_stop_ack_q <= cnv_stop_req_cnv;
            link_stopped_q <= !service_next && (dsp_stop_req_cnv || cnv_stop_req_cnv);
        end
    end

    assign link_stopped = link_stopped_q;

    // Receive FIFO write
    always_ff @(posedge cnv_clk) begin
        if (dac_valid_q) begin
            rx_memory[rx_wr_bin[2:0]] <= {launch_gap, dac_data_q, adc_capture};
        end
    end

    // cnv pointers, cleared only while both domains are in reset
    always_ff @(posedge cnv_clk) begin
        if (cnv_in_reset && dsp_in_reset_cnv) begin
            tx_rd_bin <= '0;
            tx_rd_gray <= '0;
            rx_wr_bin <= '0;
            rx_wr_gray <= '0;
        end else if (dac_valid_q) begin
            tx_rd_bin <= tx_rd_next;
            tx_rd_gray <= tx_rd_next ^ (tx_rd_next >> 1);
            rx_wr_bin <= rx_wr_next;
            rx_wr_gray <= rx_wr_next ^ (rx_wr_next >> 1);
        end
    end

    assign dac_valid = dac_valid_q;
    assign dac_data = dac_data_q;
    assign cnv_stop_ack = cnv_stop_ack_q;
    assign cnv_in_reset_status = cnv_in_reset;

endmodule
