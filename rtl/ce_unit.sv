// Cyclic extension unit

module ce_unit (
    input         clk,
    input         rst_n,
    input         window_rst_n,
    input         scan_en,
    input         tx_valid,
    output        tx_ready,
    input         tx_last,
    input  [15:0] tx_data,
    input         path_enable,
    input  [3:0]  symbol_log2,
    input  [13:0] extension,
    input  [8:0]  window,
    output        ce_valid,
    input         ce_ready,
    output [15:0] ce_data,
    output        idle,
    output [31:0] discard_count,
    output [31:0] symbol_count
);

    localparam int MACROS = 9;

    // Framing in use
    logic [12:0] last_index;
    logic [12:0] body_words;
    logic [12:0] extension_words;
    logic [12:0] lead_words;
    logic [7:0]  beta_words;
    logic [13:0] stride;
    logic [13:0] write_limit;
    logic [5:0]  window_eighths;
    logic [4:0]  index_start;
    logic [4:0]  remainder_start;
    logic [5:0]  index_step;
    logic [4:0]  remainder_step;

    // Run control
    logic        path_active;
    logic        ending;
    logic        drained;
    logic        idle_q;
    logic [3:0]  credits;
    logic        credit_ok;
    logic        take_op;
    logic        pop;

    // Writer side
    logic        head_valid;
    logic [13:0] head_location;
    logic [15:0] head_data;
    logic        head_done;
    logic        head_grant;
    logic        writer_quiet;
    logic        symbol_done;
    logic [12:0] head_word;

    // Reader side
    logic [8:0]  rd_en;
    logic [8:0]  rd_addr;
    logic        token_s;
    logic        token_pair;
    logic        token_has_s;
    logic        token_has_p;
    logic        token_window;
    logic        token_first;
    logic        token_copy;
    logic        body_start;
    logic [12:0] copy_word;
    logic [14:0] low;
    logic        reader_quiet;

    // SRAM ports
    logic [MACROS-1:0] wr_en;
    logic [8:0]        wr_addr;
    logic [3:0]        wr_mask;
    logic [31:0]       wr_data;
    logic [31:0]       rd_data [0:MACROS-1];
    logic [31:0]       answer [0:MACROS-1];
    logic [MACROS-1:0] capture_clk;
    logic [MACROS-1:0] capture_en;
    logic [MACROS-1:0] select;

    // Word stage
    logic [6:0]  token_macro;
    logic [6:0]  token_capture;
    logic [6:0]  token_word;
    logic [31:0] word;
    logic [31:0] word_mux;
    logic [31:0] suffix_hold;
    logic [12:0] copy_pointer;
    logic        copy_request;

    function automatic [20:0] index_table(input [5:0] eighths);
        index_table = '0;
        for (int m = 1; m <= 32; m++) begin
            if (eighths == 6'(m))
                index_table = {5'(16 / m), 5'(16 % m), 6'(32 / m), 5'(32 % m)};
        end
    endfunction

    // Derive the framing sizes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_index <= '0;
            body_words <= '0;
            extension_words <= '0;
            lead_words <= '0;
            beta_words <= '0;
            stride <= '0;
            write_limit <= '0;
            window_eighths <= '0;
            {index_start, remainder_start, index_step, remainder_step} <= '0;
        end else begin
            last_index <= 13'((14'd1 << symbol_log2) - 14'd1);
            body_words <= 13'((14'd1 << symbol_log2) >> 1);
            extension_words <= extension[13:1];
            lead_words <= 13'(((14'd1 << symbol_log2) - extension) >> 1);
            beta_words <= window[8:1];
            stride <= (14'd1 << symbol_log2) + {5'd0, window};
            // Stop one sample short of the reader, because the ready is registered, and
            // beta more at the end of a symbol, which jumps over its suffix area.
            write_limit <= 14'd9214 - {5'd0, window};
            window_eighths <= window[8:3];
            {index_start, remainder_start, index_step, remainder_step} <= index_table(window[8:3]);
        end
    end

    // Follow the path enable and finish the run after it falls. The writer stays
    // stopped until the tail is out, so that a quick enable starts a new run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_active <= 1'b0;
            ending <= 1'b0;
            idle_q <= 1'b1;
        end else begin
            path_active <= path_enable;
            if (path_active && !path_enable)
                ending <= 1'b1;
            else if (drained)
                ending <= 1'b0;
            idle_q <= !path_enable & !path_active & drained;
        end
    end

    assign drained = reader_quiet & writer_quiet & (credits == 4'd0);
    assign idle = idle_q;

    // Reserve output slots for each word pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credits <= '0;
        else
            credits <= credits + {1'b0, take_op, 1'b0} - {3'd0, pop};
    end

    // Keep within the eight places of the output queue
    assign credit_ok = (credits <= 4'd6);

    ce_writer u_writer (
        .clk(clk),
        .rst_n(rst_n),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_last(tx_last),
        .tx_data(tx_data),
        .path_enable(path_enable),
        .path_active(path_active),
        .ending(ending),
        .last_index(last_index),
        .stride(stride),
        .write_limit(write_limit),
        .low(low),
        .head_valid(head_valid),
        .head_location(head_location),
        .head_data(head_data),
        .head_done(head_done),
        .head_grant(head_grant),
        .quiet(writer_quiet),
        .discard_count(discard_count),
        .symbol_count(symbol_count)
    );

    ce_reader u_reader (
        .clk(clk),
        .rst_n(rst_n),
        .beta_words(beta_words),
        .extension_words(extension_words),
        .lead_words(lead_words),
        .body_words(body_words),
        .stride(stride),
        .symbol_done(symbol_done),
        .ending(ending),
        .writer_quiet(writer_quiet),
        .credit_ok(credit_ok),
        .take_op(take_op),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .token_s(token_s),
        .token_pair(token_pair),
        .token_has_s(token_has_s),
        .token_has_p(token_has_p),
        .token_window(token_window),
        .token_first(token_first),
        .token_copy(token_copy),
        .body_start(body_start),
        .copy_word(copy_word),
        .low(low),
        .quiet(reader_quiet)
    );

    // Buffer macros and their read capture
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        sram_512x32 u_sram (
            .clk(clk),
            .wr_en(wr_en[m]),
            .wr_addr(wr_addr),
            .wr_mask(wr_mask),
            .wr_data(wr_data),
            .rd_en(rd_en[m]),
            .rd_addr(rd_addr),
            .rd_data(rd_data[m])
        );

        // Clock each capture bank only after a read of its macro
        clock_gate u_capture_gate (
            .clk(clk),
            .en(capture_en[m]),
            .test_en(scan_en),
            .gclk(capture_clk[m])
        );

        logic [31:0] capture;

        always_ff @(posedge capture_clk[m]) begin
            capture <= rd_data[m];
        end

        assign answer[m] = capture & {32{select[m]}};
    end

    // Track which macro answers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_en <= '0;
            select <= '0;
            token_macro <= '0;
            token_capture <= '0;
            token_word <= '0;
        end else begin
            capture_en <= rd_en;
            select <= capture_en;
            token_macro <= {token_s, token_pair, token_has_s, token_has_p, token_window, token_first, token_copy};
            token_capture <= token_macro;
            token_word <= token_capture;
        end
    end

    // Select the word read
    always_comb begin
        word_mux = '0;
        for (int m = 0; m < MACROS; m++)
            word_mux = word_mux | answer[m];
    end

    always_ff @(posedge clk) begin
        word <= word_mux;
        if (token_word[6])
            suffix_hold <= word;
    end

    // Copy the first body words behind the symbol
    assign copy_request = token_word[5] & token_word[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            copy_pointer <= '0;
        else if (body_start)
            copy_pointer <= copy_word;
        else if (copy_request)
            copy_pointer <= (copy_pointer == 13'd4607) ? 13'd0 : copy_pointer + 13'd1;
    end

    // Share port 0, copies first
    assign head_grant = !copy_request;
    assign head_word = head_location[13:1];
    assign symbol_done = head_valid & head_grant & head_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= '0;
        end else begin
            wr_en <= '0;
            if (copy_request)
                wr_en[copy_pointer[12:9]] <= 1'b1;
            else if (head_valid)
                wr_en[head_word[12:9]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (copy_request) begin
            wr_addr <= copy_pointer[8:0];
            wr_mask <= 4'b1111;
            wr_data <= word;
        end else if (head_valid) begin
            wr_addr <= head_word[8:0];
            wr_mask <= head_location[0] ? 4'b1100 : 4'b0011;
            wr_data <= {head_data, head_data};
        end
    end

    ce_window u_window (
        .clk(clk),
        .rst_n(window_rst_n),
        .window_eighths(window_eighths),
        .index_start(index_start),
        .remainder_start(remainder_start),
        .index_step(index_step),
        .remainder_step(remainder_step),
        .pair_load(token_word[5]),
        .pair_s(token_word[4] ? suffix_hold : 32'd0),
        .pair_p(token_word[3] ? word : 32'd0),
        .pair_window(token_word[2]),
        .pair_first(token_word[1]),
        .ce_valid(ce_valid),
        .ce_ready(ce_ready),
        .ce_data(ce_data),
        .pop(pop)
    );

endmodule
