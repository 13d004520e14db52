// Cyclic extension writer

module ce_writer (
    input               clk,
    input               rst_n,

    input               tx_valid,
    output logic        tx_ready,
    input               tx_last,
    input        [15:0] tx_data,

    input               path_enable,
    input               path_active,
    input               ending,
    input        [12:0] last_index,
    input        [13:0] stride,
    input        [13:0] write_limit,
    input        [14:0] low,

    output logic        head_valid,
    output logic [13:0] head_location,
    output logic [15:0] head_data,
    output logic        head_done,
    input               head_grant,

    output logic        quiet,
    output logic [31:0] discard_count,
    output logic [31:0] symbol_count
);

    // Framing state
    logic [12:0] count;
    logic        dropping;
    logic [14:0] base;
    logic [14:0] point;

    // Write queue, two entries
    logic [1:0]  queue_count;
    logic        queue_slot;
    logic [13:0] queue_location [0:1];
    logic [15:0] queue_data [0:1];
    logic        queue_done [0:1];

    logic        take;
    logic        at_end;
    logic        write_sample;
    logic        complete;
    logic        discard;
    logic        start_drop;
    logic        push;
    logic        pop;
    logic [1:0]  queue_next;
    logic [14:0] distance;
    logic        space;
    logic        symbol_tick;
    logic        discard_tick;

    function automatic [14:0] advance(input [14:0] location, input [13:0] step);
        logic [14:0] sum;
        sum = {1'b0, location[13:0]} + {1'b0, step};
        if (sum >= 15'd9216)
            advance = {~location[14], 14'(sum - 15'd9216)};
        else
            advance = {location[14], sum[13:0]};
    endfunction

    // Decode the accepted sample
    assign take = tx_valid & tx_ready;
    assign at_end = (count == last_index);
    assign complete = take & !dropping & tx_last & at_end;
    assign write_sample = take & !dropping & (at_end ? tx_last : !tx_last);
    assign discard = take & !dropping & (tx_last ^ at_end);
    assign start_drop = take & !dropping & !tx_last & at_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            dropping <= 1'b0;
            base <= '0;
            point <= '0;
            symbol_tick <= 1'b0;
            discard_tick <= 1'b0;
        end else if (!path_active) begin
            // Drop a partial symbol when the path is turned off
            count <= '0;
            dropping <= 1'b0;
            point <= base;
            symbol_tick <= 1'b0;
            discard_tick <= count != 13'd0;
        end else if (take) begin
            symbol_tick <= complete;
            discard_tick <= discard;
            if (dropping) begin
                if (tx_last)
                    dropping <= 1'b0;
            end else if (complete) begin
                count <= '0;
                base <= advance(base, stride);
                point <= advance(base, stride);
            end else if (discard) begin
                count <= '0;
                point <= base;
                dropping <= start_drop;
            end else begin
                count <= count + 13'd1;
                point <= advance(point, 14'd1);
            end
        end else begin
            symbol_tick <= 1'b0;
            discard_tick <= 1'b0;
        end
    end

    // Count symbols and discards a cycle after the transfer, off the port path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_count <= '0;
            symbol_count <= '0;
        end else begin
            if (discard_tick)
                discard_count <= discard_count + 32'd1;
            if (symbol_tick)
                symbol_count <= symbol_count + 32'd1;
        end
    end

    // Queue the samples to write
    assign push = write_sample;
    assign pop = head_grant & head_valid;
    assign queue_next = queue_count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_slot <= 1'b0;
        end else begin
            queue_count <= queue_next;
            if (pop)
                queue_slot <= ~queue_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_location[queue_slot ^ (queue_count != 2'd0)] <= point[13:0];
            queue_data[queue_slot ^ (queue_count != 2'd0)] <= tx_data;
            queue_done[queue_slot ^ (queue_count != 2'd0)] <= complete;
        end
    end

    assign head_valid = (queue_count != 2'd0);
    assign head_location = queue_location[queue_slot];
    assign head_data = queue_data[queue_slot];
    assign head_done = queue_done[queue_slot];

    // Measure the room ahead of the reader
    always_comb begin
        if (point[14] == low[14])
            distance = {1'b0, point[13:0]} - {1'b0, low[13:0]};
        else
            distance = {1'b0, point[13:0]} + 15'd9216 - {1'b0, low[13:0]};
    end

    // Allow for the jump over the suffix area only where a symbol can end
    assign space = (distance <= {1'b0, at_end ? write_limit : 14'd9214});

    // Register the ready for the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tx_ready <= 1'b0;
        else
            tx_ready <= path_enable & path_active & !ending & space & (queue_next != 2'd2);
    end

    assign quiet = (queue_count == 2'd0);

endmodule
