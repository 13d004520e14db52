// Small stitched netlist

module scan_small (dsp_clk,
    dsp_rst_n,
    cnv_clk,
    cnv_rst_n,
    hclk,
    hrst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input dsp_clk;
 input dsp_rst_n;
 input cnv_clk;
 input cnv_rst_n;
 input hclk;
 input hrst_n;
 input scan_en;
 input test_mode;
 input [3:0] data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire scan_enable_a;
 wire scan_enable_b;
 wire chain0_in;
 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire f3_q;
 wire f3_qn;
 wire f3_link;
 wire f4_q;
 wire g0_q;
 wire g1_q;
 wire g2_q;
 wire g3_q;
 wire cnv_clk_n;
 wire h0_q;
 wire h0_link;
 wire h1_q;
 wire h1_qn;
 wire h2_q;
 wire hclk_gated;
 wire low;
 wire high;

 // Scan enable tree
 sky130_fd_sc_hd__buf_4 enable_buffer_a (.A(scan_en),
    .X(scan_enable_a));
 sky130_fd_sc_hd__buf_4 enable_buffer_b (.A(scan_en),
    .X(scan_enable_b));
 sky130_fd_sc_hd__conb_1 tie (.HI(high),
    .LO(low));

 // Chain 0 on dsp_clk
 sky130_fd_sc_hd__buf_2 input_buffer0 (.A(scan_in[0]),
    .X(chain0_in));
 sky130_fd_sc_hd__sdfrtp_1 f0 (.D(data_in[0]),
    .Q(f0_q),
    .RESET_B(dsp_rst_n),
    .SCD(chain0_in),
    .SCE(scan_enable_a),
    .CLK(dsp_clk));
 sky130_fd_sc_hd__sdfxtp_1 f1 (.D(f0_q),
    .Q(f1_q),
    .SCD(f0_q),
    .SCE(scan_enable_a),
    .CLK(dsp_clk));
 sky130_fd_sc_hd__sdfstp_1 f2 (.D(data_in[1]),
    .Q(f2_q),
    .SET_B(dsp_rst_n),
    .SCD(f1_q),
    .SCE(scan_enable_a),
    .CLK(dsp_clk));
 sky130_fd_sc_hd__sdfxbp_1 f3 (.D(f2_q),
    .Q(f3_q),
    .Q_N(f3_qn),
    .SCD(f2_q),
    .SCE(scan_enable_a),
    .CLK(dsp_clk));
 sky130_fd_sc_hd__inv_1 link_inverter0 (.A(f3_qn),
    .Y(f3_link));
 sky130_fd_sc_hd__sdfrtp_1 f4 (.D(f3_q),
    .Q(f4_q),
    .RESET_B(dsp_rst_n),
    .SCD(f3_link),
    .SCE(scan_enable_a),
    .CLK(dsp_clk));
 sky130_fd_sc_hd__buf_1 output_buffer0 (.A(f4_q),
    .X(scan_out[0]));

 // Chain 1 on cnv_clk, falling-edge flops first
 sky130_fd_sc_hd__clkinv_1 cnv_clock_inverter (.A(cnv_clk),
    .Y(cnv_clk_n));
 sky130_fd_sc_hd__sdfrtn_1 g0 (.D(data_in[2]),
    .Q(g0_q),
    .RESET_B(cnv_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_enable_b),
    .CLK_N(cnv_clk));
 sky130_fd_sc_hd__sdfxtp_1 g1 (.D(data_in[3]),
    .Q(g1_q),
    .SCD(g0_q),
    .SCE(scan_enable_b),
    .CLK(cnv_clk_n));
 sky130_fd_sc_hd__sdfrtp_1 g2 (.D(g1_q),
    .Q(g2_q),
    .RESET_B(cnv_rst_n),
    .SCD(g1_q),
    .SCE(scan_enable_b),
    .CLK(cnv_clk));
 sky130_fd_sc_hd__sdfxtp_1 g3 (.D(g0_q),
    .Q(g3_q),
    .SCD(g2_q),
    .SCE(scan_enable_b),
    .CLK(cnv_clk));
 sky130_fd_sc_hd__buf_1 output_buffer1 (.A(g3_q),
    .X(scan_out[1]));

 // Chain 2 on hclk, behind a clock gate and with one inverting link
 sky130_fd_sc_hd__sdlclkp_1 clock_gate (.CLK(hclk),
    .GATE(data_in[0]),
    .SCE(scan_en),
    .GCLK(hclk_gated));
 sky130_fd_sc_hd__sdfxtp_1 h0 (.D(data_in[1]),
    .Q(h0_q),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .CLK(hclk_gated));
 sky130_fd_sc_hd__inv_1 link_inverter2 (.A(h0_q),
    .Y(h0_link));
 sky130_fd_sc_hd__sdfbbp_1 h1 (.D(h0_q),
    .Q(h1_q),
    .Q_N(h1_qn),
    .SCD(h0_link),
    .SCE(scan_en),
    .SET_B(high),
    .RESET_B(hrst_n),
    .CLK(hclk));
 sky130_fd_sc_hd__sedfxtp_1 h2 (.D(data_in[2]),
    .DE(low),
    .Q(h2_q),
    .SCD(h1_q),
    .SCE(scan_en),
    .CLK(hclk));
 sky130_fd_sc_hd__buf_1 output_buffer2 (.A(h2_q),
    .X(scan_out[2]));

 // Functional output
 sky130_fd_sc_hd__and2_1 data_gate (.A(f4_q),
    .B(h1_qn),
    .X(data_out));
endmodule
