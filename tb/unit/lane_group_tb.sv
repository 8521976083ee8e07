// Lane group unit testbench
`timescale 1ns/1ps

module lane_group_tb;

    localparam LANES = 4;
    localparam TILES = 4;
    localparam MAX_WORDS = 256;
    localparam MAX_EXPECT = 1024;
    localparam MAX_STEPS = 512;
    localparam TIMEOUT = 200000;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          rst_n;
    reg  [255:0] rf_word;
    reg  [31:0]  rf_sel;
    reg  [3:0]   ro_credit;
    reg          tw_valid;
    reg  [2:0]   tw_op;
    reg  [7:0]   tw_addr;
    reg  [63:0]  tw_data;
    wire [3:0]   rr_valid;
    wire [35:0]  rr_len;
    wire [59:0]  rr_dist;
    wire [7:0]   rr_refill;
    wire [3:0]   rr_eob;
    wire [7:0]   rr_err;
    wire         er_done;
    wire         er_fail;

    lane_group dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .scan_in           (12'd0),
        .scan_out          (),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel),
        .rr_valid          (rr_valid),
        .rr_len            (rr_len),
        .rr_dist           (rr_dist),
        .rr_refill         (rr_refill),
        .rr_eob            (rr_eob),
        .rr_err            (rr_err),
        .ro_valid          (1'b0),
        .ro_first          (1'b0),
        .ro_mask           (4'd0),
        .ro_base           (16'd0),
        .ro_credit         (ro_credit),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (),
        .hw_out_word       (),
        .hw_out_mask       (),
        .hw_out_data       (),
        .hw_out_parity     (),
        .hw_out_credit     (1'b0),
        .hw_in_valid       (1'b0),
        .hw_in_word        (12'd0),
        .hw_in_mask        (8'd0),
        .hw_in_data        (64'd0),
        .hw_in_parity      (1'b0),
        .hw_rec_out_valid    (),
        .hw_rec_out_word     (),
        .hw_rec_out_mask     (),
        .hw_rec_out_distance (),
        .hw_rec_out_parity   (),
        .hw_rec_out_credit   (1'b0),
        .hw_rec_in_valid     (1'b0),
        .hw_rec_in_word      (12'd0),
        .hw_rec_in_mask      (8'd0),
        .hw_rec_in_distance  (15'd0),
        .hw_rec_in_parity    (1'b0),
        .hr_req_out_valid  (),
        .hr_req_out_word   (),
        .hr_req_out_mask   (),
        .hr_req_out_tag    (),
        .hr_req_out_piece  (),
        .hr_req_out_parity (),
        .hr_req_out_credit (1'b0),
        .hr_req_in_valid   (1'b0),
        .hr_req_in_word    (12'd0),
        .hr_req_in_mask    (8'd0),
        .hr_req_in_source  (3'd0),
        .hr_req_in_tag     (5'd0),
        .hr_req_in_piece   (1'b0),
        .hr_req_in_parity  (1'b0),
        .hr_rep_out_valid  (),
        .hr_rep_out_dest   (),
        .hr_rep_out_tag    (),
        .hr_rep_out_void   (),
        .hr_rep_out_parity (),
        .hr_rep_out_data   (),
        .hr_rep_out_piece    (),
        .hr_rep_out_redirect (),
        .hr_rep_out_distance (),
        .hr_rep_out_moved    (),
        .hr_rep_out_credit (1'b0),
        .hr_rep_in_valid   (1'b0),
        .hr_rep_in_tag     (5'd0),
        .hr_rep_in_void    (1'b0),
        .hr_rep_in_parity  (1'b0),
        .hr_rep_in_data    (64'd0),
        .hr_rep_in_piece    (1'b0),
        .hr_rep_in_redirect (1'b0),
        .hr_rep_in_distance (15'd0),
        .hr_rep_in_moved    (8'd0),
        .ht_out_valid      (),
        .ht_out_data       (),
        .ht_ptr            (13'd0),
        .ht_parity         (1'b0),
        .ht_owner          (3'd0),
        .er_done           (er_done),
        .er_fail           (er_fail)
    );

    // The bench takes the copy engine's place on the symbol queues.
    reg [3:0] bench_pop;
    initial force dut.symq_pop = bench_pop;

    // case files
    string case_dir;
    reg [31:0] words [0:TILES-1][0:LANES-1][0:MAX_WORDS-1];
    integer    word_total [0:TILES-1][0:LANES-1];

    integer    report_count [0:LANES-1];
    reg [7:0]  report_tile [0:LANES-1][0:MAX_EXPECT-1];
    reg [28:0] report_fields [0:LANES-1][0:MAX_EXPECT-1];
    integer    queue_count [0:LANES-1];
    reg [7:0]  queue_tile [0:LANES-1][0:MAX_EXPECT-1];
    reg [33:0] queue_fields [0:LANES-1][0:MAX_EXPECT-1];

    integer    step_total;
    reg [3:0]  step_kind [0:MAX_STEPS-1];
    reg [15:0] step_a [0:MAX_STEPS-1];
    reg [15:0] step_b [0:MAX_STEPS-1];
    reg [63:0] step_data [0:MAX_STEPS-1];

    function automatic integer open_case(input string name);
        integer handle;
        handle = $fopen({case_dir, "/", name}, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s/%s", case_dir, name);
        return handle;
    endfunction

    task automatic skip_comments(input integer handle);
        integer character;
        character = $fgetc(handle);
        while (character == "#") begin
            while (character != "\n" && character != -1)
                character = $fgetc(handle);
            character = $fgetc(handle);
        end
        if (character != -1)
            void'($ungetc(character, handle));
    endtask

    task automatic load_case;
        integer handle;
        integer fields;
        reg [63:0] v0, v1, v2, v3, v4, v5, v6;
        integer lane;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            report_count[lane] = 0;
            queue_count[lane] = 0;
        end

        handle = open_case("words.hex");
        skip_comments(handle);
        while ($fscanf(handle, "%h %h %h %h\n", v0, v1, v2, v3) == 4) begin
            if (v2 == 64'hfff)
                word_total[v0][v1] = v3;
            else
                words[v0][v1][v2] = v3[31:0];
        end
        $fclose(handle);

        handle = open_case("reports.hex");
        skip_comments(handle);
        while ($fscanf(handle, "%h %h %h %h %h %h %h\n", v0, v1, v2, v3, v4, v5, v6) == 7) begin
            report_tile[v1][report_count[v1]] = v0[7:0];
            report_fields[v1][report_count[v1]] = {v2[8:0], v3[14:0], v4[1:0], v5[0], v6[1:0]};
            report_count[v1] = report_count[v1] + 1;
        end
        $fclose(handle);

        handle = open_case("symq.hex");
        skip_comments(handle);
        while ($fscanf(handle, "%h %h %h %h %h %h\n", v0, v1, v2, v3, v4, v5) == 6) begin
            queue_tile[v1][queue_count[v1]] = v0[7:0];
            queue_fields[v1][queue_count[v1]] = {v5[14:0], v4[8:0], v3[7:0], v2[1:0]};
            queue_count[v1] = queue_count[v1] + 1;
        end
        $fclose(handle);

        handle = open_case("commands.hex");
        skip_comments(handle);
        step_total = 0;
        while ($fscanf(handle, "%h %h %h %h\n", v0, v1, v2, v3) == 4) begin
            step_kind[step_total] = v0[3:0];
            step_a[step_total] = v1[15:0];
            step_b[step_total] = v2[15:0];
            step_data[step_total] = v3;
            step_total = step_total + 1;
        end
        $fclose(handle);
    endtask

    // bench state
    integer errors = 0;
    integer cycle = 0;
    integer deal_tile = -1;
    integer next_word [0:LANES-1];
    integer requests [0:LANES-1];
    localparam REPORT_CREDITS = 6;
    integer credits [0:LANES-1];
    integer credit_delay [0:LANES-1];
    integer credits_owed [0:LANES-1];
    integer reports_seen [0:LANES-1];
    integer eob_seen [0:LANES-1];
    integer popped [0:LANES-1];
    integer done_seen = 0;
    integer max_requests = 0;
    integer pop_hold_until = 0;
    integer credit_hold_until = 0;
    integer queue_full_cycles = 0;
    integer no_credit_cycles = 0;
    reg [15:0] lfsr = 16'hace1;
    integer lane_index;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Reports, credits, dealing and queue pops are all driven on the falling
    // edge, from the outputs that the rising edge has just set.
    always @(negedge clk) begin : bench_cycle
        integer lane;
        integer slot;
        integer taken;
        reg [28:0] got;
        reg [33:0] head;
        reg [7:0]  select;
        cycle = cycle + 1;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

        // reports
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (rst_n && rr_valid[lane]) begin
                got = {rr_len[9*lane +: 9], rr_dist[15*lane +: 15], rr_refill[2*lane +: 2],
                       rr_eob[lane], rr_err[2*lane +: 2]};
                if (credits[lane] == 0)
                    fail($sformatf("lane %0d reported without a credit", lane));
                credits[lane] = credits[lane] - 1;
                credits_owed[lane] = credits_owed[lane] + 1;
                if (reports_seen[lane] >= report_count[lane])
                    fail($sformatf("lane %0d: unexpected report %h", lane, got));
                else if (got !== report_fields[lane][reports_seen[lane]])
                    fail($sformatf("lane %0d report %0d: got len %0d dist %0d refill %0d eob %0d err %0d, expected %h",
                                   lane, reports_seen[lane], got[28:20], got[19:5], got[4:3], got[2], got[1:0],
                                   report_fields[lane][reports_seen[lane]]));
                reports_seen[lane] = reports_seen[lane] + 1;
                requests[lane] = requests[lane] + got[4:3];
                if (got[2])
                    eob_seen[lane] = eob_seen[lane] + 1;
            end
        end
        if (rst_n && er_done)
            done_seen = done_seen + 1;
        if (dut.g_lane[0].u_lane.u_symq.full || dut.g_lane[3].u_lane.u_symq.full)
            queue_full_cycles = queue_full_cycles + 1;
        if (dut.g_lane[0].u_lane.credits == 3'd0 || dut.g_lane[3].u_lane.credits == 3'd0)
            no_credit_cycles = no_credit_cycles + 1;
        if (er_fail === 1'b1)
            fail("er_fail is high");

        // credits come back a few cycles after each report
        ro_credit = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (credits_owed[lane] > 0 && cycle >= credit_hold_until) begin
                if (credit_delay[lane] == 0) begin
                    ro_credit[lane] = 1'b1;
                    credits_owed[lane] = credits_owed[lane] - 1;
                    credits[lane] = credits[lane] + 1;
                    credit_delay[lane] = 2 + lfsr[lane +: 2];
                end else begin
                    credit_delay[lane] = credit_delay[lane] - 1;
                end
            end
        end

        // words for the outstanding requests, in lane order, eight slots a cycle
        rf_sel = 32'd0;
        rf_word = {8{32'hdead_beef}};
        slot = 0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (requests[lane] > max_requests)
                max_requests = requests[lane];
            select = 8'd0;
            for (taken = 0; taken < 2; taken = taken + 1) begin
                if (deal_tile >= 0 && requests[lane] > 0 && slot < 8 && lfsr[4 + lane] == 1'b0) begin
                    if (next_word[lane] < word_total[deal_tile][lane]) begin
                        rf_word[32*slot +: 32] = words[deal_tile][lane][next_word[lane]];
                        select[4*taken +: 4] = slot + 1;
                        slot = slot + 1;
                    end else begin
                        select[4*taken +: 4] = 4'd15;
                    end
                    next_word[lane] = next_word[lane] + 1;
                    requests[lane] = requests[lane] - 1;
                end
            end
            rf_sel[8*lane +: 8] = select;
        end

        // symbol queues, popped on most cycles
        bench_pop = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (rst_n && dut.symq_valid[lane] && lfsr[8 + lane +: 2] != 2'd0 && cycle >= pop_hold_until) begin
                head = {dut.symq_dist[15*lane +: 15], dut.symq_len[9*lane +: 9],
                        dut.symq_byte[8*lane +: 8], dut.symq_kind[2*lane +: 2]};
                if (popped[lane] >= queue_count[lane])
                    fail($sformatf("lane %0d: unexpected queue entry %h", lane, head));
                else if (head !== queue_fields[lane][popped[lane]])
                    fail($sformatf("lane %0d queue %0d: got %h, expected %h",
                                   lane, popped[lane], head, queue_fields[lane][popped[lane]]));
                popped[lane] = popped[lane] + 1;
                bench_pop[lane] = 1'b1;
            end
        end
    end

    // Each tile starts with the initial deal of four words a lane.
    task automatic start_deal(input integer tile);
        integer lane;
        deal_tile = tile;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            next_word[lane] = 0;
            requests[lane] = 4;
        end
    endtask

    task automatic send_command(input [2:0] op, input [7:0] address, input [63:0] data);
        @(negedge clk);
        tw_valid = 1'b1;
        tw_op = op;
        tw_addr = address;
        tw_data = data;
        @(negedge clk);
        tw_valid = 1'b0;
    endtask

    task automatic wait_until_all_eob(input integer count);
        integer lane;
        integer ready;
        ready = 0;
        while (!ready) begin
            @(negedge clk);
            ready = 1;
            for (lane = 0; lane < LANES; lane = lane + 1)
                if (eob_seen[lane] < count)
                    ready = 0;
        end
    endtask

    task automatic wait_for_reports(input integer tile);
        integer lane;
        integer ready;
        integer index;
        integer expected;
        ready = 0;
        while (!ready) begin
            @(negedge clk);
            ready = 1;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                expected = 0;
                for (index = 0; index < report_count[lane]; index = index + 1)
                    if (report_tile[lane][index] <= tile)
                        expected = expected + 1;
                if (reports_seen[lane] < expected)
                    ready = 0;
            end
        end
    endtask

    // After an abort the lanes hold six credits and the queues are empty;
    // the bench drops what the aborted tile still owed.
    task automatic check_abort(input integer tile);
        integer lane;
        repeat (3) @(negedge clk);
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (dut.symq_valid[lane])
                fail($sformatf("lane %0d queue not empty after abort", lane));
            while (popped[lane] < queue_count[lane] && queue_tile[lane][popped[lane]] <= tile)
                popped[lane] = popped[lane] + 1;
            credits[lane] = REPORT_CREDITS;
            credits_owed[lane] = 0;
            requests[lane] = 0;
        end
        deal_tile = -1;
        if (dut.g_lane[0].u_lane.credits != REPORT_CREDITS || dut.g_lane[1].u_lane.credits != REPORT_CREDITS
            || dut.g_lane[2].u_lane.credits != REPORT_CREDITS || dut.g_lane[3].u_lane.credits != REPORT_CREDITS)
            fail("report credits not back to six after abort");
    endtask

    // command script
    initial begin : script
        integer step;
        integer lane;
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/unit_lane";
        load_case();
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            next_word[lane] = 0;
            requests[lane] = 0;
            credits[lane] = REPORT_CREDITS;
            credit_delay[lane] = 0;
            credits_owed[lane] = 0;
            reports_seen[lane] = 0;
            eob_seen[lane] = 0;
            popped[lane] = 0;
        end
        rst_n = 1'b0;
        tw_valid = 1'b0;
        tw_op = 3'd0;
        tw_addr = 8'd0;
        tw_data = 64'd0;
        rf_sel = 32'd0;
        rf_word = 256'd0;
        ro_credit = 4'd0;
        bench_pop = 4'd0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (10) @(negedge clk);

        for (step = 0; step < step_total; step = step + 1) begin
            case (step_kind[step])
                4'h0: send_command(step_a[step][2:0], step_b[step][7:0], step_data[step]);
                4'h1: wait_until_all_eob(step_a[step]);
                4'h2: start_deal(step_a[step]);
                4'h3: wait (done_seen >= step_a[step]);
                4'h4: wait_for_reports(step_a[step]);
                4'h5: check_abort(step_a[step]);
                4'h6: repeat (step_a[step]) @(negedge clk);
                4'h7: pop_hold_until = cycle + step_a[step];
                4'h8: credit_hold_until = cycle + step_a[step];
                default: step = step_total;
            endcase
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (reports_seen[lane] != report_count[lane])
                fail($sformatf("lane %0d: %0d of %0d reports", lane, reports_seen[lane], report_count[lane]));
            if (popped[lane] != queue_count[lane])
                fail($sformatf("lane %0d: %0d of %0d queue entries", lane, popped[lane], queue_count[lane]));
        end
        if (done_seen != 2)
            fail($sformatf("%0d tile-done pulses, expected 2", done_seen));
        $display("lane_group_tb: %0d cycles, %0d reports, most requests waiting %0d",
                 cycle, reports_seen[0] + reports_seen[1] + reports_seen[2] + reports_seen[3], max_requests);
        $display("lane_group_tb: lane 0 or 3 with a full queue %0d cycles, without credits %0d cycles",
                 queue_full_cycles, no_credit_cycles);
        if (errors != 0)
            $error("lane_group_tb: FAIL, %0d errors", errors);
        else
            $display("lane_group_tb: PASS");
        $finish;
    end

    initial begin
        #(TIMEOUT);
        $error("lane_group_tb: timeout at cycle %0d", cycle);
        $finish;
    end

endmodule
