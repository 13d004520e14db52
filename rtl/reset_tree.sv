// Reset release tree

module reset_tree #(
    parameter LEAVES = 48
) (
    input               clk,
    input               rst_n,
    output [LEAVES-1:0] leaf_rst_n
);

    localparam LEAVES_PER_BRANCH = 8;
    localparam BRANCHES = (LEAVES + LEAVES_PER_BRANCH - 1) / LEAVES_PER_BRANCH;

    // Every flop here has a constant input and the same clear, so synthesis would merge
    // them into one. Each must be kept, because each drives its own part of the tree.
    // Leave them out of the scan chains too. Shifting through them would pulse the
    // resets of the whole dsp domain, while left alone they settle high two clocks into
    // shift mode.
    logic [BRANCHES-1:0] tree_branch;
    logic [LEAVES-1:0] tree_leaf;

    // Release the branches
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_branch <= '0;
        end else begin
            tree_branch <= '1;
        end
    end

    // Release the leaves one cycle later
    genvar leaf;
    generate
        for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tree_leaf[leaf] <= 1'b0;
                end else begin
                    tree_leaf[leaf] <= tree_branch[leaf / LEAVES_PER_BRANCH];
                end
            end
        end
    endgenerate

    assign leaf_rst_n = tree_leaf;

endmodule
