// Four-entry queue of decided symbols waiting for replay: length and decision
module descriptor_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        flush,
    input  logic        push,
    input  logic [11:0] push_length,
    input  logic        push_decision,
    input  logic        pop,
    output logic        empty,
    output logic        full,
    output logic [11:0] head_length,
    output logic        head_decision
);

    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic [12:0] entries [4];

    assign empty = (count == 3'd0);
    assign full = (count == 3'd4);
    assign head_length = entries[head][11:0];
    assign head_decision = entries[head][12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else if (flush) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count <= count + 3'(push) - 3'(pop);
        end
    end

    // Entries, each behind its own clock gate
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        logic        entry_clk;
        logic [12:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable(push & (tail == 2'(entry))),
            .test_enable(gate_test),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= {push_decision, push_length};
            end
        end

        assign entries[entry] = value;
    end

    /* verilator lint_off SYNCASYNCNET */
    queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> (!full || pop));
    queue_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> !empty);
    /* verilator lint_on SYNCASYNCNET */

endmodule
