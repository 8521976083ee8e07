// Eight copy engines and eight history units around a behavioural crossbar
`timescale 1ns/1ps

module history_tb;

    localparam int GROUPS = 8;
    localparam int LANES = 32;
    localparam int SYMQ_DEPTH = 4;
    localparam int WINDOW_SLOTS = 32;
    localparam int TAG_BITS = 4;
    localparam int SLOTS = 1 << TAG_BITS;
    localparam int OWNER_READS = 4;
    localparam int HOP = 1;
    localparam int RO_DELAY = 4;
    localparam int TILES = 4;
    localparam int ABORT_TILE = 2;
    localparam int MAX_SYMBOLS = 33000;
    localparam int MAX_ROUNDS = 1200;
    localparam int NONE = -1;
    localparam int END_OF_BLOCK = 65535;
    localparam int WRITES = 0;
    localparam int REQUESTS = 1;
    localparam int REPLIES = 2;
    localparam int RECORDS = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #1 clk = ~clk;

    // group ports
    logic [3:0]  symq_valid [GROUPS];
    logic [7:0]  symq_kind [GROUPS];
    logic [31:0] symq_byte [GROUPS];
    logic [35:0] symq_len [GROUPS];
    logic [59:0] symq_dist [GROUPS];
    wire  [3:0]  symq_pop [GROUPS];
    logic        ro_valid [GROUPS];
    logic        ro_first [GROUPS];
    logic [3:0]  ro_mask [GROUPS];
    logic [15:0] ro_base [GROUPS];
    logic        hist_start = 1'b0;
    logic [14:0] hist_last = 15'd0;
    logic        hist_parity = 1'b0;
    logic        abort = 1'b0;
    logic [12:0] ht_ptr = 13'd0;
    logic        ht_parity = 1'b0;

    wire         hw_out_valid [GROUPS];
    wire  [11:0] hw_out_word [GROUPS];
    wire  [7:0]  hw_out_mask [GROUPS];
    wire  [63:0] hw_out_data [GROUPS];
    wire         hw_out_parity [GROUPS];
    logic        hw_out_credit [GROUPS];
    wire         hr_req_out_valid [GROUPS];
    wire  [11:0] hr_req_out_word [GROUPS];
    wire  [7:0]  hr_req_out_mask [GROUPS];
    wire  [TAG_BITS:0] hr_req_out_tag [GROUPS];
    wire         hr_req_out_piece [GROUPS];
    wire         hr_req_out_parity [GROUPS];
    logic        hr_req_out_credit [GROUPS];
    logic        hr_rep_in_valid [GROUPS];
    logic [TAG_BITS:0] hr_rep_in_tag [GROUPS];
    logic        hr_rep_in_void [GROUPS];
    logic        hr_rep_in_parity [GROUPS];
    logic [63:0] hr_rep_in_data [GROUPS];
    logic        hr_rep_in_piece [GROUPS];
    logic        hr_rep_in_redirect [GROUPS];
    logic [14:0] hr_rep_in_distance [GROUPS];
    logic [7:0]  hr_rep_in_moved [GROUPS];
    wire         hw_rec_out_valid [GROUPS];
    wire  [11:0] hw_rec_out_word [GROUPS];
    wire  [7:0]  hw_rec_out_mask [GROUPS];
    wire  [14:0] hw_rec_out_distance [GROUPS];
    wire         hw_rec_out_parity [GROUPS];
    logic        hw_rec_out_credit [GROUPS];
    logic        hw_rec_in_valid [GROUPS];
    logic [11:0] hw_rec_in_word [GROUPS];
    logic [7:0]  hw_rec_in_mask [GROUPS];
    logic [14:0] hw_rec_in_distance [GROUPS];
    logic        hw_rec_in_parity [GROUPS];

    logic        hw_in_valid [GROUPS];
    logic [11:0] hw_in_word [GROUPS];
    logic [7:0]  hw_in_mask [GROUPS];
    logic [63:0] hw_in_data [GROUPS];
    logic        hw_in_parity [GROUPS];
    logic        hr_req_in_valid [GROUPS];
    logic [11:0] hr_req_in_word [GROUPS];
    logic [7:0]  hr_req_in_mask [GROUPS];
    logic [2:0]  hr_req_in_source [GROUPS];
    logic [TAG_BITS:0] hr_req_in_tag [GROUPS];
    logic        hr_req_in_piece [GROUPS];
    logic        hr_req_in_parity [GROUPS];
    wire         hr_rep_out_valid [GROUPS];
    wire  [2:0]  hr_rep_out_dest [GROUPS];
    wire  [TAG_BITS:0] hr_rep_out_tag [GROUPS];
    wire         hr_rep_out_void [GROUPS];
    wire         hr_rep_out_parity [GROUPS];
    wire  [63:0] hr_rep_out_data [GROUPS];
    wire         hr_rep_out_piece [GROUPS];
    wire         hr_rep_out_redirect [GROUPS];
    wire  [14:0] hr_rep_out_distance [GROUPS];
    wire  [7:0]  hr_rep_out_moved [GROUPS];
    logic        hr_rep_out_credit [GROUPS];
    wire         ht_out_valid [GROUPS];
    wire  [63:0] ht_out_data [GROUPS];

    int errors = 0;
    longint cycle = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $error("cycle %0d: %s", cycle, text);
    endfunction

    // devices under test
    genvar g;
    generate
        for (g = 0; g < GROUPS; g++) begin : g_group
            copy_engine #(.SYMQ_DEPTH(SYMQ_DEPTH), .WINDOW_SLOTS(WINDOW_SLOTS), .TAG_BITS(TAG_BITS),
                          .OWNER_READS(OWNER_READS)) u_engine (
                .clk               (clk),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .symq_valid        (symq_valid[g]),
                .symq_kind         (symq_kind[g]),
                .symq_byte         (symq_byte[g]),
                .symq_len          (symq_len[g]),
                .symq_dist         (symq_dist[g]),
                .symq_pop          (symq_pop[g]),
                .ro_valid          (ro_valid[g]),
                .ro_first          (ro_first[g]),
                .ro_mask           (ro_mask[g]),
                .ro_base           (ro_base[g]),
                .hist_start        (hist_start),
                .hist_last         (hist_last),
                .hist_parity       (hist_parity),
                .abort             (abort),
                .ht_ptr            (ht_ptr),
                .ht_parity         (ht_parity),
                .hw_out_valid      (hw_out_valid[g]),
                .hw_out_word       (hw_out_word[g]),
                .hw_out_mask       (hw_out_mask[g]),
                .hw_out_data       (hw_out_data[g]),
                .hw_out_parity     (hw_out_parity[g]),
                .hw_out_credit     (hw_out_credit[g]),
                .hw_rec_out_valid    (hw_rec_out_valid[g]),
                .hw_rec_out_word     (hw_rec_out_word[g]),
                .hw_rec_out_mask     (hw_rec_out_mask[g]),
                .hw_rec_out_distance (hw_rec_out_distance[g]),
                .hw_rec_out_parity   (hw_rec_out_parity[g]),
                .hw_rec_out_credit   (hw_rec_out_credit[g]),
                .hr_req_out_valid  (hr_req_out_valid[g]),
                .hr_req_out_word   (hr_req_out_word[g]),
                .hr_req_out_mask   (hr_req_out_mask[g]),
                .hr_req_out_tag    (hr_req_out_tag[g]),
                .hr_req_out_piece  (hr_req_out_piece[g]),
                .hr_req_out_parity (hr_req_out_parity[g]),
                .hr_req_out_credit (hr_req_out_credit[g]),
                .hr_rep_in_valid   (hr_rep_in_valid[g]),
                .hr_rep_in_tag     (hr_rep_in_tag[g]),
                .hr_rep_in_void    (hr_rep_in_void[g]),
                .hr_rep_in_parity  (hr_rep_in_parity[g]),
                .hr_rep_in_data    (hr_rep_in_data[g]),
                .hr_rep_in_piece    (hr_rep_in_piece[g]),
                .hr_rep_in_redirect (hr_rep_in_redirect[g]),
                .hr_rep_in_distance (hr_rep_in_distance[g]),
                .hr_rep_in_moved    (hr_rep_in_moved[g])
            );

            history_unit #(.WINDOW_SLOTS(WINDOW_SLOTS), .TAG_BITS(TAG_BITS + 1), .QUEUE_DEPTH(OWNER_READS)) u_owner (
                .clk               (clk),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .owner             (3'(g)),
                .hist_start        (hist_start),
                .hist_last         (hist_last),
                .hist_parity       (hist_parity),
                .abort             (abort),
                .ht_ptr            (ht_ptr),
                .ht_parity         (ht_parity),
                .hw_in_valid       (hw_in_valid[g]),
                .hw_in_word        (hw_in_word[g]),
                .hw_in_mask        (hw_in_mask[g]),
                .hw_in_data        (hw_in_data[g]),
                .hw_in_parity      (hw_in_parity[g]),
                .hw_rec_in_valid    (hw_rec_in_valid[g]),
                .hw_rec_in_word     (hw_rec_in_word[g]),
                .hw_rec_in_mask     (hw_rec_in_mask[g]),
                .hw_rec_in_distance (hw_rec_in_distance[g]),
                .hw_rec_in_parity   (hw_rec_in_parity[g]),
                .hr_req_in_valid   (hr_req_in_valid[g]),
                .hr_req_in_word    (hr_req_in_word[g]),
                .hr_req_in_mask    (hr_req_in_mask[g]),
                .hr_req_in_source  (hr_req_in_source[g]),
                .hr_req_in_tag     (hr_req_in_tag[g]),
                .hr_req_in_piece   (hr_req_in_piece[g]),
                .hr_req_in_parity  (hr_req_in_parity[g]),
                .hr_rep_out_valid  (hr_rep_out_valid[g]),
                .hr_rep_out_dest   (hr_rep_out_dest[g]),
                .hr_rep_out_tag    (hr_rep_out_tag[g]),
                .hr_rep_out_void   (hr_rep_out_void[g]),
                .hr_rep_out_parity (hr_rep_out_parity[g]),
                .hr_rep_out_data   (hr_rep_out_data[g]),
                .hr_rep_out_piece    (hr_rep_out_piece[g]),
                .hr_rep_out_redirect (hr_rep_out_redirect[g]),
                .hr_rep_out_distance (hr_rep_out_distance[g]),
                .hr_rep_out_moved    (hr_rep_out_moved[g]),
                .hr_rep_out_credit (hr_rep_out_credit[g]),
                .ht_out_valid      (ht_out_valid[g]),
                .ht_out_data       (ht_out_data[g])
            );

            // overflows that the protocol rules out
            always @(posedge clk) begin
                if (rst_n && ro_valid[g] && u_engine.round_full)
                    fail($sformatf("round offset FIFO of group %0d overflows", g));
            end

            for (genvar s = 0; s < GROUPS; s++) begin : g_queue_check
                always @(posedge clk) begin
                    if (rst_n && hr_req_in_valid[g] && !hr_req_in_piece[g] && hr_req_in_source[g] == s
                        && u_owner.g_queue[s].queue_full)
                        fail($sformatf("read queue %0d of owner %0d overflows", s, g));
                    if (rst_n && hr_req_in_valid[g] && hr_req_in_piece[g] && hr_req_in_source[g] == s
                        && u_owner.piece_valid[s] && !u_owner.piece_pop[s])
                        fail($sformatf("piece queue %0d of owner %0d overflows", s, g));
                end
            end
        end
    endgenerate

    // tile plans
    int          tile_size [TILES];
    int          tile_rounds [TILES];
    int          tile_abort_round [TILES];
    logic [7:0]  expected [TILES][32768];
    int          sym_kind [TILES][MAX_SYMBOLS];
    int          sym_byte [TILES][MAX_SYMBOLS];
    int          sym_len [TILES][MAX_SYMBOLS];
    int          sym_dist [TILES][MAX_SYMBOLS];
    int          round_sym [TILES][MAX_ROUNDS * LANES];
    int          gen_position;
    int          gen_count;
    longint unsigned rng_state = 64'h2545F4914F6CDD1D;

    function automatic int rand_below(int limit);
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 7;
        rng_state ^= rng_state << 17;
        return int'(rng_state % 64'(limit));
    endfunction

    function automatic void add_literal(int t, int value);
        sym_kind[t][gen_count] = 0;
        sym_byte[t][gen_count] = value & 255;
        sym_len[t][gen_count] = 1;
        sym_dist[t][gen_count] = 0;
        expected[t][gen_position] = 8'(value);
        gen_position++;
        gen_count++;
    endfunction

    function automatic void add_pair(int t, int len, int distance);
        sym_kind[t][gen_count] = 1;
        sym_byte[t][gen_count] = 0;
        sym_len[t][gen_count] = len;
        sym_dist[t][gen_count] = distance;
        for (int j = 0; j < len; j++)
            expected[t][gen_position + j] = expected[t][gen_position + j - distance];
        gen_position += len;
        gen_count++;
    endfunction

    function automatic void add_random(int t, int left);
        int len;
        int distance;
        int choice;
        choice = rand_below(100);
        if (choice < 40 || gen_position < 2 || left < 3) begin
            add_literal(t, rand_below(256));
            return;
        end
        choice = rand_below(100);
        if (choice < 30)
            distance = 1 + rand_below(8);
        else if (choice < 55)
            distance = 9 + rand_below(60);
        else if (choice < 80)
            distance = 1 + rand_below(gen_position < 2000 ? gen_position : 2000);
        else
            distance = 1 + rand_below(gen_position);
        choice = rand_below(100);
        if (choice < 50)
            len = 3 + rand_below(8);
        else if (choice < 80)
            len = 3 + rand_below(40);
        else if (choice < 93)
            len = 3 + rand_below(256);
        else
            len = 258;
        if (len > left)
            len = left;
        if (distance > gen_position || len < 3)
            add_literal(t, rand_below(256));
        else
            add_pair(t, len, distance);
    endfunction

    // Copies of every short distance class at several alignments, the lagging group with
    // a reader behind it, and the longest distances at the tile end.
    function automatic void make_tile(int t, int size, int blocks, bit directed);
        int plan_len [$];
        int plan_dist [$];
        int distances [$];
        bit lag_done;
        int block_end [$];
        int first;
        int round;
        int count;
        int last;
        gen_position = 0;
        gen_count = 0;
        lag_done = 1'b0;
        distances = '{1, 7, 8, 9, 63, 64, 65};
        if (directed) begin
            foreach (distances[d]) begin
                plan_len.push_back(258);
                plan_dist.push_back(distances[d]);
                plan_len.push_back(3 + d);
                plan_dist.push_back(distances[d]);
                plan_len.push_back(distances[d] + 1);
                plan_dist.push_back(distances[d]);
                plan_len.push_back(distances[d]);
                plan_dist.push_back(distances[d]);
            end
            for (int d = 2; d <= 6; d++) begin
                plan_len.push_back(9 + 7 * d);
                plan_dist.push_back(d);
            end
        end
        tile_size[t] = size;
        while (gen_position < size) begin
            int left;
            left = size - gen_position;
            if (directed && left <= 12) begin
                if (left >= 3)
                    add_pair(t, left, gen_position);
                else
                    add_literal(t, rand_below(256));
            end else if (directed && gen_position >= 300 && plan_len.size() > 0) begin
                if (rand_below(2) == 0)
                    add_literal(t, rand_below(256));
                add_pair(t, plan_len.pop_front(), plan_dist.pop_front());
            end else if (directed && !lag_done && gen_position >= 6000 && gen_count % 32 == 16) begin
                add_pair(t, 258, 777);
                add_literal(t, 17);
                add_literal(t, 18);
                add_literal(t, 19);
                add_pair(t, 20, 161);
                add_pair(t, 10, gen_position - 50);
                lag_done = 1'b1;
            end else if (directed && left < 600 && rand_below(4) == 0) begin
                add_pair(t, 3, gen_position - rand_below(8));
            end else begin
                add_random(t, left);
            end
        end
        if (gen_position != size)
            $fatal(1, "tile %0d generated %0d bytes for %0d", t, gen_position, size);

        // blocks and rounds: symbol n of a block is lane n mod 32, then the end-of-blocks
        for (int b = 1; b < blocks; b++)
            block_end.push_back(gen_count * b / blocks);
        block_end.push_back(gen_count);
        for (int n = 0; n < MAX_ROUNDS * LANES; n++)
            round_sym[t][n] = NONE;
        first = 0;
        round = 0;
        foreach (block_end[b]) begin
            count = block_end[b] - first;
            for (int n = 0; n < count; n++)
                round_sym[t][(round + n / LANES) * LANES + n % LANES] = first + n;
            last = round + (count - 1) / LANES;
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane > (count - 1) % LANES)
                    round_sym[t][last * LANES + lane] = END_OF_BLOCK;
                else
                    round_sym[t][(last + 1) * LANES + lane] = END_OF_BLOCK;
            end
            round = last + 2;
            first = block_end[b];
        end
        tile_rounds[t] = round;
        tile_abort_round[t] = NONE;
        $display("tile %0d: %0d bytes, %0d symbols, %0d rounds", t, size, gen_count, round);
    endfunction

    // Crossbar: a buffer per source of four entries for each network, one message a cycle per
    // destination. A record's distance travels in the data field.
    typedef struct packed {
        logic [2:0]  source;
        logic [2:0]  dest;
        logic [11:0] word;
        logic [7:0]  mask;
        logic [TAG_BITS:0] tag;
        logic        piece;
        logic        redirect;
        logic [7:0]  moved;
        logic [14:0] distance;
        logic        parity;
        logic        void_flag;
        logic [63:0] data;
        logic [31:0] due;
    } message_t;

    message_t net_in [4 * GROUPS][$];
    message_t net_out [4 * GROUPS][$];
    int       net_next [4 * GROUPS];
    bit       credit_back [4 * GROUPS];
    int       stall_source = NONE;
    int       slow_source = NONE;
    int       slow_period = 1;

    function automatic bit held(int network, int source);
        if (network != WRITES)
            return 1'b0;
        if (source == stall_source)
            return 1'b1;
        return source == slow_source && cycle % slow_period != 0;
    endfunction

    task automatic step_network(int network);
        bit       used [GROUPS];
        message_t message;
        int       source;
        for (int s = 0; s < GROUPS; s++) begin
            used[s] = 1'b0;
            credit_back[network * GROUPS + s] = 1'b0;
        end
        for (int d = 0; d < GROUPS; d++) begin
            for (int k = 0; k < GROUPS; k++) begin
                source = (net_next[network * GROUPS + d] + k) % GROUPS;
                if (!used[source] && net_in[network * GROUPS + source].size() > 0 && !held(network, source)
                    && net_in[network * GROUPS + source][0].dest == 3'(d)) begin
                    message = net_in[network * GROUPS + source].pop_front();
                    message.due = 32'(cycle + HOP);
                    net_out[network * GROUPS + d].push_back(message);
                    used[source] = 1'b1;
                    credit_back[network * GROUPS + source] = 1'b1;
                    net_next[network * GROUPS + d] = (source + 1) % GROUPS;
                    break;
                end
            end
        end
    endtask

    function automatic bit arriving(int network, int d, output message_t message);
        if (net_out[network * GROUPS + d].size() > 0 && net_out[network * GROUPS + d][0].due <= 32'(cycle)) begin
            message = net_out[network * GROUPS + d].pop_front();
            return 1'b1;
        end
        message = '0;
        return 1'b0;
    endfunction

    function automatic void enter(int network, message_t message);
        if (net_in[network * GROUPS + message.source].size() >= 4)
            fail($sformatf("network %0d: source %0d sent without a credit", network, message.source));
        net_in[network * GROUPS + message.source].push_back(message);
    endfunction

    // history side
    int  hist_tile = NONE;
    bit  hist_running = 1'b0;
    bit  check_parity = 1'b0;
    int  packer_ptr = 0;
    int  packer_end = 0;
    int  ptr_stage [2];
    bit  parity_stage [2];
    int  ptr_before = 0;
    bit  parity_before = 1'b0;
    longint tile_begin [TILES];
    longint tile_done [TILES];
    bit  written [32768];
    logic [63:0] retired [GROUPS][$];
    int  abort_at = NONE;
    int  restart_at = NONE;
    int  stall_since = NONE;
    int  parked_at_abort = 0;
    int  voids_after_abort = 0;
    int  requests_in = 0;
    int  replies_out = 0;
    int  progress_at = 0;

    // read tracking per copy engine
    bit  tag_busy [GROUPS][SLOTS];
    int  tag_word [GROUPS][SLOTS];
    int  tag_mask [GROUPS][SLOTS];
    int  piece_word [GROUPS][2 * SLOTS];
    int  piece_mask [GROUPS][2 * SLOTS];
    int  owner_reads [GROUPS][GROUPS];

    function automatic logic [63:0] expected_word(int t, int w);
        logic [63:0] value;
        for (int j = 0; j < 8; j++)
            value[8*j +: 8] = (8 * w + j < tile_size[t]) ? expected[t][8 * w + j] : 8'd0;
        return value;
    endfunction

    function automatic void clear_tracking();
        for (int s = 0; s < GROUPS; s++) begin
            for (int k = 0; k < SLOTS; k++)
                tag_busy[s][k] = 1'b0;
            for (int o = 0; o < GROUPS; o++)
                owner_reads[s][o] = 0;
        end
    endfunction

    // lane side
    int  lane_queue [LANES][$];
    int  lane_round [LANES];
    int  lane_wait [LANES];
    int  lane_tile = 0;
    bit  lane_running = 1'b0;
    int  frontier = 0;
    int  frontier_offset = 0;
    int  ro_round [$];
    int  ro_tile [$];
    int  ro_due [$];
    int  ro_offset [$];

    function automatic int entry_tile(int entry);
        return entry / 65536;
    endfunction

    function automatic int entry_symbol(int entry);
        return entry % 65536;
    endfunction

    function automatic int round_length(int t, int r, int lane);
        int symbol;
        symbol = round_sym[t][r * LANES + lane];
        if (symbol == NONE || symbol == END_OF_BLOCK)
            return 0;
        return sym_len[t][symbol];
    endfunction

    function automatic void start_lane_tile(int t);
        lane_tile = t;
        lane_running = 1'b1;
        frontier = 0;
        frontier_offset = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_round[lane] = 0;
            lane_wait[lane] = 0;
        end
    endfunction

    function automatic void step_lanes();
        int symbol;
        int limit;
        if (!lane_running)
            return;
        limit = (tile_abort_round[lane_tile] == NONE) ? tile_rounds[lane_tile] : tile_abort_round[lane_tile] + 12;
        if (limit > tile_rounds[lane_tile])
            limit = tile_rounds[lane_tile];
        for (int lane = 0; lane < LANES; lane++) begin
            while (lane_round[lane] < limit && round_sym[lane_tile][lane_round[lane] * LANES + lane] == NONE)
                lane_round[lane]++;
            if (lane_wait[lane] > 0) begin
                lane_wait[lane]--;
            end else if (lane_round[lane] < limit && lane_queue[lane].size() < SYMQ_DEPTH) begin
                symbol = round_sym[lane_tile][lane_round[lane] * LANES + lane];
                lane_queue[lane].push_back(lane_tile * 65536 + symbol);
                lane_round[lane]++;
                if (symbol != END_OF_BLOCK && sym_kind[lane_tile][symbol] == 1)
                    lane_wait[lane] = 3;
                else
                    lane_wait[lane] = 1 + rand_below(2);
            end
        end

        // the frontier sends a round once every lane has decoded its symbol
        if (frontier < tile_rounds[lane_tile]
            && (tile_abort_round[lane_tile] == NONE || frontier < tile_abort_round[lane_tile])) begin
            bit complete;
            complete = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                if (round_sym[lane_tile][frontier * LANES + lane] != NONE && lane_round[lane] <= frontier)
                    complete = 1'b0;
            end
            if (complete) begin
                ro_round.push_back(frontier);
                ro_tile.push_back(lane_tile);
                ro_due.push_back(int'(cycle) + RO_DELAY);
                ro_offset.push_back(frontier_offset);
                for (int lane = 0; lane < LANES; lane++)
                    frontier_offset += round_length(lane_tile, frontier, lane);
                frontier++;
                if (frontier == tile_rounds[lane_tile]) begin
                    if (lane_tile + 1 < TILES)
                        start_lane_tile(lane_tile + 1);
                    else
                        lane_running = 1'b0;
                end
            end
        end
    endfunction

    // main loop of the bench models
    always @(posedge clk) begin
        message_t message;
        int       symbol;
        int       entry;
        int       lane;
        int       offset;
        int       t;
        int       r;
        int       seen_ptr;
        int       word;
        int       owner;

        cycle++;
        if (rst_n) begin

            // messages leaving the groups
            seen_ptr = (parity_before == check_parity) ? ptr_before : 0;
            for (int s = 0; s < GROUPS; s++) begin
                if (hw_out_valid[s]) begin
                    message = '0;
                    message.source = 3'(s);
                    message.dest = hw_out_word[s][2:0];
                    message.word = hw_out_word[s];
                    message.mask = hw_out_mask[s];
                    message.parity = hw_out_parity[s];
                    message.data = hw_out_data[s];
                    enter(WRITES, message);
                    if (hist_running && hw_out_parity[s] == check_parity) begin
                        if (int'(hw_out_word[s]) >= seen_ptr + 8 * WINDOW_SLOTS)
                            fail($sformatf("group %0d writes word %0d with the pointer at %0d", s, hw_out_word[s], seen_ptr));
                        for (int j = 0; j < 8; j++) begin
                            if (hw_out_mask[s][j]) begin
                                offset = 8 * int'(hw_out_word[s]) + j;
                                if (offset >= tile_size[hist_tile])
                                    fail($sformatf("group %0d writes byte %0d past the tile", s, offset));
                                else if (written[offset])
                                    fail($sformatf("group %0d writes byte %0d twice", s, offset));
                                else if (hw_out_data[s][8*j +: 8] != expected[hist_tile][offset])
                                    fail($sformatf("group %0d writes byte %0d as %02x, expected %02x", s, offset,
                                                   hw_out_data[s][8*j +: 8], expected[hist_tile][offset]));
                                if (offset < 32768)
                                    written[offset] = 1'b1;
                            end
                        end
                    end
                end
                if (hw_rec_out_valid[s]) begin
                    message = '0;
                    message.source = 3'(s);
                    message.dest = hw_rec_out_word[s][2:0];
                    message.word = hw_rec_out_word[s];
                    message.mask = hw_rec_out_mask[s];
                    message.distance = hw_rec_out_distance[s];
                    message.parity = hw_rec_out_parity[s];
                    enter(RECORDS, message);
                end
                // Pieces reuse their slot's tag with an entry bit, and only first reads count
                // against the owner limit.
                if (hr_req_out_valid[s] && hr_req_out_piece[s]) begin
                    message = '0;
                    message.source = 3'(s);
                    message.dest = hr_req_out_word[s][2:0];
                    message.word = hr_req_out_word[s];
                    message.mask = hr_req_out_mask[s];
                    message.tag = hr_req_out_tag[s];
                    message.piece = 1'b1;
                    message.parity = hr_req_out_parity[s];
                    enter(REQUESTS, message);
                    piece_word[s][hr_req_out_tag[s]] = int'(hr_req_out_word[s]);
                    piece_mask[s][hr_req_out_tag[s]] = int'(hr_req_out_mask[s]);
                end
                if (hr_req_out_valid[s] && !hr_req_out_piece[s]) begin
                    message = '0;
                    message.source = 3'(s);
                    message.dest = hr_req_out_word[s][2:0];
                    message.word = hr_req_out_word[s];
                    message.mask = hr_req_out_mask[s];
                    message.tag = hr_req_out_tag[s];
                    message.parity = hr_req_out_parity[s];
                    enter(REQUESTS, message);
                    if (hr_req_out_tag[s][TAG_BITS])
                        fail($sformatf("group %0d sends a first read with an entry bit", s));
                    if (hist_running && hr_req_out_parity[s] == check_parity) begin
                        owner = int'(hr_req_out_word[s][2:0]);
                        if (tag_busy[s][hr_req_out_tag[s]])
                            fail($sformatf("group %0d reuses read tag %0d", s, hr_req_out_tag[s]));
                        if (owner_reads[s][owner] >= OWNER_READS)
                            fail($sformatf("group %0d has more than %0d reads at owner %0d", s, OWNER_READS, owner));
                        tag_busy[s][hr_req_out_tag[s]] = 1'b1;
                        tag_word[s][hr_req_out_tag[s]] = int'(hr_req_out_word[s]);
                        tag_mask[s][hr_req_out_tag[s]] = int'(hr_req_out_mask[s]);
                        owner_reads[s][owner]++;
                    end
                end
                if (hr_rep_out_valid[s]) begin
                    message = '0;
                    message.source = 3'(s);
                    message.dest = hr_rep_out_dest[s];
                    message.tag = hr_rep_out_tag[s];
                    message.void_flag = hr_rep_out_void[s];
                    message.parity = hr_rep_out_parity[s];
                    message.data = hr_rep_out_data[s];
                    message.piece = hr_rep_out_piece[s];
                    message.redirect = hr_rep_out_redirect[s];
                    message.distance = hr_rep_out_distance[s];
                    message.moved = hr_rep_out_moved[s];
                    enter(REPLIES, message);
                    replies_out++;
                    if (abort_at != NONE && hr_rep_out_void[s])
                        voids_after_abort++;
                end
            end

            // crossbar
            step_network(WRITES);
            step_network(REQUESTS);
            step_network(REPLIES);
            step_network(RECORDS);
            for (int d = 0; d < GROUPS; d++) begin
                hw_out_credit[d] <= credit_back[WRITES * GROUPS + d];
                hr_req_out_credit[d] <= credit_back[REQUESTS * GROUPS + d];
                hr_rep_out_credit[d] <= credit_back[REPLIES * GROUPS + d];
                hw_rec_out_credit[d] <= credit_back[RECORDS * GROUPS + d];

                if (arriving(RECORDS, d, message)) begin
                    hw_rec_in_valid[d] <= 1'b1;
                    hw_rec_in_word[d] <= message.word;
                    hw_rec_in_mask[d] <= message.mask;
                    hw_rec_in_distance[d] <= message.distance;
                    hw_rec_in_parity[d] <= message.parity;
                end else begin
                    hw_rec_in_valid[d] <= 1'b0;
                end

                if (arriving(WRITES, d, message)) begin
                    hw_in_valid[d] <= 1'b1;
                    hw_in_word[d] <= message.word;
                    hw_in_mask[d] <= message.mask;
                    hw_in_data[d] <= message.data;
                    hw_in_parity[d] <= message.parity;
                end else begin
                    hw_in_valid[d] <= 1'b0;
                end

                if (arriving(REQUESTS, d, message)) begin
                    hr_req_in_valid[d] <= 1'b1;
                    hr_req_in_word[d] <= message.word;
                    hr_req_in_mask[d] <= message.mask;
                    hr_req_in_source[d] <= message.source;
                    hr_req_in_tag[d] <= message.tag;
                    hr_req_in_piece[d] <= message.piece;
                    hr_req_in_parity[d] <= message.parity;
                    requests_in++;
                end else begin
                    hr_req_in_valid[d] <= 1'b0;
                end

                if (arriving(REPLIES, d, message)) begin
                    hr_rep_in_valid[d] <= 1'b1;
                    hr_rep_in_tag[d] <= message.tag;
                    hr_rep_in_void[d] <= message.void_flag;
                    hr_rep_in_parity[d] <= message.parity;
                    hr_rep_in_data[d] <= message.data;
                    hr_rep_in_piece[d] <= message.piece;
                    hr_rep_in_redirect[d] <= message.redirect;
                    hr_rep_in_distance[d] <= message.distance;
                    hr_rep_in_moved[d] <= message.moved;
                    // A redirect carries only the bytes that are not moved, and a piece's miss
                    // (void and redirect) carries none.
                    if (hist_running && message.parity == check_parity && message.piece) begin
                        word = piece_word[d][message.tag];
                        if (message.void_flag && !message.redirect)
                            fail($sformatf("group %0d gets a void piece reply in a running tile", d));
                        for (int j = 0; j < 8; j++) begin
                            if (!message.void_flag && piece_mask[d][message.tag][j] && !(message.redirect && message.moved[j])
                                && message.data[8*j +: 8] != expected[hist_tile][8 * word + j])
                                fail($sformatf("group %0d reads byte %0d as %02x in a piece, expected %02x", d,
                                               8 * word + j, message.data[8*j +: 8], expected[hist_tile][8 * word + j]));
                        end
                    end
                    if (hist_running && message.parity == check_parity && !message.piece
                        && tag_busy[d][message.tag[TAG_BITS-1:0]]) begin
                        word = tag_word[d][message.tag];
                        if (message.void_flag)
                            fail($sformatf("group %0d gets a void reply in a running tile", d));
                        for (int j = 0; j < 8; j++) begin
                            if (tag_mask[d][message.tag][j] && !(message.redirect && message.moved[j])
                                && message.data[8*j +: 8] != expected[hist_tile][8 * word + j])
                                fail($sformatf("group %0d reads byte %0d as %02x, expected %02x", d, 8 * word + j,
                                               message.data[8*j +: 8], expected[hist_tile][8 * word + j]));
                        end
                        tag_busy[d][message.tag] = 1'b0;
                        owner_reads[d][word % 8]--;
                    end
                end else begin
                    hr_rep_in_valid[d] <= 1'b0;
                end
            end

            // symbols taken by the copy engines
            for (int s = 0; s < GROUPS; s++) begin
                for (int i = 0; i < 4; i++) begin
                    if (symq_pop[s][i]) begin
                        if (lane_queue[4 * s + i].size() == 0)
                            fail($sformatf("lane %0d popped while empty", 4 * s + i));
                        else
                            void'(lane_queue[4 * s + i].pop_front());
                    end
                end
            end

            // packer: four words a cycle in tile order, held in cycles 3 and 11 of 16
            for (int s = 0; s < GROUPS; s++) begin
                if (ht_out_valid[s] && !(abort_at != NONE && int'(cycle) <= abort_at + 3)) begin
                    if (!hist_running)
                        fail($sformatf("owner %0d retires a word outside a tile", s));
                    else
                        retired[s].push_back(ht_out_data[s]);
                end
            end
            if (hist_running && cycle % 16 != 3 && cycle % 16 != 11) begin
                for (int k = 0; k < 4; k++) begin
                    if (packer_ptr < packer_end && retired[packer_ptr % 8].size() > 0) begin
                        logic [63:0] value;
                        value = retired[packer_ptr % 8].pop_front();
                        if (value != expected_word(hist_tile, packer_ptr))
                            fail($sformatf("tile %0d word %0d retired as %016x, expected %016x", hist_tile, packer_ptr,
                                           value, expected_word(hist_tile, packer_ptr)));
                        packer_ptr++;
                        progress_at = int'(cycle);
                    end
                end
            end
            ptr_before = int'(ht_ptr);
            parity_before = ht_parity;
            ptr_stage[0] <= packer_ptr;
            parity_stage[0] <= check_parity;
            ptr_stage[1] <= ptr_stage[0];
            parity_stage[1] <= parity_stage[0];
            ht_ptr <= 13'(ptr_stage[1]);
            ht_parity <= parity_stage[1];

            // history tile sequence
            hist_start <= 1'b0;
            abort <= 1'b0;
            if (hist_running && packer_ptr == packer_end && hist_tile != ABORT_TILE) begin
                tile_done[hist_tile] = cycle;
                hist_running = 1'b0;
                for (int s = 0; s < GROUPS; s++) begin
                    if (retired[s].size() != 0)
                        fail($sformatf("owner %0d retired words past the tile end", s));
                end
                $display("tile %0d retired in %0d cycles, %0.2f bytes a cycle", hist_tile,
                         tile_done[hist_tile] - tile_begin[hist_tile],
                         real'(tile_size[hist_tile]) / real'(tile_done[hist_tile] - tile_begin[hist_tile]));
                if (hist_tile + 1 < TILES)
                    restart_at = int'(cycle) + 3;
            end
            if (hist_running && hist_tile == ABORT_TILE) begin
                if (stall_since == NONE && packer_ptr >= 100) begin
                    stall_source = 3;
                    stall_since = int'(cycle);
                end
                if (stall_since != NONE && abort_at == NONE && int'(cycle) == stall_since + 400) begin
                    abort <= 1'b1;
                    abort_at = int'(cycle);
                    parked_at_abort = requests_in - replies_out;
                    $display("abort in tile %0d at word %0d with %0d reads not yet answered", hist_tile, packer_ptr,
                             parked_at_abort);
                    hist_running = 1'b0;
                    lane_running = 1'b0;
                    for (int l = 0; l < LANES; l++)
                        lane_queue[l].delete();
                    ro_round.delete();
                    ro_tile.delete();
                    ro_due.delete();
                    ro_offset.delete();
                    clear_tracking();
                    restart_at = int'(cycle) + 66;
                end
            end
            if (abort_at != NONE && int'(cycle) == abort_at + 2)
                stall_source = NONE;
            if (abort_at != NONE && int'(cycle) > abort_at + 2 && int'(cycle) < restart_at) begin
                for (int s = 0; s < GROUPS; s++)
                    retired[s].delete();
            end
            if (restart_at != NONE && int'(cycle) == restart_at) begin
                restart_at = NONE;
                hist_tile++;
                hist_running = 1'b1;
                check_parity = 1'(hist_tile);
                packer_ptr = 0;
                packer_end = ((tile_size[hist_tile] - 1) / 32) * 4 + 4;
                for (int n = 0; n < 32768; n++)
                    written[n] = 1'b0;
                for (int s = 0; s < GROUPS; s++)
                    retired[s].delete();
                clear_tracking();
                tile_begin[hist_tile] = cycle;
                progress_at = int'(cycle);
                hist_start <= 1'b1;
                hist_last <= 15'(tile_size[hist_tile] - 1);
                hist_parity <= 1'(hist_tile);
                if (hist_tile == ABORT_TILE + 1)
                    start_lane_tile(hist_tile);
            end

            // lagging writer in the first tile
            if (hist_tile == 0 && hist_running && packer_ptr >= 700 && packer_ptr < 1200) begin
                slow_source = 4;
                slow_period = 6;
            end else begin
                slow_source = NONE;
            end

            // lanes: decode and round offsets
            step_lanes();

            for (int s = 0; s < GROUPS; s++)
                ro_valid[s] <= 1'b0;
            if (ro_round.size() > 0 && ro_due[0] <= int'(cycle)) begin
                t = ro_tile.pop_front();
                r = ro_round.pop_front();
                void'(ro_due.pop_front());
                offset = ro_offset.pop_front();
                for (int s = 0; s < GROUPS; s++) begin
                    logic [3:0] mask;
                    int         base;
                    bit         found;
                    mask = 4'd0;
                    found = 1'b0;
                    base = offset;
                    for (int l = 0; l < LANES; l++) begin
                        if (l / 4 == s && round_sym[t][r * LANES + l] != NONE) begin
                            mask[l % 4] = 1'b1;
                            found = 1'b1;
                        end
                        if (l / 4 < s)
                            base += round_length(t, r, l);
                    end
                    if (found) begin
                        ro_valid[s] <= 1'b1;
                        ro_first[s] <= (r == 0);
                        ro_mask[s] <= mask;
                        ro_base[s] <= 16'(base);
                    end
                end
            end

            for (int s = 0; s < GROUPS; s++) begin
                logic [3:0] valid;
                valid = 4'd0;
                for (int i = 0; i < 4; i++) begin
                    lane = 4 * s + i;
                    if (lane_queue[lane].size() > 0) begin
                        entry = lane_queue[lane][0];
                        t = entry_tile(entry);
                        symbol = entry_symbol(entry);
                        valid[i] = 1'b1;
                        if (symbol == END_OF_BLOCK) begin
                            symq_kind[s][2*i +: 2] <= 2'd2;
                            symq_len[s][9*i +: 9] <= 9'd0;
                            symq_dist[s][15*i +: 15] <= 15'd0;
                            symq_byte[s][8*i +: 8] <= 8'd0;
                        end else begin
                            symq_kind[s][2*i +: 2] <= 2'(sym_kind[t][symbol]);
                            symq_len[s][9*i +: 9] <= 9'(sym_len[t][symbol]);
                            symq_dist[s][15*i +: 15] <= 15'(sym_dist[t][symbol] - 1);
                            symq_byte[s][8*i +: 8] <= 8'(sym_byte[t][symbol]);
                        end
                    end
                end
                symq_valid[s] <= valid;
            end

            if (int'(cycle) > progress_at + 20000)
                $fatal(1, "no retire progress for 20000 cycles in tile %0d at word %0d", hist_tile, packer_ptr);
        end
    end

    initial begin
        for (int s = 0; s < GROUPS; s++) begin
            symq_valid[s] = 4'd0;
            symq_kind[s] = 8'd0;
            symq_byte[s] = 32'd0;
            symq_len[s] = 36'd0;
            symq_dist[s] = 60'd0;
            ro_valid[s] = 1'b0;
            ro_first[s] = 1'b0;
            ro_mask[s] = 4'd0;
            ro_base[s] = 16'd0;
            hw_out_credit[s] = 1'b0;
            hw_rec_out_credit[s] = 1'b0;
            hr_req_out_credit[s] = 1'b0;
            hr_rep_out_credit[s] = 1'b0;
            hr_rep_in_valid[s] = 1'b0;
            hw_in_valid[s] = 1'b0;
            hw_rec_in_valid[s] = 1'b0;
            hr_req_in_valid[s] = 1'b0;
        end
        make_tile(0, 32768, 2, 1'b1);
        make_tile(1, 5001, 2, 1'b0);
        make_tile(2, 32768, 1, 1'b0);
        make_tile(3, 1697, 1, 1'b1);
        tile_abort_round[ABORT_TILE] = tile_rounds[ABORT_TILE] / 2;
        clear_tracking();
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (8) @(posedge clk);
        restart_at = int'(cycle) + 1;
        start_lane_tile(0);
        wait (hist_tile == TILES - 1 && !hist_running && restart_at == NONE);
        repeat (20) @(posedge clk);
        if (abort_at == NONE)
            fail("the abort never happened");
        if (parked_at_abort == 0)
            fail("no read was waiting at the abort");
        if (voids_after_abort == 0)
            fail("no void reply followed the abort");
        $display("void replies after the abort: %0d", voids_after_abort);
        if (errors == 0)
            $display("PASS history_tb");
        else
            $error("FAIL history_tb with %0d errors", errors);
        $finish;
    end

endmodule
