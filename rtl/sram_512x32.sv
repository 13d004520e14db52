// SRAM 512 x 32, one write and one read port

module sram_512x32 (
    input         clk,
    input         wr_en,
    input  [8:0]  wr_addr,
    input  [3:0]  wr_mask,
    input  [31:0] wr_data,
    input         rd_en,
    input  [8:0]  rd_addr,
    output [31:0] rd_data
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(clk),
        .csb0(~wr_en),
        .web0(1'b0),
        .wmask0(wr_mask),
        .addr0(wr_addr),
        .din0(wr_data),
        // Port 0 only writes, so its read data is left open.
        /* verilator lint_off PINCONNECTEMPTY */
        .dout0(),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1(clk),
        .csb1(~rd_en),
        .addr1(rd_addr),
        .dout1(rd_data)
    );

endmodule
