// Tile control. It keeps the configurations of up to four tiles, indexed by
// seq, and runs each tile twice: on the lane side (lane tile start, swaps,
// initial deal, block and tile ends) and on the history side (history tile
// start and the packer), with the lane side allowed to run ahead. An error
// stops the frontier, waits until the history side holds the failing tile,
// aborts it and drains for 64 cycles. Statuses leave in tile order.
module tile_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_in_n,
    input  wire         scan_en,

    // tile configurations from the parser
    input  wire         cfg_valid,
    input  wire [1:0]   cfg_seq,
    input  wire [15:0]  cfg_tile_id,
    input  wire [15:0]  cfg_size,
    input  wire [15:0]  cfg_words,
    input  wire [42:0]  cfg_base,
    input  wire         cfg_policy,
    output wire         cfg_ready,
    output reg          drop_valid,
    output reg  [1:0]   drop_seq,
    output reg          halt,

    // code sets and table writes from the builder
    input  wire         set_valid,
    input  wire [1:0]   set_seq,
    input  wire         set_final,
    input  wire [3:0]   set_error,
    output wire         set_taken,
    input  wire         bw_valid,
    input  wire [2:0]   bw_op,
    input  wire [7:0]   bw_addr,
    input  wire [63:0]  bw_data,
    output wire         bw_ready,

    // table and control commands to the lane groups
    output reg          tw_valid,
    output reg  [2:0]   tw_op,
    output reg  [7:0]   tw_addr,
    output reg  [63:0]  tw_data,
    input  wire [7:0]   er_done,
    input  wire [7:0]   er_fail,

    // output packer
    output reg          pk_start,
    output reg  [42:0]  pk_base,
    output reg  [15:0]  pk_size,
    output reg          pk_parity,
    output reg          pk_abort,
    input  wire         pk_taken,
    input  wire         pk_done,
    input  wire [15:0]  pk_bytes,

    // tile status
    output reg          st_valid,
    input  wire         st_ready,
    output reg  [35:0]  st_data,

    // router and prefix-sum unit
    output reg          tc_deal_start,
    output reg  [1:0]   tc_deal_seq,
    output reg  [15:0]  tc_deal_words,
    output reg          tc_final_block,
    output reg          tc_stop,
    output reg          tc_flush,
    output reg  [15:0]  tc_size,
    input  wire         rt_block_end,
    input  wire         rt_tile_end,
    input  wire         rt_closing,
    input  wire         ps_err_valid,
    input  wire [3:0]   ps_err_code,
    input  wire         ps_busy
);

    localparam OP_SWAP          = 3'd2;
    localparam OP_LANE_START    = 3'd3;
    localparam OP_HISTORY_START = 3'd4;
    localparam OP_ABORT         = 3'd5;

    localparam ERROR_LANE_CHECK = 4'd11;
    localparam DRAIN_CYCLES     = 7'd64;
    localparam STOP_CYCLES      = 3'd4;

    localparam LANE_IDLE  = 3'd0;
    localparam LANE_SET   = 3'd1;
    localparam LANE_RUN   = 3'd2;
    localparam LANE_END   = 3'd3;
    localparam LANE_ERROR = 3'd4;
    localparam LANE_DRAIN = 3'd5;
    localparam LANE_HALT  = 3'd6;

    localparam HISTORY_IDLE = 1'b0;
    localparam HISTORY_RUN  = 1'b1;

    localparam POLICY_HALT = 1'b0;

    // Tile counters run modulo 8 so that their distance tells which side is
    // ahead; the low two bits are the tile's seq.
    reg  [2:0]  lane_tile;
    reg  [2:0]  history_tile;
    reg  [2:0]  done_tile;
    reg  [2:0]  status_tile;
    wire [1:0]  lane_seq;
    wire [1:0]  history_seq;
    wire [1:0]  done_seq;
    wire [1:0]  status_seq;
    wire [2:0]  lane_lead;
    wire [2:0]  lane_backlog;
    wire [2:0]  history_backlog;

    assign lane_seq = lane_tile[1:0];
    assign history_seq = history_tile[1:0];
    assign done_seq = done_tile[1:0];
    assign status_seq = status_tile[1:0];
    assign lane_lead = lane_tile - history_tile;
    assign lane_backlog = lane_tile - status_tile;
    assign history_backlog = history_tile - status_tile;

    // configuration table
    reg  [3:0]  busy;
    reg  [3:0]  finished;
    wire [63:0]  all_id;
    wire [63:0]  all_size;
    wire [63:0]  all_words;
    wire [171:0] all_base;
    wire [3:0]   all_policy;
    wire [63:0]  all_bytes;
    reg  [3:0]   entry_error [0:3];
    wire        cfg_take;

    // The handshakes stay closed while our own reset stage still holds, since
    // the parser and the builder may leave reset a cycle earlier.
    reg live;

    always @(posedge clk)
        live <= rst_n;

    assign cfg_ready = live && !busy[cfg_seq];
    assign cfg_take = cfg_valid && cfg_ready;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire        config_clk;
            wire        bytes_clk;
            reg  [15:0] id;
            reg  [15:0] size;
            reg  [15:0] words;
            reg  [42:0] base;
            reg         policy;
            reg  [15:0] bytes;

            dcmp_clock_gate u_config_gate (
                .clk         (clk),
                .enable      (cfg_take && cfg_seq == e),
                .test_enable (scan_en),
                .gated_clk   (config_clk)
            );

            always @(posedge config_clk) begin
                id <= cfg_tile_id;
                size <= cfg_size;
                words <= cfg_words;
                base <= cfg_base;
                policy <= cfg_policy;
            end

            dcmp_clock_gate u_bytes_gate (
                .clk         (clk),
                .enable      (pk_done && done_seq == e),
                .test_enable (scan_en),
                .gated_clk   (bytes_clk)
            );

            always @(posedge bytes_clk)
                bytes <= pk_bytes;

            assign all_id[16*e+15:16*e] = id;
            assign all_size[16*e+15:16*e] = size;
            assign all_words[16*e+15:16*e] = words;
            assign all_base[43*e+42:43*e] = base;
            assign all_policy[e] = policy;
            assign all_bytes[16*e+15:16*e] = bytes;
        end
    endgenerate

    wire [15:0] lane_size;
    wire [15:0] lane_words;
    wire        lane_policy;
    wire [15:0] history_size;
    wire [42:0] history_base;

    assign lane_size = all_size[16*lane_seq+:16];
    assign lane_words = all_words[16*lane_seq+:16];
    assign lane_policy = all_policy[lane_seq];
    assign history_size = all_size[16*history_seq+:16];
    assign history_base = all_base[43*history_seq+:43];

    // lane side
    reg  [2:0]  lane_state;
    reg         history_state;
    reg         first_block;
    reg  [7:0]  groups_done;
    reg         group_failed;
    reg  [2:0]  stop_count;
    reg  [6:0]  drain_count;
    reg         abort_history;
    reg  [3:0]  error_code;
    reg         error_now;
    reg         router_closing;

    wire        lane_ready;
    wire        set_here;
    wire        set_stale;
    wire        history_on_tile;
    wire        history_past_tile;
    wire        abort_ready;
    wire        issue_lane_start;
    wire        issue_swap;
    wire        issue_abort;
    wire        set_failed;

    // The router can still deal words and no-words of the tile that ended,
    // and the lanes would take them into the next tile's bit buffers, so the
    // lane tile start waits until it has dealt them all. The flag is taken
    // through a flop of our own to keep the router off the command path.
    always @(posedge clk) begin
        if (!rst_n)
            router_closing <= 1'b0;
        else
            router_closing <= rt_closing;
    end

    assign lane_ready = busy[lane_seq] && lane_backlog < 3'd4 && !halt && !router_closing;
    assign set_here = set_valid && set_seq == lane_seq;
    assign set_stale = set_valid && set_seq == lane_seq - 2'd1;
    assign history_on_tile = history_state == HISTORY_RUN && history_tile == lane_tile && !pk_taken;
    assign history_past_tile = history_tile == lane_tile + 3'd1;
    assign abort_ready = stop_count == STOP_CYCLES && (history_on_tile || history_past_tile);

    assign issue_lane_start = lane_state == LANE_IDLE && lane_ready;
    assign issue_swap = lane_state == LANE_SET && set_here && set_error == 4'd0 && !ps_err_valid;
    assign set_failed = lane_state == LANE_SET && set_here && set_error != 4'd0 && !ps_busy;
    assign issue_abort = lane_state == LANE_ERROR && abort_ready;
    assign set_taken = live && (set_stale || issue_swap || set_failed);

    // errors in (round, lane) order: the prefix-sum verdict of an earlier
    // round always comes before a bad code set or a failed lane check
    always @* begin
        error_now = 1'b0;
        error_code = 4'd0;
        if ((lane_state == LANE_SET || lane_state == LANE_RUN || lane_state == LANE_END) && ps_err_valid) begin
            error_now = 1'b1;
            error_code = ps_err_code;
        end else if (set_failed) begin
            error_now = 1'b1;
            error_code = set_error;
        end else if (lane_state == LANE_END && !ps_busy && &groups_done && group_failed) begin
            error_now = 1'b1;
            error_code = ERROR_LANE_CHECK;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_state <= LANE_IDLE;
            lane_tile <= 3'd0;
            first_block <= 1'b0;
            stop_count <= 3'd0;
            drain_count <= 7'd0;
            abort_history <= 1'b0;
            tc_final_block <= 1'b0;
            tc_stop <= 1'b0;
            tc_flush <= 1'b0;
            halt <= 1'b0;
        end else begin
            case (lane_state)
                LANE_IDLE: begin
                    if (issue_lane_start) begin
                        first_block <= 1'b1;
                        lane_state <= LANE_SET;
                    end
                end

                LANE_SET: begin
                    if (error_now) begin
                        lane_state <= LANE_ERROR;
                    end else if (issue_swap) begin
                        first_block <= 1'b0;
                        tc_final_block <= set_final;
                        lane_state <= LANE_RUN;
                    end
                end

                LANE_RUN: begin
                    if (error_now)
                        lane_state <= LANE_ERROR;
                    else if (rt_tile_end)
                        lane_state <= LANE_END;
                    else if (rt_block_end)
                        lane_state <= LANE_SET;
                end

                LANE_END: begin
                    if (error_now) begin
                        lane_state <= LANE_ERROR;
                    end else if (!ps_busy && &groups_done) begin
                        lane_tile <= lane_tile + 3'd1;
                        lane_state <= LANE_IDLE;
                    end
                end

                LANE_ERROR: begin
                    if (stop_count != STOP_CYCLES)
                        stop_count <= stop_count + 3'd1;
                    if (issue_abort) begin
                        abort_history <= history_on_tile;
                        drain_count <= DRAIN_CYCLES;
                        tc_flush <= 1'b1;
                        lane_state <= LANE_DRAIN;
                    end
                end

                LANE_DRAIN: begin
                    drain_count <= drain_count - 7'd1;
                    if (drain_count == 7'd1) begin
                        tc_flush <= 1'b0;
                        tc_stop <= 1'b0;
                        abort_history <= 1'b0;
                        if (lane_policy == POLICY_HALT) begin
                            lane_state <= LANE_HALT;
                        end else begin
                            lane_tile <= lane_tile + 3'd1;
                            lane_state <= LANE_IDLE;
                        end
                    end
                end

                default: begin
                    lane_state <= LANE_HALT;
                end
            endcase

            if (error_now) begin
                tc_stop <= 1'b1;
                stop_count <= 3'd0;
                if (lane_policy == POLICY_HALT)
                    halt <= 1'b1;
            end
        end
    end

    // group reports of the lane-side tile
    always @(posedge clk) begin
        if (!rst_n || issue_lane_start) begin
            groups_done <= 8'd0;
            group_failed <= 1'b0;
        end else begin
            groups_done <= groups_done | er_done;
            group_failed <= group_failed | |(er_done & er_fail);
        end
    end

    // router and prefix-sum set-up
    always @(posedge clk) begin
        if (!rst_n) begin
            tc_deal_start <= 1'b0;
            tc_deal_seq <= 2'd0;
            tc_deal_words <= 16'd0;
            tc_size <= 16'd0;
        end else begin
            tc_deal_start <= issue_swap && first_block;
            if (issue_lane_start) begin
                tc_deal_seq <= lane_seq;
                tc_deal_words <= lane_words;
                tc_size <= lane_size;
            end
        end
    end

    // history side
    // A pk_taken can still come in the cycle after pk_abort left, so the
    // drain end moves the history side on only if that has not happened.
    wire history_ready;
    wire issue_history_start;
    wire lane_command;

    assign lane_command = issue_lane_start || issue_swap || issue_abort;
    assign history_ready = busy[history_seq] && history_backlog < 3'd4 && lane_lead <= 3'd4;
    assign issue_history_start = history_state == HISTORY_IDLE && history_ready && !lane_command;

    always @(posedge clk) begin
        if (!rst_n) begin
            history_state <= HISTORY_IDLE;
            history_tile <= 3'd0;
        end else if (issue_history_start) begin
            history_state <= HISTORY_RUN;
        end else if (history_state == HISTORY_RUN &&
                     (pk_taken || (lane_state == LANE_DRAIN && drain_count == 7'd1 && abort_history))) begin
            history_state <= HISTORY_IDLE;
            history_tile <= history_tile + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pk_start <= 1'b0;
            pk_abort <= 1'b0;
        end else begin
            pk_start <= issue_history_start;
            pk_abort <= issue_abort && history_on_tile;
        end
    end

    wire packer_clk;

    dcmp_clock_gate u_packer_gate (
        .clk         (clk),
        .enable      (issue_history_start),
        .test_enable (scan_en),
        .gated_clk   (packer_clk)
    );

    always @(posedge packer_clk) begin
        pk_base <= history_base;
        pk_size <= history_size;
        pk_parity <= history_tile[0];
    end

    // table and control bus
    // Our own commands go first. Builder writes also wait while a tile is
    // being aborted, so that none lands between the abort and the drain end.
    wire own_command;
    wire writes_held;

    assign own_command = lane_command || issue_history_start;
    assign writes_held = lane_state == LANE_ERROR || lane_state == LANE_DRAIN || lane_state == LANE_HALT;
    assign bw_ready = live && !own_command && !writes_held;

    always @(posedge clk) begin
        if (!rst_n)
            tw_valid <= 1'b0;
        else
            tw_valid <= own_command || (bw_valid && bw_ready);
    end

    wire command_clk;

    dcmp_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (own_command || (bw_valid && bw_ready)),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        if (issue_lane_start) begin
            tw_op <= OP_LANE_START;
            tw_addr <= 8'd0;
            tw_data <= 64'd0;
        end else if (issue_swap) begin
            tw_op <= OP_SWAP;
            tw_addr <= 8'd0;
            tw_data <= {63'd0, set_final};
        end else if (issue_abort) begin
            tw_op <= OP_ABORT;
            tw_addr <= 8'd0;
            tw_data <= 64'd0;
        end else if (issue_history_start) begin
            tw_op <= OP_HISTORY_START;
            tw_addr <= 8'd0;
            tw_data <= {48'd0, history_tile[0], history_size[14:0] - 15'd1};
        end else begin
            tw_op <= bw_op;
            tw_addr <= bw_addr;
            tw_data <= bw_data;
        end
    end

    // drop notice to the parser, the builder and the router
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_seq <= 2'd0;
        end else begin
            drop_valid <= issue_abort && lane_policy != POLICY_HALT;
            if (issue_abort)
                drop_seq <= lane_seq;
        end
    end

    // tile table bookkeeping and status
    // A status waits for the packer and for the lane side's verdict, since a
    // failed lane check can still arrive after the last beat has left.
    wire status_verdict;
    wire status_load;

    assign status_verdict = lane_tile != status_tile || lane_state == LANE_HALT;
    assign status_load = finished[status_seq] && status_verdict && (!st_valid || st_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 4'd0;
            finished <= 4'd0;
            done_tile <= 3'd0;
            status_tile <= 3'd0;
        end else begin
            if (cfg_take)
                busy[cfg_seq] <= 1'b1;
            if (pk_done) begin
                finished[done_seq] <= 1'b1;
                done_tile <= done_tile + 3'd1;
            end
            if (status_load) begin
                busy[status_seq] <= 1'b0;
                finished[status_seq] <= 1'b0;
                status_tile <= status_tile + 3'd1;
            end
        end
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_error
            always @(posedge clk) begin
                if (!rst_n || (cfg_take && cfg_seq == e))
                    entry_error[e] <= 4'd0;
                else if (error_now && lane_seq == e)
                    entry_error[e] <= error_code;
            end
        end
    endgenerate

    // st_valid drops at the first edge that sees the raw reset, ahead of the
    // reset pipeline.
    always @(posedge clk) begin
        if (!reset_in_n || !rst_n)
            st_valid <= 1'b0;
        else if (status_load)
            st_valid <= 1'b1;
        else if (st_ready)
            st_valid <= 1'b0;
    end

    wire status_clk;

    dcmp_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk)
        st_data <= {all_bytes[16*status_seq+:16], entry_error[status_seq], all_id[16*status_seq+:16]};

endmodule
