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
    output reg  [3:0]   wf_pop,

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

endmodule
