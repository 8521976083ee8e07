// Table builder. We buffer one block header, decode its code lengths into a
// length array (or load the fixed ones) and check the set while the lanes
// still work on the previous block. Once that set has been taken we write
// the 30 limit and base registers and then the canonical entry table on
// bw_, sorting entries by scanning 16-symbol slices per code length and
// taking up to four hits a cycle.
module table_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         hb_valid,
    input  wire [255:0] hb_data,
    input  wire         hb_first,
    input  wire         hb_last,
    input  wire [1:0]   hb_seq,
    output wire         hb_ready,
    output wire         hb_held,

    output wire         set_valid,
    output wire [1:0]   set_seq,
    output wire         set_final,
    output wire [3:0]   set_error,
    input  wire         set_taken,

    output wire         bw_valid,
    output wire [2:0]   bw_op,
    output wire [7:0]   bw_addr,
    output wire [63:0]  bw_data,
    input  wire         bw_ready,

    input  wire         drop_valid,
    input  wire [1:0]   drop_seq
);

    localparam PAYLOAD_BEATS = 9;
    localparam LIT_SLICES = 18;
    localparam SLICES = 20;
    localparam DIST_BASE = 288;

    localparam ERR_TYPE = 4'd6;
    localparam ERR_OVER = 4'd7;
    localparam ERR_EOB = 4'd8;
    localparam ERR_COUNT = 4'd9;
    localparam ERR_REPEAT = 4'd10;

    localparam LOAD_NONE = 3'd0;
    localparam LOAD_CLEAR = 3'd1;
    localparam LOAD_8 = 3'd2;
    localparam LOAD_9 = 3'd3;
    localparam LOAD_7 = 3'd4;
    localparam LOAD_5 = 3'd5;

    localparam ST_IDLE = 4'd0;
    localparam ST_HEAD = 4'd1;
    localparam ST_CLL = 4'd2;
    localparam ST_CLC = 4'd3;
    localparam ST_CLA = 4'd4;
    localparam ST_LENS = 4'd5;
    localparam ST_CHECK = 4'd6;
    localparam ST_WAIT = 4'd7;
    localparam ST_REGS = 4'd8;
    localparam ST_TABLE = 4'd9;
    localparam ST_DRAIN = 4'd10;

    integer i;
    integer j;
    integer p;
    genvar g;

    // code length code order
    function [4:0] cl_order;
        input [4:0] position;
        begin
            case (position)
                5'd0: cl_order = 5'd16;
                5'd1: cl_order = 5'd17;
                5'd2: cl_order = 5'd18;
                5'd3: cl_order = 5'd0;
                5'd4: cl_order = 5'd8;
                5'd5: cl_order = 5'd7;
                5'd6: cl_order = 5'd9;
                5'd7: cl_order = 5'd6;
                5'd8: cl_order = 5'd10;
                5'd9: cl_order = 5'd5;
                5'd10: cl_order = 5'd11;
                5'd11: cl_order = 5'd4;
                5'd12: cl_order = 5'd12;
                5'd13: cl_order = 5'd3;
                5'd14: cl_order = 5'd13;
                5'd15: cl_order = 5'd2;
                5'd16: cl_order = 5'd14;
                5'd17: cl_order = 5'd1;
                default: cl_order = 5'd15;
            endcase
        end
    endfunction

    // load step that writes an entry's fixed length
    function [2:0] fixed_step;
        input [8:0] index;
        begin
            if (index >= DIST_BASE)
                fixed_step = LOAD_5;
            else if (index < 9'd144 || index >= 9'd280)
                fixed_step = LOAD_8;
            else if (index < 9'd256)
                fixed_step = LOAD_9;
            else
                fixed_step = LOAD_7;
        end
    endfunction

    // table entry of a symbol
    function [15:0] table_entry;
        input       distance;
        input [8:0] symbol;
        reg   [1:0] kind;
        reg   [3:0] extra;
        reg   [8:0] offset;
        begin
            kind = 2'd0;
            extra = 4'd0;
            offset = symbol - 9'd261;
            if (distance) begin
                if (symbol >= 9'd30)
                    kind = 2'd3;
                else if (symbol >= 9'd4)
                    extra = symbol[4:1] - 4'd1;
            end else if (symbol >= 9'd286) begin
                kind = 2'd3;
            end else if (symbol == 9'd256) begin
                kind = 2'd2;
            end else if (symbol > 9'd256) begin
                kind = 2'd1;
                if (symbol >= 9'd265 && symbol <= 9'd284)
                    extra = offset[5:2];
            end
            table_entry = {1'b0, kind, extra, symbol};
        end
    endfunction

    reg  [3:0] state;
    reg  [1:0] current_seq;
    reg        current_final;
    reg  [3:0] current_error;
    wire       abort = state != ST_IDLE & drop_valid & drop_seq == current_seq;

    // Header buffer
    reg  [1:0]   buffer_state;
    reg  [3:0]   buffer_beats;
    reg  [1:0]   buffer_seq;
    reg          buffer_final;
    reg  [1:0]   buffer_type;
    reg          buffer_drop;
    reg  [3:0]   dropped;
    reg  [255:0] payload [0:PAYLOAD_BEATS-1];
    wire         buffer_release;

    localparam BUF_EMPTY = 2'd0;
    localparam BUF_FILL = 2'd1;
    localparam BUF_FULL = 2'd2;

    wire hb_take = hb_valid & hb_ready;
    wire hb_dropped = dropped[hb_seq] | (drop_valid & drop_seq == hb_seq);

    assign hb_ready = rst_n & buffer_state != BUF_FULL;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_state <= BUF_EMPTY;
            buffer_beats <= 4'd0;
            buffer_seq <= 2'd0;
            buffer_final <= 1'b0;
            buffer_type <= 2'd0;
            buffer_drop <= 1'b0;
        end else if (hb_take) begin
            if (hb_first) begin
                buffer_seq <= hb_seq;
                buffer_final <= hb_data[16];
                buffer_type <= hb_data[18:17];
                buffer_beats <= 4'd0;
                buffer_drop <= hb_dropped;
            end else begin
                if (buffer_beats != PAYLOAD_BEATS)
                    buffer_beats <= buffer_beats + 4'd1;
                if (drop_valid && drop_seq == buffer_seq)
                    buffer_drop <= 1'b1;
            end
            buffer_state <= hb_last ? BUF_FULL : BUF_FILL;
        end else begin
            if (buffer_release)
                buffer_state <= BUF_EMPTY;
            if (drop_valid && drop_seq == buffer_seq)
                buffer_drop <= 1'b1;
        end
    end

    // A tile's headers all arrive before the first header of a later tile,
    // so a header clears the drop marks of every other sequence number.
    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (drop_valid && drop_seq == i)
                    dropped[i] <= 1'b1;
                else if (hb_take && hb_first && hb_seq != i)
                    dropped[i] <= 1'b0;
            end
        end
    end

    generate
        for (g = 0; g < PAYLOAD_BEATS; g = g + 1) begin : g_payload
            wire beat_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (hb_take && !hb_first && buffer_beats == g),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk)
                payload[g] <= hb_data;
        end
    endgenerate

    // Two payload words are held with a bit offset into the lower one. A
    // step takes at most 14 bits, so at least 18 bits always lie ahead of
    // the offset, and the next word is fetched once the offset passes 31.
    reg  [31:0] word_low;
    reg  [31:0] word_high;
    reg  [4:0]  bit_offset;
    reg  [6:0]  fetch_index;
    reg  [1:0]  prime;
    reg  [3:0]  consume;
    reg  [31:0] fetch_word;

    wire        reading = state == ST_HEAD | state == ST_CLL | state == ST_LENS;
    wire        bits_ready = prime == 2'd0;
    wire        start = state == ST_IDLE & buffer_state == BUF_FULL & ~buffer_drop;
    wire [63:0] bits_joined = {word_high, word_low} >> bit_offset;
    wire [13:0] bits = bits_joined[13:0];
    wire [5:0]  offset_sum = {1'b0, bit_offset} + {2'b00, consume};
    wire        word_shift = reading & (~bits_ready | offset_sum[5]);

    always @(*) begin
        fetch_word = 32'd0;
        for (i = 0; i < PAYLOAD_BEATS; i = i + 1) begin
            if (fetch_index[6:3] == i && i < buffer_beats)
                fetch_word = payload[i][32*fetch_index[2:0] +: 32];
        end
    end

    always @(posedge clk) begin
        if (start) begin
            bit_offset <= 5'd0;
            fetch_index <= 7'd0;
            prime <= 2'd2;
        end else if (reading) begin
            bit_offset <= offset_sum[4:0];
            if (word_shift)
                fetch_index <= fetch_index + 7'd1;
            if (!bits_ready)
                prime <= prime - 2'd1;
        end
    end

    wire word_clk;

    dcmp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_shift),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_low <= word_high;
        word_high <= fetch_word;
    end

    // Code length code
    reg  [4:0]  cl_total;
    reg  [2:0]  cl_group;
    reg  [2:0]  cl_stream [0:18];
    reg  [6:0]  cl_code [0:18];
    reg  [7:0]  cl_next [1:7];
    reg  [4:0]  cl_symbol;
    wire [2:0]  cl_length [0:18];

    generate
        for (g = 0; g < 19; g = g + 1) begin : g_cl_order
            assign cl_length[cl_order(g)] = cl_stream[g];
        end
    endgenerate

    // lengths of the code length code, four a cycle
    wire [4:0] cl_left = cl_total - {cl_group, 2'b00};
    wire [2:0] cl_take = (cl_left > 5'd4) ? 3'd4 : cl_left[2:0];
    wire       cl_step = state == ST_CLL & bits_ready;
    wire       cl_load = start | cl_step;
    wire       cl_stream_clk;

    dcmp_clock_gate u_cl_stream_gate (
        .clk         (clk),
        .enable      (cl_load),
        .test_enable (scan_en),
        .gated_clk   (cl_stream_clk)
    );

    always @(posedge cl_stream_clk) begin
        for (i = 0; i < 19; i = i + 1) begin
            if (start)
                cl_stream[i] <= 3'd0;
            else if (i / 4 == cl_group && i % 4 < cl_take)
                cl_stream[i] <= bits[3*(i%4) +: 3];
        end
    end

    // counts and first codes
    // Over-subscription is decided on the Kraft sum over all lengths at once
    // rather than at each step of the first-code chain. Once one length is
    // over, every longer one is too, so the two tests agree, and the sum is
    // a flat adder tree where the chain had placed 27 ps short.
    reg  [4:0]  cl_count [1:7];
    reg  [7:0]  cl_first [1:7];
    reg  [10:0] cl_kraft;
    reg         cl_over;

    always @(*) begin
        for (j = 1; j < 8; j = j + 1) begin
            cl_count[j] = 5'd0;
            for (i = 0; i < 19; i = i + 1) begin
                if (cl_length[i] == j)
                    cl_count[j] = cl_count[j] + 5'd1;
            end
        end
        cl_first[1] = 8'd0;
        for (j = 2; j < 8; j = j + 1)
            cl_first[j] = (cl_first[j-1] + cl_count[j-1]) << 1;
        cl_kraft = 11'd0;
        for (j = 1; j < 8; j = j + 1)
            cl_kraft = cl_kraft + ({6'd0, cl_count[j]} << (7 - j));
        cl_over = cl_kraft > 11'd128;
    end

    // The count and Kraft sums take most of a cycle, so the verdict is
    // registered and acted on in the first cycle of code assignment.
    reg cl_over_q;

    always @(posedge clk)
        cl_over_q <= cl_over;

    wire cl_bad = state == ST_CLA & cl_symbol == 5'd0 & cl_over_q;

    // Codes are kept bit-reversed, since the stream sends a code from its
    // most significant bit and the reader's bit 0 is the next stream bit.
    reg  [2:0] assign_length;
    reg  [7:0] assign_code;
    reg  [6:0] assign_mirror;

    always @(*) begin
        assign_length = 3'd0;
        assign_code = 8'd0;
        for (i = 0; i < 19; i = i + 1) begin
            if (cl_symbol == i)
                assign_length = cl_length[i];
        end
        for (j = 1; j < 8; j = j + 1) begin
            if (assign_length == j)
                assign_code = cl_next[j];
        end
        for (i = 0; i < 7; i = i + 1)
            assign_mirror[i] = assign_code[6 - i];
    end

    wire [6:0] assign_reversed = assign_mirror >> (3'd7 - assign_length);

    wire cl_next_load = state == ST_CLC | (state == ST_CLA & assign_length != 3'd0);
    wire cl_next_clk;
    wire cl_code_clk;

    dcmp_clock_gate u_cl_next_gate (
        .clk         (clk),
        .enable      (cl_next_load),
        .test_enable (scan_en),
        .gated_clk   (cl_next_clk)
    );

    dcmp_clock_gate u_cl_code_gate (
        .clk         (clk),
        .enable      (state == ST_CLA),
        .test_enable (scan_en),
        .gated_clk   (cl_code_clk)
    );

    always @(posedge cl_next_clk) begin
        for (j = 1; j < 8; j = j + 1) begin
            if (state == ST_CLC)
                cl_next[j] <= cl_first[j];
            else if (assign_length == j)
                cl_next[j] <= cl_next[j] + 8'd1;
        end
    end

    always @(posedge cl_code_clk) begin
        for (i = 0; i < 19; i = i + 1) begin
            if (cl_symbol == i)
                cl_code[i] <= assign_reversed;
        end
    end

    // Code length decode
    reg  [8:0] length_index;
    reg  [8:0] literal_total;
    reg  [5:0] distance_total;
    reg  [3:0] previous;
    reg  [2:0] repeat_left;
    wire [8:0] length_total = literal_total + distance_total;

    // Every code-length symbol is matched in parallel with its own bit
    // count and extra field, so the step size does not wait for the symbol
    // number to be encoded.
    reg  [18:0] cl_match;
    reg  [4:0]  cl_hit;
    reg  [3:0]  symbol_bits;
    reg  [7:0]  run_length;
    wire [13:0] extra_16 = bits >> cl_length[16];
    wire [13:0] extra_17 = bits >> cl_length[17];
    wire [13:0] extra_18 = bits >> cl_length[18];

    always @(*) begin
        cl_hit = 5'd0;
        symbol_bits = 4'd0;
        for (i = 0; i < 19; i = i + 1) begin
            cl_match[i] = cl_length[i] != 3'd0 && (bits[6:0] & ~(7'h7f << cl_length[i])) == cl_code[i];
            if (cl_match[i]) begin
                cl_hit = cl_hit | i[4:0];
                symbol_bits = symbol_bits | ({1'b0, cl_length[i]} + (i == 16 ? 4'd2 : i == 17 ? 4'd3 : i == 18 ? 4'd7 : 4'd0));
            end
        end
        if (cl_match[16])
            run_length = 8'd3 + extra_16[1:0];
        else if (cl_match[17])
            run_length = 8'd3 + extra_17[2:0];
        else if (cl_match[18])
            run_length = 8'd11 + extra_18[6:0];
        else
            run_length = 8'd1;
    end

    wire       lens_decode = state == ST_LENS & repeat_left == 3'd0 & length_index != length_total & bits_ready;
    wire       cl_missing = cl_match == 19'd0;
    wire       run_over = {1'b0, length_index} + run_length > {1'b0, length_total};
    wire       repeat_first = cl_hit == 5'd16 & length_index == 9'd0;
    wire       lens_error = cl_missing | (cl_hit >= 5'd16 & run_over) | repeat_first;

    // One length is written a cycle, a cycle after its decode. Zero runs
    // only move the index, since the array is cleared at the start.
    wire       write_single = lens_decode & ~lens_error & cl_hit <= 5'd16;
    wire       write_repeat = state == ST_LENS & repeat_left != 3'd0;
    wire       write_distance = length_index >= literal_total;
    reg        write_valid;
    reg  [3:0] write_value;
    reg        write_alpha;
    reg  [8:0] write_position;

    always @(posedge clk) begin
        write_valid <= rst_n & ~abort & (write_single | write_repeat);
        write_value <= (write_repeat | cl_hit == 5'd16) ? previous : cl_hit[3:0];
        write_alpha <= write_distance;
        write_position <= write_distance ? length_index - literal_total + DIST_BASE : length_index;
    end

    wire       lens_done = state == ST_LENS & repeat_left == 3'd0 & length_index == length_total & ~write_valid;

    always @(*) begin
        consume = 4'd0;
        if (state == ST_HEAD && bits_ready)
            consume = 4'd14;
        else if (cl_step)
            consume = {cl_take, 1'b0} + cl_take;
        else if (lens_decode && !cl_missing)
            consume = symbol_bits;
    end

    // Length array and counts
    reg  [3:0] lengths [0:SLICES*16-1];
    reg  [8:0] lit_count [1:15];
    reg  [5:0] dist_count [1:15];
    reg  [2:0] load_step;
    reg  [3:0] load_value;
    wire       fixed_start = start & buffer_type == 2'd1;
    wire       count_load = start & (buffer_type == 2'd1 | buffer_type == 2'd2);

    // Fixed lengths go in over four cycles, one value a cycle, so every
    // entry shares one data input.
    always @(posedge clk) begin
        if (!rst_n)
            load_step <= LOAD_NONE;
        else if (start)
            load_step <= fixed_start ? LOAD_8 : (buffer_type == 2'd2) ? LOAD_CLEAR : LOAD_NONE;
        else if (load_step == LOAD_CLEAR || load_step == LOAD_5)
            load_step <= LOAD_NONE;
        else if (load_step != LOAD_NONE)
            load_step <= load_step + 3'd1;
    end

    always @(*) begin
        case (load_step)
            LOAD_CLEAR: load_value = 4'd0;
            LOAD_8: load_value = 4'd8;
            LOAD_9: load_value = 4'd9;
            LOAD_7: load_value = 4'd7;
            LOAD_5: load_value = 4'd5;
            default: load_value = write_value;
        endcase
    end

    generate
        for (g = 0; g < SLICES * 16; g = g + 1) begin : g_length
            wire entry_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_valid && write_position == g) || load_step == LOAD_CLEAR || load_step == fixed_step(g)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                lengths[g] <= load_value;
        end
    endgenerate

    wire count_clk;

    dcmp_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load || (write_valid && write_value != 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        for (j = 1; j < 16; j = j + 1) begin
            if (count_load) begin
                lit_count[j] <= (fixed_start && j == 7) ? 9'd24 :
                                (fixed_start && j == 8) ? 9'd152 :
                                (fixed_start && j == 9) ? 9'd112 : 9'd0;
                dist_count[j] <= (fixed_start && j == 5) ? 6'd32 : 6'd0;
            end else if (write_value == j) begin
                if (write_alpha)
                    dist_count[j] <= dist_count[j] + 6'd1;
                else
                    lit_count[j] <= lit_count[j] + 9'd1;
            end
        end
    end

    // Kraft sequence
    reg         kraft_alpha;
    reg  [3:0]  kraft_length;
    reg  [16:0] kraft_first;
    reg  [9:0]  kraft_shorter;
    reg  [8:0]  kraft_count;

    always @(*) begin
        kraft_count = 9'd0;
        for (j = 1; j < 16; j = j + 1) begin
            if (kraft_length == j)
                kraft_count = kraft_alpha ? {3'd0, dist_count[j]} : lit_count[j];
        end
    end
    wire [16:0] kraft_sum = kraft_first + kraft_count;
    wire        kraft_over = kraft_sum > (17'd1 << kraft_length);
    wire [31:0] kraft_limit = {15'd0, kraft_sum} << (4'd15 - kraft_length);
    wire [9:0]  kraft_base = kraft_shorter - kraft_first[9:0];
    wire        kraft_last = kraft_alpha & kraft_length == 4'd15;
    wire        out_full;
    wire        kraft_step = state == ST_CHECK | (state == ST_REGS & ~out_full);

    always @(posedge clk) begin
        if (state != ST_CHECK && state != ST_REGS) begin
            kraft_alpha <= 1'b0;
            kraft_length <= 4'd1;
            kraft_first <= 17'd0;
            kraft_shorter <= 10'd0;
        end else if (kraft_step) begin
            if (kraft_length == 4'd15) begin
                kraft_alpha <= 1'b1;
                kraft_length <= 4'd1;
                kraft_first <= 17'd0;
                kraft_shorter <= 10'd0;
            end else begin
                kraft_length <= kraft_length + 4'd1;
                kraft_first <= kraft_sum << 1;
                kraft_shorter <= kraft_shorter + kraft_count;
            end
        end
    end

    // Entry scan
    reg         scan_active;
    reg         scan_flush;
    reg         scan_alpha;
    reg  [3:0]  scan_length;
    reg  [4:0]  scan_slice;
    reg  [15:0] used_lit;
    reg  [15:0] used_dist;

    always @(*) begin
        used_lit[0] = 1'b0;
        used_dist[0] = 1'b0;
        for (j = 1; j < 16; j = j + 1) begin
            used_lit[j] = lit_count[j] != 9'd0;
            used_dist[j] = dist_count[j] != 6'd0;
        end
    end

    // next used length above a given one, 0 if none
    function [3:0] next_used;
        input [15:0] used;
        input [3:0]  above;
        integer      k;
        begin
            next_used = 4'd0;
            for (k = 15; k > 0; k = k - 1) begin
                if (used[k] && k > above)
                    next_used = k;
            end
        end
    endfunction

    wire [15:0] scan_used = scan_alpha ? used_dist : used_lit;
    wire [4:0]  literal_last = (literal_total - 9'd1) >> 4;
    wire [5:0]  distance_end = distance_total - 6'd1;
    wire [4:0]  distance_last = {4'd0, distance_end[4]};
    wire [4:0]  scan_last = scan_alpha ? distance_last : literal_last;
    wire [3:0]  scan_next = next_used(scan_used, scan_length);
    wire [4:0]  scan_array_slice = scan_alpha ? scan_slice + LIT_SLICES : scan_slice;

    reg  [63:0] slice_lengths;
    reg  [15:0] slice_hits;

    always @(*) begin
        slice_lengths = 64'd0;
        for (i = 0; i < SLICES; i = i + 1) begin
            if (scan_array_slice == i) begin
                for (j = 0; j < 16; j = j + 1)
                    slice_lengths[4*j +: 4] = lengths[16*i + j];
            end
        end
        for (j = 0; j < 16; j = j + 1)
            slice_hits[j] = slice_lengths[4*j +: 4] == scan_length;
    end

    reg         s1_valid;
    reg  [15:0] s1_mask;
    reg  [4:0]  s1_slice;
    reg         s1_alpha;
    reg         s1_flush;

    reg         s2_valid;
    reg  [15:0] s2_mask;
    reg  [4:0]  s2_slice;
    reg         s2_alpha;
    reg         s2_flush;

    reg         s3_valid;
    reg  [2:0]  s3_take;
    reg  [63:0] s3_entries;
    reg         s3_flush;

    wire        advance = ~out_full;

    // prefix counts select the first four hits of the slice
    // Every symbol of the slice is decoded beside the prefix count, and the
    // count only steers a one-hot select of the decoded entries, because the
    // decode behind the count missed setup at placement.
    reg  [4:0]   s2_before [0:16];
    reg  [255:0] s2_decoded;
    reg  [15:0]  s2_taken;
    reg  [63:0]  s2_entries;

    always @(*) begin
        s2_before[0] = 5'd0;
        for (j = 0; j < 16; j = j + 1)
            s2_before[j+1] = s2_before[j] + s2_mask[j];
        for (j = 0; j < 16; j = j + 1)
            s2_decoded[16*j +: 16] = table_entry(s2_alpha, {s2_slice, j[3:0]});
        s2_taken = 16'd0;
        s2_entries = 64'd0;
        for (j = 0; j < 16; j = j + 1) begin
            if (s2_mask[j] && s2_before[j] < 5'd4) begin
                s2_taken[j] = 1'b1;
                // Each of the four entry positions is written at a fixed place: a store at a
                // variable position comes out of synthesis as a select that a simulator reads wrongly.
                for (p = 0; p < 4; p = p + 1)
                    if (s2_before[j][1:0] == p)
                        s2_entries[16*p +: 16] = s2_entries[16*p +: 16] | s2_decoded[16*j +: 16];
            end
        end
    end

    wire       s2_more = s2_valid & s2_before[16] > 5'd4;
    wire [2:0] s2_take = (s2_before[16] > 5'd4) ? 3'd4 : s2_before[16][2:0];
    wire       s1_load = advance & ~s2_more;

    always @(posedge clk) begin
        if (!rst_n || abort || state != ST_TABLE && state != ST_DRAIN) begin
            scan_active <= state == ST_REGS & kraft_last & advance & ~abort;
            scan_flush <= next_used(used_lit, 4'd0) == 4'd0;
            scan_alpha <= 1'b0;
            scan_length <= next_used(used_lit, 4'd0);
            scan_slice <= 5'd0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else if (advance) begin
            if (s1_load) begin
                s1_valid <= scan_active;
                s1_mask <= scan_flush ? 16'd0 : slice_hits;
                s1_slice <= scan_slice;
                s1_alpha <= scan_alpha;
                s1_flush <= scan_flush;
                if (scan_active) begin
                    if (scan_flush) begin
                        scan_active <= ~scan_alpha;
                        scan_alpha <= 1'b1;
                        scan_flush <= next_used(used_dist, 4'd0) == 4'd0;
                        scan_length <= next_used(used_dist, 4'd0);
                        scan_slice <= 5'd0;
                    end else if (scan_slice == scan_last) begin
                        scan_slice <= 5'd0;
                        scan_length <= scan_next;
                        scan_flush <= scan_next == 4'd0;
                    end else begin
                        scan_slice <= scan_slice + 5'd1;
                    end
                end
                s2_valid <= s1_valid;
                s2_mask <= s1_mask;
                s2_slice <= s1_slice;
                s2_alpha <= s1_alpha;
                s2_flush <= s1_flush;
            end else begin
                s2_mask <= s2_mask & ~s2_taken;
            end
            s3_valid <= s2_valid;
            s3_take <= s2_valid ? s2_take : 3'd0;
            s3_entries <= s2_entries;
            s3_flush <= s2_valid & s2_flush & ~s2_more;
        end
    end

    // packer
    reg  [47:0]  part_entries;
    reg  [1:0]   part_count;
    reg  [7:0]   word_address;
    reg  [111:0] joined;

    always @(*) begin
        joined = {64'd0, part_entries};
        case (part_count)
            2'd0: joined[111:0] = {48'd0, s3_entries};
            2'd1: joined[111:16] = {32'd0, s3_entries};
            2'd2: joined[111:32] = {16'd0, s3_entries};
            default: joined[111:48] = s3_entries;
        endcase
    end

    wire [2:0] joined_count = part_count + s3_take;
    wire       word_full = s3_valid & joined_count >= 3'd4;
    wire       word_flush = s3_valid & s3_flush & part_count != 2'd0;
    wire       table_push = advance & (word_full | word_flush);

    always @(posedge clk) begin
        if (state != ST_TABLE && state != ST_DRAIN) begin
            part_count <= 2'd0;
            word_address <= 8'd0;
        end else if (advance && s3_valid) begin
            if (s3_flush) begin
                part_count <= 2'd0;
                word_address <= 8'd128;
            end else if (word_full) begin
                part_entries <= joined[111:64];
                part_count <= joined_count[1:0];
                word_address <= word_address + 8'd1;
            end else begin
                part_entries <= joined[47:0];
                part_count <= joined_count[1:0];
            end
        end
    end

    // Write queue
    wire        reg_push = state == ST_REGS & advance;
    wire [74:0] reg_command = {3'd1, 3'd0, kraft_alpha, kraft_length, 38'd0, kraft_base, kraft_limit[15:0]};
    wire [74:0] table_command = {3'd0, word_address, joined[63:0]};
    wire [74:0] bw_head;
    wire        out_empty;

    dcmp_fifo #(
        .WIDTH      (75),
        .DEPTH      (4),
        .COUNT_BITS (3)
    ) u_write_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (abort),
        .push      (reg_push | table_push),
        .push_data (reg_push ? reg_command : table_command),
        .pop       (bw_ready),
        .head_data (bw_head),
        .not_empty (bw_valid),
        .full      (out_full),
        .count     ()
    );

    assign out_empty = ~bw_valid;
    assign bw_op = bw_head[74:72];
    assign bw_addr = bw_head[71:64];
    assign bw_data = bw_head[63:0];

    // Sets
    reg  set_pending;
    reg  [1:0] set_seq_q;
    reg        set_final_q;
    reg  [3:0] set_error_q;
    wire set_free = ~set_pending;
    wire pipe_empty = ~scan_active & ~s1_valid & ~s2_valid & ~s3_valid & out_empty;
    wire set_raise = ~abort & ((state == ST_WAIT & set_free & current_error != 4'd0) | (state == ST_DRAIN & pipe_empty));

    assign set_valid = set_pending;
    assign set_seq = set_seq_q;
    assign set_final = set_final_q;
    assign set_error = set_error_q;

    // Full with a set, a decoded header and a buffered one, we take no
    // header until the lanes take the set.
    assign hb_held = buffer_state == BUF_FULL & state == ST_WAIT & set_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            set_pending <= 1'b0;
            set_seq_q <= 2'd0;
            set_final_q <= 1'b0;
            set_error_q <= 4'd0;
        end else if (set_raise) begin
            set_pending <= 1'b1;
            set_seq_q <= current_seq;
            set_final_q <= current_final;
            set_error_q <= current_error;
        end else if (set_taken || (drop_valid && drop_seq == set_seq_q)) begin
            set_pending <= 1'b0;
        end
    end

    // Control
    wire head_error = bits[4:0] > 5'd29 | bits[9:5] > 5'd29;
    wire decoding = state >= ST_HEAD & state <= ST_LENS;
    wire buffer_skip = state == ST_IDLE & buffer_state == BUF_FULL & buffer_drop;

    assign buffer_release = buffer_skip |
                            (start & buffer_type != 2'd2) |
                            (abort & decoding) |
                            (state == ST_HEAD & bits_ready & head_error) |
                            cl_bad |
                            (lens_decode & lens_error) |
                            lens_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            current_seq <= 2'd0;
            current_final <= 1'b0;
            current_error <= 4'd0;
            literal_total <= 9'd0;
            distance_total <= 6'd0;
            cl_total <= 5'd0;
            cl_group <= 3'd0;
            cl_symbol <= 5'd0;
            length_index <= 9'd0;
            previous <= 4'd0;
            repeat_left <= 3'd0;
        end else if (abort) begin
            state <= ST_IDLE;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (start) begin
                        current_seq <= buffer_seq;
                        current_final <= buffer_final;
                        current_error <= 4'd0;
                        literal_total <= 9'd288;
                        distance_total <= 6'd32;
                        if (buffer_type == 2'd1) begin
                            state <= ST_CHECK;
                        end else if (buffer_type == 2'd2) begin
                            state <= ST_HEAD;
                        end else begin
                            current_error <= ERR_TYPE;
                            state <= ST_WAIT;
                        end
                    end
                end

                ST_HEAD: begin
                    if (bits_ready) begin
                        literal_total <= 9'd257 + bits[4:0];
                        distance_total <= 6'd1 + bits[9:5];
                        cl_total <= 5'd4 + bits[13:10];
                        cl_group <= 3'd0;
                        if (head_error) begin
                            current_error <= ERR_COUNT;
                            state <= ST_WAIT;
                        end else begin
                            state <= ST_CLL;
                        end
                    end
                end

                ST_CLL: begin
                    if (bits_ready) begin
                        cl_group <= cl_group + 3'd1;
                        if (cl_left <= 5'd4)
                            state <= ST_CLC;
                    end
                end

                ST_CLC: begin
                    cl_symbol <= 5'd0;
                    state <= ST_CLA;
                end

                ST_CLA: begin
                    cl_symbol <= cl_symbol + 5'd1;
                    length_index <= 9'd0;
                    previous <= 4'd0;
                    repeat_left <= 3'd0;
                    if (cl_bad) begin
                        current_error <= ERR_OVER;
                        state <= ST_WAIT;
                    end else if (cl_symbol == 5'd18) begin
                        state <= ST_LENS;
                    end
                end

                ST_LENS: begin
                    if (write_repeat) begin
                        length_index <= length_index + 9'd1;
                        repeat_left <= repeat_left - 3'd1;
                    end else if (lens_done) begin
                        if (lengths[256] == 4'd0) begin
                            current_error <= ERR_EOB;
                            state <= ST_WAIT;
                        end else begin
                            state <= ST_CHECK;
                        end
                    end else if (lens_decode) begin
                        if (lens_error) begin
                            current_error <= cl_missing ? ERR_OVER : ERR_REPEAT;
                            state <= ST_WAIT;
                        end else if (cl_hit < 5'd16) begin
                            length_index <= length_index + 9'd1;
                            previous <= cl_hit[3:0];
                        end else if (cl_hit == 5'd16) begin
                            length_index <= length_index + 9'd1;
                            repeat_left <= run_length[2:0] - 3'd1;
                        end else begin
                            length_index <= length_index + run_length;
                            previous <= 4'd0;
                        end
                    end
                end

                ST_CHECK: begin
                    if (kraft_over) begin
                        current_error <= ERR_OVER;
                        state <= ST_WAIT;
                    end else if (kraft_last) begin
                        state <= ST_WAIT;
                    end
                end

                ST_WAIT: begin
                    if (set_free)
                        state <= (current_error != 4'd0) ? ST_IDLE : ST_REGS;
                end

                ST_REGS: begin
                    if (advance && kraft_last)
                        state <= ST_TABLE;
                end

                ST_TABLE: begin
                    if (!scan_active)
                        state <= ST_DRAIN;
                end

                default: begin
                    if (pipe_empty)
                        state <= ST_IDLE;
                end
            endcase
        end
    end

endmodule
