// Interpolator mutant miter

module interp_miter (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        mode_adsl,
    input        in_valid,
    input [15:0] in_data,
    input        run_end,
    input        out_ready
);

    logic        original_in_ready;
    logic        original_out_valid;
    logic [15:0] original_out_data;
    logic        original_idle;
    logic        mutant_in_ready;
    logic        mutant_out_valid;
    logic [15:0] mutant_out_data;
    logic        mutant_idle;

    tx_interp original (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mode_adsl(mode_adsl),
        .in_valid(in_valid),
        .in_ready(original_in_ready),
        .in_data(in_data),
        .run_end(run_end),
        .out_valid(original_out_valid),
        .out_ready(out_ready),
        .out_data(original_out_data),
        .idle(original_idle)
    );

    tx_interp_mutant mutant (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mode_adsl(mode_adsl),
        .in_valid(in_valid),
        .in_ready(mutant_in_ready),
        .in_data(in_data),
        .run_end(run_end),
        .out_valid(mutant_out_valid),
        .out_ready(out_ready),
        .out_data(mutant_out_data),
        .idle(mutant_idle)
    );

    // Control and operands match in the two copies
    always_comb begin
        assert (mutant.u_gate.u_cell.enable == original.u_gate.u_cell.enable);
        assert (mutant.busy == original.busy);
        assert (mutant.phase == original.phase);
        assert (mutant.half == original.half);
        assert (mutant.credits == original.credits);
        assert (mutant.clear_request == original.clear_request);
        assert (mutant.history_zero == original.history_zero);
        assert (mutant.history == original.history);
        assert (mutant.operand_valid == original.operand_valid);
        assert (mutant.operand_half == original.operand_half);
        assert (mutant.operand_sample == original.operand_sample);
        assert (mutant.operand_coefficient == original.operand_coefficient);
        assert (mutant.partial_half == original.partial_half);
        assert (mutant.sum_half == original.sum_half);
        assert (mutant.total_valid == original.total_valid);
        assert (mutant.write_slot == original.write_slot);
        assert (mutant.read_slot == original.read_slot);
        assert (mutant.queue_count == original.queue_count);
    end

    // A second half runs one cycle behind its first half, so every stage that holds a half flag
    // also holds its valid flag, in the original and in the mutant.
    always_comb begin
        if (original.half)
            assert (original.busy && original.operand_valid && !original.operand_half);
        if (original.operand_half)
            assert (original.operand_valid && original.partial_valid && mutant.partial_valid
                    && !original.partial_half);
        if (original.partial_half)
            assert (original.partial_valid && mutant.partial_valid && original.sum_valid
                    && mutant.sum_valid && !original.sum_half);
        if (original.sum_half)
            assert (original.sum_valid && mutant.sum_valid);
    end

    // Control outputs
    always_comb begin
        assert (mutant_in_ready == original_in_ready);
        assert (mutant_out_valid == original_out_valid);
        assert (mutant_idle == original_idle);
    end

`ifdef DATAPATH
    // The mutant writes first_half in extra cycles, but each first half is written just before
    // the second half uses it.
    always_comb begin
        assert (mutant.partial_low == original.partial_low);
        assert (mutant.partial_high == original.partial_high);
        assert (mutant.sum == original.sum);
        assert (mutant.total == original.total);
        assert (mutant.queue == original.queue);
        if (original.sum_half)
            assert (mutant.first_half == original.first_half);
        assert (mutant_out_data == original_out_data);
    end
`endif

endmodule
