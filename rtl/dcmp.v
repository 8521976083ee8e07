// Varkaus-DCMP top: spine units, eight lane groups and the reset pipeline
module dcmp (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,

    output wire         st_valid,
    input  wire         st_ready,
    output wire [35:0]  st_data,

    output wire         l2_valid,
    input  wire         l2_ready,
    output wire [42:0]  l2_addr,
    output wire [31:0]  l2_strb,
    output wire [255:0] l2_data,

    input  wire         scan_en,
    input  wire [159:0] scan_in,
    output wire [159:0] scan_out
);

    // reset pipeline
    // Every unit and every group gets its own second-stage flop so that the
    // fan-out is placed beside its loads. These flops are equal by design,
    // and synthesis must keep them apart.
    //
    // The first stage stays low for at least three cycles. The groups clear
    // their port flops two stages later than the top units, and after a
    // shorter reset the crossbar would come out of reset in time to take a
    // message from a copy engine that has not yet been cleared.
    reg [1:0] reset_stretch_n;
    reg       reset_first_n;
    reg       reset_parser_n;
    reg       reset_builder_n;
    reg       reset_router_n;
    reg       reset_prefix_n;
    reg       reset_control_n;
    reg       reset_crossbar_n;
    reg       reset_packer_n;
    reg [7:0] reset_group_n;
    wire      reset_early_n;

    always @(posedge clk) begin
        reset_stretch_n <= {reset_stretch_n[0], rst_n};
        reset_first_n <= rst_n & (&reset_stretch_n);
        reset_parser_n <= reset_first_n;
        reset_builder_n <= reset_first_n;
        reset_router_n <= reset_first_n;
        reset_prefix_n <= reset_first_n;
        reset_control_n <= reset_first_n;
        reset_crossbar_n <= reset_first_n;
        reset_packer_n <= reset_first_n;
        reset_group_n <= {8{reset_first_n}};
    end

    // The parser, tile control and the L2 stage close their handshakes on the
    // raw reset, ahead of their own stage. We keep that early reset low until
    // the first stage releases, because after a one-cycle reset the raw pin is
    // high again one edge before the second stage has gone low.
    assign reset_early_n = rst_n & reset_first_n;

    // parser to router, builder and tile control
    wire [3:0]   wf_count;
    wire [255:0] wf_words;
    wire [1:0]   wf_seq;
    wire [3:0]   wf_pop;
    wire         wf_closed;
    wire         cfg_valid;
    wire [1:0]   cfg_seq;
    wire [15:0]  cfg_tile_id;
    wire [15:0]  cfg_size;
    wire [15:0]  cfg_words;
    wire [42:0]  cfg_base;
    wire         cfg_policy;
    wire         cfg_ready;
    wire         hb_valid;
    wire [255:0] hb_data;
    wire         hb_first;
    wire         hb_last;
    wire [1:0]   hb_seq;
    wire         hb_ready;
    wire         hb_held;
    wire         drop_valid;
    wire [1:0]   drop_seq;
    wire         halt;

    // builder to tile control
    wire         set_valid;
    wire [1:0]   set_seq;
    wire         set_final;
    wire [3:0]   set_error;
    wire         set_taken;
    wire         bw_valid;
    wire [2:0]   bw_op;
    wire [7:0]   bw_addr;
    wire [63:0]  bw_data;
    wire         bw_ready;

    // router, prefix-sum unit and tile control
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

    // tile control and packer
    wire         pk_start;
    wire [42:0]  pk_base;
    wire [15:0]  pk_size;
    wire         pk_parity;
    wire         pk_abort;
    wire         pk_taken;
    wire         pk_done;
    wire [15:0]  pk_bytes;

    // spine to lane groups, all groups packed
    wire [255:0] rf_word;
    wire [255:0] rf_sel;
    wire [31:0]  rr_valid;
    wire [287:0] rr_len;
    wire [479:0] rr_dist;
    wire [63:0]  rr_refill;
    wire [31:0]  rr_eob;
    wire [63:0]  rr_err;
    wire [7:0]   ro_valid;
    wire [7:0]   ro_first;
    wire [31:0]  ro_mask;
    wire [127:0] ro_base;
    wire [31:0]  ro_credit;
    wire         tw_valid;
    wire [2:0]   tw_op;
    wire [7:0]   tw_addr;
    wire [63:0]  tw_data;
    wire [7:0]   er_done;
    wire [7:0]   er_fail;
    wire [7:0]   ht_out_valid;
    wire [511:0] ht_out_data;
    wire [12:0]  ht_ptr;
    wire         ht_parity;

    // history crossbar, all groups packed
    wire [7:0]   hw_out_valid;
    wire [95:0]  hw_out_word;
    wire [63:0]  hw_out_mask;
    wire [511:0] hw_out_data;
    wire [7:0]   hw_out_parity;
    wire [7:0]   hw_out_credit;
    wire [7:0]   hw_in_valid;
    wire [95:0]  hw_in_word;
    wire [63:0]  hw_in_mask;
    wire [511:0] hw_in_data;
    wire [7:0]   hw_in_parity;
    wire [7:0]   hw_rec_out_valid;
    wire [95:0]  hw_rec_out_word;
    wire [63:0]  hw_rec_out_mask;
    wire [119:0] hw_rec_out_distance;
    wire [7:0]   hw_rec_out_parity;
    wire [7:0]   hw_rec_out_credit;
    wire [7:0]   hw_rec_in_valid;
    wire [95:0]  hw_rec_in_word;
    wire [63:0]  hw_rec_in_mask;
    wire [119:0] hw_rec_in_distance;
    wire [7:0]   hw_rec_in_parity;
    wire [7:0]   hr_req_out_valid;
    wire [95:0]  hr_req_out_word;
    wire [63:0]  hr_req_out_mask;
    wire [39:0]  hr_req_out_tag;
    wire [7:0]   hr_req_out_piece;
    wire [7:0]   hr_req_out_parity;
    wire [7:0]   hr_req_out_credit;
    wire [7:0]   hr_req_in_valid;
    wire [95:0]  hr_req_in_word;
    wire [63:0]  hr_req_in_mask;
    wire [23:0]  hr_req_in_source;
    wire [39:0]  hr_req_in_tag;
    wire [7:0]   hr_req_in_piece;
    wire [7:0]   hr_req_in_parity;
    wire [7:0]   hr_rep_out_valid;
    wire [23:0]  hr_rep_out_dest;
    wire [39:0]  hr_rep_out_tag;
    wire [7:0]   hr_rep_out_piece;
    wire [7:0]   hr_rep_out_redirect;
    wire [119:0] hr_rep_out_distance;
    wire [63:0]  hr_rep_out_moved;
    wire [7:0]   hr_rep_out_void;
    wire [7:0]   hr_rep_out_parity;
    wire [511:0] hr_rep_out_data;
    wire [7:0]   hr_rep_out_credit;
    wire [7:0]   hr_rep_in_valid;
    wire [39:0]  hr_rep_in_tag;
    wire [7:0]   hr_rep_in_piece;
    wire [7:0]   hr_rep_in_redirect;
    wire [119:0] hr_rep_in_distance;
    wire [63:0]  hr_rep_in_moved;
    wire [7:0]   hr_rep_in_void;
    wire [7:0]   hr_rep_in_parity;
    wire [511:0] hr_rep_in_data;

    stream_parser u_parser (
        .clk         (clk),
        .rst_n       (reset_parser_n),
        .reset_in_n  (reset_early_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .wf_count    (wf_count),
        .wf_words    (wf_words),
        .wf_seq      (wf_seq),
        .wf_pop      (wf_pop),
        .wf_closed   (wf_closed),
        .cfg_valid   (cfg_valid),
        .cfg_seq     (cfg_seq),
        .cfg_tile_id (cfg_tile_id),
        .cfg_size    (cfg_size),
        .cfg_words   (cfg_words),
        .cfg_base    (cfg_base),
        .cfg_policy  (cfg_policy),
        .cfg_ready   (cfg_ready),
        .hb_valid    (hb_valid),
        .hb_data     (hb_data),
        .hb_first    (hb_first),
        .hb_last     (hb_last),
        .hb_seq      (hb_seq),
        .hb_ready    (hb_ready),
        .hb_held     (hb_held),
        .drop_valid  (drop_valid),
        .drop_seq    (drop_seq),
        .halt        (halt)
    );

    table_builder u_builder (
        .clk        (clk),
        .rst_n      (reset_builder_n),
        .scan_en    (scan_en),
        .hb_valid   (hb_valid),
        .hb_data    (hb_data),
        .hb_first   (hb_first),
        .hb_last    (hb_last),
        .hb_seq     (hb_seq),
        .hb_ready   (hb_ready),
        .hb_held    (hb_held),
        .set_valid  (set_valid),
        .set_seq    (set_seq),
        .set_final  (set_final),
        .set_error  (set_error),
        .set_taken  (set_taken),
        .bw_valid   (bw_valid),
        .bw_op      (bw_op),
        .bw_addr    (bw_addr),
        .bw_data    (bw_data),
        .bw_ready   (bw_ready),
        .drop_valid (drop_valid),
        .drop_seq   (drop_seq)
    );

    refill_router u_router (
        .clk            (clk),
        .rst_n          (reset_router_n),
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
        .wf_closed      (wf_closed),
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
        .rst_n        (reset_prefix_n),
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
        .rst_n          (reset_control_n),
        .reset_in_n     (reset_early_n),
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

    history_crossbar u_crossbar (
        .clk               (clk),
        .rst_n             (reset_crossbar_n),
        .scan_en           (scan_en),
        .hw_out_valid      (hw_out_valid),
        .hw_out_word       (hw_out_word),
        .hw_out_mask       (hw_out_mask),
        .hw_out_data       (hw_out_data),
        .hw_out_parity     (hw_out_parity),
        .hw_out_credit     (hw_out_credit),
        .hw_in_valid       (hw_in_valid),
        .hw_in_word        (hw_in_word),
        .hw_in_mask        (hw_in_mask),
        .hw_in_data        (hw_in_data),
        .hw_in_parity      (hw_in_parity),
        .hw_rec_out_valid    (hw_rec_out_valid),
        .hw_rec_out_word     (hw_rec_out_word),
        .hw_rec_out_mask     (hw_rec_out_mask),
        .hw_rec_out_distance (hw_rec_out_distance),
        .hw_rec_out_parity   (hw_rec_out_parity),
        .hw_rec_out_credit   (hw_rec_out_credit),
        .hw_rec_in_valid     (hw_rec_in_valid),
        .hw_rec_in_word      (hw_rec_in_word),
        .hw_rec_in_mask      (hw_rec_in_mask),
        .hw_rec_in_distance  (hw_rec_in_distance),
        .hw_rec_in_parity    (hw_rec_in_parity),
        .hr_req_out_valid  (hr_req_out_valid),
        .hr_req_out_word   (hr_req_out_word),
        .hr_req_out_mask   (hr_req_out_mask),
        .hr_req_out_tag    (hr_req_out_tag),
        .hr_req_out_piece  (hr_req_out_piece),
        .hr_req_out_parity (hr_req_out_parity),
        .hr_req_out_credit (hr_req_out_credit),
        .hr_req_in_valid   (hr_req_in_valid),
        .hr_req_in_word    (hr_req_in_word),
        .hr_req_in_mask    (hr_req_in_mask),
        .hr_req_in_source  (hr_req_in_source),
        .hr_req_in_tag     (hr_req_in_tag),
        .hr_req_in_piece   (hr_req_in_piece),
        .hr_req_in_parity  (hr_req_in_parity),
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
        .hr_rep_out_credit (hr_rep_out_credit),
        .hr_rep_in_valid   (hr_rep_in_valid),
        .hr_rep_in_tag     (hr_rep_in_tag),
        .hr_rep_in_void    (hr_rep_in_void),
        .hr_rep_in_parity  (hr_rep_in_parity),
        .hr_rep_in_data    (hr_rep_in_data),
        .hr_rep_in_piece     (hr_rep_in_piece),
        .hr_rep_in_redirect  (hr_rep_in_redirect),
        .hr_rep_in_distance  (hr_rep_in_distance),
        .hr_rep_in_moved     (hr_rep_in_moved)
    );

    output_packer u_packer (
        .clk          (clk),
        .rst_n        (reset_packer_n),
        .reset_in_n   (reset_early_n),
        .scan_en      (scan_en),
        .ht_out_valid (ht_out_valid),
        .ht_out_data  (ht_out_data),
        .ht_ptr       (ht_ptr),
        .ht_parity    (ht_parity),
        .pk_start     (pk_start),
        .pk_base      (pk_base),
        .pk_size      (pk_size),
        .pk_parity    (pk_parity),
        .pk_abort     (pk_abort),
        .pk_taken     (pk_taken),
        .pk_done      (pk_done),
        .pk_bytes     (pk_bytes),
        .l2_valid     (l2_valid),
        .l2_ready     (l2_ready),
        .l2_addr      (l2_addr),
        .l2_strb      (l2_strb),
        .l2_data      (l2_data)
    );

    // lane groups
    // The top's own chains (128 to 159) are stitched by the flow, so their
    // outputs stay low in the RTL.
    assign scan_out[159:128] = 32'd0;

    lane_group u_group0 (
        .clk               (clk),
        .rst_n             (reset_group_n[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:0]),
        .scan_out          (scan_out[15:0]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[31:0]),
        .rr_valid          (rr_valid[3:0]),
        .rr_len            (rr_len[35:0]),
        .rr_dist           (rr_dist[59:0]),
        .rr_refill         (rr_refill[7:0]),
        .rr_eob            (rr_eob[3:0]),
        .rr_err            (rr_err[7:0]),
        .ro_valid          (ro_valid[0]),
        .ro_first          (ro_first[0]),
        .ro_mask           (ro_mask[3:0]),
        .ro_base           (ro_base[15:0]),
        .ro_credit         (ro_credit[3:0]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[0]),
        .hw_out_word       (hw_out_word[11:0]),
        .hw_out_mask       (hw_out_mask[7:0]),
        .hw_out_data       (hw_out_data[63:0]),
        .hw_out_parity     (hw_out_parity[0]),
        .hw_out_credit     (hw_out_credit[0]),
        .hw_in_valid       (hw_in_valid[0]),
        .hw_in_word        (hw_in_word[11:0]),
        .hw_in_mask        (hw_in_mask[7:0]),
        .hw_in_data        (hw_in_data[63:0]),
        .hw_in_parity      (hw_in_parity[0]),
        .hw_rec_out_valid    (hw_rec_out_valid[0]),
        .hw_rec_out_word     (hw_rec_out_word[11:0]),
        .hw_rec_out_mask     (hw_rec_out_mask[7:0]),
        .hw_rec_out_distance (hw_rec_out_distance[14:0]),
        .hw_rec_out_parity   (hw_rec_out_parity[0]),
        .hw_rec_out_credit   (hw_rec_out_credit[0]),
        .hw_rec_in_valid     (hw_rec_in_valid[0]),
        .hw_rec_in_word      (hw_rec_in_word[11:0]),
        .hw_rec_in_mask      (hw_rec_in_mask[7:0]),
        .hw_rec_in_distance  (hw_rec_in_distance[14:0]),
        .hw_rec_in_parity    (hw_rec_in_parity[0]),
        .hr_req_out_valid  (hr_req_out_valid[0]),
        .hr_req_out_word   (hr_req_out_word[11:0]),
        .hr_req_out_mask   (hr_req_out_mask[7:0]),
        .hr_req_out_tag    (hr_req_out_tag[4:0]),
        .hr_req_out_piece  (hr_req_out_piece[0]),
        .hr_req_out_parity (hr_req_out_parity[0]),
        .hr_req_out_credit (hr_req_out_credit[0]),
        .hr_req_in_valid   (hr_req_in_valid[0]),
        .hr_req_in_word    (hr_req_in_word[11:0]),
        .hr_req_in_mask    (hr_req_in_mask[7:0]),
        .hr_req_in_source  (hr_req_in_source[2:0]),
        .hr_req_in_tag     (hr_req_in_tag[4:0]),
        .hr_req_in_piece   (hr_req_in_piece[0]),
        .hr_req_in_parity  (hr_req_in_parity[0]),
        .hr_rep_out_valid  (hr_rep_out_valid[0]),
        .hr_rep_out_dest   (hr_rep_out_dest[2:0]),
        .hr_rep_out_tag    (hr_rep_out_tag[4:0]),
        .hr_rep_out_void   (hr_rep_out_void[0]),
        .hr_rep_out_parity (hr_rep_out_parity[0]),
        .hr_rep_out_data   (hr_rep_out_data[63:0]),
        .hr_rep_out_piece    (hr_rep_out_piece[0]),
        .hr_rep_out_redirect (hr_rep_out_redirect[0]),
        .hr_rep_out_distance (hr_rep_out_distance[14:0]),
        .hr_rep_out_moved    (hr_rep_out_moved[7:0]),
        .hr_rep_out_credit (hr_rep_out_credit[0]),
        .hr_rep_in_valid   (hr_rep_in_valid[0]),
        .hr_rep_in_tag     (hr_rep_in_tag[4:0]),
        .hr_rep_in_void    (hr_rep_in_void[0]),
        .hr_rep_in_parity  (hr_rep_in_parity[0]),
        .hr_rep_in_data    (hr_rep_in_data[63:0]),
        .hr_rep_in_piece     (hr_rep_in_piece[0]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[0]),
        .hr_rep_in_distance  (hr_rep_in_distance[14:0]),
        .hr_rep_in_moved     (hr_rep_in_moved[7:0]),
        .ht_out_valid      (ht_out_valid[0]),
        .ht_out_data       (ht_out_data[63:0]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd0),
        .er_done           (er_done[0]),
        .er_fail           (er_fail[0])
    );

    lane_group u_group1 (
        .clk               (clk),
        .rst_n             (reset_group_n[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[31:16]),
        .scan_out          (scan_out[31:16]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[63:32]),
        .rr_valid          (rr_valid[7:4]),
        .rr_len            (rr_len[71:36]),
        .rr_dist           (rr_dist[119:60]),
        .rr_refill         (rr_refill[15:8]),
        .rr_eob            (rr_eob[7:4]),
        .rr_err            (rr_err[15:8]),
        .ro_valid          (ro_valid[1]),
        .ro_first          (ro_first[1]),
        .ro_mask           (ro_mask[7:4]),
        .ro_base           (ro_base[31:16]),
        .ro_credit         (ro_credit[7:4]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[1]),
        .hw_out_word       (hw_out_word[23:12]),
        .hw_out_mask       (hw_out_mask[15:8]),
        .hw_out_data       (hw_out_data[127:64]),
        .hw_out_parity     (hw_out_parity[1]),
        .hw_out_credit     (hw_out_credit[1]),
        .hw_in_valid       (hw_in_valid[1]),
        .hw_in_word        (hw_in_word[23:12]),
        .hw_in_mask        (hw_in_mask[15:8]),
        .hw_in_data        (hw_in_data[127:64]),
        .hw_in_parity      (hw_in_parity[1]),
        .hw_rec_out_valid    (hw_rec_out_valid[1]),
        .hw_rec_out_word     (hw_rec_out_word[23:12]),
        .hw_rec_out_mask     (hw_rec_out_mask[15:8]),
        .hw_rec_out_distance (hw_rec_out_distance[29:15]),
        .hw_rec_out_parity   (hw_rec_out_parity[1]),
        .hw_rec_out_credit   (hw_rec_out_credit[1]),
        .hw_rec_in_valid     (hw_rec_in_valid[1]),
        .hw_rec_in_word      (hw_rec_in_word[23:12]),
        .hw_rec_in_mask      (hw_rec_in_mask[15:8]),
        .hw_rec_in_distance  (hw_rec_in_distance[29:15]),
        .hw_rec_in_parity    (hw_rec_in_parity[1]),
        .hr_req_out_valid  (hr_req_out_valid[1]),
        .hr_req_out_word   (hr_req_out_word[23:12]),
        .hr_req_out_mask   (hr_req_out_mask[15:8]),
        .hr_req_out_tag    (hr_req_out_tag[9:5]),
        .hr_req_out_piece  (hr_req_out_piece[1]),
        .hr_req_out_parity (hr_req_out_parity[1]),
        .hr_req_out_credit (hr_req_out_credit[1]),
        .hr_req_in_valid   (hr_req_in_valid[1]),
        .hr_req_in_word    (hr_req_in_word[23:12]),
        .hr_req_in_mask    (hr_req_in_mask[15:8]),
        .hr_req_in_source  (hr_req_in_source[5:3]),
        .hr_req_in_tag     (hr_req_in_tag[9:5]),
        .hr_req_in_piece   (hr_req_in_piece[1]),
        .hr_req_in_parity  (hr_req_in_parity[1]),
        .hr_rep_out_valid  (hr_rep_out_valid[1]),
        .hr_rep_out_dest   (hr_rep_out_dest[5:3]),
        .hr_rep_out_tag    (hr_rep_out_tag[9:5]),
        .hr_rep_out_void   (hr_rep_out_void[1]),
        .hr_rep_out_parity (hr_rep_out_parity[1]),
        .hr_rep_out_data   (hr_rep_out_data[127:64]),
        .hr_rep_out_piece    (hr_rep_out_piece[1]),
        .hr_rep_out_redirect (hr_rep_out_redirect[1]),
        .hr_rep_out_distance (hr_rep_out_distance[29:15]),
        .hr_rep_out_moved    (hr_rep_out_moved[15:8]),
        .hr_rep_out_credit (hr_rep_out_credit[1]),
        .hr_rep_in_valid   (hr_rep_in_valid[1]),
        .hr_rep_in_tag     (hr_rep_in_tag[9:5]),
        .hr_rep_in_void    (hr_rep_in_void[1]),
        .hr_rep_in_parity  (hr_rep_in_parity[1]),
        .hr_rep_in_data    (hr_rep_in_data[127:64]),
        .hr_rep_in_piece     (hr_rep_in_piece[1]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[1]),
        .hr_rep_in_distance  (hr_rep_in_distance[29:15]),
        .hr_rep_in_moved     (hr_rep_in_moved[15:8]),
        .ht_out_valid      (ht_out_valid[1]),
        .ht_out_data       (ht_out_data[127:64]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd1),
        .er_done           (er_done[1]),
        .er_fail           (er_fail[1])
    );

    lane_group u_group2 (
        .clk               (clk),
        .rst_n             (reset_group_n[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[47:32]),
        .scan_out          (scan_out[47:32]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[95:64]),
        .rr_valid          (rr_valid[11:8]),
        .rr_len            (rr_len[107:72]),
        .rr_dist           (rr_dist[179:120]),
        .rr_refill         (rr_refill[23:16]),
        .rr_eob            (rr_eob[11:8]),
        .rr_err            (rr_err[23:16]),
        .ro_valid          (ro_valid[2]),
        .ro_first          (ro_first[2]),
        .ro_mask           (ro_mask[11:8]),
        .ro_base           (ro_base[47:32]),
        .ro_credit         (ro_credit[11:8]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[2]),
        .hw_out_word       (hw_out_word[35:24]),
        .hw_out_mask       (hw_out_mask[23:16]),
        .hw_out_data       (hw_out_data[191:128]),
        .hw_out_parity     (hw_out_parity[2]),
        .hw_out_credit     (hw_out_credit[2]),
        .hw_in_valid       (hw_in_valid[2]),
        .hw_in_word        (hw_in_word[35:24]),
        .hw_in_mask        (hw_in_mask[23:16]),
        .hw_in_data        (hw_in_data[191:128]),
        .hw_in_parity      (hw_in_parity[2]),
        .hw_rec_out_valid    (hw_rec_out_valid[2]),
        .hw_rec_out_word     (hw_rec_out_word[35:24]),
        .hw_rec_out_mask     (hw_rec_out_mask[23:16]),
        .hw_rec_out_distance (hw_rec_out_distance[44:30]),
        .hw_rec_out_parity   (hw_rec_out_parity[2]),
        .hw_rec_out_credit   (hw_rec_out_credit[2]),
        .hw_rec_in_valid     (hw_rec_in_valid[2]),
        .hw_rec_in_word      (hw_rec_in_word[35:24]),
        .hw_rec_in_mask      (hw_rec_in_mask[23:16]),
        .hw_rec_in_distance  (hw_rec_in_distance[44:30]),
        .hw_rec_in_parity    (hw_rec_in_parity[2]),
        .hr_req_out_valid  (hr_req_out_valid[2]),
        .hr_req_out_word   (hr_req_out_word[35:24]),
        .hr_req_out_mask   (hr_req_out_mask[23:16]),
        .hr_req_out_tag    (hr_req_out_tag[14:10]),
        .hr_req_out_piece  (hr_req_out_piece[2]),
        .hr_req_out_parity (hr_req_out_parity[2]),
        .hr_req_out_credit (hr_req_out_credit[2]),
        .hr_req_in_valid   (hr_req_in_valid[2]),
        .hr_req_in_word    (hr_req_in_word[35:24]),
        .hr_req_in_mask    (hr_req_in_mask[23:16]),
        .hr_req_in_source  (hr_req_in_source[8:6]),
        .hr_req_in_tag     (hr_req_in_tag[14:10]),
        .hr_req_in_piece   (hr_req_in_piece[2]),
        .hr_req_in_parity  (hr_req_in_parity[2]),
        .hr_rep_out_valid  (hr_rep_out_valid[2]),
        .hr_rep_out_dest   (hr_rep_out_dest[8:6]),
        .hr_rep_out_tag    (hr_rep_out_tag[14:10]),
        .hr_rep_out_void   (hr_rep_out_void[2]),
        .hr_rep_out_parity (hr_rep_out_parity[2]),
        .hr_rep_out_data   (hr_rep_out_data[191:128]),
        .hr_rep_out_piece    (hr_rep_out_piece[2]),
        .hr_rep_out_redirect (hr_rep_out_redirect[2]),
        .hr_rep_out_distance (hr_rep_out_distance[44:30]),
        .hr_rep_out_moved    (hr_rep_out_moved[23:16]),
        .hr_rep_out_credit (hr_rep_out_credit[2]),
        .hr_rep_in_valid   (hr_rep_in_valid[2]),
        .hr_rep_in_tag     (hr_rep_in_tag[14:10]),
        .hr_rep_in_void    (hr_rep_in_void[2]),
        .hr_rep_in_parity  (hr_rep_in_parity[2]),
        .hr_rep_in_data    (hr_rep_in_data[191:128]),
        .hr_rep_in_piece     (hr_rep_in_piece[2]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[2]),
        .hr_rep_in_distance  (hr_rep_in_distance[44:30]),
        .hr_rep_in_moved     (hr_rep_in_moved[23:16]),
        .ht_out_valid      (ht_out_valid[2]),
        .ht_out_data       (ht_out_data[191:128]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd2),
        .er_done           (er_done[2]),
        .er_fail           (er_fail[2])
    );

    lane_group u_group3 (
        .clk               (clk),
        .rst_n             (reset_group_n[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[63:48]),
        .scan_out          (scan_out[63:48]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[127:96]),
        .rr_valid          (rr_valid[15:12]),
        .rr_len            (rr_len[143:108]),
        .rr_dist           (rr_dist[239:180]),
        .rr_refill         (rr_refill[31:24]),
        .rr_eob            (rr_eob[15:12]),
        .rr_err            (rr_err[31:24]),
        .ro_valid          (ro_valid[3]),
        .ro_first          (ro_first[3]),
        .ro_mask           (ro_mask[15:12]),
        .ro_base           (ro_base[63:48]),
        .ro_credit         (ro_credit[15:12]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[3]),
        .hw_out_word       (hw_out_word[47:36]),
        .hw_out_mask       (hw_out_mask[31:24]),
        .hw_out_data       (hw_out_data[255:192]),
        .hw_out_parity     (hw_out_parity[3]),
        .hw_out_credit     (hw_out_credit[3]),
        .hw_in_valid       (hw_in_valid[3]),
        .hw_in_word        (hw_in_word[47:36]),
        .hw_in_mask        (hw_in_mask[31:24]),
        .hw_in_data        (hw_in_data[255:192]),
        .hw_in_parity      (hw_in_parity[3]),
        .hw_rec_out_valid    (hw_rec_out_valid[3]),
        .hw_rec_out_word     (hw_rec_out_word[47:36]),
        .hw_rec_out_mask     (hw_rec_out_mask[31:24]),
        .hw_rec_out_distance (hw_rec_out_distance[59:45]),
        .hw_rec_out_parity   (hw_rec_out_parity[3]),
        .hw_rec_out_credit   (hw_rec_out_credit[3]),
        .hw_rec_in_valid     (hw_rec_in_valid[3]),
        .hw_rec_in_word      (hw_rec_in_word[47:36]),
        .hw_rec_in_mask      (hw_rec_in_mask[31:24]),
        .hw_rec_in_distance  (hw_rec_in_distance[59:45]),
        .hw_rec_in_parity    (hw_rec_in_parity[3]),
        .hr_req_out_valid  (hr_req_out_valid[3]),
        .hr_req_out_word   (hr_req_out_word[47:36]),
        .hr_req_out_mask   (hr_req_out_mask[31:24]),
        .hr_req_out_tag    (hr_req_out_tag[19:15]),
        .hr_req_out_piece  (hr_req_out_piece[3]),
        .hr_req_out_parity (hr_req_out_parity[3]),
        .hr_req_out_credit (hr_req_out_credit[3]),
        .hr_req_in_valid   (hr_req_in_valid[3]),
        .hr_req_in_word    (hr_req_in_word[47:36]),
        .hr_req_in_mask    (hr_req_in_mask[31:24]),
        .hr_req_in_source  (hr_req_in_source[11:9]),
        .hr_req_in_tag     (hr_req_in_tag[19:15]),
        .hr_req_in_piece   (hr_req_in_piece[3]),
        .hr_req_in_parity  (hr_req_in_parity[3]),
        .hr_rep_out_valid  (hr_rep_out_valid[3]),
        .hr_rep_out_dest   (hr_rep_out_dest[11:9]),
        .hr_rep_out_tag    (hr_rep_out_tag[19:15]),
        .hr_rep_out_void   (hr_rep_out_void[3]),
        .hr_rep_out_parity (hr_rep_out_parity[3]),
        .hr_rep_out_data   (hr_rep_out_data[255:192]),
        .hr_rep_out_piece    (hr_rep_out_piece[3]),
        .hr_rep_out_redirect (hr_rep_out_redirect[3]),
        .hr_rep_out_distance (hr_rep_out_distance[59:45]),
        .hr_rep_out_moved    (hr_rep_out_moved[31:24]),
        .hr_rep_out_credit (hr_rep_out_credit[3]),
        .hr_rep_in_valid   (hr_rep_in_valid[3]),
        .hr_rep_in_tag     (hr_rep_in_tag[19:15]),
        .hr_rep_in_void    (hr_rep_in_void[3]),
        .hr_rep_in_parity  (hr_rep_in_parity[3]),
        .hr_rep_in_data    (hr_rep_in_data[255:192]),
        .hr_rep_in_piece     (hr_rep_in_piece[3]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[3]),
        .hr_rep_in_distance  (hr_rep_in_distance[59:45]),
        .hr_rep_in_moved     (hr_rep_in_moved[31:24]),
        .ht_out_valid      (ht_out_valid[3]),
        .ht_out_data       (ht_out_data[255:192]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd3),
        .er_done           (er_done[3]),
        .er_fail           (er_fail[3])
    );

    lane_group u_group4 (
        .clk               (clk),
        .rst_n             (reset_group_n[4]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[79:64]),
        .scan_out          (scan_out[79:64]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[159:128]),
        .rr_valid          (rr_valid[19:16]),
        .rr_len            (rr_len[179:144]),
        .rr_dist           (rr_dist[299:240]),
        .rr_refill         (rr_refill[39:32]),
        .rr_eob            (rr_eob[19:16]),
        .rr_err            (rr_err[39:32]),
        .ro_valid          (ro_valid[4]),
        .ro_first          (ro_first[4]),
        .ro_mask           (ro_mask[19:16]),
        .ro_base           (ro_base[79:64]),
        .ro_credit         (ro_credit[19:16]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[4]),
        .hw_out_word       (hw_out_word[59:48]),
        .hw_out_mask       (hw_out_mask[39:32]),
        .hw_out_data       (hw_out_data[319:256]),
        .hw_out_parity     (hw_out_parity[4]),
        .hw_out_credit     (hw_out_credit[4]),
        .hw_in_valid       (hw_in_valid[4]),
        .hw_in_word        (hw_in_word[59:48]),
        .hw_in_mask        (hw_in_mask[39:32]),
        .hw_in_data        (hw_in_data[319:256]),
        .hw_in_parity      (hw_in_parity[4]),
        .hw_rec_out_valid    (hw_rec_out_valid[4]),
        .hw_rec_out_word     (hw_rec_out_word[59:48]),
        .hw_rec_out_mask     (hw_rec_out_mask[39:32]),
        .hw_rec_out_distance (hw_rec_out_distance[74:60]),
        .hw_rec_out_parity   (hw_rec_out_parity[4]),
        .hw_rec_out_credit   (hw_rec_out_credit[4]),
        .hw_rec_in_valid     (hw_rec_in_valid[4]),
        .hw_rec_in_word      (hw_rec_in_word[59:48]),
        .hw_rec_in_mask      (hw_rec_in_mask[39:32]),
        .hw_rec_in_distance  (hw_rec_in_distance[74:60]),
        .hw_rec_in_parity    (hw_rec_in_parity[4]),
        .hr_req_out_valid  (hr_req_out_valid[4]),
        .hr_req_out_word   (hr_req_out_word[59:48]),
        .hr_req_out_mask   (hr_req_out_mask[39:32]),
        .hr_req_out_tag    (hr_req_out_tag[24:20]),
        .hr_req_out_piece  (hr_req_out_piece[4]),
        .hr_req_out_parity (hr_req_out_parity[4]),
        .hr_req_out_credit (hr_req_out_credit[4]),
        .hr_req_in_valid   (hr_req_in_valid[4]),
        .hr_req_in_word    (hr_req_in_word[59:48]),
        .hr_req_in_mask    (hr_req_in_mask[39:32]),
        .hr_req_in_source  (hr_req_in_source[14:12]),
        .hr_req_in_tag     (hr_req_in_tag[24:20]),
        .hr_req_in_piece   (hr_req_in_piece[4]),
        .hr_req_in_parity  (hr_req_in_parity[4]),
        .hr_rep_out_valid  (hr_rep_out_valid[4]),
        .hr_rep_out_dest   (hr_rep_out_dest[14:12]),
        .hr_rep_out_tag    (hr_rep_out_tag[24:20]),
        .hr_rep_out_void   (hr_rep_out_void[4]),
        .hr_rep_out_parity (hr_rep_out_parity[4]),
        .hr_rep_out_data   (hr_rep_out_data[319:256]),
        .hr_rep_out_piece    (hr_rep_out_piece[4]),
        .hr_rep_out_redirect (hr_rep_out_redirect[4]),
        .hr_rep_out_distance (hr_rep_out_distance[74:60]),
        .hr_rep_out_moved    (hr_rep_out_moved[39:32]),
        .hr_rep_out_credit (hr_rep_out_credit[4]),
        .hr_rep_in_valid   (hr_rep_in_valid[4]),
        .hr_rep_in_tag     (hr_rep_in_tag[24:20]),
        .hr_rep_in_void    (hr_rep_in_void[4]),
        .hr_rep_in_parity  (hr_rep_in_parity[4]),
        .hr_rep_in_data    (hr_rep_in_data[319:256]),
        .hr_rep_in_piece     (hr_rep_in_piece[4]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[4]),
        .hr_rep_in_distance  (hr_rep_in_distance[74:60]),
        .hr_rep_in_moved     (hr_rep_in_moved[39:32]),
        .ht_out_valid      (ht_out_valid[4]),
        .ht_out_data       (ht_out_data[319:256]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd4),
        .er_done           (er_done[4]),
        .er_fail           (er_fail[4])
    );

    lane_group u_group5 (
        .clk               (clk),
        .rst_n             (reset_group_n[5]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[95:80]),
        .scan_out          (scan_out[95:80]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[191:160]),
        .rr_valid          (rr_valid[23:20]),
        .rr_len            (rr_len[215:180]),
        .rr_dist           (rr_dist[359:300]),
        .rr_refill         (rr_refill[47:40]),
        .rr_eob            (rr_eob[23:20]),
        .rr_err            (rr_err[47:40]),
        .ro_valid          (ro_valid[5]),
        .ro_first          (ro_first[5]),
        .ro_mask           (ro_mask[23:20]),
        .ro_base           (ro_base[95:80]),
        .ro_credit         (ro_credit[23:20]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[5]),
        .hw_out_word       (hw_out_word[71:60]),
        .hw_out_mask       (hw_out_mask[47:40]),
        .hw_out_data       (hw_out_data[383:320]),
        .hw_out_parity     (hw_out_parity[5]),
        .hw_out_credit     (hw_out_credit[5]),
        .hw_in_valid       (hw_in_valid[5]),
        .hw_in_word        (hw_in_word[71:60]),
        .hw_in_mask        (hw_in_mask[47:40]),
        .hw_in_data        (hw_in_data[383:320]),
        .hw_in_parity      (hw_in_parity[5]),
        .hw_rec_out_valid    (hw_rec_out_valid[5]),
        .hw_rec_out_word     (hw_rec_out_word[71:60]),
        .hw_rec_out_mask     (hw_rec_out_mask[47:40]),
        .hw_rec_out_distance (hw_rec_out_distance[89:75]),
        .hw_rec_out_parity   (hw_rec_out_parity[5]),
        .hw_rec_out_credit   (hw_rec_out_credit[5]),
        .hw_rec_in_valid     (hw_rec_in_valid[5]),
        .hw_rec_in_word      (hw_rec_in_word[71:60]),
        .hw_rec_in_mask      (hw_rec_in_mask[47:40]),
        .hw_rec_in_distance  (hw_rec_in_distance[89:75]),
        .hw_rec_in_parity    (hw_rec_in_parity[5]),
        .hr_req_out_valid  (hr_req_out_valid[5]),
        .hr_req_out_word   (hr_req_out_word[71:60]),
        .hr_req_out_mask   (hr_req_out_mask[47:40]),
        .hr_req_out_tag    (hr_req_out_tag[29:25]),
        .hr_req_out_piece  (hr_req_out_piece[5]),
        .hr_req_out_parity (hr_req_out_parity[5]),
        .hr_req_out_credit (hr_req_out_credit[5]),
        .hr_req_in_valid   (hr_req_in_valid[5]),
        .hr_req_in_word    (hr_req_in_word[71:60]),
        .hr_req_in_mask    (hr_req_in_mask[47:40]),
        .hr_req_in_source  (hr_req_in_source[17:15]),
        .hr_req_in_tag     (hr_req_in_tag[29:25]),
        .hr_req_in_piece   (hr_req_in_piece[5]),
        .hr_req_in_parity  (hr_req_in_parity[5]),
        .hr_rep_out_valid  (hr_rep_out_valid[5]),
        .hr_rep_out_dest   (hr_rep_out_dest[17:15]),
        .hr_rep_out_tag    (hr_rep_out_tag[29:25]),
        .hr_rep_out_void   (hr_rep_out_void[5]),
        .hr_rep_out_parity (hr_rep_out_parity[5]),
        .hr_rep_out_data   (hr_rep_out_data[383:320]),
        .hr_rep_out_piece    (hr_rep_out_piece[5]),
        .hr_rep_out_redirect (hr_rep_out_redirect[5]),
        .hr_rep_out_distance (hr_rep_out_distance[89:75]),
        .hr_rep_out_moved    (hr_rep_out_moved[47:40]),
        .hr_rep_out_credit (hr_rep_out_credit[5]),
        .hr_rep_in_valid   (hr_rep_in_valid[5]),
        .hr_rep_in_tag     (hr_rep_in_tag[29:25]),
        .hr_rep_in_void    (hr_rep_in_void[5]),
        .hr_rep_in_parity  (hr_rep_in_parity[5]),
        .hr_rep_in_data    (hr_rep_in_data[383:320]),
        .hr_rep_in_piece     (hr_rep_in_piece[5]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[5]),
        .hr_rep_in_distance  (hr_rep_in_distance[89:75]),
        .hr_rep_in_moved     (hr_rep_in_moved[47:40]),
        .ht_out_valid      (ht_out_valid[5]),
        .ht_out_data       (ht_out_data[383:320]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd5),
        .er_done           (er_done[5]),
        .er_fail           (er_fail[5])
    );

    lane_group u_group6 (
        .clk               (clk),
        .rst_n             (reset_group_n[6]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[111:96]),
        .scan_out          (scan_out[111:96]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[223:192]),
        .rr_valid          (rr_valid[27:24]),
        .rr_len            (rr_len[251:216]),
        .rr_dist           (rr_dist[419:360]),
        .rr_refill         (rr_refill[55:48]),
        .rr_eob            (rr_eob[27:24]),
        .rr_err            (rr_err[55:48]),
        .ro_valid          (ro_valid[6]),
        .ro_first          (ro_first[6]),
        .ro_mask           (ro_mask[27:24]),
        .ro_base           (ro_base[111:96]),
        .ro_credit         (ro_credit[27:24]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[6]),
        .hw_out_word       (hw_out_word[83:72]),
        .hw_out_mask       (hw_out_mask[55:48]),
        .hw_out_data       (hw_out_data[447:384]),
        .hw_out_parity     (hw_out_parity[6]),
        .hw_out_credit     (hw_out_credit[6]),
        .hw_in_valid       (hw_in_valid[6]),
        .hw_in_word        (hw_in_word[83:72]),
        .hw_in_mask        (hw_in_mask[55:48]),
        .hw_in_data        (hw_in_data[447:384]),
        .hw_in_parity      (hw_in_parity[6]),
        .hw_rec_out_valid    (hw_rec_out_valid[6]),
        .hw_rec_out_word     (hw_rec_out_word[83:72]),
        .hw_rec_out_mask     (hw_rec_out_mask[55:48]),
        .hw_rec_out_distance (hw_rec_out_distance[104:90]),
        .hw_rec_out_parity   (hw_rec_out_parity[6]),
        .hw_rec_out_credit   (hw_rec_out_credit[6]),
        .hw_rec_in_valid     (hw_rec_in_valid[6]),
        .hw_rec_in_word      (hw_rec_in_word[83:72]),
        .hw_rec_in_mask      (hw_rec_in_mask[55:48]),
        .hw_rec_in_distance  (hw_rec_in_distance[104:90]),
        .hw_rec_in_parity    (hw_rec_in_parity[6]),
        .hr_req_out_valid  (hr_req_out_valid[6]),
        .hr_req_out_word   (hr_req_out_word[83:72]),
        .hr_req_out_mask   (hr_req_out_mask[55:48]),
        .hr_req_out_tag    (hr_req_out_tag[34:30]),
        .hr_req_out_piece  (hr_req_out_piece[6]),
        .hr_req_out_parity (hr_req_out_parity[6]),
        .hr_req_out_credit (hr_req_out_credit[6]),
        .hr_req_in_valid   (hr_req_in_valid[6]),
        .hr_req_in_word    (hr_req_in_word[83:72]),
        .hr_req_in_mask    (hr_req_in_mask[55:48]),
        .hr_req_in_source  (hr_req_in_source[20:18]),
        .hr_req_in_tag     (hr_req_in_tag[34:30]),
        .hr_req_in_piece   (hr_req_in_piece[6]),
        .hr_req_in_parity  (hr_req_in_parity[6]),
        .hr_rep_out_valid  (hr_rep_out_valid[6]),
        .hr_rep_out_dest   (hr_rep_out_dest[20:18]),
        .hr_rep_out_tag    (hr_rep_out_tag[34:30]),
        .hr_rep_out_void   (hr_rep_out_void[6]),
        .hr_rep_out_parity (hr_rep_out_parity[6]),
        .hr_rep_out_data   (hr_rep_out_data[447:384]),
        .hr_rep_out_piece    (hr_rep_out_piece[6]),
        .hr_rep_out_redirect (hr_rep_out_redirect[6]),
        .hr_rep_out_distance (hr_rep_out_distance[104:90]),
        .hr_rep_out_moved    (hr_rep_out_moved[55:48]),
        .hr_rep_out_credit (hr_rep_out_credit[6]),
        .hr_rep_in_valid   (hr_rep_in_valid[6]),
        .hr_rep_in_tag     (hr_rep_in_tag[34:30]),
        .hr_rep_in_void    (hr_rep_in_void[6]),
        .hr_rep_in_parity  (hr_rep_in_parity[6]),
        .hr_rep_in_data    (hr_rep_in_data[447:384]),
        .hr_rep_in_piece     (hr_rep_in_piece[6]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[6]),
        .hr_rep_in_distance  (hr_rep_in_distance[104:90]),
        .hr_rep_in_moved     (hr_rep_in_moved[55:48]),
        .ht_out_valid      (ht_out_valid[6]),
        .ht_out_data       (ht_out_data[447:384]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd6),
        .er_done           (er_done[6]),
        .er_fail           (er_fail[6])
    );

    lane_group u_group7 (
        .clk               (clk),
        .rst_n             (reset_group_n[7]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[127:112]),
        .scan_out          (scan_out[127:112]),
        .rf_word           (rf_word),
        .rf_sel            (rf_sel[255:224]),
        .rr_valid          (rr_valid[31:28]),
        .rr_len            (rr_len[287:252]),
        .rr_dist           (rr_dist[479:420]),
        .rr_refill         (rr_refill[63:56]),
        .rr_eob            (rr_eob[31:28]),
        .rr_err            (rr_err[63:56]),
        .ro_valid          (ro_valid[7]),
        .ro_first          (ro_first[7]),
        .ro_mask           (ro_mask[31:28]),
        .ro_base           (ro_base[127:112]),
        .ro_credit         (ro_credit[31:28]),
        .tw_valid          (tw_valid),
        .tw_op             (tw_op),
        .tw_addr           (tw_addr),
        .tw_data           (tw_data),
        .hw_out_valid      (hw_out_valid[7]),
        .hw_out_word       (hw_out_word[95:84]),
        .hw_out_mask       (hw_out_mask[63:56]),
        .hw_out_data       (hw_out_data[511:448]),
        .hw_out_parity     (hw_out_parity[7]),
        .hw_out_credit     (hw_out_credit[7]),
        .hw_in_valid       (hw_in_valid[7]),
        .hw_in_word        (hw_in_word[95:84]),
        .hw_in_mask        (hw_in_mask[63:56]),
        .hw_in_data        (hw_in_data[511:448]),
        .hw_in_parity      (hw_in_parity[7]),
        .hw_rec_out_valid    (hw_rec_out_valid[7]),
        .hw_rec_out_word     (hw_rec_out_word[95:84]),
        .hw_rec_out_mask     (hw_rec_out_mask[63:56]),
        .hw_rec_out_distance (hw_rec_out_distance[119:105]),
        .hw_rec_out_parity   (hw_rec_out_parity[7]),
        .hw_rec_out_credit   (hw_rec_out_credit[7]),
        .hw_rec_in_valid     (hw_rec_in_valid[7]),
        .hw_rec_in_word      (hw_rec_in_word[95:84]),
        .hw_rec_in_mask      (hw_rec_in_mask[63:56]),
        .hw_rec_in_distance  (hw_rec_in_distance[119:105]),
        .hw_rec_in_parity    (hw_rec_in_parity[7]),
        .hr_req_out_valid  (hr_req_out_valid[7]),
        .hr_req_out_word   (hr_req_out_word[95:84]),
        .hr_req_out_mask   (hr_req_out_mask[63:56]),
        .hr_req_out_tag    (hr_req_out_tag[39:35]),
        .hr_req_out_piece  (hr_req_out_piece[7]),
        .hr_req_out_parity (hr_req_out_parity[7]),
        .hr_req_out_credit (hr_req_out_credit[7]),
        .hr_req_in_valid   (hr_req_in_valid[7]),
        .hr_req_in_word    (hr_req_in_word[95:84]),
        .hr_req_in_mask    (hr_req_in_mask[63:56]),
        .hr_req_in_source  (hr_req_in_source[23:21]),
        .hr_req_in_tag     (hr_req_in_tag[39:35]),
        .hr_req_in_piece   (hr_req_in_piece[7]),
        .hr_req_in_parity  (hr_req_in_parity[7]),
        .hr_rep_out_valid  (hr_rep_out_valid[7]),
        .hr_rep_out_dest   (hr_rep_out_dest[23:21]),
        .hr_rep_out_tag    (hr_rep_out_tag[39:35]),
        .hr_rep_out_void   (hr_rep_out_void[7]),
        .hr_rep_out_parity (hr_rep_out_parity[7]),
        .hr_rep_out_data   (hr_rep_out_data[511:448]),
        .hr_rep_out_piece    (hr_rep_out_piece[7]),
        .hr_rep_out_redirect (hr_rep_out_redirect[7]),
        .hr_rep_out_distance (hr_rep_out_distance[119:105]),
        .hr_rep_out_moved    (hr_rep_out_moved[63:56]),
        .hr_rep_out_credit (hr_rep_out_credit[7]),
        .hr_rep_in_valid   (hr_rep_in_valid[7]),
        .hr_rep_in_tag     (hr_rep_in_tag[39:35]),
        .hr_rep_in_void    (hr_rep_in_void[7]),
        .hr_rep_in_parity  (hr_rep_in_parity[7]),
        .hr_rep_in_data    (hr_rep_in_data[511:448]),
        .hr_rep_in_piece     (hr_rep_in_piece[7]),
        .hr_rep_in_redirect  (hr_rep_in_redirect[7]),
        .hr_rep_in_distance  (hr_rep_in_distance[119:105]),
        .hr_rep_in_moved     (hr_rep_in_moved[63:56]),
        .ht_out_valid      (ht_out_valid[7]),
        .ht_out_data       (ht_out_data[511:448]),
        .ht_ptr            (ht_ptr),
        .ht_parity         (ht_parity),
        .ht_owner          (3'd7),
        .er_done           (er_done[7]),
        .er_fail           (er_fail[7])
    );

endmodule
