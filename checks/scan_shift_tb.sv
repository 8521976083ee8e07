// Scan shift through every chain of a placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD = 10.0;

    function automatic int longest();
        longest = 0;
        foreach (LENGTH[chain])
            if (LENGTH[chain] > longest)
                longest = LENGTH[chain];
    endfunction

    localparam int PATTERN = longest() + 32;

    logic                clk = 1'b0;
    logic                rst_n = 1'b1;
    logic                scan_en = 1'b1;
    logic [CHAINS-1:0]   scan_in = '0;
    wire  [CHAINS-1:0]   scan_out;
    bit                  pattern [CHAINS][PATTERN];
    int                  mismatches [CHAINS];
    int                  first_mismatch [CHAINS];

    `SCAN_DESIGN dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // one PRBS-31 stream a chain
    // Each chain starts the sequence at its own state, far from every other chain's, so a chain
    // that takes another one's bits fails as surely as one of the wrong length.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [30:0] state = 31'h1234567 ^ (31'(chain) * 31'h2545f491);
            for (int index = 0; index < PATTERN; index++) begin
                pattern[chain][index] = state[30];
                state = {state[29:0], state[30] ^ state[27]};
            end
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
    end

    // shift and compare
    // Inputs change on the falling edge and outputs are sampled a quarter period after the rising one.
    // The bit that entered a chain of n flops at edge k leaves it after edge k+n-1.
    initial begin
        automatic int failed = 0;
        @(negedge clk);
        for (int cycle = 0; cycle < longest() + PATTERN; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            @(posedge clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int index = cycle - LENGTH[chain] + 1;
                if (index >= 0 && index < PATTERN && scan_out[chain] !== (pattern[chain][index] ^ INVERT[chain])) begin
                    if (mismatches[chain] == 0)
                        first_mismatch[chain] = index;
                    mismatches[chain]++;
                end
            end
            @(negedge clk);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0)
                $display("chain %0d: %0d flops, %s, %0d bits shifted, ok", chain, LENGTH[chain],
                         INVERT[chain] ? "inverting" : "not inverting", PATTERN);
            else
                $display("chain %0d: %0d flops, %s, %0d bits shifted, %0d wrong from bit %0d", chain, LENGTH[chain],
                         INVERT[chain] ? "inverting" : "not inverting", PATTERN, mismatches[chain],
                         first_mismatch[chain]);
            failed += mismatches[chain] != 0;
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL");
            $error("%0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
