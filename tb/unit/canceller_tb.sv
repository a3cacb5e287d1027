// Unit testbench of the canceller against a cycle model of the cleaning and lag rules
`timescale 1ns/1ps

module canceller_tb;

    localparam int MAX_WAIT = 5;
    localparam int PIPELINE = 5;
    localparam int LONGEST = 4080;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_valid = 1'b0;
    logic [31:0] s_data = '0;
    logic [1:0]  s_user = '0;
    logic        cfg_cancel_en = 1'b1;
    logic [3:0]  cfg_amp_shift = 4'd4;
    logic        clean_valid;
    logic [15:0] clean_i;
    logic [15:0] clean_q;
    logic        ev_symbol;
    logic        ev_long;
    logic        ev_skip;
    logic [11:0] ev_skip_count;
    logic [15:0] amp_i;
    logic [15:0] amp_q;

    always #4 clk = ~clk;

    canceller u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(1'b0),
        .s_valid(s_valid),
        .s_data(s_data),
        .s_user(s_user),
        .cfg_cancel_en(cfg_cancel_en),
        .cfg_amp_shift(cfg_amp_shift),
        .clean_valid(clean_valid),
        .clean_i(clean_i),
        .clean_q(clean_q),
        .ev_symbol(ev_symbol),
        .ev_long(ev_long),
        .ev_skip(ev_skip),
        .ev_skip_count(ev_skip_count),
        .amp_i(amp_i),
        .amp_q(amp_q)
    );

    // Cycle count: a sample driven while cycle = c has stamp c
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reference model state
    typedef struct {
        int cycle;
        int i;
        int q;
        bit sign;
    } sample_t;

    typedef struct {
        int cycle;
        int i;
        int q;
        int r;
    } expect_t;

    typedef struct {
        int cycle;
        int count;
    } skip_t;

    sample_t open_symbol[$];
    expect_t expected[$];
    skip_t   expected_skips[$];
    bit      model_started;
    int      last_out;
    int      model_amp_i;
    int      model_amp_q;
    int      errors;
    int      checked;
    int      symbols_expected;
    int      symbols_seen;
    int      longs_expected;
    int      longs_seen;
    int      skipped_expected;
    int      skipped_seen;
    int      max_latency;
    int      waits [MAX_WAIT + 1];
    int      pauses;
    bit      exact_skips = 1'b1;
    int      cuts;
    int      rng = 32'h1234_5678;

    function automatic int next_random();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >>> 17);
        rng = rng ^ (rng << 5);
        return rng & 32'h7FFF_FFFF;
    endfunction

    function automatic int sat16(int value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    function automatic int to_signed16(logic [15:0] value);
        return int'(signed'(value));
    endfunction

    task automatic model_reset();
        open_symbol.delete();
        expected.delete();
        expected_skips.delete();
        model_started = 1'b0;
        last_out = -1;
        model_amp_i = 0;
        model_amp_q = 0;
    endtask

    // A symbol closes in the cycle its successor's first sample is driven
    task automatic close_symbol(int now, bit long_symbol);
        int sum;
        int decision;
        int length;
        int natural;
        int start;
        int wait_cycles;

        sum = 0;
        length = open_symbol.size();
        foreach (open_symbol[n]) begin
            sum += open_symbol[n].sign ? -open_symbol[n].i : open_symbol[n].i;
        end
        decision = (sum >= 0) ? 1 : -1;
        natural = now + PIPELINE;
        start = natural;
        if (last_out >= natural) begin
            wait_cycles = last_out - natural + 1;
            if (wait_cycles > MAX_WAIT) begin
                for (int n = 0; n < wait_cycles; n++) begin
                    void'(expected.pop_back());
                end
                expected_skips.push_back('{cycle: natural, count: wait_cycles});
                skipped_expected += wait_cycles;
                cuts++;
            end else begin
                start = last_out + 1;
                waits[wait_cycles]++;
            end
        end else if (last_out >= 0 && last_out + 1 < natural) begin
            pauses++;
        end else begin
            waits[0]++;
        end
        foreach (open_symbol[n]) begin
            expected.push_back('{cycle: start + n, i: open_symbol[n].i, q: open_symbol[n].q, r: (open_symbol[n].sign ? -decision : decision)});
            if (start + n - open_symbol[n].cycle > max_latency) begin
                max_latency = start + n - open_symbol[n].cycle;
            end
        end
        last_out = start + length - 1;
        symbols_expected++;
        if (long_symbol) begin
            longs_expected++;
        end
        open_symbol.delete();
    endtask

    task automatic model_sample(int now, int i, int q, bit strobe, bit sign);
        bit long_end;

        long_end = model_started && !strobe && (open_symbol.size() == LONGEST);
        if (model_started && (strobe || long_end)) begin
            close_symbol(now, long_end);
        end
        if (strobe) begin
            model_started = 1'b1;
        end
        if (model_started) begin
            open_symbol.push_back('{cycle: now, i: i, q: q, sign: sign});
        end
    endtask

    // Output checks, once per cycle before the inputs change
    always @(negedge clk) begin
        if ($isunknown({clean_valid, ev_symbol, ev_long, ev_skip, ev_skip_count, amp_i, amp_q}) || (clean_valid && $isunknown({clean_i, clean_q}))) begin
            $display("ERROR cycle %0d: unknown output", cycle);
            errors++;
        end
        if (rst_n) begin
            if (clean_valid) begin
                if (expected.size() == 0) begin
                    $display("ERROR cycle %0d: unexpected cleaned sample", cycle);
                    errors++;
                end else begin
                    expect_t head;
                    int want_i;
                    int want_q;

                    head = expected.pop_front();
                    want_i = cfg_cancel_en ? sat16(head.i - head.r * (model_amp_i >>> 8)) : head.i;
                    want_q = cfg_cancel_en ? sat16(head.q - head.r * (model_amp_q >>> 8)) : head.q;
                    if (head.cycle != cycle) begin
                        $display("ERROR cycle %0d: sample due in cycle %0d", cycle, head.cycle);
                        errors++;
                    end
                    if (to_signed16(clean_i) != want_i || to_signed16(clean_q) != want_q) begin
                        $display("ERROR cycle %0d: cleaned %0d %0d, expected %0d %0d", cycle, to_signed16(clean_i), to_signed16(clean_q), want_i, want_q);
                        errors++;
                    end
                    model_amp_i = model_amp_i + (((head.r * head.i) * 256 - model_amp_i) >>> cfg_amp_shift);
                    model_amp_q = model_amp_q + (((head.r * head.q) * 256 - model_amp_q) >>> cfg_amp_shift);
                    checked++;
                end
            end else if (expected.size() != 0 && expected[0].cycle <= cycle) begin
                $display("ERROR cycle %0d: sample due in cycle %0d missing", cycle, expected[0].cycle);
                errors++;
                void'(expected.pop_front());
            end
            // Cuts closer than the pipeline depth (symbols below 16) share one report
            if (ev_skip) begin
                skipped_seen += int'(ev_skip_count);
                if (exact_skips && (expected_skips.size() == 0 || expected_skips[0].cycle != cycle || expected_skips[0].count != int'(ev_skip_count))) begin
                    $display("ERROR cycle %0d: skip of %0d not expected", cycle, ev_skip_count);
                    errors++;
                end
            end
            while (expected_skips.size() != 0 && expected_skips[0].cycle <= cycle) begin
                void'(expected_skips.pop_front());
            end
            if (ev_symbol) begin
                symbols_seen++;
            end
            if (ev_long) begin
                longs_seen++;
            end
            if (to_signed16(amp_i) != (model_amp_i >>> 8) || to_signed16(amp_q) != (model_amp_q >>> 8)) begin
                $display("ERROR cycle %0d: amplitude %0d %0d, expected %0d %0d", cycle, to_signed16(amp_i), to_signed16(amp_q), model_amp_i >>> 8, model_amp_q >>> 8);
                errors++;
            end
        end
    end

    // Stimulus
    typedef enum {PATTERN_TONE, PATTERN_RANDOM} pattern_t;

    int symbol_decision = 1;

    task automatic drive(bit valid, bit strobe, bit sign, int i, int q);
        @(negedge clk);
        s_valid = valid;
        s_user = {sign, strobe};
        s_data = {q[15:0], i[15:0]};
        if (valid && rst_n) begin
            model_sample(cycle, i, q, strobe, sign);
        end
    endtask

    task automatic idle(int cycles);
        for (int n = 0; n < cycles; n++) begin
            drive(1'b0, 1'b0, 1'b0, 0, 0);
        end
    endtask

    // One symbol of a subcarrier tone with noise, or of full-scale random data
    task automatic drive_symbol(int length, bit strobe, pattern_t pattern, int amplitude, int gap_percent, bit alternate);
        if (next_random() % 2 == 0) begin
            symbol_decision = -symbol_decision;
        end
        for (int n = 0; n < length; n++) begin
            int  i;
            int  q;
            bit  sign;

            while (gap_percent != 0 && (next_random() % 100) < gap_percent) begin
                drive(1'b0, 1'b0, 1'b0, 0, 0);
            end
            sign = alternate ? n[0] : 1'(next_random() % 2);
            if (pattern == PATTERN_TONE) begin
                i = sat16((sign ? -1 : 1) * symbol_decision * amplitude + (next_random() % 2001) - 1000);
                q = sat16((sign ? -1 : 1) * symbol_decision * (amplitude / 3) + (next_random() % 2001) - 1000);
            end else begin
                i = (next_random() % 65536) - 32768;
                q = (next_random() % 65536) - 32768;
            end
            drive(1'b1, strobe && n == 0, sign, i, q);
        end
    endtask

    task automatic start_run(string name);
        $display("RUN %s", name);
        drive(1'b0, 1'b0, 1'b0, 0, 0);
        rst_n = 1'b0;
        model_reset();
        idle(3);
        rst_n = 1'b1;
    endtask

    // Let every closed symbol drain and compare the counts
    task automatic end_run();
        drive_symbol(8, 1'b1, PATTERN_TONE, 1000, 0, 1'b0);
        idle(LONGEST + 40);
        if (expected.size() != 0) begin
            $display("ERROR %0d expected samples never left", expected.size());
            errors++;
        end
        if (symbols_seen != symbols_expected || longs_seen != longs_expected || skipped_seen != skipped_expected) begin
            $display("ERROR symbols %0d/%0d long %0d/%0d skipped %0d/%0d", symbols_seen, symbols_expected, longs_seen, longs_expected, skipped_seen, skipped_expected);
            errors++;
        end
        symbols_seen = 0;
        symbols_expected = 0;
        longs_seen = 0;
        longs_expected = 0;
        skipped_seen = 0;
        skipped_expected = 0;
    endtask

    initial begin
        errors = 0;
        checked = 0;
        max_latency = 0;
        model_reset();

        // Equal symbols after samples that precede the first strobe
        start_run("steady");
        cfg_amp_shift = 4'd4;
        drive_symbol(37, 1'b0, PATTERN_TONE, 8000, 0, 1'b0);
        for (int k = 0; k < 80; k++) begin
            drive_symbol(40, 1'b1, PATTERN_TONE, 8000, 0, 1'b0);
        end
        end_run();

        // Lengths that move by a few samples: waits, pauses and the odd cut
        start_run("jitter");
        cfg_amp_shift = 4'd2;
        for (int k = 0; k < 150; k++) begin
            drive_symbol(38 + next_random() % 7, 1'b1, PATTERN_TONE, 20000, 0, 1'b0);
        end
        end_run();

        // Long to short symbols cut the replay, short to long pause it
        start_run("step");
        cfg_amp_shift = 4'd6;
        for (int k = 0; k < 3; k++) begin
            drive_symbol(300, 1'b1, PATTERN_TONE, 5000, 0, 1'b0);
        end
        for (int k = 0; k < 30; k++) begin
            drive_symbol(20, 1'b1, PATTERN_TONE, 5000, 0, 1'b0);
        end
        for (int k = 0; k < 3; k++) begin
            drive_symbol(300, 1'b1, PATTERN_TONE, 5000, 0, 1'b0);
        end
        end_run();

        // Shortest symbols with an alternating subcarrier
        start_run("shortest");
        cfg_amp_shift = 4'd1;
        for (int k = 0; k < 200; k++) begin
            drive_symbol(16, 1'b1, PATTERN_TONE, 12000, 0, 1'b1);
        end
        end_run();

        // Symbols below 16 samples are still replayed in order, with no latency bound
        start_run("short");
        cfg_amp_shift = 4'd3;
        exact_skips = 1'b0;
        for (int k = 0; k < 300; k++) begin
            drive_symbol(2 + next_random() % 14, 1'b1, PATTERN_TONE, 9000, 0, 1'b0);
        end
        end_run();
        exact_skips = 1'b1;

        // A missing strobe, then symbols of the longest length over several laps
        start_run("longest");
        cfg_amp_shift = 4'd8;
        drive_symbol(100, 1'b1, PATTERN_TONE, 3000, 0, 1'b0);
        drive_symbol(5000, 1'b1, PATTERN_TONE, 3000, 0, 1'b0);
        for (int k = 0; k < 5; k++) begin
            drive_symbol(LONGEST, 1'b1, PATTERN_TONE, 3000, 0, 1'b0);
        end
        drive_symbol(30, 1'b1, PATTERN_TONE, 3000, 0, 1'b0);
        end_run();

        // Full-scale random data saturates the subtract; then cancelling off
        start_run("random");
        cfg_amp_shift = 4'd1;
        for (int k = 0; k < 60; k++) begin
            drive_symbol(50 + next_random() % 20, 1'b1, PATTERN_RANDOM, 0, 0, 1'b0);
        end
        idle(200);
        cfg_cancel_en = 1'b0;
        for (int k = 0; k < 20; k++) begin
            drive_symbol(64, 1'b1, PATTERN_TONE, 9000, 0, 1'b0);
        end
        idle(200);
        cfg_cancel_en = 1'b1;
        end_run();

        // Gaps in the input delay the replay
        start_run("gaps");
        cfg_amp_shift = 4'd3;
        for (int k = 0; k < 60; k++) begin
            drive_symbol(30 + next_random() % 30, 1'b1, PATTERN_TONE, 7000, 20, 1'b0);
        end
        end_run();

        // A reset in mid-traffic drops what was in flight
        start_run("reset");
        for (int k = 0; k < 10; k++) begin
            drive_symbol(40, 1'b1, PATTERN_TONE, 6000, 0, 1'b0);
        end
        drive_symbol(20, 1'b1, PATTERN_TONE, 6000, 0, 1'b0);
        rst_n = 1'b0;
        model_reset();
        symbols_seen = 0;
        symbols_expected = 0;
        drive_symbol(20, 1'b1, PATTERN_TONE, 6000, 0, 1'b0);
        rst_n = 1'b1;
        drive_symbol(25, 1'b0, PATTERN_TONE, 6000, 0, 1'b0);
        for (int k = 0; k < 10; k++) begin
            drive_symbol(40, 1'b1, PATTERN_TONE, 6000, 0, 1'b0);
        end
        end_run();

        $display("checked %0d cleaned samples, longest latency %0d cycles", checked, max_latency);
        $display("symbol starts: waits 0 to 5: %p, pauses %0d, cuts %0d", waits, pauses, cuts);
        if (errors == 0 && checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
