// Prefix-sum unit. Each round bundle from the router becomes 32 tile
// offsets in five register stages: lane sums within each group, group
// sums, group bases from the tile's running total, lane offsets with the
// distance and size checks, and the first error in lane order. A round
// with an error, and every round after it in the tile, sends no ro_.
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
    output reg  [31:0]  ro_mask,
    output reg  [127:0] ro_base
);

    genvar l;
    genvar g;

    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;
    reg valid_5;
    reg stopped;

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
        end else begin
            valid_1 <= rb_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
        end
    end

    assign ps_busy = rb_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5;

    // stage clocks
    wire clk_1;
    wire clk_2;
    wire clk_3;
    wire clk_4;

    dcmp_clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (rb_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_1)
    );

    dcmp_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (clk_2)
    );

    dcmp_clock_gate u_gate_3 (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (clk_3)
    );

    dcmp_clock_gate u_gate_4 (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (clk_4)
    );

    // stage 1: lane offsets within each group
    // Lanes outside the mask count as length zero, so a group's base is also
    // the offset of its first participating lane.
    wire [31:0]  pair;
    wire [63:0]  lane_err;
    wire [319:0] lane_offset;
    wire [87:0]  group_sum;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_lane_in
            assign pair[l] = rb_mask[l] && rb_len[9*l+8:9*l] > 9'd2;
            assign lane_err[2*l+1:2*l] = rb_mask[l] ? rb_err[2*l+1:2*l] : 2'd0;
        end

        for (g = 0; g < 8; g = g + 1) begin : g_group_in
            wire [8:0]  len_0;
            wire [8:0]  len_1;
            wire [8:0]  len_2;
            wire [8:0]  len_3;
            wire [9:0]  low_pair;
            wire [9:0]  high_pair;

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

    reg [319:0] offset_1;
    reg [87:0]  group_sum_1;
    reg [479:0] dist_1;
    reg [31:0]  pair_1;
    reg [63:0]  err_1;
    reg [31:0]  mask_1;
    reg         first_1;
    reg         final_1;

    always @(posedge clk_1) begin
        offset_1 <= lane_offset;
        group_sum_1 <= group_sum;
        dist_1 <= rb_dist;
        pair_1 <= pair;
        err_1 <= lane_err;
        mask_1 <= rb_mask;
        first_1 <= rb_first;
        final_1 <= rb_final;
    end

    // stage 2: group offsets within the round
    wire [13:0] sum_0;
    wire [13:0] sum_1;
    wire [13:0] sum_2;
    wire [13:0] sum_3;
    wire [13:0] sum_4;
    wire [13:0] sum_5;
    wire [13:0] sum_6;
    wire [13:0] sum_7;
    wire [13:0] sum_01;
    wire [13:0] sum_23;
    wire [13:0] sum_45;
    wire [13:0] sum_67;
    wire [13:0] sum_0123;
    wire [13:0] sum_456;
    wire [13:0] sum_4567;
    wire [111:0] group_offset;
    wire [13:0] round_sum;

    assign sum_0 = {3'd0, group_sum_1[10:0]};
    assign sum_1 = {3'd0, group_sum_1[21:11]};
    assign sum_2 = {3'd0, group_sum_1[32:22]};
    assign sum_3 = {3'd0, group_sum_1[43:33]};
    assign sum_4 = {3'd0, group_sum_1[54:44]};
    assign sum_5 = {3'd0, group_sum_1[65:55]};
    assign sum_6 = {3'd0, group_sum_1[76:66]};
    assign sum_7 = {3'd0, group_sum_1[87:77]};
    assign sum_01 = sum_0 + sum_1;
    assign sum_23 = sum_2 + sum_3;
    assign sum_45 = sum_4 + sum_5;
    assign sum_67 = sum_6 + sum_7;
    assign sum_0123 = sum_01 + sum_23;
    assign sum_456 = sum_45 + sum_6;
    assign sum_4567 = sum_45 + sum_67;

    assign group_offset[13:0] = 14'd0;
    assign group_offset[27:14] = sum_0;
    assign group_offset[41:28] = sum_01;
    assign group_offset[55:42] = sum_01 + sum_2;
    assign group_offset[69:56] = sum_0123;
    assign group_offset[83:70] = sum_0123 + sum_4;
    assign group_offset[97:84] = sum_0123 + sum_45;
    assign group_offset[111:98] = sum_0123 + sum_456;
    assign round_sum = sum_0123 + sum_4567;

    reg [111:0] group_offset_2;
    reg [13:0]  round_sum_2;
    reg [319:0] offset_2;
    reg [479:0] dist_2;
    reg [31:0]  pair_2;
    reg [63:0]  err_2;
    reg [31:0]  mask_2;
    reg         first_2;
    reg         final_2;

    always @(posedge clk_2) begin
        group_offset_2 <= group_offset;
        round_sum_2 <= round_sum;
        offset_2 <= offset_1;
        dist_2 <= dist_1;
        pair_2 <= pair_1;
        err_2 <= err_1;
        mask_2 <= mask_1;
        first_2 <= first_1;
        final_2 <= final_1;
    end

    // stage 3: group bases in the tile and the running total
    reg  [15:0]  tile_total;
    wire [15:0]  round_start;
    wire [15:0]  round_end;
    wire [127:0] group_base;

    assign round_start = first_2 ? 16'd0 : tile_total;
    assign round_end = round_start + {2'd0, round_sum_2};

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_base
            assign group_base[16*g+15:16*g] = round_start + {2'd0, group_offset_2[14*g+13:14*g]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || tc_flush)
            tile_total <= 16'd0;
        else if (valid_2)
            tile_total <= round_end;
    end

    reg [127:0] base_3;
    reg [15:0]  end_3;
    reg [319:0] offset_3;
    reg [479:0] dist_3;
    reg [31:0]  pair_3;
    reg [63:0]  err_3;
    reg [31:0]  mask_3;
    reg         first_3;
    reg         final_3;

    always @(posedge clk_3) begin
        base_3 <= group_base;
        end_3 <= round_end;
        offset_3 <= offset_2;
        dist_3 <= dist_2;
        pair_3 <= pair_2;
        err_3 <= err_2;
        mask_3 <= mask_2;
        first_3 <= first_2;
        final_3 <= final_2;
    end

    // stage 4: lane checks
    // Distances are sent minus one, so a copy reaches before the tile start
    // when rb_dist is at least the lane's offset. A lane's end is the next
    // lane's offset, or the next group's base.
    wire [511:0] lane_start;
    wire [95:0]  lane_code;
    wire         short_end;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_start
            assign lane_start[16*l+15:16*l] = base_3[16*(l/4)+15:16*(l/4)] + {6'd0, offset_3[10*l+9:10*l]};
        end

        for (l = 0; l < 32; l = l + 1) begin : g_check
            wire [15:0] lane_end;
            wire        too_far;
            wire        too_long;

            if (l == 31) begin : g_tile_end
                assign lane_end = end_3;
            end else begin : g_next_start
                assign lane_end = lane_start[16*l+31:16*l+16];
            end

            assign too_far = pair_3[l] && {1'b0, dist_3[15*l+14:15*l]} >= lane_start[16*l+15:16*l];
            assign too_long = mask_3[l] && lane_end > tc_size;
            assign lane_code[3*l+2:3*l] = (err_3[2*l+1:2*l] != 2'd0) ? {1'b0, err_3[2*l+1:2*l]} :
                                          too_far ? 3'd3 :
                                          too_long ? 3'd4 : 3'd0;
        end
    endgenerate

    assign short_end = final_3 && end_3 != tc_size;

    reg [95:0]  code_4;
    reg         short_4;
    reg [127:0] base_4;
    reg [31:0]  mask_4;
    reg         first_4;

    always @(posedge clk_4) begin
        code_4 <= lane_code;
        short_4 <= short_end;
        base_4 <= base_3;
        mask_4 <= mask_3;
        first_4 <= first_3;
    end

    // stage 5: first error in lane order, then the offsets
    reg [3:0] round_error;
    integer   lane;

    always @* begin
        round_error = short_4 ? 4'd5 : 4'd0;
        for (lane = 31; lane >= 0; lane = lane - 1) begin
            if (code_4[3*lane+:3] != 3'd0)
                round_error = {1'b0, code_4[3*lane+:3]};
        end
    end

    wire send_round;

    assign send_round = valid_4 && !stopped && round_error == 4'd0;

    always @(posedge clk) begin
        if (!rst_n || tc_flush) begin
            stopped <= 1'b0;
            ps_err_valid <= 1'b0;
            ps_err_code <= 4'd0;
            ro_valid <= 8'd0;
        end else begin
            ps_err_valid <= valid_4 && !stopped && round_error != 4'd0;
            ps_err_code <= round_error;
            if (valid_4 && round_error != 4'd0)
                stopped <= 1'b1;
            ro_valid <= {|mask_4[31:28], |mask_4[27:24], |mask_4[23:20], |mask_4[19:16],
                         |mask_4[15:12], |mask_4[11:8], |mask_4[7:4], |mask_4[3:0]} & {8{send_round}};
        end
    end

    wire clk_5;

    dcmp_clock_gate u_gate_5 (
        .clk         (clk),
        .enable      (send_round),
        .test_enable (scan_en),
        .gated_clk   (clk_5)
    );

    always @(posedge clk_5) begin
        ro_first <= {8{first_4}};
        ro_mask <= mask_4;
        ro_base <= base_4;
    end

endmodule
