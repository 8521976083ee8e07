// The history unit owns the tile words w = 8k + owner. Copy engine writes merge into a
// combining window of WINDOW_SLOTS words (slot k mod WINDOW_SLOTS), and each word retires in
// order, once it is complete and near enough to the packer's pointer, into bank k mod 2 and
// out on ht_out. Reads wait in one queue of QUEUE_DEPTH entries per requesting group, and
// each cycle one answerable queue head is served round-robin, from the bank once its word
// has retired or from the window once its bytes are there.
module history_unit #(
    parameter WINDOW_SLOTS = 32,
    parameter TAG_BITS = 4,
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
    input  wire        hr_req_in_valid,
    input  wire [11:0] hr_req_in_word,
    input  wire [7:0]  hr_req_in_mask,
    input  wire [2:0]  hr_req_in_source,
    input  wire [TAG_BITS-1:0] hr_req_in_tag,
    input  wire        hr_req_in_parity,
    output reg         hr_rep_out_valid,
    output reg  [2:0]  hr_rep_out_dest,
    output reg  [TAG_BITS-1:0] hr_rep_out_tag,
    output reg         hr_rep_out_void,
    output reg         hr_rep_out_parity,
    output reg  [63:0] hr_rep_out_data,
    input  wire        hr_rep_out_credit,
    output reg         ht_out_valid,
    output reg  [63:0] ht_out_data
);

    localparam SLOT_BITS = $clog2(WINDOW_SLOTS);
    localparam REQUEST_BITS = 21 + TAG_BITS;
    localparam QUEUE_BITS = $clog2(QUEUE_DEPTH);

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

    // Read queues, one per requesting group. QUEUE_DEPTH must be at least the copy engine's
    // OWNER_READS, because a push into a full queue is lost.
    wire [7:0]  queue_ready;
    wire [REQUEST_BITS-1:0] queue_head [0:7];
    wire [REQUEST_BITS-1:0] queue_second [0:7];
    wire [QUEUE_BITS:0] queue_count [0:7];
    wire [7:0]  queue_push;
    reg  [7:0]  queue_pop;
    wire [REQUEST_BITS-1:0] request_in;

    assign request_in = {hr_req_in_parity, hr_req_in_tag, hr_req_in_mask, hr_req_in_word};

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_queue
            reg  [REQUEST_BITS-1:0] entry [0:QUEUE_DEPTH-1];
            reg  [QUEUE_BITS-1:0] read_pointer;
            reg  [QUEUE_BITS-1:0] write_pointer;
            reg  [QUEUE_BITS:0] count;
            wire        queue_full;

            assign queue_full = (count == (QUEUE_BITS+1)'(QUEUE_DEPTH));
            assign queue_push[g] = hr_req_in_valid & tile_active & (hr_req_in_source == g) & ~queue_full;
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

    // Which requests can be answered, worked out a cycle ahead for whatever will head each
    // queue next cycle: the head that stays, the entry behind a head served now, or the
    // request arriving now. A request that waits can only gain bytes, and a bank word only
    // leaves the window, so the answer holds a cycle later. The bytes of the write arriving
    // now count as written, and the bank written next cycle is the one that retires now.
    reg  [7:0]  answerable;
    wire        staged;
    reg  [7:0]  answer_void;
    reg  [7:0]  answer_bank;
    reg  [7:0]  next_answerable;
    reg  [7:0]  next_void;
    reg  [7:0]  next_bank;
    wire [2:0]  head_answer [0:7];
    wire [2:0]  second_answer [0:7];
    wire [2:0]  request_answer;

    // {answerable, void, bank} of one request
    function [2:0] answer;
        input [REQUEST_BITS-1:0] request;
        input [7:0]  written;
        reg   [8:0]  index;
        reg   [9:0]  offset;
        reg          is_void;
        reg          in_window;
        reg          in_bank;
        begin
            index = request[11:3];
            offset = {1'b0, index} - retire_index;
            is_void = flushing | (request[REQUEST_BITS-1] != tile_parity);
            in_window = ({1'b0, index} >= retire_index) & (offset < WINDOW_SLOTS)
                      & ((request[19:12] & ~written) == 8'd0);
            in_bank = ({1'b0, index} < retire_index) & ~(retire & (index[0] == retire_index[0]));
            answer = {is_void | in_window | in_bank, is_void, ~is_void & in_bank};
        end
    endfunction

    assign request_answer = answer(request_in, next_written[request_in[3 +: SLOT_BITS]]);

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_answer
            assign head_answer[g] = answer(queue_head[g], next_written[queue_head[g][3 +: SLOT_BITS]]);
            assign second_answer[g] = answer(queue_second[g], next_written[queue_second[g][3 +: SLOT_BITS]]);
        end
    endgenerate

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (!queue_pop[i] && queue_ready[i])
                {next_answerable[i], next_void[i], next_bank[i]} = head_answer[i];
            else if (queue_pop[i] && queue_count[i] >= 2)
                {next_answerable[i], next_void[i], next_bank[i]} = second_answer[i];
            else if (queue_push[i])
                {next_answerable[i], next_void[i], next_bank[i]} = request_answer;
            else
                {next_answerable[i], next_void[i], next_bank[i]} = 3'b000;
        end
    end

    // While the stage holds a bank reply, which takes the reply port next, only bank reads
    // may be chosen, so the others are masked here already.
    always @(posedge clk) begin
        if (!rst_n || hist_start)
            answerable <= 8'd0;
        else
            answerable <= next_answerable & (staged ? next_bank : 8'hff);
    end

    always @(posedge clk) begin
        answer_void <= next_void;
        answer_bank <= next_bank;
    end

    // round-robin choice
    reg  [2:0]  reply_credit;
    reg  [2:0]  rr_next;
    wire [15:0] request_twice;
    wire [7:0]  request_rotated;
    reg  [2:0]  first_offset;
    reg         found;
    wire [2:0]  grant;
    wire        serve;

    reg         stage_valid;

    assign request_twice = {answerable, answerable} >> rr_next;
    assign request_rotated = request_twice[7:0];

    always @(*) begin
        first_offset = 3'd0;
        found = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (!found && request_rotated[i]) begin
                first_offset = i;
                found = 1'b1;
            end
        end
    end

    assign grant = rr_next + first_offset;
    assign serve = found & (reply_credit != 3'd0);

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            queue_pop[i] = serve & (grant == i);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rr_next <= 3'd0;
            reply_credit <= 3'd4;
        end else begin
            if (serve)
                rr_next <= grant + 3'd1;
            reply_credit <= reply_credit + hr_rep_out_credit - serve;
        end
    end

    // served head
    wire [REQUEST_BITS-1:0] grant_head;
    wire        grant_void;
    wire        grant_bank;
    wire [8:0]  grant_index;

    assign grant_head = queue_head[grant];
    assign grant_void = answer_void[grant];
    assign grant_bank = answer_bank[grant];
    assign grant_index = grant_head[11:3];

    // banks, retire write first
    wire [63:0] bank_read_data [0:1];
    reg  [1:0]  bank_enable;
    reg  [1:0]  bank_write;
    reg  [7:0]  bank_address [0:1];

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            bank_write[i] = bank_write_valid & (bank_write_bank == i);
            bank_enable[i] = bank_write[i] | (serve & grant_bank & (grant_index[0] == i));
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
    reg        stage_bank_select;
    wire       direct;

    assign staged = serve & grant_bank;
    assign direct = serve & ~grant_bank;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= staged;
    end

    always @(posedge clk) begin
        if (staged) begin
            stage_dest <= grant;
            stage_tag <= grant_head[20 +: TAG_BITS];
            stage_parity <= grant_head[REQUEST_BITS-1];
            stage_bank_select <= grant_index[0];
        end
    end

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
        end else if (direct) begin
            hr_rep_out_dest <= grant;
            hr_rep_out_tag <= grant_head[20 +: TAG_BITS];
            hr_rep_out_void <= grant_void;
            hr_rep_out_parity <= grant_head[REQUEST_BITS-1];
            hr_rep_out_data <= grant_void ? 64'd0 : slot_data[grant_head[3 +: SLOT_BITS]];
        end
    end

endmodule
