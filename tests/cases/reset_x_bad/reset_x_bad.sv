// Transmit ready without a reset

`timescale 1ns / 1ps

module reset_x_bad (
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
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    logic        ready_q;
    logic        rx_valid_q;
    logic [15:0] rx_data_q;
    logic        dac_valid_q;
    logic [15:0] dac_data_q;
    logic        readyout_q;

    // Ready holds its own old value, so it never leaves X
    always_ff @(posedge dsp_clk) begin
        ready_q <= ready_q | (tx_valid & tx_last);
    end

    always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
        if (!dsp_rst_n) begin
            rx_valid_q <= 1'b0;
        end else begin
            rx_valid_q <= tx_valid & ready_q;
        end
    end

    // Data without a reset, unknown until the first transfer
    always_ff @(posedge dsp_clk) begin
        if (tx_valid) begin
            rx_data_q <= tx_data;
        end
    end

    always_ff @(posedge cnv_clk or negedge cnv_rst_n) begin
        if (!cnv_rst_n) begin
            dac_valid_q <= 1'b0;
            dac_data_q <= '0;
        end else begin
            dac_valid_q <= 1'b1;
            dac_data_q <= {adc_data, 2'b00};
        end
    end

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            readyout_q <= 1'b0;
        end else begin
            readyout_q <= 1'b1;
        end
    end

    assign tx_ready = ready_q;
    assign rx_valid = rx_valid_q;
    assign rx_data = rx_data_q;
    assign dac_valid = dac_valid_q;
    assign dac_data = dac_data_q;
    assign ahb_readyout = readyout_q;
    assign ahb_resp = 1'b0;
    assign ahb_rdata = {ahb_wdata[31:12] & {20{ahb_sel & ahb_write}}, ahb_addr & {12{ahb_sel}}};
    assign dsp_stop_ack = 1'b0;
    assign cnv_stop_ack = 1'b0;
    assign scan_out = scan_in & {16{scan_en & test_mode}};

endmodule
