// Reset X testbench

`timescale 1ns / 1ps

`ifndef DUT_TOP
`define DUT_TOP kenora_ec
`endif

module reset_x_tb;

    localparam real DSP_PERIOD = 9.435;
    localparam real CNV_PERIOD = 28.306;
    localparam real HCLK_PERIOD = 13.333;
    localparam real DSP_RESET_NS = 8 * CNV_PERIOD;
    localparam real CNV_RESET_NS = 8 * CNV_PERIOD;
    localparam real HCLK_RESET_NS = 8 * HCLK_PERIOD;

    // Outputs settle within two cycles of their own clock once the reset is asserted
    localparam int SETTLE_EDGES = 2;

    real run_ns = 600.0;

    // Clocks and resets
    logic dsp_clk = 1'b0;
    logic cnv_clk = 1'b0;
    logic hclk = 1'b0;
    logic dsp_rst_n = 1'b0;
    logic cnv_rst_n = 1'b0;
    logic hrst_n = 1'b0;

    // Idle inputs
    logic        tx_valid = 1'b0;
    logic        tx_last = 1'b0;
    logic [15:0] tx_data = '0;
    logic        ahb_sel = 1'b0;
    logic [11:0] ahb_addr = '0;
    logic [1:0]  ahb_trans = 2'b00;
    logic        ahb_write = 1'b0;
    logic [2:0]  ahb_size = 3'd2;
    logic [31:0] ahb_wdata = '0;
    logic        ahb_ready = 1'b1;
    logic [13:0] adc_data = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;

    // Outputs
    wire        tx_ready;
    wire        rx_valid;
    wire [15:0] rx_data;
    wire        ahb_readyout;
    wire        ahb_resp;
    wire [31:0] ahb_rdata;
    wire [15:0] dac_data;
    wire        dac_valid;
    wire        dsp_stop_ack;
    wire        cnv_stop_ack;
    wire [15:0] scan_out;

    `DUT_TOP dut (
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_rst_n),
        .cnv_clk(cnv_clk),
        .cnv_rst_n(cnv_rst_n),
        .hclk(hclk),
        .hrst_n(hrst_n),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_last(tx_last),
        .tx_data(tx_data),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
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
        .adc_data(adc_data),
        .dac_data(dac_data),
        .dac_valid(dac_valid),
        .dsp_stop_ack(dsp_stop_ack),
        .cnv_stop_ack(cnv_stop_ack),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Draw the clock phases and release each reset after its minimum length with every clock running.
    // The other processes wait for #0 first, so that they see these times.
    real dsp_phase;
    real cnv_phase;
    real hclk_phase;
    real clocks_running;
    real hrst_release;
    real dsp_release;
    real cnv_release;
    real end_time;

    initial begin
        void'($value$plusargs("run_ns=%f", run_ns));
        dsp_phase = DSP_PERIOD * ($urandom % 1000) / 1000.0;
        cnv_phase = CNV_PERIOD * ($urandom % 1000) / 1000.0;
        hclk_phase = HCLK_PERIOD * ($urandom % 1000) / 1000.0;
        clocks_running = dsp_phase;
        if (cnv_phase > clocks_running) clocks_running = cnv_phase;
        if (hclk_phase > clocks_running) clocks_running = hclk_phase;
        hrst_release = clocks_running + HCLK_RESET_NS;
        dsp_release = clocks_running + DSP_RESET_NS;
        cnv_release = clocks_running + CNV_RESET_NS;
        end_time = dsp_release + run_ns;
        $display("reset_x: clock phases dsp %.3f cnv %.3f hclk %.3f ns, all running at %.3f ns",
                 dsp_phase, cnv_phase, hclk_phase, clocks_running);
    end

    // Clocks
    initial begin
        #0;
        #(dsp_phase);
        forever begin
            dsp_clk = 1'b1;
            #(DSP_PERIOD / 2);
            dsp_clk = 1'b0;
            #(DSP_PERIOD / 2);
        end
    end

    initial begin
        #0;
        #(cnv_phase);
        forever begin
            cnv_clk = 1'b1;
            #(CNV_PERIOD / 2);
            cnv_clk = 1'b0;
            #(CNV_PERIOD / 2);
        end
    end

    initial begin
        #0;
        #(hclk_phase);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2);
        end
    end

    // Resets
    initial begin
        #0;
        #(hrst_release);
        hrst_n = 1'b1;
        $display("reset_x: hrst_n released at %.3f ns", $realtime);
    end

    initial begin
        #0;
        #(dsp_release);
        dsp_rst_n = 1'b1;
        $display("reset_x: dsp_rst_n released at %.3f ns", $realtime);
    end

    initial begin
        #0;
        #(cnv_release);
        cnv_rst_n = 1'b1;
        $display("reset_x: cnv_rst_n released at %.3f ns", $realtime);
    end

    // Unknown samples of each output
    int    sample_count[string];
    int    unknown_count[string];
    real   first_unknown[string];
    string first_phase[string];
    logic [31:0] unknown_bits[string];
    logic [31:0] last_unknown[string];
    bit    is_control[string];

    function automatic logic [31:0] unknown_mask(logic [31:0] value, int width);
        logic [31:0] mask = '0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            mask[bit_index] = $isunknown(value[bit_index]);
        end
        return mask;
    endfunction

    function automatic void sample(string name, bit control, logic [31:0] value, int width,
                                   bit released);
        logic [31:0] mask = unknown_mask(value, width);
        if (!sample_count.exists(name)) begin
            sample_count[name] = 0;
            unknown_count[name] = 0;
            unknown_bits[name] = '0;
            is_control[name] = control;
        end
        sample_count[name]++;
        last_unknown[name] = mask;
        if (mask != 0) begin
            if (unknown_count[name] == 0) begin
                first_unknown[name] = $realtime;
                first_phase[name] = released ? "after release" : "in reset";
                if (control) begin
                    $display("reset_x: %s unknown at %.3f ns (%s), bits 0x%0h",
                             name, $realtime, first_phase[name], mask);
                end
            end
            unknown_count[name]++;
            unknown_bits[name] |= mask;
        end
    endfunction

    // Sample each output on the falling edge of its own clock
    int dsp_edges = 0;
    int cnv_edges = 0;
    int hclk_edges = 0;

    always @(negedge dsp_clk) begin
        if ($realtime >= clocks_running) dsp_edges++;
        if (dsp_edges > SETTLE_EDGES) begin
            sample("tx_ready", 1, tx_ready, 1, dsp_rst_n);
            sample("rx_valid", 1, rx_valid, 1, dsp_rst_n);
            sample("dsp_stop_ack", 1, dsp_stop_ack, 1, dsp_rst_n);
            sample("rx_data", 0, rx_data, 16, dsp_rst_n);
        end
    end

    always @(negedge cnv_clk) begin
        if ($realtime >= clocks_running) cnv_edges++;
        if (cnv_edges > SETTLE_EDGES) begin
            sample("dac_valid", 1, dac_valid, 1, cnv_rst_n);
            sample("cnv_stop_ack", 1, cnv_stop_ack, 1, cnv_rst_n);
            sample("dac_data", 0, dac_data, 16, cnv_rst_n);
        end
    end

    always @(negedge hclk) begin
        if ($realtime >= clocks_running) hclk_edges++;
        if (hclk_edges > SETTLE_EDGES) begin
            sample("ahb_readyout", 1, ahb_readyout, 1, hrst_n);
            sample("ahb_resp", 1, ahb_resp, 1, hrst_n);
            sample("ahb_rdata", 0, ahb_rdata, 32, hrst_n);
        end
    end

    // The chains end in every domain, so scan_out is sampled on every clock
    always @(negedge dsp_clk or negedge cnv_clk or negedge hclk) begin
        if (dsp_edges > SETTLE_EDGES && cnv_edges > SETTLE_EDGES && hclk_edges > SETTLE_EDGES) begin
            sample("scan_out", 1, scan_out, 16, dsp_rst_n & cnv_rst_n & hrst_n);
        end
    end

    // Report at the end
    int failures = 0;
    string names[$];

    initial begin
        #0;
        #(end_time);
        $display("reset_x: stopped at %.3f ns", $realtime);
        names = '{"tx_ready", "rx_valid", "dsp_stop_ack", "dac_valid", "cnv_stop_ack",
                  "ahb_readyout", "ahb_resp", "scan_out", "rx_data", "dac_data", "ahb_rdata"};
        foreach (names[index]) begin
            automatic string name = names[index];
            if (!sample_count.exists(name) || sample_count[name] == 0) begin
                $display("reset_x: %s never sampled", name);
                failures++;
            end else if (unknown_count[name] == 0) begin
                $display("reset_x: %s %s clean in %0d samples",
                         is_control[name] ? "control" : "data", name, sample_count[name]);
            end else if (is_control[name]) begin
                $display("reset_x: control %s UNKNOWN in %0d of %0d samples, first at %.3f ns (%s), bits 0x%0h, at the end 0x%0h",
                         name, unknown_count[name], sample_count[name], first_unknown[name],
                         first_phase[name], unknown_bits[name], last_unknown[name]);
                failures++;
            end else begin
                $display("reset_x: data %s unknown in %0d of %0d samples, first at %.3f ns (%s), bits 0x%0h, at the end 0x%0h",
                         name, unknown_count[name], sample_count[name], first_unknown[name],
                         first_phase[name], unknown_bits[name], last_unknown[name]);
            end
        end
        if (failures == 0) begin
            $display("reset_x: RESULT PASS");
        end else begin
            $display("reset_x: RESULT FAIL %0d control outputs unknown or unsampled", failures);
        end
        $finish;
    end

endmodule
