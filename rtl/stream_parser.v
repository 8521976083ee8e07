// Stream parser. Beats land straight in a three-beat input FIFO, and we
// split each packet by type: tile configurations go to the cfg_ queue, block
// headers go beat by beat to the table builder, and word runs go into a
// 16-word FIFO for the router. Words count against the word tile, the oldest
// tile whose count is not reached, and words past that count, of an aborted
// tile or of a run that names no pending tile are dropped.
module stream_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_in_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,

    output wire [3:0]   wf_count,
    output wire [255:0] wf_words,
    output wire [1:0]   wf_seq,
    input  wire [3:0]   wf_pop,
    output wire         wf_closed,

    output wire         cfg_valid,
    output wire [1:0]   cfg_seq,
    output wire [15:0]  cfg_tile_id,
    output wire [15:0]  cfg_size,
    output wire [15:0]  cfg_words,
    output wire [42:0]  cfg_base,
    output wire         cfg_policy,
    input  wire         cfg_ready,

    output wire         hb_valid,
    output wire [255:0] hb_data,
    output wire         hb_first,
    output wire         hb_last,
    output wire [1:0]   hb_seq,
    input  wire         hb_ready,
    input  wire         hb_held,

    input  wire         drop_valid,
    input  wire [1:0]   drop_seq,
    input  wire         halt
);

    localparam INPUT_DEPTH = 3;
    localparam WORD_DEPTH = 16;

    localparam TYPE_CONFIG = 4'd1;
    localparam TYPE_HEADER = 4'd2;
    localparam TYPE_RUN = 4'd3;

    integer e;
    genvar g;

    // input FIFO
    reg          in_ready_q;
    wire         beat_accept;
    wire [255:0] head;
    wire         head_valid;
    wire [1:0]   input_count;
    wire         head_pop;

    assign in_ready = in_ready_q;
    assign beat_accept = in_valid & in_ready_q;

    dcmp_fifo #(
        .WIDTH      (256),
        .DEPTH      (INPUT_DEPTH),
        .COUNT_BITS (2)
    ) u_input_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (beat_accept & reset_in_n & rst_n),
        .push_data (in_data),
        .pop       (head_pop),
        .head_data (head),
        .not_empty (head_valid),
        .full      (),
        .count     (input_count)
    );

    // Ready is decided a cycle ahead without looking at in_valid or at this
    // cycle's pop, so a beat that may still arrive is counted as arriving.
    // The raw reset drops ready, and a beat taken at that same edge, at the
    // first edge that samples it.
    wire [2:0] input_committed;

    assign input_committed = {1'b0, input_count} + in_ready_q;

    always @(posedge clk)
        in_ready_q <= reset_in_n & rst_n & ~halt & (input_committed < INPUT_DEPTH);

    // header fields
    wire [3:0]  head_type = head[3:0];
    wire [11:0] head_beats = head[15:4];
    wire [15:0] head_tile_id = head[31:16];
    wire [15:0] head_count = head[47:32];

    // tile configuration queue
    reg  [1:0]  config_seq;
    wire        cfg_full;
    wire        config_push;
    wire [93:0] cfg_head;

    dcmp_fifo #(
        .WIDTH      (94),
        .DEPTH      (2),
        .COUNT_BITS (2)
    ) u_cfg_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (config_push),
        .push_data ({head[107:64], head[63:16], config_seq}),
        .pop       (cfg_ready),
        .head_data (cfg_head),
        .not_empty (cfg_valid),
        .full      (cfg_full),
        .count     ()
    );

    assign cfg_seq = cfg_head[1:0];
    assign cfg_tile_id = cfg_head[17:2];
    assign cfg_size = cfg_head[33:18];
    assign cfg_words = cfg_head[49:34];
    assign cfg_base = cfg_head[92:50];
    assign cfg_policy = cfg_head[93];

    // Headers take the sequence number of the latest configuration.
    assign hb_seq = config_seq - 2'd1;

    // word tile queue
    wire        tile_valid;
    wire        tile_full;
    wire [31:0] tile_head;
    wire        tile_pop;
    wire [15:0] tile_id = tile_head[15:0];
    wire [15:0] tile_words = tile_head[31:16];

    dcmp_fifo #(
        .WIDTH      (32),
        .DEPTH      (4),
        .COUNT_BITS (3)
    ) u_tile_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (config_push),
        .push_data ({head[63:48], head[31:16]}),
        .pop       (tile_pop),
        .head_data (tile_head),
        .not_empty (tile_valid),
        .full      (tile_full),
        .count     ()
    );

    reg  [1:0]  tile_seq;
    reg  [15:0] tile_taken;
    reg  [15:0] done_id;
    reg         done_valid;
    reg  [3:0]  dropped;
    wire [15:0] tile_left = tile_words - tile_taken;
    wire        tile_dropped = dropped[tile_seq] | (drop_valid & drop_seq == tile_seq);

    // packet state
    reg         in_packet;
    reg  [3:0]  packet_type;
    reg  [11:0] beats_left;
    reg  [15:0] run_left;
    reg         run_bound;

    wire header_beat = head_valid & ~in_packet;
    wire payload_beat = head_valid & in_packet;

    // Word runs bind to the word tile when the ids match. A run of the tile
    // that was just completed is dropped whole. Any other id ends the word
    // tile as truncated, one tile a cycle, until a match or an empty queue.
    wire run_header = header_beat & head_type == TYPE_RUN;
    wire run_match = tile_valid & tile_id == head_tile_id;
    wire run_stale = done_valid & done_id == head_tile_id;
    wire run_truncate = run_header & ~run_match & ~run_stale & tile_valid;

    // word run payload
    wire       run_beat = payload_beat & packet_type == TYPE_RUN;
    wire [3:0] beat_words = (run_left >= 16'd8) ? 4'd8 : run_left[3:0];
    wire       tile_ends = run_bound & tile_left <= {12'd0, beat_words};
    wire [3:0] take = ~run_bound ? 4'd0 : tile_ends ? tile_left[3:0] : beat_words;
    wire       run_complete = run_beat & tile_ends;

    // The word FIFO holds one tile at a time. The first words of the next
    // tile wait at the input until the router has taken the last words of
    // the previous one, so the head never mixes tiles.
    reg  [31:0] word_entry [0:WORD_DEPTH-1];
    reg  [3:0]  word_write;
    reg  [3:0]  word_read;
    reg  [4:0]  word_total;
    reg  [1:0]  word_seq;

    wire word_push = run_beat & take != 0 & ~tile_dropped;
    wire word_room = ({1'b0, word_total} + take <= WORD_DEPTH) & (word_total == 0 | word_seq == tile_seq);
    wire run_stall = word_push & ~word_room;
    wire word_flush = drop_valid & drop_seq == word_seq & word_total != 0;

    // beat pop
    wire header_go = payload_beat & packet_type == TYPE_HEADER;
    wire config_beat = header_beat & head_type == TYPE_CONFIG;

    assign config_push = config_beat & ~cfg_full & ~tile_full;
    assign hb_valid = (header_beat & head_type == TYPE_HEADER) | header_go;
    assign hb_data = head;
    assign hb_first = ~in_packet;
    assign hb_last = in_packet ? beats_left == 12'd1 : head_beats == 12'd0;

    assign head_pop = hb_valid ? hb_ready :
                      config_beat ? config_push :
                      run_header ? ~run_truncate :
                      run_beat ? ~run_stall :
                      head_valid;

    assign tile_pop = run_truncate | (run_complete & head_pop);

    // packet sequencing
    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            packet_type <= 4'd0;
            beats_left <= 12'd0;
            run_left <= 16'd0;
            run_bound <= 1'b0;
        end else if (head_pop) begin
            if (header_beat) begin
                in_packet <= head_beats != 12'd0;
                packet_type <= head_type;
                beats_left <= head_beats;
                run_left <= head_count;
                run_bound <= run_match;
            end else begin
                in_packet <= beats_left != 12'd1;
                beats_left <= beats_left - 12'd1;
                run_left <= run_left - beat_words;
                if (run_complete)
                    run_bound <= 1'b0;
            end
        end
    end

    // configuration and word tile bookkeeping
    always @(posedge clk) begin
        if (!rst_n) begin
            config_seq <= 2'd0;
            tile_seq <= 2'd0;
            tile_taken <= 16'd0;
            done_id <= 16'd0;
            done_valid <= 1'b0;
            dropped <= 4'd0;
        end else begin
            if (config_push)
                config_seq <= config_seq + 2'd1;

            if (tile_pop) begin
                tile_seq <= tile_seq + 2'd1;
                tile_taken <= 16'd0;
                done_id <= tile_id;
                done_valid <= 1'b1;
            end else if (run_beat & head_pop) begin
                tile_taken <= tile_taken + take;
            end

            for (e = 0; e < 4; e = e + 1) begin
                if (drop_valid && drop_seq == e)
                    dropped[e] <= 1'b1;
                else if (config_push && config_seq == e)
                    dropped[e] <= 1'b0;
            end
        end
    end

    // word FIFO
    wire [3:0] pop_count = word_flush ? 4'd0 : wf_pop;
    wire       push_now = word_push & word_room & ~word_flush;
    wire [3:0] push_count = push_now ? take : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_write <= 4'd0;
            word_read <= 4'd0;
            word_total <= 5'd0;
            word_seq <= 2'd0;
        end else begin
            word_write <= word_write + push_count;
            word_total <= word_flush ? 5'd0 : word_total + push_count - pop_count;
            word_read <= word_flush ? word_write : word_read + pop_count;
            if (push_now)
                word_seq <= tile_seq;
        end
    end

    // The beat is rotated once by the write pointer, so that entry e takes
    // word e mod 8 of the rotated beat.
    wire [511:0] head_twice = {head, head};
    wire [255:0] head_rotated = head_twice[256 - 32*word_write[2:0] +: 256];

    generate
        for (g = 0; g < WORD_DEPTH; g = g + 1) begin : g_word
            wire [3:0] offset = g - word_write;
            wire       entry_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_now && offset < take),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                word_entry[g] <= head_rotated[32*(g%8) +: 32];
        end

        for (g = 0; g < 8; g = g + 1) begin : g_head
            wire [3:0] index = word_read + g;

            assign wf_words[32*g +: 32] = word_entry[index];
        end
    endgenerate

    assign wf_count = (word_total >= 5'd8) ? 4'd8 : word_total[3:0];
    assign wf_seq = word_seq;

    // A header that the full builder holds at the head, with no word left
    // before it, marks a truncated tile, because in a complete stream every
    // word that the lanes need before the builder's set is taken comes ahead
    // of that header. The router then answers waiting requests with no-word.
    reg wf_closed_q;

    always @(posedge clk)
        wf_closed_q <= rst_n & hb_valid & hb_held & word_total == 5'd0;

    assign wf_closed = wf_closed_q;

endmodule
