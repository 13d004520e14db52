// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_shift_chains.svh"

    localparam real PERIOD = 40.0;

    logic              scan_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    `DUT_TOP dut (
        `include "scan_shift_ports.svh"
    );

    // Draw each chain's bits from its own xorshift generator
    logic [31:0] state [CHAINS];
    bit          sent [CHAINS][$];

    function automatic bit next_bit(int chain);
        logic [31:0] value = state[chain];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        state[chain] = value;
        return value[31];
    endfunction

    int longest = 0;
    int cycles;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e3779b9 ^ (SEED * 32'h01000193) ^ (chain * 32'h85ebca6b);
            if (LENGTH[chain] > longest) longest = LENGTH[chain];
        end
        cycles = PATTERN_LENGTH + longest + 1;
    end

    // Count the bits seen at each scan output
    int compared [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int first_wrong [CHAINS];

    task automatic drive(bit falling_edge_chains);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (FALLING_HEAD[chain] == falling_edge_chains) begin
                bit value = next_bit(chain);
                sent[chain].push_back(value);
                scan_in[chain] = value;
            end
        end
    endtask

    task automatic strobe(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int position = cycle - LENGTH[chain];
            if (position >= 0 && position < PATTERN_LENGTH) begin
                logic expected = sent[chain][position] ^ INVERTED[chain];
                compared[chain]++;
                if ($isunknown(scan_out[chain])) begin
                    unknown[chain]++;
                end
                if (scan_out[chain] !== expected) begin
                    if (wrong[chain] == 0) first_wrong[chain] = position;
                    wrong[chain]++;
                end
            end
        end
    endtask

    // Drive after the active edge and strobe before the next rising edge
    int failed = 0;

    initial begin
        #(PERIOD);
        $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_clock = 1'b1;
            #5;
            drive(1'b0);
            #15;
            scan_clock = 1'b0;
            #5;
            drive(1'b1);
            #10;
            strobe(cycle);
            #5;
            if (cycle > 0 && cycle % 500 == 0) begin
                $display("scan_shift: %0d of %0d cycles at %0.0f ns", cycle, cycles, $realtime);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (compared[chain] != PATTERN_LENGTH) begin
                $display("scan_shift: chain %0d FAIL compared %0d of %0d bits", chain, compared[chain],
                         PATTERN_LENGTH);
                failed++;
            end else if (wrong[chain] != 0) begin
                $display("scan_shift: chain %0d FAIL %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                         chain, wrong[chain], compared[chain], unknown[chain], first_wrong[chain]);
                failed++;
            end else begin
                $display("scan_shift: chain %0d ok %0d flops, %0d bits through", chain, LENGTH[chain],
                         compared[chain]);
            end
        end
        if (failed == 0) begin
            $display("scan_shift: RESULT PASS");
        end else begin
            $display("scan_shift: RESULT FAIL %0d chains", failed);
        end
        $finish;
    end

endmodule
