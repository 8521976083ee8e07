// The history unit owns the tile words w = 8k + owner. Copy engine writes merge into an
// eight-slot combining window (slot k mod 8), and each word retires in order, once it is
// complete and near enough to the packer's pointer, into bank k mod 2 and out on ht_out.
// Reads wait in one two-entry queue per requesting group, and each cycle one answerable
// queue head is served round-robin, from the bank once its word has retired or from the
// window once its bytes are there.
module history_unit (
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
    input  wire [2:0]  hr_req_in_tag,
    input  wire        hr_req_in_parity,
    output reg         hr_rep_out_valid,
    output reg  [2:0]  hr_rep_out_dest,
    output reg  [2:0]  hr_rep_out_tag,
    output reg         hr_rep_out_void,
    output reg         hr_rep_out_parity,
    output reg  [63:0] hr_rep_out_data,
    input  wire        hr_rep_out_credit,
    output reg         ht_out_valid,
    output reg  [63:0] ht_out_data
);

    integer i;
    integer j;
    genvar g;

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
    reg  [63:0] slot_data [0:7];
    reg  [7:0]  slot_written [0:7];
    wire        write_hit;
    wire [2:0]  write_slot;
    reg  [7:0]  slot_write;
    reg  [63:0] slot_merged [0:7];

    assign write_hit = hw_in_valid & tile_active & (hw_in_parity == tile_parity);
    assign write_slot = hw_in_word[5:3];

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            slot_write[i] = write_hit & (write_slot == i);
            for (j = 0; j < 8; j = j + 1)
                slot_merged[i][8*j +: 8] = hw_in_mask[j] ? hw_in_data[8*j +: 8] : slot_data[i][8*j +: 8];
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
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

    // retire
    reg  [9:0]  retire_index;
    wire [12:0] retire_word;
    wire [12:0] tile_end_word;
    wire [12:0] last_byte_word;
    wire [2:0]  retire_slot;
    wire [12:0] pointer;
    wire [13:0] retire_limit;
    reg  [7:0]  past_end;
    wire [7:0]  retire_bytes;
    reg  [63:0] retire_data;
    wire        retire;

    assign retire_word = {retire_index, owner};
    assign tile_end_word = {1'b0, tile_last[14:5], 2'b11};
    assign last_byte_word = {1'b0, tile_last[14:3]};
    assign retire_slot = retire_index[2:0];
    assign pointer = (ht_parity == tile_parity) ? ht_ptr : 13'd0;
    assign retire_limit = {1'b0, pointer} + 14'd16;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            past_end[j] = (retire_word > last_byte_word) | ((retire_word == last_byte_word) & (j > tile_last[2:0]));
    end

    assign retire_bytes = slot_written[retire_slot];

    always @(*) begin
        for (j = 0; j < 8; j = j + 1)
            retire_data[8*j +: 8] = retire_bytes[j] ? slot_data[retire_slot][8*j +: 8] : 8'd0;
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
            for (i = 0; i < 8; i = i + 1)
                slot_written[i] <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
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

    // read queues, one per requesting group
    wire [7:0]  queue_ready;
    wire [23:0] queue_head [0:7];
    reg  [7:0]  queue_pop;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_queue
            wire       queue_full;
            wire [1:0] queue_count;

            dcmp_fifo #(
                .WIDTH      (24),
                .DEPTH      (2),
                .COUNT_BITS (2)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (hist_start),
                .push      (hr_req_in_valid & tile_active & (hr_req_in_source == g)),
                .push_data ({hr_req_in_parity, hr_req_in_tag, hr_req_in_mask, hr_req_in_word}),
                .pop       (queue_pop[g]),
                .head_data (queue_head[g]),
                .not_empty (queue_ready[g]),
                .full      (queue_full),
                .count     (queue_count)
            );
        end
    endgenerate

    // Which heads can be answered next cycle. A head that stays at its queue can only gain
    // bytes, and a bank word only leaves the window, so the flags hold for the cycle after.
    // The bank written next cycle is the one that retires now.
    reg  [7:0] head_void;
    reg  [7:0] head_window;
    reg  [7:0] head_bank;
    reg  [7:0] answer_next;
    reg  [7:0] answerable;
    reg  [7:0] answer_void;
    reg  [7:0] answer_bank;
    reg  [8:0] head_index;
    reg  [9:0] head_offset;
    reg  [7:0] head_mask;
    reg  [7:0] head_written;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            head_index = queue_head[i][11:3];
            head_mask = queue_head[i][19:12];
            head_written = slot_written[queue_head[i][5:3]];
            head_offset = {1'b0, head_index} - retire_index;
            head_void[i] = flushing | (queue_head[i][23] != tile_parity);
            head_window[i] = ({1'b0, head_index} >= retire_index)
                           & (head_offset < 10'd8)
                           & ((head_mask & ~head_written) == 8'd0);
            head_bank[i] = ({1'b0, head_index} < retire_index)
                         & ~(retire & (head_index[0] == retire_index[0]));
            answer_next[i] = queue_ready[i] & ~queue_pop[i] & (head_void[i] | head_window[i] | head_bank[i]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || hist_start)
            answerable <= 8'd0;
        else
            answerable <= answer_next;
    end

    always @(posedge clk) begin
        answer_void <= head_void;
        answer_bank <= ~head_void & head_bank;
    end

    // round-robin choice
    reg  [1:0]  reply_credit;
    reg  [2:0]  rr_next;
    wire [15:0] request_twice;
    wire [7:0]  request_rotated;
    reg  [2:0]  first_offset;
    reg         found;
    wire [2:0]  grant;
    wire        serve;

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
    assign serve = found & (reply_credit != 2'd0);

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            queue_pop[i] = serve & (grant == i);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rr_next <= 3'd0;
            reply_credit <= 2'd2;
        end else begin
            if (serve)
                rr_next <= grant + 3'd1;
            reply_credit <= reply_credit + hr_rep_out_credit - serve;
        end
    end

    // served head
    wire [23:0] grant_head;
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

    // Window data is taken a cycle after the choice. The bytes asked for cannot change in
    // that cycle, and a freed slot keeps its data until the packer has taken the word.
    reg        stage_valid;
    reg [2:0]  stage_dest;
    reg [2:0]  stage_tag;
    reg        stage_void;
    reg        stage_parity;
    reg        stage_bank;
    reg        stage_bank_select;
    reg [2:0]  stage_slot;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= serve;
    end

    always @(posedge clk) begin
        if (serve) begin
            stage_dest <= grant;
            stage_tag <= grant_head[22:20];
            stage_void <= grant_void;
            stage_parity <= grant_head[23];
            stage_bank <= grant_bank;
            stage_bank_select <= grant_index[0];
            stage_slot <= grant_head[5:3];
        end
    end

    // reply port
    always @(posedge clk) begin
        if (!rst_n)
            hr_rep_out_valid <= 1'b0;
        else
            hr_rep_out_valid <= stage_valid;
    end

    always @(posedge clk) begin
        if (stage_valid) begin
            hr_rep_out_dest <= stage_dest;
            hr_rep_out_tag <= stage_tag;
            hr_rep_out_void <= stage_void;
            hr_rep_out_parity <= stage_parity;
            if (stage_void)
                hr_rep_out_data <= 64'd0;
            else if (stage_bank)
                hr_rep_out_data <= bank_read_data[stage_bank_select];
            else
                hr_rep_out_data <= slot_data[stage_slot];
        end
    end

endmodule
