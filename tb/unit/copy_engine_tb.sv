// Directed tile of one copy engine at its ports, with the bench as symbol queues, round
// offsets, crossbar and owners
`timescale 1ns/1ps

module copy_engine_tb;

    localparam int TAG_BITS = 4;
    localparam int SLOTS = 1 << TAG_BITS;
    localparam int ENTRIES = 2 * SLOTS;
    localparam int ROUND_DEPTH = 6;
    localparam int LITERAL_ROUNDS = 16;
    localparam int COPIES = SLOTS;
    localparam int COPY_DISTANCE = 40;
    localparam int PERIOD = 20;
    localparam int TILE_BYTES = 4 * LITERAL_ROUNDS + 8 * COPIES;
    localparam int REPLY_DELAY = 3;
    localparam int RETRY_WAIT = 8;
    localparam int TIMEOUT = 2000;
    localparam int NONE = -1;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst_n = 1'b0;
    logic [3:0]  symq_valid = 4'd0;
    logic [7:0]  symq_kind = 8'd0;
    logic [31:0] symq_byte = 32'd0;
    logic [35:0] symq_len = 36'd0;
    logic [59:0] symq_dist = 60'd0;
    wire  [3:0]  symq_pop;
    logic        ro_valid = 1'b0;
    logic        ro_first = 1'b0;
    logic [3:0]  ro_mask = 4'd0;
    logic [15:0] ro_base = 16'd0;
    logic        hist_start = 1'b0;
    wire         hw_out_valid;
    wire  [11:0] hw_out_word;
    wire  [7:0]  hw_out_mask;
    wire  [63:0] hw_out_data;
    wire         hw_out_parity;
    logic        hw_out_credit = 1'b0;
    wire         hw_rec_out_valid;
    logic        hw_rec_out_credit = 1'b0;
    wire         hr_req_out_valid;
    wire  [11:0] hr_req_out_word;
    wire  [7:0]  hr_req_out_mask;
    wire  [TAG_BITS:0] hr_req_out_tag;
    wire         hr_req_out_piece;
    wire         hr_req_out_parity;
    logic        hr_req_out_credit = 1'b0;
    logic        hr_rep_in_valid = 1'b0;
    logic [TAG_BITS:0] hr_rep_in_tag = '0;
    logic        hr_rep_in_void = 1'b0;
    logic        hr_rep_in_parity = 1'b0;
    logic [63:0] hr_rep_in_data = 64'd0;
    logic        hr_rep_in_piece = 1'b0;
    logic        hr_rep_in_redirect = 1'b0;
    logic [14:0] hr_rep_in_distance = 15'd0;
    logic [7:0]  hr_rep_in_moved = 8'd0;

    copy_engine #(.SYMQ_DEPTH(4), .WINDOW_SLOTS(32), .TAG_BITS(TAG_BITS), .OWNER_READS(4)) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .symq_valid          (symq_valid),
        .symq_kind           (symq_kind),
        .symq_byte           (symq_byte),
        .symq_len            (symq_len),
        .symq_dist           (symq_dist),
        .symq_pop            (symq_pop),
        .ro_valid            (ro_valid),
        .ro_first            (ro_first),
        .ro_mask             (ro_mask),
        .ro_base             (ro_base),
        .hist_start          (hist_start),
        .hist_last           (15'(TILE_BYTES - 1)),
        .hist_parity         (1'b0),
        .abort               (1'b0),
        .ht_ptr              (13'd0),
        .ht_parity           (1'b0),
        .hw_out_valid        (hw_out_valid),
        .hw_out_word         (hw_out_word),
        .hw_out_mask         (hw_out_mask),
        .hw_out_data         (hw_out_data),
        .hw_out_parity       (hw_out_parity),
        .hw_out_credit       (hw_out_credit),
        .hw_rec_out_valid    (hw_rec_out_valid),
        .hw_rec_out_word     (),
        .hw_rec_out_mask     (),
        .hw_rec_out_distance (),
        .hw_rec_out_parity   (),
        .hw_rec_out_credit   (hw_rec_out_credit),
        .hr_req_out_valid    (hr_req_out_valid),
        .hr_req_out_word     (hr_req_out_word),
        .hr_req_out_mask     (hr_req_out_mask),
        .hr_req_out_tag      (hr_req_out_tag),
        .hr_req_out_piece    (hr_req_out_piece),
        .hr_req_out_parity   (hr_req_out_parity),
        .hr_req_out_credit   (hr_req_out_credit),
        .hr_rep_in_valid     (hr_rep_in_valid),
        .hr_rep_in_tag       (hr_rep_in_tag),
        .hr_rep_in_void      (hr_rep_in_void),
        .hr_rep_in_parity    (hr_rep_in_parity),
        .hr_rep_in_data      (hr_rep_in_data),
        .hr_rep_in_piece     (hr_rep_in_piece),
        .hr_rep_in_redirect  (hr_rep_in_redirect),
        .hr_rep_in_distance  (hr_rep_in_distance),
        .hr_rep_in_moved     (hr_rep_in_moved)
    );

    int     errors = 0;
    longint cycle = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // The tile: 16 rounds of four literals (bytes 0 to 63), then 16 rounds of one copy of
    // length 8 and distance 40 on lane 0, each at a word of its own (bytes 64 to 191) and each
    // reading one source word. The bytes repeat every 20, so that an owner may redirect any
    // read by 20 bytes.
    function automatic logic [7:0] tile_byte(int n);
        return 8'(37 * (n % PERIOD) + 11);
    endfunction

    function automatic logic [63:0] tile_word(int w);
        logic [63:0] value;
        for (int j = 0; j < 8; j++)
            value[8*j +: 8] = tile_byte(8 * w + j);
        return value;
    endfunction

    typedef struct {
        int kind;
        int value;
        int len;
        int distance;
    } symbol_t;

    symbol_t lane_queue [4][$];
    int      rounds_sent = 0;

    function automatic void make_tile();
        symbol_t s;
        for (int r = 0; r < LITERAL_ROUNDS; r++) begin
            for (int lane = 0; lane < 4; lane++) begin
                s.kind = 0;
                s.value = tile_byte(4 * r + lane);
                s.len = 1;
                s.distance = 0;
                lane_queue[lane].push_back(s);
            end
        end
        for (int c = 0; c < COPIES; c++) begin
            s.kind = 1;
            s.value = 0;
            s.len = 8;
            s.distance = COPY_DISTANCE;
            lane_queue[0].push_back(s);
        end
    endfunction

    function automatic void round_of(int r, output logic [3:0] mask, output int base);
        if (r < LITERAL_ROUNDS) begin
            mask = 4'hf;
            base = 4 * r;
        end else begin
            mask = 4'h1;
            base = 4 * LITERAL_ROUNDS + 8 * (r - LITERAL_ROUNDS);
        end
    endfunction

    // replies on their way to the engine, one a cycle
    typedef struct {
        logic [TAG_BITS:0] tag;
        bit          void_flag;
        bit          piece;
        bit          redirect;
        int          distance;
        logic [7:0]  moved;
        logic [63:0] data;
        longint      due;
    } reply_t;

    reply_t replies [$];
    reply_t held_reads [$];
    int     open_pieces = 0;

    // write checks
    bit  byte_written [TILE_BYTES];
    int  word_writes [TILE_BYTES / 8];
    int  bytes_written = 0;

    // Piece checks. Every piece is missed once, and must go out again RETRY_WAIT cycles after
    // the cycle in which its miss reached the engine. The redirect of a copy's first read is
    // held until the pieces of the copy before are answered, so that no other piece holds
    // the request port or an owner's piece credit when a missed piece is due.
    longint miss_cycle [ENTRIES];
    bit     missed [ENTRIES];
    bit     resent [ENTRIES];
    bit     late [ENTRIES];
    int     piece_word [ENTRIES];
    int     first_reads = 0;
    int     gap_min = 1000;
    int     gap_max = 0;

    always @(posedge clk) begin
        reply_t reply;
        int     tag;
        int     n;
        cycle++;
        hw_out_credit <= hw_out_valid;
        hw_rec_out_credit <= hw_rec_out_valid;
        hr_req_out_credit <= hr_req_out_valid;
        if (rst_n) begin

            // writes: every byte once and right, each word of the literal rounds in one write
            if (hw_out_valid) begin
                word_writes[int'(hw_out_word) % (TILE_BYTES / 8)]++;
                if (hw_out_parity != 1'b0)
                    fail($sformatf("write of word %0d with parity 1", hw_out_word));
                for (int j = 0; j < 8; j++) begin
                    if (hw_out_mask[j]) begin
                        n = 8 * int'(hw_out_word) + j;
                        if (n >= TILE_BYTES)
                            fail($sformatf("byte %0d written past the tile", n));
                        else if (byte_written[n])
                            fail($sformatf("byte %0d written twice", n));
                        else if (hw_out_data[8*j +: 8] != tile_byte(n))
                            fail($sformatf("byte %0d written as %02x, expected %02x", n, hw_out_data[8*j +: 8],
                                           tile_byte(n)));
                        else begin
                            byte_written[n] = 1'b1;
                            bytes_written++;
                        end
                    end
                end
            end

            // the miss that the engine takes at this edge
            if (hr_rep_in_valid && hr_rep_in_piece && hr_rep_in_void && hr_rep_in_redirect) begin
                tag = int'(hr_rep_in_tag);
                miss_cycle[tag] = cycle;
                missed[tag] = 1'b1;
            end

            // Requests. A first read is redirected by 20 bytes with lanes 2 and 3 present, so
            // that its moved lanes split into two pieces, one for each of the slot's entries.
            // A piece is missed the first time and answered with data the second.
            if (hr_req_out_valid) begin
                tag = int'(hr_req_out_tag);
                reply.tag = hr_req_out_tag;
                reply.piece = hr_req_out_piece;
                reply.due = cycle + REPLY_DELAY;
                if (hr_req_out_parity != 1'b0)
                    fail($sformatf("request of tag %0d with parity 1", tag));
                if (!hr_req_out_piece) begin
                    first_reads++;
                    reply.void_flag = 1'b0;
                    reply.redirect = 1'b1;
                    reply.distance = PERIOD;
                    reply.moved = hr_req_out_mask & 8'hf3;
                    reply.data = tile_word(int'(hr_req_out_word));
                    for (int j = 0; j < 8; j++)
                        if (reply.moved[j])
                            reply.data[8*j +: 8] = 8'hee;
                    missed[tag] = 1'b0;
                    missed[tag | SLOTS] = 1'b0;
                    resent[tag] = 1'b0;
                    resent[tag | SLOTS] = 1'b0;
                end else if (!missed[tag]) begin
                    piece_word[tag] = int'(hr_req_out_word);
                    reply.void_flag = 1'b1;
                    reply.redirect = 1'b1;
                    reply.distance = 0;
                    reply.moved = 8'd0;
                    reply.data = 64'd0;
                end else begin
                    if (cycle - miss_cycle[tag] != longint'(RETRY_WAIT + 1))
                        fail($sformatf("piece of tag %0d sent again %0d cycles after its miss, expected %0d",
                                       tag, cycle - miss_cycle[tag] - 1, RETRY_WAIT));
                    if (cycle - miss_cycle[tag] - 1 < gap_min)
                        gap_min = int'(cycle - miss_cycle[tag] - 1);
                    if (cycle - miss_cycle[tag] - 1 > gap_max)
                        gap_max = int'(cycle - miss_cycle[tag] - 1);
                    if (int'(hr_req_out_word) != piece_word[tag])
                        fail($sformatf("piece of tag %0d sent again for word %0d, first for %0d", tag,
                                       hr_req_out_word, piece_word[tag]));
                    resent[tag] = 1'b1;
                    missed[tag] = 1'b0;
                    reply.void_flag = 1'b0;
                    reply.redirect = 1'b0;
                    reply.distance = 0;
                    reply.moved = 8'd0;
                    reply.data = tile_word(int'(hr_req_out_word));
                    open_pieces--;
                end
                if (hr_req_out_piece)
                    replies.push_back(reply);
                else
                    held_reads.push_back(reply);
            end
            for (int e = 0; e < ENTRIES; e++) begin
                if (missed[e] && !late[e] && cycle - miss_cycle[e] > longint'(RETRY_WAIT + 1)) begin
                    fail($sformatf("piece of tag %0d not sent again %0d cycles after its miss", e, RETRY_WAIT));
                    late[e] = 1'b1;
                end
            end
            if (open_pieces == 0 && held_reads.size() > 0) begin
                reply = held_reads.pop_front();
                if (reply.due < cycle)
                    reply.due = cycle;
                replies.push_back(reply);
                open_pieces = 2;
            end

            if (replies.size() > 0 && replies[0].due <= cycle) begin
                reply = replies.pop_front();
                hr_rep_in_valid <= 1'b1;
                hr_rep_in_tag <= reply.tag;
                hr_rep_in_void <= reply.void_flag;
                hr_rep_in_parity <= 1'b0;
                hr_rep_in_data <= reply.data;
                hr_rep_in_piece <= reply.piece;
                hr_rep_in_redirect <= reply.redirect;
                hr_rep_in_distance <= 15'(reply.distance);
                hr_rep_in_moved <= reply.moved;
            end else begin
                hr_rep_in_valid <= 1'b0;
            end

            // symbol queues
            for (int lane = 0; lane < 4; lane++)
                if (symq_pop[lane])
                    void'(lane_queue[lane].pop_front());
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_queue[lane].size() > 0) begin
                    symq_valid[lane] <= 1'b1;
                    symq_kind[2*lane +: 2] <= 2'(lane_queue[lane][0].kind);
                    symq_byte[8*lane +: 8] <= 8'(lane_queue[lane][0].value);
                    symq_len[9*lane +: 9] <= 9'(lane_queue[lane][0].len);
                    symq_dist[15*lane +: 15] <= 15'(lane_queue[lane][0].distance - 1);
                end else begin
                    symq_valid[lane] <= 1'b0;
                end
            end

            // round offsets, kept from filling the engine's FIFO
            if (ro_valid && dut.round_full)
                fail("round offset FIFO overflows");
            if (rounds_sent < LITERAL_ROUNDS + COPIES && int'(dut.round_count) + int'(ro_valid) < ROUND_DEPTH - 1) begin
                logic [3:0] mask;
                int         base;
                round_of(rounds_sent, mask, base);
                ro_valid <= 1'b1;
                ro_first <= (rounds_sent == 0);
                ro_mask <= mask;
                ro_base <= 16'(base);
                rounds_sent++;
            end else begin
                ro_valid <= 1'b0;
            end
        end
    end

    initial begin
        int  waited;
        int  literal_writes;
        make_tile();
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        // the first rounds wait in the FIFO for the history tile start
        repeat (8) @(posedge clk);
        hist_start <= 1'b1;
        @(posedge clk);
        hist_start <= 1'b0;
        waited = 0;
        while (bytes_written < TILE_BYTES && waited < TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge clk);

        // combine: two words of the word stage in a row for one destination word make one write
        if (bytes_written < TILE_BYTES)
            fail($sformatf("only %0d of %0d bytes written within %0d cycles", bytes_written, TILE_BYTES, TIMEOUT));
        literal_writes = 0;
        for (int w = 0; w < LITERAL_ROUNDS / 2; w++) begin
            literal_writes += word_writes[w];
            if (word_writes[w] != 1)
                fail($sformatf("word %0d of the literal rounds came in %0d writes, expected one", w, word_writes[w]));
        end
        $display("combine: %0d bytes written, the %0d words of the literal rounds in %0d writes", bytes_written,
                 LITERAL_ROUNDS / 2, literal_writes);

        // retry: each of the 32 reissue entries missed once and was sent again after the wait
        if (first_reads != COPIES)
            fail($sformatf("%0d first reads, expected %0d", first_reads, COPIES));
        for (int e = 0; e < ENTRIES; e++)
            if (!resent[e])
                fail($sformatf("reissue entry of tag %0d (slot %0d, entry %0d) %s", e, e % SLOTS, e / SLOTS,
                               missed[e] ? "missed and never sent again" : "never missed"));
        if (errors == 0)
            $display("retry: all %0d reissue entries missed and were sent again after %0d to %0d cycles", ENTRIES,
                     gap_min, gap_max);

        if (errors == 0) begin
            $display("copy_engine_tb: PASS");
        end else begin
            $display("copy_engine_tb: FAIL, %0d errors", errors);
            $error("%0d check(s) failed", errors);
        end
        $finish;
    end

endmodule
