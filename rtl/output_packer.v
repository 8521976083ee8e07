// Output packer. Each owner group queues its retired words in a two-entry
// FIFO, and the packer takes them back in tile order, four a cycle, as one
// 32-byte beat from owners 0 to 3 or 4 to 7 in turn. Beats go through a
// credit-counted FIFO to the skid stage at the east edge, and each tile's
// end comes back from there as pk_done once its last beat has transferred.
// A formed beat is written straight into that FIFO, with no register of its
// own in between.
module output_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_in_n,
    input  wire         scan_en,

    input  wire [7:0]   ht_out_valid,
    input  wire [511:0] ht_out_data,
    output wire [12:0]  ht_ptr,
    output wire         ht_parity,

    input  wire         pk_start,
    input  wire [42:0]  pk_base,
    input  wire [15:0]  pk_size,
    input  wire         pk_parity,
    input  wire         pk_abort,
    output wire         pk_taken,
    output wire         pk_done,
    output wire [15:0]  pk_bytes,

    output wire         l2_valid,
    input  wire         l2_ready,
    output wire [42:0]  l2_addr,
    output wire [31:0]  l2_strb,
    output wire [255:0] l2_data
);

    localparam BEAT_CREDITS = 3;

    wire [7:0]   head_valid;
    wire [511:0] head_data;
    wire [7:0]   owner_pop;
    wire         heads_ready;
    wire         form;
    wire         end_add;
    wire         send_marker;
    wire         send;
    wire         is_last;
    wire [255:0] beat_words;
    wire [31:0]  beat_strb;
    wire [255:0] beat_data;
    wire         beat_credit;
    wire         sent_valid;
    wire         sent_end;
    wire [15:0]  sent_total;
    wire         tile_clk;
    wire         address_clk;

    reg          accepting;
    reg          active;
    reg          side;
    reg          end_pending;
    reg  [2:0]   end_count;
    reg  [10:0]  beats_left;
    reg  [1:0]   credits;
    reg  [42:0]  address;
    reg  [31:0]  last_strb;
    reg  [5:0]   last_bytes;
    reg  [12:2]  pointer;
    reg          parity;

    reg          taken_q;
    reg          done_q;
    reg  [15:0]  bytes_q;

    // owner FIFOs
    // An owner runs at most two words ahead of the pointer it sees, and that
    // pointer lags ours, so two entries never overflow.
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_owner
            wire       owner_full;
            wire [1:0] owner_count;

            dcmp_fifo #(
                .WIDTH      (64),
                .DEPTH      (2),
                .COUNT_BITS (2)
            ) u_words (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .clear     (pk_abort),
                .push      (ht_out_valid[g] & accepting),
                .push_data (ht_out_data[64*g +: 64]),
                .pop       (owner_pop[g]),
                .head_data (head_data[64*g +: 64]),
                .not_empty (head_valid[g]),
                .full      (owner_full),
                .count     (owner_count)
            );

            assign owner_pop[g] = form & (side == g[2]);
        end
    endgenerate

    // beat formation
    assign heads_ready = side ? (&head_valid[7:4]) : (&head_valid[3:0]);
    assign form = active & ~end_pending & (credits != 2'd0) & heads_ready;
    assign end_add = pk_abort & active & ~(form & is_last);
    assign send_marker = end_pending & (credits != 2'd0);
    assign send = form | send_marker;
    assign is_last = (beats_left == 11'd1);

    assign beat_words = side ? head_data[511:256] : head_data[255:0];
    assign beat_strb = is_last ? last_strb : 32'hffff_ffff;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_byte
            assign beat_data[8*b +: 8] = beat_words[8*b +: 8] & {8{beat_strb[b]}};
        end
    endgenerate

    // tile state
    always @(posedge clk) begin
        if (!rst_n) begin
            accepting <= 1'b0;
            active <= 1'b0;
            end_pending <= 1'b0;
            end_count <= 3'd0;
            side <= 1'b0;
            beats_left <= 11'd0;
            pointer <= 11'd0;
            parity <= 1'b0;
        end else begin
            if (pk_start)
                accepting <= 1'b1;
            else if (pk_abort)
                accepting <= 1'b0;

            if (pk_start)
                active <= 1'b1;
            else if (pk_abort || (form && is_last))
                active <= 1'b0;

            // An abort after the last beat was formed needs no marker,
            // since that beat already ends the tile. We count the markers,
            // because one can still wait for a credit while the next tile is
            // started and aborted (at most four, one per open tile), and keep
            // end_pending as a flop of its own for the beat formation.
            if (end_add && !send_marker)
                end_count <= end_count + 3'd1;
            else if (send_marker && !end_add)
                end_count <= end_count - 3'd1;

            end_pending <= end_add | (end_count[2:1] != 2'd0) | (end_pending & ~send_marker);

            if (pk_start) begin
                side <= 1'b0;
                beats_left <= pk_size[15:5] + (pk_size[4:0] != 5'd0);
                pointer <= 11'd0;
                parity <= pk_parity;
            end else if (form) begin
                side <= ~side;
                beats_left <= beats_left - 11'd1;
                pointer <= pointer + 11'd1;
            end
        end
    end

    dcmp_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (pk_start),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always @(posedge tile_clk) begin
        last_bytes <= (pk_size[4:0] == 5'd0) ? 6'd32 : {1'b0, pk_size[4:0]};
        last_strb <= (pk_size[4:0] == 5'd0) ? 32'hffff_ffff : ((32'd1 << pk_size[4:0]) - 32'd1);
    end

    dcmp_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (pk_start | form),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk)
        address <= pk_start ? pk_base : address + 43'd1;

    assign ht_ptr = {pointer, 2'b00};
    assign ht_parity = parity;

    // beat credits
    always @(posedge clk) begin
        if (!rst_n)
            credits <= BEAT_CREDITS;
        else
            credits <= credits - {1'b0, send} + {1'b0, beat_credit};
    end

    l2_skid #(
        .DEPTH (BEAT_CREDITS)
    ) u_l2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .reset_in_n  (reset_in_n),
        .scan_en     (scan_en),
        .push_valid  (send),
        .push_addr   (address),
        .push_data   (beat_data),
        .push_end    (send_marker | is_last),
        .push_bytes  (send_marker ? 6'd0 : (is_last ? last_bytes : 6'd32)),
        .push_credit (beat_credit),
        .sent_valid  (sent_valid),
        .sent_end    (sent_end),
        .sent_total  (sent_total),
        .l2_valid    (l2_valid),
        .l2_ready    (l2_ready),
        .l2_addr     (l2_addr),
        .l2_strb     (l2_strb),
        .l2_data     (l2_data)
    );

    // tile completion
    always @(posedge clk) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            taken_q <= form & is_last;
            done_q <= sent_valid & sent_end;
        end
    end

    always @(posedge clk)
        bytes_q <= sent_total;

    assign pk_taken = taken_q;
    assign pk_done = done_q;
    assign pk_bytes = bytes_q;

endmodule
