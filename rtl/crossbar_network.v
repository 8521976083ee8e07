// One network of the history crossbar. Every source has a two-entry queue
// whose head goes to the destination it names; each destination takes one
// head a cycle, round-robin among the sources that target it, into its
// output register. A credit pulse goes back to the source for every entry
// that leaves its queue.
module crossbar_network #(
    parameter WIDTH = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire [7:0]         in_valid,
    input  wire [23:0]        in_dest,
    input  wire [8*WIDTH-1:0] in_payload,
    output reg  [7:0]         in_credit,
    output wire [7:0]         out_valid,
    output wire [23:0]        out_source,
    output wire [8*WIDTH-1:0] out_payload
);

    wire [7:0]         head_valid;
    wire [63:0]        head_dest;
    wire [8*WIDTH-1:0] head_payload;
    wire [63:0]        grant;
    wire [7:0]         pop;

    // source queues
    // The destination is decoded before the queue and kept in a queue of its
    // own, so the arbiters see a one-hot request from a lightly loaded head
    // select rather than the one that steers the whole payload.
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_source
            wire       dest_full;
            wire [1:0] dest_count;
            wire       payload_valid;
            wire       payload_full;
            wire [1:0] payload_count;

            dcmp_fifo #(
                .WIDTH      (8),
                .DEPTH      (2),
                .COUNT_BITS (2)
            ) u_dest_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (1'b0),
                .push      (in_valid[s]),
                .push_data (8'd1 << in_dest[3*s +: 3]),
                .pop       (pop[s]),
                .head_data (head_dest[8*s +: 8]),
                .not_empty (head_valid[s]),
                .full      (dest_full),
                .count     (dest_count)
            );

            dcmp_fifo #(
                .WIDTH      (WIDTH),
                .DEPTH      (2),
                .COUNT_BITS (2)
            ) u_payload_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (1'b0),
                .push      (in_valid[s]),
                .push_data (in_payload[WIDTH*s +: WIDTH]),
                .pop       (pop[s]),
                .head_data (head_payload[WIDTH*s +: WIDTH]),
                .not_empty (payload_valid),
                .full      (payload_full),
                .count     (payload_count)
            );

            assign pop[s] = grant[s] | grant[8+s] | grant[16+s] | grant[24+s]
                          | grant[32+s] | grant[40+s] | grant[48+s] | grant[56+s];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            in_credit <= 8'd0;
        else
            in_credit <= pop;
    end

    // destination arbiters and output registers
    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dest
            wire [7:0]       request;
            wire [7:0]       masked;
            wire [7:0]       first_masked;
            wire [7:0]       first_any;
            wire [7:0]       winner;
            wire             deliver;
            wire             bank_clk;
            reg  [7:0]       priority_mask;
            reg  [WIDTH-1:0] selected;
            reg  [2:0]       selected_source;
            reg              valid_q;
            reg  [WIDTH-1:0] payload_q;
            reg  [2:0]       source_q;
            integer          i;

            assign request = head_valid & {head_dest[56+d], head_dest[48+d], head_dest[40+d], head_dest[32+d],
                                           head_dest[24+d], head_dest[16+d], head_dest[8+d], head_dest[d]};
            assign masked = request & priority_mask;
            assign first_masked = masked & (~masked + 8'd1);
            assign first_any = request & (~request + 8'd1);
            assign winner = (|masked) ? first_masked : first_any;
            assign grant[8*d +: 8] = winner;
            assign deliver = |request;

            // round-robin pointer
            // The mask keeps the sources above the last winner; after
            // source 7 wins it is empty and the lowest request wins next.
            always @(posedge clk) begin
                if (!rst_n)
                    priority_mask <= 8'hff;
                else if (deliver)
                    priority_mask <= ~({winner[6:0], 1'b0} - 8'd1);
            end

            // winner select
            always @(*) begin
                selected = {WIDTH{1'b0}};
                selected_source = 3'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    selected = selected | ({WIDTH{winner[i]}} & head_payload[WIDTH*i +: WIDTH]);
                    selected_source = selected_source | ({3{winner[i]}} & i[2:0]);
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= deliver;
            end

            dcmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (deliver),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                payload_q <= selected;
                source_q <= selected_source;
            end

            assign out_valid[d] = valid_q;
            assign out_payload[WIDTH*d +: WIDTH] = payload_q;
            assign out_source[3*d +: 3] = source_q;
        end
    endgenerate

endmodule
