// Telemetry canceller: removes the decided subcarrier replica from the sample stream.
// Every sample is written into the delay line and sign line while the symbol integrator
// sums it. When a symbol closes, its replay starts at once (or up to five cycles later
// behind the previous replay, or after cutting that replay's tail), so the decision is
// only needed three cycles later at the subtract stage. Every replayed sample leaves the
// cleaned-output register L + 5 + w cycles after it arrived.
module canceller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        s_valid,
    input  logic [31:0] s_data,
    input  logic [1:0]  s_user,
    input  logic        cfg_cancel_en,
    input  logic [3:0]  cfg_amp_shift,
    output logic        clean_valid,
    output logic [15:0] clean_i,
    output logic [15:0] clean_q,
    output logic        ev_symbol,
    output logic        ev_long,
    output logic        ev_skip,
    output logic [11:0] ev_skip_count,
    output logic [15:0] amp_i,
    output logic [15:0] amp_q,

    // Memory self-test of the delay line
    input  logic        test_mode,
    input  logic        mbist_running,
    input  logic [7:0]  mbist_select,
    input  logic        mbist_own_in,
    input  logic        mbist_en,
    input  logic        mbist_read,
    input  logic        mbist_write,
    input  logic [8:0]  mbist_address,
    input  logic        mbist_value,
    input  logic        mbist_background,
    input  logic        mbist_check,
    input  logic        mbist_pattern_low,
    input  logic        mbist_pattern_high,
    input  logic        mbist_check_inject,
    input  logic [3:0]  mbist_check_macro,
    input  logic [5:0]  mbist_check_bit,
    output logic [7:0]  mbist_miss,
    output logic [11:0] mbist_miss_bit,
    output logic        ev_mbist_drop
);

    // Longest wait of a replay behind the previous one
    localparam int MAX_WAIT = 5;
    // Cycles from a read address to its data and sign, the same in both kits
    localparam int READ_LATENCY = 3;

    // Input register
    // While the memory self-test holds the delay line, samples are dropped and flagged, and the
    // symbol and replay state is held cleared, so cleaning starts afresh at the next strobe.
    logic        in_valid;
    logic [31:0] in_data;
    logic        in_strobe;
    logic        in_sign;
    logic        mbist_own;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_data <= '0;
            in_strobe <= 1'b0;
            in_sign <= 1'b0;
            ev_mbist_drop <= 1'b0;
        end else begin
            in_valid <= s_valid & ~mbist_own;
            ev_mbist_drop <= s_valid & mbist_own;
            in_data <= s_data;
            in_strobe <= s_user[0];
            in_sign <= s_user[1];
        end
    end

    // Symbol integrator and decision
    logic [12:0] wr_ptr;
    logic        started;
    logic        symbol_end;
    logic        symbol_long;
    logic        symbol_begin;
    logic        decision;
    logic [12:0] symbol_start;
    logic [11:0] symbol_length;

    symbol_integrator u_symbol_integrator (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .restart(mbist_own),
        .in_valid(in_valid),
        .in_strobe(in_strobe),
        .in_sign(in_sign),
        .in_i(in_data[15:0]),
        .wr_ptr(wr_ptr),
        .started(started),
        .symbol_end(symbol_end),
        .symbol_long(symbol_long),
        .symbol_begin(symbol_begin),
        .decision(decision),
        .symbol_start(symbol_start),
        .symbol_length(symbol_length)
    );

    // Replay control
    logic [12:0] read_ptr;
    logic [11:0] run_left;
    logic        run_decision;
    logic [11:0] remaining;
    logic        running;
    logic        cut;
    logic        pop;
    logic        direct;
    logic        push;
    logic        read_issue;
    logic [12:0] read_addr;
    logic        read_decision;
    logic        queue_empty;
    logic        queue_full;
    logic [11:0] head_length;
    logic        head_decision;

    assign running = (run_left != 12'd0);

    // A symbol that closes while more than MAX_WAIT samples wait cuts them and starts now
    assign cut = symbol_end & ((remaining > 12'(MAX_WAIT)) | queue_full);
    assign pop = ~cut & ~running & ~queue_empty;
    assign direct = ~cut & ~running & queue_empty & symbol_end;
    assign push = symbol_end & ~cut & ~direct;
    assign read_issue = cut | running | pop | direct;

    // The start address of a cut goes to the macros unregistered, in the cycle the closing
    // sample is in the input register. A register here would add a cycle of latency, and
    // the macros' address setup is small and their clock runs early.
    assign read_addr = cut ? symbol_start : read_ptr;

    always_comb begin
        if (cut | direct) begin
            read_decision = decision;
        end else if (running) begin
            read_decision = run_decision;
        end else begin
            read_decision = head_decision;
        end
    end

    descriptor_queue u_descriptor_queue (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .flush(cut | mbist_own),
        .push(push),
        .push_length(symbol_length),
        .push_decision(decision),
        .pop(pop),
        .empty(queue_empty),
        .full(queue_full),
        .head_length(head_length),
        .head_decision(head_decision)
    );

    // Replay starts at the first strobe, so earlier samples are never read. The count of
    // samples decided but not yet replayed (the rest of the running symbol and the queue)
    // is kept in a register, so the cut decision needs no subtraction.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
            remaining <= '0;
            run_left <= '0;
            run_decision <= 1'b0;
        end else if (mbist_own) begin
            read_ptr <= symbol_begin ? wr_ptr : symbol_start;
            remaining <= '0;
            run_left <= '0;
        end else begin
            if (symbol_begin & ~started) begin
                read_ptr <= wr_ptr;
            end else if (cut) begin
                read_ptr <= symbol_start + 13'd1;
            end else if (read_issue) begin
                read_ptr <= read_ptr + 13'd1;
            end
            if (cut) begin
                remaining <= symbol_length - 12'd1;
            end else begin
                remaining <= remaining + (symbol_end ? symbol_length : 12'd0) - 12'(read_issue);
            end
            if (cut | direct) begin
                run_left <= symbol_length - 12'd1;
                run_decision <= decision;
            end else if (running) begin
                run_left <= run_left - 12'd1;
            end else if (pop) begin
                run_left <= head_length - 12'd1;
                run_decision <= head_decision;
            end
        end
    end

    // Delay line and sign line
    logic [31:0] replay_data;
    logic        replay_sign;

    delay_line u_delay_line (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .wr_en(in_valid),
        .wr_data(in_data),
        .wr_ptr(wr_ptr),
        .rd_en(read_issue),
        .rd_addr(read_addr[11:0]),
        .rd_data(replay_data),
        .test_mode(test_mode),
        .mbist_running(mbist_running),
        .mbist_select(mbist_select),
        .mbist_own_in(mbist_own_in),
        .mbist_en(mbist_en),
        .mbist_read(mbist_read),
        .mbist_write(mbist_write),
        .mbist_address(mbist_address),
        .mbist_value(mbist_value),
        .mbist_background(mbist_background),
        .mbist_check(mbist_check),
        .mbist_pattern_low(mbist_pattern_low),
        .mbist_pattern_high(mbist_pattern_high),
        .mbist_check_inject(mbist_check_inject),
        .mbist_check_macro(mbist_check_macro),
        .mbist_check_bit(mbist_check_bit),
        .mbist_own(mbist_own),
        .mbist_miss(mbist_miss),
        .mbist_miss_bit(mbist_miss_bit)
    );

    sign_line u_sign_line (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .wr_en(in_valid),
        .wr_sign(in_sign),
        .wr_ptr(wr_ptr),
        .rd_ptr(read_addr),
        .rd_sign(replay_sign)
    );

    // Replay pipeline, in step with the memory read
    logic [READ_LATENCY-1:0] stage_valid;
    logic [READ_LATENCY-1:0] stage_decision;
    logic [READ_LATENCY-1:0] stage_cut;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_decision <= '0;
            stage_cut <= '0;
        end else begin
            stage_valid <= mbist_own ? '0 : {stage_valid[READ_LATENCY-2:0], read_issue};
            stage_decision <= {stage_decision[READ_LATENCY-2:0], read_decision};
            stage_cut <= {stage_cut[READ_LATENCY-2:0], cut};
        end
    end

    // Replica subtract and amplitude trackers
    logic        subtract_valid;
    logic        replica_negative;
    logic [15:0] cleaned_i;
    logic [15:0] cleaned_q;

    assign subtract_valid = stage_valid[READ_LATENCY-1];
    assign replica_negative = ~stage_decision[READ_LATENCY-1] ^ replay_sign;

    amplitude_tracker u_tracker_i (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .valid(subtract_valid),
        .replica_negative(replica_negative),
        .cancel_en(cfg_cancel_en),
        .step_shift(cfg_amp_shift),
        .sample(replay_data[15:0]),
        .cleaned(cleaned_i),
        .amplitude(amp_i)
    );

    amplitude_tracker u_tracker_q (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .valid(subtract_valid),
        .replica_negative(replica_negative),
        .cancel_en(cfg_cancel_en),
        .step_shift(cfg_amp_shift),
        .sample(replay_data[31:16]),
        .cleaned(cleaned_q),
        .amplitude(amp_q)
    );

    // Cleaned-output register
    logic output_clk;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(subtract_valid),
        .test_enable(gate_test),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_i <= '0;
            clean_q <= '0;
        end else begin
            clean_i <= cleaned_i;
            clean_q <= cleaned_q;
        end
    end

    // Events. A skip is reported with the first cleaned sample after the gap it leaves,
    // and the count adds up every cut made since the last report.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_valid <= 1'b0;
            ev_symbol <= 1'b0;
            ev_long <= 1'b0;
            ev_skip <= 1'b0;
            ev_skip_count <= '0;
        end else begin
            clean_valid <= subtract_valid;
            ev_symbol <= symbol_end;
            ev_long <= symbol_long;
            ev_skip <= stage_cut[READ_LATENCY-1];
            if (cut) begin
                ev_skip_count <= (ev_skip ? 12'd0 : ev_skip_count) + remaining;
            end else if (ev_skip) begin
                ev_skip_count <= '0;
            end
        end
    end

    // Checks
    logic [12:0] lag;

    assign lag = wr_ptr - read_addr;

    /* verilator lint_off SYNCASYNCNET */
    lag_in_range : assert property (@(posedge clk) disable iff (!rst_n) read_issue |-> (lag >= 13'd1) && (lag <= 13'd4090));
    remaining_matches_addresses : assert property (@(posedge clk) disable iff (!rst_n) remaining == (symbol_start[11:0] - read_ptr[11:0]));
    direct_start_in_place : assert property (@(posedge clk) disable iff (!rst_n) direct |-> (remaining == 12'd0));
    replay_inside_decided : assert property (@(posedge clk) disable iff (!rst_n) (running | pop) |-> (remaining != 12'd0));
    wait_bounded : assert property (@(posedge clk) disable iff (!rst_n) push |-> (remaining <= 12'(MAX_WAIT)));
    /* verilator lint_on SYNCASYNCNET */

endmodule
