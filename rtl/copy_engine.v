// The copy engine turns the group's symbols, round by round, into history writes. A front
// stage takes each round's lanes in order and queues one item a cycle, either a run of
// literals or one copy. The issuer reads every copy's source words through the crossbar
// into eight reserved reply slots, and the assembler shifts replies, or for a short-period
// copy its 64-byte repeat buffer, into destination words that leave one a cycle on hw_out.
module copy_engine #(
    parameter SYMQ_DEPTH = 8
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
    output reg         hr_req_out_valid,
    output reg  [11:0] hr_req_out_word,
    output reg  [7:0]  hr_req_out_mask,
    output reg  [2:0]  hr_req_out_tag,
    output reg         hr_req_out_parity,
    input  wire        hr_req_out_credit,
    input  wire        hr_rep_in_valid,
    input  wire [2:0]  hr_rep_in_tag,
    input  wire        hr_rep_in_void,
    input  wire        hr_rep_in_parity,
    input  wire [63:0] hr_rep_in_data
);

    localparam ROUND_DEPTH = SYMQ_DEPTH + 2;
    localparam ROUND_COUNT_BITS = $clog2(ROUND_DEPTH + 1);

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
                    if (lane_literal[i]) begin
                        literal_bytes[8*literal_count +: 8] = symq_byte[8*i +: 8];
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

    // Item queue. The front writes at item_write, the issuer loads at item_issue and the
    // assembler at item_read; an entry is free again once the assembler has loaded it.
    // Items keep their size less one, and a copy its repeat flag.
    reg  [50:0] item [0:7];
    reg  [3:0]  item_write;
    reg  [3:0]  item_issue;
    reg  [3:0]  item_read;
    wire [50:0] item_new;
    wire [34:0] item_payload;
    wire        issue_advance;
    wire        assemble_load;

    assign item_full = (item_write[3] != item_read[3]) & (item_write[2:0] == item_read[2:0]);
    assign item_payload = first_pair ? {10'd0, pair_repeat, pair_len_less, pair_dist} : {literal_count - 3'd1, literal_bytes};
    assign item_new = {first_pair, item_position[14:0], item_payload};

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_item
            wire item_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_item && item_write[2:0] == g),
                .test_enable (scan_en),
                .gated_clk   (item_clk)
            );

            always @(posedge item_clk)
                item[g] <= item_new;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            item_write <= 4'd0;
            item_issue <= 4'd0;
            item_read <= 4'd0;
        end else begin
            if (push_item)
                item_write <= item_write + 4'd1;
            if (issue_advance)
                item_issue <= item_issue + 4'd1;
            if (assemble_load)
                item_read <= item_read + 4'd1;
        end
    end

    // issuer: source range of the copy at item_issue
    wire [50:0] issue_entry;
    wire        issue_copy;
    wire [14:0] issue_position;
    wire [8:0]  issue_len_less;
    wire [14:0] issue_dist;
    wire        issue_repeat;
    wire [14:0] issue_source;
    wire [14:0] issue_source_last;

    assign issue_entry = item[item_issue[2:0]];
    assign issue_copy = issue_entry[50];
    assign issue_position = issue_entry[49:35];
    assign issue_repeat = issue_entry[24];
    assign issue_len_less = issue_entry[23:15];
    assign issue_dist = issue_entry[14:0];
    assign issue_source = issue_position + ~issue_dist;
    assign issue_source_last = issue_repeat ? issue_position - 15'd1 : issue_position + ~issue_dist + {6'd0, issue_len_less};

    reg        issue_busy;
    reg [11:0] read_word;
    reg [11:0] read_last_word;
    reg [2:0]  read_first_byte;
    reg [2:0]  read_last_byte;
    reg        read_at_first;
    reg [1:0]  request_credit;
    reg [1:0]  owner_count [0:7];
    reg [3:0]  slot_alloc;
    reg [3:0]  slot_head;
    wire       slot_free;
    wire       read_go;
    wire       read_last;
    wire [2:0] read_low;
    wire [2:0] read_high;
    reg  [7:0] read_mask;
    wire       issue_done;

    assign slot_free = ~(slot_alloc[3] != slot_head[3] && slot_alloc[2:0] == slot_head[2:0]);
    assign read_go = issue_busy & slot_free & (request_credit != 2'd0) & (owner_count[read_word[2:0]] != 2'd2) & ~abort;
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
            issue_busy <= 1'b0;
        end else if (issue_advance) begin
            issue_busy <= issue_copy;
            read_word <= issue_source[14:3];
            read_last_word <= issue_source_last[14:3];
            read_first_byte <= issue_source[2:0];
            read_last_byte <= issue_source_last[2:0];
            read_at_first <= 1'b1;
        end else if (read_go) begin
            if (read_last)
                issue_busy <= 1'b0;
            read_word <= read_word + 12'd1;
            read_at_first <= 1'b0;
        end
    end

    // read request port
    wire request_clk;

    dcmp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (read_go),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        hr_req_out_word <= read_word;
        hr_req_out_mask <= read_mask;
        hr_req_out_tag <= slot_alloc[2:0];
        hr_req_out_parity <= tile_parity;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hr_req_out_valid <= 1'b0;
            request_credit <= 2'd2;
        end else begin
            hr_req_out_valid <= read_go;
            request_credit <= request_credit + {1'b0, hr_req_out_credit} - {1'b0, read_go};
        end
    end

    // reply slots, reserved in issue order and consumed in the same order
    reg  [63:0] slot_data [0:7];
    reg  [7:0]  slot_ready;
    reg  [2:0]  slot_owner [0:7];
    reg  [7:0]  slot_mask [0:7];
    reg  [7:0]  slot_last;
    wire        reply_hit;
    wire        reply_store;
    wire        slot_pop;
    wire [2:0]  head_slot;
    wire        head_ready;
    wire [63:0] head_data;

    assign reply_hit = hr_rep_in_valid & tile_active & (hr_rep_in_parity == tile_parity);
    assign reply_store = reply_hit & ~hr_rep_in_void;
    assign head_slot = slot_head[2:0];
    assign head_ready = slot_ready[head_slot];
    assign head_data = slot_data[head_slot];

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_reply
            wire reply_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (reply_store && hr_rep_in_tag == g),
                .test_enable (scan_en),
                .gated_clk   (reply_clk)
            );

            always @(posedge reply_clk)
                slot_data[g] <= hr_rep_in_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            slot_alloc <= 4'd0;
            slot_head <= 4'd0;
            slot_ready <= 8'd0;
        end else begin
            if (read_go)
                slot_alloc <= slot_alloc + 4'd1;
            if (slot_pop)
                slot_head <= slot_head + 4'd1;
            for (i = 0; i < 8; i = i + 1) begin
                if (reply_store && hr_rep_in_tag == i)
                    slot_ready[i] <= 1'b1;
                else if (slot_pop && head_slot == i)
                    slot_ready[i] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_go) begin
            slot_owner[slot_alloc[2:0]] <= read_word[2:0];
            slot_mask[slot_alloc[2:0]] <= read_mask;
            slot_last[slot_alloc[2:0]] <= read_last;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!rst_n || abort)
                owner_count[i] <= 2'd0;
            else
                owner_count[i] <= owner_count[i]
                                + {1'b0, read_go && read_word[2:0] == i}
                                - {1'b0, reply_hit && slot_owner[hr_rep_in_tag] == i};
        end
    end

    // assembler: item at item_read
    wire [50:0] load_entry;
    wire        load_copy;
    wire [14:0] load_position;
    wire [8:0]  load_len_less;
    wire [14:0] load_dist;
    wire [2:0]  load_count_less;
    wire [15:0] load_distance;
    wire        load_repeat;
    wire [14:0] load_end;

    assign load_entry = item[item_read[2:0]];
    assign load_copy = load_entry[50];
    assign load_position = load_entry[49:35];
    assign load_count_less = load_entry[34:32];
    assign load_len_less = load_entry[23:15];
    assign load_dist = load_entry[14:0];
    assign load_distance = {1'b0, load_dist} + 16'd1;
    assign load_repeat = load_copy & load_entry[24];
    assign load_end = load_position + (load_copy ? {6'd0, load_len_less} : {12'd0, load_count_less});

    reg        asm_busy;
    reg        asm_copy;
    reg        asm_repeat;
    reg        asm_small;
    reg        asm_loading;
    reg        asm_prime;
    reg        asm_first;
    reg [11:0] asm_word;
    reg [11:0] asm_end_word;
    reg [2:0]  asm_start;
    reg [2:0]  asm_end;
    reg [2:0]  asm_shift;
    reg [2:0]  asm_back;
    reg [31:0] asm_bytes;
    wire       asm_stream;
    wire       last_word;
    wire       needs_hi;
    wire       fill_step;
    wire       word_valid;
    wire       word_accept;
    wire       word_done;

    assign asm_stream = asm_copy & ~asm_repeat;
    assign last_word = (asm_word == asm_end_word);
    assign needs_hi = ~last_word | (asm_end >= asm_shift);
    assign fill_step = asm_busy & ((asm_stream & asm_prime) | (asm_repeat & asm_loading)) & head_ready;
    assign word_valid = asm_busy
                      & (~asm_copy
                         | (asm_repeat & ~asm_loading)
                         | (asm_stream & ~asm_prime & (head_ready | ~needs_hi)));
    assign word_done = word_accept & last_word;
    assign slot_pop = fill_step | (word_accept & asm_stream & needs_hi);
    assign assemble_load = (~asm_busy | word_done) & (item_read != item_issue) & ~abort;

    wire load_clk;

    dcmp_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (assemble_load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        asm_copy <= load_copy;
        asm_repeat <= load_repeat;
        asm_small <= load_repeat & (load_dist < 15'd7);
        asm_end_word <= load_end[14:3];
        asm_start <= load_position[2:0];
        asm_end <= load_end[2:0];
        asm_shift <= load_copy ? load_distance[2:0] : load_position[2:0];
        asm_back <= load_distance[5:3];
        asm_bytes <= load_entry[31:0];
    end

    always @(posedge clk) begin
        if (!rst_n || abort) begin
            asm_busy <= 1'b0;
        end else if (assemble_load) begin
            asm_busy <= 1'b1;
            asm_loading <= load_repeat;
            asm_prime <= load_copy & ~load_repeat & (load_position[2:0] < load_distance[2:0]);
            asm_first <= 1'b1;
            asm_word <= load_position[14:3];
        end else begin
            if (word_done)
                asm_busy <= 1'b0;
            if (word_accept) begin
                asm_word <= asm_word + 12'd1;
                asm_first <= 1'b0;
            end
            if (fill_step & asm_stream)
                asm_prime <= 1'b0;
            if (fill_step & asm_repeat & slot_last[head_slot])
                asm_loading <= 1'b0;
        end
    end

    // repeat buffer, the last 64 bytes by tile offset mod 64
    reg  [63:0] repeat_data [0:7];
    wire [2:0]  repeat_high;
    wire [2:0]  repeat_low;
    wire        repeat_fill;
    wire        repeat_put;
    wire [2:0]  repeat_index;
    wire [63:0] repeat_new;
    wire [7:0]  repeat_mask;
    reg  [63:0] repeat_merged;
    wire [7:0]  word_mask;
    reg  [63:0] word_data;

    assign repeat_high = asm_word[2:0] - asm_back;
    assign repeat_low = repeat_high - 3'd1;
    assign repeat_fill = fill_step & asm_repeat;
    assign repeat_put = word_accept & asm_repeat;
    assign repeat_index = repeat_fill ? slot_owner[head_slot] : asm_word[2:0];
    assign repeat_new = repeat_fill ? head_data : word_data;
    assign repeat_mask = repeat_fill ? slot_mask[head_slot] : word_mask;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            repeat_merged[8*k +: 8] = repeat_mask[k] ? repeat_new[8*k +: 8] : repeat_data[repeat_index][8*k +: 8];
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_repeat
            wire repeat_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      ((repeat_fill | repeat_put) && repeat_index == g),
                .test_enable (scan_en),
                .gated_clk   (repeat_clk)
            );

            always @(posedge repeat_clk)
                repeat_data[g] <= repeat_merged;
        end
    endgenerate

    // last source word of a streamed copy
    reg  [63:0] hold;
    wire        hold_clk;

    dcmp_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (slot_pop & asm_stream),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk)
        hold <= head_data;

    // Byte shifter. Output byte k takes byte 8+k-shift of {high, low}; a repeat with a
    // period under 8 bytes instead folds k back into the period, since its source bytes
    // sit in the same word as the destination.
    wire [63:0]  shift_high;
    wire [63:0]  shift_low;
    wire [127:0] shift_bytes;
    wire [2:0]   fold_start;
    reg  [3:0]   byte_select;
    reg  [2:0]   byte_lane;

    assign shift_high = asm_repeat ? repeat_data[repeat_high] : (asm_copy ? head_data : {32'd0, asm_bytes});
    assign shift_low = asm_repeat ? repeat_data[repeat_low] : (asm_copy ? hold : {32'd0, asm_bytes});
    assign shift_bytes = {shift_high, shift_low};
    assign fold_start = asm_first ? asm_start : 3'd0;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            byte_lane = k[2:0];
            if (asm_small)
                byte_select = 4'd8 + {1'b0, fold_start} - {1'b0, asm_shift} + {1'b0, small_mod(byte_lane - fold_start, asm_shift)};
            else
                byte_select = 4'd8 + {1'b0, byte_lane} - {1'b0, asm_shift};
            word_data[8*k +: 8] = shift_bytes[8*byte_select +: 8];
        end
    end

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_word_mask
            assign word_mask[b] = (~asm_first | (b >= asm_start)) & (~last_word | (b <= asm_end));
        end
    endgenerate

    // Write combining. A word is held only while the very next word from the assembler
    // lands in it, so a stalled engine never sits on bytes that another group waits for.
    reg         pend_valid;
    reg  [11:0] pend_word;
    reg  [7:0]  pend_mask;
    reg  [63:0] pend_data;
    reg  [1:0]  write_credit;
    wire [12:0] pointer;
    wire [13:0] write_limit;
    wire        window_ok;
    wire        merge;
    wire        send;
    wire        pend_take;
    reg  [63:0] pend_merged;

    assign pointer = (ht_parity == tile_parity) ? ht_ptr : 13'd0;
    assign write_limit = {1'b0, pointer} + 14'd64;
    assign window_ok = {2'b0, pend_word} < write_limit;
    assign merge = pend_valid & word_valid & (asm_word == pend_word);
    assign send = pend_valid & ~merge & (write_credit != 2'd0) & window_ok & ~abort;
    assign word_accept = word_valid & (merge | ~pend_valid | send) & ~abort;
    assign pend_take = word_accept;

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
        pend_word <= asm_word;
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
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        hw_out_word <= pend_word;
        hw_out_mask <= pend_mask;
        hw_out_data <= pend_data;
        hw_out_parity <= tile_parity;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hw_out_valid <= 1'b0;
            write_credit <= 2'd2;
        end else begin
            hw_out_valid <= send;
            write_credit <= write_credit + {1'b0, hw_out_credit} - {1'b0, send};
        end
    end

endmodule
