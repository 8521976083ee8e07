// Refill router alone: how the dealer treats words at the head of the word FIFO after a drop
`timescale 1ns / 1ps

module router_drop_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg  [3:0]   wf_count = 4'd0;
    reg  [1:0]   wf_seq = 2'd0;
    reg          tc_flush = 1'b0;
    reg          drop_valid = 1'b0;
    reg  [1:0]   drop_seq = 2'd0;
    wire [3:0]   wf_pop;
    wire [31:0]  ro_credit;
    wire [255:0] rf_word;
    wire [255:0] rf_sel;
    wire         rb_valid;
    wire         rb_first;
    wire         rb_final;
    wire [31:0]  rb_mask;
    wire [287:0] rb_len;
    wire [479:0] rb_dist;
    wire [63:0]  rb_err;
    wire         rt_block_end;
    wire         rt_tile_end;

    refill_router u_router (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .rr_valid       (32'd0),
        .rr_len         (288'd0),
        .rr_dist        (480'd0),
        .rr_refill      (64'd0),
        .rr_eob         (32'd0),
        .rr_err         (64'd0),
        .ro_credit      (ro_credit),
        .wf_count       (wf_count),
        .wf_words       ({8{32'h5a5a0000}}),
        .wf_seq         (wf_seq),
        .wf_pop         (wf_pop),
        .wf_closed      (1'b0),
        .rf_word        (rf_word),
        .rf_sel         (rf_sel),
        .rb_valid       (rb_valid),
        .rb_first       (rb_first),
        .rb_final       (rb_final),
        .rb_mask        (rb_mask),
        .rb_len         (rb_len),
        .rb_dist        (rb_dist),
        .rb_err         (rb_err),
        .tc_deal_start  (1'b0),
        .tc_deal_seq    (2'd0),
        .tc_deal_words  (16'd0),
        .tc_final_block (1'b0),
        .tc_stop        (1'b0),
        .tc_flush       (tc_flush),
        .drop_valid     (drop_valid),
        .drop_seq       (drop_seq),
        .rt_block_end   (rt_block_end),
        .rt_tile_end    (rt_tile_end)
    );

    integer errors = 0;

    // Inputs change half a cycle after the edge, and wf_pop is read just before the next one.
    task automatic show(input [3:0] count, input [1:0] seq, input integer cycles, input [3:0] pop, input string scene);
        repeat (cycles) begin
            @(negedge clk);
            wf_count = count;
            wf_seq = seq;
            #0.4;
            if (wf_pop !== pop) begin
                $display("ERROR %s: wf_pop %0d with %0d words of seq %0d at the head, expected %0d", scene, wf_pop,
                         count, seq, pop);
                errors = errors + 1;
            end
            @(posedge clk);
        end
    endtask

    task automatic drop(input [1:0] seq, input flush);
        @(negedge clk);
        wf_count = 4'd0;
        drop_valid = 1'b1;
        drop_seq = seq;
        tc_flush = flush;
        @(negedge clk);
        drop_valid = 1'b0;
        tc_flush = 1'b0;
    endtask

    // three cycles of reset, then the router waits five more before it pops
    task automatic reset_router();
        @(negedge clk);
        rst_n = 1'b0;
        wf_count = 4'd0;
        wf_seq = 2'd0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
    endtask

    initial begin
        // After reset the dealer's tile is seq 0, so seq 3 is the tile before it, whose leftover words count as stale.
        // Stale words of the dropped tile 3 stay for the parser, also after the FIFO has shown empty, until a word
        // of another tile has been at the head.
        reset_router();
        show(4'd2, 2'd3, 1, 4'd2, "stale words before any drop");
        drop(2'd3, 1'b0);
        show(4'd0, 2'd0, 2, 4'd0, "empty FIFO after the drop");
        show(4'd2, 2'd3, 3, 4'd0, "words of the dropped tile");
        show(4'd1, 2'd0, 1, 4'd0, "a word of the current tile");
        show(4'd2, 2'd3, 1, 4'd2, "stale words once the hold is released");

        // A flush with a drop of tile 1 moves the dealer to tile 2. The dropped tile's words are held, and words
        // of seq 0 are three tiles ahead, not stale, so both stay.
        reset_router();
        drop(2'd1, 1'b1);
        show(4'd2, 2'd1, 2, 4'd0, "words of the dropped tile after a flush");
        show(4'd3, 2'd0, 3, 4'd0, "words three tiles ahead after a flush");

        if (errors == 0)
            $display("PASS router_drop_tb");
        else
            $error("FAIL router_drop_tb: %0d errors", errors);
        $finish;
    end

endmodule
