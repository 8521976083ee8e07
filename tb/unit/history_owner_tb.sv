// Directed cases of one history unit at its crossbar ports
`timescale 1ns/1ps

module history_owner_tb;

    localparam int OWNER = 5;
    localparam int WINDOW_SLOTS = 32;
    localparam int TAG_BITS = 4;
    localparam int NONE = -1;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst_n = 1'b0;
    logic        hist_start = 1'b0;
    logic [14:0] hist_last = 15'd0;
    logic        hist_parity = 1'b0;
    logic        abort = 1'b0;
    logic [12:0] ht_ptr = 13'd0;
    logic        ht_parity = 1'b0;
    logic        hw_in_valid = 1'b0;
    logic [11:0] hw_in_word = 12'd0;
    logic [7:0]  hw_in_mask = 8'd0;
    logic [63:0] hw_in_data = 64'd0;
    logic        hw_in_parity = 1'b0;
    logic        hr_req_in_valid = 1'b0;
    logic [11:0] hr_req_in_word = 12'd0;
    logic [7:0]  hr_req_in_mask = 8'd0;
    logic [2:0]  hr_req_in_source = 3'd0;
    logic [TAG_BITS-1:0] hr_req_in_tag = '0;
    logic        hr_req_in_parity = 1'b0;
    logic        hr_req_in_piece = 1'b0;
    logic        hw_rec_in_valid = 1'b0;
    logic [11:0] hw_rec_in_word = 12'd0;
    logic [7:0]  hw_rec_in_mask = 8'd0;
    logic [14:0] hw_rec_in_distance = 15'd0;
    logic        hw_rec_in_parity = 1'b0;
    logic        hr_rep_out_credit = 1'b0;
    wire         hr_rep_out_valid;
    wire  [2:0]  hr_rep_out_dest;
    wire  [TAG_BITS-1:0] hr_rep_out_tag;
    wire         hr_rep_out_void;
    wire         hr_rep_out_parity;
    wire  [63:0] hr_rep_out_data;
    wire         hr_rep_out_piece;
    wire         hr_rep_out_redirect;
    wire  [14:0] hr_rep_out_distance;
    wire  [7:0]  hr_rep_out_moved;
    wire         ht_out_valid;
    wire  [63:0] ht_out_data;

    history_unit #(.WINDOW_SLOTS(WINDOW_SLOTS), .TAG_BITS(TAG_BITS), .QUEUE_DEPTH(4)) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .owner             (3'(OWNER)),
        .hist_start        (hist_start),
        .hist_last         (hist_last),
        .hist_parity       (hist_parity),
        .abort             (abort),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .hw_in_valid       (hw_in_valid),
        .hw_in_word        (hw_in_word),
        .hw_in_mask        (hw_in_mask),
        .hw_in_data        (hw_in_data),
        .hw_in_parity      (hw_in_parity),
        .hw_rec_in_valid    (hw_rec_in_valid),
        .hw_rec_in_word     (hw_rec_in_word),
        .hw_rec_in_mask     (hw_rec_in_mask),
        .hw_rec_in_distance (hw_rec_in_distance),
        .hw_rec_in_parity   (hw_rec_in_parity),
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
        .ht_out_valid      (ht_out_valid),
        .ht_out_data       (ht_out_data)
    );

    typedef struct {
        int          dest;
        int          tag;
        bit          void_flag;
        bit          parity;
        bit          piece;
        logic [63:0] data;
        bit          redirect;
        int          distance;
        logic [7:0]  moved;
        longint      cycle;
    } reply_t;

    int          errors = 0;
    int          redirects = 0;
    longint      cycle = 0;
    string       scene = "";
    reply_t      replies[$];
    logic [63:0] retired[$];
    bit          credit_spread = 1'b0;
    longint      credit_due[$];
    int unsigned credit_rng = 32'h2f6e2b1;

    function automatic void fail(string text);
        errors++;
        $display("ERROR cycle %0d, %s: %s", cycle, scene, text);
    endfunction

    // the owner's k-th word of the tile
    function automatic logic [11:0] word(int k);
        return 12'(8 * k + OWNER);
    endfunction

    function automatic logic [63:0] masked(logic [63:0] data, logic [7:0] mask);
        logic [63:0] value;
        for (int j = 0; j < 8; j++)
            value[8*j +: 8] = mask[j] ? data[8*j +: 8] : 8'd0;
        return value;
    endfunction

    // Replies and retired words are collected at the edge. Every reply returns
    // its credit a cycle later, as an idle crossbar would, or with credit_spread
    // one to three cycles later, one credit a cycle and in order.
    always @(posedge clk) begin
        reply_t reply;
        longint due;
        cycle++;
        if (hr_rep_out_valid) begin
            due = cycle + 1;
            if (credit_spread) begin
                credit_rng ^= credit_rng << 13;
                credit_rng ^= credit_rng >> 17;
                credit_rng ^= credit_rng << 5;
                due += credit_rng % 3;
            end
            if (credit_due.size() != 0 && due <= credit_due[$])
                due = credit_due[$] + 1;
            credit_due.push_back(due);
        end
        if (credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
            hr_rep_out_credit <= 1'b1;
            void'(credit_due.pop_front());
        end else begin
            hr_rep_out_credit <= 1'b0;
        end
        if (rst_n && hr_rep_out_valid) begin
            reply.dest = hr_rep_out_dest;
            reply.tag = hr_rep_out_tag;
            reply.void_flag = hr_rep_out_void;
            reply.parity = hr_rep_out_parity;
            reply.piece = hr_rep_out_piece;
            reply.data = hr_rep_out_data;
            reply.redirect = hr_rep_out_redirect;
            reply.distance = hr_rep_out_distance;
            reply.moved = hr_rep_out_moved;
            reply.cycle = cycle;
            replies.push_back(reply);
        end
        if (rst_n && ht_out_valid)
            retired.push_back(ht_out_data);
    end

    // Stimulus, applied on the falling edge for one cycle
    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic clear_inputs();
        hist_start = 1'b0;
        abort = 1'b0;
        hw_in_valid = 1'b0;
        hr_req_in_valid = 1'b0;
        hw_rec_in_valid = 1'b0;
    endtask

    task automatic start_tile(bit parity, int last = 32767);
        @(negedge clk);
        clear_inputs();
        hist_start = 1'b1;
        hist_last = 15'(last);
        hist_parity = parity;
        @(negedge clk);
        clear_inputs();
    endtask

    function automatic void put_write(logic [11:0] address, logic [7:0] mask, logic [63:0] data, bit parity);
        hw_in_valid = 1'b1;
        hw_in_word = address;
        hw_in_mask = mask;
        hw_in_data = data;
        hw_in_parity = parity;
    endfunction

    function automatic void put_read(int source, int tag, logic [11:0] address, logic [7:0] mask, bit parity);
        hr_req_in_valid = 1'b1;
        hr_req_in_source = 3'(source);
        hr_req_in_tag = TAG_BITS'(tag);
        hr_req_in_word = address;
        hr_req_in_mask = mask;
        hr_req_in_parity = parity;
        hr_req_in_piece = 1'b0;
    endfunction

    function automatic void put_record(logic [11:0] address, logic [7:0] mask, int distance, bit parity);
        hw_rec_in_valid = 1'b1;
        hw_rec_in_word = address;
        hw_rec_in_mask = mask;
        hw_rec_in_distance = 15'(distance);
        hw_rec_in_parity = parity;
    endfunction

    task automatic record(logic [11:0] address, logic [7:0] mask, int distance, bit parity);
        @(negedge clk);
        clear_inputs();
        put_record(address, mask, distance, parity);
        @(negedge clk);
        clear_inputs();
    endtask

    task automatic write(logic [11:0] address, logic [7:0] mask, logic [63:0] data, bit parity);
        @(negedge clk);
        clear_inputs();
        put_write(address, mask, data, parity);
        @(negedge clk);
        clear_inputs();
    endtask

    task automatic read(int source, int tag, logic [11:0] address, logic [7:0] mask, bit parity);
        @(negedge clk);
        clear_inputs();
        put_read(source, tag, address, mask, parity);
        @(negedge clk);
        clear_inputs();
    endtask

    task automatic set_pointer(int words, bit parity);
        @(negedge clk);
        ht_ptr = 13'(words);
        ht_parity = parity;
    endtask

    // Checks

    function automatic int find_reply(int dest, int tag);
        foreach (replies[i])
            if (replies[i].dest == dest && replies[i].tag == tag)
                return i;
        return NONE;
    endfunction

    task automatic expect_reply(int dest, int tag, bit void_flag, bit parity, logic [7:0] mask,
                                logic [63:0] data, int wait_cycles);
        int index = NONE;
        for (int n = 0; n <= wait_cycles && index == NONE; n++) begin
            index = find_reply(dest, tag);
            if (index == NONE)
                @(negedge clk);
        end
        if (index == NONE) begin
            fail($sformatf("no reply to group %0d tag %0d within %0d cycles", dest, tag, wait_cycles));
            return;
        end
        if (replies[index].redirect && !replies[index].void_flag)
            fail($sformatf("reply to group %0d tag %0d is a redirect of distance %0d, moved %02x",
                           dest, tag, replies[index].distance, replies[index].moved));
        else if (replies[index].void_flag != void_flag || replies[index].parity != parity)
            fail($sformatf("reply to group %0d tag %0d: void %b parity %b, expected void %b parity %b",
                           dest, tag, replies[index].void_flag, replies[index].parity, void_flag, parity));
        else if (!void_flag && masked(replies[index].data, mask) !== masked(data, mask))
            fail($sformatf("reply to group %0d tag %0d: bytes %016x of mask %02x, expected %016x",
                           dest, tag, masked(replies[index].data, mask), mask, masked(data, mask)));
        else
            $display("%s: reply to group %0d tag %0d in cycle %0d%s", scene, dest, tag, replies[index].cycle,
                     void_flag ? " (void)" : "");
        replies.delete(index);
    endtask

    // A redirect: the bytes of moved lie distance bytes back, the others of the mask are in data
    task automatic expect_redirect(int dest, int tag, int distance, logic [7:0] moved, logic [7:0] mask,
                                   logic [63:0] data, int wait_cycles);
        int index = NONE;
        for (int n = 0; n <= wait_cycles && index == NONE; n++) begin
            index = find_reply(dest, tag);
            if (index == NONE)
                @(negedge clk);
        end
        if (index == NONE) begin
            fail($sformatf("no redirect to group %0d tag %0d within %0d cycles", dest, tag, wait_cycles));
            return;
        end
        if (replies[index].void_flag || !replies[index].redirect)
            fail($sformatf("reply to group %0d tag %0d: void %b redirect %b, expected a redirect of distance %0d",
                           dest, tag, replies[index].void_flag, replies[index].redirect, distance));
        else if (replies[index].distance != distance || replies[index].moved !== moved)
            fail($sformatf("redirect to group %0d tag %0d: distance %0d moved %02x, expected distance %0d moved %02x",
                           dest, tag, replies[index].distance, replies[index].moved, distance, moved));
        else if (masked(replies[index].data, mask & ~moved) !== masked(data, mask & ~moved))
            fail($sformatf("redirect to group %0d tag %0d: bytes %016x, expected %016x", dest, tag,
                           masked(replies[index].data, mask & ~moved), masked(data, mask & ~moved)));
        else
            redirects++;
        replies.delete(index);
    endtask

    // A reply that is still owed must not have come
    task automatic expect_no_reply(int dest, int tag);
        int index = find_reply(dest, tag);
        if (index != NONE) begin
            fail($sformatf("group %0d tag %0d answered in cycle %0d (void %b) with %016x",
                           dest, tag, replies[index].cycle, replies[index].void_flag, replies[index].data));
            replies.delete(index);
        end
    endtask

    task automatic expect_retire(logic [63:0] data, int wait_cycles);
        for (int n = 0; n <= wait_cycles && retired.size() == 0; n++)
            @(negedge clk);
        if (retired.size() == 0) begin
            fail($sformatf("no word retired within %0d cycles, expected %016x", wait_cycles, data));
            return;
        end
        if (retired[0] !== data)
            fail($sformatf("word retired as %016x, expected %016x", retired[0], data));
        void'(retired.pop_front());
    endtask

    task automatic expect_no_retire();
        while (retired.size() != 0)
            fail($sformatf("word %016x retired", retired.pop_front()));
    endtask

    task automatic begin_scene(string name, bit parity);
        scene = name;
        set_pointer(0, parity);
        start_tile(parity);
    endtask

    task automatic end_scene();
        idle(10);
        expect_no_retire();
        if (replies.size() != 0)
            fail($sformatf("%0d replies nobody asked for", replies.size()));
        replies.delete();
    endtask

    // A read of a word 256 words past one in the window lands in the same
    // slot, and must wait for its own word.
    task automatic far_read();
        logic [63:0] first = 64'h0706_0504_0302_0100;
        logic [63:0] second = 64'h1716_1514_1312_1110;
        logic [63:0] far_first = 64'ha7a6_a5a4_a3a2_a1a0;
        logic [63:0] far_second = 64'hb7b6_b5b4_b3b2_b1b0;
        begin_scene("far read", 1'b0);

        // word 0 lacks byte 7, word 1 is complete but may not retire ahead of it
        write(word(0), 8'h7f, first, 1'b0);
        write(word(1), 8'hff, second, 1'b0);
        idle(8);
        expect_no_retire();

        // reads of words 32 and 33, whose slots hold words 0 and 1
        read(2, 5, word(33), 8'hff, 1'b0);
        read(3, 6, word(32), 8'h7f, 1'b0);
        read(4, 7, word(1), 8'hff, 1'b0);
        expect_reply(4, 7, 1'b0, 1'b0, 8'hff, second, 8);
        idle(40);
        expect_no_reply(2, 5);
        expect_no_reply(3, 6);

        // word 0 completes and both retire, the far reads still wait
        write(word(0), 8'h80, first, 1'b0);
        expect_retire(first, 8);
        expect_retire(second, 8);
        idle(20);
        expect_no_reply(2, 5);
        expect_no_reply(3, 6);

        // the packer moves on and the far words are written
        set_pointer(16, 1'b0);
        write(word(32), 8'hff, far_first, 1'b0);
        expect_reply(3, 6, 1'b0, 1'b0, 8'h7f, far_first, 8);
        write(word(33), 8'hff, far_second, 1'b0);
        expect_reply(2, 5, 1'b0, 1'b0, 8'hff, far_second, 8);

        // a retired word comes from its bank
        read(1, 3, word(0), 8'hff, 1'b0);
        expect_reply(1, 3, 1'b0, 1'b0, 8'hff, first, 8);
        end_scene();
    endtask

    // Writes and reads that reach the owner after an abort must leave
    // nothing behind for the next tile.
    task automatic abort_in_flight();
        logic [63:0] old_data = 64'h5a5a_5a5a_5a5a_5a5a;
        logic [63:0] stale_data = 64'hdead_beef_dead_beef;
        logic [63:0] zero_word = 64'h8786_8584_8382_8180;
        logic [63:0] one_word = 64'h9796_9594_9392_9190;
        begin_scene("abort", 1'b1);

        // a partly written word and a read parked on a word nobody wrote
        write(word(0), 8'h0f, old_data, 1'b1);
        read(2, 1, word(2), 8'hff, 1'b1);
        idle(6);
        expect_no_reply(2, 1);

        // abort, with a write and a read arriving in its own cycle
        @(negedge clk);
        clear_inputs();
        abort = 1'b1;
        put_write(word(4), 8'hff, old_data, 1'b1);
        put_read(5, 3, word(3), 8'hff, 1'b1);
        @(negedge clk);
        clear_inputs();

        // messages of the old tile still in the crossbar
        put_write(word(1), 8'hff, stale_data, 1'b1);
        @(negedge clk);
        clear_inputs();
        put_read(6, 2, word(3), 8'h0f, 1'b1);
        @(negedge clk);
        clear_inputs();
        put_write(word(0), 8'hf0, stale_data, 1'b1);
        @(negedge clk);
        clear_inputs();

        // the parked read is voided, the late one dropped
        expect_reply(2, 1, 1'b1, 1'b1, 8'h00, 64'd0, 6);
        idle(10);
        if (find_reply(5, 3) != NONE)
            expect_reply(5, 3, 1'b1, 1'b1, 8'h00, 64'd0, 0);
        expect_no_reply(6, 2);
        expect_no_retire();

        // the next tile starts while the packer still shows the old pointer
        set_pointer(20, 1'b1);
        start_tile(1'b0);
        idle(3);
        set_pointer(0, 1'b0);

        // half words must not retire with bytes left by the old tile
        write(word(0), 8'h0f, zero_word, 1'b0);
        write(word(1), 8'h0f, one_word, 1'b0);
        idle(20);
        expect_no_retire();

        // the queues of the late read and the voided one answer again
        read(6, 4, word(0), 8'h0f, 1'b0);
        expect_reply(6, 4, 1'b0, 1'b0, 8'h0f, zero_word, 8);
        read(2, 5, word(1), 8'h0f, 1'b0);
        expect_reply(2, 5, 1'b0, 1'b0, 8'h0f, one_word, 8);

        // old parity after the tile start: write dropped, read void
        write(word(0), 8'hf0, stale_data, 1'b1);
        read(6, 7, word(0), 8'h0f, 1'b1);
        expect_reply(6, 7, 1'b1, 1'b1, 8'h00, 64'd0, 8);
        read(6, 8, word(0), 8'h0f, 1'b0);
        expect_reply(6, 8, 1'b0, 1'b0, 8'h0f, zero_word, 8);
        idle(10);
        expect_no_retire();

        // the words complete with their own bytes
        write(word(0), 8'hf0, zero_word, 1'b0);
        expect_retire(zero_word, 8);
        write(word(1), 8'hf0, one_word, 1'b0);
        expect_retire(one_word, 8);
        end_scene();
    endtask

    // Forward records, two a slot: a read whose missing bytes one record of its word covers
    // is redirected at once, by the newer record first, and a third record replaces the
    // older one. Every window slot takes records in both of its entries.
    task automatic records();
        logic [63:0] data [WINDOW_SLOTS];
        begin_scene("records", 1'b0);

        // byte 0 of each word is written, and two records cover bytes 0 to 3 and 4 to 7
        for (int k = 0; k < WINDOW_SLOTS; k++) begin
            data[k] = {8{8'(k + 1)}} ^ 64'h0011_2233_4455_6677;
            write(word(k), 8'h01, data[k], 1'b0);
            record(word(k), 8'h0f, 64 + k, 1'b0);
            record(word(k), 8'hf0, 200 + 8 * k + 3, 1'b0);
        end
        idle(4);
        expect_no_retire();

        // bytes 1 to 3 come from the older record, 4 to 7 from the newer
        for (int k = 0; k < WINDOW_SLOTS; k++) begin
            read(k % 8, k % 16, word(k), 8'h0f, 1'b0);
            expect_redirect(k % 8, k % 16, 64 + k, 8'h0e, 8'h0f, data[k], 8);
            read(k % 8, k % 16, word(k), 8'hf1, 1'b0);
            expect_redirect(k % 8, k % 16, 200 + 8 * k + 3, 8'hf0, 8'hf1, data[k], 8);
        end

        // a third record takes the older one's place and leaves the newer
        for (int k = 0; k < WINDOW_SLOTS; k++)
            record(word(k), 8'h0e, 600 + k, 1'b0);
        for (int k = 0; k < WINDOW_SLOTS; k++) begin
            read((k + 3) % 8, k % 16, word(k), 8'h07, 1'b0);
            expect_redirect((k + 3) % 8, k % 16, 600 + k, 8'h06, 8'h07, data[k], 8);
            read((k + 3) % 8, k % 16, word(k), 8'hf0, 1'b0);
            expect_redirect((k + 3) % 8, k % 16, 200 + 8 * k + 3, 8'hf0, 8'hf0, data[k], 8);
        end
        $display("%s: %0d of %0d redirects as expected", scene, redirects, 4 * WINDOW_SLOTS);
        end_scene();
    endtask

    // Piece turns. The owner's round-robin over its 16 queue heads lets at most 15 other
    // replies out between a piece's arrival and its own, from the window or from a bank.
    localparam int TURN_LIMIT = 15;
    localparam int READS_EACH = 4;
    localparam int PIECE = READS_EACH;
    localparam int LINGER = 24;
    localparam int NEWEST = 8;
    int          write_every;
    int          window_share;
    localparam int ANSWER_LIMIT = 400;
    localparam int TILE_CYCLE_LIMIT = 4000;

    typedef struct {
        bit          busy;
        bit          sent;
        int          tag;
        int          word;
        logic [7:0]  mask;
        longint      due;
        longint      arrival;
        int          passed;
    } request_t;

    request_t    asked [8][READS_EACH + 1];
    int unsigned turn_rng = 32'h5eed_0005;
    int          retired_words = 0;
    int          reads_answered = 0;
    int          pieces_answered [2] = '{0, 0};
    int          most_passed [2] = '{0, 0};
    string       most_passed_text [2] = '{"none", "none"};
    int          turn_faults = 0;

    function automatic int draw(int limit);
        turn_rng ^= turn_rng << 13;
        turn_rng ^= turn_rng >> 17;
        turn_rng ^= turn_rng << 5;
        return int'(turn_rng % limit);
    endfunction

    function automatic logic [63:0] turn_data(int tile, int k);
        return (64'h9e37_79b9_7f4a_7c15 * 64'(k + 1)) ^ {32'(tile), 32'(k)};
    endfunction

    function automatic string asked_text(int source, int entry);
        return $sformatf("%s of group %0d tag %0d for owner word %0d", (entry == PIECE) ? "piece" : "read",
                         source, asked[source][entry].tag, asked[source][entry].word);
    endfunction

    // Every reply is matched to its request and counted against every piece still waiting.
    // A piece whose word has not retired by its reply was answered from the window.
    function automatic void take_turn_replies(int tile, bit parity);
        reply_t reply;
        int     entry;
        int     s;
        bit     window;
        while (replies.size() != 0) begin
            reply = replies.pop_front();
            s = reply.dest;
            entry = -1;
            for (int e = 0; e <= PIECE; e++)
                if (asked[s][e].busy && asked[s][e].sent && asked[s][e].tag == reply.tag && (e == PIECE) == reply.piece)
                    entry = e;
            if (entry < 0) begin
                fail($sformatf("reply to group %0d tag %0d piece %b that nobody waits for", s, reply.tag, reply.piece));
                continue;
            end
            if (reply.void_flag || reply.redirect || reply.parity != parity)
                fail($sformatf("%s: void %b redirect %b parity %b", asked_text(s, entry), reply.void_flag,
                               reply.redirect, reply.parity));
            else if (masked(reply.data, asked[s][entry].mask) !== masked(turn_data(tile, asked[s][entry].word), asked[s][entry].mask))
                fail($sformatf("%s: bytes %016x of mask %02x, expected %016x", asked_text(s, entry),
                               masked(reply.data, asked[s][entry].mask), asked[s][entry].mask,
                               masked(turn_data(tile, asked[s][entry].word), asked[s][entry].mask)));

            for (int g = 0; g < 8; g++)
                if (asked[g][PIECE].busy && asked[g][PIECE].sent && asked[g][PIECE].arrival < reply.cycle
                    && !(g == s && entry == PIECE))
                    asked[g][PIECE].passed++;

            if (entry == PIECE) begin
                window = asked[s][PIECE].word >= retired_words;
                pieces_answered[window]++;
                if (asked[s][PIECE].passed > most_passed[window]) begin
                    most_passed[window] = asked[s][PIECE].passed;
                    most_passed_text[window] = $sformatf("%s in tile %0d, answered %0d cycles after it arrived",
                                                         asked_text(s, PIECE), tile, reply.cycle - asked[s][PIECE].arrival);
                end
                if (asked[s][PIECE].passed > TURN_LIMIT) begin
                    turn_faults++;
                    if (turn_faults <= 10)
                        fail($sformatf("%s %s: %0d other replies left the owner before its own, %0d cycles after it arrived",
                                       asked_text(s, PIECE), window ? "in the window" : "in a bank",
                                       asked[s][PIECE].passed, reply.cycle - asked[s][PIECE].arrival));
                end
            end else begin
                reads_answered++;
            end
            asked[s][entry].busy = 1'b0;
            asked[s][entry].due = reply.cycle + 3 + draw(4);
        end
    endfunction

    // One tile. The owner's words are written in order and the packer's pointer stays LINGER
    // words behind the writes, so the newest complete words wait in the window. Reads and
    // pieces name words written at least two cycles before: a first read a window word one
    // time in four and a piece one time in two, among the NEWEST words, else one of the last
    // 48 retired.
    task automatic turns_tile(int tile, int size);
        bit     parity = 1'(tile);
        int     beats = (size + 31) / 32;
        int     words = (4 * beats - 1 - OWNER) / 8 + 1;
        int     written = 0;
        int     pointer;
        int     next_source = 0;
        int     sender;
        int     entry;
        int     newest;
        bit     waiting;
        longint start_cycle;

        foreach (asked[s, e]) begin
            asked[s][e].busy = 1'b0;
            asked[s][e].due = 0;
            asked[s][e].tag = (e == PIECE) ? 8 : e;
        end
        retired_words = 0;
        set_pointer(0, parity);
        start_tile(parity, size - 1);
        start_cycle = cycle;

        forever begin
            @(negedge clk);
            clear_inputs();
            while (retired.size() != 0) begin
                logic [63:0] value = retired.pop_front();
                if (retired_words >= words)
                    fail($sformatf("tile %0d: word %016x retired past the tile end", tile, value));
                else if (value !== turn_data(tile, retired_words))
                    fail($sformatf("tile %0d: owner word %0d retired as %016x, expected %016x", tile, retired_words,
                                   value, turn_data(tile, retired_words)));
                retired_words++;
            end
            take_turn_replies(tile, parity);

            waiting = 1'b0;
            foreach (asked[s, e]) begin
                if (asked[s][e].busy && asked[s][e].sent && cycle - asked[s][e].arrival > ANSWER_LIMIT) begin
                    fail($sformatf("%s: no reply %0d cycles after it arrived", asked_text(s, e), ANSWER_LIMIT));
                    return;
                end
                waiting |= asked[s][e].busy;
            end
            if (written == words && retired_words == words && !waiting)
                break;
            if (cycle - start_cycle > TILE_CYCLE_LIMIT) begin
                fail($sformatf("tile %0d still busy after %0d cycles: %0d of %0d words written, %0d retired",
                               tile, TILE_CYCLE_LIMIT, written, words, retired_words));
                return;
            end

            // writer and packer
            if (written < words && cycle % write_every == 0) begin
                put_write(word(written), 8'hff, turn_data(tile, written), parity);
                written++;
            end
            pointer = (written == words) ? 4 * beats : 8 * ((written > LINGER) ? written - LINGER : 0);
            ht_ptr = 13'(pointer);
            ht_parity = parity;

            // new requests
            newest = written - 2 - retired_words;
            if (newest > NEWEST)
                newest = NEWEST;
            if (written < words && retired_words >= 2) begin
                foreach (asked[s, e]) begin
                    if (s == OWNER || asked[s][e].busy || asked[s][e].due > cycle)
                        continue;
                    if (newest > 0 && draw(4) < ((e == PIECE) ? window_share : 1))
                        asked[s][e].word = written - 2 - draw(newest);
                    else
                        asked[s][e].word = retired_words - 1 - draw((retired_words < 48) ? retired_words : 48);
                    asked[s][e].mask = 8'(1 + draw(255));
                    if (e == PIECE)
                        asked[s][e].tag = 8 + (asked[s][e].tag + 1) % 8;
                    asked[s][e].busy = 1'b1;
                    asked[s][e].sent = 1'b0;
                    asked[s][e].passed = 0;
                end
            end

            // one request a cycle, round-robin over the groups, a group's piece ahead of its reads
            sender = -1;
            for (int k = 0; k < 8 && sender < 0; k++) begin
                int s = (next_source + k) % 8;
                for (int e = PIECE; e >= 0 && sender < 0; e--)
                    if (asked[s][e].busy && !asked[s][e].sent) begin
                        sender = s;
                        entry = e;
                    end
            end
            if (sender >= 0) begin
                put_read(sender, asked[sender][entry].tag, word(asked[sender][entry].word), asked[sender][entry].mask, parity);
                hr_req_in_piece = (entry == PIECE);
                asked[sender][entry].sent = 1'b1;
                asked[sender][entry].arrival = cycle + 1;
                next_source = (sender + 1) % 8;
            end
        end
        $display("%s: tile %0d of %0d bytes done in %0d cycles", scene, tile, size, cycle - start_cycle);
    endtask

    // Two tiles at one owner, each piece held to the bound of other replies
    task automatic turns(string name, int first_tile, int every, int share);
        scene = name;
        write_every = every;
        window_share = share;
        reads_answered = 0;
        pieces_answered = '{0, 0};
        most_passed = '{0, 0};
        most_passed_text = '{"none", "none"};
        turn_faults = 0;
        credit_spread = 1'b1;
        turns_tile(first_tile, 12000);
        idle(4);
        turns_tile(first_tile + 1, 8992);
        clear_inputs();
        idle(10);
        expect_no_retire();
        if (replies.size() != 0)
            fail($sformatf("%0d replies nobody asked for", replies.size()));
        replies.delete();
        credit_spread = 1'b0;
        $display("%s: %0d reads and %0d pieces answered, %0d of the pieces from the window", scene,
                 reads_answered, pieces_answered[0] + pieces_answered[1], pieces_answered[1]);
        $display("%s: window pieces waited for at most %0d other replies, %s", scene, most_passed[1], most_passed_text[1]);
        $display("%s: bank pieces waited for at most %0d other replies, %s", scene, most_passed[0], most_passed_text[0]);
        if (turn_faults != 0)
            fail($sformatf("%0d of %0d pieces waited for more than %0d other replies",
                           turn_faults, pieces_answered[0] + pieces_answered[1], TURN_LIMIT));
    endtask

    initial begin
        string run;
        if (!$value$plusargs("test=%s", run))
            run = "all";
        idle(4);
        rst_n = 1'b1;
        idle(10);
        if (run == "all" || run == "far_read")
            far_read();
        if (run == "all" || run == "abort")
            abort_in_flight();
        if (run == "all" || run == "records")
            records();
        if (run == "all" || run == "piece_turns")
            turns("piece turns", 0, 3, 2);
        // a word written and retired every cycle, so each bank takes a retire write every
        // other cycle, and every piece names a retired word
        if (run == "all" || run == "bank_turns")
            turns("bank turns", 2, 1, 0);
        idle(5);
        if (errors == 0) begin
            $display("history_owner_tb: PASS");
        end else begin
            $display("history_owner_tb: FAIL, %0d errors", errors);
            $error("%0d check(s) failed", errors);
        end
        $finish;
    end

endmodule
