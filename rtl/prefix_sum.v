// Prefix-sum unit. In the cycle a round bundle arrives from the router we
// form the lane offsets within each group and the group sums up to the quad
// sums, and register them with the round's reports. The next cycle completes
// the group offsets, adds the round start from the tile's running total and
// makes the distance and size checks, and the one after picks the first error
// in lane order and sends the group bases on ro_. A round with an error, and
// every round after it in the tile, sends no ro_.
module prefix_sum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // completed rounds from the router
    input  wire         rb_valid,
    input  wire         rb_first,
    input  wire         rb_final,
    input  wire [31:0]  rb_mask,
    input  wire [287:0] rb_len,
    input  wire [479:0] rb_dist,
    input  wire [63:0]  rb_err,

    // tile control
    input  wire [15:0]  tc_size,
    input  wire         tc_flush,
    output reg          ps_err_valid,
    output reg  [3:0]   ps_err_code,
    output wire         ps_busy,

    // round offsets to the lane groups
    output reg  [7:0]   ro_valid,
    output reg  [7:0]   ro_first,
    output wire [31:0]  ro_mask,
    output wire [127:0] ro_base
);

    genvar l;
    genvar g;

    reg summed_valid;
    reg checked_valid;
    reg verdict_valid;
    reg stopped;

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            summed_valid <= 1'b0;
            checked_valid <= 1'b0;
            verdict_valid <= 1'b0;
        end else begin
            summed_valid <= rb_valid;
            checked_valid <= summed_valid;
            verdict_valid <= checked_valid;
        end
    end

    assign ps_busy = rb_valid | summed_valid | checked_valid | verdict_valid;

    // lane offsets within each group
    // Lanes outside the mask count as length zero, so a group's base is also
    // the offset of its first participating lane.
    wire [31:0]  pair;
    wire [319:0] lane_offset;
    wire [87:0]  group_sum;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_pair
            assign pair[l] = rb_mask[l] && rb_len[9*l+8:9*l] > 9'd2;
        end

        for (g = 0; g < 8; g = g + 1) begin : g_group_sum
            wire [8:0] len_0;
            wire [8:0] len_1;
            wire [8:0] len_2;
            wire [8:0] len_3;
            wire [9:0] low_pair;
            wire [9:0] high_pair;

            assign len_0 = rb_mask[4*g] ? rb_len[36*g+8:36*g] : 9'd0;
            assign len_1 = rb_mask[4*g+1] ? rb_len[36*g+17:36*g+9] : 9'd0;
            assign len_2 = rb_mask[4*g+2] ? rb_len[36*g+26:36*g+18] : 9'd0;
            assign len_3 = rb_mask[4*g+3] ? rb_len[36*g+35:36*g+27] : 9'd0;
            assign low_pair = len_0 + len_1;
            assign high_pair = len_2 + len_3;

            assign lane_offset[40*g+9:40*g] = 10'd0;
            assign lane_offset[40*g+19:40*g+10] = {1'b0, len_0};
            assign lane_offset[40*g+29:40*g+20] = low_pair;
            assign lane_offset[40*g+39:40*g+30] = low_pair + {1'b0, len_2};
            assign group_sum[11*g+10:11*g] = low_pair + high_pair;
        end
    endgenerate

    // group sums as a balanced tree
    wire [11:0] sum_01 = {1'b0, group_sum[10:0]} + {1'b0, group_sum[21:11]};
    wire [11:0] sum_23 = {1'b0, group_sum[32:22]} + {1'b0, group_sum[43:33]};
    wire [11:0] sum_45 = {1'b0, group_sum[54:44]} + {1'b0, group_sum[65:55]};
    wire [11:0] sum_67 = {1'b0, group_sum[76:66]} + {1'b0, group_sum[87:77]};
    wire [12:0] sum_0123 = {1'b0, sum_01} + {1'b0, sum_23};
    wire [12:0] sum_4567 = {1'b0, sum_45} + {1'b0, sum_67};

    // summed round
    // The lane offsets are held only at the widths that 9-bit lengths can
    // reach, because synthesis keeps constant registers here. The last level
    // of the group prefix is left to the second cycle to keep this one short.
    wire         summed_clk;
    reg  [31:0]  summed_mask;
    reg          summed_first;
    reg          summed_final;
    reg  [31:0]  summed_pair;
    reg  [63:0]  summed_err;
    reg  [479:0] summed_dist;
    reg  [231:0] summed_lane;
    reg  [43:0]  summed_even;
    reg  [11:0]  summed_01;
    reg  [11:0]  summed_45;
    reg  [12:0]  summed_0123;
    reg  [12:0]  summed_4567;

    dcmp_clock_gate u_summed_gate (
        .clk         (clk),
        .enable      (rb_valid),
        .test_enable (scan_en),
        .gated_clk   (summed_clk)
    );

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_summed_lane
            always @(posedge summed_clk) begin
                summed_lane[29*g+8:29*g] <= lane_offset[40*g+18:40*g+10];
                summed_lane[29*g+18:29*g+9] <= lane_offset[40*g+29:40*g+20];
                summed_lane[29*g+28:29*g+19] <= lane_offset[40*g+39:40*g+30];
            end
        end
    endgenerate

    always @(posedge summed_clk) begin
        summed_mask <= rb_mask;
        summed_first <= rb_first;
        summed_final <= rb_final;
        summed_pair <= pair;
        summed_err <= rb_err;
        summed_dist <= rb_dist;
        summed_even <= {group_sum[76:66], group_sum[54:44], group_sum[32:22], group_sum[10:0]};
        summed_01 <= sum_01;
        summed_45 <= sum_45;
        summed_0123 <= sum_0123;
        summed_4567 <= sum_4567;
    end

    // lane offsets back at full width
    wire [319:0] held_lane;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_held_lane
            assign held_lane[40*g+39:40*g] = {summed_lane[29*g+28:29*g+19],
                                              summed_lane[29*g+18:29*g+9],
                                              1'b0, summed_lane[29*g+8:29*g],
                                              10'd0};
        end
    endgenerate

    // group offsets within the round
    wire [111:0] held_group;
    wire [13:0]  held_round;

    assign held_group[13:0] = 14'd0;
    assign held_group[27:14] = {3'd0, summed_even[10:0]};
    assign held_group[41:28] = {2'd0, summed_01};
    assign held_group[55:42] = {2'd0, summed_01} + {3'd0, summed_even[21:11]};
    assign held_group[69:56] = {1'b0, summed_0123};
    assign held_group[83:70] = {1'b0, summed_0123} + {3'd0, summed_even[32:22]};
    assign held_group[97:84] = {1'b0, summed_0123} + {2'd0, summed_45};
    assign held_group[111:98] = {1'b0, summed_0123} + {2'd0, summed_45} + {3'd0, summed_even[43:33]};
    assign held_round = {1'b0, summed_0123} + {1'b0, summed_4567};

    // round start and running total
    reg  [15:0] tile_total;
    wire [15:0] round_start;
    wire [15:0] round_end;

    assign round_start = summed_first ? 16'd0 : tile_total;
    assign round_end = round_start + {2'd0, held_round};

    always @(posedge clk) begin
        if (!rst_n || tc_flush)
            tile_total <= 16'd0;
        else if (summed_valid)
            tile_total <= round_end;
    end

    // lane checks
    // Distances are sent minus one, so a copy reaches before the tile start
    // when its distance is at least the lane's start. A lane ends where the
    // next lane of the round starts.
    wire [17:0] size_room;
    wire [95:0] lane_code;
    wire        short;

    assign size_room = {2'd0, tc_size} - {2'd0, round_start};
    assign short = summed_final && {4'd0, held_round} != size_room;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_check
            localparam NEXT = l + 1;

            wire [13:0] offset;
            wire [17:0] reach;
            wire [17:0] end_room;
            wire [13:0] end_offset;
            wire        too_far;
            wire        too_long;
            wire [1:0]  err;

            assign offset = held_group[14*(l/4)+13:14*(l/4)];
            assign reach = {3'd0, summed_dist[15*l+14:15*l]} - {2'd0, round_start} -
                           {8'd0, held_lane[10*l+9:10*l]};
            assign too_far = summed_pair[l] && $signed(reach) >= $signed({4'd0, offset});

            if (l == 31) begin : g_round_end
                assign end_room = size_room;
                assign end_offset = held_round;
            end else begin : g_lane_end
                assign end_room = size_room - {8'd0, held_lane[10*NEXT+9:10*NEXT]};
                assign end_offset = held_group[14*(NEXT/4)+13:14*(NEXT/4)];
            end

            assign too_long = summed_mask[l] && $signed({4'd0, end_offset}) > $signed(end_room);
            assign err = summed_mask[l] ? summed_err[2*l+1:2*l] : 2'd0;
            assign lane_code[3*l+2:3*l] = (err != 2'd0) ? {1'b0, err} :
                                          too_far ? 3'd3 :
                                          too_long ? 3'd4 : 3'd0;
        end
    endgenerate

    // checked round
    wire         checked_clk;
    wire [127:0] group_base;
    reg  [95:0]  code_q;
    reg          short_q;
    reg  [127:0] base_q;
    reg  [31:0]  mask_q;
    reg          first_q;

    // a group's base is the start of its first lane
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_base
            assign group_base[16*g+15:16*g] = round_start + {2'd0, held_group[14*g+13:14*g]};
        end
    endgenerate

    dcmp_clock_gate u_checked_gate (
        .clk         (clk),
        .enable      (summed_valid),
        .test_enable (scan_en),
        .gated_clk   (checked_clk)
    );

    always @(posedge checked_clk) begin
        code_q <= lane_code;
        short_q <= short;
        base_q <= group_base;
        mask_q <= summed_mask;
        first_q <= summed_first;
    end

    // first error in lane order, then the offsets
    reg [3:0] round_error;
    integer   lane;

    always @* begin
        round_error = short_q ? 4'd5 : 4'd0;
        for (lane = 31; lane >= 0; lane = lane - 1) begin
            if (code_q[3*lane+:3] != 3'd0)
                round_error = {1'b0, code_q[3*lane+:3]};
        end
    end

    wire send_round;

    assign send_round = checked_valid && !stopped && round_error == 4'd0;

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            stopped <= 1'b0;
            ps_err_valid <= 1'b0;
            ps_err_code <= 4'd0;
            ro_valid <= 8'd0;
        end else begin
            ps_err_valid <= checked_valid && !stopped && round_error != 4'd0;
            ps_err_code <= round_error;
            if (checked_valid && round_error != 4'd0)
                stopped <= 1'b1;
            ro_valid <= {|mask_q[31:28], |mask_q[27:24], |mask_q[23:20], |mask_q[19:16],
                         |mask_q[15:12], |mask_q[11:8], |mask_q[7:4], |mask_q[3:0]} & {8{send_round}};
        end
    end

    wire send_clk;

    dcmp_clock_gate u_send_gate (
        .clk         (clk),
        .enable      (send_round),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    // Mask and bases are held inverted, since the kit's flops have only a
    // QN output and these drive the groups' pins directly.
    reg [31:0]  ro_mask_n;
    reg [127:0] ro_base_n;

    always @(posedge send_clk) begin
        ro_first <= {8{first_q}};
        ro_mask_n <= ~mask_q;
        ro_base_n <= ~base_q;
    end

    assign ro_mask = ~ro_mask_n;
    assign ro_base = ~ro_base_n;

endmodule
