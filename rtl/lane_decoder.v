// One decode lane. A four-word bit buffer is filled from the refill slots,
// and a two-cycle loop looks up one code per lookup slot: the first cycle
// finds the code length against the limit registers and addresses the
// table, the second takes the entry and advances the bit pointer. The
// extra bits are read one stage later, and each finished symbol is pushed
// into the symbol queue while its round report leaves against a credit.
module lane_decoder #(
    parameter SYMQ_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         lookup_slot,

    input  wire [255:0] refill_word,
    input  wire [7:0]   refill_select,

    input  wire         tile_start,
    input  wire         swap,
    input  wire         swap_final,
    input  wire         abort,

    output wire [7:0]   table_address,
    input  wire [63:0]  table_data,
    input  wire [239:0] literal_limit,
    input  wire [149:0] literal_base,
    input  wire [239:0] distance_limit,
    input  wire [149:0] distance_base,

    input  wire         report_credit,
    output reg          report_valid,
    output reg  [8:0]   report_length,
    output reg  [14:0]  report_distance,
    output reg  [1:0]   report_refill,
    output reg          report_eob,
    output reg  [1:0]   report_error,

    output wire         symq_valid,
    output wire [1:0]   symq_kind,
    output wire [7:0]   symq_byte,
    output wire [8:0]   symq_length,
    output wire [14:0]  symq_distance,
    input  wire         symq_pop,

    output reg          tile_done
);

    localparam RESERVE_BITS = $clog2(SYMQ_DEPTH + 1);

    // A credit is usable again 8 cycles after its lookup, 9 when the
    // frontier waits a cycle for the lane below and 12 when it passes a
    // round of 32 word requests over four cycles. Six credits keep one
    // lookup every two cycles. The router's report FIFOs hold as many.
    localparam REPORT_CREDITS = 3'd6;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_WAIT_SWAP = 3'd1;
    localparam STATE_DECODE = 3'd2;
    localparam STATE_DONE = 3'd3;
    localparam STATE_STOPPED = 3'd4;

    localparam TYPE_LITERAL = 3'd0;
    localparam TYPE_LENGTH = 3'd1;
    localparam TYPE_EOB = 3'd2;
    localparam TYPE_DISTANCE = 3'd3;
    localparam TYPE_ERROR = 3'd4;

    localparam ERROR_UNUSED_CODE = 2'd1;
    localparam ERROR_INPUT_ENDED = 2'd2;

    reg          control_rst_n;
    reg  [2:0]   state;
    reg          distance_next;
    reg          last_block;
    reg  [6:0]   pointer;
    reg  [7:0]   fill;
    reg  [1:0]   write_slot;
    reg          input_closed;
    reg  [2:0]   credits;
    reg  [RESERVE_BITS-1:0] reserved;
    wire [127:0] buffer;

    always @(posedge clk)
        control_rst_n <= rst_n;

    // refill words
    wire [3:0] first_code;
    wire [3:0] second_code;
    wire       first_is_word;
    wire       second_is_word;
    wire       no_word;
    wire [2:0] first_source;
    wire [2:0] second_source;
    wire [31:0] first_word;
    wire [31:0] second_word;
    wire       accepting;
    wire       take_first;
    wire       take_second;
    wire [1:0] slot_base;
    wire [1:0] first_target;
    wire [1:0] second_target;
    wire [1:0] word_count;

    assign first_code = refill_select[3:0];
    assign second_code = refill_select[7:4];
    assign first_is_word = (first_code != 4'd0) && (first_code <= 4'd8);
    assign second_is_word = (second_code != 4'd0) && (second_code <= 4'd8);
    assign no_word = (first_code == 4'd15) || (second_code == 4'd15);
    assign first_source = first_code[2:0] - 3'd1;
    assign second_source = second_code[2:0] - 3'd1;
    assign first_word = refill_word[32*first_source +: 32];
    assign second_word = refill_word[32*second_source +: 32];

    assign accepting = (state != STATE_IDLE || tile_start) && !abort;
    assign take_first = accepting && first_is_word;
    assign take_second = accepting && second_is_word;
    assign slot_base = tile_start ? 2'd0 : write_slot;
    assign first_target = slot_base;
    assign second_target = slot_base + {1'b0, take_first};
    assign word_count = {1'b0, take_first} + {1'b0, take_second};

    // bit buffer
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            reg  [31:0] slot_word;
            wire        first_here;
            wire        second_here;
            wire        slot_clk;

            assign first_here = take_first && first_target == s;
            assign second_here = take_second && second_target == s;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (first_here | second_here | ~control_rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            // Cleared at reset so that a lane whose input ends early never
            // looks at unknown bits in simulation.
            always @(posedge slot_clk) begin
                if (!control_rst_n)
                    slot_word <= 32'd0;
                else if (first_here)
                    slot_word <= first_word;
                else
                    slot_word <= second_word;
            end

            assign buffer[32*s +: 32] = slot_word;
        end
    endgenerate

    // lookup cycle 1: window, lengths, table address
    wire [255:0] buffer_twice;
    wire [14:0]  window_rotated;
    wire [14:0]  window;
    wire [239:0] limit_set;
    wire [149:0] base_set;
    wire [15:1]  below_limit;
    wire [15:1]  chosen;
    wire [9:0]   candidate [1:15];
    reg  [9:0]   entry_index;
    reg  [3:0]   chosen_length;
    wire         no_match;
    wire         lookup_go;
    wire         symbol_start;

    assign buffer_twice = {buffer, buffer};
    assign window_rotated = buffer_twice[{1'b0, pointer} +: 15];

    genvar b;
    generate
        for (b = 0; b < 15; b = b + 1) begin : g_window
            assign window[14-b] = window_rotated[b];
        end
    endgenerate

    assign limit_set = distance_next ? distance_limit : literal_limit;
    assign base_set = distance_next ? distance_base : literal_base;

    // Limits are (first + count) << (15 - L), so their low 15 - L bits are
    // zero and only the top L + 1 bits are compared.
    genvar n;
    generate
        for (n = 1; n <= 15; n = n + 1) begin : g_length
            wire [15:0] limit;
            wire [14:0] code_bits;

            assign limit = limit_set[16*(n-1) +: 16];
            assign code_bits = window >> (15 - n);
            assign below_limit[n] = {1'b0, code_bits[n-1:0]} < limit[15:15-n];
            assign candidate[n] = code_bits[9:0] + base_set[10*(n-1) +: 10];

            if (n == 1) begin : g_first
                assign chosen[n] = below_limit[n];
            end else begin : g_later
                assign chosen[n] = below_limit[n] && below_limit[n-1:1] == 0;
            end
        end
    endgenerate

    integer k;
    always @(*) begin
        entry_index = 10'd0;
        chosen_length = 4'd0;
        for (k = 1; k <= 15; k = k + 1) begin
            entry_index = entry_index | ({10{chosen[k]}} & candidate[k]);
            chosen_length = chosen_length | ({4{chosen[k]}} & k[3:0]);
        end
    end

    assign no_match = (below_limit == 15'd0);
    assign table_address = {entry_index[9] ^ distance_next, entry_index[8:2]};

    assign symbol_start = !distance_next && credits != 3'd0 && reserved < SYMQ_DEPTH;
    assign lookup_go = lookup_slot
                       && state == STATE_DECODE
                       && (fill >= 8'd28 || input_closed)
                       && (distance_next || symbol_start)
                       && !abort
                       && !tile_start;

    reg       lookup_valid;
    reg       lookup_distance;
    reg       lookup_no_match;
    reg [3:0] lookup_length;
    reg [1:0] lookup_position;

    always @(posedge clk) begin
        if (!control_rst_n)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= lookup_go;
    end

    always @(posedge clk) begin
        lookup_distance <= distance_next;
        lookup_no_match <= no_match;
        lookup_length <= chosen_length;
        lookup_position <= entry_index[1:0];
    end

    // lookup cycle 2: entry, errors, pointer advance
    wire [15:0] entry;
    wire [8:0]  entry_symbol;
    wire [3:0]  entry_extra;
    wire [1:0]  entry_kind;
    wire [4:0]  consumed;
    wire        bad_kind;
    reg  [1:0]  lookup_error;
    reg  [2:0]  lookup_type;
    wire        advance;
    wire        crossing;

    assign entry = table_data[16*lookup_position +: 16];
    assign entry_symbol = entry[8:0];
    assign entry_extra = entry[12:9];
    assign entry_kind = entry[14:13];
    assign consumed = {1'b0, lookup_length} + {1'b0, entry_extra};
    assign bad_kind = lookup_distance ? (entry_kind != 2'd0) : (entry_kind == 2'd3);

    always @(*) begin
        if (lookup_no_match)
            lookup_error = (fill < 8'd15) ? ERROR_INPUT_ENDED : ERROR_UNUSED_CODE;
        else if ({4'd0, lookup_length} > fill)
            lookup_error = ERROR_INPUT_ENDED;
        else if (bad_kind)
            lookup_error = ERROR_UNUSED_CODE;
        else if ({3'd0, consumed} > fill)
            lookup_error = ERROR_INPUT_ENDED;
        else
            lookup_error = 2'd0;
    end

    always @(*) begin
        if (lookup_error != 2'd0)
            lookup_type = TYPE_ERROR;
        else if (lookup_distance)
            lookup_type = TYPE_DISTANCE;
        else if (entry_kind == 2'd1)
            lookup_type = TYPE_LENGTH;
        else if (entry_kind == 2'd2)
            lookup_type = TYPE_EOB;
        else
            lookup_type = TYPE_LITERAL;
    end

    // The pointer advances even on an error, because the lane stops there
    // and is cleared before it decodes again. That keeps the error compares
    // out of the pointer loop.
    assign advance = lookup_valid;
    assign crossing = ({1'b0, pointer[4:0]} + {1'b0, consumed}) >= 6'd32;

    // lane state
    always @(posedge clk) begin
        if (!control_rst_n || abort) begin
            state <= STATE_IDLE;
            distance_next <= 1'b0;
        end else if (tile_start) begin
            state <= STATE_WAIT_SWAP;
            distance_next <= 1'b0;
        end else if (lookup_valid) begin
            case (lookup_type)
                TYPE_ERROR:
                    state <= STATE_STOPPED;
                TYPE_EOB:
                    state <= last_block ? STATE_DONE : STATE_WAIT_SWAP;
                default:
                    state <= STATE_DECODE;
            endcase
            distance_next <= (lookup_type == TYPE_LENGTH);
        end else if (swap && state == STATE_WAIT_SWAP) begin
            state <= STATE_DECODE;
        end
    end

    always @(posedge clk) begin
        if (!control_rst_n)
            last_block <= 1'b0;
        else if (swap)
            last_block <= swap_final;
    end

    // pointer and fill
    wire [7:0] fill_base;

    assign fill_base = tile_start ? 8'd0 : fill;

    always @(posedge clk) begin
        if (!control_rst_n || abort) begin
            pointer <= 7'd0;
            fill <= 8'd0;
            write_slot <= 2'd0;
            input_closed <= 1'b0;
        end else begin
            if (tile_start)
                pointer <= 7'd0;
            else if (advance)
                pointer <= pointer + {2'd0, consumed};
            fill <= fill_base - (advance ? {3'd0, consumed} : 8'd0) + {1'b0, word_count, 5'd0};
            write_slot <= slot_base + word_count;
            if (tile_start)
                input_closed <= accepting && no_word;
            else if (accepting && no_word)
                input_closed <= 1'b1;
        end
    end

    // report credits and queue reservations
    wire                    queue_pop;
    wire                    error_finish;
    wire [RESERVE_BITS-1:0] reserve_add;
    wire [RESERVE_BITS-1:0] reserve_remove;
    wire                    start_taken;

    assign start_taken = lookup_go && !distance_next;

    always @(posedge clk) begin
        if (!control_rst_n || abort) begin
            credits <= REPORT_CREDITS;
        end else if (state != STATE_IDLE) begin
            credits <= credits - {2'd0, start_taken} + {2'd0, report_credit};
        end
    end

    assign reserve_add = start_taken ? 1 : 0;
    assign reserve_remove = (queue_pop ? 1 : 0) + (error_finish ? 1 : 0);

    always @(posedge clk) begin
        if (!control_rst_n || abort)
            reserved <= 0;
        else
            reserved <= reserved + reserve_add - reserve_remove;
    end

    // extra-bit stage registers
    reg       extract_valid;
    reg [2:0] extract_type;
    reg [8:0] extract_symbol;
    reg [3:0] extract_count;
    reg [6:0] extract_position;
    reg       extract_crossing;
    reg [1:0] extract_error;
    reg       extract_last_block;

    always @(posedge clk) begin
        if (!control_rst_n || abort)
            extract_valid <= 1'b0;
        else
            extract_valid <= lookup_valid;
    end

    always @(posedge clk) begin
        extract_type <= lookup_type;
        extract_symbol <= entry_symbol;
        extract_count <= entry_extra;
        extract_position <= pointer + {3'd0, lookup_length};
        extract_crossing <= crossing;
        extract_error <= lookup_error;
        extract_last_block <= last_block;
    end

    // extra bits
    wire [12:0]  extra_rotated;
    wire [12:0]  extra_mask;

    assign extra_rotated = buffer_twice[{1'b0, extract_position} +: 13];
    assign extra_mask = ~(13'h1fff << extract_count);

    // finish stage registers
    reg        finish_valid;
    reg [2:0]  finish_type;
    reg [8:0]  finish_symbol;
    reg [12:0] finish_extra;
    reg        finish_crossing;
    reg [1:0]  finish_error;
    reg        finish_last_block;

    always @(posedge clk) begin
        if (!control_rst_n || abort)
            finish_valid <= 1'b0;
        else
            finish_valid <= extract_valid;
    end

    always @(posedge clk) begin
        finish_type <= extract_type;
        finish_symbol <= extract_symbol;
        finish_extra <= extra_rotated & extra_mask;
        finish_crossing <= extract_crossing;
        finish_error <= extract_error;
        finish_last_block <= extract_last_block;
    end

    // lengths and distances
    //
    // Deflate's bases leave the extra-bit field clear, so the extra bits are
    // ORed in rather than added.
    wire [8:0]  symbol_length;
    wire [14:0] symbol_distance;

    assign symbol_length = (length_base_minus_three(finish_symbol[4:0]) | {4'd0, finish_extra[4:0]}) + 9'd3;
    assign symbol_distance = distance_base_minus_one(finish_symbol[4:0]) | {2'd0, finish_extra};

    assign error_finish = finish_valid && finish_type == TYPE_ERROR;

    // length of a pair, held for its distance
    reg  [8:0] pair_length;
    reg        pair_crossing;
    wire       pair_clk;

    dcmp_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (finish_valid && finish_type == TYPE_LENGTH),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_length <= symbol_length;
        pair_crossing <= finish_crossing;
    end

    // round report
    wire report_now;

    assign report_now = finish_valid && finish_type != TYPE_LENGTH && !abort;

    always @(posedge clk) begin
        if (!control_rst_n)
            report_valid <= 1'b0;
        else
            report_valid <= report_now;
    end

    always @(posedge clk) begin
        report_eob <= (finish_type == TYPE_EOB);
        report_error <= finish_error;
        case (finish_type)
            TYPE_LITERAL: begin
                report_length <= 9'd1;
                report_distance <= 15'd0;
                report_refill <= {1'b0, finish_crossing};
            end
            TYPE_DISTANCE: begin
                report_length <= pair_length;
                report_distance <= symbol_distance;
                report_refill <= {1'b0, pair_crossing} + {1'b0, finish_crossing};
            end
            TYPE_EOB: begin
                report_length <= 9'd0;
                report_distance <= 15'd0;
                report_refill <= {1'b0, finish_crossing};
            end
            default: begin
                report_length <= 9'd0;
                report_distance <= 15'd0;
                report_refill <= 2'd0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!control_rst_n || abort || tile_start)
            tile_done <= 1'b0;
        else if (finish_valid && finish_type == TYPE_EOB && finish_last_block)
            tile_done <= 1'b1;
    end

    // symbol queue
    wire        queue_push;
    reg  [1:0]  push_kind;
    wire [33:0] push_data;
    wire [33:0] head_data;

    assign queue_push = report_now && finish_type != TYPE_ERROR;

    always @(*) begin
        case (finish_type)
            TYPE_DISTANCE:
                push_kind = 2'd1;
            TYPE_EOB:
                push_kind = 2'd2;
            default:
                push_kind = 2'd0;
        endcase
    end

    assign push_data[1:0] = push_kind;
    assign push_data[9:2] = (finish_type == TYPE_LITERAL) ? finish_symbol[7:0] : 8'd0;
    assign push_data[18:10] = (finish_type == TYPE_LITERAL) ? 9'd1
                            : (finish_type == TYPE_DISTANCE) ? pair_length
                            : 9'd0;
    assign push_data[33:19] = (finish_type == TYPE_DISTANCE) ? symbol_distance : 15'd0;

    dcmp_fifo #(
        .WIDTH      (34),
        .DEPTH      (SYMQ_DEPTH),
        .COUNT_BITS (RESERVE_BITS)
    ) u_symq (
        .clk       (clk),
        .rst_n     (control_rst_n),
        .scan_en   (scan_en),
        .clear     (abort),
        .push      (queue_push),
        .push_data (push_data),
        .pop       (symq_pop),
        .head_data (head_data),
        .not_empty (symq_valid),
        .full      (),
        .count     ()
    );

    assign queue_pop = symq_pop && symq_valid;
    assign symq_kind = head_data[1:0];
    assign symq_byte = head_data[9:2];
    assign symq_length = head_data[18:10];
    assign symq_distance = head_data[33:19];

    // Deflate length and distance bases
    function [8:0] length_base_minus_three;
        input [4:0] code;
        case (code)
            5'd1: length_base_minus_three = 9'd0;
            5'd2: length_base_minus_three = 9'd1;
            5'd3: length_base_minus_three = 9'd2;
            5'd4: length_base_minus_three = 9'd3;
            5'd5: length_base_minus_three = 9'd4;
            5'd6: length_base_minus_three = 9'd5;
            5'd7: length_base_minus_three = 9'd6;
            5'd8: length_base_minus_three = 9'd7;
            5'd9: length_base_minus_three = 9'd8;
            5'd10: length_base_minus_three = 9'd10;
            5'd11: length_base_minus_three = 9'd12;
            5'd12: length_base_minus_three = 9'd14;
            5'd13: length_base_minus_three = 9'd16;
            5'd14: length_base_minus_three = 9'd20;
            5'd15: length_base_minus_three = 9'd24;
            5'd16: length_base_minus_three = 9'd28;
            5'd17: length_base_minus_three = 9'd32;
            5'd18: length_base_minus_three = 9'd40;
            5'd19: length_base_minus_three = 9'd48;
            5'd20: length_base_minus_three = 9'd56;
            5'd21: length_base_minus_three = 9'd64;
            5'd22: length_base_minus_three = 9'd80;
            5'd23: length_base_minus_three = 9'd96;
            5'd24: length_base_minus_three = 9'd112;
            5'd25: length_base_minus_three = 9'd128;
            5'd26: length_base_minus_three = 9'd160;
            5'd27: length_base_minus_three = 9'd192;
            5'd28: length_base_minus_three = 9'd224;
            5'd29: length_base_minus_three = 9'd255;
            default: length_base_minus_three = 9'd0;
        endcase
    endfunction

    function [14:0] distance_base_minus_one;
        input [4:0] code;
        case (code)
            5'd0: distance_base_minus_one = 15'd0;
            5'd1: distance_base_minus_one = 15'd1;
            5'd2: distance_base_minus_one = 15'd2;
            5'd3: distance_base_minus_one = 15'd3;
            5'd4: distance_base_minus_one = 15'd4;
            5'd5: distance_base_minus_one = 15'd6;
            5'd6: distance_base_minus_one = 15'd8;
            5'd7: distance_base_minus_one = 15'd12;
            5'd8: distance_base_minus_one = 15'd16;
            5'd9: distance_base_minus_one = 15'd24;
            5'd10: distance_base_minus_one = 15'd32;
            5'd11: distance_base_minus_one = 15'd48;
            5'd12: distance_base_minus_one = 15'd64;
            5'd13: distance_base_minus_one = 15'd96;
            5'd14: distance_base_minus_one = 15'd128;
            5'd15: distance_base_minus_one = 15'd192;
            5'd16: distance_base_minus_one = 15'd256;
            5'd17: distance_base_minus_one = 15'd384;
            5'd18: distance_base_minus_one = 15'd512;
            5'd19: distance_base_minus_one = 15'd768;
            5'd20: distance_base_minus_one = 15'd1024;
            5'd21: distance_base_minus_one = 15'd1536;
            5'd22: distance_base_minus_one = 15'd2048;
            5'd23: distance_base_minus_one = 15'd3072;
            5'd24: distance_base_minus_one = 15'd4096;
            5'd25: distance_base_minus_one = 15'd6144;
            5'd26: distance_base_minus_one = 15'd8192;
            5'd27: distance_base_minus_one = 15'd12288;
            5'd28: distance_base_minus_one = 15'd16384;
            5'd29: distance_base_minus_one = 15'd24576;
            default: distance_base_minus_one = 15'd0;
        endcase
    endfunction

endmodule
