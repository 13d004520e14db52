// Cyclic extension reader

module ce_reader (
    input               clk,
    input               rst_n,

    input        [7:0]  beta_words,
    input        [12:0] extension_words,
    input        [12:0] lead_words,
    input        [12:0] body_words,
    input        [13:0] stride,

    input               symbol_done,
    input               ending,
    input               writer_quiet,
    input               credit_ok,
    output logic        take_op,

    output logic [8:0]  rd_en,
    output logic [8:0]  rd_addr,

    output logic        token_s,
    output logic        token_pair,
    output logic        token_has_s,
    output logic        token_has_p,
    output logic        token_window,
    output logic        token_first,
    output logic        token_copy,

    output logic        body_start,
    output logic [12:0] copy_word,

    output logic [14:0] low,
    output logic        quiet
);

    typedef enum logic [2:0] {
        IDLE,
        OVERLAP,
        PREFIX,
        BODY,
        TAIL
    } state_t;

    state_t      state;
    logic        phase;
    logic [12:0] ops_left;
    logic [12:0] s_word;
    logic [12:0] p_word;
    logic [7:0]  copy_left;
    logic        first;
    logic        has_prev;
    logic [4:0]  pending;
    logic [14:0] base;

    logic        start_symbol;
    logic        start_tail;
    logic        last_op;
    logic        op_has_s;
    logic        op_has_p;
    logic [12:0] base_word;
    logic [12:0] suffix_word;
    logic [12:0] lead_word;
    logic [12:0] read_word;
    logic        read_now;

    function automatic [12:0] word_add(input [12:0] word, input [12:0] offset);
        logic [13:0] sum;
        sum = {1'b0, word} + {1'b0, offset};
        word_add = (sum >= 14'd4608) ? 13'(sum - 14'd4608) : sum[12:0];
    endfunction

    function automatic [12:0] word_sub(input [12:0] word, input [12:0] offset);
        word_sub = (word < offset) ? 13'(word + 13'd4608 - offset) : word - offset;
    endfunction

    function automatic [14:0] advance(input [14:0] location, input [13:0] step);
        logic [14:0] sum;
        sum = {1'b0, location[13:0]} + {1'b0, step};
        if (sum >= 15'd9216)
            advance = {~location[14], 14'(sum - 15'd9216)};
        else
            advance = {location[14], sum[13:0]};
    endfunction

    // Segment start addresses
    assign base_word = base[13:1];
    assign suffix_word = word_sub(base_word, {5'd0, beta_words});
    assign lead_word = word_add(base_word, lead_words);

    // Decide the next operation
    assign start_symbol = (state == IDLE) & (pending != 5'd0);

    // Wait for the writer queue to drain before the tail, so that a symbol
    // completed just before the path fell is read first.
    assign start_tail = (state == IDLE) & (pending == 5'd0) & ending & writer_quiet & has_prev
                        & (beta_words != 8'd0);

    assign op_has_s = ((state == OVERLAP) & has_prev) | (state == TAIL);
    assign op_has_p = (state == OVERLAP) | (state == PREFIX) | (state == BODY);
    assign take_op = (state != IDLE) & !phase & credit_ok;
    assign last_op = (ops_left == 13'd1);

    // Issue one read a cycle, suffix first
    always_comb begin
        read_now = 1'b0;
        read_word = s_word;
        if (take_op && op_has_s) begin
            read_now = 1'b1;
        end else if (phase && op_has_p) begin
            read_now = 1'b1;
            read_word = p_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= '0;
            rd_addr <= '0;
        end else begin
            rd_en <= '0;
            if (read_now) begin
                rd_en[read_word[12:9]] <= 1'b1;
                rd_addr <= read_word[8:0];
            end
        end
    end

    // Word tokens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_s <= 1'b0;
            token_pair <= 1'b0;
            token_has_s <= 1'b0;
            token_has_p <= 1'b0;
            token_window <= 1'b0;
            token_first <= 1'b0;
            token_copy <= 1'b0;
        end else begin
            token_s <= take_op & op_has_s;
            token_pair <= phase;
            token_has_s <= op_has_s;
            token_has_p <= op_has_p;
            token_window <= (state == OVERLAP) | (state == TAIL);
            token_first <= first;
            token_copy <= (state == BODY) & (copy_left != 8'd0);
        end
    end

    // Count the symbols waiting to be read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= '0;
        else
            pending <= pending + {4'd0, symbol_done} - {4'd0, start_symbol};
    end

    // Step through the segments of a symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            phase <= 1'b0;
            ops_left <= '0;
            s_word <= '0;
            p_word <= '0;
            copy_left <= '0;
            first <= 1'b0;
            has_prev <= 1'b0;
            base <= '0;
            low <= '0;
            body_start <= 1'b0;
            copy_word <= '0;
        end else begin
            body_start <= 1'b0;
            if (state == IDLE) begin
                if (start_symbol) begin
                    first <= 1'b1;
                    s_word <= suffix_word;
                    p_word <= lead_word;
                    if (beta_words != 8'd0) begin
                        state <= OVERLAP;
                        ops_left <= {5'd0, beta_words};
                    end else if (extension_words != 13'd0) begin
                        state <= PREFIX;
                        ops_left <= extension_words;
                    end else begin
                        state <= BODY;
                        ops_left <= body_words;
                        p_word <= base_word;
                        copy_left <= beta_words;
                        body_start <= 1'b1;
                        copy_word <= word_add(base_word, body_words);
                    end
                end else if (start_tail) begin
                    state <= TAIL;
                    first <= 1'b1;
                    ops_left <= {5'd0, beta_words};
                    s_word <= suffix_word;
                end else if (ending && writer_quiet && pending == 5'd0) begin
                    has_prev <= 1'b0;
                end
            end else if (take_op) begin
                phase <= 1'b1;
            end else if (phase) begin
                phase <= 1'b0;
                first <= 1'b0;
                ops_left <= ops_left - 13'd1;
                case (state)
                    OVERLAP: begin
                        s_word <= word_add(s_word, 13'd1);
                        p_word <= word_add(p_word, 13'd1);
                        if (last_op) begin
                            // Free the suffix of the previous symbol
                            low <= base;
                            if (extension_words != {5'd0, beta_words}) begin
                                state <= PREFIX;
                                ops_left <= extension_words - {5'd0, beta_words};
                            end else begin
                                state <= BODY;
                                ops_left <= body_words;
                                p_word <= base_word;
                                copy_left <= beta_words;
                                body_start <= 1'b1;
                                copy_word <= word_add(base_word, body_words);
                            end
                        end
                    end
                    PREFIX: begin
                        p_word <= word_add(p_word, 13'd1);
                        if (last_op) begin
                            state <= BODY;
                            ops_left <= body_words;
                            p_word <= base_word;
                            copy_left <= beta_words;
                            body_start <= 1'b1;
                            copy_word <= word_add(base_word, body_words);
                        end
                    end
                    BODY: begin
                        p_word <= word_add(p_word, 13'd1);

                        // Free each body word once its read is issued
                        low <= advance(low, 14'd2);
                        if (copy_left != 8'd0)
                            copy_left <= copy_left - 8'd1;
                        if (last_op) begin
                            state <= IDLE;
                            base <= advance(base, stride);
                            has_prev <= 1'b1;
                        end
                    end
                    TAIL: begin
                        s_word <= word_add(s_word, 13'd1);
                        if (last_op) begin
                            state <= IDLE;
                            low <= base;
                            has_prev <= 1'b0;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign quiet = (state == IDLE) & (pending == 5'd0) & !has_prev;

endmodule
