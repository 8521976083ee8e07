// Refill router. Each lane's round reports wait in a four-entry FIFO, and
// every cycle the frontier passes the lanes of the current round whose
// reports are in, ranks their word requests and deals up to eight words
// from the parser's word FIFO in (round, lane) order. A finished round goes
// to the prefix-sum unit as one bundle, and block and tile ends go to tile
// control. At a tile start it first deals the K = 4 initial words a lane.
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

    // deal to the lane groups
    output reg  [255:0] rf_word,
    output reg  [255:0] rf_sel,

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
    output reg          rt_tile_end
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_INIT = 2'd1;
    localparam STATE_RUN  = 2'd2;
    localparam STATE_STOP = 2'd3;

    localparam INIT_WORDS = 8'd128;

    reg  [1:0]   state;
    reg  [1:0]   tile_seq;
    reg  [15:0]  words_left;
    reg  [6:0]   init_index;
    reg  [31:0]  active;
    reg  [31:0]  passed;
    reg  [31:0]  ended;
    reg          first_pending;
    reg          bank;
    reg          rb_bank;
    reg  [31:0]  half;
    reg          drop_hold;
    reg  [1:0]   dropped_seq;

    wire [31:0]  pass;
    wire [31:0]  head_valid;
    wire [31:0]  head_eob;
    wire [63:0]  head_refill;
    wire [63:0]  head_err;
    wire [287:0] head_len;
    wire [479:0] head_dist;

    // report FIFOs
    genvar l;
    generate
        for (l = 0; l < 32; l = l + 1) begin : g_report
            wire [28:0] push_data;
            wire [28:0] head_data;

            assign push_data = {rr_err[2*l+1:2*l], rr_eob[l], rr_refill[2*l+1:2*l],
                                rr_dist[15*l+14:15*l], rr_len[9*l+8:9*l]};

            dcmp_fifo #(
                .WIDTH      (29),
                .DEPTH      (4),
                .COUNT_BITS (3)
            ) u_fifo (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (tc_flush),
                .push      (rr_valid[l]),
                .push_data (push_data),
                .pop       (pass[l]),
                .head_data (head_data),
                .not_empty (head_valid[l]),
                .full      (),
                .count     ()
            );

            assign head_len[9*l+8:9*l] = head_data[8:0];
            assign head_dist[15*l+14:15*l] = head_data[23:9];
            assign head_refill[2*l+1:2*l] = head_data[25:24];
            assign head_eob[l] = head_data[26];
            assign head_err[2*l+1:2*l] = head_data[28:27];
        end
    endgenerate

    // head of the word FIFO
    wire [1:0]  previous_seq;
    wire        view_any;
    wire        head_current;
    wire        head_ahead;
    wire        head_stale;

    assign previous_seq = tile_seq - 2'd1;
    assign view_any = (wf_count != 4'd0);
    assign head_current = view_any && wf_seq == tile_seq;
    assign head_ahead = view_any && wf_seq != tile_seq && wf_seq != previous_seq;
    assign head_stale = view_any && wf_seq == previous_seq && !(drop_hold && wf_seq == dropped_seq);

    // request limit of this cycle
    // Requests past the tile's word count, or after the head has moved on to
    // the next tile, are answered with no-word and need no word from the FIFO.
    wire [3:0]  count_left;
    wire [3:0]  word_limit;
    wire [3:0]  request_limit;

    assign count_left = (words_left > 16'd8) ? 4'd8 : words_left[3:0];
    assign word_limit = head_current ? wf_count : (head_ahead ? 4'd8 : 4'd0);
    assign request_limit = (count_left <= word_limit) ? 4'd8 : word_limit;

    // lanes of the current and the next round
    // A lane whose two requests do not both fit takes the last slot with its
    // first request and stays at the frontier with the second (half). Waiting
    // with both would deadlock on a truncated tile whose last word is the only
    // one shown, since no-word is known only once the next tile shows.
    // The frontier finishes the current round (segment A: participating lanes
    // not yet passed) and, once that round is complete, goes straight on into
    // the next one (segment B: lanes already passed that have not ended), so
    // the report that completes a round heads the same deal as the requests
    // behind it. Each lane passes at most once a cycle, from its FIFO head.
    wire        running;
    wire [31:0] segment [0:1];
    wire [31:0] lane_reports_error;
    wire [63:0] lane_refill;

    assign running = (state == STATE_RUN) && !tc_stop && !tc_flush;
    assign segment[0] = active & ~passed;
    assign segment[1] = passed & ~ended;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_request
            assign lane_reports_error[l] = |head_err[2*l+1:2*l];
            assign lane_refill[2*l+1:2*l] = head_valid[l] ? head_refill[2*l+1:2*l] - {1'b0, half[l]} : 2'd0;
        end
    endgenerate

    // running request counts
    // Kogge-Stone over the lanes of each segment, saturating at 15 since only
    // counts up to eight can pass.
    wire [31:0]  lane_ok [0:1];
    wire [31:0]  lane_error [0:1];
    wire [31:0]  gate [0:1];
    wire [127:0] segment_count [0:1];

    genvar k;
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_segment
            assign lane_ok[s] = ~segment[s] | head_valid;
            assign lane_error[s] = segment[s] & head_valid & lane_reports_error;

            for (l = 0; l < 32; l = l + 1) begin : g_gate
                localparam [31:0] UP_TO = 32'hffffffff >> (31 - l);
                localparam [31:0] BELOW = UP_TO >> 1;

                assign gate[s][l] = ~|(~lane_ok[s] & UP_TO) && ~|(lane_error[s] & BELOW);
            end

            for (k = 0; k < 6; k = k + 1) begin : g_level
                wire [127:0] count;

                for (l = 0; l < 32; l = l + 1) begin : g_lane
                    if (k == 0) begin : g_in
                        assign count[4*l+3:4*l] = segment[s][l] ? {2'd0, lane_refill[2*l+1:2*l]} : 4'd0;
                    end else if (l < (1 << (k - 1))) begin : g_copy
                        assign count[4*l+3:4*l] = g_level[k-1].count[4*l+3:4*l];
                    end else begin : g_add
                        localparam OTHER = l - (1 << (k - 1));
                        wire [4:0] sum;

                        assign sum = g_level[k-1].count[4*l+3:4*l] + g_level[k-1].count[4*OTHER+3:4*OTHER];
                        assign count[4*l+3:4*l] = sum[4] ? 4'd15 : sum[3:0];
                    end
                end
            end

            assign segment_count[s] = g_level[5].count;
        end
    endgenerate

    // frontier
    wire [127:0] current_count;
    wire [127:0] next_count;
    wire [31:0]  current_fits;
    wire [31:0]  next_fits;
    wire [31:0]  current_pass;
    wire [31:0]  next_pass;
    wire [31:0]  last_fit;
    wire [127:0] request_count;
    wire [127:0] request_rank;
    wire [3:0]   round_requests;
    wire         round_complete;
    wire         error_passed;
    wire         round_done;
    wire [31:0]  round_ended;
    wire [31:0]  still_active;
    wire         go_on;
    wire         use_next;
    wire [31:0]  split;

    assign current_count = segment_count[0];
    assign error_passed = |(current_pass & lane_error[0]);
    assign round_complete = running && current_fits[31] && !error_passed;
    assign round_done = round_complete || error_passed;
    assign round_ended = ended | (current_pass & head_eob);
    assign still_active = active & ~round_ended;
    assign go_on = round_complete && still_active != 32'd0;
    assign use_next = go_on && next_fits[0];

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_frontier
            wire [4:0] behind;

            assign behind = current_count[127:124] + segment_count[1][4*l+3:4*l];
            assign next_count[4*l+3:4*l] = behind[4] ? 4'd15 : behind[3:0];

            assign current_fits[l] = gate[0][l] && current_count[4*l+3:4*l] <= request_limit;
            assign next_fits[l] = go_on && gate[1][l] && next_count[4*l+3:4*l] <= request_limit;
            assign current_pass[l] = running && segment[0][l] && current_fits[l];
            assign next_pass[l] = segment[1][l] && next_fits[l];
            assign pass[l] = current_pass[l] || next_pass[l];
            assign split[l] = lane_refill[2*l+1:2*l] == 2'd2 && request_count[4*l+3:4*l] == request_limit + 4'd1 &&
                              (segment[0][l] ? running && gate[0][l] : go_on && gate[1][l] && segment[1][l]);

            assign request_count[4*l+3:4*l] = segment[1][l] ? next_count[4*l+3:4*l] : current_count[4*l+3:4*l];
            assign request_rank[4*l+3:4*l] = request_count[4*l+3:4*l] - {2'd0, lane_refill[2*l+1:2*l]};

            if (l == 31) begin : g_end
                assign last_fit[l] = use_next ? next_fits[l] : current_fits[l];
            end else begin : g_inner
                assign last_fit[l] = use_next ? next_fits[l] && !next_fits[l+1] : current_fits[l] && !current_fits[l+1];
            end
        end

        for (k = 0; k < 4; k = k + 1) begin : g_round_requests
            wire [31:0] bit_k;

            for (l = 0; l < 32; l = l + 1) begin : g_bit
                assign bit_k[l] = use_next ? next_count[4*l+k] : current_count[4*l+k];
            end

            assign round_requests[k] = running && (|split ? request_limit[k] : |(last_fit & bit_k));
        end
    endgenerate

    // initial deal
    // Word i of the tile goes to lane i mod 32 until every lane holds four.
    wire [7:0]   init_room;
    wire [3:0]   init_deal;
    wire [31:0]  init_hit;
    wire [127:0] init_rank;
    wire         init_done;

    assign init_room = INIT_WORDS - {1'b0, init_index};
    assign init_deal = (init_room < {4'd0, request_limit}) ? init_room[3:0] : request_limit;
    assign init_done = (state == STATE_INIT) && init_room == {4'd0, init_deal};

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_init
            localparam [4:0] LANE = l;
            wire [4:0] offset;

            assign offset = LANE - init_index[4:0];
            assign init_hit[l] = (state == STATE_INIT) && offset < {1'b0, init_deal};
            assign init_rank[4*l+3:4*l] = offset[3:0];
        end
    endgenerate

    // words taken this cycle
    wire [3:0] deal_requests;
    wire [3:0] deal_words;

    assign deal_requests = (state == STATE_INIT) ? init_deal : (running ? round_requests : 4'd0);
    assign deal_words = !head_current ? 4'd0 : (deal_requests < count_left ? deal_requests : count_left);

    // Words leave the parser's FIFO in the cycle they are ranked, so that the
    // next cycle sees a full head again. Stale words of an older tile go too.
    assign wf_pop = tc_flush ? 4'd0 : (head_stale ? wf_count : deal_words);

    // frontier and tile state
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            tile_seq <= 2'd0;
            words_left <= 16'd0;
            init_index <= 7'd0;
            active <= 32'hffffffff;
            passed <= 32'd0;
            ended <= 32'd0;
            first_pending <= 1'b0;
            bank <= 1'b0;
            half <= 32'd0;
        end else if (tc_flush) begin
            half <= 32'd0;
            state <= STATE_IDLE;
            words_left <= 16'd0;
            active <= 32'hffffffff;
            passed <= 32'd0;
            ended <= 32'd0;
            if (drop_valid)
                tile_seq <= drop_seq + 2'd1;
        end else if (tc_deal_start) begin
            state <= STATE_INIT;
            tile_seq <= tc_deal_seq;
            words_left <= tc_deal_words;
            half <= 32'd0;
            init_index <= 7'd0;
            active <= 32'hffffffff;
            passed <= 32'd0;
            ended <= 32'd0;
            first_pending <= 1'b1;
        end else begin
            words_left <= words_left - {12'd0, deal_words};
            half <= (half | split) & ~pass;

            if (state == STATE_INIT) begin
                init_index <= init_index + {3'd0, init_deal};
                if (init_done)
                    state <= STATE_RUN;
            end

            if (round_done) begin
                passed <= next_pass;
                ended <= next_pass & head_eob;
                first_pending <= 1'b0;
                bank <= ~bank;
                if (error_passed) begin
                    state <= STATE_STOP;
                end else if (still_active == 32'd0) begin
                    active <= 32'hffffffff;
                    if (tc_final_block) begin
                        state <= STATE_IDLE;
                        tile_seq <= tile_seq + 2'd1;
                    end
                end else begin
                    active <= still_active;
                end
            end else begin
                passed <= passed | current_pass;
                ended <= round_ended;
            end
        end
    end

    // words of a dropped tile are left to the parser
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_hold <= 1'b0;
            dropped_seq <= 2'd0;
        end else if (drop_valid) begin
            drop_hold <= 1'b1;
            dropped_seq <= drop_seq;
        end else if (view_any && wf_seq != dropped_seq) begin
            drop_hold <= 1'b0;
        end
    end

    // frontier events and credits
    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            rb_valid <= 1'b0;
            rb_first <= 1'b0;
            rb_final <= 1'b0;
            rb_mask <= 32'd0;
            rb_bank <= 1'b0;
            rt_block_end <= 1'b0;
            rt_tile_end <= 1'b0;
            ro_credit <= 32'd0;
        end else begin
            rb_valid <= round_done;
            rb_first <= first_pending;
            rb_final <= round_complete && still_active == 32'd0 && tc_final_block;
            rb_mask <= active & (passed | current_pass);
            rb_bank <= bank;
            rt_block_end <= round_complete && still_active == 32'd0;
            rt_tile_end <= round_complete && still_active == 32'd0 && tc_final_block;
            ro_credit <= pass;
        end
    end

    // round bundle, captured lane by lane as the frontier passes
    // Two banks, one per round parity, because lanes of the next round can
    // pass in the cycle that completes the current one.
    generate
        for (l = 0; l < 32; l = l + 1) begin : g_bundle
            wire [25:0] held [0:1];

            for (k = 0; k < 2; k = k + 1) begin : g_bank
                wire       bank_clk;
                reg [25:0] report_q;

                dcmp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (bank == k ? current_pass[l] : next_pass[l]),
                    .test_enable (scan_en),
                    .gated_clk   (bank_clk)
                );

                always @(posedge bank_clk)
                    report_q <= {head_err[2*l+1:2*l], head_dist[15*l+14:15*l], head_len[9*l+8:9*l]};

                assign held[k] = report_q;
            end

            assign rb_len[9*l+8:9*l] = held[rb_bank][8:0];
            assign rb_dist[15*l+14:15*l] = held[rb_bank][23:9];
            assign rb_err[2*l+1:2*l] = held[rb_bank][25:24];
        end
    endgenerate

    // ranked requests
    wire [63:0] next_request;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_next_request
            assign next_request[2*l+1:2*l] = (init_hit[l] || split[l]) ? 2'd1 : (pass[l] ? lane_refill[2*l+1:2*l] : 2'd0);
        end
    endgenerate

    reg [63:0]  ranked_request;
    reg [127:0] ranked_slot;
    reg [3:0]   ranked_words;

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            ranked_request <= 64'd0;
            ranked_slot <= 128'd0;
            ranked_words <= 4'd0;
        end else begin
            ranked_words <= deal_words;
            ranked_slot <= (state == STATE_INIT) ? init_rank : request_rank;
            ranked_request <= next_request;
        end
    end

    // deal registers
    // A request whose rank lies past the words taken gets the no-word code.
    wire [255:0] select_code;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_select
            wire [1:0] count;
            wire [3:0] first_slot;
            wire [3:0] second_slot;

            assign count = ranked_request[2*l+1:2*l];
            assign first_slot = ranked_slot[4*l+3:4*l] + 4'd1;
            assign second_slot = ranked_slot[4*l+3:4*l] + 4'd2;
            assign select_code[8*l+3:8*l] = (count == 2'd0) ? 4'd0 :
                                            (first_slot <= ranked_words) ? first_slot : 4'd15;
            assign select_code[8*l+7:8*l+4] = (count != 2'd2) ? 4'd0 :
                                              (second_slot <= ranked_words) ? second_slot : 4'd15;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            rf_sel <= 256'd0;
        else
            rf_sel <= select_code;
    end

    // words taken, then the deal register
    reg [255:0] taken_word;
    wire        taken_clk;
    wire        word_clk;

    dcmp_clock_gate u_taken_gate (
        .clk         (clk),
        .enable      (deal_words != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (taken_clk)
    );

    always @(posedge taken_clk)
        taken_word <= wf_words;

    dcmp_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (ranked_words != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        rf_word <= taken_word;

`ifndef SYNTHESIS
    // refill bound
    // A request must be ranked in the cycle after the last report that it
    // waited for arrived, which puts it into the lane's bit buffer within six
    // cycles. A lane is exempt when its last request had eight or more ahead
    // of it, when it lay two or more rounds past the frontier, or when the
    // frontier also waited for the initial deal or for words from the parser.
    integer now;
    integer frontier_arrival;
    integer frontier_round;
    integer requests_ranked;
    integer last_hold;
    integer report_arrival [0:127];
    integer ranked_by [0:255];
    integer round_at [0:255];
    reg [1:0] arrival_write [0:31];
    reg [1:0] arrival_read [0:31];

    integer refill_checked = 0;
    integer refill_late = 0;
    integer refill_burst = 0;
    integer refill_rounds_ahead = 0;

    wire [31:0] slot_fit;
    wire        word_short;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_slot_fit
            assign slot_fit[l] = request_count[4*l+3:4*l] <= 4'd8;
        end
    endgenerate

    assign word_short = running && request_limit < 4'd8 &&
                        |(((gate[0] & segment[0] & ~current_fits) | (gate[1] & segment[1] & ~next_fits & {32{go_on}})) & slot_fit);

    integer lane;
    integer order;
    integer waited_for;
    integer last_rank;
    reg     late_request = 1'b0;

    // The check runs at the clock edge on the values before it, since a
    // combinational block would not see the arrival arrays change.
    always @(posedge clk) begin
        late_request <= 1'b0;
        if (!rst_n) begin
            now <= 0;
            frontier_arrival <= 0;
            frontier_round <= 0;
            requests_ranked <= 0;
            last_hold <= 0;
            for (lane = 0; lane < 32; lane = lane + 1) begin
                arrival_write[lane] <= 2'd0;
                arrival_read[lane] <= 2'd0;
            end
        end else begin
            // the current round's lanes come before the next round's
            waited_for = frontier_arrival;
            for (order = 0; order < 64; order = order + 1) begin
                lane = order % 32;
                if (pass[lane] && segment[order / 32][lane]) begin
                    if (report_arrival[4*lane+arrival_read[lane]] > waited_for)
                        waited_for = report_arrival[4*lane+arrival_read[lane]];
                    if (lane_refill[2*lane+:2] != 2'd0) begin
                        last_rank = requests_ranked + request_rank[4*lane+:4] + lane_refill[2*lane+:2];
                        refill_checked = refill_checked + 1;
                        if (now - waited_for > 1) begin
                            if (last_hold >= waited_for || now - waited_for >= 256 ||
                                last_rank - ranked_by[waited_for % 256] > 8) begin
                                refill_burst = refill_burst + 1;
                            end else if (frontier_round + order / 32 - round_at[waited_for % 256] > 1) begin
                                refill_rounds_ahead = refill_rounds_ahead + 1;
                            end else begin
                                refill_late = refill_late + 1;
                                late_request <= 1'b1;
                                $display("refill_router: lane %0d ranked %0d cycles after its last report", lane,
                                         now - waited_for);
                            end
                        end
                    end
                end
            end

            now <= now + 1;
            if (state == STATE_INIT || word_short)
                last_hold <= now;
            if (|pass)
                frontier_arrival <= waited_for;
            frontier_round <= frontier_round + (round_done ? 1 : 0);
            round_at[now % 256] <= frontier_round + (round_done ? 1 : 0);
            requests_ranked <= requests_ranked + (running ? round_requests : 0);
            ranked_by[now % 256] <= requests_ranked + (running ? round_requests : 0);
            for (lane = 0; lane < 32; lane = lane + 1) begin
                if (tc_flush) begin
                    arrival_write[lane] <= 2'd0;
                    arrival_read[lane] <= 2'd0;
                end else begin
                    if (rr_valid[lane]) begin
                        report_arrival[4*lane+arrival_write[lane]] <= now;
                        arrival_write[lane] <= arrival_write[lane] + 2'd1;
                    end
                    if (pass[lane])
                        arrival_read[lane] <= arrival_read[lane] + 2'd1;
                end
            end
        end
    end

    refill_bound: assert property (@(posedge clk) !late_request)
        else $error("refill_router: refill bound missed");
`endif

endmodule
