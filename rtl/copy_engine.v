// The copy engine turns the group's symbols, round by round, into history writes. A front
// stage queues one item a cycle in symbol order, either a run of literals or one copy, and
// the issuer reads each copy's source words through the crossbar in that same order into
// reply slots that it reserves first. Up to 32 items are in flight, and each cycle the
// picker takes the oldest one whose next step is ready, so a copy that waits on a parked
// read no longer holds up the copies behind it. The word stage then shifts the reply slots,
// the literal bytes or the 64-byte repeat buffer into one destination word for hw_out.
// Copies of up to 512 bytes' distance also send a forward record of each destination word to
// its owner, and a read that an owner redirects comes back with its present bytes and is
// completed by pieces, reads of the copy's own source bytes, reissued ahead of new reads.
module copy_engine #(
    parameter SYMQ_DEPTH = 8,
    parameter WINDOW_SLOTS = 32,
    parameter TAG_BITS = 4,
    parameter OWNER_READS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  symq_valid,
    input  wire [7:0]  symq_kind,
    input  wire [31:0] symq_byte,
    input  wire [35:0] symq_len,
    input  wire [59:0] symq_dist,
    output wire [3:0]  symq_pop,
    input  wire        ro_valid,
    input  wire        ro_first,
    input  wire [3:0]  ro_mask,
    input  wire [15:0] ro_base,
    input  wire        hist_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [14:0] hist_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        hist_parity,
    input  wire        abort,
    input  wire [12:0] ht_ptr,
    input  wire        ht_parity,
    output reg         hw_out_valid,
    output reg  [11:0] hw_out_word,
    output reg  [7:0]  hw_out_mask,
    output reg  [63:0] hw_out_data,
    output reg         hw_out_parity,
    input  wire        hw_out_credit,
    output reg         hw_rec_out_valid,
    output reg  [11:0] hw_rec_out_word,
    output reg  [7:0]  hw_rec_out_mask,
    output reg  [14:0] hw_rec_out_distance,
    output reg         hw_rec_out_parity,
    input  wire        hw_rec_out_credit,
    output reg         hr_req_out_valid,
    output reg  [11:0] hr_req_out_word,
    output reg  [7:0]  hr_req_out_mask,
    output reg  [TAG_BITS:0] hr_req_out_tag,
    output reg         hr_req_out_piece,
    output reg         hr_req_out_parity,
    input  wire        hr_req_out_credit,
    input  wire        hr_rep_in_valid,
    input  wire [TAG_BITS:0] hr_rep_in_tag,
    input  wire        hr_rep_in_void,
    input  wire        hr_rep_in_parity,
    input  wire [63:0] hr_rep_in_data,
    input  wire        hr_rep_in_piece,
    input  wire        hr_rep_in_redirect,
    input  wire [14:0] hr_rep_in_distance,
    input  wire [7:0]  hr_rep_in_moved
);

    localparam ROUND_DEPTH = SYMQ_DEPTH + 2;
    localparam ROUND_COUNT_BITS = $clog2(ROUND_DEPTH + 1);
    localparam ITEMS = 32;
    localparam ITEM_BITS = $clog2(ITEMS);
    localparam SLOTS = 1 << TAG_BITS;
    localparam OWNER_BITS = $clog2(OWNER_READS + 1);

    integer i;
    integer k;
    genvar g;

    function [2:0] small_mod;
        input [2:0] value;
        input [2:0] period;
        reg   [3:0] rest;
        integer     step;
        begin
            rest = {1'b0, value};
            for (step = 0; step < 7; step = step + 1) begin
                if (rest >= {1'b0, period})
                    rest = rest - {1'b0, period};
            end
            small_mod = rest[2:0];
        end
    endfunction

    // history tile starts
    reg  [1:0] pending_starts;
    reg        start_parity;
    reg        tile_parity;
    reg        tile_active;
    wire       open_round;

    always @(posedge clk) begin
        if (!rst_n || abort)
            pending_starts <= 2'd0;
        else
            pending_starts <= pending_starts + {1'b0, hist_start} - {1'b0, open_round};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            start_parity <= 1'b0;
            tile_parity <= 1'b0;
            tile_active <= 1'b0;
        end else begin
            if (hist_start)
                start_parity <= hist_parity;
            if (abort)
                tile_active <= 1'b0;
            else if (open_round) begin
                tile_parity <= start_parity;
                tile_active <= 1'b1;
            end
        end
    end

    // round offsets
    wire [20:0] round_head;
    wire        round_ready;
    wire        round_full;
    wire        round_pop;
    wire [ROUND_COUNT_BITS-1:0] round_count;

    dcmp_fifo #(
        .WIDTH      (21),
        .DEPTH      (ROUND_DEPTH),
        .COUNT_BITS (ROUND_COUNT_BITS)
    ) u_rounds (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (abort),
        .push      (ro_valid),
        .push_data ({ro_first, ro_mask, ro_base}),
        .pop       (round_pop),
        .head_data (round_head),
        .not_empty (round_ready),
        .full      (round_full),
        .count     (round_count)
    );

    wire        head_first;
    wire [3:0]  head_mask;
    wire [15:0] head_base;

    assign head_first = round_head[20];
    assign head_mask = round_head[19:16];
    assign head_base = round_head[15:0];

    // symbol take: a run of literals and end-of-blocks, or one pair
    reg  [3:0]  round_taken;
    reg  [10:0] round_offset;
    reg         round_open;
    wire [3:0]  remaining;
    reg  [3:0]  lane_literal;
    reg  [3:0]  lane_pair;
    reg  [3:0]  first_lane;
    reg  [3:0]  run;
    reg         blocked;
    reg         found_first;
    reg  [2:0]  literal_count;
    reg  [31:0] literal_bytes;
    reg  [8:0]  pair_len;
    wire [8:0]  pair_len_less;
    wire        pair_repeat;
    reg  [14:0] pair_dist;
    wire        first_pair;
    wire [3:0]  take;
    wire        item_full;
    wire        can_take;
    wire        round_done;
    wire        push_item;
    wire [15:0] item_position;

    assign remaining = head_mask & ~round_taken;

    always @(*) begin
        blocked = 1'b0;
        found_first = 1'b0;
        first_lane = 4'd0;
        run = 4'd0;
        literal_count = 3'd0;
        literal_bytes = 32'd0;
        pair_len = 9'd0;
        pair_dist = 15'd0;
        for (i = 0; i < 4; i = i + 1) begin
            lane_literal[i] = (symq_kind[2*i +: 2] == 2'd0);
            lane_pair[i] = (symq_kind[2*i +: 2] == 2'd1);
            if (remaining[i] && !found_first) begin
                first_lane[i] = 1'b1;
                found_first = 1'b1;
                pair_len = symq_len[9*i +: 9];
                pair_dist = symq_dist[15*i +: 15];
            end
            if (remaining[i]) begin
                if (!blocked && symq_valid[i] && !lane_pair[i]) begin
                    run[i] = 1'b1;
                    // Each literal is ORed in at a shift, because Yosys writes a part-select
                    // store at literal_count back as a select that starts below bit 0, and
                    // a build of that netlist in Verilator takes it from bit 0, which zeroed
                    // every literal of the run but the first.
                    if (lane_literal[i]) begin
                        literal_bytes = literal_bytes | ({24'd0, symq_byte[8*i +: 8]} << (8 * literal_count));
                        literal_count = literal_count + 3'd1;
                    end
                end else begin
                    blocked = 1'b1;
                end
            end
        end
    end

    assign first_pair = |(first_lane & symq_valid & lane_pair);
    assign take = first_pair ? first_lane : run;
    assign can_take = round_ready & (~head_first | round_open) & (take != 4'd0) & ~item_full & ~abort;
    assign round_done = can_take & ((round_taken | take) == head_mask);
    assign round_pop = round_done;
    assign open_round = round_ready & head_first & ~round_open & (pending_starts != 2'd0) & ~abort;
    assign symq_pop = can_take ? take : 4'd0;
    assign push_item = can_take & (first_pair | (literal_count != 3'd0));
    assign item_position = head_base + {5'd0, round_offset};
    assign pair_len_less = pair_len - 9'd1;
    assign pair_repeat = (pair_dist[14:6] == 9'd0) & (pair_len_less > {3'd0, pair_dist[5:0]});

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            round_taken <= 4'd0;
            round_offset <= 11'd0;
            round_open <= 1'b0;
        end else if (round_done) begin
            round_taken <= 4'd0;
            round_offset <= 11'd0;
            round_open <= 1'b0;
        end else begin
            if (open_round)
                round_open <= 1'b1;
            if (can_take) begin
                round_taken <= round_taken | take;
                round_offset <= round_offset + (first_pair ? {2'd0, pair_len} : {8'd0, literal_count});
            end
        end
    end

    // item shape, worked out once at the front
    wire [8:0] push_len_less;
    wire [5:0] pair_distance;
    wire [8:0] push_span;
    wire [2:0] push_shift;
    wire       push_prime;
    wire       push_small;
    wire [34:0] push_payload;

    assign push_len_less = first_pair ? pair_len_less : {6'd0, literal_count - 3'd1};
    assign pair_distance = pair_dist[5:0] + 6'd1;
    assign push_span = {6'd0, item_position[2:0]} + push_len_less;
    assign push_shift = first_pair ? pair_distance[2:0] : item_position[2:0];
    assign push_prime = first_pair & ~pair_repeat & (item_position[2:0] < pair_distance[2:0]);
    assign push_small = first_pair & pair_repeat & (pair_dist < 15'd7);
    assign push_payload = first_pair ? {11'd0, pair_len_less, pair_dist} : {3'd0, literal_bytes};

    // write window, WINDOW_SLOTS words an owner past the retire pointer
    wire [12:0] pointer;
    wire [13:0] write_limit;

    assign pointer = (ht_parity == tile_parity) ? ht_ptr : 13'd0;
    assign write_limit = {1'b0, pointer} + 14'(8 * WINDOW_SLOTS);

    // Forward records. The front queues every copy of up to 512 bytes' distance (a copy that
    // finds the queue full gets none), and the generator sends one record a cycle for the
    // head copy's next destination word once that word lies in the write window.
    wire        record_push;
    wire        record_ready;
    wire        record_load;
    wire [33:0] record_head;
    wire        record_full_unused;
    wire [3:0]  record_count_unused;

    assign record_push = push_item & first_pair & (pair_dist[14:9] == 6'd0);

    dcmp_fifo #(
        .WIDTH      (34),
        .DEPTH      (8),
        .COUNT_BITS (4)
    ) u_records (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (abort | open_round),
        .push      (record_push),
        .push_data ({pair_repeat, item_position[14:0], pair_len_less, pair_dist[8:0]}),
        .pop       (record_load),
        .head_data (record_head),
        .not_empty (record_ready),
        .full      (record_full_unused),
        .count     (record_count_unused)
    );

    // The record of a repeat copy moves the first byte of its word back into the copy's
    // source, so it carries the smallest multiple of the distance above that byte's offset
    // in the copy. The generator keeps the multiple and how far it reaches past the word's
    // first byte, and on each step adds the fewest distances that reach past the next word's.
    reg         record_busy;
    reg  [11:0] record_word;
    reg  [11:0] record_last_word;
    reg  [2:0]  record_low;
    reg  [2:0]  record_high;
    reg         record_repeat;
    reg  [9:0]  record_distance;
    reg  [9:0]  record_multiple;
    reg  [6:0]  record_reach;
    reg  [2:0]  record_credit;
    wire        record_send;
    wire        record_end;
    wire [14:0] head_position;
    wire [8:0]  head_len_less;
    wire [9:0]  head_distance;
    wire [14:0] head_last;
    wire [3:0]  record_step;
    wire [7:0]  reach_short;
    wire [2:0]  short_less;
    wire [2:0]  short_rest;
    wire [6:0]  record_add;
    reg  [7:0]  record_mask;

    assign head_position = record_head[32:18];
    assign head_len_less = record_head[17:9];
    assign head_distance = {1'b0, record_head[8:0]} + 10'd1;
    assign head_last = head_position + {6'd0, head_len_less};
    assign record_load = record_ready & (~record_busy | (record_send & record_end)) & ~abort;
    assign record_end = (record_word == record_last_word);
    assign record_send = record_busy & (record_credit != 3'd0) & ({2'd0, record_word} < write_limit) & ~abort;

    assign record_step = 4'd8 - {1'b0, record_low};
    assign reach_short = {4'd0, record_step} - {1'b0, record_reach} + 8'd1;
    assign short_less = reach_short[2:0] - 3'd1;
    assign short_rest = (record_distance[9:3] == 7'd0) ? small_mod(short_less, record_distance[2:0]) : short_less;
    assign record_add = (~record_repeat | reach_short[7] | (reach_short == 8'd0)) ? 7'd0
                      : {4'd0, short_less - short_rest} + record_distance[6:0];

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            record_mask[k] = (k >= record_low) && (~record_end || k <= record_high);
    end

    always @(posedge clk) begin
        if (!rst_n || abort || open_round)
            record_busy <= 1'b0;
        else if (record_load)
            record_busy <= 1'b1;
        else if (record_send & record_end)
            record_busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (record_load) begin
            record_word <= head_position[14:3];
            record_last_word <= head_last[14:3];
            record_low <= head_position[2:0];
            record_high <= head_last[2:0];
            record_repeat <= record_head[33];
            record_distance <= head_distance;
            record_multiple <= head_distance;
            record_reach <= head_distance[6:0];
        end else if (record_send) begin
            record_word <= record_word + 12'd1;
            record_low <= 3'd0;
            record_multiple <= record_multiple + {3'd0, record_add};
            record_reach <= record_reach - {3'd0, record_step} + record_add;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hw_rec_out_valid <= 1'b0;
            record_credit <= 3'd4;
        end else begin
            hw_rec_out_valid <= record_send;
            record_credit <= record_credit + {2'd0, hw_rec_out_credit} - {2'd0, record_send};
        end
    end

    wire record_port_clk;

    dcmp_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_send),
        .test_enable (scan_en),
        .gated_clk   (record_port_clk)
    );

    always @(posedge record_port_clk) begin
        hw_rec_out_word <= record_word;
        hw_rec_out_mask <= record_mask;
        hw_rec_out_distance <= {5'd0, record_multiple};
        hw_rec_out_parity <= tile_parity;
    end

    // Item ring. The front writes at item_write and the issuer walks it at item_issue; an
    // entry is freed at item_read once it is done, so entries finish out of order but
    // leave in order.
    reg  [ITEM_BITS:0] item_write;
    reg  [ITEM_BITS:0] item_issue;
    reg  [ITEM_BITS:0] item_read;
    // A flag of one bit stands in a 4-bit word with the others, since a memory of 1-bit
    // words loses its bit index in synthesis and no longer pairs with the RTL's registers.
    reg  [3:0]  item_flags [0:ITEMS-1];
    reg  [14:0] item_place [0:ITEMS-1];
    reg  [34:0] item_payload [0:ITEMS-1];
    reg  [2:0]  item_end [0:ITEMS-1];
    reg  [2:0]  item_shift [0:ITEMS-1];
    reg  [2:0]  item_back [0:ITEMS-1];
    wire [ITEM_BITS-1:0] write_index;
    wire [ITEM_BITS-1:0] read_index;
    wire        head_free;
    reg  [ITEM_BITS-1:0] repeat_next;

    assign write_index = item_write[ITEM_BITS-1:0];
    assign read_index = item_read[ITEM_BITS-1:0];
    assign item_full = (item_write[ITEM_BITS] != item_read[ITEM_BITS]) & (write_index == read_index);

    generate
        for (g = 0; g < ITEMS; g = g + 1) begin : g_item
            wire item_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_item && write_index == g),
                .test_enable (scan_en),
                .gated_clk   (item_clk)
            );

            always @(posedge item_clk) begin
                item_flags[g] <= {push_small, push_prime, first_pair & pair_repeat, first_pair};
                item_place[g] <= item_position[14:0];
                item_payload[g] <= push_payload;
                item_end[g] <= push_span[2:0];
                item_shift[g] <= push_shift;
                item_back[g] <= pair_distance[5:3];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            item_write <= '0;
            item_read <= '0;
            repeat_next <= '0;
        end else begin
            if (push_item)
                item_write <= item_write + 1'b1;
            if (head_free)
                item_read <= item_read + 1'b1;
            if (push_item & first_pair & pair_repeat)
                repeat_next <= repeat_next + 1'b1;
        end
    end

    // issuer: source range of the copy at item_issue
    wire [ITEM_BITS-1:0] issue_index;
    wire        issue_copy;
    wire [14:0] issue_position;
    wire [8:0]  issue_len_less;
    wire [14:0] issue_dist;
    wire        issue_repeat;
    wire [14:0] issue_source;
    wire [14:0] issue_source_last;
    wire        issue_advance;

    assign issue_index = item_issue[ITEM_BITS-1:0];
    assign issue_copy = item_flags[issue_index][0];
    assign issue_position = item_place[issue_index];
    assign issue_repeat = item_flags[issue_index][1];
    assign issue_len_less = item_payload[issue_index][23:15];
    assign issue_dist = item_payload[issue_index][14:0];
    assign issue_source = issue_position + ~issue_dist;
    assign issue_source_last = issue_repeat ? issue_position - 15'd1 : issue_position + ~issue_dist + {6'd0, issue_len_less};

    reg        issue_busy;
    wire       reissue_go;
    reg [ITEM_BITS-1:0] issue_entry;
    reg [5:0]  issue_count;
    reg [11:0] read_word;
    reg [11:0] read_last_word;
    reg [2:0]  read_first_byte;
    reg [2:0]  read_last_byte;
    reg        read_at_first;
    reg [2:0]  request_credit;
    reg [OWNER_BITS-1:0] owner_count [0:7];
    reg [TAG_BITS-1:0] slot_alloc;
    reg [SLOTS-1:0] slot_busy;
    wire       read_go;
    wire       read_last;
    wire [2:0] read_low;
    wire [2:0] read_high;
    reg  [7:0] read_mask;
    wire       issue_done;

    assign read_go = issue_busy & ~slot_busy[slot_alloc] & (request_credit != 3'd0)
                   & (owner_count[read_word[2:0]] != OWNER_BITS'(OWNER_READS)) & ~abort & ~reissue_go;
    assign read_last = (read_word == read_last_word);
    assign read_low = read_at_first ? read_first_byte : 3'd0;
    assign read_high = read_last ? read_last_byte : 3'd7;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            read_mask[k] = (k >= read_low) && (k <= read_high);
    end

    assign issue_done = ~issue_busy | (read_go & read_last);
    assign issue_advance = issue_done & (item_issue != item_write) & ~abort;

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            item_issue <= '0;
            issue_busy <= 1'b0;
        end else if (issue_advance) begin
            item_issue <= item_issue + 1'b1;
            issue_busy <= issue_copy;
        end else if (read_go & read_last) begin
            issue_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue_advance) begin
            issue_entry <= issue_index;
            issue_count <= 6'd0;
            read_word <= issue_source[14:3];
            read_last_word <= issue_source_last[14:3];
            read_first_byte <= issue_source[2:0];
            read_last_byte <= issue_source_last[2:0];
            read_at_first <= 1'b1;
        end else if (read_go) begin
            issue_count <= issue_count + 6'd1;
            read_word <= read_word + 12'd1;
            read_at_first <= 1'b0;
        end
    end

    // Reply slots are reserved in a ring, one first read each, so a copy's source words sit in
    // consecutive slots from its base. They are released out of order as their copies use
    // them, and the issuer waits while the next slot of the ring is still held.
    wire [63:0] slot_data [0:SLOTS-1];
    reg  [7:0]  slot_byte [0:8*SLOTS-1];
    reg  [SLOTS-1:0] slot_ready;
    wire [SLOTS-1:0] slot_filled;
    reg  [11:0] slot_word [0:SLOTS-1];
    reg  [7:0]  slot_mask [0:SLOTS-1];
    reg  [SLOTS-1:0] slot_last;
    wire [SLOTS-1:0] slot_release;

    // Reissue entries, two a slot (index 2 x slot + entry): the slot's byte lanes that a
    // redirect moved and their distance back from the slot's word. The lanes at or above the
    // distance mod 8 read the word distance / 8 before the slot's, and those below it (low)
    // the word before that. The owner of that word is kept as well, since the picker checks
    // its piece credit. A piece that misses waits 8 cycles before it is sent again.
    localparam ENTRIES = 2 * SLOTS;

    reg  [ENTRIES-1:0] entry_valid;
    reg  [ENTRIES-1:0] entry_flight;
    reg  [7:0]  entry_lanes [0:ENTRIES-1];
    reg  [14:0] entry_distance [0:ENTRIES-1];
    reg  [ENTRIES-1:0] entry_low;
    reg  [2:0]  entry_owner [0:ENTRIES-1];
    reg  [2:0]  entry_retry [0:ENTRIES-1];
    reg  [7:0]  piece_credit;

    // reissue picker, oldest slot first from slot_alloc
    reg  [ENTRIES-1:0] entry_ready;
    wire [2*ENTRIES-1:0] ready_twice;
    wire [ENTRIES-1:0] ready_rotated;
    reg  [TAG_BITS:0] ready_offset;
    reg         ready_found;
    wire [TAG_BITS:0] reissue_index;
    wire [2:0]  reissue_turn;
    wire [11:0] reissue_word;
    reg  [7:0]  reissue_mask;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1)
            entry_ready[i] = entry_valid[i] & ~entry_flight[i] & (entry_retry[i] == 3'd0)
                           & piece_credit[entry_owner[i]];
    end

    assign ready_twice = {entry_ready, entry_ready} >> {slot_alloc, 1'b0};
    assign ready_rotated = ready_twice[ENTRIES-1:0];

    always @(*) begin
        ready_offset = '0;
        ready_found = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!ready_found && ready_rotated[i]) begin
                ready_offset = i[TAG_BITS:0];
                ready_found = 1'b1;
            end
        end
    end

    assign reissue_index = {slot_alloc, 1'b0} + ready_offset;
    assign reissue_go = ready_found & (request_credit != 3'd0) & ~abort;
    assign reissue_turn = entry_distance[reissue_index][2:0];
    assign reissue_word = slot_word[reissue_index[TAG_BITS:1]] - entry_distance[reissue_index][14:3]
                        - {11'd0, entry_low[reissue_index]};

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            reissue_mask[k] = entry_lanes[reissue_index][3'(k) + reissue_turn];
    end

    // read request port, pieces ahead of first reads
    wire request_clk;

    dcmp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (read_go | reissue_go),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        hr_req_out_word <= reissue_go ? reissue_word : read_word;
        hr_req_out_mask <= reissue_go ? reissue_mask : read_mask;
        hr_req_out_tag <= reissue_go ? {reissue_index[0], reissue_index[TAG_BITS:1]} : {1'b0, slot_alloc};
        hr_req_out_piece <= reissue_go;
        hr_req_out_parity <= tile_parity;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hr_req_out_valid <= 1'b0;
            request_credit <= 3'd4;
        end else begin
            hr_req_out_valid <= read_go | reissue_go;
            request_credit <= request_credit + {2'd0, hr_req_out_credit} - {2'd0, read_go | reissue_go};
        end
    end

    // Replies. The tag names the slot and, for a piece, its entry. A piece's bytes sit at
    // the entry's distance from the slot's lanes, so its data and moved bytes are turned
    // by that distance mod 8 into lanes.
    wire        reply_hit;
    wire [TAG_BITS-1:0] reply_slot;
    wire [TAG_BITS:0] reply_index;
    wire [TAG_BITS:0] other_index;
    wire        data_first;
    wire        redirect_first;
    wire        data_piece;
    wire        redirect_piece;
    wire        miss_piece;
    wire [2:0]  reply_turn;
    wire [14:0] reply_distance;
    wire [7:0]  reply_lanes;
    reg  [63:0] reply_data;
    reg  [7:0]  moved_lanes;

    assign reply_hit = hr_rep_in_valid & tile_active & (hr_rep_in_parity == tile_parity);
    assign reply_slot = hr_rep_in_tag[TAG_BITS-1:0];
    assign reply_index = {reply_slot, hr_rep_in_tag[TAG_BITS] & hr_rep_in_piece};
    assign other_index = {reply_slot, ~(hr_rep_in_tag[TAG_BITS] & hr_rep_in_piece)};
    assign data_first = reply_hit & ~hr_rep_in_piece & ~hr_rep_in_void & ~hr_rep_in_redirect;
    assign redirect_first = reply_hit & ~hr_rep_in_piece & ~hr_rep_in_void & hr_rep_in_redirect;
    assign data_piece = reply_hit & hr_rep_in_piece & ~hr_rep_in_void & ~hr_rep_in_redirect;
    assign redirect_piece = reply_hit & hr_rep_in_piece & ~hr_rep_in_void & hr_rep_in_redirect;
    assign miss_piece = reply_hit & hr_rep_in_piece & hr_rep_in_void & hr_rep_in_redirect;
    assign reply_distance = hr_rep_in_piece ? entry_distance[reply_index] : 15'd0;
    assign reply_turn = reply_distance[2:0];
    assign reply_lanes = hr_rep_in_piece ? entry_lanes[reply_index] : slot_mask[reply_slot];

    reg  [2:0]  reply_byte;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            reply_byte = 3'(k) - reply_turn;
            reply_data[8*k +: 8] = hr_rep_in_data[8*reply_byte +: 8];
            moved_lanes[k] = hr_rep_in_moved[reply_byte] & reply_lanes[k];
        end
    end

    // A redirect moves the lanes by its distance again. Lanes at or above the new distance
    // mod 8 land in one source word and the lanes below it in the word before, so the moved
    // lanes need one or two entries. A piece that would need a second entry while its
    // sibling is still held is refused and tried again as it was.
    wire [14:0] moved_distance;
    wire [2:0]  high_owner;
    reg  [7:0]  moved_high;
    reg  [7:0]  moved_low;
    wire        split;
    wire        refuse;
    wire        retry;
    wire        redirect_taken;
    wire [7:0]  primary_lanes;
    wire [7:0]  reply_enable;

    assign moved_distance = reply_distance + hr_rep_in_distance;
    assign high_owner = slot_word[reply_slot][2:0] - moved_distance[5:3];

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            moved_high[k] = moved_lanes[k] & (k >= moved_distance[2:0]);
            moved_low[k] = moved_lanes[k] & (k < moved_distance[2:0]);
        end
    end

    assign split = (moved_high != 8'd0) & (moved_low != 8'd0);
    assign refuse = redirect_piece & split & entry_valid[other_index];
    assign retry = miss_piece | refuse;
    assign redirect_taken = redirect_first | (redirect_piece & ~refuse);
    assign primary_lanes = (moved_high != 8'd0) ? moved_high : moved_low;
    assign reply_enable = (data_first | redirect_first) ? 8'hff
                        : data_piece ? reply_lanes
                        : (redirect_piece & ~refuse) ? (reply_lanes & ~moved_lanes)
                        : 8'd0;

    genvar b;
    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : g_reply
            for (b = 0; b < 8; b = b + 1) begin : g_byte
                wire reply_clk;

                dcmp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (reply_enable[b] && reply_slot == g),
                    .test_enable (scan_en),
                    .gated_clk   (reply_clk)
                );

                always @(posedge reply_clk)
                    slot_byte[8*g+b] <= reply_data[8*b +: 8];

                assign slot_data[g][8*b +: 8] = slot_byte[8*g+b];
            end
        end
    endgenerate

    // A slot counts as filled once its first read is back and no entry is left. A first read
    // answered in full counts at once, since the word stage reads the slot a cycle later.
    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : g_filled
            assign slot_filled[g] = (slot_ready[g] & ~entry_valid[2*g] & ~entry_valid[2*g+1])
                                  | (data_first & (reply_slot == g));
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            slot_alloc <= '0;
            slot_busy <= '0;
            slot_ready <= '0;
        end else begin
            if (read_go)
                slot_alloc <= slot_alloc + 1'b1;
            for (i = 0; i < SLOTS; i = i + 1) begin
                if (read_go && slot_alloc == i)
                    slot_busy[i] <= 1'b1;
                else if (slot_release[i])
                    slot_busy[i] <= 1'b0;
                if (slot_release[i])
                    slot_ready[i] <= 1'b0;
                else if ((data_first | redirect_first) && reply_slot == i)
                    slot_ready[i] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (read_go) begin
            slot_word[slot_alloc] <= read_word;
            slot_mask[slot_alloc] <= read_mask;
            slot_last[slot_alloc] <= read_last;
        end
    end

    // entry state
    always @(posedge clk) begin
        if (!rst_n || abort) begin
            entry_valid <= '0;
            entry_flight <= '0;
            piece_credit <= 8'hff;
        end else begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (reissue_go && reissue_index == i)
                    entry_flight[i] <= 1'b1;
                else if (data_piece | retry | redirect_taken ? reply_index == i : 1'b0)
                    entry_flight[i] <= 1'b0;
                if (data_piece && reply_index == i)
                    entry_valid[i] <= 1'b0;
                else if (redirect_taken && (reply_index == i || (split && other_index == i)))
                    entry_valid[i] <= 1'b1;
            end
            for (i = 0; i < 8; i = i + 1) begin
                if (reissue_go && entry_owner[reissue_index] == i)
                    piece_credit[i] <= 1'b0;
                else if (reply_hit && hr_rep_in_piece && entry_owner[reply_index] == i)
                    piece_credit[i] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (redirect_taken && reply_index == i) begin
                entry_lanes[i] <= primary_lanes;
                entry_distance[i] <= moved_distance;
                entry_low[i] <= (moved_high == 8'd0);
                entry_owner[i] <= (moved_high != 8'd0) ? high_owner : high_owner - 3'd1;
            end else if (redirect_taken && split && other_index == i) begin
                entry_lanes[i] <= moved_low;
                entry_distance[i] <= moved_distance;
                entry_low[i] <= 1'b1;
                entry_owner[i] <= high_owner - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!rst_n || abort)
                entry_retry[i] <= 3'd0;
            else if (retry && reply_index == i)
                entry_retry[i] <= 3'd7;
            else if (entry_retry[i] != 3'd0)
                entry_retry[i] <= entry_retry[i] - 3'd1;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!rst_n || abort)
                owner_count[i] <= '0;
            else
                owner_count[i] <= owner_count[i]
                                + OWNER_BITS'(read_go && read_word[2:0] == i)
                                - OWNER_BITS'(reply_hit && !hr_rep_in_piece && slot_word[reply_slot][2:0] == i);
        end
    end

    // item progress: next destination word, words left after it, and for a streamed copy
    // the source word that the next destination word takes its high bytes from
    reg  [ITEMS-1:0] item_live;
    reg  [ITEMS-1:0] item_done;
    reg  [ITEMS-1:0] item_started;
    reg  [ITEMS-1:0] item_first;
    reg  [11:0]      item_word [0:ITEMS-1];
    reg  [5:0]       item_left [0:ITEMS-1];
    reg  [5:0]       item_source [0:ITEMS-1];
    reg  [TAG_BITS-1:0] item_base [0:ITEMS-1];
    reg  [ITEM_BITS-1:0] item_turn [0:ITEMS-1];

    // The repeat buffer serves one repeat copy at a time, in symbol order: the copy whose
    // turn has come first loads its source words, then forms its words from the buffer.
    reg  [ITEM_BITS-1:0] repeat_turn;
    reg  [3:0]  repeat_fill;
    reg         repeat_filled;

    // readiness of each entry's next step
    wire [ITEMS-1:0] ready;
    wire [ITEMS-1:0] fill_step;
    wire [ITEMS-1:0] item_last;
    wire [ITEMS-1:0] fill_last;
    wire [TAG_BITS-1:0] high_slot [0:ITEMS-1];
    wire [TAG_BITS-1:0] low_slot [0:ITEMS-1];
    wire [TAG_BITS-1:0] fill_slot [0:ITEMS-1];
    wire [SLOTS-1:0] release_mask [0:ITEMS-1];

    generate
        for (g = 0; g < ITEMS; g = g + 1) begin : g_ready
            wire needs_high;
            wire in_progress;
            wire reads_out;
            wire stream_ready;
            wire turn;
            wire fill_ready;
            wire in_window;
            wire word_ready;

            assign item_last[g] = (item_left[g] == 6'd0);
            assign high_slot[g] = item_base[g] + item_source[g][TAG_BITS-1:0];
            assign low_slot[g] = high_slot[g] - 1'b1;
            assign fill_slot[g] = item_base[g] + TAG_BITS'(repeat_fill);
            assign fill_last[g] = slot_last[fill_slot[g]];
            assign needs_high = ~item_last[g] | (item_end[g] >= item_shift[g]);
            assign in_progress = issue_busy & (issue_entry == g);
            assign reads_out = ~in_progress | (item_source[g] < issue_count);
            assign stream_ready = item_started[g] & reads_out
                                & (~needs_high | slot_filled[high_slot[g]])
                                & (~(item_first[g] & item_flags[g][2]) | slot_filled[low_slot[g]]);
            assign turn = item_flags[g][1] & item_started[g] & (item_turn[g] == repeat_turn);
            assign fill_ready = turn & ~repeat_filled & slot_filled[fill_slot[g]]
                              & (~in_progress | ({2'd0, repeat_fill} < issue_count));
            assign in_window = {2'd0, item_word[g]} < write_limit;
            assign word_ready = in_window & (~item_flags[g][0] | (item_flags[g][1] ? turn & repeat_filled : stream_ready));
            assign ready[g] = item_live[g] & ~item_done[g] & (fill_ready | word_ready);
            assign fill_step[g] = fill_ready;

            // A streamed copy gives up the slot of its low bytes with every word after the
            // first, and at its last word the slot of the high bytes too.
            assign release_mask[g] = fill_ready ? (SLOTS'(1) << fill_slot[g])
                                   : (item_flags[g][0] & ~item_flags[g][1])
                                     ? (((item_source[g] != 6'd0) ? (SLOTS'(1) << low_slot[g]) : SLOTS'(0))
                                        | ((item_last[g] & needs_high) ? (SLOTS'(1) << high_slot[g]) : SLOTS'(0)))
                                     : SLOTS'(0);
        end
    endgenerate

    // pick the oldest ready entry, counting from item_read
    reg  [ITEMS-1:0] from_read;
    wire [ITEMS-1:0] ready_from_read;
    wire [ITEMS-1:0] first_from_read;
    wire [ITEMS-1:0] first_any;
    wire [ITEMS-1:0] pick;
    wire             step_free;
    wire             advance;

    always @(*) begin
        for (i = 0; i < ITEMS; i = i + 1)
            from_read[i] = (i >= read_index);
    end

    assign ready_from_read = ready & from_read;
    assign first_from_read = ready_from_read & (~ready_from_read + 1'b1);
    assign first_any = ready & (~ready + 1'b1);
    assign pick = (|ready_from_read) ? first_from_read : first_any;
    assign advance = (|ready) & step_free & ~abort;

    reg        pick_fill;
    reg        pick_fill_last;
    reg        pick_repeat_end;
    reg        pick_copy;
    reg        pick_repeat;
    reg        pick_first;
    reg        pick_last;
    reg        pick_small;
    reg [11:0] pick_word;
    reg [2:0]  pick_start;
    reg [2:0]  pick_end;
    reg [2:0]  pick_shift;
    reg [2:0]  pick_back;
    reg [31:0] pick_bytes;
    reg [TAG_BITS-1:0] pick_high;
    reg [TAG_BITS-1:0] pick_low;
    reg [TAG_BITS-1:0] pick_fill_slot;
    reg [SLOTS-1:0] pick_release;

    always @(*) begin
        pick_fill = 1'b0;
        pick_fill_last = 1'b0;
        pick_repeat_end = 1'b0;
        pick_copy = 1'b0;
        pick_repeat = 1'b0;
        pick_first = 1'b0;
        pick_last = 1'b0;
        pick_small = 1'b0;
        pick_word = 12'd0;
        pick_start = 3'd0;
        pick_end = 3'd0;
        pick_shift = 3'd0;
        pick_back = 3'd0;
        pick_bytes = 32'd0;
        pick_high = '0;
        pick_low = '0;
        pick_fill_slot = '0;
        pick_release = '0;
        for (i = 0; i < ITEMS; i = i + 1) begin
            if (pick[i]) begin
                pick_fill = pick_fill | fill_step[i];
                pick_fill_last = pick_fill_last | (fill_step[i] & fill_last[i]);
                pick_repeat_end = pick_repeat_end | (~fill_step[i] & item_flags[i][1] & item_last[i]);
                pick_copy = pick_copy | item_flags[i][0];
                pick_repeat = pick_repeat | item_flags[i][1];
                pick_first = pick_first | item_first[i];
                pick_last = pick_last | item_last[i];
                pick_small = pick_small | item_flags[i][3];
                pick_word = pick_word | item_word[i];
                pick_start = pick_start | item_place[i][2:0];
                pick_end = pick_end | item_end[i];
                pick_shift = pick_shift | item_shift[i];
                pick_back = pick_back | item_back[i];
                pick_bytes = pick_bytes | item_payload[i][31:0];
                pick_high = pick_high | high_slot[i];
                pick_low = pick_low | low_slot[i];
                pick_fill_slot = pick_fill_slot | fill_slot[i];
                pick_release = pick_release | release_mask[i];
            end
        end
    end

    assign head_free = item_live[read_index] & item_done[read_index];

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            item_live <= {ITEMS{1'b0}};
            item_done <= {ITEMS{1'b0}};
            item_started <= {ITEMS{1'b0}};
        end else begin
            for (i = 0; i < ITEMS; i = i + 1) begin
                if (push_item && write_index == i) begin
                    item_live[i] <= 1'b1;
                    item_done[i] <= 1'b0;
                    item_started[i] <= 1'b0;
                end else begin
                    if (head_free && read_index == i)
                        item_live[i] <= 1'b0;
                    if (advance && pick[i] && !fill_step[i] && item_last[i])
                        item_done[i] <= 1'b1;
                    if (issue_advance && issue_index == i)
                        item_started[i] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ITEMS; i = i + 1) begin
            if (push_item && write_index == i) begin
                item_first[i] <= 1'b1;
                item_word[i] <= item_position[14:3];
                item_left[i] <= push_span[8:3];
                item_source[i] <= {5'd0, push_prime};
                item_turn[i] <= repeat_next;
            end else if (advance && pick[i] && !fill_step[i]) begin
                item_first[i] <= 1'b0;
                item_word[i] <= item_word[i] + 12'd1;
                item_left[i] <= item_left[i] - 6'd1;
                item_source[i] <= item_source[i] + 6'd1;
            end
            if (issue_advance && issue_index == i)
                item_base[i] <= slot_alloc + TAG_BITS'(read_go);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            repeat_turn <= '0;
            repeat_fill <= 4'd0;
            repeat_filled <= 1'b0;
        end else if (advance) begin
            if (pick_fill) begin
                repeat_fill <= repeat_fill + 4'd1;
                if (pick_fill_last)
                    repeat_filled <= 1'b1;
            end else if (pick_repeat_end) begin
                repeat_turn <= repeat_turn + 1'b1;
                repeat_fill <= 4'd0;
                repeat_filled <= 1'b0;
            end
        end
    end

    // word stage, loaded with the picked step
    reg        step_valid;
    reg        step_fill;
    reg        step_copy;
    reg        step_repeat;
    reg        step_first;
    reg        step_last;
    reg        step_small;
    reg [11:0] step_word;
    reg [2:0]  step_start;
    reg [2:0]  step_end;
    reg [2:0]  step_shift;
    reg [2:0]  step_back;
    reg [31:0] step_bytes;
    reg [TAG_BITS-1:0] step_high;
    reg [TAG_BITS-1:0] step_low;
    reg [TAG_BITS-1:0] step_fill_slot;
    reg [SLOTS-1:0] step_release;
    wire       word_valid;
    wire       word_accept;

    assign word_valid = step_valid & ~step_fill;
    assign step_free = ~step_valid | step_fill | word_accept;

    always @(posedge clk) begin
        if (!rst_n || abort)
            step_valid <= 1'b0;
        else if (advance)
            step_valid <= 1'b1;
        else if (step_free)
            step_valid <= 1'b0;
    end

    wire step_clk;

    dcmp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        step_fill <= pick_fill;
        step_copy <= pick_copy;
        step_repeat <= pick_repeat;
        step_first <= pick_first;
        step_last <= pick_last;
        step_small <= pick_small;
        step_word <= pick_word;
        step_start <= pick_start;
        step_end <= pick_end;
        step_shift <= pick_shift;
        step_back <= pick_back;
        step_bytes <= pick_bytes;
        step_high <= pick_high;
        step_low <= pick_low;
        step_fill_slot <= pick_fill_slot;
        step_release <= pick_release;
    end

    // A step gives up its reply slots only once it is done, since it may wait for the
    // write port with the slot data still to be read.
    assign slot_release = (step_valid & (step_fill | word_accept)) ? step_release : SLOTS'(0);

    // repeat buffer, the last 64 bytes by tile offset mod 64
    reg  [63:0] repeat_data [0:7];
    wire [2:0]  repeat_high;
    wire [2:0]  repeat_low;
    wire        repeat_load;
    wire        repeat_put;
    wire [2:0]  repeat_index;
    wire [63:0] repeat_new;
    wire [7:0]  repeat_mask;
    reg  [63:0] repeat_merged;
    wire [7:0]  word_mask;
    reg  [63:0] word_data;

    assign repeat_high = step_word[2:0] - step_back;
    assign repeat_low = repeat_high - 3'd1;
    assign repeat_load = step_valid & step_fill;
    assign repeat_put = word_accept & step_repeat;
    assign repeat_index = repeat_load ? slot_word[step_fill_slot][2:0] : step_word[2:0];
    assign repeat_new = repeat_load ? slot_data[step_fill_slot] : word_data;
    assign repeat_mask = repeat_load ? slot_mask[step_fill_slot] : word_mask;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            repeat_merged[8*k +: 8] = repeat_mask[k] ? repeat_new[8*k +: 8] : repeat_data[repeat_index][8*k +: 8];
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_repeat
            wire repeat_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      ((repeat_load | repeat_put) && repeat_index == g),
                .test_enable (scan_en),
                .gated_clk   (repeat_clk)
            );

            always @(posedge repeat_clk)
                repeat_data[g] <= repeat_merged;
        end
    endgenerate

    // Byte shifter. Output byte k takes byte 8+k-shift of {high, low}; a repeat with a
    // period under 8 bytes instead folds k back into the period, since its source bytes
    // sit in the same word as the destination.
    wire [63:0]  shift_high;
    wire [63:0]  shift_low;
    wire [127:0] shift_bytes;
    wire [2:0]   fold_start;
    reg  [3:0]   byte_select;
    reg  [2:0]   byte_lane;

    assign shift_high = step_repeat ? repeat_data[repeat_high] : (step_copy ? slot_data[step_high] : {32'd0, step_bytes});
    assign shift_low = step_repeat ? repeat_data[repeat_low] : (step_copy ? slot_data[step_low] : {32'd0, step_bytes});
    assign shift_bytes = {shift_high, shift_low};
    assign fold_start = step_first ? step_start : 3'd0;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            byte_lane = k[2:0];
            if (step_small)
                byte_select = 4'd8 + {1'b0, fold_start} - {1'b0, step_shift} + {1'b0, small_mod(byte_lane - fold_start, step_shift)};
            else
                byte_select = 4'd8 + {1'b0, byte_lane} - {1'b0, step_shift};
            word_data[8*k +: 8] = shift_bytes[8*byte_select +: 8];
        end
    end

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_word_mask
            assign word_mask[b] = (~step_first | (b >= step_start)) & (~step_last | (b <= step_end));
        end
    endgenerate

    // Write combining. A word is held only while the very next word from the word stage
    // lands in it, so a stalled engine never sits on bytes that another group waits for. A
    // word that reaches its last byte while nothing is held goes straight to the write port,
    // since no younger item can add to it.
    reg         pend_valid;
    reg  [11:0] pend_word;
    reg  [7:0]  pend_mask;
    reg  [63:0] pend_data;
    reg  [2:0]  write_credit;
    wire        window_ok;
    wire        merge;
    wire        send;
    wire        direct;
    wire        pend_take;
    reg  [63:0] pend_merged;

    assign window_ok = {2'b0, pend_word} < write_limit;
    assign merge = pend_valid & word_valid & (step_word == pend_word);
    assign send = pend_valid & ~merge & (write_credit != 3'd0) & window_ok & ~abort;
    assign direct = word_valid & ~pend_valid & word_mask[7] & (write_credit != 3'd0) & ~abort;
    assign word_accept = word_valid & (merge | ~pend_valid | send) & ~abort;
    assign pend_take = word_accept & ~direct;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            pend_merged[8*k +: 8] = word_mask[k] ? word_data[8*k +: 8] : pend_data[8*k +: 8];
    end

    wire pend_clk;

    dcmp_clock_gate u_pend_gate (
        .clk         (clk),
        .enable      (pend_take),
        .test_enable (scan_en),
        .gated_clk   (pend_clk)
    );

    always @(posedge pend_clk) begin
        pend_word <= step_word;
        pend_mask <= merge ? (pend_mask | word_mask) : word_mask;
        pend_data <= pend_merged;
    end

    always @(posedge clk) begin
        if (!rst_n || abort)
            pend_valid <= 1'b0;
        else if (pend_take)
            pend_valid <= 1'b1;
        else if (send)
            pend_valid <= 1'b0;
    end

    // write port
    wire write_clk;

    dcmp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (send | direct),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        hw_out_word <= direct ? step_word : pend_word;
        hw_out_mask <= direct ? word_mask : pend_mask;
        hw_out_data <= direct ? word_data : pend_data;
        hw_out_parity <= tile_parity;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hw_out_valid <= 1'b0;
            write_credit <= 3'd4;
        end else begin
            hw_out_valid <= send | direct;
            write_credit <= write_credit + {2'd0, hw_out_credit} - {2'd0, send | direct};
        end
    end

endmodule
