// One network of the history crossbar. Every source has a queue of DEPTH
// entries, and each destination grants one source a cycle, round-robin among
// those whose head names it. The grant is worked out a cycle ahead, from the
// heads that the queues will show after this cycle's pushes and pops, so a
// granted head goes from its queue through one select straight to the lane
// group, whose port register catches it. A credit pulse goes back to the
// source for every entry that leaves its queue.
module crossbar_network #(
    parameter WIDTH = 8,
    parameter DEPTH = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire [7:0]         in_valid,
    input  wire [23:0]        in_dest,
    input  wire [8*WIDTH-1:0] in_payload,
    output wire [7:0]         in_credit,
    output wire [7:0]         out_valid,
    output wire [23:0]        out_source,
    output wire [8*WIDTH-1:0] out_payload
);

    localparam INDEX_BITS = $clog2(DEPTH);

    wire [8*WIDTH-1:0] head_payload;
    wire [63:0]        next_dest;
    wire [63:0]        next_grant;
    reg  [63:0]        grant;
    wire [7:0]         pop;

    // source queues
    genvar s;
    genvar e;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_source
            reg  [WIDTH-1:0]      payload [0:DEPTH-1];
            reg  [7:0]            dest [0:DEPTH-1];
            reg  [INDEX_BITS-1:0] read_index;
            reg  [INDEX_BITS-1:0] write_index;
            reg  [INDEX_BITS:0]   count;
            wire [INDEX_BITS-1:0] second_index;
            wire [7:0]            incoming_dest;
            wire [7:0]            stay_dest;

            assign pop[s] = grant[s] | grant[8+s] | grant[16+s] | grant[24+s]
                          | grant[32+s] | grant[40+s] | grant[48+s] | grant[56+s];
            assign head_payload[WIDTH*s +: WIDTH] = payload[read_index];
            assign second_index = read_index + 1'b1;
            assign incoming_dest = in_valid[s] ? (8'd1 << in_dest[3*s +: 3]) : 8'd0;

            // the head after this cycle: the same one, the one behind a popped head, or the arrival
            assign stay_dest = (count != 0) ? dest[read_index] : incoming_dest;
            assign next_dest[8*s +: 8] = pop[s] ? ((count > 1) ? dest[second_index] : incoming_dest) : stay_dest;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_index <= 0;
                    write_index <= 0;
                    count <= 0;
                end else begin
                    if (in_valid[s])
                        write_index <= write_index + 1'b1;
                    if (pop[s])
                        read_index <= read_index + 1'b1;
                    count <= count + in_valid[s] - pop[s];
                end
            end

            for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
                wire entry_clk;

                dcmp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (in_valid[s] && write_index == e),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    payload[e] <= in_payload[WIDTH*s +: WIDTH];
                    dest[e] <= incoming_dest;
                end
            end
        end
    endgenerate

    assign in_credit = pop;

    always @(posedge clk) begin
        if (!rst_n)
            grant <= 64'd0;
        else
            grant <= next_grant;
    end

    // destination arbiters and output selects
    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dest
            wire [7:0]       request;
            wire [7:0]       masked;
            wire [7:0]       first_masked;
            wire [7:0]       first_any;
            wire [7:0]       winner;
            reg  [7:0]       priority_mask;
            reg  [WIDTH-1:0] selected;
            reg  [2:0]       selected_source;
            integer          i;

            assign request = {next_dest[56+d], next_dest[48+d], next_dest[40+d], next_dest[32+d],
                              next_dest[24+d], next_dest[16+d], next_dest[8+d], next_dest[d]};
            assign masked = request & priority_mask;
            assign first_masked = masked & (~masked + 8'd1);
            assign first_any = request & (~request + 8'd1);
            assign winner = (|masked) ? first_masked : first_any;
            assign next_grant[8*d +: 8] = winner;

            // round-robin pointer
            // The mask keeps the sources above the last winner; after
            // source 7 wins it is empty and the lowest request wins next.
            always @(posedge clk) begin
                if (!rst_n)
                    priority_mask <= 8'hff;
                else if (|request)
                    priority_mask <= ~({winner[6:0], 1'b0} - 8'd1);
            end

            always @(*) begin
                selected = {WIDTH{1'b0}};
                selected_source = 3'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    selected = selected | ({WIDTH{grant[8*d+i]}} & head_payload[WIDTH*i +: WIDTH]);
                    selected_source = selected_source | ({3{grant[8*d+i]}} & i[2:0]);
                end
            end

            assign out_valid[d] = |grant[8*d +: 8];
            assign out_payload[WIDTH*d +: WIDTH] = selected;
            assign out_source[3*d +: 3] = selected_source;
        end
    endgenerate

endmodule
