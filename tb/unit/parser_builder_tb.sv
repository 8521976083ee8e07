// Stream parser and table builder against tests/cases/unit_builder
`timescale 1ns / 1ps

module parser_builder_tb;

    string case_dir = "tests/cases/unit_builder";

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    // raw reset and the two-stage copy that the top hands to its units
    logic       reset_in_n = 1'b0;
    logic [1:0] reset_stages = 2'b00;
    wire        reset_n = reset_stages[1];

    always @(posedge clk)
        reset_stages <= {reset_stages[0], reset_in_n};

    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [255:0] in_data = '0;
    wire  [3:0]   wf_count;
    wire  [255:0] wf_words;
    wire  [1:0]   wf_seq;
    logic [3:0]   wf_pop = '0;
    wire          cfg_valid;
    wire  [1:0]   cfg_seq;
    wire  [15:0]  cfg_tile_id;
    wire  [15:0]  cfg_size;
    wire  [15:0]  cfg_words;
    wire  [42:0]  cfg_base;
    wire          cfg_policy;
    logic         cfg_ready = 1'b0;
    wire          hb_valid;
    wire  [255:0] hb_data;
    wire          hb_first;
    wire          hb_last;
    wire  [1:0]   hb_seq;
    wire          hb_ready;
    wire          set_valid;
    wire  [1:0]   set_seq;
    wire          set_final;
    wire  [3:0]   set_error;
    logic         set_taken = 1'b0;
    wire          bw_valid;
    wire  [2:0]   bw_op;
    wire  [7:0]   bw_addr;
    wire  [63:0]  bw_data;
    logic         bw_ready = 1'b0;
    logic         drop_valid = 1'b0;
    logic [1:0]   drop_seq = '0;
    logic         halt = 1'b0;

    stream_parser u_parser (
        .clk         (clk),
        .rst_n       (reset_n),
        .reset_in_n  (reset_in_n),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .wf_count    (wf_count),
        .wf_words    (wf_words),
        .wf_seq      (wf_seq),
        .wf_pop      (wf_pop),
        .cfg_valid   (cfg_valid),
        .cfg_seq     (cfg_seq),
        .cfg_tile_id (cfg_tile_id),
        .cfg_size    (cfg_size),
        .cfg_words   (cfg_words),
        .cfg_base    (cfg_base),
        .cfg_policy  (cfg_policy),
        .cfg_ready   (cfg_ready),
        .hb_valid    (hb_valid),
        .hb_data     (hb_data),
        .hb_first    (hb_first),
        .hb_last     (hb_last),
        .hb_seq      (hb_seq),
        .hb_ready    (hb_ready),
        .drop_valid  (drop_valid),
        .drop_seq    (drop_seq),
        .halt        (halt)
    );

    table_builder u_builder (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (1'b0),
        .hb_valid   (hb_valid),
        .hb_data    (hb_data),
        .hb_first   (hb_first),
        .hb_last    (hb_last),
        .hb_seq     (hb_seq),
        .hb_ready   (hb_ready),
        .set_valid  (set_valid),
        .set_seq    (set_seq),
        .set_final  (set_final),
        .set_error  (set_error),
        .set_taken  (set_taken),
        .bw_valid   (bw_valid),
        .bw_op      (bw_op),
        .bw_addr    (bw_addr),
        .bw_data    (bw_data),
        .bw_ready   (bw_ready),
        .drop_valid (drop_valid),
        .drop_seq   (drop_seq)
    );

    // expected values
    logic [255:0] beats [$];
    logic [99:0]  configs [$];
    logic [33:0]  words [$];
    logic [15:0]  sets [$];
    logic [74:0]  writes [$];
    logic [31:0]  drops [$];
    int           errors = 0;

    function automatic int open_case(string name);
        int fd = $fopen({case_dir, "/", name}, "r");
        if (fd == 0)
            $fatal(1, "cannot open %s/%s", case_dir, name);
        return fd;
    endfunction

    // skips comment lines; returns 0 at the end of the file
    function automatic int next_line(int fd, output string line);
        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            if (line.len() > 1 && line[0] != "#")
                return 1;
        end
        return 0;
    endfunction

    task automatic load_case();
        int fd;
        string line;
        logic [255:0] beat;
        logic [63:0] a, b, c, d, e, f;

        fd = open_case("stream.hex");
        while (next_line(fd, line)) begin
            void'($sscanf(line, "%h", beat));
            beats.push_back(beat);
        end
        $fclose(fd);

        fd = open_case("cfg.hex");
        while (next_line(fd, line)) begin
            void'($sscanf(line, "%h %h %h %h %h %h", a, b, c, d, e, f));
            configs.push_back({f[0], e[42:0], d[15:0], c[15:0], b[15:0], a[1:0]});
        end
        $fclose(fd);

        fd = open_case("words.hex");
        while (next_line(fd, line)) begin
            void'($sscanf(line, "%h %h", a, b));
            words.push_back({a[1:0], b[31:0]});
        end
        $fclose(fd);

        fd = open_case("sets.hex");
        while (next_line(fd, line)) begin
            void'($sscanf(line, "%h %h %h %h", a, b, c, d));
            sets.push_back({d[8:0], c[3:0], b[0], a[1:0]});
        end
        $fclose(fd);

        fd = open_case("writes.hex");
        while (next_line(fd, line)) begin
            void'($sscanf(line, "%h %h %h", a, b, c));
            writes.push_back({a[2:0], b[7:0], c});
        end
        $fclose(fd);

        fd = open_case("control.hex");
        while (next_line(fd, line)) begin
            void'($sscanf(line, "%h %h %h", a, b, c));
            drops.push_back({a[1:0], c[1:0], b[27:0]});
        end
        $fclose(fd);
    endtask

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t: %s", $time, message);
    endfunction

    // progress
    int beat_index = 0;
    int config_index = 0;
    int word_index = 0;
    int set_index = 0;
    int write_index = 0;
    int write_mark = 0;
    int set_delay = -1;
    logic set_checked = 1'b0;
    int cycle = 0;
    int taken_cycle = 0;
    int write_start = -1;
    logic running = 1'b0;
    logic [3:0] holding = '0;
    int header_count = 0;
    int drop_timer = -1;
    logic [1:0] timer_seq;
    logic decode_armed = 1'b0;

    // A tile that is dropped at its set has its words held from the start,
    // one dropped at a header from that header on, so that none is taken
    // before the drop.
    function automatic int drop_index(logic [1:0] kind, int index);
        foreach (drops[k]) begin
            if (drops[k][31:30] == kind && drops[k][27:0] == index)
                return k;
        end
        return -1;
    endfunction

    initial begin
        #0.1;
        foreach (drops[k]) begin
            if (drops[k][31:30] == 2'd0)
                holding[drops[k][29:28]] = 1'b1;
        end
    end

    // input beats with random gaps
    always @(posedge clk) begin
        if (running) begin
            if (in_valid && in_ready)
                beat_index++;
            in_valid <= beat_index < beats.size() && $urandom_range(7) != 0;
            in_data <= beat_index < beats.size() ? beats[beat_index] : '0;
        end
    end

    // consumers change their controls half a cycle after the edge
    always @(negedge clk) begin
        wf_pop <= '0;
        cfg_ready <= 1'b0;
        bw_ready <= 1'b0;
        set_taken <= 1'b0;
        drop_valid <= 1'b0;
        if (running) begin
            if (!holding[wf_seq])
                wf_pop <= 4'($urandom_range(wf_count));
            cfg_ready <= $urandom_range(3) != 0;
            bw_ready <= $urandom_range(3) != 0;
            if (drop_timer == 0) begin
                drop_valid <= 1'b1;
                drop_seq <= timer_seq;
                holding[timer_seq] = 1'b0;
            end
            if (drop_timer >= 0)
                drop_timer--;
            if (decode_armed && u_builder.state == u_builder.ST_LENS) begin
                drop_valid <= 1'b1;
                drop_seq <= timer_seq;
                holding[timer_seq] = 1'b0;
                decode_armed = 1'b0;
            end
            if (!set_valid) begin
                set_delay = -1;
            end else if (set_checked && set_delay == -1) begin
                set_delay = (set_index % 3 == 1) ? $urandom_range(400, 200) : $urandom_range(20);
            end else if (set_checked && set_delay > 0) begin
                set_delay--;
            end else if (set_checked && set_delay == 0) begin
                if (drop_index(2'd0, set_index - 1) >= 0) begin
                    drop_valid <= 1'b1;
                    drop_seq <= set_seq;
                    holding[set_seq] = 1'b0;
                end else begin
                    set_taken <= 1'b1;
                end
                set_delay = -2;
            end
        end
    end

    always @(posedge clk) begin
        if (running) begin
            for (int k = 0; k < 8; k++) begin
                if (k < wf_pop) begin
                    if (k >= wf_count)
                        fail($sformatf("popped %0d words with wf_count %0d", wf_pop, wf_count));
                    else if (word_index >= words.size())
                        fail($sformatf("extra word %08x of seq %0d", wf_words[32*k +: 32], wf_seq));
                    else if ({wf_seq, wf_words[32*k +: 32]} != words[word_index])
                        fail($sformatf("word %0d: seq %0d word %08x, expected seq %0d word %08x", word_index,
                                       wf_seq, wf_words[32*k +: 32], words[word_index][33:32], words[word_index][31:0]));
                    if (k < wf_count)
                        word_index++;
                end
            end

            if (cfg_valid && cfg_ready) begin
                if (config_index >= configs.size())
                    fail("extra configuration");
                else if ({cfg_policy, cfg_base, cfg_words, cfg_size, cfg_tile_id, cfg_seq} != configs[config_index])
                    fail($sformatf("configuration %0d: seq %0d id %04x size %04x words %04x base %011x policy %0d",
                                   config_index, cfg_seq, cfg_tile_id, cfg_size, cfg_words, cfg_base, cfg_policy));
                config_index++;
            end

            cycle++;
            if (hb_valid && hb_ready && hb_last) begin
                if (drop_index(2'd1, header_count) >= 0) begin
                    timer_seq = hb_seq;
                    holding[hb_seq] = 1'b1;
                    drop_timer = 5;
                end
                if (drop_index(2'd2, header_count) >= 0) begin
                    timer_seq = hb_seq;
                    holding[hb_seq] = 1'b1;
                    decode_armed = 1'b1;
                end
                header_count++;
            end
            if (set_taken || drop_valid)
                taken_cycle = cycle;
            if (bw_valid && write_start < 0)
                write_start = cycle;

            if (bw_valid && bw_ready) begin
                if (write_index >= writes.size())
                    fail($sformatf("extra write op %0d addr %02x data %016x", bw_op, bw_addr, bw_data));
                else if ({bw_op, bw_addr, bw_data} != writes[write_index])
                    fail($sformatf("write %0d: op %0d addr %02x data %016x, expected op %0d addr %02x data %016x",
                                   write_index, bw_op, bw_addr, bw_data, writes[write_index][74:72],
                                   writes[write_index][71:64], writes[write_index][63:0]));
                write_index++;
            end

            if (set_valid && bw_valid)
                fail("a write is offered while a set waits to be taken");

            if (!set_valid)
                set_checked = 1'b0;
            if (set_valid && !set_checked) begin
                set_checked = 1'b1;
                if (set_index >= sets.size()) begin
                    fail("extra set");
                end else begin
                    if ({set_error, set_final, set_seq} != sets[set_index][6:0])
                        fail($sformatf("set %0d: seq %0d final %0d error %0d, expected seq %0d final %0d error %0d",
                                       set_index, set_seq, set_final, set_error, sets[set_index][1:0],
                                       sets[set_index][2], sets[set_index][6:3]));
                    $display("set %0d: seq %0d error %0d, %0d writes, raised %0d cycles after the previous set was taken, %0d after its first write",
                             set_index, set_seq, set_error, sets[set_index][15:7], cycle - taken_cycle,
                             write_start < 0 ? 0 : cycle - write_start);
                    write_start = -1;
                    write_mark += sets[set_index][15:7];
                    if (write_index != write_mark)
                        fail($sformatf("set %0d raised after %0d writes, expected %0d", set_index, write_index, write_mark));
                end
                set_index++;
            end
        end
    end

    wire all_seen = beat_index == beats.size() && word_index == words.size() && config_index == configs.size() &&
                    set_index == sets.size() && write_index == writes.size();

    initial begin
        int cycles;
        string dir;

        if ($value$plusargs("case=%s", dir))
            case_dir = dir;
        load_case();
        if (beats.size() == 0 || words.size() == 0 || configs.size() == 0 || sets.size() == 0 || writes.size() == 0)
            $fatal(1, "case %s is missing expected values", case_dir);
        $display("case %s: %0d beats, %0d configurations, %0d words, %0d sets, %0d writes", case_dir,
                 beats.size(), configs.size(), words.size(), sets.size(), writes.size());

        repeat (4) @(posedge clk);
        reset_in_n <= 1'b1;
        repeat (3) @(posedge clk);
        running <= 1'b1;

        cycles = 0;
        while (!all_seen && cycles < 100000) begin
            @(posedge clk);
            cycles++;
        end
        if (!all_seen)
            fail($sformatf("timeout: beats %0d words %0d configurations %0d sets %0d writes %0d",
                           beat_index, word_index, config_index, set_index, write_index));
        $display("stream done in %0d cycles", cycles);
        repeat (200) @(posedge clk);

        // reset against a waiting beat: in_ready falls at the first edge
        // that samples the raw reset low, and the beat is not taken
        running <= 1'b0;
        in_valid <= 1'b1;
        in_data <= '1;
        @(posedge clk);
        if (!in_ready)
            fail("in_ready low before the reset test");
        reset_in_n <= 1'b0;
        @(posedge clk);
        #0.1;
        if (in_ready)
            fail("in_ready still high after the edge that sampled reset low");
        repeat (3) @(posedge clk);
        reset_in_n <= 1'b1;
        cycles = 0;
        while (!in_ready && cycles < 20) begin
            @(posedge clk);
            #0.1;
            cycles++;
        end
        if (cycles < 1 || cycles > 8)
            fail($sformatf("in_ready rose %0d cycles after reset release", cycles));
        if (wf_count != 0 || cfg_valid || set_valid || bw_valid)
            fail("state left over after reset");
        // set fields cleared along with set_valid
        if (set_seq != 2'd0 || set_final || set_error != 4'd0)
            fail($sformatf("set outputs after reset: seq %0d final %0d error %0d", set_seq, set_final, set_error));

        if (errors == 0)
            $display("PASS parser_builder_tb");
        else
            $error("FAIL parser_builder_tb: %0d errors", errors);
        $finish;
    end

endmodule
