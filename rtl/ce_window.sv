// Cyclic extension window and output queue

module ce_window
    import kenora_tables_pkg::*;
(
    input               clk,
    input               rst_n,

    input        [5:0]  window_eighths,
    input        [4:0]  index_start,
    input        [4:0]  remainder_start,
    input        [5:0]  index_step,
    input        [4:0]  remainder_step,

    input               pair_load,
    input        [31:0] pair_s,
    input        [31:0] pair_p,
    input               pair_window,
    input               pair_first,

    output logic        ce_valid,
    input               ce_ready,
    output logic [15:0] ce_data,
    output logic        pop
);

    localparam int DEPTH = 8;

    // Word pair
    logic        pair_busy;
    logic        pair_half;
    logic [31:0] word_s;
    logic [31:0] word_p;
    logic        word_window;
    logic        word_first;

    // Window index
    logic [7:0]  index_next;
    logic [5:0]  remainder_next;
    logic [7:0]  index_use;
    logic [5:0]  remainder_use;
    logic [7:0]  index_sum;
    logic [5:0]  remainder_sum;
    logic [5:0]  raised;
    logic        first_sample;

    // Sample stages
    logic        split_valid;
    logic [15:0] split_s;
    logic [15:0] split_p;
    logic        split_window;
    logic [7:0]  split_index;
    logic        weight_valid;
    logic signed [15:0] weight_s;
    logic signed [15:0] weight_p;
    logic [15:0] weight_up;
    logic        difference_valid;
    logic signed [16:0] difference;
    logic signed [15:0] difference_s;
    logic [15:0] difference_up;
    logic        product_valid;
    logic signed [24:0] product_low;
    logic signed [24:0] product_high;
    logic signed [15:0] product_s;
    logic        sum_valid;
    // Only the rounded upper bits of the sum are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] sum_shifted;
    logic [15:0] sum_sample;

    // Output queue
    logic [15:0] queue [0:DEPTH-1];
    logic [2:0]  write_slot;
    logic [2:0]  read_slot;
    logic [3:0]  queue_count;

    // Hold each word pair for two samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_busy <= 1'b0;
            pair_half <= 1'b0;
            word_window <= 1'b0;
            word_first <= 1'b0;
        end else if (pair_load) begin
            pair_busy <= 1'b1;
            pair_half <= 1'b0;
            word_window <= pair_window;
            word_first <= pair_first;
        end else if (pair_busy) begin
            pair_half <= 1'b1;
            pair_busy <= !pair_half;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_load) begin
            word_s <= pair_s;
            word_p <= pair_p;
        end
    end

    // Step the window index by 32/m per sample
    assign first_sample = word_first & !pair_half;
    assign index_use = first_sample ? {3'd0, index_start} : index_next;
    assign remainder_use = first_sample ? {1'b0, remainder_start} : remainder_next;

    always_comb begin
        raised = remainder_use + {1'b0, remainder_step};
        if (raised >= window_eighths) begin
            remainder_sum = raised - window_eighths;
            index_sum = index_use + {2'd0, index_step} + 8'd1;
        end else begin
            remainder_sum = raised;
            index_sum = index_use + {2'd0, index_step};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_next <= '0;
            remainder_next <= '0;
        end else if (pair_busy && word_window) begin
            index_next <= index_sum;
            remainder_next <= remainder_sum;
        end
    end

    // Split the pair into samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            split_valid <= 1'b0;
        else
            split_valid <= pair_busy;
    end

    always_ff @(posedge clk) begin
        split_s <= pair_half ? word_s[31:16] : word_s[15:0];
        split_p <= pair_half ? word_p[31:16] : word_p[15:0];
        split_window <= word_window;
        split_index <= index_use;
    end

    // Look up the rising half of the window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            weight_valid <= 1'b0;
        else
            weight_valid <= split_valid;
    end

    always_ff @(posedge clk) begin
        weight_s <= split_s;
        weight_p <= split_p;
        weight_up <= split_window ? WIN[split_index] : 16'd32768;
    end

    // Form p - s, so that one product gives W_dn x s + W_up x p
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            difference_valid <= 1'b0;
        else
            difference_valid <= weight_valid;
    end

    always_ff @(posedge clk) begin
        difference <= {weight_p[15], weight_p} - {weight_s[15], weight_s};
        difference_s <= weight_s;
        difference_up <= weight_up;
    end

    // Multiply by each byte of the coefficient
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= difference_valid;
    end

    always_ff @(posedge clk) begin
        product_low <= difference * $signed({1'b0, difference_up[7:0]});
        product_high <= difference * $signed({1'b0, difference_up[15:8]});
        product_s <= difference_s;
    end

    // Sum, round and saturate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
    end

    always_ff @(posedge clk) begin
        sum <= ({{2{product_s[15]}}, product_s, 15'd0}) + 33'(product_low) + (33'(product_high) <<< 8) + 33'sd16384;
    end

    assign sum_shifted = sum[32:15];

    always_comb begin
        if (sum_shifted > 18'sd32767)
            sum_sample = 16'h7fff;
        else if (sum_shifted < -18'sd32768)
            sum_sample = 16'h8000;
        else
            sum_sample = sum_shifted[15:0];
    end

    // Queue the output
    assign pop = ce_valid & ce_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= '0;
            read_slot <= '0;
            queue_count <= '0;
        end else begin
            if (sum_valid)
                write_slot <= write_slot + 3'd1;
            if (pop)
                read_slot <= read_slot + 3'd1;
            queue_count <= queue_count + {3'd0, sum_valid} - {3'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid)
            queue[write_slot] <= sum_sample;
    end

    assign ce_valid = (queue_count != 4'd0);
    assign ce_data = queue[read_slot];

endmodule
