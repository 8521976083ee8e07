// Directed scenes of one copy engine at its ports, with the bench as symbol queues, round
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
    localparam int SCENE_BYTES = 2048;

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
    int     scene_errors = 0;
    longint cycle = 0;
    string  scene = "";

    function automatic void fail(string text);
        errors++;
        scene_errors++;
        if (scene_errors <= 20)
            $display("ERROR cycle %0d, %s: %s", cycle, scene, text);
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

    // The tile as the owners hold it, and the bytes that the engine itself must write. The
    // other groups' bytes are there from the start.
    logic [7:0] tile [SCENE_BYTES];
    bit         own_byte [SCENE_BYTES];
    int         own_bytes = 0;

    function automatic logic [7:0] scramble(int n);
        return 8'((n * 151) ^ (n >> 5) ^ 8'h5c);
    endfunction

    function automatic logic [63:0] owner_word(int w);
        logic [63:0] value;
        for (int j = 0; j < 8; j++)
            value[8*j +: 8] = tile[(8 * w + j) % SCENE_BYTES];
        return value;
    endfunction

    typedef struct {
        int kind;
        int value;
        int len;
        int distance;
    } symbol_t;

    typedef struct {
        logic [3:0] mask;
        int         base;
    } round_t;

    symbol_t lane_queue [4][$];
    round_t  round_list [$];
    int      rounds_sent = 0;

    function automatic void make_tile();
        symbol_t s;
        round_t  round;
        for (int n = 0; n < TILE_BYTES; n++) begin
            tile[n] = tile_byte(n);
            own_byte[n] = 1'b1;
        end
        own_bytes = TILE_BYTES;
        for (int r = 0; r < LITERAL_ROUNDS + COPIES; r++) begin
            round_of(r, round.mask, round.base);
            round_list.push_back(round);
        end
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

    // How the bench answers as the owners: each piece missed once (the retry scene), first
    // reads redirected where a scene asks for it, or every read with data.
    typedef enum {OWNER_MISS, OWNER_REDIRECT, OWNER_DATA} owner_t;

    owner_t owner = OWNER_MISS;

    // One owner can hold its reads from this group until hold_end, in order.
    int     held_owner = NONE;
    longint hold_end = 0;
    reply_t parked [$];

    // write checks
    bit  byte_written [SCENE_BYTES];
    int  word_writes [SCENE_BYTES / 8];
    int  bytes_written = 0;

    // Every byte of the engine's own exactly once and right. A byte that is unknown counts as
    // wrong.
    function automatic void check_write();
        int n;
        if ($isunknown({hw_out_word, hw_out_mask, hw_out_parity})) begin
            fail($sformatf("write with unknown word %0h, mask %0h or parity", hw_out_word, hw_out_mask));
            return;
        end
        word_writes[int'(hw_out_word) % (SCENE_BYTES / 8)]++;
        if (hw_out_parity != 1'b0)
            fail($sformatf("write of word %0d with parity 1", hw_out_word));
        for (int j = 0; j < 8; j++) begin
            if (hw_out_mask[j]) begin
                n = 8 * int'(hw_out_word) + j;
                if (n >= SCENE_BYTES || !own_byte[n])
                    fail($sformatf("byte %0d written, which is not the engine's", n));
                else if (byte_written[n])
                    fail($sformatf("byte %0d written twice", n));
                else if (hw_out_data[8*j +: 8] !== tile[n])
                    fail($sformatf("byte %0d written as %02x, expected %02x", n, hw_out_data[8*j +: 8], tile[n]));
                else begin
                    byte_written[n] = 1'b1;
                    bytes_written++;
                end
            end
        end
    endfunction

    // An owner answers a read only once the bytes that it names are written.
    function automatic void check_readable(logic [11:0] word, logic [7:0] mask);
        int n;
        if ($isunknown({word, mask})) begin
            fail($sformatf("request with unknown word %0h or mask %0h", word, mask));
            return;
        end
        for (int j = 0; j < 8; j++) begin
            n = 8 * int'(word) + j;
            if (mask[j] && n < SCENE_BYTES && own_byte[n] && !byte_written[n])
                fail($sformatf("read of byte %0d, which the engine has not written yet", n));
        end
    endfunction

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

    // Redirects. A source word named here has a record over the given lanes, so its first
    // read is answered with a redirect. The lanes at or above distance mod 8 must then be asked
    // for in the word distance / 8 before the slot's word, and those below it in the word
    // before that, each piece once.
    int          redirect_distance [int];
    logic [7:0]  redirect_lanes [int];
    logic [11:0] piece_word_due [SLOTS][2];
    logic [7:0]  piece_mask_due [SLOTS][2];
    bit          piece_due [SLOTS][2];
    int          redirects = 0;
    int          pieces_asked = 0;
    bit          word_asked [SCENE_BYTES / 8];

    function automatic void expect_pieces(int slot, logic [11:0] word, logic [7:0] moved, int distance);
        int         turn;
        logic [7:0] high;
        logic [7:0] low;
        turn = distance % 8;
        high = 8'd0;
        low = 8'd0;
        for (int j = 0; j < 8; j++) begin
            if (moved[j] && j >= turn)
                high[j - turn] = 1'b1;
            else if (moved[j])
                low[j - turn + 8] = 1'b1;
        end
        if (piece_due[slot][0] || piece_due[slot][1])
            fail($sformatf("slot %0d read again before its pieces were asked for", slot));
        piece_due[slot][0] = (high != 8'd0);
        piece_word_due[slot][0] = 12'(int'(word) - distance / 8);
        piece_mask_due[slot][0] = high;
        piece_due[slot][1] = (low != 8'd0);
        piece_word_due[slot][1] = 12'(int'(word) - distance / 8 - 1);
        piece_mask_due[slot][1] = low;
    endfunction

    function automatic string pieces_due_text(int slot);
        string text;
        text = "";
        for (int e = 0; e < 2; e++)
            if (piece_due[slot][e])
                text = {text, $sformatf(" word %0d mask %02x", piece_word_due[slot][e], piece_mask_due[slot][e])};
        return (text == "") ? " none" : text;
    endfunction

    function automatic void answer_request();
        reply_t reply;
        int     slot;
        int     word;
        bit     found;
        slot = int'(hr_req_out_tag[TAG_BITS-1:0]);
        word = int'(hr_req_out_word);
        reply.tag = hr_req_out_tag;
        reply.piece = hr_req_out_piece;
        reply.due = cycle + REPLY_DELAY;
        reply.void_flag = 1'b0;
        reply.redirect = 1'b0;
        reply.distance = 0;
        reply.moved = 8'd0;
        reply.data = owner_word(word);
        if (hr_req_out_parity !== 1'b0)
            fail($sformatf("request of tag %0d with parity 1", hr_req_out_tag));
        check_readable(hr_req_out_word, hr_req_out_mask);

        if (hr_req_out_piece) begin
            pieces_asked++;
            found = 1'b0;
            for (int e = 0; e < 2; e++) begin
                if (!found && piece_due[slot][e] && hr_req_out_word === piece_word_due[slot][e]
                    && hr_req_out_mask === piece_mask_due[slot][e]) begin
                    piece_due[slot][e] = 1'b0;
                    found = 1'b1;
                end
            end
            if (!found)
                fail($sformatf("piece of slot %0d asks for word %0d mask %02x, expected%s", slot, hr_req_out_word,
                               hr_req_out_mask, pieces_due_text(slot)));
            replies.push_back(reply);
            return;
        end

        word_asked[word % (SCENE_BYTES / 8)] = 1'b1;
        if (owner == OWNER_REDIRECT && redirect_lanes.exists(word) && (redirect_lanes[word] & hr_req_out_mask) != 8'd0) begin
            reply.redirect = 1'b1;
            reply.distance = redirect_distance[word];
            reply.moved = redirect_lanes[word] & hr_req_out_mask;
            for (int j = 0; j < 8; j++)
                if (reply.moved[j])
                    reply.data[8*j +: 8] = 8'hee;
            expect_pieces(slot, hr_req_out_word, reply.moved, reply.distance);
            redirects++;
        end
        if (word % 8 == held_owner && (cycle < hold_end || parked.size() > 0))
            parked.push_back(reply);
        else
            replies.push_back(reply);
    endfunction

    always @(posedge clk) begin
        reply_t reply;
        int     tag;
        cycle++;
        hw_out_credit <= hw_out_valid;
        hw_rec_out_credit <= hw_rec_out_valid;
        hr_req_out_credit <= hr_req_out_valid;
        if (rst_n) begin

            if (hw_out_valid)
                check_write();

            // the miss that the engine takes at this edge
            if (hr_rep_in_valid && hr_rep_in_piece && hr_rep_in_void && hr_rep_in_redirect) begin
                tag = int'(hr_rep_in_tag);
                miss_cycle[tag] = cycle;
                missed[tag] = 1'b1;
            end

            if (cycle >= hold_end) begin
                while (parked.size() > 0) begin
                    reply = parked.pop_front();
                    if (reply.due < cycle)
                        reply.due = cycle;
                    replies.push_back(reply);
                end
            end
            if (hr_req_out_valid && owner != OWNER_MISS)
                answer_request();

            // Requests. A first read is redirected by 20 bytes with lanes 2 and 3 present, so
            // that its moved lanes split into two pieces, one for each of the slot's entries.
            // A piece is missed the first time and answered with data the second.
            if (hr_req_out_valid && owner == OWNER_MISS) begin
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
            if (rounds_sent < round_list.size() && int'(dut.round_count) + int'(ro_valid) < ROUND_DEPTH - 1) begin
                ro_valid <= 1'b1;
                ro_first <= (rounds_sent == 0);
                ro_mask <= round_list[rounds_sent].mask;
                ro_base <= 16'(round_list[rounds_sent].base);
                rounds_sent++;
            end else begin
                ro_valid <= 1'b0;
            end
        end
    end

    // scenes
    function automatic void push_symbol(int lane, int kind, int value, int len, int distance);
        symbol_t s;
        s.kind = kind;
        s.value = value;
        s.len = len;
        s.distance = distance;
        lane_queue[lane].push_back(s);
    endfunction

    function automatic void push_round(logic [3:0] mask, int base);
        round_t round;
        round.mask = mask;
        round.base = base;
        round_list.push_back(round);
    endfunction

    // a copy on lane 0 in a round of its own, its bytes taken from the tile as it stands
    function automatic void push_copy(int position, int len, int distance);
        for (int j = 0; j < len; j++) begin
            tile[position + j] = tile[position + j - distance];
            own_byte[position + j] = 1'b1;
        end
        own_bytes += len;
        push_round(4'h1, position);
        push_symbol(0, 1, 0, len, distance);
    endfunction

    function automatic void clear_scene(string name);
        scene = name;
        scene_errors = 0;
        for (int n = 0; n < SCENE_BYTES; n++) begin
            tile[n] = scramble(n);
            own_byte[n] = 1'b0;
            byte_written[n] = 1'b0;
        end
        for (int w = 0; w < SCENE_BYTES / 8; w++) begin
            word_writes[w] = 0;
            word_asked[w] = 1'b0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            piece_due[slot][0] = 1'b0;
            piece_due[slot][1] = 1'b0;
        end
        own_bytes = 0;
        bytes_written = 0;
        for (int lane = 0; lane < 4; lane++)
            lane_queue[lane].delete();
        round_list.delete();
        rounds_sent = 0;
        replies.delete();
        parked.delete();
        redirect_distance.delete();
        redirect_lanes.delete();
        held_owner = NONE;
        hold_end = 0;
        redirects = 0;
        pieces_asked = 0;
    endfunction

    // Reset, then the history tile start once the first rounds wait in the FIFO.
    task automatic start_scene();
        rst_n <= 1'b0;
        symq_valid <= 4'd0;
        ro_valid <= 1'b0;
        hr_rep_in_valid <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);
        hist_start <= 1'b1;
        @(posedge clk);
        hist_start <= 1'b0;
    endtask

    task automatic wait_for_bytes();
        int waited;
        waited = 0;
        while (bytes_written < own_bytes && waited < TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge clk);
        if (bytes_written < own_bytes)
            fail($sformatf("only %0d of %0d bytes written within %0d cycles", bytes_written, own_bytes, TIMEOUT));
    endtask

    // Eight copies of distance 700, each on lane 0 in a round of its own. Every source word
    // that a copy reads is redirected over some of its lanes. Some redirects move lanes only
    // at or above the distance mod 8, some only below it, and some on both sides, which
    // takes two pieces.
    function automatic void make_redirect_tile();
        int         distances [8] = '{12, 16, 23, 37, 9, 50, 61, 30};
        logic [7:0] lanes [8] = '{8'hf3, 8'hf0, 8'h3c, 8'hff, 8'h0e, 8'haa, 8'h81, 8'h7e};
        int         starts [8] = '{0, 5, 2, 7, 4, 1, 6, 3};
        int         position;
        int         len;
        int         source;
        int         n;
        for (int c = 0; c < 8; c++) begin
            position = 1536 + 64 * c + starts[c];
            len = 8 + 3 * (c % 3);
            source = position - 700;
            for (int w = source / 8; w <= (source + len - 1) / 8; w++) begin
                redirect_distance[w] = distances[c];
                redirect_lanes[w] = lanes[c];
                for (int j = 0; j < 8; j++) begin
                    n = 8 * w + j;
                    if (lanes[c][j] && n >= source && n < source + len)
                        tile[n] = tile[n - distances[c]];
                end
            end
            push_copy(position, len, 700);
        end
    endfunction

    // Literal runs ahead of the two copies place the repeat copy at ring entry runs + 1. The
    // streamed copy reads 12 source words into reply slots 0 to 11, and the repeat copy (length
    // 100, distance 36) five words from slot 12 on, so its fifth read waits for slot 0.
    // Owner 4 holds the streamed copy's second source word, which keeps slot 0 in use while
    // the repeat copy has its first four words back.
    localparam int FILL_HOLD = 200;
    localparam int FILL_STREAM = 644;
    localparam int FILL_REPEAT = 780;
    localparam int FILL_DISTANCE = 36;

    function automatic void make_fill_tile(int runs);
        for (int r = 0; r < runs; r++) begin
            push_round(4'hf, 512 + 4 * r);
            for (int lane = 0; lane < 4; lane++) begin
                push_symbol(lane, 0, tile[512 + 4 * r + lane], 1, 0);
                own_byte[512 + 4 * r + lane] = 1'b1;
            end
            own_bytes += 4;
        end
        push_copy(FILL_STREAM, 90, 300);
        push_copy(FILL_REPEAT, 100, FILL_DISTANCE);
        held_owner = 4;
        // until the scene sets the release
        hold_end = longint'(TIMEOUT) * 1000;
    endfunction

    function automatic int repeat_reads_out();
        int count;
        count = 0;
        for (int w = (FILL_REPEAT - FILL_DISTANCE) / 8; w < FILL_REPEAT / 8; w++)
            count += int'(word_asked[w]);
        return count;
    endfunction

    initial begin
        int literal_writes;
        int fill_errors;

        // combine and retry
        clear_scene("retry");
        make_tile();
        start_scene();
        wait_for_bytes();

        // combine: two words of the word stage in a row for one destination word make one write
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

        // redirect distances: each piece at the word and lanes that its redirect names
        clear_scene("redirect distances");
        owner = OWNER_REDIRECT;
        make_redirect_tile();
        start_scene();
        wait_for_bytes();
        for (int slot = 0; slot < SLOTS; slot++)
            if (piece_due[slot][0] || piece_due[slot][1])
                fail($sformatf("slot %0d never asked for%s", slot, pieces_due_text(slot)));
        $display("redirect distances: %0d first reads redirected, %0d pieces asked for, %0d bytes written",
                 redirects, pieces_asked, bytes_written);

        // repeat fill: the repeat copy loads only source words that it has read, at every ring entry
        fill_errors = errors;
        owner = OWNER_DATA;
        for (int runs = 0; runs < ENTRIES; runs++) begin
            clear_scene($sformatf("repeat fill at ring entry %0d", (runs + 1) % ENTRIES));
            make_fill_tile(runs);
            start_scene();
            hold_end = cycle + FILL_HOLD;
            wait (cycle >= hold_end);
            if (repeat_reads_out() < 4)
                fail($sformatf("only %0d source words of the repeat copy asked for before owner 4 answered",
                               repeat_reads_out()));
            wait_for_bytes();
        end
        if (errors == fill_errors)
            $display("repeat fill: the repeat copy at each of the %0d ring entries waited for slot 0 and wrote its bytes",
                     ENTRIES);

        if (errors == 0) begin
            $display("copy_engine_tb: PASS");
        end else begin
            $display("copy_engine_tb: FAIL, %0d errors", errors);
            $error("%0d check(s) failed", errors);
        end
        $finish;
    end

endmodule
