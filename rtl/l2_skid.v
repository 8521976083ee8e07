// L2 output stage at the east edge. Beats from the packer land in a
// credit-counted FIFO and move into a two-entry skid stage (output register
// plus skid register) whose flops drive the l2_ ports directly. l2_ready
// reaches only the load enables of that stage, and every transfer is
// reported back to the packer a cycle later with the beat's byte count.
module l2_skid #(
    parameter DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_in_n,
    input  wire         scan_en,

    input  wire         push_valid,
    input  wire [42:0]  push_addr,
    input  wire [31:0]  push_strb,
    input  wire [255:0] push_data,
    input  wire         push_end,
    input  wire [5:0]   push_bytes,
    output reg          push_credit,

    output wire         sent_valid,
    output wire         sent_end,
    output wire [5:0]   sent_bytes,

    output wire         l2_valid,
    input  wire         l2_ready,
    output wire [42:0]  l2_addr,
    output wire [31:0]  l2_strb,
    output wire [255:0] l2_data
);

    localparam BEAT_BITS = 43 + 32 + 256 + 1 + 6;

    wire [BEAT_BITS-1:0] head;
    wire                 beat_valid;
    wire                 head_marker;
    wire                 fifo_full;
    wire [2:0]           fifo_count;
    wire                 marker_valid;
    wire                 marker_full;
    wire [2:0]           marker_count;
    wire                 pop_beat;
    wire                 pop_marker;
    wire                 clear_now;
    wire                 out_take;
    wire                 out_fill;
    wire                 out_clk;
    wire                 skid_clk;

    reg                  hold;
    reg                  out_valid;
    reg  [BEAT_BITS-1:0] out_beat;
    reg                  skid_valid;
    reg  [BEAT_BITS-1:0] skid_beat;

    // beat FIFO
    // A zero byte count marks the end of an aborted tile and carries no
    // beat. The marker bit has a FIFO of its own so that the pop decision,
    // which feeds the output clock gate, does not wait on the wide head
    // select. A marker leaves only once the skid stage is empty, so it is
    // reported after every beat in front of it.
    dcmp_fifo #(
        .WIDTH      (BEAT_BITS),
        .DEPTH      (DEPTH),
        .COUNT_BITS (3)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (push_valid),
        .push_data ({push_bytes, push_end, push_data, push_strb, push_addr}),
        .pop       (pop_beat | pop_marker),
        .head_data (head),
        .not_empty (beat_valid),
        .full      (fifo_full),
        .count     (fifo_count)
    );

    dcmp_fifo #(
        .WIDTH      (1),
        .DEPTH      (DEPTH),
        .COUNT_BITS (3)
    ) u_marker_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .clear     (1'b0),
        .push      (push_valid),
        .push_data (push_bytes == 6'd0),
        .pop       (pop_beat | pop_marker),
        .head_data (head_marker),
        .not_empty (marker_valid),
        .full      (marker_full),
        .count     (marker_count)
    );

    assign pop_beat = marker_valid & ~head_marker & ~skid_valid & ~clear_now;
    assign pop_marker = marker_valid & head_marker & ~out_valid & ~skid_valid & ~clear_now;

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

    // skid stage
    assign out_take = l2_ready | ~out_valid;
    assign out_fill = skid_valid | pop_beat;

    always @(posedge clk) begin
        if (clear_now) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_take)
                out_valid <= out_fill;
            skid_valid <= ~out_take & out_fill;
        end
    end

    dcmp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_take & out_fill),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk)
        out_beat <= skid_valid ? skid_beat : head;

    dcmp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (pop_beat),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk)
        skid_beat <= head;

    assign l2_valid = out_valid;
    assign {l2_data, l2_strb, l2_addr} = out_beat[BEAT_BITS-8:0];

    // transfer reports
    // l2_ready goes nowhere else, so a transfer is recovered a cycle later:
    // the stage held one beat less than it had plus what it took in.
    reg       active_last;
    reg [1:0] occupancy_last;
    reg       pop_beat_last;
    reg       pop_marker_last;
    reg       end_last;
    reg [5:0] bytes_last;

    wire [1:0] occupancy;
    wire [1:0] drained;
    wire       transferred;

    assign occupancy = {1'b0, out_valid} + {1'b0, skid_valid};

    always @(posedge clk) begin
        active_last <= ~clear_now;
        occupancy_last <= occupancy;
        pop_beat_last <= pop_beat;
        pop_marker_last <= pop_marker;
        end_last <= out_beat[BEAT_BITS-7];
        bytes_last <= out_beat[BEAT_BITS-1 -: 6];
    end

    assign drained = occupancy_last + {1'b0, pop_beat_last} - occupancy;
    assign transferred = active_last & (drained == 2'd1);

    assign sent_valid = transferred | (active_last & pop_marker_last);
    assign sent_end = transferred ? end_last : 1'b1;
    assign sent_bytes = transferred ? bytes_last : 6'd0;

endmodule
