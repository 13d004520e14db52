// Reset synchronizer

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    logic sync_meta;
    logic sync_out;

    // Assert at once, release on the second clock edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_meta <= 1'b0;
            sync_out <= 1'b0;
        end else begin
            sync_meta <= 1'b1;
            sync_out <= sync_meta;
        end
    end

    // Hold the reset released in test mode so that scan shifts every flop
    assign rst_n_out = sync_out | test_mode;

endmodule
