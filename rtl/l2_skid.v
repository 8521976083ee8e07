// L2 output stage at the east edge. Beats from the packer land in a
// credit-counted FIFO, and the output register behind it drives the l2_
// ports. l2_ready reaches only this stage: the output register's load, the
// FIFO's pop and the transfer report, which goes back to the packer a cycle
// later with the tile's byte count so far.
module l2_skid #(
    parameter DEPTH = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_in_n,
    input  wire         scan_en,

    input  wire         push_valid,
    input  wire [42:0]  push_addr,
    input  wire [255:0] push_data,
    input  wire         push_end,
    input  wire [5:0]   push_bytes,
    output reg          push_credit,

    output reg          sent_valid,
    output reg          sent_end,
    output reg  [15:0]  sent_total,

    output wire         l2_valid,
    input  wire         l2_ready,
    output wire [42:0]  l2_addr,
    output wire [31:0]  l2_strb,
    output wire [255:0] l2_data
);

    localparam BEAT_BITS = 6 + 1 + 256 + 43;

    wire [BEAT_BITS-1:0] head;
    wire                 head_valid;
    wire                 head_marker;
    wire                 pop_beat;
    wire                 pop_marker;
    wire                 clear_now;
    wire                 out_take;
    wire                 out_clk;

    reg                  hold;
    reg                  out_valid;
    reg                  out_end;
    reg  [5:0]           out_bytes;
    reg  [31:0]          out_strb_n;
    reg  [42:0]          out_addr_n;
    reg  [255:0]         out_data_n;

    // beat FIFO
    // A zero byte count marks the end of an aborted tile and carries no
    // beat. A marker leaves only once the output register is empty, so it
    // is reported after every beat in front of it.
    dcmp_fifo #(
        .WIDTH      (BEAT_BITS),
        .DEPTH      (DEPTH),
        .COUNT_BITS (2)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (push_valid),
        .push_data ({push_bytes, push_end, push_data, push_addr}),
        .pop       (pop_beat | pop_marker),
        .head_data (head),
        .not_empty (head_valid),
        .full      (),
        .count     ()
    );

    assign head_marker = head[BEAT_BITS-1 -: 6] == 6'd0;
    assign out_take = l2_ready | ~out_valid;
    assign pop_beat = head_valid & ~head_marker & out_take & ~clear_now;
    assign pop_marker = head_valid & head_marker & ~out_valid & ~clear_now;

    always @(posedge clk) begin
        if (!rst_n)
            push_credit <= 1'b0;
        else
            push_credit <= pop_beat | pop_marker;
    end

    // reset hold
    // The raw reset clears l2_valid at its first low edge, and the stage
    // stays cleared until the pipelined reset has reached it, so no beat of
    // the abandoned stream can slip out in between.
    always @(posedge clk) begin
        if (!reset_in_n)
            hold <= 1'b1;
        else if (!rst_n)
            hold <= 1'b0;
    end

    assign clear_now = ~reset_in_n | ~rst_n | hold;

    // output register
    always @(posedge clk) begin
        if (clear_now)
            out_valid <= 1'b0;
        else if (out_take)
            out_valid <= pop_beat;
    end

    dcmp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop_beat),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // Every beat but a tile's last is full, so the strobes follow from the
    // byte count. The port flops hold the beat inverted, since the kit's
    // flops have only a QN output and no inverter may sit between them and
    // the pins.
    always @(posedge out_clk) begin
        out_end <= head[BEAT_BITS-7];
        out_bytes <= head[BEAT_BITS-1 -: 6];
        out_strb_n <= head[BEAT_BITS-1] ? 32'd0 : ~((32'd1 << head[BEAT_BITS-2 -: 5]) - 32'd1);
        out_data_n <= ~head[298:43];
        out_addr_n <= ~head[42:0];
    end

    assign l2_valid = out_valid;
    assign l2_addr = ~out_addr_n;
    assign l2_strb = ~out_strb_n;
    assign l2_data = ~out_data_n;

    // transfer reports
    // The tile's byte count is summed here rather than in the packer, so
    // that only a registered total crosses the spine from the east edge.
    reg  [15:0] tile_sent;
    wire [15:0] sent_after = tile_sent + {10'd0, out_bytes};
    wire        transfer = out_valid & l2_ready;

    always @(posedge clk) begin
        if (clear_now) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= transfer | pop_marker;
        end
        sent_end <= pop_marker | out_end;
        sent_total <= pop_marker ? tile_sent : sent_after;
    end

    always @(posedge clk) begin
        if (!rst_n || pop_marker || (transfer && out_end))
            tile_sent <= 16'd0;
        else if (transfer)
            tile_sent <= sent_after;
    end

endmodule
