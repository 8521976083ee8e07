// Unit testbench for the output packer and its L2 skid stage
`timescale 1ns / 1ps

module packer_tb;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    // reset pipeline as at the top: the raw port, then two stages
    reg rst_raw_n = 1'b0;
    reg rst_stage1_n = 1'b0;
    reg rst_stage2_n = 1'b0;

    always @(posedge clk) begin
        rst_stage1_n <= rst_raw_n;
        rst_stage2_n <= rst_stage1_n;
    end

    reg  [7:0]   ht_out_valid = 8'd0;
    reg  [511:0] ht_out_data = 512'd0;
    wire [12:0]  ht_ptr;
    wire         ht_parity;
    reg          pk_start = 1'b0;
    reg  [42:0]  pk_base = 43'd0;
    reg  [15:0]  pk_size = 16'd0;
    reg          pk_parity = 1'b0;
    reg          pk_abort = 1'b0;
    wire         pk_taken;
    wire         pk_done;
    wire [15:0]  pk_bytes;
    wire         l2_valid;
    reg          l2_ready = 1'b0;
    wire [42:0]  l2_addr;
    wire [31:0]  l2_strb;
    wire [255:0] l2_data;

    output_packer dut (
        .clk          (clk),
        .rst_n        (rst_stage2_n),
        .reset_in_n   (rst_raw_n),
        .scan_en      (1'b0),
        .ht_out_valid (ht_out_valid),
        .ht_out_data  (ht_out_data),
        .ht_ptr       (ht_ptr),
        .ht_parity    (ht_parity),
        .pk_start     (pk_start),
        .pk_base      (pk_base),
        .pk_size      (pk_size),
        .pk_parity    (pk_parity),
        .pk_abort     (pk_abort),
        .pk_taken     (pk_taken),
        .pk_done      (pk_done),
        .pk_bytes     (pk_bytes),
        .l2_valid     (l2_valid),
        .l2_ready     (l2_ready),
        .l2_addr      (l2_addr),
        .l2_strb      (l2_strb),
        .l2_data      (l2_data)
    );

    // tile plan
    // ready_mode: 0 always high, 1 random half, 2 low in cycles 3 and 11 of
    // 16, 3 long stalls. abort_after: beats formed before the abort, or -1.
    typedef struct {
        int size;
        int base;
        int owner_rate;
        int ready_mode;
        int abort_after;
    } tile_t;

    tile_t tiles[$];
    int    tile_count;

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 10)
            $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    function automatic [7:0] tile_byte(input int tile, input int index);
        reg [31:0] h;
        h = index * 32'h9e3779b1 + tile * 32'h85ebca6b + 32'h1234567;
        return h[31:24] ^ h[15:8];
    endfunction

    function automatic int beats_of(input int size);
        return (size + 31) / 32;
    endfunction

    always @(posedge clk)
        cycle <= cycle + 1;

    // owners
    // Each owner retires its words in order, one a cycle at most, only
    // while the word lies less than 16 words past the pointer that its port
    // register saw, and only for the tile whose parity that pointer has.
    // Bytes past the tile end are junk, which the packer must clear.
    int       owner_tile = -1;
    bit       owner_run = 1'b0;
    int       owner_next [8];
    reg [12:0] pointer_seen = 13'd0;
    reg        parity_seen = 1'b0;
    bit        tile_parity [64];

    always @(posedge clk) begin : owners
        int g;
        int w;
        int k;
        reg [63:0] word;

        pointer_seen <= ht_ptr;
        parity_seen <= ht_parity;
        for (g = 0; g < 8; g++) begin
            ht_out_valid[g] <= 1'b0;
            if (owner_run && owner_tile >= 0 && parity_seen == tile_parity[owner_tile]) begin
                w = owner_next[g];
                if (w < 4 * beats_of(tiles[owner_tile].size) && w < pointer_seen + 16
                    && $urandom_range(0, 99) < tiles[owner_tile].owner_rate) begin
                    for (k = 0; k < 8; k++)
                        word[8*k +: 8] = (8*w + k < tiles[owner_tile].size) ? tile_byte(owner_tile, 8*w + k)
                                                                           : $urandom;
                    ht_out_valid[g] <= 1'b1;
                    ht_out_data[64*g +: 64] <= word;
                    owner_next[g] = w + 8;
                end
            end
        end
    end

    // l2_ready patterns
    int ready_mode = 0;

    always @(posedge clk) begin
        case (ready_mode)
            0: l2_ready <= 1'b1;
            1: l2_ready <= $urandom_range(0, 1);
            2: l2_ready <= (cycle % 16 != 2) && (cycle % 16 != 10);
            default: l2_ready <= ($urandom_range(0, 99) < 3) ? ~l2_ready : l2_ready;
        endcase
    end

    // L2 checker
    // A transferred beat must be the next one of the oldest tile not yet
    // finished; an aborted tile may stop early, and its later beats must
    // never appear.
    int  beats_seen [64];
    int  l2_tile = 0;
    int  done_count = 0;
    int  taken_count = 0;
    reg  held_valid = 1'b0;
    reg  [42:0] held_addr;
    reg  [31:0] held_strb;
    reg  [255:0] held_data;
    bit  expect_quiet = 1'b0;

    function automatic bit beat_matches(input int tile, input int beat);
        int j;
        reg [31:0] strb;
        reg [255:0] data;
        for (j = 0; j < 32; j++) begin
            strb[j] = (32*beat + j < tiles[tile].size);
            data[8*j +: 8] = strb[j] ? tile_byte(tile, 32*beat + j) : 8'd0;
        end
        return l2_addr == tiles[tile].base + beat && l2_strb == strb && l2_data == data;
    endfunction

    always @(posedge clk) begin : l2_check
        if (held_valid && !(l2_valid && l2_addr == held_addr && l2_strb == held_strb && l2_data == held_data))
            fail("l2_ beat changed or dropped before l2_ready");
        if (expect_quiet && l2_valid)
            fail("l2_valid high during reset");

        if (l2_valid && l2_ready && !expect_quiet) begin
            while (l2_tile < tile_count && (beats_seen[l2_tile] == beats_of(tiles[l2_tile].size)
                   || (tiles[l2_tile].abort_after >= 0 && !beat_matches(l2_tile, beats_seen[l2_tile]))))
                l2_tile++;
            if (l2_tile >= tile_count)
                fail($sformatf("beat at %h belongs to no tile", l2_addr));
            else if (beats_seen[l2_tile] >= beats_of(tiles[l2_tile].size))
                fail($sformatf("tile %0d has too many beats", l2_tile));
            else if (!beat_matches(l2_tile, beats_seen[l2_tile]))
                fail($sformatf("tile %0d beat %0d wrong (addr %h strb %h)", l2_tile,
                               beats_seen[l2_tile], l2_addr, l2_strb));
            else if (l2_tile < done_count)
                fail($sformatf("tile %0d beat after its pk_done", l2_tile));
            else
                beats_seen[l2_tile]++;
        end

        held_valid <= l2_valid && !l2_ready && rst_raw_n;
        held_addr <= l2_addr;
        held_strb <= l2_strb;
        held_data <= l2_data;
    end

    // pk_ checker
    int taken_expected[$];
    int last_transfer_cycle = 0;

    always @(posedge clk) begin
        if (l2_valid && l2_ready)
            last_transfer_cycle <= cycle;
    end

    always @(posedge clk) begin : pk_check
        int expected_bytes;
        if (pk_done && rst_stage2_n) begin
            if (done_count >= tile_count) begin
                fail("pk_done with no tile open");
            end else begin
                if (tiles[done_count].abort_after < 0) begin
                    expected_bytes = tiles[done_count].size;
                    if (beats_seen[done_count] != beats_of(tiles[done_count].size))
                        fail($sformatf("pk_done for tile %0d before its last beat", done_count));
                end else begin
                    expected_bytes = 32 * beats_seen[done_count];
                end
                if (pk_bytes != expected_bytes)
                    fail($sformatf("tile %0d pk_bytes %0d, expected %0d", done_count, pk_bytes, expected_bytes));
                if (tiles[done_count].abort_after < 0 && cycle - last_transfer_cycle > 3)
                    fail($sformatf("tile %0d pk_done late", done_count));
                if (tiles[done_count].abort_after >= 0)
                    $display("packer_tb: aborted tile %0d wrote %0d beats, pk_bytes %0d",
                             done_count, beats_seen[done_count], pk_bytes);
                done_count++;
            end
        end
        if (pk_taken && rst_stage2_n) begin
            if (taken_count >= taken_expected.size() || taken_expected[taken_count] >= tile_count)
                fail("pk_taken with no tile open");
            taken_count++;
        end
    end

    // tile control
    int measured_cycles = 0;

    // Stimulus from this block changes on the falling edge, away from the
    // edge that the gated flops sample, so that Verilator sees it as the
    // simulator does.
    task automatic start_tile(input int t);
        @(negedge clk);
        pk_start = 1'b1;
        pk_base = tiles[t].base;
        pk_size = tiles[t].size;
        pk_parity = tile_parity[t];
        ready_mode = tiles[t].ready_mode;
        @(negedge clk);
        pk_start = 1'b0;
        // the owners see the history tile start two cycles later
        repeat (2) @(posedge clk);
        owner_tile = t;
        owner_run = 1'b1;
        for (int g = 0; g < 8; g++)
            owner_next[g] = g;
    endtask

    task automatic run_tile(input int t);
        int start_cycle;
        int wait_cycles;

        start_cycle = cycle;
        start_tile(t);
        if (tiles[t].abort_after >= 0) begin
            while (ht_ptr < 4 * tiles[t].abort_after)
                @(posedge clk);
            @(negedge clk);
            pk_abort = 1'b1;
            @(negedge clk);
            pk_abort = 1'b0;
            // owners keep retiring for two more cycles
            repeat (2) @(posedge clk);
            owner_run = 1'b0;
            wait_cycles = 0;
            while (done_count <= t && wait_cycles < 2000) begin
                @(posedge clk);
                wait_cycles++;
            end
            if (done_count <= t)
                fail($sformatf("aborted tile %0d never gave pk_done", t));
            repeat (64) @(posedge clk);
        end else begin
            taken_expected.push_back(t);
            wait_cycles = 0;
            while (taken_count < taken_expected.size() && wait_cycles < 20000) begin
                @(posedge clk);
                wait_cycles++;
            end
            if (taken_count < taken_expected.size())
                fail($sformatf("tile %0d never gave pk_taken", t));
            if (ht_ptr != 4 * beats_of(tiles[t].size))
                fail($sformatf("tile %0d ends with ht_ptr %0d", t, ht_ptr));
            if (tiles[t].size == 32768 && tiles[t].owner_rate == 100 && tiles[t].ready_mode == 0)
                measured_cycles = cycle - start_cycle;
            owner_run = 1'b0;
            repeat ($urandom_range(0, 4)) @(posedge clk);
        end
    endtask

    task automatic add_tile(input int size, input int owner_rate, input int ready, input int abort_after);
        tile_t t;
        t.size = size;
        t.base = 43'h100 + tiles.size() * 43'h800;
        t.owner_rate = owner_rate;
        t.ready_mode = ready;
        t.abort_after = abort_after;
        tile_parity[tiles.size()] = tiles.size() % 2;
        tiles.push_back(t);
    endtask

    task automatic wait_done(input int count);
        int wait_cycles = 0;
        while (done_count < count && wait_cycles < 5000) begin
            @(posedge clk);
            wait_cycles++;
        end
        if (done_count < count)
            fail($sformatf("only %0d of %0d tiles gave pk_done", done_count, count));
    endtask

    initial begin : run
        int t;
        int first_after_reset;

        add_tile(1, 60, 1, -1);
        add_tile(7, 100, 0, -1);
        add_tile(8, 30, 2, -1);
        add_tile(9, 100, 3, -1);
        add_tile(33, 80, 1, -1);
        add_tile(1697, 70, 2, -1);
        add_tile(32768, 100, 0, -1);
        add_tile(32768, 50, 1, -1);
        add_tile(2000, 90, 1, 20);
        add_tile(64, 90, 3, 0);
        add_tile(1, 100, 0, -1);
        add_tile(33, 100, 2, -1);
        add_tile(1697, 100, 3, -1);
        add_tile(9, 40, 1, -1);
        tile_count = tiles.size();
        first_after_reset = tiles.size();
        add_tile(1697, 100, 1, -1);
        add_tile(40, 100, 0, -1);

        repeat (3) @(negedge clk);
        rst_raw_n = 1'b1;
        repeat (4) @(posedge clk);

        for (t = 0; t < tile_count; t++)
            run_tile(t);
        wait_done(tile_count);

        // Reset in the middle of a tile with beats waiting: l2_valid must
        // drop at the first edge that samples the raw reset low and stay
        // low until the pipelined reset is released.
        tile_count = tiles.size();
        start_tile(first_after_reset);
        ready_mode = 3;
        while (ht_ptr < 40)
            @(posedge clk);
        do
            @(negedge clk);
        while (!l2_valid);
        rst_raw_n = 1'b0;
        @(posedge clk);
        #0.1;
        expect_quiet = 1'b1;
        if (l2_valid)
            fail("l2_valid still high after the reset edge");
        @(negedge clk);
        rst_raw_n = 1'b1;
        owner_run = 1'b0;
        while (rst_stage2_n)
            @(posedge clk);
        while (!rst_stage2_n)
            @(posedge clk);
        @(posedge clk);
        expect_quiet = 1'b0;
        done_count = first_after_reset + 1;
        taken_count = taken_expected.size();
        l2_tile = first_after_reset + 1;
        repeat (4) @(posedge clk);
        run_tile(first_after_reset + 1);
        wait_done(tile_count);

        if (measured_cycles > 0)
            $display("packer_tb: 32768-byte tile formed in %0d cycles, %0.2f beats a cycle",
                     measured_cycles, 1024.0 / measured_cycles);
        if (measured_cycles == 0 || 1024.0 / measured_cycles < 0.9)
            fail("packer below 0.9 beats a cycle with every owner ready");
        if (errors != 0) begin
            $error("packer_tb: FAIL, %0d errors", errors);
            $finish;
        end
        $display("packer_tb: PASS, %0d tiles", tile_count);
        $finish;
    end

endmodule
