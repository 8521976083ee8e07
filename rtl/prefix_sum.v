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

endmodule
