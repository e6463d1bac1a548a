// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

// SRAM black box: the read data stays unknown, so none of it may reach a chain while scan_en is high
module fakeram7_2048x39 (
    output wire [38:0] rd_out,
    input  wire [10:0] addr_in,
    input  wire        we_in,
    input  wire [38:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);
    assign rd_out = 'x;
endmodule

module scan_shift_tb;
    `include "chains.svh"

    localparam real PERIOD = 10.0;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;
    wire filt_tvalid;
    wire [38:0] filt_tdata;

    // The functional inputs stay unknown, so any path from them into a chain shows up as X at scan_out.
    inanga_hdn dut (
        .clk(clk),
        .rst_n(1'bx),
        .raw_tvalid(1'bx),
        .raw_tdata({39{1'bx}}),
        .prior_tvalid(1'bx),
        .prior_tdata({39{1'bx}}),
        .filt_tvalid(filt_tvalid),
        .filt_tdata(filt_tdata),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Patterns
    // Each chain gets its own xorshift sequence, so a chain that is one flop long or short can't match.
    logic sent [CHAIN_COUNT][CYCLES];
    logic [LONGEST-1:0] shifted [CHAIN_COUNT];
    int scan_out_errors [CHAIN_COUNT];
    int unknown_outputs [CHAIN_COUNT];
    int flop_errors [CHAIN_COUNT];
    int first_flop_error [CHAIN_COUNT];

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        logic [31:0] state [CHAIN_COUNT];
        logic [LONGEST-1:0] expected_state;
        logic expected;
        int failures;
        bit passed;

        load_chains();
        if (CHAIN_COUNT != $bits(scan_in)) begin
            $display("SCAN SHIFT FAIL: the chain file lists %0d chains, the block has %0d scan inputs", CHAIN_COUNT,
                $bits(scan_in));
            $fatal(1, "SCAN SHIFT FAIL");
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
            shifted[chain] = 'x;
            scan_out_errors[chain] = 0;
            unknown_outputs[chain] = 0;
            flop_errors[chain] = 0;
            first_flop_error[chain] = -1;
        end

        // Shift
        // Cycle n drives bit n at the falling edge and checks scan_out just before the next rising edge, where
        // it must carry the bit driven a chain length earlier, inverted if the chain file says so.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                state[chain] = xorshift(state[chain]);
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #(PERIOD / 2 - 0.1);
            sample_flops();
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    expected = sent[chain][cycle - chain_length[chain]] ^ chain_inversion[chain];
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown_outputs[chain]++;
                        if (unknown_outputs[chain] == 1)
                            $display("chain %0d: scan_out is %b in cycle %0d, after the chain was flushed", chain,
                                scan_out[chain], cycle);
                    end else if (scan_out[chain] !== expected) begin
                        scan_out_errors[chain]++;
                    end
                end

                // Every flop against its listed position: flop k holds the bit driven k cycles ago, XOR its
                // polarity. Checked once the whole chain has been loaded.
                if (cycle >= listed_flops[chain]) begin
                    expected_state = (shifted[chain] ^ flop_polarity[chain]) & flop_mask[chain];
                    if ((flop_state[chain] & flop_mask[chain]) !== expected_state) begin
                        flop_errors[chain]++;
                        if (first_flop_error[chain] < 0) begin
                            for (int position = 0; position < listed_flops[chain]; position++) begin
                                if (flop_state[chain][position] !== expected_state[position]) begin
                                    first_flop_error[chain] = position;
                                    break;
                                end
                            end
                        end
                    end
                end
            end
            @(posedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                shifted[chain] = {shifted[chain][LONGEST-2:0], sent[chain][cycle]};
        end

        // Summary
        failures = 0;
        $display("chain  length  inversion  flops listed  scan_out errors  unknown  flop errors  result");
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            passed = scan_out_errors[chain] == 0 && unknown_outputs[chain] == 0 && flop_errors[chain] == 0;
            $display("%5d  %6d  %9d  %12d  %15d  %7d  %11d  %s", chain, chain_length[chain],
                chain_inversion[chain], listed_flops[chain], scan_out_errors[chain], unknown_outputs[chain],
                flop_errors[chain], passed ? "PASS" : "FAIL");
            if (first_flop_error[chain] >= 0)
                $display("chain %0d: first flop off its listed state at position %0d", chain, first_flop_error[chain]);
            if (!passed) failures++;
        end
        $display("cycles shifted: %0d at %0.1f ns", CYCLES, PERIOD);
        if (failures) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
            $fatal(1, "SCAN SHIFT FAIL");
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end
endmodule
