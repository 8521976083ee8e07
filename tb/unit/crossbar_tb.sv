// Unit testbench for the history crossbar
`timescale 1ns / 1ps

module crossbar_tb;

    localparam CYCLES = 20000;
    localparam WRITE_CREDITS = 4;
    localparam RECORD_CREDITS = 4;
    localparam REQUEST_CREDITS = 4;
    localparam REPLY_CREDITS = 2;
    localparam BURST = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg  [7:0]   hw_out_valid;
    reg  [95:0]  hw_out_word;
    reg  [63:0]  hw_out_mask;
    reg  [511:0] hw_out_data;
    reg  [7:0]   hw_out_parity;
    wire [7:0]   hw_out_credit;
    wire [7:0]   hw_in_valid;
    wire [95:0]  hw_in_word;
    wire [63:0]  hw_in_mask;
    wire [511:0] hw_in_data;
    wire [7:0]   hw_in_parity;

    reg  [7:0]   hw_rec_out_valid;
    reg  [95:0]  hw_rec_out_word;
    reg  [63:0]  hw_rec_out_mask;
    reg  [119:0] hw_rec_out_distance;
    reg  [7:0]   hw_rec_out_parity;
    wire [7:0]   hw_rec_out_credit;
    wire [7:0]   hw_rec_in_valid;
    wire [95:0]  hw_rec_in_word;
    wire [63:0]  hw_rec_in_mask;
    wire [119:0] hw_rec_in_distance;
    wire [7:0]   hw_rec_in_parity;

    reg  [7:0]   hr_req_out_valid;
    reg  [95:0]  hr_req_out_word;
    reg  [63:0]  hr_req_out_mask;
    reg  [39:0]  hr_req_out_tag;
    reg  [7:0]   hr_req_out_piece;
    reg  [7:0]   hr_req_out_parity;
    wire [7:0]   hr_req_out_credit;
    wire [7:0]   hr_req_in_valid;
    wire [95:0]  hr_req_in_word;
    wire [63:0]  hr_req_in_mask;
    wire [23:0]  hr_req_in_source;
    wire [39:0]  hr_req_in_tag;
    wire [7:0]   hr_req_in_piece;
    wire [7:0]   hr_req_in_parity;

    reg  [7:0]   hr_rep_out_valid;
    reg  [23:0]  hr_rep_out_dest;
    reg  [39:0]  hr_rep_out_tag;
    reg  [7:0]   hr_rep_out_void;
    reg  [7:0]   hr_rep_out_parity;
    reg  [511:0] hr_rep_out_data;
    reg  [7:0]   hr_rep_out_piece;
    reg  [7:0]   hr_rep_out_redirect;
    reg  [119:0] hr_rep_out_distance;
    reg  [63:0]  hr_rep_out_moved;
    wire [7:0]   hr_rep_out_credit;
    wire [7:0]   hr_rep_in_valid;
    wire [39:0]  hr_rep_in_tag;
    wire [7:0]   hr_rep_in_void;
    wire [7:0]   hr_rep_in_parity;
    wire [511:0] hr_rep_in_data;
    wire [7:0]   hr_rep_in_piece;
    wire [7:0]   hr_rep_in_redirect;
    wire [119:0] hr_rep_in_distance;
    wire [63:0]  hr_rep_in_moved;

    history_crossbar dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .hw_out_valid      (hw_out_valid),
        .hw_out_word       (hw_out_word),
        .hw_out_mask       (hw_out_mask),
        .hw_out_data       (hw_out_data),
        .hw_out_parity     (hw_out_parity),
        .hw_out_credit     (hw_out_credit),
        .hw_in_valid       (hw_in_valid),
        .hw_in_word        (hw_in_word),
        .hw_in_mask        (hw_in_mask),
        .hw_in_data        (hw_in_data),
        .hw_in_parity      (hw_in_parity),
        .hw_rec_out_valid    (hw_rec_out_valid),
        .hw_rec_out_word     (hw_rec_out_word),
        .hw_rec_out_mask     (hw_rec_out_mask),
        .hw_rec_out_distance (hw_rec_out_distance),
        .hw_rec_out_parity   (hw_rec_out_parity),
        .hw_rec_out_credit   (hw_rec_out_credit),
        .hw_rec_in_valid     (hw_rec_in_valid),
        .hw_rec_in_word      (hw_rec_in_word),
        .hw_rec_in_mask      (hw_rec_in_mask),
        .hw_rec_in_distance  (hw_rec_in_distance),
        .hw_rec_in_parity    (hw_rec_in_parity),
        .hr_req_out_valid  (hr_req_out_valid),
        .hr_req_out_word   (hr_req_out_word),
        .hr_req_out_mask   (hr_req_out_mask),
        .hr_req_out_tag    (hr_req_out_tag),
        .hr_req_out_piece  (hr_req_out_piece),
        .hr_req_out_parity (hr_req_out_parity),
        .hr_req_out_credit (hr_req_out_credit),
        .hr_req_in_valid   (hr_req_in_valid),
        .hr_req_in_word    (hr_req_in_word),
        .hr_req_in_mask    (hr_req_in_mask),
        .hr_req_in_source  (hr_req_in_source),
        .hr_req_in_tag     (hr_req_in_tag),
        .hr_req_in_piece   (hr_req_in_piece),
        .hr_req_in_parity  (hr_req_in_parity),
        .hr_rep_out_valid  (hr_rep_out_valid),
        .hr_rep_out_dest   (hr_rep_out_dest),
        .hr_rep_out_tag    (hr_rep_out_tag),
        .hr_rep_out_void   (hr_rep_out_void),
        .hr_rep_out_parity (hr_rep_out_parity),
        .hr_rep_out_data   (hr_rep_out_data),
        .hr_rep_out_piece    (hr_rep_out_piece),
        .hr_rep_out_redirect (hr_rep_out_redirect),
        .hr_rep_out_distance (hr_rep_out_distance),
        .hr_rep_out_moved    (hr_rep_out_moved),
        .hr_rep_out_credit (hr_rep_out_credit),
        .hr_rep_in_valid   (hr_rep_in_valid),
        .hr_rep_in_tag     (hr_rep_in_tag),
        .hr_rep_in_void    (hr_rep_in_void),
        .hr_rep_in_parity  (hr_rep_in_parity),
        .hr_rep_in_data    (hr_rep_in_data),
        .hr_rep_in_piece     (hr_rep_in_piece),
        .hr_rep_in_redirect  (hr_rep_in_redirect),
        .hr_rep_in_distance  (hr_rep_in_distance),
        .hr_rep_in_moved     (hr_rep_in_moved)
    );

    // Messages are kept as the packed fields that the destination must see,
    // plus the send cycle for the latency check.
    typedef struct packed {
        logic [11:0] word;
        logic [7:0]  mask;
        logic [63:0] data;
        logic        parity;
        logic [4:0]  tag;
        logic        void_flag;
        logic        piece;
        logic        redirect;
        logic [14:0] distance;
        logic [7:0]  moved;
        logic [31:0] cycle;
    } message_t;

    message_t write_sent [8][$];
    message_t record_sent [8][$];
    message_t request_sent [8][$];
    message_t reply_sent [8][$];

    integer write_credit [8];
    integer record_credit [8];
    integer request_credit [8];
    integer reply_credit [8];
    integer write_sequence [8];
    integer record_sequence [8];
    integer reply_sequence [8];

    integer cycle;
    integer errors;
    integer delivered;
    integer max_latency;
    integer min_latency;
    integer rate;
    integer hot_dest;
    bit     sending;

    // round-robin scene
    integer burst_network;
    integer burst_dest;
    integer burst_left [8];
    integer burst_order [$];

    task automatic fail(input string what);
        errors = errors + 1;
        if (errors <= 10)
            $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // traffic phases
    // Even thousands of cycles spread the destinations at random, odd ones
    // send most traffic to one destination to load its arbiter.
    function automatic [2:0] pick_dest(input integer network);
        if (burst_network == network)
            return burst_dest[2:0];
        if ((cycle / 1000) % 2 == 1 && $urandom_range(0, 3) != 0)
            return hot_dest[2:0];
        return $urandom_range(0, 7);
    endfunction

    // During a burst only its network sends, BURST messages a source.
    function automatic bit send_now(input integer network, input integer s, input integer credit);
        if (credit == 0)
            return 1'b0;
        if (burst_network == network) begin
            if (burst_left[s] == 0)
                return 1'b0;
            burst_left[s] = burst_left[s] - 1;
            return 1'b1;
        end
        return sending && $urandom_range(0, 99) < rate;
    endfunction

    // sources
    always @(posedge clk) begin : sources
        integer s;
        message_t m;
        reg [2:0] dest;

        if (!rst_n) begin
            hw_out_valid <= 8'd0;
            hw_rec_out_valid <= 8'd0;
            hr_req_out_valid <= 8'd0;
            hr_rep_out_valid <= 8'd0;
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                write_credit[s] = write_credit[s] + hw_out_credit[s];
                record_credit[s] = record_credit[s] + hw_rec_out_credit[s];
                request_credit[s] = request_credit[s] + hr_req_out_credit[s];
                reply_credit[s] = reply_credit[s] + hr_rep_out_credit[s];
                if (write_credit[s] > WRITE_CREDITS || record_credit[s] > RECORD_CREDITS
                    || request_credit[s] > REQUEST_CREDITS
                    || reply_credit[s] > REPLY_CREDITS)
                    fail($sformatf("source %0d holds more credits than its queue has entries", s));

                hw_out_valid[s] <= 1'b0;
                if (send_now(0, s, write_credit[s])) begin
                    dest = pick_dest(0);
                    m = '0;
                    m.word = {$urandom_range(0, 511), dest};
                    m.mask = $urandom;
                    m.data = {s[7:0], write_sequence[s][23:0], $urandom};
                    m.parity = $urandom;
                    m.cycle = cycle;
                    write_sent[s].push_back(m);
                    write_sequence[s] = write_sequence[s] + 1;
                    write_credit[s] = write_credit[s] - 1;
                    hw_out_valid[s] <= 1'b1;
                    hw_out_word[12*s +: 12] <= m.word;
                    hw_out_mask[8*s +: 8] <= m.mask;
                    hw_out_data[64*s +: 64] <= m.data;
                    hw_out_parity[s] <= m.parity;
                end

                // a record's distance carries its source and sequence number
                hw_rec_out_valid[s] <= 1'b0;
                if (send_now(1, s, record_credit[s])) begin
                    dest = pick_dest(1);
                    m = '0;
                    m.word = {$urandom_range(0, 511), dest};
                    m.mask = $urandom;
                    m.distance = {s[2:0], record_sequence[s][11:0]};
                    m.parity = $urandom;
                    m.cycle = cycle;
                    record_sent[s].push_back(m);
                    record_sequence[s] = record_sequence[s] + 1;
                    record_credit[s] = record_credit[s] - 1;
                    hw_rec_out_valid[s] <= 1'b1;
                    hw_rec_out_word[12*s +: 12] <= m.word;
                    hw_rec_out_mask[8*s +: 8] <= m.mask;
                    hw_rec_out_distance[15*s +: 15] <= m.distance;
                    hw_rec_out_parity[s] <= m.parity;
                end

                hr_req_out_valid[s] <= 1'b0;
                if (send_now(2, s, request_credit[s])) begin
                    dest = pick_dest(2);
                    m = '0;
                    m.word = {$urandom_range(0, 511), dest};
                    m.mask = $urandom;
                    m.tag = $urandom;
                    m.piece = $urandom;
                    m.parity = $urandom;
                    m.cycle = cycle;
                    request_sent[s].push_back(m);
                    request_credit[s] = request_credit[s] - 1;
                    hr_req_out_valid[s] <= 1'b1;
                    hr_req_out_word[12*s +: 12] <= m.word;
                    hr_req_out_mask[8*s +: 8] <= m.mask;
                    hr_req_out_tag[5*s +: 5] <= m.tag;
                    hr_req_out_piece[s] <= m.piece;
                    hr_req_out_parity[s] <= m.parity;
                end

                hr_rep_out_valid[s] <= 1'b0;
                if (send_now(3, s, reply_credit[s])) begin
                    dest = pick_dest(3);
                    m = '0;
                    m.word = dest;
                    m.data = {s[7:0], reply_sequence[s][23:0], $urandom};
                    m.tag = $urandom;
                    m.void_flag = $urandom;
                    m.piece = $urandom;
                    m.redirect = $urandom;
                    m.distance = $urandom;
                    m.moved = $urandom;
                    m.parity = $urandom;
                    m.cycle = cycle;
                    reply_sent[s].push_back(m);
                    reply_sequence[s] = reply_sequence[s] + 1;
                    reply_credit[s] = reply_credit[s] - 1;
                    hr_rep_out_valid[s] <= 1'b1;
                    hr_rep_out_dest[3*s +: 3] <= dest;
                    hr_rep_out_tag[5*s +: 5] <= m.tag;
                    hr_rep_out_piece[s] <= m.piece;
                    hr_rep_out_redirect[s] <= m.redirect;
                    hr_rep_out_distance[15*s +: 15] <= m.distance;
                    hr_rep_out_moved[8*s +: 8] <= m.moved;
                    hr_rep_out_void[s] <= m.void_flag;
                    hr_rep_out_parity[s] <= m.parity;
                    hr_rep_out_data[64*s +: 64] <= m.data;
                end
            end
        end
    end

    task automatic note_turn(input integer network, input integer d, input integer s);
        if (network == burst_network && d == burst_dest)
            burst_order.push_back(s);
    endtask

    task automatic note_latency(input message_t m);
        if (cycle - m.cycle > max_latency)
            max_latency = cycle - m.cycle;
        if (cycle - m.cycle < min_latency)
            min_latency = cycle - m.cycle;
    endtask

    // destinations
    // Each delivered message must be the oldest undelivered one of its
    // source, which checks order, content and loss at once.
    always @(posedge clk) begin : destinations
        integer d;
        integer s;
        message_t m;

        if (rst_n) begin
            for (d = 0; d < 8; d = d + 1) begin
                if (hw_in_valid[d]) begin
                    s = hw_in_data[64*d + 56 +: 8];
                    if (s > 7 || write_sent[s].size() == 0) begin
                        fail($sformatf("write at %0d from no known source", d));
                    end else begin
                        m = write_sent[s].pop_front();
                        note_turn(0, d, s);
                        note_latency(m);
                        if (m.word[2:0] != d)
                            fail($sformatf("write for %0d delivered to %0d", m.word[2:0], d));
                        if (hw_in_word[12*d +: 12] != m.word || hw_in_mask[8*d +: 8] != m.mask
                            || hw_in_data[64*d +: 64] != m.data || hw_in_parity[d] != m.parity)
                            fail($sformatf("write from %0d to %0d out of order or changed", s, d));
                        delivered = delivered + 1;
                    end
                end

                if (hw_rec_in_valid[d]) begin
                    s = hw_rec_in_distance[15*d + 12 +: 3];
                    if (record_sent[s].size() == 0) begin
                        fail($sformatf("record at %0d from idle source %0d", d, s));
                    end else begin
                        m = record_sent[s].pop_front();
                        note_turn(1, d, s);
                        note_latency(m);
                        if (m.word[2:0] != d)
                            fail($sformatf("record for %0d delivered to %0d", m.word[2:0], d));
                        if (hw_rec_in_word[12*d +: 12] != m.word || hw_rec_in_mask[8*d +: 8] != m.mask
                            || hw_rec_in_distance[15*d +: 15] != m.distance || hw_rec_in_parity[d] != m.parity)
                            fail($sformatf("record from %0d to %0d out of order or changed", s, d));
                        delivered = delivered + 1;
                    end
                end

                if (hr_req_in_valid[d]) begin
                    s = hr_req_in_source[3*d +: 3];
                    if (request_sent[s].size() == 0) begin
                        fail($sformatf("request at %0d from idle source %0d", d, s));
                    end else begin
                        m = request_sent[s].pop_front();
                        note_turn(2, d, s);
                        note_latency(m);
                        if (m.word[2:0] != d)
                            fail($sformatf("request for %0d delivered to %0d", m.word[2:0], d));
                        if (hr_req_in_word[12*d +: 12] != m.word || hr_req_in_mask[8*d +: 8] != m.mask
                            || hr_req_in_tag[5*d +: 5] != m.tag || hr_req_in_piece[d] != m.piece
                            || hr_req_in_parity[d] != m.parity)
                            fail($sformatf("request from %0d to %0d out of order or changed", s, d));
                        delivered = delivered + 1;
                    end
                end

                if (hr_rep_in_valid[d]) begin
                    s = hr_rep_in_data[64*d + 56 +: 8];
                    if (s > 7 || reply_sent[s].size() == 0) begin
                        fail($sformatf("reply at %0d from no known source", d));
                    end else begin
                        m = reply_sent[s].pop_front();
                        note_turn(3, d, s);
                        note_latency(m);
                        if (m.word[2:0] != d)
                            fail($sformatf("reply for %0d delivered to %0d", m.word[2:0], d));
                        if (hr_rep_in_data[64*d +: 64] != m.data || hr_rep_in_tag[5*d +: 5] != m.tag
                            || hr_rep_in_void[d] != m.void_flag || hr_rep_in_parity[d] != m.parity
                            || hr_rep_in_piece[d] != m.piece || hr_rep_in_redirect[d] != m.redirect
                            || hr_rep_in_distance[15*d +: 15] != m.distance || hr_rep_in_moved[8*d +: 8] != m.moved)
                            fail($sformatf("reply from %0d to %0d out of order or changed", s, d));
                        delivered = delivered + 1;
                    end
                end
            end
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic run_burst(input integer network, input integer dest);
        string names [4] = '{"write", "record", "request", "reply"};
        integer s;
        integer i;

        @(negedge clk);
        burst_order.delete();
        for (s = 0; s < 8; s = s + 1)
            burst_left[s] = BURST;
        burst_dest = dest;
        burst_network = network;

        i = 0;
        while (burst_order.size() < 8 * BURST && i < 16 * BURST + 20) begin
            @(posedge clk);
            i = i + 1;
        end
        @(negedge clk);
        burst_network = -1;

        if (burst_order.size() != 8 * BURST) begin
            fail($sformatf("%s network: %0d of %0d burst messages reached destination %0d", names[network],
                           burst_order.size(), 8 * BURST, dest));
            return;
        end
        for (i = 1; i < 8 * BURST; i = i + 1) begin
            if (burst_order[i] != (burst_order[i-1] + 1) % 8) begin
                fail($sformatf("%s network, destination %0d: source %0d served after %0d, not %0d", names[network],
                               dest, burst_order[i], burst_order[i-1], (burst_order[i-1] + 1) % 8));
                return;
            end
        end
    endtask

    initial begin : run
        integer s;
        integer left;
        integer network;
        integer d;

        cycle = 0;
        errors = 0;
        delivered = 0;
        max_latency = 0;
        min_latency = 1000;
        rate = 100;
        hot_dest = 0;
        sending = 1'b0;
        burst_network = -1;
        burst_dest = 0;
        for (s = 0; s < 8; s = s + 1) begin
            write_credit[s] = WRITE_CREDITS;
            record_credit[s] = RECORD_CREDITS;
            request_credit[s] = REQUEST_CREDITS;
            reply_credit[s] = REPLY_CREDITS;
            write_sequence[s] = 0;
            record_sequence[s] = 0;
            reply_sequence[s] = 0;
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        sending = 1'b1;

        // load steps from full rate to light traffic
        while (cycle < CYCLES) begin
            @(posedge clk);
            if (cycle % 1000 == 0) begin
                rate = $urandom_range(5, 100);
                hot_dest = $urandom_range(0, 7);
            end
        end
        sending = 1'b0;

        // drain
        repeat (100) @(posedge clk);
        left = 0;
        for (s = 0; s < 8; s = s + 1) begin
            left = left + write_sent[s].size() + record_sent[s].size() + request_sent[s].size()
                 + reply_sent[s].size();
            if (write_credit[s] != WRITE_CREDITS || record_credit[s] != RECORD_CREDITS
                || request_credit[s] != REQUEST_CREDITS || reply_credit[s] != REPLY_CREDITS)
                fail($sformatf("source %0d ends with credits %0d %0d %0d %0d", s,
                               write_credit[s], record_credit[s], request_credit[s], reply_credit[s]));
        end
        if (left != 0)
            fail($sformatf("%0d messages never delivered", left));

        $display("crossbar_tb: %0d messages delivered, waits from %0d to %0d cycles", delivered, min_latency,
                 max_latency);
        if (max_latency > 8 * WRITE_CREDITS + 4)
            fail("a message waited longer than one full round-robin turn per queue entry");
        // one cycle in the source queue, then straight to the destination's port register
        if (min_latency != 2)
            fail($sformatf("the shortest wait is %0d cycles, not 2", min_latency));

        // round-robin turns
        // Every source sends BURST messages to one destination at once, so all
        // eight heads ask for it until their last message, and each turn must
        // serve them in source order from wherever the pointer stood.
        for (network = 0; network < 4; network = network + 1)
            for (d = 0; d < 8; d = d + 1)
                run_burst(network, d);
        $display("crossbar_tb: round-robin turns checked at all 32 destinations");

        if (errors != 0) begin
            $error("crossbar_tb: FAIL, %0d errors", errors);
            $finish;
        end
        $display("crossbar_tb: PASS");
        $finish;
    end

endmodule
