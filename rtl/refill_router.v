// Refill router. Each lane's round reports wait in a five-entry FIFO. Every
// cycle the frontier passes, in (round, lane) order, the lanes whose reports
// are in, up to eight requests, and hands them to the dealer as one ranked
// batch; the dealer serves the batch in the next cycle from the parser's word
// FIFO. Finished rounds go to the prefix-sum unit as bundles, block and tile
// ends go to tile control, and a tile starts with K = 4 words a lane.
module refill_router (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // round reports from the lanes
    input  wire [31:0]  rr_valid,
    input  wire [287:0] rr_len,
    input  wire [479:0] rr_dist,
    input  wire [63:0]  rr_refill,
    input  wire [31:0]  rr_eob,
    input  wire [63:0]  rr_err,
    output reg  [31:0]  ro_credit,

    // word FIFO of the parser
    input  wire [3:0]   wf_count,
    input  wire [255:0] wf_words,
    input  wire [1:0]   wf_seq,
    output wire [3:0]   wf_pop,
    input  wire         wf_closed,

    // deal to the lane groups
    output reg  [255:0] rf_word,
    output wire [255:0] rf_sel,

    // completed rounds to the prefix-sum unit
    output reg          rb_valid,
    output reg          rb_first,
    output reg          rb_final,
    output reg  [31:0]  rb_mask,
    output wire [287:0] rb_len,
    output wire [479:0] rb_dist,
    output wire [63:0]  rb_err,

    // tile control
    input  wire         tc_deal_start,
    input  wire [1:0]   tc_deal_seq,
    input  wire [15:0]  tc_deal_words,
    input  wire         tc_final_block,
    input  wire         tc_stop,
    input  wire         tc_flush,
    input  wire         drop_valid,
    input  wire [1:0]   drop_seq,
    output reg          rt_block_end,
    output reg          rt_tile_end,
    output wire         rt_closing
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_INIT = 2'd1;
    localparam STATE_RUN  = 2'd2;
    localparam STATE_STOP = 2'd3;

    localparam INIT_WORDS = 8'd128;

    // one entry for each report credit of a lane
    localparam REPORT_DEPTH = 6;

    reg  [1:0]   state;
    reg  [6:0]   init_index;
    reg          init_loaded;
    reg  [1:0]   start_seq;
    reg  [15:0]  start_words;
    reg  [31:0]  active;
    reg  [31:0]  passed;
    reg  [31:0]  ended;
    reg          first_pending;

    wire [31:0]  pass;
    wire [31:0]  head_valid;
    wire [31:0]  head_eob;
    wire [63:0]  head_refill;
    wire [63:0]  head_err;
    wire [287:0] head_len;
    wire [479:0] head_dist;
    wire [31:0]  lane_reports_error;

    // Reports are taken only from the fifth cycle after reset, since each
    // group registers the reset again and its report flops clear later.
    reg  [2:0]  settle;
    wire [31:0] report_valid;

    always @(posedge clk) begin
        if (!rst_n)
            settle <= 3'd0;
        else if (settle != 3'd4)
            settle <= settle + 3'd1;
    end

    assign report_valid = (settle == 3'd4) ? rr_valid : 32'd0;

    // report FIFOs
    // Length, distance and error wait in the shared FIFO. The fields that the
    // frontier reads every cycle (refill count, end-of-block, error) also go
    // through a small shift register per lane whose head is a flop, to keep
    // the read mux out of the frontier's path. A lane that passes into the
    // next round leaves its FIFO entry a cycle later (see the round bundle),
    // so the FIFO head may trail the shift register by one report.
    wire [31:0] take;

    genvar l;
    generate
        for (l = 0; l < 32; l = l + 1) begin : g_report
            wire [25:0] head_data;

            dcmp_fifo #(
                .WIDTH      (26),
                .DEPTH      (REPORT_DEPTH),
                .COUNT_BITS (3)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (tc_flush),
                .push      (report_valid[l]),
                .push_data ({rr_err[2*l+1:2*l], rr_dist[15*l+14:15*l], rr_len[9*l+8:9*l]}),
                .pop       (take[l]),
                .head_data (head_data),
                .not_empty (),
                .full      (),
                .count     ()
            );

            assign head_len[9*l+8:9*l] = head_data[8:0];
            assign head_dist[15*l+14:15*l] = head_data[23:9];
            assign head_err[2*l+1:2*l] = head_data[25:24];

            // frontier fields: refill count, end-of-block and any error
            // The gate opens whenever the lane may pop, as pass comes too late
            // for a clock gate's enable.
            reg  [3:0] control [0:REPORT_DEPTH-1];
            reg  [REPORT_DEPTH-1:0] filled;
            wire [3:0] incoming;
            wire       control_clk;

            assign incoming = {|rr_err[2*l+1:2*l], rr_eob[l], rr_refill[2*l+1:2*l]};

            dcmp_clock_gate u_control_gate (
                .clk         (clk),
                .enable      (report_valid[l] || filled[0] || tc_flush || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (control_clk)
            );

            // both outcomes are formed ahead of pass, which picks one last
            genvar e;
            for (e = 0; e < REPORT_DEPTH; e = e + 1) begin : g_entry
                wire [3:0] moved;
                wire       moved_valid;
                wire       write_moved;
                wire       write_kept;
                wire [3:0] next_moved;
                wire [3:0] next_kept;

                if (e == REPORT_DEPTH - 1) begin : g_top
                    assign moved = 4'd0;
                    assign moved_valid = 1'b0;
                end else begin : g_low
                    assign moved = control[e+1];
                    assign moved_valid = filled[e+1];
                end

                if (e == 0) begin : g_bottom
                    assign write_moved = report_valid[l] && !moved_valid;
                    assign write_kept = report_valid[l] && !filled[e];
                end else begin : g_above
                    assign write_moved = report_valid[l] && !moved_valid && filled[e];
                    assign write_kept = report_valid[l] && !filled[e] && filled[e-1];
                end

                assign next_moved = write_moved ? incoming : moved;
                assign next_kept = write_kept ? incoming : control[e];

                always @(posedge control_clk) begin
                    if (!rst_n || tc_flush) begin
                        filled[e] <= 1'b0;
                    end else begin
                        filled[e] <= pass[l] ? moved_valid || write_moved : filled[e] || write_kept;
                        control[e] <= pass[l] ? next_moved : next_kept;
                    end
                end
            end

            assign head_valid[l] = filled[0];
            assign head_refill[2*l+1:2*l] = control[0][1:0];
            assign head_eob[l] = control[0][2];
            assign lane_reports_error[l] = control[0][3];
        end
    endgenerate

    // lanes of the current and the next round
    // The frontier finishes the current round (segment 0: participating lanes
    // not yet passed) and, once that round is complete, goes straight on into
    // the next one (segment 1: lanes already passed that have not ended), so
    // the report that completes a round heads the same batch as the requests
    // behind it. Each lane passes at most once a cycle, from its FIFO head.
    reg  [1:0]  queue_count;
    wire        running;
    wire [31:0] segment [0:1];
    wire [63:0] lane_refill;

    assign running = state == STATE_RUN && queue_count != 2'd2 && !tc_stop && !tc_flush;
    assign segment[0] = active & ~passed;
    assign segment[1] = passed & ~ended;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_request
            assign lane_refill[2*l+1:2*l] = head_valid[l] ? head_refill[2*l+1:2*l] : 2'd0;
        end
    endgenerate

    // request counts
    // Counts are capped at nine and kept as thermometers (bit i set for a
    // count above i), so the eight-slot test is a single bit. Lanes are summed
    // in binary within each group of four, groups as thermometers.
    function [8:0] level_of;
        input [3:0] value;
        integer i;
        for (i = 0; i < 9; i = i + 1)
            level_of[i] = value > i;
    endfunction

    function [8:0] level_sum;
        input [8:0] a;
        input [8:0] b;
        integer i;
        integer m;
        begin
            level_sum = a | b;
            for (m = 2; m <= 9; m = m + 1)
                for (i = 1; i < m; i = i + 1)
                    level_sum[m-1] = level_sum[m-1] | (a[i-1] & b[m-i-1]);
        end
    endfunction

    function [3:0] value_of;
        input [8:0] t;
        value_of = {t[7],
                    t[3] & ~t[7],
                    (t[1] & ~t[3]) | (t[5] & ~t[7]),
                    (t[0] & ~t[1]) | (t[2] & ~t[3]) | (t[4] & ~t[5]) | (t[6] & ~t[7]) | t[8]};
    endfunction

    wire [31:0]  lane_ok [0:1];
    wire [31:0]  lane_error [0:1];
    wire [31:0]  gate [0:1];
    wire [127:0] lane_local [0:1];
    wire [71:0]  group_before [0:1];
    wire [8:0]   current_level;

    genvar k;
    genvar s;
    genvar g;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_segment
            assign lane_ok[s] = ~segment[s] | head_valid;
            assign lane_error[s] = segment[s] & head_valid & lane_reports_error;

            for (l = 0; l < 32; l = l + 1) begin : g_gate
                localparam [31:0] UP_TO = 32'hffffffff >> (31 - l);
                localparam [31:0] BELOW = UP_TO >> 1;

                assign gate[s][l] = ~|(~lane_ok[s] & UP_TO) && ~|(lane_error[s] & BELOW);
            end

            // within a group, inclusive and exact
            wire [71:0] group_level;

            for (g = 0; g < 8; g = g + 1) begin : g_group
                wire [1:0] r0;
                wire [1:0] r1;
                wire [1:0] r2;
                wire [1:0] r3;
                wire [2:0] low;
                wire [2:0] high;

                assign r0 = segment[s][4*g] ? lane_refill[8*g+1:8*g] : 2'd0;
                assign r1 = segment[s][4*g+1] ? lane_refill[8*g+3:8*g+2] : 2'd0;
                assign r2 = segment[s][4*g+2] ? lane_refill[8*g+5:8*g+4] : 2'd0;
                assign r3 = segment[s][4*g+3] ? lane_refill[8*g+7:8*g+6] : 2'd0;
                assign low = r0 + r1;
                assign high = r2 + r3;

                assign lane_local[s][16*g+3:16*g] = {2'd0, r0};
                assign lane_local[s][16*g+7:16*g+4] = {1'b0, low};
                assign lane_local[s][16*g+11:16*g+8] = {1'b0, low} + {2'd0, r2};
                assign lane_local[s][16*g+15:16*g+12] = {1'b0, low} + {1'b0, high};
                assign group_level[9*g+8:9*g] = level_of({1'b0, low} + {1'b0, high});
            end

            // across groups, Kogge-Stone on thermometers
            for (k = 0; k < 4; k = k + 1) begin : g_step
                wire [71:0] level;

                for (g = 0; g < 8; g = g + 1) begin : g_group
                    if (k == 0) begin : g_in
                        assign level[9*g+8:9*g] = group_level[9*g+8:9*g];
                    end else if (g < (1 << (k - 1))) begin : g_copy
                        assign level[9*g+8:9*g] = g_step[k-1].level[9*g+8:9*g];
                    end else begin : g_add
                        localparam OTHER = g - (1 << (k - 1));

                        assign level[9*g+8:9*g] = level_sum(g_step[k-1].level[9*g+8:9*g],
                                                            g_step[k-1].level[9*OTHER+8:9*OTHER]);
                    end
                end
            end

            assign group_before[s] = {g_step[3].level[62:0], 9'd0};
        end
    endgenerate

    assign current_level = g_segment[0].g_step[3].level[71:63];

    // frontier
    // A lane whose requests do not all fit into the eight slots waits for the
    // next cycle.
    wire [31:0]  current_fits;
    wire [31:0]  next_fits;
    wire [31:0]  current_pass;
    wire [31:0]  next_pass;
    wire [255:0] reach_level;
    wire [127:0] request_reach;
    wire [7:0]   batch_level;
    wire         round_complete;
    wire         error_passed;
    wire         round_done;
    wire [31:0]  round_ended;
    wire [31:0]  still_active;
    wire         block_end;
    wire         go_on;

    assign error_passed = |(current_pass & lane_error[0]);
    assign round_complete = running && current_fits[31] && !(|lane_error[0]);
    assign round_done = round_complete || error_passed;
    assign round_ended = ended | (current_pass & head_eob);

    // A complete round passes all of segment 0, so what stays active after
    // it is known from the heads alone, ahead of the frontier.
    assign still_active = active & ~ended & ~(segment[0] & head_valid & head_eob);
    assign block_end = still_active == 32'd0;
    // Lanes of the next round exist only if some lane goes on, so the next
    // round needs no test of still_active here.
    assign go_on = round_complete;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_frontier_group
            wire [8:0] before_current;
            wire [8:0] before_next;

            assign before_current = group_before[0][9*g+8:9*g];
            assign before_next = group_before[1][9*g+8:9*g];

            for (l = 4 * g; l < 4 * g + 4; l = l + 1) begin : g_lane
                wire [8:0] reach_current;
                wire [8:0] within_next;
                wire [8:0] reach_next;

                // the current round's total is added last, since it comes last
                assign reach_current = level_sum(before_current, level_of(lane_local[0][4*l+3:4*l]));
                assign within_next = level_sum(before_next, level_of(lane_local[1][4*l+3:4*l]));
                assign reach_next = level_sum(current_level, within_next);

                assign current_fits[l] = gate[0][l] && !reach_current[8];
                // An error report waits until its round is the current one,
                // where the error ends the round and stops the frontier.
                assign next_fits[l] = go_on && gate[1][l] && !lane_error[1][l] && !reach_next[8];
                assign current_pass[l] = running && segment[0][l] && current_fits[l];
                assign next_pass[l] = segment[1][l] && next_fits[l];
                assign pass[l] = current_pass[l] || next_pass[l];

                assign reach_level[8*l+7:8*l] = segment[1][l] ? reach_next[7:0] : reach_current[7:0];
                assign request_reach[4*l+3:4*l] = value_of({1'b0, reach_level[8*l+7:8*l]});
            end
        end

        // batch size as a thermometer: bit j is set when some passing lane's
        // last request has rank j or more
        for (k = 0; k < 8; k = k + 1) begin : g_batch_level
            wire [31:0] reaches;

            for (l = 0; l < 32; l = l + 1) begin : g_lane
                assign reaches[l] = pass[l] && reach_level[8*l+k];
            end

            assign batch_level[k] = |reaches;
        end
    endgenerate

    // initial deal
    // Word i of the tile goes to lane i mod 32 until every lane holds four.
    // It starts once the batches of the previous tile have been dealt, since
    // the dealer's word count and tile seq change with it.
    wire [7:0]   init_room;
    wire [3:0]   init_deal;
    wire [31:0]  init_hit;
    wire [127:0] init_reach;
    wire         init_push;
    wire         init_done;

    assign init_room = INIT_WORDS - {1'b0, init_index};
    assign init_deal = (init_room < 8'd8) ? init_room[3:0] : 4'd8;
    assign init_push = state == STATE_INIT && queue_count != 2'd2 && (init_loaded || queue_count == 2'd0);
    assign init_done = init_push && init_room == {4'd0, init_deal};

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_init
            localparam [4:0] LANE = l;
            wire [4:0] offset;

            assign offset = LANE - init_index[4:0];
            assign init_hit[l] = init_push && offset < {1'b0, init_deal};
            assign init_reach[4*l+3:4*l] = offset[3:0] + 4'd1;
        end
    endgenerate

    // frontier and tile state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            init_index <= 7'd0;
            init_loaded <= 1'b0;
            start_seq <= 2'd0;
            start_words <= 16'd0;
            active <= 32'hffffffff;
            passed <= 32'd0;
            ended <= 32'd0;
            first_pending <= 1'b0;
        end else if (tc_flush) begin
            state <= STATE_IDLE;
            active <= 32'hffffffff;
            passed <= 32'd0;
            ended <= 32'd0;
        end else if (tc_deal_start) begin
            state <= STATE_INIT;
            init_index <= 7'd0;
            init_loaded <= 1'b0;
            start_seq <= tc_deal_seq;
            start_words <= tc_deal_words;
            active <= 32'hffffffff;
            passed <= 32'd0;
            ended <= 32'd0;
            first_pending <= 1'b1;
        end else begin
            if (init_push) begin
                init_index <= init_index + {3'd0, init_deal};
                init_loaded <= 1'b1;
                if (init_done)
                    state <= STATE_RUN;
            end

            if (round_done) begin
                passed <= next_pass;
                ended <= next_pass & head_eob;
                first_pending <= 1'b0;
                if (error_passed) begin
                    state <= STATE_STOP;
                end else if (block_end) begin
                    active <= 32'hffffffff;
                    if (tc_final_block)
                        state <= STATE_IDLE;
                end else begin
                    active <= still_active;
                end
            end else begin
                passed <= passed | current_pass;
                ended <= round_ended;
            end
        end
    end

    // frontier events and credits
    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            rb_valid <= 1'b0;
            rb_first <= 1'b0;
            rb_final <= 1'b0;
            rb_mask <= 32'd0;
            rt_block_end <= 1'b0;
            rt_tile_end <= 1'b0;
            ro_credit <= 32'd0;
        end else begin
            rb_valid <= round_done;
            rb_first <= first_pending;
            rb_final <= round_complete && block_end && tc_final_block;
            rb_mask <= active & (passed | current_pass);
            rt_block_end <= round_complete && block_end;
            rt_tile_end <= round_complete && block_end && tc_final_block;
            ro_credit <= take;
        end
    end

    // round bundle, captured lane by lane as the frontier passes
    // A lane that passes into the next round in the cycle that completes the
    // current one keeps its report in the FIFO for one more cycle, while the
    // prefix-sum unit takes the completed round, and is copied in after.
    // Its credit returns with that copy.
    reg [31:0] copy_pending;

    always @(posedge clk) begin
        if (!rst_n || tc_flush)
            copy_pending <= 32'd0;
        else
            copy_pending <= next_pass;
    end

    assign take = current_pass | copy_pending;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_bundle
            wire       round_clk;
            reg [25:0] round_report_n;

            // The gate opens for any lane that may pass, since pass itself
            // comes too late for a clock gate's enable. The report is held
            // inverted because the kit's flops have only a QN output, which
            // saves an inverter on each bit here and one at the FIFO head.
            dcmp_clock_gate u_round_gate (
                .clk         (clk),
                .enable      ((segment[0][l] && head_valid[l]) || copy_pending[l]),
                .test_enable (scan_en),
                .gated_clk   (round_clk)
            );

            always @(posedge round_clk)
                if (take[l])
                    round_report_n <= ~{head_err[2*l+1:2*l], head_dist[15*l+14:15*l], head_len[9*l+8:9*l]};

            assign rb_len[9*l+8:9*l] = ~round_report_n[8:0];
            assign rb_dist[15*l+14:15*l] = ~round_report_n[23:9];
            assign rb_err[2*l+1:2*l] = ~round_report_n[25:24];
        end
    endgenerate

    // batch queue
    // A batch holds each lane's request count and reach (its last request's
    // rank plus one) and the batch size as a thermometer. The head is served
    // by the dealer and keeps what it could not serve for want of words. An
    // empty queue holds an empty head, which the dealer reads unmuxed.
    wire [7:0]   init_level;
    wire [63:0]  push_request;
    wire [127:0] push_reach;
    wire [7:0]   push_level;
    wire         batch_push;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_push
            assign push_request[2*l+1:2*l] = init_hit[l] ? 2'd1 : (pass[l] ? lane_refill[2*l+1:2*l] : 2'd0);
        end

        for (k = 0; k < 8; k = k + 1) begin : g_init_level
            assign init_level[k] = init_push && init_deal > k;
        end
    endgenerate

    assign push_reach = (state == STATE_INIT) ? init_reach : request_reach;
    assign push_level = (state == STATE_INIT) ? init_level : batch_level;
    assign batch_push = running || init_push;

    reg  [63:0]  queue_request [0:1];
    reg  [127:0] queue_reach [0:1];
    reg  [7:0]   queue_level [0:1];

    // dealer
    // Requests ranked past the tile's word count, or met once the parser shows
    // the next tile or closes the word FIFO (a truncated tile), get the no-word
    // code and take no word.
    // While the head shows too few words, the first ranks are served and the
    // rest wait. Counts are thermometers here to keep wf_pop short.
    reg  [1:0]  tile_seq;
    reg  [15:0] words_left;
    reg  [7:0]  count_left;
    reg         tile_closing;
    reg         drop_hold;
    reg  [1:0]  dropped_seq;

    wire [1:0]  previous_seq;
    wire        head_current;
    wire        head_ahead;
    wire        head_stale;
    wire [7:0]  head_level;
    wire [7:0]  shown_level;
    wire [7:0]  needed_level;
    wire        enough;
    wire [7:0]  served_level;
    wire [7:0]  word_level;
    wire [3:0]  served;
    wire [3:0]  served_words;
    wire        batch_done;

    assign previous_seq = tile_seq - 2'd1;
    assign head_current = wf_count != 4'd0 && wf_seq == tile_seq;
    assign head_ahead = (wf_count != 4'd0 && wf_seq != tile_seq && wf_seq != previous_seq) || wf_closed;
    assign head_stale = wf_count != 4'd0 && wf_seq == previous_seq && !(drop_hold && wf_seq == dropped_seq);

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_shown
            assign shown_level[k] = wf_count > k;
        end
    endgenerate

    assign head_level = queue_level[0];
    assign needed_level = head_level & count_left;
    assign enough = ~|(needed_level & ~shown_level);
    assign served_level = head_current ? (enough ? head_level : shown_level) :
                          (head_ahead || !needed_level[0]) ? head_level : 8'd0;
    assign word_level = head_current ? (enough ? needed_level : shown_level) : 8'd0;
    assign batch_done = queue_count != 2'd0 && served_level == head_level;

    assign served = {served_level[7],
                     served_level[3] & ~served_level[7],
                     (served_level[1] & ~served_level[3]) | (served_level[5] & ~served_level[7]),
                     (served_level[0] & ~served_level[1]) | (served_level[2] & ~served_level[3]) |
                     (served_level[4] & ~served_level[5]) | (served_level[6] & ~served_level[7])};
    assign served_words = {word_level[7],
                           word_level[3] & ~word_level[7],
                           (word_level[1] & ~word_level[3]) | (word_level[5] & ~word_level[7]),
                           (word_level[0] & ~word_level[1]) | (word_level[2] & ~word_level[3]) |
                           (word_level[4] & ~word_level[5]) | (word_level[6] & ~word_level[7])};

    assign wf_pop = (tc_flush || settle != 3'd4) ? 4'd0 : (head_stale ? wf_count : served_words);

    wire [255:0] select_code;
    wire [63:0]  rest_request;
    wire [127:0] rest_reach;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_deal
            wire [1:0] count;
            wire [3:0] reach;
            wire [3:0] first_rank;
            wire [3:0] second_rank;
            wire       first_served;
            wire       second_served;
            wire [3:0] first_code;
            wire [3:0] second_code;

            assign count = queue_request[0][2*l+1:2*l];
            assign reach = queue_reach[0][4*l+3:4*l];
            assign first_rank = reach - {2'd0, count};
            assign second_rank = reach - 4'd1;
            assign first_served = count != 2'd0 && !first_rank[3] && served_level[first_rank[2:0]];
            assign second_served = count == 2'd2 && !second_rank[3] && served_level[second_rank[2:0]];
            assign first_code = word_level[first_rank[2:0]] ? first_rank + 4'd1 : 4'd15;
            assign second_code = word_level[second_rank[2:0]] ? second_rank + 4'd1 : 4'd15;

            // Only the first request is ever served alone, so it heads the
            // lane's selects either way.
            assign select_code[8*l+3:8*l] = first_served ? first_code : 4'd0;
            assign select_code[8*l+7:8*l+4] = second_served ? second_code : 4'd0;

            assign rest_request[2*l+1:2*l] = count - {1'b0, first_served} - {1'b0, second_served};
            assign rest_reach[4*l+3:4*l] = reach - served;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, batch_push} - {1'b0, batch_done};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            queue_request[0] <= 64'd0;
            queue_level[0] <= 8'd0;
        end else if (batch_done) begin
            queue_request[0] <= (queue_count == 2'd2) ? queue_request[1] : push_request;
            queue_reach[0] <= (queue_count == 2'd2) ? queue_reach[1] : push_reach;
            queue_level[0] <= (queue_count == 2'd2) ? queue_level[1] : push_level;
        end else if (queue_count != 2'd0) begin
            queue_request[0] <= rest_request;
            queue_reach[0] <= rest_reach;
            queue_level[0] <= queue_level[0] >> served;
        end else begin
            queue_request[0] <= push_request;
            queue_reach[0] <= push_reach;
            queue_level[0] <= push_level;
        end
    end

    always @(posedge clk) begin
        if (queue_count == 2'd2 && batch_done || queue_count == 2'd1 && !batch_done) begin
            queue_request[1] <= push_request;
            queue_reach[1] <= push_reach;
            queue_level[1] <= push_level;
        end
    end


    // dealer's tile
    // The tile seq moves on once the finished tile's last batch is dealt, so
    // that words it left over count as stale. Tile control holds the next
    // lane tile start until then.
    wire [15:0] words_after;
    wire [15:0] words_next;

    assign words_after = words_left - {12'd0, served_words};
    assign words_next = tc_flush ? 16'd0 : (init_push && !init_loaded) ? start_words : words_after;

    always @(posedge clk) begin
        if (!rst_n)
            count_left <= 8'd0;
        else
            count_left <= {words_next > 16'd7, words_next > 16'd6, words_next > 16'd5, words_next > 16'd4,
                           words_next > 16'd3, words_next > 16'd2, words_next > 16'd1, words_next > 16'd0};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_seq <= 2'd0;
            words_left <= 16'd0;
            tile_closing <= 1'b0;
        end else if (tc_flush) begin
            words_left <= 16'd0;
            tile_closing <= 1'b0;
            if (drop_valid)
                tile_seq <= drop_seq + 2'd1;
        end else if (init_push && !init_loaded) begin
            tile_seq <= start_seq;
            words_left <= start_words;
        end else begin
            words_left <= words_after;
            if (tile_closing && queue_count == 2'd0) begin
                tile_closing <= 1'b0;
                tile_seq <= tile_seq + 2'd1;
            end else if (round_complete && block_end && tc_final_block) begin
                tile_closing <= 1'b1;
            end
        end
    end

    assign rt_closing = tile_closing;

    // words of a dropped tile are left to the parser
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_hold <= 1'b0;
            dropped_seq <= 2'd0;
        end else if (drop_valid) begin
            drop_hold <= 1'b1;
            dropped_seq <= drop_seq;
        end else if (wf_count != 4'd0 && wf_seq != dropped_seq) begin
            drop_hold <= 1'b0;
        end
    end

    // deal registers
    // The selects are held inverted, like the round bundle.
    reg [255:0] rf_sel_n;

    always @(posedge clk) begin
        if (!rst_n)
            rf_sel_n <= {256{1'b1}};
        else
            rf_sel_n <= ~select_code;
    end

    assign rf_sel = ~rf_sel_n;

    wire word_clk;

    dcmp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (served_words != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        rf_word <= wf_words;

`ifndef SYNTHESIS
    // refill bound
    // A request must be ranked in the cycle after the last report that it
    // waits for arrived. Each report is stamped on arrival with the cycle,
    // the requests ranked and the rounds completed by the end of that cycle.
    // All three only grow, so the stamp of the last awaited arrival is the
    // element-wise maximum over the reports passed so far.
    reg [31:0] now;
    reg [31:0] ranked;
    reg [31:0] rounds;
    reg [31:0] held_at;
    reg [95:0] horizon;
    reg [95:0] stamp [0:255];
    reg [31:0] last_pass [0:31];
    reg [2:0]  arrival_write [0:31];
    reg [2:0]  arrival_read [0:31];
    reg        late_request;
    reg        reset_seen = 1'b0;

    integer refill_checked = 0;
    integer refill_late = 0;
    integer refill_burst = 0;
    integer refill_rounds_ahead = 0;

    // Cycles in which the dealer waits for words, or deals the initial words,
    // hold the frontier and do not count.
    wire waiting = state == STATE_INIT || (state == STATE_RUN && queue_count == 2'd2) ||
                   (queue_count != 2'd0 && !batch_done);

    function [95:0] later;
        input [95:0] a;
        input [95:0] b;
        later = {(a[95:64] > b[95:64]) ? a[95:64] : b[95:64],
                 (a[63:32] > b[63:32]) ? a[63:32] : b[63:32],
                 (a[31:0] > b[31:0]) ? a[31:0] : b[31:0]};
    endfunction

    reg [95:0] awaited;
    reg [31:0] batch_size;
    reg        late;
    reg        due;
    reg        burst;
    reg        ahead;
    integer    order;
    integer    lane;

    always @(posedge clk) begin
        batch_size = 0;
        for (order = 0; order < 8; order = order + 1)
            batch_size = batch_size + (running && batch_level[order]);

        // the current round's lanes come before the next round's
        awaited = horizon;
        late = 1'b0;
        for (order = 0; order < 64; order = order + 1) begin
            lane = order % 32;
            if (pass[lane] && segment[order / 32][lane]) begin
                awaited = later(awaited, stamp[8*lane+arrival_read[lane]]);
                due = lane_refill[2*lane+:2] != 2'd0 && now - awaited[95:64] > 1;
                burst = ranked + request_reach[4*lane+:4] - awaited[63:32] > 8 || held_at >= awaited[95:64];
                ahead = rounds + order / 32 - awaited[31:0] > 1 || last_pass[lane] > awaited[95:64];
                refill_checked = refill_checked + (lane_refill[2*lane+:2] != 2'd0);
                refill_burst = refill_burst + (due && burst);
                refill_rounds_ahead = refill_rounds_ahead + (due && !burst && ahead);
                refill_late = refill_late + (due && !burst && !ahead);
                late = late || (due && !burst && !ahead);
                last_pass[lane] <= now;
            end
        end

        late_request <= rst_n && late;

        horizon <= (!rst_n || tc_flush) ? 96'd0 : awaited;
        now <= rst_n ? now + 1 : 32'd0;
        ranked <= rst_n ? ranked + batch_size : 32'd0;
        rounds <= rst_n ? rounds + round_done : 32'd0;
        held_at <= (waiting || !rst_n) ? now : held_at;

        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (!rst_n)
                last_pass[lane] <= 32'd0;
            if (report_valid[lane])
                stamp[8*lane+arrival_write[lane]] <= {now, ranked + batch_size, rounds + round_done};
            arrival_write[lane] <= (!rst_n || tc_flush) ? 3'd0 : arrival_write[lane] + report_valid[lane];
            arrival_read[lane] <= (!rst_n || tc_flush) ? 3'd0 : arrival_read[lane] + pass[lane];
        end
    end

    // The check waits until the unit's reset has been low once, because a
    // random or unknown start leaves the stamps and late_request undefined
    // until the reset pipeline has been clocked.
    always @(posedge clk)
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;

    refill_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !late_request)
        else $error("refill_router: refill bound missed at cycle %0d", now - 1);
`endif

endmodule
