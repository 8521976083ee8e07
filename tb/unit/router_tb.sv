// Unit testbench for the refill router, prefix-sum unit and tile control
`timescale 1ns / 1ps

module router_tb;

    localparam MAX_TILES = 16;
    localparam MAX_BLOCKS = 3;
    localparam TIMEOUT = 200000;
    localparam [31:0] NO_WORD = 32'hffffffff;

    localparam KIND_GOOD = 0;
    localparam KIND_LANE_ERROR = 1;
    localparam KIND_DISTANCE = 2;
    localparam KIND_TOO_LONG = 3;
    localparam KIND_SHORT = 4;
    localparam KIND_SET_ERROR = 5;
    localparam KIND_LANE_CHECK = 6;
    localparam KIND_TRUNCATED = 7;
    localparam KIND_FEW_WORDS = 8;
    localparam KIND_BURST = 9;

    typedef struct packed {
        logic [8:0]  len;
        logic [14:0] distance;
        logic [1:0]  refill;
        logic        eob;
        logic [1:0]  err;
        logic [1:0]  block;
    } report_t;

    reg clk = 1'b0;
    reg reset_in_n = 1'b0;
    reg rst_n = 1'b0;
    reg reset_stage = 1'b0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        reset_stage <= reset_in_n;
        rst_n <= reset_stage;
    end

    // ------------------------------------------------------------------
    // design under test

    reg  [31:0]  rr_valid;
    reg  [287:0] rr_len;
    reg  [479:0] rr_dist;
    reg  [63:0]  rr_refill;
    reg  [31:0]  rr_eob;
    reg  [63:0]  rr_err;
    wire [31:0]  ro_credit;
    reg  [3:0]   wf_count;
    reg  [255:0] wf_words;
    reg  [1:0]   wf_seq;
    wire [3:0]   wf_pop;
    wire [255:0] rf_word;
    wire [255:0] rf_sel;

    wire         rb_valid;
    wire         rb_first;
    wire         rb_final;
    wire [31:0]  rb_mask;
    wire [287:0] rb_len;
    wire [479:0] rb_dist;
    wire [63:0]  rb_err;
    wire         tc_deal_start;
    wire [1:0]   tc_deal_seq;
    wire [15:0]  tc_deal_words;
    wire         tc_final_block;
    wire         tc_stop;
    wire         tc_flush;
    wire [15:0]  tc_size;
    wire         rt_block_end;
    wire         rt_tile_end;
    wire         rt_closing;
    wire         ps_err_valid;
    wire [3:0]   ps_err_code;
    wire         ps_busy;

    wire [7:0]   ro_valid;
    wire [7:0]   ro_first;
    wire [31:0]  ro_mask;
    wire [127:0] ro_base;

    reg          cfg_valid;
    reg  [1:0]   cfg_seq;
    reg  [15:0]  cfg_tile_id;
    reg  [15:0]  cfg_size;
    reg  [15:0]  cfg_words;
    reg  [42:0]  cfg_base;
    reg          cfg_policy;
    wire         cfg_ready;
    wire         drop_valid;
    wire [1:0]   drop_seq;
    wire         halt;
    reg          set_valid;
    reg  [1:0]   set_seq;
    reg          set_final;
    reg  [3:0]   set_error;
    wire         set_taken;
    reg          bw_valid;
    reg  [2:0]   bw_op;
    reg  [7:0]   bw_addr;
    reg  [63:0]  bw_data;
    wire         bw_ready;
    wire         tw_valid;
    wire [2:0]   tw_op;
    wire [7:0]   tw_addr;
    wire [63:0]  tw_data;
    reg  [7:0]   er_done;
    reg  [7:0]   er_fail;
    wire         pk_start;
    wire [42:0]  pk_base;
    wire [15:0]  pk_size;
    wire         pk_parity;
    wire         pk_abort;
    reg          pk_taken;
    reg          pk_done;
    reg  [15:0]  pk_bytes;
    wire         st_valid;
    reg          st_ready;
    wire [35:0]  st_data;
    reg          scan_en = 1'b0;

    refill_router u_router (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rr_valid       (rr_valid),
        .rr_len         (rr_len),
        .rr_dist        (rr_dist),
        .rr_refill      (rr_refill),
        .rr_eob         (rr_eob),
        .rr_err         (rr_err),
        .ro_credit      (ro_credit),
        .wf_count       (wf_count),
        .wf_words       (wf_words),
        .wf_seq         (wf_seq),
        .wf_pop         (wf_pop),
        .wf_closed      (1'b0),
        .rf_word        (rf_word),
        .rf_sel         (rf_sel),
        .rb_valid       (rb_valid),
        .rb_first       (rb_first),
        .rb_final       (rb_final),
        .rb_mask        (rb_mask),
        .rb_len         (rb_len),
        .rb_dist        (rb_dist),
        .rb_err         (rb_err),
        .tc_deal_start  (tc_deal_start),
        .tc_deal_seq    (tc_deal_seq),
        .tc_deal_words  (tc_deal_words),
        .tc_final_block (tc_final_block),
        .tc_stop        (tc_stop),
        .tc_flush       (tc_flush),
        .drop_valid     (drop_valid),
        .drop_seq       (drop_seq),
        .rt_block_end   (rt_block_end),
        .rt_tile_end    (rt_tile_end),
        .rt_closing     (rt_closing)
    );

    prefix_sum u_prefix (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .rb_valid     (rb_valid),
        .rb_first     (rb_first),
        .rb_final     (rb_final),
        .rb_mask      (rb_mask),
        .rb_len       (rb_len),
        .rb_dist      (rb_dist),
        .rb_err       (rb_err),
        .tc_size      (tc_size),
        .tc_flush     (tc_flush),
        .ps_err_valid (ps_err_valid),
        .ps_err_code  (ps_err_code),
        .ps_busy      (ps_busy),
        .ro_valid     (ro_valid),
        .ro_first     (ro_first),
        .ro_mask      (ro_mask),
        .ro_base      (ro_base)
    );

    tile_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .reset_in_n     (reset_in_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_seq        (cfg_seq),
        .cfg_tile_id    (cfg_tile_id),
        .cfg_size       (cfg_size),
        .cfg_words      (cfg_words),
        .cfg_base       (cfg_base),
        .cfg_policy     (cfg_policy),
        .cfg_ready      (cfg_ready),
        .drop_valid     (drop_valid),
        .drop_seq       (drop_seq),
        .halt           (halt),
        .set_valid      (set_valid),
        .set_seq        (set_seq),
        .set_final      (set_final),
        .set_error      (set_error),
        .set_taken      (set_taken),
        .bw_valid       (bw_valid),
        .bw_op          (bw_op),
        .bw_addr        (bw_addr),
        .bw_data        (bw_data),
        .bw_ready       (bw_ready),
        .tw_valid       (tw_valid),
        .tw_op          (tw_op),
        .tw_addr        (tw_addr),
        .tw_data        (tw_data),
        .er_done        (er_done),
        .er_fail        (er_fail),
        .pk_start       (pk_start),
        .pk_base        (pk_base),
        .pk_size        (pk_size),
        .pk_parity      (pk_parity),
        .pk_abort       (pk_abort),
        .pk_taken       (pk_taken),
        .pk_done        (pk_done),
        .pk_bytes       (pk_bytes),
        .st_valid       (st_valid),
        .st_ready       (st_ready),
        .st_data        (st_data),
        .tc_deal_start  (tc_deal_start),
        .tc_deal_seq    (tc_deal_seq),
        .tc_deal_words  (tc_deal_words),
        .tc_final_block (tc_final_block),
        .tc_stop        (tc_stop),
        .tc_flush       (tc_flush),
        .tc_size        (tc_size),
        .rt_block_end   (rt_block_end),
        .rt_tile_end    (rt_tile_end),
        .rt_closing     (rt_closing),
        .ps_err_valid   (ps_err_valid),
        .ps_err_code    (ps_err_code),
        .ps_busy        (ps_busy)
    );

    // ------------------------------------------------------------------
    // scenario

    integer  tile_count;
    integer  tile_kind [MAX_TILES];
    integer  tile_blocks [MAX_TILES];
    integer  tile_size [MAX_TILES];
    integer  tile_words [MAX_TILES];
    integer  tile_supply [MAX_TILES];
    integer  tile_policy [MAX_TILES];
    integer  tile_error [MAX_TILES];
    integer  tile_set_error [MAX_TILES][MAX_BLOCKS];
    integer  tile_requests [MAX_TILES];
    integer  tile_rounds_ok [MAX_TILES];
    integer  tile_bundles [MAX_TILES];
    integer  tile_error_lane [MAX_TILES];

    report_t lane_reports [MAX_TILES][32][$];
    integer  expected_deal [MAX_TILES][32][$];
    logic [31:0]  expected_ro_mask [MAX_TILES][$];
    logic [127:0] expected_ro_base [MAX_TILES][$];
    logic         expected_ro_first [MAX_TILES][$];

    integer  errors;
    integer  misses;

    function automatic integer pick(input integer range);
        pick = (range <= 0) ? 0 : $urandom % range;
    endfunction

    function automatic [31:0] word_id(input integer tile, input integer index);
        word_id = {tile[7:0], index[23:0]};
    endfunction

    // Build tile t: symbols in (round, lane) order, then the reference
    // offsets, checks and deal order.
    task automatic build_tile(input integer t, input integer kind, input integer policy);
        report_t order_report [$];
        integer  order_lane [$];
        integer  order_round [$];
        integer  order_block [$];
        integer  block_symbols;
        integer  offset;
        integer  round_base;
        integer  symbols;
        integer  count [32];
        report_t block_list [32][$];
        report_t r;
        integer  i;
        integer  l;
        integer  b;
        integer  round;
        integer  requests;
        integer  pick_index;
        integer  stopped_lane;
        integer  total;
        integer  valid_words;

        tile_kind[t] = kind;
        tile_policy[t] = policy;
        tile_error_lane[t] = -1;
        tile_blocks[t] = 1 + pick(MAX_BLOCKS);
        for (b = 0; b < MAX_BLOCKS; b = b + 1)
            tile_set_error[t][b] = 0;
        for (l = 0; l < 32; l = l + 1) begin
            lane_reports[t][l].delete();
            expected_deal[t][l].delete();
        end
        expected_ro_mask[t].delete();
        expected_ro_base[t].delete();
        expected_ro_first[t].delete();

        // symbols of each block, symbol n on lane n mod 32
        offset = 0;
        round_base = 0;
        for (b = 0; b < tile_blocks[t]; b = b + 1) begin
            block_symbols = pick(kind == KIND_BURST ? 200 : 110);
            if (b == tile_blocks[t] - 1 && offset == 0 && block_symbols == 0)
                block_symbols = 1;
            for (l = 0; l < 32; l = l + 1) begin
                block_list[l].delete();
                count[l] = 0;
            end
            for (i = 0; i < block_symbols; i = i + 1) begin
                r = '0;
                r.block = b[1:0];
                r.len = 9'd1;
                if (offset > 0 && pick(3) == 0 && offset < 30000) begin
                    r.len = (pick(8) == 0) ? 9'd3 + pick(256) : 9'd3 + pick(30);
                    r.distance = pick(offset > 32768 ? 32768 : offset);
                end
                r.refill = (kind == KIND_BURST) ? 2'd1 + pick(2) : pick(3);
                offset = offset + r.len;
                block_list[i % 32].push_back(r);
                count[i % 32] = count[i % 32] + 1;
            end
            for (l = 0; l < 32; l = l + 1) begin
                r = '0;
                r.block = b[1:0];
                r.eob = 1'b1;
                r.refill = pick(2);
                block_list[l].push_back(r);
            end
            for (round = 0; round <= (block_symbols + 31) / 32; round = round + 1) begin
                for (l = 0; l < 32; l = l + 1) begin
                    if (round <= count[l]) begin
                        order_report.push_back(block_list[l][round]);
                        order_lane.push_back(l);
                        order_round.push_back(round_base + round);
                        order_block.push_back(b);
                    end
                end
            end
            round_base = round_base + (block_symbols + 31) / 32 + 1;
        end
        total = offset;
        tile_size[t] = total;

        // error injection
        case (kind)
            KIND_LANE_ERROR: begin
                pick_index = pick(order_report.size());
                r = order_report[pick_index];
                r.err = 2'd1 + pick(2);
                r.len = 9'd0;
                r.distance = 15'd0;
                r.refill = 2'd0;
                r.eob = 1'b0;
                order_report[pick_index] = r;
                stopped_lane = order_lane[pick_index];
                tile_error_lane[t] = stopped_lane;
                for (i = order_report.size() - 1; i > pick_index; i = i - 1) begin
                    if (order_lane[i] == stopped_lane) begin
                        order_report.delete(i);
                        order_lane.delete(i);
                        order_round.delete(i);
                        order_block.delete(i);
                    end
                end
            end
            KIND_DISTANCE: begin
                offset = 0;
                pick_index = -1;
                for (i = 0; i < order_report.size(); i = i + 1) begin
                    if (order_report[i].len > 2 && (pick_index < 0 || pick(4) == 0) && offset < 32000)
                        pick_index = i;
                    offset = offset + order_report[i].len;
                end
                if (pick_index < 0) begin
                    kind = KIND_SHORT;
                    tile_kind[t] = kind;
                end else begin
                    offset = 0;
                    for (i = 0; i < pick_index; i = i + 1)
                        offset = offset + order_report[i].len;
                    r = order_report[pick_index];
                    r.distance = offset + pick(4);
                    order_report[pick_index] = r;
                end
            end
            KIND_TOO_LONG: begin
                if (total > 1)
                    tile_size[t] = total - 1 - pick(total - 1 > 60 ? 60 : total - 1);
                else
                    tile_size[t] = total + 1;
            end
            KIND_SET_ERROR: begin
                tile_set_error[t][pick(tile_blocks[t])] = 6 + pick(5);
            end
            default: begin
            end
        endcase
        if (kind == KIND_SHORT)
            tile_size[t] = total + 1 + pick(40);

        // reference round by round: offsets, checks and round offsets
        tile_error[t] = (kind == KIND_LANE_CHECK) ? 11 : 0;
        offset = 0;
        i = 0;
        begin : reference
            integer  finished;
            integer  lens [32];
            integer  code;
            integer  mask;
            integer  start;
            integer  group;
            integer  block_now;
            logic [31:0]  round_mask;
            logic [127:0] round_base_bits;
            logic         is_final;

            block_now = -1;
            finished = 0;
            while (!finished && i < order_report.size()) begin
                round = order_round[i];
                if (order_block[i] != block_now) begin
                    block_now = order_block[i];
                    if (tile_set_error[t][block_now] != 0) begin
                        tile_error[t] = tile_set_error[t][block_now];
                        finished = 1;
                    end
                end
                if (finished)
                    break;
                round_mask = 32'd0;
                code = 0;
                start = offset;
                for (l = 0; l < 32; l = l + 1)
                    lens[l] = 0;
                while (i < order_report.size() && order_round[i] == round) begin
                    r = order_report[i];
                    l = order_lane[i];
                    round_mask[l] = 1'b1;
                    lens[l] = r.len;
                    if (code == 0) begin
                        if (r.err != 0)
                            code = r.err;
                        else if (r.len > 2 && r.distance >= offset)
                            code = 3;
                        else if (offset + r.len > tile_size[t])
                            code = 4;
                    end
                    offset = offset + r.len;
                    i = i + 1;
                end
                is_final = (i == order_report.size()) && order_block[i-1] == tile_blocks[t] - 1;
                if (code == 0 && is_final && offset != tile_size[t])
                    code = 5;
                if (code != 0) begin
                    tile_error[t] = code;
                    break;
                end
                round_base_bits = '0;
                mask = start;
                for (group = 0; group < 8; group = group + 1) begin
                    round_base_bits[16*group +: 16] = mask;
                    for (l = 4 * group; l < 4 * group + 4; l = l + 1)
                        mask = mask + lens[l];
                end
                expected_ro_mask[t].push_back(round_mask);
                expected_ro_base[t].push_back(round_base_bits);
                expected_ro_first[t].push_back(expected_ro_mask[t].size() == 1);
            end
        end

        tile_rounds_ok[t] = expected_ro_mask[t].size();
        tile_bundles[t] = 0;

        // deal order: the initial words, then requests in (round, lane) order
        requests = 128;
        for (i = 0; i < order_report.size(); i = i + 1)
            requests = requests + order_report[i].refill;
        tile_requests[t] = requests;
        case (kind)
            KIND_FEW_WORDS: tile_words[t] = 1 + pick(100);
            KIND_TRUNCATED: tile_words[t] = requests + pick(8);
            default:        tile_words[t] = (requests > 10 ? requests - 8 : requests) + pick(16);
        endcase
        tile_supply[t] = (kind == KIND_TRUNCATED) ? 100 + pick(requests - 100) : tile_words[t];
        valid_words = tile_supply[t] < tile_words[t] ? tile_supply[t] : tile_words[t];

        requests = 0;
        for (i = 0; i < 128; i = i + 1) begin
            expected_deal[t][i % 32].push_back(requests < valid_words ? word_id(t, requests) : NO_WORD);
            requests = requests + 1;
        end
        for (i = 0; i < order_report.size(); i = i + 1) begin
            for (b = 0; b < order_report[i].refill; b = b + 1) begin
                expected_deal[t][order_lane[i]].push_back(requests < valid_words ? word_id(t, requests) : NO_WORD);
                requests = requests + 1;
            end
            lane_reports[t][order_lane[i]].push_back(order_report[i]);
        end
    endtask

    // ------------------------------------------------------------------
    // parser: configurations and the word FIFO

    integer config_next;
    integer word_tile [$];
    integer word_index [$];
    integer dropped_tile;
    integer drop_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            config_next = 0;
        end else begin
            if (cfg_valid && cfg_ready)
                config_next = config_next + 1;
            if (config_next < tile_count && (cfg_valid && !cfg_ready || pick(4) == 0)) begin
                cfg_valid <= 1'b1;
                cfg_seq <= config_next[1:0];
                cfg_tile_id <= 16'h1000 + config_next;
                cfg_size <= tile_size[config_next];
                cfg_words <= tile_words[config_next];
                cfg_base <= 43'h100 * config_next;
                cfg_policy <= tile_policy[config_next];
            end else begin
                cfg_valid <= 1'b0;
            end
        end
    end

    // The FIFO shows at most eight words of one tile, and words trickle in
    // at random so that the router also meets an empty or short head.
    integer shown;
    integer arrived;
    integer w;

    always @(posedge clk) begin
        if (!rst_n) begin
            wf_count <= 4'd0;
            wf_seq <= 2'd0;
            arrived = 0;
            dropped_tile = -1;
        end else begin
            if (wf_pop > wf_count) begin
                $error("wf_pop %0d above wf_count %0d", wf_pop, wf_count);
                errors = errors + 1;
            end
            for (w = 0; w < wf_pop && word_tile.size() > 0; w = w + 1) begin
                void'(word_tile.pop_front());
                void'(word_index.pop_front());
                arrived = arrived - 1;
            end
            if (drop_valid) begin
                dropped_tile = lane_tile;
                drop_delay = 2 + pick(10);
            end
            if (dropped_tile >= 0) begin
                if (drop_delay > 0) begin
                    drop_delay = drop_delay - 1;
                end else begin
                    for (w = word_tile.size() - 1; w >= 0; w = w - 1) begin
                        if (word_tile[w] == dropped_tile) begin
                            word_tile.delete(w);
                            word_index.delete(w);
                            if (w < arrived)
                                arrived = arrived - 1;
                        end
                    end
                    dropped_tile = -1;
                end
            end
            arrived = arrived + pick(pick(4) == 0 ? 3 : 12);
            if (arrived > word_tile.size())
                arrived = word_tile.size();
            shown = 0;
            while (shown < 8 && shown < arrived && word_tile[shown] == word_tile[0]) begin
                wf_words[32*shown +: 32] <= word_id(word_tile[shown], word_index[shown]);
                shown = shown + 1;
            end
            wf_count <= shown;
            wf_seq <= (word_tile.size() > 0) ? word_tile[0][1:0] : 2'd0;
        end
    end

    // ------------------------------------------------------------------
    // lanes: credits, reports, received words and group reports

    integer lane_tile;
    integer lane_swaps;
    integer lane_aborted;
    integer credits [32];
    integer next_report [32];
    integer received [32];
    integer gap [32];
    integer lane_stopped [32];
    integer group_done_at [8];
    integer group_reported [8];
    integer l;
    integer code;
    integer got;
    integer deals_checked;
    report_t rep;

    task automatic start_lane_tile();
        integer lane;

        lane_swaps = 0;
        lane_aborted = 0;
        for (lane = 0; lane < 32; lane = lane + 1) begin
            next_report[lane] = 0;
            received[lane] = 0;
            lane_stopped[lane] = 0;
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            group_done_at[lane] = -1;
            group_reported[lane] = 0;
        end
    endtask

    function automatic logic lane_finished(input integer lane);
        lane_finished = next_report[lane] >= lane_reports[lane_tile][lane].size();
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            rr_valid <= 32'd0;
            er_done <= 8'd0;
            er_fail <= 8'd0;
            lane_tile = -1;
            start_lane_tile();
            for (l = 0; l < 32; l = l + 1) begin
                credits[l] = 4;
                gap[l] = 0;
            end
        end else begin
            // words dealt two cycles ago
            for (l = 0; l < 32; l = l + 1) begin
                for (w = 0; w < 2; w = w + 1) begin
                    code = rf_sel[8*l + 4*w +: 4];
                    if (code != 0) begin
                        got = (code == 15) ? NO_WORD : rf_word[32*(code-1) +: 32];
                        if (code != 15 && code > 8) begin
                            $error("lane %0d: select code %0d", l, code);
                            errors = errors + 1;
                        end else if (lane_tile < 0 || lane_aborted) begin
                            $error("lane %0d: word %h dealt outside a tile", l, got);
                            errors = errors + 1;
                        end else if (expected_deal[lane_tile][l].size() == 0) begin
                            $error("tile %0d lane %0d: unexpected word %h", lane_tile, l, got);
                            errors = errors + 1;
                        end else begin
                            if (expected_deal[lane_tile][l][0] != got) begin
                                $error("tile %0d lane %0d: word %h, expected %h", lane_tile, l, got,
                                       expected_deal[lane_tile][l][0]);
                                errors = errors + 1;
                            end
                            void'(expected_deal[lane_tile][l].pop_front());
                            received[l] = received[l] + 1;
                            deals_checked = deals_checked + 1;
                        end
                    end
                end
                if (ro_credit[l])
                    credits[l] = credits[l] + 1;
            end

            // commands
            if (tw_valid && tw_op == 3'd3) begin
                if (lane_tile >= 0 && !lane_aborted && tile_error[lane_tile] == 0) begin
                    for (l = 0; l < 32; l = l + 1) begin
                        if (!lane_finished(l) || expected_deal[lane_tile][l].size() != 0) begin
                            $error("tile %0d lane %0d: next tile started with %0d reports and %0d words left",
                                   lane_tile, l, lane_reports[lane_tile][l].size() - next_report[l],
                                   expected_deal[lane_tile][l].size());
                            errors = errors + 1;
                        end
                    end
                    for (l = 0; l < 8; l = l + 1) begin
                        if (!group_reported[l]) begin
                            $error("tile %0d: next tile started before group %0d reported done", lane_tile, l);
                            errors = errors + 1;
                        end
                    end
                end
                lane_tile = lane_tile + 1;
                start_lane_tile();
            end
            if (tw_valid && tw_op == 3'd2) begin
                if (lane_tile < 0) begin
                    $error("swap before any tile start");
                    errors = errors + 1;
                end else begin
                    for (l = 0; l < 32; l = l + 1) begin
                        if (!lane_stopped[l] && !lane_finished(l) &&
                            lane_reports[lane_tile][l][next_report[l]].block < lane_swaps) begin
                            $error("tile %0d: swap %0d while lane %0d is still in its block", lane_tile,
                                   lane_swaps, l);
                            errors = errors + 1;
                        end
                    end
                    if (tile_error[lane_tile] == 0 && tw_data[0] != (lane_swaps == tile_blocks[lane_tile] - 1)) begin
                        $error("tile %0d: swap %0d final flag %0d", lane_tile, lane_swaps, tw_data[0]);
                        errors = errors + 1;
                    end
                    lane_swaps = lane_swaps + 1;
                end
            end
            if (tw_valid && tw_op == 3'd5) begin
                lane_aborted = 1;
                for (l = 0; l < 32; l = l + 1)
                    credits[l] = 4;
                if (lane_tile < 0 || tile_error[lane_tile] == 0) begin
                    $error("abort of tile %0d, which has no error", lane_tile);
                    errors = errors + 1;
                end
            end

            // reports
            for (l = 0; l < 32; l = l + 1) begin
                rr_valid[l] <= 1'b0;
                if (gap[l] > 0)
                    gap[l] = gap[l] - 1;
                if (lane_tile >= 0 && !lane_aborted && !lane_stopped[l] && !lane_finished(l) &&
                    credits[l] > 0 && gap[l] == 0 && received[l] >= 4 && pick(3) != 0) begin
                    rep = lane_reports[lane_tile][l][next_report[l]];
                    if (rep.block < lane_swaps) begin
                        rr_valid[l] <= 1'b1;
                        rr_len[9*l +: 9] <= rep.len;
                        rr_dist[15*l +: 15] <= rep.distance;
                        rr_refill[2*l +: 2] <= rep.refill;
                        rr_eob[l] <= rep.eob;
                        rr_err[2*l +: 2] <= rep.err;
                        credits[l] = credits[l] - 1;
                        next_report[l] = next_report[l] + 1;
                        gap[l] = 1 + pick(2);
                        if (rep.err != 0)
                            lane_stopped[l] = 1;
                    end
                end
            end

            // group done once all four lanes have sent their last report
            er_done <= 8'd0;
            er_fail <= 8'd0;
            for (l = 0; l < 8; l = l + 1) begin
                if (lane_tile >= 0 && !lane_aborted && !group_reported[l] && group_done_at[l] < 0 &&
                    lane_finished(4*l) && lane_finished(4*l+1) && lane_finished(4*l+2) && lane_finished(4*l+3))
                    group_done_at[l] = 2 + pick(6);
                if (group_done_at[l] == 0 && !lane_aborted) begin
                    er_done[l] <= 1'b1;
                    er_fail[l] <= (tile_kind[lane_tile] == KIND_LANE_CHECK && l == 3);
                    group_reported[l] = 1;
                end
                if (group_done_at[l] >= 0)
                    group_done_at[l] = group_done_at[l] - 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // builder: table writes, code sets and drops

    integer set_tile;
    integer set_block;
    integer set_wait;
    integer writes_left;
    logic [74:0] write_sent [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            set_valid <= 1'b0;
            bw_valid <= 1'b0;
            set_tile = 0;
            set_block = 0;
            set_wait = 5;
            writes_left = 3;
            write_sent.delete();
        end else begin
            if (bw_valid && bw_ready) begin
                write_sent.push_back({bw_op, bw_addr, bw_data});
                writes_left = writes_left - 1;
            end
            if (set_valid && set_taken) begin
                set_block = set_block + 1;
                if (set_block == tile_blocks[set_tile] || set_error != 0) begin
                    set_tile = set_tile + 1;
                    set_block = 0;
                end
                set_wait = 3 + pick(40);
                writes_left = 1 + pick(6);
            end
            if (drop_valid && set_tile < tile_count && set_tile[1:0] == drop_seq && set_tile == lane_tile) begin
                set_tile = set_tile + 1;
                set_block = 0;
                set_wait = 3 + pick(10);
                writes_left = 1 + pick(6);
            end
            if (set_wait > 0)
                set_wait = set_wait - 1;

            if (!(bw_valid && !bw_ready)) begin
                bw_valid <= 1'b0;
                if (set_tile < tile_count && writes_left > (bw_valid ? 1 : 0) && pick(2) == 0) begin
                    bw_valid <= 1'b1;
                    bw_op <= pick(2);
                    bw_addr <= pick(256);
                    bw_data <= {$urandom, $urandom};
                end
            end

            set_valid <= set_tile < tile_count && set_wait == 0 && writes_left == 0;
            set_seq <= set_tile[1:0];
            set_final <= (set_block == tile_blocks[set_tile < tile_count ? set_tile : 0] - 1);
            set_error <= (set_tile < tile_count) ? tile_set_error[set_tile][set_block] : 4'd0;
        end
    end

    // ------------------------------------------------------------------
    // commands on tw_: builder writes pass in order, history starts

    integer history_tile;
    integer command_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            history_tile = -1;
        end else if (tw_valid) begin
            command_count = command_count + 1;
            if (tw_op <= 3'd1) begin
                if (write_sent.size() == 0 || write_sent[0] != {tw_op, tw_addr, tw_data}) begin
                    $error("builder write lost or changed on tw_");
                    errors = errors + 1;
                end else begin
                    void'(write_sent.pop_front());
                end
            end
            if (tw_op == 3'd4) begin
                history_tile = history_tile + 1;
                if (!pk_start || tw_data[14:0] != tile_size[history_tile] - 1 ||
                    tw_data[15] != history_tile[0] || pk_size != tile_size[history_tile] ||
                    pk_parity != history_tile[0] || pk_base != 43'h100 * history_tile) begin
                    $error("history start of tile %0d: data %h, pk_start %0d", history_tile, tw_data, pk_start);
                    errors = errors + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // round offsets against the reference

    integer ro_tile;
    integer rounds_checked;
    integer g;
    logic [31:0]  want_mask;
    logic [127:0] want_base;
    logic [7:0]   want_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            ro_tile = 0;
        end else if (ro_valid != 8'd0) begin
            while (ro_tile < tile_count && expected_ro_mask[ro_tile].size() == 0)
                ro_tile = ro_tile + 1;
            if (ro_tile >= tile_count) begin
                $error("round offset past the last tile");
                errors = errors + 1;
            end else begin
                want_mask = expected_ro_mask[ro_tile][0];
                want_base = expected_ro_base[ro_tile][0];
                for (g = 0; g < 8; g = g + 1)
                    want_valid[g] = |want_mask[4*g +: 4];
                if (ro_valid != want_valid || (ro_mask & {{4{ro_valid[7]}}, {4{ro_valid[6]}}, {4{ro_valid[5]}},
                    {4{ro_valid[4]}}, {4{ro_valid[3]}}, {4{ro_valid[2]}}, {4{ro_valid[1]}}, {4{ro_valid[0]}}})
                    != want_mask || ro_first[0] != expected_ro_first[ro_tile][0]) begin
                    $error("tile %0d round %0d: ro_valid %h mask %h first %0d, expected %h %h %0d", ro_tile,
                           rounds_checked, ro_valid, ro_mask, ro_first[0], want_valid, want_mask,
                           expected_ro_first[ro_tile][0]);
                    errors = errors + 1;
                end
                for (g = 0; g < 8; g = g + 1) begin
                    if (want_valid[g] && ro_base[16*g +: 16] != want_base[16*g +: 16]) begin
                        $error("tile %0d: group %0d base %0d, expected %0d", ro_tile, g, ro_base[16*g +: 16],
                               want_base[16*g +: 16]);
                        errors = errors + 1;
                    end
                end
                void'(expected_ro_mask[ro_tile].pop_front());
                void'(expected_ro_base[ro_tile].pop_front());
                void'(expected_ro_first[ro_tile].pop_front());
                rounds_checked = rounds_checked + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // a lane's error report ends the frontier: its round stops at that lane
    // and no round follows

    always @(posedge clk) begin
        if (rst_n && rb_valid && lane_tile >= 0) begin
            if ((tile_error[lane_tile] == 1 || tile_error[lane_tile] == 2) &&
                tile_bundles[lane_tile] >= tile_rounds_ok[lane_tile] &&
                (tile_bundles[lane_tile] > tile_rounds_ok[lane_tile] ||
                 (rb_mask >> tile_error_lane[lane_tile]) != 32'd1)) begin
                $error("tile %0d: round %0d with mask %h completed after or past the lane error (lane %0d, round %0d)",
                       lane_tile, tile_bundles[lane_tile], rb_mask, tile_error_lane[lane_tile],
                       tile_rounds_ok[lane_tile]);
                errors = errors + 1;
            end
            tile_bundles[lane_tile] = tile_bundles[lane_tile] + 1;
        end
    end

    // ------------------------------------------------------------------
    // packer: taken once the tile's last round offset is out, done later

    integer packer_tile;
    integer taken_at;
    integer done_tile_q [$];
    integer done_at_q [$];
    integer done_bytes_q [$];
    integer packer_bytes [MAX_TILES];
    integer now;

    always @(posedge clk) begin
        if (!rst_n) begin
            pk_taken <= 1'b0;
            pk_done <= 1'b0;
            packer_tile = -1;
            taken_at = -1;
            done_tile_q.delete();
            done_at_q.delete();
            done_bytes_q.delete();
            now = 0;
        end else begin
            now = now + 1;
            pk_taken <= 1'b0;
            pk_done <= 1'b0;
            if (pk_start) begin
                packer_tile = packer_tile + 1;
                taken_at = -1;
            end
            if (packer_tile >= 0 && taken_at == -1 && (tile_error[packer_tile] == 0 || tile_error[packer_tile] == 11) &&
                expected_ro_mask[packer_tile].size() == 0)
                taken_at = now + 3 + pick(20);
            if (pk_abort && taken_at == -3) begin
                $display("pk_abort after pk_taken of tile %0d", packer_tile);
            end else if (pk_abort) begin
                taken_at = -2;
                done_tile_q.push_back(packer_tile);
                done_at_q.push_back(now + 1 + pick(10));
                done_bytes_q.push_back(32 * pick(tile_size[packer_tile] / 32 + 1));
            end
            if (taken_at == now) begin
                pk_taken <= 1'b1;
                done_tile_q.push_back(packer_tile);
                done_at_q.push_back(now + 2 + pick(10));
                done_bytes_q.push_back(tile_size[packer_tile]);
                taken_at = -3;
            end
            if (done_at_q.size() > 0 && done_at_q[0] <= now) begin
                pk_done <= 1'b1;
                pk_bytes <= done_bytes_q[0];
                packer_bytes[done_tile_q[0]] = done_bytes_q[0];
                void'(done_tile_q.pop_front());
                void'(done_at_q.pop_front());
                void'(done_bytes_q.pop_front());
            end
        end
    end

    // ------------------------------------------------------------------
    // statuses in tile order

    integer status_next;
    reg     status_held;
    reg [35:0] status_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            st_ready <= 1'b0;
            status_next = 0;
            status_held <= 1'b0;
        end else begin
            if (status_held && reset_in_n && (!st_valid || st_data != status_last)) begin
                $error("status dropped or changed before it was taken");
                errors = errors + 1;
            end
            if (st_valid && st_ready) begin
                if (status_next >= tile_count) begin
                    $error("status past the last tile: %h", st_data);
                    errors = errors + 1;
                end else if (st_data != {packer_bytes[status_next][15:0], tile_error[status_next][3:0],
                                         16'h1000 + status_next[15:0]}) begin
                    $error("status of tile %0d: %h, expected id %h error %0d bytes %0d", status_next, st_data,
                           16'h1000 + status_next, tile_error[status_next], packer_bytes[status_next]);
                    errors = errors + 1;
                end
                status_next = status_next + 1;
            end
            status_held <= st_valid && !st_ready;
            status_last <= st_data;
            st_ready <= pick(4) != 0;
        end
    end

    // ------------------------------------------------------------------
    // runs

    integer t;
    integer cycles;
    integer words_total;

    task automatic load_words();
        integer tile;
        integer index;

        word_tile.delete();
        word_index.delete();
        for (tile = 0; tile < tile_count; tile = tile + 1) begin
            for (index = 0; index < tile_supply[tile]; index = index + 1) begin
                word_tile.push_back(tile);
                word_index.push_back(index);
            end
        end
    endtask

    task automatic reset_design();
        reset_in_n <= 1'b0;
        repeat (6) @(posedge clk);
        reset_in_n <= 1'b1;
        repeat (3) @(posedge clk);
    endtask

    task automatic run_until_statuses(input integer want);
        cycles = 0;
        while (status_next < want && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        if (status_next < want) begin
            $display("router state %0d seq %0d left %0d passed %h active %h heads %h, wf %0d seq %0d pop %0d; control lane %0d history %0d tiles %0d %0d",
                     u_router.state, u_router.tile_seq, u_router.words_left, u_router.passed, u_router.active,
                     u_router.head_valid, wf_count, wf_seq, wf_pop, u_control.lane_state, u_control.history_state,
                     u_control.lane_tile, u_control.history_tile);
            $error("timeout: %0d of %0d statuses", status_next, want);
            errors = errors + 1;
        end
    endtask

    initial begin
        errors = 0;
        misses = 0;
        deals_checked = 0;
        rounds_checked = 0;
        command_count = 0;
        tile_count = 0;

        // drop policy: every kind of tile, errors among good ones
        tile_count = 12;
        build_tile(0, KIND_GOOD, 1);
        build_tile(1, KIND_BURST, 1);
        build_tile(2, KIND_LANE_ERROR, 1);
        build_tile(3, KIND_FEW_WORDS, 1);
        build_tile(4, KIND_DISTANCE, 1);
        build_tile(5, KIND_TRUNCATED, 1);
        build_tile(6, KIND_TOO_LONG, 1);
        build_tile(7, KIND_SET_ERROR, 1);
        build_tile(8, KIND_SHORT, 1);
        build_tile(9, KIND_LANE_CHECK, 1);
        build_tile(10, KIND_GOOD, 1);
        build_tile(11, KIND_GOOD, 1);
        load_words();
        reset_design();
        run_until_statuses(tile_count);
        $display("drop run: %0d statuses, %0d words and %0d rounds checked, %0d cycles", status_next,
                 deals_checked, rounds_checked, cycles);
        for (t = 0; t < tile_count; t = t + 1)
            $display("  tile %0d kind %0d blocks %0d size %0d words %0d/%0d requests %0d error %0d bytes %0d",
                     t, tile_kind[t], tile_blocks[t], tile_size[t], tile_supply[t], tile_words[t],
                     tile_requests[t], tile_error[t], packer_bytes[t]);
        for (t = 0; t < tile_count; t = t + 1) begin
            if (tile_error[t] == 0 && expected_ro_mask[t].size() != 0) begin
                $error("tile %0d: %0d round offsets missing", t, expected_ro_mask[t].size());
                errors = errors + 1;
            end
        end

        // reset with a status waiting: st_valid must drop at the first edge
        // that sees the raw reset
        force st_ready = 1'b0;
        tile_count = 2;
        build_tile(0, KIND_GOOD, 1);
        build_tile(1, KIND_GOOD, 1);
        load_words();
        reset_design();
        cycles = 0;
        while (!st_valid && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        reset_in_n <= 1'b0;
        @(posedge clk);
        #0.1;
        if (st_valid) begin
            $error("st_valid still high after the raw reset was sampled");
            errors = errors + 1;
        end
        release st_ready;
        repeat (4) @(posedge clk);

        // statuses held at the port: tile 0's status waits in the output register, which frees its slot, and
        // the lane side starts tiles 1 to 4 but not tile 5, which would find tile 1's configuration in its slot
        force st_ready = 1'b0;
        tile_count = 6;
        for (t = 0; t < tile_count; t = t + 1)
            build_tile(t, KIND_GOOD, 1);
        load_words();
        reset_design();
        repeat (3000) @(posedge clk);
        $display("statuses held: lane tile %0d with %0d statuses taken", lane_tile, status_next);
        if (lane_tile != 4 || status_next != 0) begin
            $error("statuses held: lane tile %0d with %0d statuses taken, expected 4 and 0", lane_tile, status_next);
            errors = errors + 1;
        end
        release st_ready;
        run_until_statuses(tile_count);

        // halt policy: the failing tile's status is the last one
        tile_count = 4;
        build_tile(0, KIND_GOOD, 0);
        build_tile(1, KIND_TOO_LONG, 0);
        build_tile(2, KIND_GOOD, 0);
        build_tile(3, KIND_GOOD, 0);
        load_words();
        reset_design();
        run_until_statuses(2);
        repeat (2000) @(posedge clk);
        if (!halt || status_next != 2 || lane_tile != 1) begin
            $error("halt run: halt %0d, %0d statuses, lane tile %0d", halt, status_next, lane_tile);
            errors = errors + 1;
        end
        $display("halt run: halt %0d after %0d statuses", halt, status_next);

        $display("refill bound: %0d lanes' requests checked, %0d late, %0d behind a burst or a wait, %0d two or more rounds ahead",
                 u_router.refill_checked, u_router.refill_late, u_router.refill_burst, u_router.refill_rounds_ahead);
        errors = errors + u_router.refill_late;
        if (errors == 0)
            $display("PASS router_tb");
        else
            $display("FAIL router_tb: %0d errors", errors);
        $finish;
    end

endmodule
