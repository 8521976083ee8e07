// Control outputs of a placed netlist after reset from an unknown start
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real PERIOD = 1.111;
    localparam int RESET_EDGES = 3;
    localparam int CHECKED = 128;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    `include "reset_ports.svh"

    int unknown_samples [WATCHED];
    int known_from [WATCHED];

    always #(PERIOD / 2) clk = ~clk;

    // Inputs change on the falling edge and outputs are sampled a quarter period after the rising one.
    // Edge 0 is R0, the first edge that samples rst_n low, and edge RESET_EDGES is R1.
    initial begin
        automatic int failed = 0;
        foreach (known_from[index]) begin
            unknown_samples[index] = 0;
            known_from[index] = -1;
        end

        for (int edge_count = 0; edge_count <= RESET_EDGES + CHECKED; edge_count++) begin
            @(posedge clk);
            #(PERIOD / 4);
            for (int index = 0; index < WATCHED; index++) begin
                if ($isunknown(value(index))) begin
                    known_from[index] = -1;
                    if (edge_count >= RESET_EDGES)
                        unknown_samples[index]++;
                end else if (known_from[index] < 0) begin
                    known_from[index] = edge_count;
                end
            end
            @(negedge clk);
            if (edge_count == RESET_EDGES - 1)
                rst_n = 1'b1;
        end

        for (int index = 0; index < WATCHED; index++) begin
            if (unknown_samples[index] == 0)
                $display("%s: known from edge %0d after R0, %0h at the end, ok", NAMES[index], known_from[index],
                         value(index));
            else
                $display("%s: unknown in %0d of %0d cycles from R1", NAMES[index], unknown_samples[index], CHECKED + 1);
            failed += unknown_samples[index] != 0;
        end
        if (failed) begin
            $display("RESET X FAIL");
            $error("%0d of %0d outputs unknown after reset", failed, WATCHED);
        end else begin
            $display("RESET X PASS");
        end
        $finish;
    end

endmodule
