// Directed cases of one table copy at its ports
`timescale 1ns/1ps

module table_copy_tb;

    localparam int WORDS = 8;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic         rst_n = 1'b0;
    logic         phase = 1'b0;
    logic [7:0]   first_address = 8'd0;
    logic [7:0]   second_address = 8'd0;
    logic         table_write = 1'b0;
    logic         register_write = 1'b0;
    logic         swap = 1'b0;
    logic [7:0]   command_address = 8'd0;
    logic [63:0]  command_data = 64'd0;
    wire  [63:0]  read_data;
    wire  [239:0] literal_limit;
    wire  [149:0] literal_base;
    wire  [239:0] distance_limit;
    wire  [149:0] distance_base;

    table_copy dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .phase           (phase),
        .first_address   (first_address),
        .second_address  (second_address),
        .table_write     (table_write),
        .register_write  (register_write),
        .swap            (swap),
        .command_address (command_address),
        .command_data    (command_data),
        .read_data       (read_data),
        .literal_limit   (literal_limit),
        .literal_base    (literal_base),
        .distance_limit  (distance_limit),
        .distance_base   (distance_base)
    );

    // A code set: the 30 register entries {base, limit}, literal/length
    // lengths 1 to 15 first, and a few table words.
    typedef struct {
        logic [25:0] entry [30];
        logic [7:0]  address [WORDS];
        logic [63:0] data [WORDS];
    } code_set_t;

    int     errors = 0;
    longint cycle = 0;
    string  scene = "";

    always @(posedge clk)
        cycle++;

    function automatic void fail(string text);
        errors++;
        $display("ERROR cycle %0d, %s: %s", cycle, scene, text);
    endfunction

    // Every set uses its own table words, so a read from the wrong macro
    // cannot match.
    function automatic code_set_t random_set(int first_word);
        code_set_t set;
        for (int e = 0; e < 30; e++)
            set.entry[e] = $urandom;
        for (int w = 0; w < WORDS; w++) begin
            set.address[w] = 8'(first_word + 17 * w);
            set.data[w] = {$urandom, $urandom};
        end
        return set;
    endfunction

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic command(logic is_table, logic is_register, logic is_swap, logic [7:0] address, logic [63:0] data);
        @(negedge clk);
        table_write = is_table;
        register_write = is_register;
        swap = is_swap;
        command_address = address;
        command_data = data;
        @(negedge clk);
        table_write = 1'b0;
        register_write = 1'b0;
        swap = 1'b0;
    endtask

    task automatic write_entry(int e, logic [25:0] value);
        command(1'b0, 1'b1, 1'b0, 8'(16 * (e / 15) + e % 15 + 1), {38'd0, value});
    endtask

    task automatic write_set(code_set_t set);
        for (int e = 0; e < 30; e++)
            write_entry(e, set.entry[e]);
        for (int w = 0; w < WORDS; w++)
            command(1'b1, 1'b0, 1'b0, set.address[w], set.data[w]);
    endtask

    // No lookup runs in the cycle after a swap.
    task automatic swap_sets();
        command(1'b0, 1'b0, 1'b1, 8'd0, 64'd0);
        idle(1);
    endtask

    function automatic string entry_name(int e);
        return $sformatf("%s length %0d", (e < 15) ? "literal/length" : "distance", e % 15 + 1);
    endfunction

    task automatic expect_registers(code_set_t set, string which);
        logic [25:0] seen;
        for (int e = 0; e < 30; e++) begin
            if (e < 15)
                seen = {literal_base[10*e +: 10], literal_limit[16*e +: 16]};
            else
                seen = {distance_base[10*(e-15) +: 10], distance_limit[16*(e-15) +: 16]};
            if (seen !== set.entry[e])
                fail($sformatf("%s base and limit %07x, expected %07x of %s", entry_name(e), seen, set.entry[e],
                               which));
        end
    endtask

    // Each word is read once by each lane, the first on phase 0 and the
    // second on phase 1.
    task automatic expect_table(code_set_t set, string which);
        for (int w = 0; w < WORDS; w++) begin
            for (int lane = 0; lane < 2; lane++) begin
                phase = 1'(lane);
                first_address = (lane == 0) ? set.address[w] : 8'd0;
                second_address = (lane == 1) ? set.address[w] : 8'd0;
                @(negedge clk);
                if (read_data !== set.data[w])
                    fail($sformatf("lane %0d read word %0d as %016x, expected %016x of %s", lane, set.address[w],
                                   read_data, set.data[w], which));
            end
        end
    endtask

    task automatic expect_current(code_set_t set, string which);
        expect_registers(set, which);
        expect_table(set, which);
    endtask

    // Writes go to the next set only, and each swap exchanges the two sets.
    // Tile control writes a whole set between any two swaps, so the top
    // never swaps back to the older set.
    task automatic swap_back();
        code_set_t first = random_set(3);
        code_set_t second = random_set(5);
        code_set_t third;
        scene = "swap back";

        write_set(first);
        swap_sets();
        expect_current(first, "the first set");

        write_set(second);
        expect_current(first, "the first set while the second is written");
        swap_sets();
        expect_current(second, "the second set");

        swap_sets();
        expect_current(first, "the first set swapped back");
        swap_sets();
        expect_current(second, "the second set swapped back");

        // one register rewritten, the rest stay from the first set
        third = first;
        third.entry[3] = ~first.entry[3];
        write_entry(3, third.entry[3]);
        swap_sets();
        expect_registers(third, "the first set with one new register");
    endtask

    initial begin
        idle(4);
        rst_n = 1'b1;
        idle(4);
        swap_back();
        idle(4);
        if (errors == 0) begin
            $display("table_copy_tb: PASS");
        end else begin
            $display("table_copy_tb: FAIL, %0d errors", errors);
            $error("%0d check(s) failed", errors);
        end
        $finish;
    end

endmodule
