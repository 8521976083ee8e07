// Hardened lane group: four decode lanes on two table copies, the copy
// engine and the history unit. Every input is registered in a band at the
// port, and the registered table command is decoded there for all units.
// Every output leaves straight from a flop of a lane, the copy engine, the
// history unit or the tile-done register below.
module lane_group #(
    // A queue entry is reserved at the lookup and can be reserved again once
    // the round has passed the frontier, its offset has come back and the
    // copy engine has taken the symbol: 16 cycles later when the frontier
    // passes a round of 32 word requests over four cycles. So eight entries
    // keep a lane at one lookup every two cycles.
    parameter SYMQ_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [255:0] rf_word,
    input  wire [31:0]  rf_sel,

    output wire [3:0]   rr_valid,
    output wire [35:0]  rr_len,
    output wire [59:0]  rr_dist,
    output wire [7:0]   rr_refill,
    output wire [3:0]   rr_eob,
    output wire [7:0]   rr_err,

    input  wire         ro_valid,
    input  wire         ro_first,
    input  wire [3:0]   ro_mask,
    input  wire [15:0]  ro_base,
    input  wire [3:0]   ro_credit,

    input  wire         tw_valid,
    input  wire [2:0]   tw_op,
    input  wire [7:0]   tw_addr,
    input  wire [63:0]  tw_data,

    output wire         hw_out_valid,
    output wire [11:0]  hw_out_word,
    output wire [7:0]   hw_out_mask,
    output wire [63:0]  hw_out_data,
    output wire         hw_out_parity,
    input  wire         hw_out_credit,

    input  wire         hw_in_valid,
    input  wire [11:0]  hw_in_word,
    input  wire [7:0]   hw_in_mask,
    input  wire [63:0]  hw_in_data,
    input  wire         hw_in_parity,

    output wire         hw_rec_out_valid,
    output wire [11:0]  hw_rec_out_word,
    output wire [7:0]   hw_rec_out_mask,
    output wire [14:0]  hw_rec_out_distance,
    output wire         hw_rec_out_parity,
    input  wire         hw_rec_out_credit,

    input  wire         hw_rec_in_valid,
    input  wire [11:0]  hw_rec_in_word,
    input  wire [7:0]   hw_rec_in_mask,
    input  wire [14:0]  hw_rec_in_distance,
    input  wire         hw_rec_in_parity,

    output wire         hr_req_out_valid,
    output wire [11:0]  hr_req_out_word,
    output wire [7:0]   hr_req_out_mask,
    output wire [4:0]   hr_req_out_tag,
    output wire         hr_req_out_piece,
    output wire         hr_req_out_parity,
    input  wire         hr_req_out_credit,

    input  wire         hr_req_in_valid,
    input  wire [11:0]  hr_req_in_word,
    input  wire [7:0]   hr_req_in_mask,
    input  wire [2:0]   hr_req_in_source,
    input  wire [4:0]   hr_req_in_tag,
    input  wire         hr_req_in_piece,
    input  wire         hr_req_in_parity,

    output wire         hr_rep_out_valid,
    output wire [2:0]   hr_rep_out_dest,
    output wire [4:0]   hr_rep_out_tag,
    output wire         hr_rep_out_void,
    output wire         hr_rep_out_parity,
    output wire [63:0]  hr_rep_out_data,
    output wire         hr_rep_out_piece,
    output wire         hr_rep_out_redirect,
    output wire [14:0]  hr_rep_out_distance,
    output wire [7:0]   hr_rep_out_moved,
    input  wire         hr_rep_out_credit,

    input  wire         hr_rep_in_valid,
    input  wire [4:0]   hr_rep_in_tag,
    input  wire         hr_rep_in_void,
    input  wire         hr_rep_in_parity,
    input  wire [63:0]  hr_rep_in_data,
    input  wire         hr_rep_in_piece,
    input  wire         hr_rep_in_redirect,
    input  wire [14:0]  hr_rep_in_distance,
    input  wire [7:0]   hr_rep_in_moved,

    output wire         ht_out_valid,
    output wire [63:0]  ht_out_data,
    input  wire [12:0]  ht_ptr,
    input  wire         ht_parity,
    input  wire [2:0]   ht_owner,

    output reg          er_done,
    output wire         er_fail
);

    // The flow stitches the chains into the netlist.
    assign scan_out = 16'd0;

    assign er_fail = 1'b0;

    // reset pipeline
    reg       port_rst_n;
    reg [3:0] lane_rst_n;
    reg [1:0] table_rst_n;
    reg       copy_rst_n;
    reg       history_rst_n;
    reg       control_rst_n;

    always @(posedge clk) begin
        port_rst_n <= rst_n;
        lane_rst_n <= {4{port_rst_n}};
        table_rst_n <= {2{port_rst_n}};
        copy_rst_n <= port_rst_n;
        history_rst_n <= port_rst_n;
        control_rst_n <= port_rst_n;
    end

    // port register band, valids and credits
    reg [31:0] rf_sel_q;
    reg        ro_valid_q;
    reg [3:0]  ro_credit_q;
    reg        tw_valid_q;
    reg        hw_out_credit_q;
    reg        hw_in_valid_q;
    reg        hw_rec_out_credit_q;
    reg        hw_rec_in_valid_q;
    reg        hr_req_out_credit_q;
    reg        hr_req_in_valid_q;
    reg        hr_rep_out_credit_q;
    reg        hr_rep_in_valid_q;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            rf_sel_q <= 32'd0;
            ro_valid_q <= 1'b0;
            ro_credit_q <= 4'd0;
            tw_valid_q <= 1'b0;
            hw_out_credit_q <= 1'b0;
            hw_in_valid_q <= 1'b0;
            hw_rec_out_credit_q <= 1'b0;
            hw_rec_in_valid_q <= 1'b0;
            hr_req_out_credit_q <= 1'b0;
            hr_req_in_valid_q <= 1'b0;
            hr_rep_out_credit_q <= 1'b0;
            hr_rep_in_valid_q <= 1'b0;
        end else begin
            rf_sel_q <= rf_sel;
            ro_valid_q <= ro_valid;
            ro_credit_q <= ro_credit;
            tw_valid_q <= tw_valid;
            hw_out_credit_q <= hw_out_credit;
            hw_in_valid_q <= hw_in_valid;
            hw_rec_out_credit_q <= hw_rec_out_credit;
            hw_rec_in_valid_q <= hw_rec_in_valid;
            hr_req_out_credit_q <= hr_req_out_credit;
            hr_req_in_valid_q <= hr_req_in_valid;
            hr_rep_out_credit_q <= hr_rep_out_credit;
            hr_rep_in_valid_q <= hr_rep_in_valid;
        end
    end

    // port register band, data
    reg [255:0] rf_word_q;
    reg         ro_first_q;
    reg [3:0]   ro_mask_q;
    reg [15:0]  ro_base_q;
    reg [2:0]   tw_op_q;
    reg [7:0]   tw_addr_q;
    reg [63:0]  tw_data_q;
    reg [11:0]  hw_in_word_q;
    reg [7:0]   hw_in_mask_q;
    reg [63:0]  hw_in_data_q;
    reg         hw_in_parity_q;
    reg [11:0]  hw_rec_in_word_q;
    reg [7:0]   hw_rec_in_mask_q;
    reg [14:0]  hw_rec_in_distance_q;
    reg         hw_rec_in_parity_q;
    reg [11:0]  hr_req_in_word_q;
    reg [7:0]   hr_req_in_mask_q;
    reg [2:0]   hr_req_in_source_q;
    reg [4:0]   hr_req_in_tag_q;
    reg         hr_req_in_piece_q;
    reg         hr_req_in_parity_q;
    reg [4:0]   hr_rep_in_tag_q;
    reg         hr_rep_in_void_q;
    reg         hr_rep_in_parity_q;
    reg [63:0]  hr_rep_in_data_q;
    reg         hr_rep_in_piece_q;
    reg         hr_rep_in_redirect_q;
    reg [14:0]  hr_rep_in_distance_q;
    reg [7:0]   hr_rep_in_moved_q;
    reg [12:0]  ht_ptr_q;
    reg         ht_parity_q;
    reg [2:0]   ht_owner_q;

    always @(posedge clk) begin
        rf_word_q <= rf_word;
        ro_first_q <= ro_first;
        ro_mask_q <= ro_mask;
        ro_base_q <= ro_base;
        tw_op_q <= tw_op;
        tw_addr_q <= tw_addr;
        tw_data_q <= tw_data;
        hw_in_word_q <= hw_in_word;
        hw_in_mask_q <= hw_in_mask;
        hw_in_data_q <= hw_in_data;
        hw_in_parity_q <= hw_in_parity;
        hw_rec_in_word_q <= hw_rec_in_word;
        hw_rec_in_mask_q <= hw_rec_in_mask;
        hw_rec_in_distance_q <= hw_rec_in_distance;
        hw_rec_in_parity_q <= hw_rec_in_parity;
        hr_req_in_word_q <= hr_req_in_word;
        hr_req_in_mask_q <= hr_req_in_mask;
        hr_req_in_source_q <= hr_req_in_source;
        hr_req_in_tag_q <= hr_req_in_tag;
        hr_req_in_piece_q <= hr_req_in_piece;
        hr_req_in_parity_q <= hr_req_in_parity;
        hr_rep_in_tag_q <= hr_rep_in_tag;
        hr_rep_in_void_q <= hr_rep_in_void;
        hr_rep_in_parity_q <= hr_rep_in_parity;
        hr_rep_in_data_q <= hr_rep_in_data;
        hr_rep_in_piece_q <= hr_rep_in_piece;
        hr_rep_in_redirect_q <= hr_rep_in_redirect;
        hr_rep_in_distance_q <= hr_rep_in_distance;
        hr_rep_in_moved_q <= hr_rep_in_moved;
        ht_ptr_q <= ht_ptr;
        ht_parity_q <= ht_parity;
        ht_owner_q <= ht_owner;
    end

    // table and control commands
    wire table_write;
    wire register_write;
    wire swap;
    wire lane_tile_start;
    wire hist_start;
    wire abort;

    assign table_write = tw_valid_q && tw_op_q == 3'd0;
    assign register_write = tw_valid_q && tw_op_q == 3'd1;
    assign swap = tw_valid_q && tw_op_q == 3'd2;
    assign lane_tile_start = tw_valid_q && tw_op_q == 3'd3;
    assign hist_start = tw_valid_q && tw_op_q == 3'd4;
    assign abort = tw_valid_q && tw_op_q == 3'd5;

    // lookup phase, first lane of each copy on even cycles
    reg phase;

    always @(posedge clk) begin
        if (!control_rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // table copies
    //
    // Table commands take one more register stage per copy to split the
    // fan-out of tw_data into 60 register entries. The lanes of a copy see the
    // swap from the same stage, so they change to the new set together.
    wire [7:0]   lane_address [0:3];
    wire [63:0]  copy_data [0:1];
    wire [239:0] literal_limit [0:1];
    wire [149:0] literal_base [0:1];
    wire [239:0] distance_limit [0:1];
    wire [149:0] distance_base [0:1];
    wire [1:0]   copy_swap;
    wire [1:0]   copy_swap_final;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_copy
            reg        staged_table_write;
            reg        staged_register_write;
            reg        staged_swap;
            reg [7:0]  staged_address;
            reg [63:0] staged_data;

            always @(posedge clk) begin
                if (!table_rst_n[c]) begin
                    staged_table_write <= 1'b0;
                    staged_register_write <= 1'b0;
                    staged_swap <= 1'b0;
                end else begin
                    staged_table_write <= table_write;
                    staged_register_write <= register_write;
                    staged_swap <= swap;
                end
            end

            always @(posedge clk) begin
                staged_address <= tw_addr_q;
                staged_data <= tw_data_q;
            end

            assign copy_swap[c] = staged_swap;
            assign copy_swap_final[c] = staged_data[0];

            table_copy u_table_copy (
                .clk            (clk),
                .rst_n          (table_rst_n[c]),
                .scan_en        (scan_en),
                .phase          (phase),
                .first_address  (lane_address[2*c]),
                .second_address (lane_address[2*c+1]),
                .table_write    (staged_table_write),
                .register_write (staged_register_write),
                .swap           (staged_swap),
                .command_address(staged_address),
                .command_data   (staged_data),
                .read_data      (copy_data[c]),
                .literal_limit  (literal_limit[c]),
                .literal_base   (literal_base[c]),
                .distance_limit (distance_limit[c]),
                .distance_base  (distance_base[c])
            );
        end
    endgenerate

    // lanes
    wire [3:0]  symq_valid;
    wire [7:0]  symq_kind;
    wire [31:0] symq_byte;
    wire [35:0] symq_len;
    wire [59:0] symq_dist;
    wire [3:0]  symq_pop;
    wire [3:0]  tile_done;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane
            lane_decoder #(
                .SYMQ_DEPTH (SYMQ_DEPTH)
            ) u_lane (
                .clk             (clk),
                .rst_n           (lane_rst_n[i]),
                .scan_en         (scan_en),
                .lookup_slot     (phase == i % 2),
                .refill_word     (rf_word_q),
                .refill_select   (rf_sel_q[8*i +: 8]),
                .tile_start      (lane_tile_start),
                .swap            (copy_swap[i/2]),
                .swap_final      (copy_swap_final[i/2]),
                .abort           (abort),
                .table_address   (lane_address[i]),
                .table_data      (copy_data[i/2]),
                .literal_limit   (literal_limit[i/2]),
                .literal_base    (literal_base[i/2]),
                .distance_limit  (distance_limit[i/2]),
                .distance_base   (distance_base[i/2]),
                .report_credit   (ro_credit_q[i]),
                .report_valid    (rr_valid[i]),
                .report_length   (rr_len[9*i +: 9]),
                .report_distance (rr_dist[15*i +: 15]),
                .report_refill   (rr_refill[2*i +: 2]),
                .report_eob      (rr_eob[i]),
                .report_error    (rr_err[2*i +: 2]),
                .symq_valid      (symq_valid[i]),
                .symq_kind       (symq_kind[2*i +: 2]),
                .symq_byte       (symq_byte[8*i +: 8]),
                .symq_length     (symq_len[9*i +: 9]),
                .symq_distance   (symq_dist[15*i +: 15]),
                .symq_pop        (symq_pop[i]),
                .tile_done       (tile_done[i])
            );
        end
    endgenerate

    // tile done, one pulse once all four lanes are through
    reg all_done;

    always @(posedge clk) begin
        if (!control_rst_n) begin
            all_done <= 1'b0;
            er_done <= 1'b0;
        end else begin
            all_done <= &tile_done;
            er_done <= (&tile_done) && !all_done;
        end
    end

    // copy engine
    copy_engine #(
        .SYMQ_DEPTH (SYMQ_DEPTH)
    ) u_copy_engine (
        .clk               (clk),
        .rst_n             (copy_rst_n),
        .scan_en           (scan_en),
        .symq_valid        (symq_valid),
        .symq_kind         (symq_kind),
        .symq_byte         (symq_byte),
        .symq_len          (symq_len),
        .symq_dist         (symq_dist),
        .symq_pop          (symq_pop),
        .ro_valid          (ro_valid_q),
        .ro_first          (ro_first_q),
        .ro_mask           (ro_mask_q),
        .ro_base           (ro_base_q),
        .hist_start        (hist_start),
        .hist_last         (tw_data_q[14:0]),
        .hist_parity       (tw_data_q[15]),
        .abort             (abort),
        .ht_ptr            (ht_ptr_q),
        .ht_parity         (ht_parity_q),
        .hw_out_valid      (hw_out_valid),
        .hw_out_word       (hw_out_word),
        .hw_out_mask       (hw_out_mask),
        .hw_out_data       (hw_out_data),
        .hw_out_parity     (hw_out_parity),
        .hw_out_credit     (hw_out_credit_q),
        .hw_rec_out_valid    (hw_rec_out_valid),
        .hw_rec_out_word     (hw_rec_out_word),
        .hw_rec_out_mask     (hw_rec_out_mask),
        .hw_rec_out_distance (hw_rec_out_distance),
        .hw_rec_out_parity   (hw_rec_out_parity),
        .hw_rec_out_credit   (hw_rec_out_credit_q),
        .hr_req_out_valid  (hr_req_out_valid),
        .hr_req_out_word   (hr_req_out_word),
        .hr_req_out_mask   (hr_req_out_mask),
        .hr_req_out_tag    (hr_req_out_tag),
        .hr_req_out_piece  (hr_req_out_piece),
        .hr_req_out_parity (hr_req_out_parity),
        .hr_req_out_credit (hr_req_out_credit_q),
        .hr_rep_in_valid   (hr_rep_in_valid_q),
        .hr_rep_in_tag     (hr_rep_in_tag_q),
        .hr_rep_in_void    (hr_rep_in_void_q),
        .hr_rep_in_parity  (hr_rep_in_parity_q),
        .hr_rep_in_data    (hr_rep_in_data_q),
        .hr_rep_in_piece    (hr_rep_in_piece_q),
        .hr_rep_in_redirect (hr_rep_in_redirect_q),
        .hr_rep_in_distance (hr_rep_in_distance_q),
        .hr_rep_in_moved    (hr_rep_in_moved_q)
    );

    // history unit
    history_unit u_history_unit (
        .clk               (clk),
        .rst_n             (history_rst_n),
        .scan_en           (scan_en),
        .owner             (ht_owner_q),
        .hist_start        (hist_start),
        .hist_last         (tw_data_q[14:0]),
        .hist_parity       (tw_data_q[15]),
        .abort             (abort),
        .ht_ptr            (ht_ptr_q),
        .ht_parity         (ht_parity_q),
        .hw_in_valid       (hw_in_valid_q),
        .hw_in_word        (hw_in_word_q),
        .hw_in_mask        (hw_in_mask_q),
        .hw_in_data        (hw_in_data_q),
        .hw_in_parity      (hw_in_parity_q),
        .hw_rec_in_valid    (hw_rec_in_valid_q),
        .hw_rec_in_word     (hw_rec_in_word_q),
        .hw_rec_in_mask     (hw_rec_in_mask_q),
        .hw_rec_in_distance (hw_rec_in_distance_q),
        .hw_rec_in_parity   (hw_rec_in_parity_q),
        .hr_req_in_valid   (hr_req_in_valid_q),
        .hr_req_in_word    (hr_req_in_word_q),
        .hr_req_in_mask    (hr_req_in_mask_q),
        .hr_req_in_source  (hr_req_in_source_q),
        .hr_req_in_tag     (hr_req_in_tag_q),
        .hr_req_in_piece   (hr_req_in_piece_q),
        .hr_req_in_parity  (hr_req_in_parity_q),
        .hr_rep_out_valid  (hr_rep_out_valid),
        .hr_rep_out_dest   (hr_rep_out_dest),
        .hr_rep_out_tag    (hr_rep_out_tag),
        .hr_rep_out_void   (hr_rep_out_void),
        .hr_rep_out_parity (hr_rep_out_parity),
        .hr_rep_out_data   (hr_rep_out_data),
        .hr_rep_out_piece    (hr_rep_out_piece),
        .hr_rep_out_redirect (hr_rep_out_redirect),
        .hr_rep_out_distance (hr_rep_out_distance),
        .hr_rep_out_moved    (hr_rep_out_moved),
        .hr_rep_out_credit (hr_rep_out_credit_q),
        .ht_out_valid      (ht_out_valid),
        .ht_out_data       (ht_out_data)
    );

endmodule
