// Synchronous FIFO in flops. Each entry has its own clock gate, opened
// only in the cycle that writes it.
module dcmp_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter COUNT_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  clear,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head_data,
    output wire                  not_empty,
    output wire                  full,
    output reg  [COUNT_BITS-1:0] count
);

    localparam INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    reg  [WIDTH-1:0]      entry [0:DEPTH-1];
    reg  [INDEX_BITS-1:0] write_index;
    reg  [INDEX_BITS-1:0] read_index;
    wire                  do_push;
    wire                  do_pop;

    assign do_push = push & ~full;
    assign do_pop = pop & not_empty;
    assign not_empty = (count != 0);
    assign full = (count == DEPTH);
    assign head_data = entry[read_index];

    // pointers and count
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            write_index <= 0;
            read_index <= 0;
            count <= 0;
        end else begin
            if (do_push)
                write_index <= (write_index == DEPTH - 1) ? 0 : write_index + 1'b1;
            if (do_pop)
                read_index <= (read_index == DEPTH - 1) ? 0 : read_index + 1'b1;
            count <= count + do_push - do_pop;
        end
    end

    // storage
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire entry_clk;

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (do_push && write_index == i),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry[i] <= push_data;
        end
    endgenerate

endmodule
