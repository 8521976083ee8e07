// History owner of one lane group, driven at the group's own ports
`timescale 1ns/1ps

module group_history_tb;

    localparam int OWNER = 6;
    localparam int WINDOW_SLOTS = 32;
    localparam int SOURCES = 8;
    localparam int NONE = -1;
    localparam int TURN_LIMIT = 15;
    localparam int CYCLE_LIMIT = 60000;

    // From the request on the group's pins to the reply on them: registered at the owner's
    // port, found answerable, chosen and registered at the reply port.
    localparam int ROUND_TRIP = 3;

    // clock, the low phase takes the odd picosecond
    real  period_ns = 1.111;
    logic clk = 1'b0;

    initial begin
        real high_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        forever begin
            #(period_ns - high_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // group inputs
    logic        rst_n = 1'b0;
    logic        tw_valid = 1'b0;
    logic [2:0]  tw_op = 3'd0;
    logic [63:0] tw_data = 64'd0;
    logic [12:0] ht_ptr = 13'd0;
    logic        ht_parity = 1'b0;
    logic        hw_in_valid = 1'b0;
    logic [11:0] hw_in_word = 12'd0;
    logic [7:0]  hw_in_mask = 8'd0;
    logic [63:0] hw_in_data = 64'd0;
    logic        hw_in_parity = 1'b0;
    logic        hw_rec_in_valid = 1'b0;
    logic [11:0] hw_rec_in_word = 12'd0;
    logic [7:0]  hw_rec_in_mask = 8'd0;
    logic [14:0] hw_rec_in_distance = 15'd0;
    logic        hw_rec_in_parity = 1'b0;
    logic        hr_req_in_valid = 1'b0;
    logic [11:0] hr_req_in_word = 12'd0;
    logic [7:0]  hr_req_in_mask = 8'd0;
    logic [2:0]  hr_req_in_source = 3'd0;
    logic [4:0]  hr_req_in_tag = 5'd0;
    logic        hr_req_in_piece = 1'b0;
    logic        hr_req_in_parity = 1'b0;
    logic        hr_rep_out_credit = 1'b0;
    logic        hw_out_credit = 1'b0;
    logic        hw_rec_out_credit = 1'b0;
    logic        hr_req_out_credit = 1'b0;

    // group outputs
    wire         hw_out_valid;
    wire         hw_rec_out_valid;
    wire         hr_req_out_valid;
    wire         hr_rep_out_valid;
    wire  [2:0]  hr_rep_out_dest;
    wire  [4:0]  hr_rep_out_tag;
    wire         hr_rep_out_void;
    wire         hr_rep_out_parity;
    wire  [63:0] hr_rep_out_data;
    wire         hr_rep_out_piece;
    wire         hr_rep_out_redirect;
    wire  [14:0] hr_rep_out_distance;
    wire  [7:0]  hr_rep_out_moved;
    wire         ht_out_valid;
    wire  [63:0] ht_out_data;

    lane_group dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .scan_in             (16'd0),
        .scan_out            (),
        .rf_word             (256'd0),
        .rf_sel              (32'd0),
        .rr_valid            (),
        .rr_len              (),
        .rr_dist             (),
        .rr_refill           (),
        .rr_eob              (),
        .rr_err              (),
        .ro_valid            (1'b0),
        .ro_first            (1'b0),
        .ro_mask             (4'd0),
        .ro_base             (16'd0),
        .ro_credit           (4'd0),
        .tw_valid            (tw_valid),
        .tw_op               (tw_op),
        .tw_addr             (8'd0),
        .tw_data             (tw_data),
        .hw_out_valid        (hw_out_valid),
        .hw_out_word         (),
        .hw_out_mask         (),
        .hw_out_data         (),
        .hw_out_parity       (),
        .hw_out_credit       (hw_out_credit),
        .hw_in_valid         (hw_in_valid),
        .hw_in_word          (hw_in_word),
        .hw_in_mask          (hw_in_mask),
        .hw_in_data          (hw_in_data),
        .hw_in_parity        (hw_in_parity),
        .hw_rec_out_valid    (hw_rec_out_valid),
        .hw_rec_out_word     (),
        .hw_rec_out_mask     (),
        .hw_rec_out_distance (),
        .hw_rec_out_parity   (),
        .hw_rec_out_credit   (hw_rec_out_credit),
        .hw_rec_in_valid     (hw_rec_in_valid),
        .hw_rec_in_word      (hw_rec_in_word),
        .hw_rec_in_mask      (hw_rec_in_mask),
        .hw_rec_in_distance  (hw_rec_in_distance),
        .hw_rec_in_parity    (hw_rec_in_parity),
        .hr_req_out_valid    (hr_req_out_valid),
        .hr_req_out_word     (),
        .hr_req_out_mask     (),
        .hr_req_out_tag      (),
        .hr_req_out_piece    (),
        .hr_req_out_parity   (),
        .hr_req_out_credit   (hr_req_out_credit),
        .hr_req_in_valid     (hr_req_in_valid),
        .hr_req_in_word      (hr_req_in_word),
        .hr_req_in_mask      (hr_req_in_mask),
        .hr_req_in_source    (hr_req_in_source),
        .hr_req_in_tag       (hr_req_in_tag),
        .hr_req_in_piece     (hr_req_in_piece),
        .hr_req_in_parity    (hr_req_in_parity),
        .hr_rep_out_valid    (hr_rep_out_valid),
        .hr_rep_out_dest     (hr_rep_out_dest),
        .hr_rep_out_tag      (hr_rep_out_tag),
        .hr_rep_out_void     (hr_rep_out_void),
        .hr_rep_out_parity   (hr_rep_out_parity),
        .hr_rep_out_data     (hr_rep_out_data),
        .hr_rep_out_piece    (hr_rep_out_piece),
        .hr_rep_out_redirect (hr_rep_out_redirect),
        .hr_rep_out_distance (hr_rep_out_distance),
        .hr_rep_out_moved    (hr_rep_out_moved),
        .hr_rep_out_credit   (hr_rep_out_credit),
        .hr_rep_in_valid     (1'b0),
        .hr_rep_in_tag       (5'd0),
        .hr_rep_in_void      (1'b0),
        .hr_rep_in_parity    (1'b0),
        .hr_rep_in_data      (64'd0),
        .hr_rep_in_piece     (1'b0),
        .hr_rep_in_redirect  (1'b0),
        .hr_rep_in_distance  (15'd0),
        .hr_rep_in_moved     (8'd0),
        .ht_out_valid        (ht_out_valid),
        .ht_out_data         (ht_out_data),
        .ht_ptr              (ht_ptr),
        .ht_parity           (ht_parity),
        .ht_owner            (3'(OWNER)),
        .er_done             (),
        .er_fail             ()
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
        int          cycle;
    } reply_t;

    typedef enum int { DATA, REDIRECT, MISS, VOID } kind_t;

    int          cycle = 0;
    string       scene = "start";
    bit          failed = 1'b0;
    reply_t      replies[$];
    logic [63:0] retired[$];
    int          retire_total = 0;
    int          retired_at[int];
    bit          credit_spread = 1'b0;
    int          credit_due[$];
    int unsigned credit_rng = 32'h1b87_3593;
    int unsigned rng = 32'h5eed_0006;

    function automatic void fail(string text);
        if (failed)
            return;
        failed = 1'b1;
        $display("BENCH FAIL %s, cycle %0d: %s", scene, cycle, text);
        $error("group_history_tb: %s", text);
        $finish;
    endfunction

    function automatic int draw(int limit);
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return int'(rng % limit);
    endfunction

    // the owner's k-th word of the tile
    function automatic logic [11:0] word(int k);
        return 12'(8 * k + OWNER);
    endfunction

    function automatic logic [63:0] word_data(int tile, int k);
        return (64'h9e37_79b9_7f4a_7c15 * 64'(k + 1)) ^ {32'(tile), 32'(k)};
    endfunction

    function automatic logic [63:0] masked(logic [63:0] data, logic [7:0] mask);
        logic [63:0] value;
        for (int j = 0; j < 8; j++)
            value[8*j +: 8] = mask[j] ? data[8*j +: 8] : 8'd0;
        return value;
    endfunction

    // Replies, retired words and credits. A reply's credit returns in the next cycle, or
    // with credit_spread one to three cycles later, one a cycle and in order.
    always @(posedge clk) begin
        reply_t reply;
        int due;
        cycle++;
        if (cycle > CYCLE_LIMIT)
            fail($sformatf("watchdog, no end after %0d cycles", CYCLE_LIMIT));

        hw_out_credit <= rst_n && hw_out_valid;
        hw_rec_out_credit <= rst_n && hw_rec_out_valid;
        hr_req_out_credit <= rst_n && hr_req_out_valid;

        if (!rst_n) begin
            credit_due.delete();
        end else if (hr_rep_out_valid) begin
            due = cycle + 1;
            if (credit_spread) begin
                credit_rng ^= credit_rng << 13;
                credit_rng ^= credit_rng >> 17;
                credit_rng ^= credit_rng << 5;
                due += int'(credit_rng % 3);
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
            reply.dest = int'(hr_rep_out_dest);
            reply.tag = int'(hr_rep_out_tag);
            reply.void_flag = hr_rep_out_void;
            reply.parity = hr_rep_out_parity;
            reply.piece = hr_rep_out_piece;
            reply.data = hr_rep_out_data;
            reply.redirect = hr_rep_out_redirect;
            reply.distance = int'(hr_rep_out_distance);
            reply.moved = hr_rep_out_moved;
            reply.cycle = cycle;
            replies.push_back(reply);
        end
        if (rst_n && ht_out_valid) begin
            retired.push_back(ht_out_data);
            retired_at[cycle] = retire_total;
            retire_total++;
        end
    end

    // Stimulus. Inputs change on the falling edge, so a message put now is registered at
    // the group's port on edge cycle + 1.
    task automatic next_cycle();
        @(negedge clk);
        tw_valid = 1'b0;
        hw_in_valid = 1'b0;
        hw_rec_in_valid = 1'b0;
        hr_req_in_valid = 1'b0;
        hr_req_in_piece = 1'b0;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) next_cycle();
    endtask

    function automatic void put_write(int k, logic [7:0] mask, logic [63:0] data, bit parity);
        hw_in_valid = 1'b1;
        hw_in_word = word(k);
        hw_in_mask = mask;
        hw_in_data = data;
        hw_in_parity = parity;
    endfunction

    function automatic void put_record(int k, logic [7:0] mask, int distance, bit parity);
        hw_rec_in_valid = 1'b1;
        hw_rec_in_word = word(k);
        hw_rec_in_mask = mask;
        hw_rec_in_distance = 15'(distance);
        hw_rec_in_parity = parity;
    endfunction

    function automatic void put_read(int source, int tag, int k, logic [7:0] mask, bit parity, bit piece);
        hr_req_in_valid = 1'b1;
        hr_req_in_source = 3'(source);
        hr_req_in_tag = 5'(tag);
        hr_req_in_word = word(k);
        hr_req_in_mask = mask;
        hr_req_in_parity = parity;
        hr_req_in_piece = piece;
    endfunction

    task automatic put_command(int op, logic [63:0] data);
        tw_valid = 1'b1;
        tw_op = 3'(op);
        tw_data = data;
    endtask

    // History tile start; the packer's pointer follows a cycle later
    task automatic start_tile(bit parity, int last);
        next_cycle();
        put_command(4, {48'd0, parity, 15'(last)});
        retired.delete();
        retired_at.delete();
        retire_total = 0;
        next_cycle();
        ht_ptr = 13'd0;
        ht_parity = parity;
    endtask

    task automatic begin_scene(string name);
        scene = name;
        next_cycle();
        rst_n = 1'b0;
        credit_spread = 1'b0;
        ht_ptr = 13'd0;
        ht_parity = 1'b0;
        idle(4);
        rst_n = 1'b1;
        idle(10);
        replies.delete();
    endtask

    task automatic end_scene();
        idle(10);
        if (retired.size() != 0)
            fail($sformatf("word %016x retired that nobody completed", retired[0]));
        if (replies.size() != 0)
            fail($sformatf("%0d replies nobody waits for, the first to group %0d tag %0d", replies.size(),
                           replies[0].dest, replies[0].tag));
    endtask

    function automatic int find_reply(int dest, int tag, bit piece);
        foreach (replies[i])
            if (replies[i].dest == dest && replies[i].tag == tag && replies[i].piece == piece)
                return i;
        return NONE;
    endfunction

    function automatic string kind_text(kind_t kind);
        case (kind)
            DATA:     return "data";
            REDIRECT: return "redirect";
            MISS:     return "miss";
            default:  return "void";
        endcase
    endfunction

    function automatic string request_text(bit piece);
        if (piece)
            return "piece";
        return "read";
    endfunction

    function automatic string reply_text(reply_t reply);
        return $sformatf("void %b redirect %b parity %b piece %b distance %0d moved %02x data %016x",
                         reply.void_flag, reply.redirect, reply.parity, reply.piece, reply.distance,
                         reply.moved, reply.data);
    endfunction

    // kind, parity and bytes of one reply
    function automatic void check_reply(string what, reply_t reply, kind_t kind, bit parity, logic [7:0] mask,
                                        logic [63:0] data, int distance = 0, logic [7:0] moved = 8'h00);
        bit void_flag = (kind == MISS || kind == VOID);
        bit redirect = (kind == MISS || kind == REDIRECT);
        logic [7:0] present = (kind == REDIRECT) ? mask & ~moved : mask;
        if (reply.void_flag != void_flag || reply.redirect != redirect || reply.parity != parity)
            fail($sformatf("%s: expected a %s reply of parity %b, got %s", what, kind_text(kind), parity,
                           reply_text(reply)));
        else if (kind == REDIRECT && (reply.distance != distance || reply.moved !== moved))
            fail($sformatf("%s: expected distance %0d moved %02x, got %s", what, distance, moved, reply_text(reply)));
        else if ((kind == DATA || kind == REDIRECT) && masked(reply.data, present) !== masked(data, present))
            fail($sformatf("%s: bytes %016x of mask %02x, expected %016x", what, masked(reply.data, present),
                           present, masked(data, present)));
    endfunction

    // reply to one request, at most limit cycles after its port edge
    task automatic take_reply(string what, int dest, int tag, bit piece, int port_edge, int limit,
                              output reply_t reply);
        int index = find_reply(dest, tag, piece);
        while (index == NONE && !failed) begin
            if (cycle > port_edge + limit) begin
                fail($sformatf("%s: no reply to group %0d tag %0d within %0d cycles", what, dest, tag, limit));
                return;
            end
            next_cycle();
            index = find_reply(dest, tag, piece);
        end
        if (failed)
            return;
        reply = replies[index];
        replies.delete(index);
    endtask

    // records in both entries of every window slot
    int probes = 0;
    int redirects_seen = 0;

    task automatic probe(string what, int k, bit piece, logic [7:0] mask, kind_t kind, logic [63:0] data,
                         int distance = 0, logic [7:0] moved = 8'h00);
        reply_t reply;
        int     port_edge;
        int     source = (k + probes) % SOURCES;
        int     tag = probes % 32;
        string  text = $sformatf("slot %0d, %s (%s of mask %02x)", k, what, request_text(piece), mask);
        probes++;
        put_read(source, tag, k, mask, 1'b0, piece);
        port_edge = cycle + 1;
        take_reply(text, source, tag, piece, port_edge, 12, reply);
        if (failed)
            return;
        check_reply(text, reply, kind, 1'b0, mask, data, distance, moved);
        if (reply.cycle - port_edge != ROUND_TRIP)
            fail($sformatf("%s: answered %0d cycles after it reached the port, a window reply takes %0d",
                           text, reply.cycle - port_edge, ROUND_TRIP));
        if (kind == REDIRECT)
            redirects_seen++;
        if (replies.size() != 0)
            fail($sformatf("%s: a second reply, to group %0d tag %0d", text, replies[0].dest, replies[0].tag));
    endtask

    task automatic records();
        logic [63:0] data;
        int          older;
        int          newer;
        int          third;
        int          fourth;
        begin_scene("records");
        start_tile(1'b0, 32767);
        probes = 0;
        redirects_seen = 0;

        for (int k = 0; k < WINDOW_SLOTS && !failed; k++) begin
            data = word_data(7, k);
            older = 9 + k;
            newer = 140 + 3 * k;
            third = 300 + 5 * k;
            fourth = 480 + k;

            // byte 0 written, answered from the window
            next_cycle();
            put_write(k, 8'h01, data, 1'b0);
            next_cycle();
            next_cycle();
            probe("written byte", k, 1'b0, 8'h01, DATA, data);

            // a record arriving with the read is seen by it
            next_cycle();
            put_record(k, 8'h0e, older, 1'b0);
            probe("record with the read", k, 1'b0, 8'h0f, REDIRECT, data, older, 8'h0e);
            next_cycle();
            probe("one record", k, 1'b0, 8'h03, REDIRECT, data, older, 8'h02);

            // second record: the older covers alone, or both do
            next_cycle();
            put_record(k, 8'hf6, newer, 1'b0);
            idle(2);
            probe("older of two covers", k, 1'b0, 8'h09, REDIRECT, data, older, 8'h08);
            next_cycle();
            probe("both of two cover", k, 1'b0, 8'h07, REDIRECT, data, newer, 8'h06);
            next_cycle();
            probe("newer of two covers", k, 1'b1, 8'h47, REDIRECT, data, newer, 8'h46);

            // a third record takes the older one's place
            next_cycle();
            put_record(k, 8'h38, third, 1'b0);
            idle(2);
            probe("older after a third covers", k, 1'b0, 8'h05, REDIRECT, data, newer, 8'h04);
            next_cycle();
            probe("both after a third cover", k, 1'b0, 8'h11, REDIRECT, data, third, 8'h10);
            next_cycle();
            probe("both after a third cover", k, 1'b1, 8'h31, REDIRECT, data, third, 8'h30);
            next_cycle();
            probe("replaced record", k, 1'b1, 8'h0b, MISS, data);

            // records of the other parity, outside the window or too far are dropped
            next_cycle();
            put_record(k, 8'hfe, 50, 1'b1);
            next_cycle();
            put_record(k + WINDOW_SLOTS, 8'hfe, 60, 1'b0);
            next_cycle();
            put_record(k, 8'hfe, 1024 + k, 1'b0);
            idle(2);
            probe("dropped records", k, 1'b1, 8'h0b, MISS, data);

            // a fourth record replaces the second, in the other entry
            next_cycle();
            put_record(k, 8'h02, fourth, 1'b0);
            idle(2);
            probe("newer after a fourth covers", k, 1'b0, 8'h03, REDIRECT, data, fourth, 8'h02);
            next_cycle();
            probe("older after a fourth covers", k, 1'b0, 8'h09, REDIRECT, data, third, 8'h08);
        end
        if (failed)
            return;

        // Records of every slot at once. Each round fills all 32 slots before the first probe,
        // so every record must outlive the records of the other slots.
        start_tile(1'b0, 32767);
        for (int k = 0; k < WINDOW_SLOTS; k++) begin
            next_cycle();
            put_write(k, 8'h01, word_data(8, k), 1'b0);
            put_record(k, 8'h1e, 20 + k, 1'b0);
        end

        // The last record of a round meets no later one, so the second records go in from the
        // top slot down and end on slot 0, whose second record the next round checks again.
        for (int k = WINDOW_SLOTS - 2; k >= 0; k -= 2) begin
            next_cycle();
            put_record(k, 8'hf0, 200 + 3 * k, 1'b0);
        end
        idle(2);

        // one record in the odd slots, two in the even ones
        for (int k = 0; k < WINDOW_SLOTS && !failed; k++) begin
            data = word_data(8, k);
            older = 20 + k;
            newer = 200 + 3 * k;
            next_cycle();
            if (k % 2 == 1) begin
                probe("lone record among all slots", k, 1'b1, 8'h0f, REDIRECT, data, older, 8'h0e);
                next_cycle();
                probe("lone record short among all slots", k, 1'b1, 8'h21, MISS, data);
            end else begin
                probe("older of two among all slots", k, 1'b1, 8'h07, REDIRECT, data, older, 8'h06);
                next_cycle();
                probe("newer of two among all slots", k, 1'b0, 8'hc1, REDIRECT, data, newer, 8'hc0);
                next_cycle();
                probe("both of two among all slots", k, 1'b0, 8'h11, REDIRECT, data, newer, 8'h10);
            end
        end
        if (failed)
            return;

        // Second round, from the top slot down: a second record in the odd slots and a third,
        // in place of the first, in the even ones. Slot 0's record comes last, in the entry
        // the first round checked.
        for (int k = WINDOW_SLOTS - 1; k >= 0; k--) begin
            next_cycle();
            if (k % 2 == 1)
                put_record(k, 8'h38, 300 + 5 * k, 1'b0);
            else
                put_record(k, 8'h1c, 400 + 2 * k, 1'b0);
        end
        idle(2);

        // two records in every slot
        for (int k = 0; k < WINDOW_SLOTS && !failed; k++) begin
            data = word_data(8, k);
            next_cycle();
            if (k % 2 == 1) begin
                older = 20 + k;
                newer = 300 + 5 * k;
                probe("older of two, all slots full", k, 1'b1, 8'h03, REDIRECT, data, older, 8'h02);
                next_cycle();
                probe("newer of two, all slots full", k, 1'b0, 8'h21, REDIRECT, data, newer, 8'h20);
                next_cycle();
                probe("both of two, all slots full", k, 1'b0, 8'h19, REDIRECT, data, newer, 8'h18);
            end else begin
                older = 200 + 3 * k;
                newer = 400 + 2 * k;
                probe("older of two, all slots full", k, 1'b1, 8'hc1, REDIRECT, data, older, 8'hc0);
                next_cycle();
                probe("newer of two, all slots full", k, 1'b0, 8'h0d, REDIRECT, data, newer, 8'h0c);
                next_cycle();
                probe("both of two, all slots full", k, 1'b1, 8'h11, REDIRECT, data, newer, 8'h10);
                next_cycle();
                probe("replaced record, all slots full", k, 1'b1, 8'h03, MISS, data);
            end
        end
        if (failed)
            return;
        $display("%s: %0d reads and pieces at the owner, %0d redirects, all in %0d cycles from the port", scene,
                 probes, redirects_seen, ROUND_TRIP);
        end_scene();
    endtask

    // Writer and packer of one tile: the owner's words are written in order, one a cycle,
    // and the packer's pointer stays LINGER words behind the writes.
    localparam int LINGER = 24;
    int tile_number;
    bit tile_parity;
    int tile_beats;
    int tile_words;
    int written;
    int retired_words;

    task automatic open_tile(int tile, int size);
        tile_number = tile;
        tile_parity = 1'(tile);
        tile_beats = (size + 31) / 32;
        tile_words = (4 * tile_beats - 1 - OWNER) / 8 + 1;
        written = 0;
        retired_words = 0;
        start_tile(tile_parity, size - 1);
    endtask

    function automatic void writer_step();
        while (retired.size() != 0) begin
            logic [63:0] value = retired.pop_front();
            if (retired_words >= tile_words)
                fail($sformatf("tile %0d: word %016x retired past the tile end", tile_number, value));
            else if (value !== word_data(tile_number, retired_words))
                fail($sformatf("tile %0d: owner word %0d retired as %016x, expected %016x", tile_number,
                               retired_words, value, word_data(tile_number, retired_words)));
            retired_words++;
        end
        if (written < tile_words) begin
            put_write(written, 8'hff, word_data(tile_number, written), tile_parity);
            written++;
        end
        if (written == tile_words)
            ht_ptr = 13'(4 * tile_beats);
        else
            ht_ptr = 13'(8 * ((written > LINGER) ? written - LINGER : 0));
        ht_parity = tile_parity;
    endfunction

    // Bank turns. Each piece must be answered after at most 15 other replies have left the
    // port since it reached the head of its piece queue.
    localparam int READS_EACH = 4;
    localparam int PIECE = READS_EACH;
    localparam int NEWEST = 8;
    localparam int ANSWER_LIMIT = 400;
    localparam int TILE_CYCLE_LIMIT = 4000;

    typedef struct {
        bit          busy;
        bit          sent;
        int          tag;
        int          word;
        logic [7:0]  mask;
        int      due;
        int      arrival;
        int          passed;
    } request_t;

    request_t asked [SOURCES][READS_EACH + 1];
    int       reads_answered;
    int       pieces_answered [2];
    int       most_passed [2];
    string    most_passed_text [2];
    int       turn_faults;
    string    window_text [2] = '{"a bank", "the window"};
    string    first_turn_fault;

    function automatic string asked_text(int source, int entry);
        return $sformatf("%s of group %0d tag %0d for owner word %0d", request_text(entry == PIECE),
                         source, asked[source][entry].tag, asked[source][entry].word);
    endfunction

    // Each reply is matched to its request and counted against every piece still waiting.
    // A piece whose word has not retired by its reply was answered from the window.
    function automatic void take_turn_replies();
        reply_t reply;
        int     entry;
        int     s;
        bit     window;
        while (replies.size() != 0 && !failed) begin
            reply = replies.pop_front();
            s = reply.dest;
            entry = NONE;
            for (int e = 0; e <= PIECE; e++)
                if (asked[s][e].busy && asked[s][e].sent && asked[s][e].tag == reply.tag && (e == PIECE) == reply.piece)
                    entry = e;
            if (entry == NONE) begin
                fail($sformatf("reply to group %0d tag %0d piece %b that nobody waits for", s, reply.tag, reply.piece));
                return;
            end
            check_reply(asked_text(s, entry), reply, DATA, tile_parity, asked[s][entry].mask,
                        word_data(tile_number, asked[s][entry].word));

            for (int g = 0; g < SOURCES; g++)
                if (asked[g][PIECE].busy && asked[g][PIECE].sent && asked[g][PIECE].arrival < reply.cycle
                    && !(g == s && entry == PIECE))
                    asked[g][PIECE].passed++;

            if (entry == PIECE) begin
                window = asked[s][PIECE].word >= retired_words;
                pieces_answered[window]++;
                if (asked[s][PIECE].passed > most_passed[window]) begin
                    most_passed[window] = asked[s][PIECE].passed;
                    most_passed_text[window] = $sformatf("%s in tile %0d, answered %0d cycles after it arrived",
                                                         asked_text(s, PIECE), tile_number,
                                                         reply.cycle - asked[s][PIECE].arrival);
                end
                if (asked[s][PIECE].passed > TURN_LIMIT) begin
                    if (turn_faults == 0)
                        first_turn_fault = $sformatf("%s in %s saw %0d other replies, %0d cycles after it arrived",
                                                     asked_text(s, PIECE), window_text[window],
                                                     asked[s][PIECE].passed, reply.cycle - asked[s][PIECE].arrival);
                    turn_faults++;
                end
            end else begin
                reads_answered++;
            end
            asked[s][entry].busy = 1'b0;
            asked[s][entry].due = reply.cycle + 3 + draw(4);
        end
    endfunction

    // One tile. Requests name words written at least two cycles before: a first read a
    // window word one time in four, among the NEWEST, else one of the last 48 retired.
    // A piece reaches the head of its queue on the edge after its port edge.
    task automatic turns_tile(int tile, int size);
        int     next_source = 0;
        int     sender;
        int     entry;
        int     newest;
        bit     waiting;
        int     start_cycle;

        foreach (asked[s, e]) begin
            asked[s][e].busy = 1'b0;
            asked[s][e].sent = 1'b0;
            asked[s][e].due = 0;
            asked[s][e].tag = (e == PIECE) ? 16 : e;
        end
        open_tile(tile, size);
        start_cycle = cycle;

        while (!failed) begin
            next_cycle();
            writer_step();
            take_turn_replies();

            waiting = 1'b0;
            foreach (asked[s, e]) begin
                if (asked[s][e].busy && asked[s][e].sent && cycle - asked[s][e].arrival > ANSWER_LIMIT) begin
                    fail($sformatf("%s: no reply %0d cycles after it arrived", asked_text(s, e), ANSWER_LIMIT));
                    return;
                end
                waiting |= asked[s][e].busy;
            end
            if (written == tile_words && retired_words == tile_words && !waiting)
                break;
            if (cycle - start_cycle > TILE_CYCLE_LIMIT) begin
                fail($sformatf("tile %0d still busy after %0d cycles: %0d of %0d words written, %0d retired",
                               tile, TILE_CYCLE_LIMIT, written, tile_words, retired_words));
                return;
            end

            // new requests
            newest = written - 2 - retired_words;
            if (newest > NEWEST)
                newest = NEWEST;
            if (written < tile_words && retired_words >= 2) begin
                foreach (asked[s, e]) begin
                    if (asked[s][e].busy || asked[s][e].due > cycle)
                        continue;
                    if (e != PIECE && newest > 0 && draw(4) == 0)
                        asked[s][e].word = written - 2 - draw(newest);
                    else
                        asked[s][e].word = retired_words - 1 - draw((retired_words < 48) ? retired_words : 48);
                    asked[s][e].mask = 8'(1 + draw(255));
                    if (e == PIECE)
                        asked[s][e].tag = 16 + (asked[s][e].tag + 1) % 16;
                    asked[s][e].busy = 1'b1;
                    asked[s][e].sent = 1'b0;
                    asked[s][e].passed = 0;
                end
            end

            // one request a cycle, round-robin over the groups, a group's piece ahead of its reads
            sender = NONE;
            for (int n = 0; n < SOURCES && sender == NONE; n++) begin
                int s = (next_source + n) % SOURCES;
                for (int e = PIECE; e >= 0 && sender == NONE; e--)
                    if (asked[s][e].busy && !asked[s][e].sent) begin
                        sender = s;
                        entry = e;
                    end
            end
            if (sender != NONE) begin
                put_read(sender, asked[sender][entry].tag, asked[sender][entry].word, asked[sender][entry].mask,
                         tile_parity, entry == PIECE);
                asked[sender][entry].sent = 1'b1;
                asked[sender][entry].arrival = cycle + 2;
                next_source = (sender + 1) % SOURCES;
            end
        end
        if (!failed)
            $display("%s: tile %0d of %0d bytes done in %0d cycles", scene, tile, size, cycle - start_cycle);
    endtask

    task automatic bank_turns();
        begin_scene("bank_turns");
        reads_answered = 0;
        pieces_answered = '{0, 0};
        most_passed = '{0, 0};
        most_passed_text = '{"none", "none"};
        turn_faults = 0;
        credit_spread = 1'b1;
        turns_tile(0, 12000);
        idle(4);
        if (!failed)
            turns_tile(1, 8992);
        if (failed)
            return;
        credit_spread = 1'b0;
        $display("%s: %0d reads and %0d pieces answered, %0d of the pieces from the window", scene,
                 reads_answered, pieces_answered[0] + pieces_answered[1], pieces_answered[1]);
        $display("%s: bank pieces saw at most %0d other replies, %s", scene, most_passed[0], most_passed_text[0]);
        if (pieces_answered[1] != 0)
            $display("%s: window pieces saw at most %0d other replies, %s", scene, most_passed[1], most_passed_text[1]);
        if (turn_faults != 0)
            fail($sformatf("%0d of %0d pieces saw more than %0d other replies, most %0d; first: %s", turn_faults,
                           pieces_answered[0] + pieces_answered[1], TURN_LIMIT,
                           (most_passed[0] > most_passed[1]) ? most_passed[0] : most_passed[1], first_turn_fault));
        if (pieces_answered[0] < 50)
            fail($sformatf("only %0d pieces from a bank", pieces_answered[0]));
        end_scene();
    endtask

    // Void timing. A void reply reads no bank, so it must leave in a window reply's round
    // trip even when its word's bank takes a retire write.
    localparam int TIMED_REQUESTS = 112;
    localparam int PARKED = SOURCES * READS_EACH;

    typedef enum int { WINDOW_READ, VOID_RETIRED, VOID_OTHER, BANK_READ } timed_t;

    // Seven kinds a round and 16 heads, so every head meets every kind.
    task automatic void_timing();
        timed_t pattern [7] = '{VOID_RETIRED, WINDOW_READ, VOID_RETIRED, BANK_READ, VOID_RETIRED, VOID_OTHER,
                                VOID_RETIRED};
        int     window_min = 1000;
        int     window_max = 0;
        int     void_min [2] = '{1000, 1000};
        int     void_max [2] = '{0, 0};
        int     void_count [2] = '{0, 0};
        int     bank_count [2] = '{0, 0};
        int     late_voids = 0;
        string  first_late = "";
        int     issued = 0;
        int     tile = 0;
        bit     busy = 1'b0;
        timed_t kind;
        int     source;
        int     tag;
        bit     piece;
        int     k;
        bit [7:0] mask;
        bit     parity;
        bit     exposed;
        int     latency;
        int     expected;
        int     port_edge;
        int     drive_cycle;
        reply_t reply;
        string  text;
        string  exposed_text [2] = '{"", " with its bank taking a retire write"};
        string  timed_text [4] = '{"window", "other parity", "other parity", "bank"};
        int     parked_source [PARKED];
        int     parked_tag [PARKED];
        bit     parked_seen [PARKED];
        int     abort_edge;
        int     first_void;
        int     last_void;
        int     void_replies;

        begin_scene("void_timing");

        // single requests in turn to each queue head
        while (issued < TIMED_REQUESTS && !failed) begin
            open_tile(tile, 32768);
            while (!failed) begin
                next_cycle();
                writer_step();
                if (busy && replies.size() != 0) begin
                    take_reply(text, source, tag, piece, port_edge, 12, reply);
                    if (failed)
                        return;
                    latency = reply.cycle - port_edge;
                    exposed = retired_at.exists(drive_cycle + 3) && retired_at[drive_cycle + 3] % 2 == k % 2;
                    case (kind)
                        WINDOW_READ: begin
                            check_reply(text, reply, DATA, parity, mask, word_data(tile, k));
                            if (latency < window_min)
                                window_min = latency;
                            if (latency > window_max)
                                window_max = latency;
                        end
                        BANK_READ: begin
                            check_reply(text, reply, DATA, parity, mask, word_data(tile, k));
                            expected = ROUND_TRIP + 1 + exposed;
                            bank_count[exposed]++;
                            if (latency != expected)
                                fail($sformatf("%s: bank reply %0d cycles after the port, expected %0d%s", text,
                                               latency, expected, exposed_text[exposed]));
                        end
                        default: begin
                            check_reply(text, reply, VOID, parity, 8'h00, 64'd0);
                            if (kind == VOID_OTHER)
                                exposed = 1'b0;
                            void_count[exposed]++;
                            if (latency < void_min[exposed])
                                void_min[exposed] = latency;
                            if (latency > void_max[exposed])
                                void_max[exposed] = latency;
                            if (latency != ROUND_TRIP) begin
                                if (late_voids == 0)
                                    first_late = $sformatf("%s, %0d cycles%s", text, latency, exposed_text[exposed]);
                                late_voids++;
                            end
                        end
                    endcase
                    if (replies.size() != 0) begin
                        fail($sformatf("%s: a second reply, to group %0d tag %0d", text, replies[0].dest,
                                       replies[0].tag));
                        return;
                    end
                    busy = 1'b0;
                end else if (busy && cycle > port_edge + 12) begin
                    fail($sformatf("%s: no reply within 12 cycles", text));
                    return;
                end

                if (!busy && issued < TIMED_REQUESTS && retired_words >= 8 && written < tile_words - 8) begin
                    kind = pattern[issued % 7];
                    source = (issued % 16) / 2;
                    piece = (issued % 2 == 1);
                    tag = issued % 32;
                    parity = tile_parity;
                    case (kind)
                        WINDOW_READ: k = written - 3;
                        VOID_OTHER: k = (issued % 2 == 1) ? written - 2 : written + 12;
                        default: begin
                            // the word retiring as the answer is formed is retired_words + 2
                            k = retired_words - 2 - draw(retired_words - 2 < 40 ? retired_words - 2 : 40);
                            if ((k % 2 == retired_words % 2) == (draw(4) == 0))
                                k = (k > 0) ? k - 1 : k + 1;
                        end
                    endcase
                    if (kind == VOID_RETIRED || kind == VOID_OTHER)
                        parity = ~tile_parity;
                    text = $sformatf("tile %0d request %0d, %s of group %0d tag %0d for owner word %0d (%s)", tile,
                                     issued, request_text(piece), source, tag, k, timed_text[kind]);
                    mask = 8'(1 + draw(255));
                    put_read(source, tag, k, mask, parity, piece);
                    drive_cycle = cycle;
                    port_edge = cycle + 1;
                    issued++;
                    busy = 1'b1;
                end

                if (written == tile_words && retired_words == tile_words && !busy)
                    break;
            end
            tile++;
        end
        if (failed)
            return;
        $display("%s: window replies %0d to %0d cycles from the port", scene, window_min, window_max);
        $display("%s: %0d void replies with no retire write on their bank, %0d to %0d cycles", scene, void_count[0],
                 void_min[0], void_max[0]);
        $display("%s: %0d void replies with their bank taking a retire write, %0d to %0d cycles", scene,
                 void_count[1], void_min[1], void_max[1]);
        $display("%s: %0d bank replies, %0d of them with their bank taking a retire write", scene,
                 bank_count[0] + bank_count[1], bank_count[1]);
        if (window_min != ROUND_TRIP || window_max != ROUND_TRIP)
            fail($sformatf("window replies took %0d to %0d cycles from the port, expected %0d", window_min, window_max,
                           ROUND_TRIP));
        else if (late_voids != 0)
            fail($sformatf("%0d void replies slower than the window reply's %0d cycles, first: %s", late_voids,
                           window_min, first_late));
        else if (void_count[1] < 24 || bank_count[1] < 4)
            fail($sformatf("only %0d void and %0d bank reads met a retire write on their bank", void_count[1],
                           bank_count[1]));
        if (failed)
            return;

        // Reads parked at an abort are answered void from the second cycle after the abort
        // reaches the owner, one a cycle.
        open_tile(tile, 32768);
        while (written < 3 * LINGER && !failed) begin
            next_cycle();
            writer_step();
        end
        for (int n = 0; n < PARKED && !failed; n++) begin
            next_cycle();
            writer_step();
            parked_source[n] = n % SOURCES;
            parked_tag[n] = n / SOURCES;
            parked_seen[n] = 1'b0;
            put_read(parked_source[n], parked_tag[n], written + 64 + n, 8'hff, tile_parity, 1'b0);
        end
        repeat (6) begin
            next_cycle();
            writer_step();
        end
        if (replies.size() != 0) begin
            fail($sformatf("parked read of group %0d tag %0d answered before the abort", replies[0].dest,
                           replies[0].tag));
            return;
        end
        next_cycle();
        put_command(5, 64'd0);
        abort_edge = cycle + 1;
        idle(2);
        put_read(3, 30, 0, 8'hff, tile_parity, 1'b0);
        next_cycle();
        put_read(4, 31, 1, 8'hff, tile_parity, 1'b1);
        idle(70);

        void_replies = 0;
        first_void = 0;
        last_void = 0;
        while (replies.size() != 0 && !failed) begin
            reply = replies.pop_front();
            text = $sformatf("reply to group %0d tag %0d after the abort", reply.dest, reply.tag);
            k = NONE;
            for (int n = 0; n < PARKED; n++)
                if (!reply.piece && parked_source[n] == reply.dest && parked_tag[n] == reply.tag && !parked_seen[n])
                    k = n;
            if (k == NONE) begin
                fail($sformatf("%s, which no parked read waits for: %s", text, reply_text(reply)));
                return;
            end
            parked_seen[k] = 1'b1;
            check_reply(text, reply, VOID, tile_parity, 8'h00, 64'd0);
            if (void_replies == 0)
                first_void = reply.cycle;
            else if (reply.cycle != last_void + 1)
                fail($sformatf("%s left %0d cycles after the void reply before it", text, reply.cycle - last_void));
            last_void = reply.cycle;
            void_replies++;
        end
        if (failed)
            return;
        $display("%s: %0d parked reads answered void from %0d to %0d cycles after the abort's port edge", scene,
                 void_replies, first_void - abort_edge, last_void - abort_edge);
        if (void_replies != PARKED)
            fail($sformatf("%0d of %0d parked reads answered", void_replies, PARKED));
        else if (first_void - abort_edge != ROUND_TRIP + 1)
            fail($sformatf("first void reply %0d cycles after the abort's port edge, expected %0d",
                           first_void - abort_edge, ROUND_TRIP + 1));
        else if (last_void - abort_edge > 64)
            fail($sformatf("the parked reads took %0d cycles after the abort, the drain is 64", last_void - abort_edge));
        if (failed)
            return;
        retired.delete();
        end_scene();
    endtask

    initial begin
        string run;
        if (!$value$plusargs("test=%s", run))
            run = "all";
        $display("group_history_tb: test %s, period %.3f ns", run, period_ns);
        if (run != "all" && run != "records" && run != "bank_turns" && run != "void_timing")
            fail($sformatf("no scene %s", run));
        if (!failed && (run == "all" || run == "records"))
            records();
        if (!failed && (run == "all" || run == "bank_turns"))
            bank_turns();
        if (!failed && (run == "all" || run == "void_timing"))
            void_timing();
        if (!failed) begin
            $display("group_history_tb: %0d cycles", cycle);
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
