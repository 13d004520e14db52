// Port trace recorder

module port_recorder (
    input        dsp_clk,
    input        dsp_rst_n,
    input        cnv_clk,
    input        cnv_rst_n,
    input        hclk,
    input        hrst_n,
    input        tx_valid,
    input        tx_ready,
    input        tx_last,
    input [15:0] tx_data,
    input        rx_valid,
    input [15:0] rx_data,
    input        ahb_sel,
    input [11:0] ahb_addr,
    input [1:0]  ahb_trans,
    input        ahb_write,
    input [2:0]  ahb_size,
    input [31:0] ahb_wdata,
    input        ahb_ready,
    input        ahb_readyout,
    input        ahb_resp,
    input [31:0] ahb_rdata,
    input [13:0] adc_data,
    input [15:0] dac_data,
    input        dac_valid,
    input        dsp_stop_ack,
    input        cnv_stop_ack,
    input        scan_en,
    input        test_mode,
    input [15:0] scan_in,
    input [15:0] scan_out
);

    timeunit 1ps;
    timeprecision 1ps;

    // Open the trace before any process runs
    // The file is opened in the initializer, which runs ahead of every initial and always
    // block, so that no change at time 0 is written to a closed file.
    int file = open_trace();

    function automatic int open_trace();
        string path;
        int handle;
        if (!$value$plusargs("trace_file=%s", path)) begin
            $display("TRACE FAIL: no +trace_file");
            return 0;
        end
        handle = $fopen(path, "w");
        if (handle == 0)
            $display("TRACE FAIL: cannot write %s", path);
        return handle;
    endfunction

    // Port list, in the order of the indices below
    initial
        if (file != 0)
            $fwrite(file, "ports %s\n", {"dsp_clk dsp_rst_n cnv_clk cnv_rst_n hclk hrst_n tx_valid tx_ready ",
                    "tx_last tx_data rx_valid rx_data ahb_sel ahb_addr ahb_trans ahb_write ahb_size ",
                    "ahb_wdata ahb_ready ahb_readyout ahb_resp ahb_rdata adc_data dac_data dac_valid ",
                    "dsp_stop_ack cnv_stop_ack scan_en test_mode scan_in scan_out"});

    // Write each change with its time in ps
    always @(dsp_clk)      $fwrite(file, "%0d 0 %h\n", $time, dsp_clk);
    always @(dsp_rst_n)    $fwrite(file, "%0d 1 %h\n", $time, dsp_rst_n);
    always @(cnv_clk)      $fwrite(file, "%0d 2 %h\n", $time, cnv_clk);
    always @(cnv_rst_n)    $fwrite(file, "%0d 3 %h\n", $time, cnv_rst_n);
    always @(hclk)         $fwrite(file, "%0d 4 %h\n", $time, hclk);
    always @(hrst_n)       $fwrite(file, "%0d 5 %h\n", $time, hrst_n);
    always @(tx_valid)     $fwrite(file, "%0d 6 %h\n", $time, tx_valid);
    always @(tx_ready)     $fwrite(file, "%0d 7 %h\n", $time, tx_ready);
    always @(tx_last)      $fwrite(file, "%0d 8 %h\n", $time, tx_last);
    always @(tx_data)      $fwrite(file, "%0d 9 %h\n", $time, tx_data);
    always @(rx_valid)     $fwrite(file, "%0d 10 %h\n", $time, rx_valid);
    always @(rx_data)      $fwrite(file, "%0d 11 %h\n", $time, rx_data);
    always @(ahb_sel)      $fwrite(file, "%0d 12 %h\n", $time, ahb_sel);
    always @(ahb_addr)     $fwrite(file, "%0d 13 %h\n", $time, ahb_addr);
    always @(ahb_trans)    $fwrite(file, "%0d 14 %h\n", $time, ahb_trans);
    always @(ahb_write)    $fwrite(file, "%0d 15 %h\n", $time, ahb_write);
    always @(ahb_size)     $fwrite(file, "%0d 16 %h\n", $time, ahb_size);
    always @(ahb_wdata)    $fwrite(file, "%0d 17 %h\n", $time, ahb_wdata);
    always @(ahb_ready)    $fwrite(file, "%0d 18 %h\n", $time, ahb_ready);
    always @(ahb_readyout) $fwrite(file, "%0d 19 %h\n", $time, ahb_readyout);
    always @(ahb_resp)     $fwrite(file, "%0d 20 %h\n", $time, ahb_resp);
    always @(ahb_rdata)    $fwrite(file, "%0d 21 %h\n", $time, ahb_rdata);
    always @(adc_data)     $fwrite(file, "%0d 22 %h\n", $time, adc_data);
    always @(dac_data)     $fwrite(file, "%0d 23 %h\n", $time, dac_data);
    always @(dac_valid)    $fwrite(file, "%0d 24 %h\n", $time, dac_valid);
    always @(dsp_stop_ack) $fwrite(file, "%0d 25 %h\n", $time, dsp_stop_ack);
    always @(cnv_stop_ack) $fwrite(file, "%0d 26 %h\n", $time, cnv_stop_ack);
    always @(scan_en)      $fwrite(file, "%0d 27 %h\n", $time, scan_en);
    always @(test_mode)    $fwrite(file, "%0d 28 %h\n", $time, test_mode);
    always @(scan_in)      $fwrite(file, "%0d 29 %h\n", $time, scan_in);
    always @(scan_out)     $fwrite(file, "%0d 30 %h\n", $time, scan_out);

    // Mark the end, so that a cut trace is told from a whole one
    final
        if (file != 0) begin
            $fwrite(file, "end %0d\n", $time);
            $fclose(file);
        end

endmodule

bind kenora_ec port_recorder u_port_recorder (.*);
