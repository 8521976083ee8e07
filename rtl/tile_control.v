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
    input  wire         ps_err_valid,
    input  wire [3:0]   ps_err_code,
    input  wire         ps_busy
);

endmodule
