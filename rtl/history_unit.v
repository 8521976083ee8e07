// The history unit owns the tile words w = 8k + owner. Copy engine writes merge into a
// combining window of WINDOW_SLOTS words (slot k mod WINDOW_SLOTS), and each word retires in
// order, once it is complete and near enough to the packer's pointer, into bank k mod 2 and
// out on ht_out. First reads wait in one queue of QUEUE_DEPTH entries per requesting group,
// and each cycle one answerable head is served round-robin, from the bank once its word has
// retired or from the window once its bytes are there. Each slot also keeps the last two
// forward records of the copies that write its word, so a read whose missing bytes one record
// covers is answered at once with a redirect to the copy's source. Reissued pieces have a
// one-entry queue per group and are always answered: data, a redirect or a miss.
module history_unit #(
    parameter WINDOW_SLOTS = 32,
    parameter TAG_BITS = 5,
    parameter QUEUE_DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [2:0]  owner,
    input  wire        hist_start,
    input  wire [14:0] hist_last,
    input  wire        hist_parity,
    input  wire        abort,
    input  wire [12:0] ht_ptr,
    input  wire        ht_parity,
    input  wire        hw_in_valid,
    input  wire [11:0] hw_in_word,
    input  wire [7:0]  hw_in_mask,
    input  wire [63:0] hw_in_data,
    input  wire        hw_in_parity,
    input  wire        hw_rec_in_valid,
    input  wire [11:0] hw_rec_in_word,
    input  wire [7:0]  hw_rec_in_mask,
    input  wire [14:0] hw_rec_in_distance,
    input  wire        hw_rec_in_parity,
    input  wire        hr_req_in_valid,
    input  wire [11:0] hr_req_in_word,
    input  wire [7:0]  hr_req_in_mask,
    input  wire [2:0]  hr_req_in_source,
    input  wire [TAG_BITS-1:0] hr_req_in_tag,
    input  wire        hr_req_in_piece,
    input  wire        hr_req_in_parity,
    output reg         hr_rep_out_valid,
    output reg  [2:0]  hr_rep_out_dest,
    output reg  [TAG_BITS-1:0] hr_rep_out_tag,
    output reg         hr_rep_out_void,
    output reg         hr_rep_out_parity,
    output reg  [63:0] hr_rep_out_data,
    output reg         hr_rep_out_piece,
    output reg         hr_rep_out_redirect,
    output reg  [14:0] hr_rep_out_distance,
    output reg  [7:0]  hr_rep_out_moved,
    input  wire        hr_rep_out_credit,
    output reg         ht_out_valid,
    output reg  [63:0] ht_out_data
);

    localparam SLOT_BITS = $clog2(WINDOW_SLOTS);
    localparam REQUEST_BITS = 22 + TAG_BITS;
    localparam PARITY_BIT = 20 + TAG_BITS;
    localparam PIECE_BIT = 21 + TAG_BITS;
    localparam QUEUE_BITS = $clog2(QUEUE_DEPTH);
    localparam RECORD_DISTANCE_BITS = 10;

    integer i;
    integer j;
    genvar g;
    genvar e;

    // tile state
    reg        tile_active;
    reg        flushing;
    reg        tile_parity;
    reg [14:0] tile_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_active <= 1'b0;
            flushing <= 1'b0;
            tile_parity <= 1'b0;
            tile_last <= 15'd0;
        end else if (hist_start) begin
            tile_active <= 1'b1;
            flushing <= 1'b0;
            tile_parity <= hist_parity;
            tile_last <= hist_last;
        end else if (abort) begin
            tile_active <= 1'b0;
            flushing <= 1'b1;
        end
    end

    // combining window
    reg  [63:0] slot_data [0:WINDOW_SLOTS-1];
    reg  [7:0]  slot_written [0:WINDOW_SLOTS-1];
    wire        write_hit;
    wire [SLOT_BITS-1:0] write_slot;
    reg  [WINDOW_SLOTS-1:0] slot_write;
    reg  [63:0] slot_merged [0:WINDOW_SLOTS-1];

    assign write_hit = hw_in_valid & tile_active & (hw_in_parity == tile_parity);
    assign write_slot = hw_in_word[3 +: SLOT_BITS];

    always @(*) begin
        for (i = 0; i < WINDOW_SLOTS; i = i + 1) begin
            slot_write[i] = write_hit & (write_slot == i);
            for (j = 0; j < 8; j = j + 1)
                slot_merged[i][8*j +: 8] = hw_in_mask[j] ? hw_in_data[8*j +: 8] : slot_data[i][8*j +: 8];
        end
    end

    generate
        for (g = 0; g < WINDOW_SLOTS; g = g + 1) begin : g_slot
            wire slot_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_write[g]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                slot_data[g] <= slot_merged[g];
        end
    endgenerate

    // bytes valid once the write arriving now has landed
    reg  [7:0]  next_written [0:WINDOW_SLOTS-1];

    always @(*) begin
        for (i = 0; i < WINDOW_SLOTS; i = i + 1)
            next_written[i] = slot_written[i] | (slot_write[i] ? hw_in_mask : 8'd0);
    end

    // Retire. The write arriving now counts, so a word that it completes retires in the same
    // cycle, with the merged bytes.
    reg  [9:0]  retire_index;
    wire [12:0] retire_word;
    wire [12:0] tile_end_word;
    wire [12:0] last_byte_word;
    wire [SLOT_BITS-1:0] retire_slot;
    wire [12:0] pointer;
    wire [13:0] retire_limit;
    reg  [7:0]  past_end;
    wire [7:0]  retire_bytes;
    reg  [63:0] retire_data;
    wire        retire;

    assign retire_word = {retire_index, owner};
    assign tile_end_word = {1'b0, tile_last[14:5], 2'b11};
    assign last_byte_word = {1'b0, tile_last[14:3]};
    assign retire_slot = retire_index[SLOT_BITS-1:0];
    assign pointer = (ht_parity == tile_parity) ? ht_ptr : 13'd0;
    assign retire_limit = {1'b0, pointer} + 14'd16;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            past_end[j] = (retire_word > last_byte_word) | ((retire_word == last_byte_word) & (j > tile_last[2:0]));
    end

    assign retire_bytes = next_written[retire_slot];

    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            retire_data[8*j +: 8] = ~retire_bytes[j] ? 8'd0
                                  : (slot_write[retire_slot] & hw_in_mask[j]) ? hw_in_data[8*j +: 8]
                                  : slot_data[retire_slot][8*j +: 8];
    end

    assign retire = tile_active
                  & (retire_word <= tile_end_word)
                  & (&(retire_bytes | past_end))
                  & ({1'b0, retire_word} < retire_limit);

    always @(posedge clk) begin
        if (!rst_n || hist_start)
            retire_index <= 10'd0;
        else if (retire)
            retire_index <= retire_index + 10'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || hist_start || abort) begin
            for (i = 0; i < WINDOW_SLOTS; i = i + 1)
                slot_written[i] <= 8'd0;
        end else begin
            for (i = 0; i < WINDOW_SLOTS; i = i + 1) begin
                if (retire && retire_slot == i)
                    slot_written[i] <= 8'd0;
                else if (slot_write[i])
                    slot_written[i] <= slot_written[i] | hw_in_mask;
            end
        end
    end

    // Forward records, two a slot. A new record takes the place of the older one, and both
    // go when the word retires. A record for a word outside the window, or of the other
    // parity, is dropped. Copy engines send records only for distances up to 512, so a slot
    // keeps 10 bits of distance and drops a record that would need more.
    reg  [2*WINDOW_SLOTS-1:0] record_valid;
    reg  [WINDOW_SLOTS-1:0]   record_newer;
    reg  [7:0]  record_mask [0:2*WINDOW_SLOTS-1];
    reg  [RECORD_DISTANCE_BITS-1:0] record_distance [0:2*WINDOW_SLOTS-1];
    wire [9:0]  record_offset;
    wire        record_hit;
    wire [SLOT_BITS-1:0] record_slot;
    reg  [2*WINDOW_SLOTS-1:0] record_write;

    assign record_offset = {1'b0, hw_rec_in_word[11:3]} - retire_index;
    assign record_hit = hw_rec_in_valid & tile_active & (hw_rec_in_parity == tile_parity)
                      & (hw_rec_in_distance[14:RECORD_DISTANCE_BITS] == '0)
                      & ({1'b0, hw_rec_in_word[11:3]} >= retire_index) & (record_offset < WINDOW_SLOTS);
    assign record_slot = hw_rec_in_word[3 +: SLOT_BITS];

    always @(*) begin
        for (i = 0; i < WINDOW_SLOTS; i = i + 1) begin
            record_write[2*i] = record_hit & (record_slot == i) & record_newer[i];
            record_write[2*i+1] = record_hit & (record_slot == i) & ~record_newer[i];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || hist_start || abort) begin
            record_valid <= '0;
            record_newer <= '0;
        end else begin
            for (i = 0; i < WINDOW_SLOTS; i = i + 1) begin
                if (retire && retire_slot == i) begin
                    record_valid[2*i +: 2] <= 2'b00;
                end else if (record_hit && record_slot == i) begin
                    record_valid[2*i + (record_newer[i] ? 0 : 1)] <= 1'b1;
                    record_newer[i] <= ~record_newer[i];
                end
            end
        end
    end

    generate
        for (g = 0; g < 2 * WINDOW_SLOTS; g = g + 1) begin : g_record
            wire record_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (record_write[g]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                record_mask[g] <= hw_rec_in_mask;
                record_distance[g] <= hw_rec_in_distance[RECORD_DISTANCE_BITS-1:0];
            end
        end
    endgenerate

    // Bytes that a slot will know next cycle, written or covered by its newer or its older
    // record, with the record arriving now.
    reg  [7:0]  known_newer [0:WINDOW_SLOTS-1];
    reg  [7:0]  known_older [0:WINDOW_SLOTS-1];
    reg  [WINDOW_SLOTS-1:0] next_newer;
    reg  [7:0]  newer_mask;
    reg  [7:0]  older_mask;

    always @(*) begin
        for (i = 0; i < WINDOW_SLOTS; i = i + 1) begin
            newer_mask = record_newer[i] ? (record_valid[2*i+1] ? record_mask[2*i+1] : 8'd0)
                                         : (record_valid[2*i] ? record_mask[2*i] : 8'd0);
            older_mask = record_newer[i] ? (record_valid[2*i] ? record_mask[2*i] : 8'd0)
                                         : (record_valid[2*i+1] ? record_mask[2*i+1] : 8'd0);
            next_newer[i] = record_newer[i];
            if (record_hit && record_slot == i) begin
                older_mask = newer_mask;
                newer_mask = hw_rec_in_mask;
                next_newer[i] = ~record_newer[i];
            end
            known_newer[i] = next_written[i] | newer_mask;
            known_older[i] = next_written[i] | older_mask;
        end
    end

    // The bank write follows the retire by a cycle and takes its data from ht_out_data,
    // so the port flop also drives the macro.
    reg       bank_write_valid;
    reg       bank_write_bank;
    reg [7:0] bank_write_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            ht_out_valid <= 1'b0;
            bank_write_valid <= 1'b0;
        end else begin
            ht_out_valid <= retire;
            bank_write_valid <= retire;
        end
    end

    always @(posedge clk) begin
        if (retire) begin
            ht_out_data <= retire_data;
            bank_write_bank <= retire_index[0];
            bank_write_row <= retire_index[8:1];
        end
    end

    // First-read queues, one per requesting group. QUEUE_DEPTH must be at least the copy
    // engine's OWNER_READS, because a push into a full queue is lost.
    wire [7:0]  queue_ready;
    wire [REQUEST_BITS-1:0] queue_head [0:7];
    wire [REQUEST_BITS-1:0] queue_second [0:7];
    wire [QUEUE_BITS:0] queue_count [0:7];
    wire [7:0]  queue_push;
    reg  [7:0]  queue_pop;
    wire [REQUEST_BITS-1:0] request_in;

    assign request_in = {hr_req_in_piece, hr_req_in_parity, hr_req_in_tag, hr_req_in_mask, hr_req_in_word};

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_queue
            reg  [REQUEST_BITS-1:0] entry [0:QUEUE_DEPTH-1];
            reg  [QUEUE_BITS-1:0] read_pointer;
            reg  [QUEUE_BITS-1:0] write_pointer;
            reg  [QUEUE_BITS:0] count;
            wire        queue_full;

            assign queue_full = (count == (QUEUE_BITS+1)'(QUEUE_DEPTH));
            assign queue_push[g] = hr_req_in_valid & ~hr_req_in_piece & tile_active & (hr_req_in_source == g) & ~queue_full;
            assign queue_ready[g] = (count != '0);
            assign queue_head[g] = entry[read_pointer];
            assign queue_second[g] = entry[read_pointer + 1'b1];
            assign queue_count[g] = count;

            always @(posedge clk) begin
                if (!rst_n || hist_start) begin
                    read_pointer <= '0;
                    write_pointer <= '0;
                    count <= '0;
                end else begin
                    if (queue_push[g])
                        write_pointer <= write_pointer + 1'b1;
                    if (queue_pop[g])
                        read_pointer <= read_pointer + 1'b1;
                    count <= count + (QUEUE_BITS+1)'(queue_push[g]) - (QUEUE_BITS+1)'(queue_pop[g]);
                end
            end

            for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_entry
                wire entry_clk;

                dcmp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (queue_push[g] && write_pointer == e),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk)
                    entry[e] <= request_in;
            end
        end
    endgenerate

    // Piece queues, one entry per requesting group, which holds one piece credit at each owner
    reg  [7:0]  piece_valid;
    reg  [REQUEST_BITS-1:0] piece_head [0:7];
    wire [7:0]  piece_push;
    reg  [7:0]  piece_pop;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_piece
            wire piece_clk;

            assign piece_push[g] = hr_req_in_valid & hr_req_in_piece & tile_active & (hr_req_in_source == g)
                                 & (~piece_valid[g] | piece_pop[g]);

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (piece_push[g]),
                .test_enable (scan_en),
                .gated_clk   (piece_clk)
            );

            always @(posedge piece_clk)
                piece_head[g] <= request_in;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || hist_start)
            piece_valid <= 8'd0;
        else
            piece_valid <= (piece_valid & ~piece_pop) | piece_push;
    end

    // Which requests can be answered, worked out a cycle ahead for whatever will head each
    // queue next cycle: the head that stays, the entry behind a head served now, or the
    // request arriving now. A request that waits can only gain bytes, and a bank word only
    // leaves the window, so the answer holds a cycle later. The bytes of the write arriving
    // now count as written, and the bank written next cycle is the one that retires now.
    // A retired word in that bank is held for the cycle of the write and is answerable the
    // cycle after, because retires alternate banks.
    reg  [15:0] answerable;
    reg  [15:0] answer_held;
    wire        staged;
    reg  [15:0] answer_void;
    reg  [15:0] answer_bank;
    reg  [15:0] answer_redirect;
    reg  [15:0] answer_entry;
    reg  [15:0] next_answerable;
    reg  [15:0] next_held;
    reg  [15:0] next_void;
    reg  [15:0] next_bank;
    reg  [15:0] next_redirect;
    reg  [15:0] next_entry;
    wire [5:0]  head_answer [0:7];
    wire [5:0]  second_answer [0:7];
    wire [5:0]  piece_answer [0:7];
    wire [5:0]  request_answer;

    // {answerable, held, void, bank, redirect, record entry} of one request. A read whose
    // missing bytes one record covers gets a redirect, the newer record first. A piece that
    // can be answered neither way is a miss, sent as void and redirect together.
    function [5:0] answer;
        input [REQUEST_BITS-1:0] request;
        input [7:0]  written;
        input [7:0]  by_newer;
        input [7:0]  by_older;
        input        newer_entry;
        reg   [8:0]  index;
        reg   [9:0]  offset;
        reg   [7:0]  mask;
        reg          is_void;
        reg          windowed;
        reg          complete;
        reg          newer_covers;
        reg          forward;
        reg          retired;
        reg          bank_written;
        reg          in_bank;
        reg          miss;
        begin
            index = request[11:3];
            mask = request[19:12];
            offset = {1'b0, index} - retire_index;
            is_void = flushing | (request[PARITY_BIT] != tile_parity);
            windowed = ({1'b0, index} >= retire_index) & (offset < WINDOW_SLOTS);
            complete = windowed & ((mask & ~written) == 8'd0);
            newer_covers = (mask & ~by_newer) == 8'd0;
            forward = windowed & ~complete & (newer_covers | ((mask & ~by_older) == 8'd0));
            retired = {1'b0, index} < retire_index;
            bank_written = retire & (index[0] == retire_index[0]);
            in_bank = retired & ~bank_written;
            miss = request[PIECE_BIT] & ~retired & ~complete & ~forward;
            answer = {is_void | complete | in_bank | forward | miss, ~is_void & retired & bank_written,
                      is_void | miss, ~is_void & in_bank, ~is_void & (forward | miss),
                      newer_covers ? newer_entry : ~newer_entry};
        end
    endfunction

    assign request_answer = answer(request_in, next_written[request_in[3 +: SLOT_BITS]],
                                   known_newer[request_in[3 +: SLOT_BITS]], known_older[request_in[3 +: SLOT_BITS]],
                                   next_newer[request_in[3 +: SLOT_BITS]]);

    // The entry behind a first-read head is answered only from the window or the bank; it
    // can take a redirect a cycle later, once it heads its queue.
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_answer
            assign head_answer[g] = answer(queue_head[g], next_written[queue_head[g][3 +: SLOT_BITS]],
                                           known_newer[queue_head[g][3 +: SLOT_BITS]],
                                           known_older[queue_head[g][3 +: SLOT_BITS]],
                                           next_newer[queue_head[g][3 +: SLOT_BITS]]);
            assign second_answer[g] = answer(queue_second[g], next_written[queue_second[g][3 +: SLOT_BITS]],
                                             next_written[queue_second[g][3 +: SLOT_BITS]],
                                             next_written[queue_second[g][3 +: SLOT_BITS]], 1'b0);
            assign piece_answer[g] = answer(piece_head[g], next_written[piece_head[g][3 +: SLOT_BITS]],
                                            known_newer[piece_head[g][3 +: SLOT_BITS]],
                                            known_older[piece_head[g][3 +: SLOT_BITS]],
                                            next_newer[piece_head[g][3 +: SLOT_BITS]]);
        end
    endgenerate

    // Heads in choice order: group 0's first reads, its pieces, group 1's first reads, ...
    // The window slot of each head is registered with its answer, so that the reply port
    // selects the slot's data and record without going through the queues again.
    reg  [SLOT_BITS-1:0] next_slot [0:15];
    reg  [SLOT_BITS-1:0] answer_slot [0:15];

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!queue_pop[i] && queue_ready[i])
                next_slot[2*i] = queue_head[i][3 +: SLOT_BITS];
            else if (queue_pop[i] && queue_count[i] >= 2)
                next_slot[2*i] = queue_second[i][3 +: SLOT_BITS];
            else
                next_slot[2*i] = request_in[3 +: SLOT_BITS];
            next_slot[2*i+1] = (!piece_pop[i] && piece_valid[i]) ? piece_head[i][3 +: SLOT_BITS]
                                                                 : request_in[3 +: SLOT_BITS];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1)
            answer_slot[i] <= next_slot[i];
    end

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!queue_pop[i] && queue_ready[i])
                {next_answerable[2*i], next_held[2*i], next_void[2*i], next_bank[2*i], next_redirect[2*i], next_entry[2*i]} = head_answer[i];
            else if (queue_pop[i] && queue_count[i] >= 2)
                {next_answerable[2*i], next_held[2*i], next_void[2*i], next_bank[2*i], next_redirect[2*i], next_entry[2*i]} = second_answer[i];
            else if (queue_push[i])
                {next_answerable[2*i], next_held[2*i], next_void[2*i], next_bank[2*i], next_redirect[2*i], next_entry[2*i]} = request_answer;
            else
                {next_answerable[2*i], next_held[2*i], next_void[2*i], next_bank[2*i], next_redirect[2*i], next_entry[2*i]} = 6'd0;

            if (!piece_pop[i] && piece_valid[i])
                {next_answerable[2*i+1], next_held[2*i+1], next_void[2*i+1], next_bank[2*i+1], next_redirect[2*i+1], next_entry[2*i+1]} = piece_answer[i];
            else if (piece_push[i])
                {next_answerable[2*i+1], next_held[2*i+1], next_void[2*i+1], next_bank[2*i+1], next_redirect[2*i+1], next_entry[2*i+1]} = request_answer;
            else
                {next_answerable[2*i+1], next_held[2*i+1], next_void[2*i+1], next_bank[2*i+1], next_redirect[2*i+1], next_entry[2*i+1]} = 6'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || hist_start) begin
            answerable <= 16'd0;
            answer_held <= 16'd0;
        end else begin
            answerable <= next_answerable;
            answer_held <= next_held;
        end
    end

    always @(posedge clk) begin
        answer_void <= next_void;
        answer_bank <= next_bank;
        answer_redirect <= next_redirect;
        answer_entry <= next_entry;
    end

    // round-robin choice
    reg  [2:0]  reply_credit;
    reg  [3:0]  rr_next;
    wire [31:0] request_twice;
    wire [15:0] request_rotated;
    reg  [3:0]  first_offset;
    reg         found;
    wire [31:0] held_twice;
    wire [15:0] held_rotated;
    reg  [3:0]  held_offset;
    reg         held_found;
    wire [3:0]  grant;
    wire        chosen;
    wire        serve;

    reg         stage_valid;

    assign request_twice = {answerable, answerable} >> rr_next;
    assign request_rotated = request_twice[15:0];
    assign held_twice = {answer_held, answer_held} >> rr_next;
    assign held_rotated = held_twice[15:0];

    always @(*) begin
        first_offset = 4'd0;
        found = 1'b0;
        held_offset = 4'd0;
        held_found = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            if (!found && request_rotated[i]) begin
                first_offset = i;
                found = 1'b1;
            end
            if (!held_found && held_rotated[i]) begin
                held_offset = i;
                held_found = 1'b1;
            end
        end
    end

    // A head held by its bank's retire write keeps its turn. With the pointer on it, the
    // whole choice waits the cycle of the write, and when a grant further on passes it, the
    // pointer stops on it rather than past the grant. Every serve still moves the pointer
    // past at least one head, so a head waits for at most 15 other replies, held or not.
    assign grant = rr_next + first_offset;
    assign chosen = found & (reply_credit != 3'd0) & ~answer_held[rr_next];

    // While the stage holds a bank reply, which takes the reply port next, only a bank read
    // may be served. A head of another kind that the pointer reaches then waits a cycle with
    // the whole choice, so the bank reads behind it never pass it. Each pop looks at the bank
    // flag of its own head, to keep the granted head's flag off the pop paths.
    assign serve = chosen & (~stage_valid | answer_bank[grant]);

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            queue_pop[i] = chosen & (grant == 2 * i) & (~stage_valid | answer_bank[2 * i]);
            piece_pop[i] = chosen & (grant == 2 * i + 1) & (~stage_valid | answer_bank[2 * i + 1]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rr_next <= 4'd0;
            reply_credit <= 3'd4;
        end else begin
            if (serve)
                rr_next <= (held_found && held_offset < first_offset) ? rr_next + held_offset : grant + 4'd1;
            reply_credit <= reply_credit + hr_rep_out_credit - serve;
        end
    end

    // served head
    wire [REQUEST_BITS-1:0] grant_head;
    wire [2:0]  grant_source;
    wire        grant_void;
    wire        grant_bank;
    wire        grant_redirect;
    wire        grant_entry;
    wire [8:0]  grant_index;
    wire [SLOT_BITS-1:0] grant_slot;

    assign grant_source = grant[3:1];
    assign grant_head = grant[0] ? piece_head[grant_source] : queue_head[grant_source];
    assign grant_void = answer_void[grant];
    assign grant_bank = answer_bank[grant];
    assign grant_redirect = answer_redirect[grant];
    assign grant_entry = answer_entry[grant];
    assign grant_index = grant_head[11:3];
    assign grant_slot = answer_slot[grant];

    // banks, retire write first
    wire [63:0] bank_read_data [0:1];
    reg  [1:0]  bank_enable;
    reg  [1:0]  bank_write;
    reg  [7:0]  bank_address [0:1];

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            bank_write[i] = bank_write_valid & (bank_write_bank == i);
            bank_enable[i] = bank_write[i] | (staged & (grant_index[0] == i));
            bank_address[i] = bank_write[i] ? bank_write_row : grant_index[8:1];
        end
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            dcmp_sram_256x64 u_bank (
                .clk          (clk),
                .chip_enable  (bank_enable[g]),
                .write_enable (bank_write[g]),
                .address      (bank_address[g]),
                .write_data   (ht_out_data),
                .read_data    (bank_read_data[g])
            );
        end
    endgenerate

    // A bank read goes through a stage while the macro reads; window and void replies leave
    // from the choice. The bytes asked for cannot change once answerable, and a freed slot
    // keeps its data until the packer has taken the word.
    reg [2:0]  stage_dest;
    reg [TAG_BITS-1:0] stage_tag;
    reg        stage_parity;
    reg        stage_piece;
    reg        stage_bank_select;
    wire       direct;

    assign staged = chosen & grant_bank;
    assign direct = chosen & ~grant_bank & ~stage_valid;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= staged;
    end

    always @(posedge clk) begin
        if (staged) begin
            stage_dest <= grant_source;
            stage_tag <= grant_head[20 +: TAG_BITS];
            stage_parity <= grant_head[PARITY_BIT];
            stage_piece <= grant_head[PIECE_BIT];
            stage_bank_select <= grant_index[0];
        end
    end

    // A redirect names the record entry that covered the missing bytes when it was chosen.
    // The slot's records and written bytes are those it was chosen on, since a record or
    // write arriving in the choice's cycle lands only at its end.
    // reply port
    always @(posedge clk) begin
        if (!rst_n)
            hr_rep_out_valid <= 1'b0;
        else
            hr_rep_out_valid <= stage_valid | direct;
    end

    always @(posedge clk) begin
        if (stage_valid) begin
            hr_rep_out_dest <= stage_dest;
            hr_rep_out_tag <= stage_tag;
            hr_rep_out_void <= 1'b0;
            hr_rep_out_parity <= stage_parity;
            hr_rep_out_data <= bank_read_data[stage_bank_select];
            hr_rep_out_piece <= stage_piece;
            hr_rep_out_redirect <= 1'b0;
        end else if (direct) begin
            hr_rep_out_dest <= grant_source;
            hr_rep_out_tag <= grant_head[20 +: TAG_BITS];
            hr_rep_out_void <= grant_void;
            hr_rep_out_parity <= grant_head[PARITY_BIT];
            hr_rep_out_data <= grant_void ? 64'd0 : slot_data[grant_slot];
            hr_rep_out_piece <= grant_head[PIECE_BIT];
            hr_rep_out_redirect <= grant_redirect;
            hr_rep_out_distance <= 15'(record_distance[{grant_slot, grant_entry}]);
            hr_rep_out_moved <= grant_head[19:12] & ~slot_written[grant_slot];
        end
    end

endmodule
