// Two-flop synchronizer

module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    logic sync_meta;
    logic sync_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_meta <= RESET_VALUE;
            sync_out <= RESET_VALUE;
        end else begin
            sync_meta <= d;
            sync_out <= sync_meta;
        end
    end

    assign q = sync_out;

endmodule
