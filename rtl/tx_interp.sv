// Transmit interpolator

module tx_interp
    import kenora_tables_pkg::*;
(
    input         clk,
    input         rst_n,
    input         scan_en,
    input         mode_adsl,
    input         in_valid,
    output        in_ready,
    input  [15:0] in_data,
    input         run_end,
    output        out_valid,
    input         out_ready,
    output [15:0] out_data,
    output        idle
);

    localparam int DEPTH = 4;

    logic        gclk;
    logic        gate_en;

    // History, newest first
    logic [15:0] history [0:7];
    logic        history_zero;
    logic        clear_request;

    // Phase sequencer
    logic        busy;
    logic [3:0]  phase;
    logic        half;
    logic [2:0]  credits;
    logic        issue;
    logic        accept;
    logic        ready;
    logic        pop;

    // Products
    logic        operand_valid;
    logic        operand_half;
    logic signed [15:0] operand_sample [0:3];
    logic signed [15:0] operand_coefficient [0:3];
    logic        partial_valid;
    logic        partial_half;
    logic signed [23:0] partial_low [0:3];
    logic signed [23:0] partial_high [0:3];
    logic        sum_valid;
    logic        sum_half;
    logic signed [33:0] sum;
    logic signed [33:0] first_half;
    logic        total_valid;
    // Only the rounded upper bits of the total are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [20:0] total_shifted;
    logic [15:0] result;

    // Output queue
    logic [15:0] queue [0:DEPTH-1];
    logic [1:0]  write_slot;
    logic [1:0]  read_slot;
    logic [2:0]  queue_count;

    // Gate the clock while there is nothing to do
    assign gate_en = (mode_adsl & in_valid) | busy | (credits != 3'd0) | clear_request
                     | (run_end & !history_zero);

    clock_gate u_gate (
        .clk(clk),
        .en(gate_en),
        .test_en(scan_en),
        .gclk(gclk)
    );

    // Take a new sample once the last phase of the previous one issues
    assign issue = busy & (half | (credits != 3'(DEPTH)));
    assign ready = (!busy | (issue & half & (phase == 4'd15))) & !clear_request;
    assign accept = mode_adsl & in_valid & ready;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase <= '0;
            half <= 1'b0;
            clear_request <= 1'b0;
            history_zero <= 1'b1;
            for (int i = 0; i < 8; i++)
                history[i] <= '0;
        end else begin
            if (issue) begin
                half <= !half;
                if (half) begin
                    phase <= phase + 4'd1;
                    if (phase == 4'd15)
                        busy <= 1'b0;
                end
            end
            if (accept) begin
                busy <= 1'b1;
                history_zero <= 1'b0;
                history[0] <= in_data;
                for (int i = 1; i < 8; i++)
                    history[i] <= history[i - 1];
            end else if (clear_request && !busy) begin
                // Clear only after the last phases have read the history
                clear_request <= 1'b0;
                history_zero <= 1'b1;
                for (int i = 0; i < 8; i++)
                    history[i] <= '0;
            end else if (run_end && !history_zero) begin
                clear_request <= 1'b1;
            end
        end
    end

    // Reserve an output slot for each phase
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            credits <= '0;
        else
            credits <= credits + {2'd0, issue & !half} - {2'd0, pop};
    end

    // Select samples and coefficients
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_half <= 1'b0;
        end else begin
            operand_valid <= issue;
            operand_half <= half;
        end
    end

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 4; k++) begin
            operand_sample[k] <= history[{half, 2'(k)}];
            operand_coefficient[k] <= H[{half, 2'(k), phase}];
        end
    end

    // Multiply by each byte of the coefficient
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_half <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
            partial_half <= operand_half;
        end
    end

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 4; k++) begin
            partial_low[k] <= operand_sample[k] * $signed({1'b0, operand_coefficient[k][7:0]});
            partial_high[k] <= operand_sample[k] * $signed(operand_coefficient[k][15:8]);
        end
    end

    // Add the four products, then the two halves
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_half <= 1'b0;
        end else begin
            sum_valid <= partial_valid;
            sum_half <= partial_half;
        end
    end

    always_ff @(posedge gclk) begin
        sum <= 34'(partial_low[0]) + 34'(partial_low[1]) + 34'(partial_low[2]) + 34'(partial_low[3])
               + ((34'(partial_high[0]) + 34'(partial_high[1]) + 34'(partial_high[2]) + 34'(partial_high[3])) <<< 8);
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            total_valid <= 1'b0;
        else
            total_valid <= sum_valid & sum_half;
    end

    always_ff @(posedge gclk) begin
        if (sum_valid && !sum_half)
            first_half <= sum;
        if (sum_valid && sum_half)
            total <= 35'(first_half) + 35'(sum) + 35'sd8192;
    end

    // Round and saturate
    assign total_shifted = total[34:14];

    always_comb begin
        if (total_shifted > 21'sd32767)
            result = 16'h7fff;
        else if (total_shifted < -21'sd32768)
            result = 16'h8000;
        else
            result = total_shifted[15:0];
    end

    // Queue the output
    assign pop = mode_adsl & out_ready & (queue_count != 3'd0);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= '0;
            read_slot <= '0;
            queue_count <= '0;
        end else begin
            if (total_valid)
                write_slot <= write_slot + 2'd1;
            if (pop)
                read_slot <= read_slot + 2'd1;
            queue_count <= queue_count + {2'd0, total_valid} - {2'd0, pop};
        end
    end

    always_ff @(posedge gclk) begin
        if (total_valid)
            queue[write_slot] <= result;
    end

    // Pass the stream through in VDSL2 mode
    assign in_ready = mode_adsl ? ready : out_ready;
    assign out_valid = mode_adsl ? (queue_count != 3'd0) : in_valid;
    assign out_data = mode_adsl ? queue[read_slot] : in_data;
    assign idle = !busy & (credits == 3'd0) & !clear_request & history_zero;

endmodule
