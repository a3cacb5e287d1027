// Subcarrier signs of the last 4,096 samples, kept in flip-flops as 128 words of 32.
// Signs shift into an assembly register, and a word is stored when its 32 signs are
// complete, through one clock gate per word. A read takes the sign from the assembly
// register while its word is still being filled, and the sign reaches rd_sign three
// cycles after rd_ptr is presented, in step with the delay-line memory.
module sign_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        wr_en,
    input  logic        wr_sign,
    input  logic [12:0] wr_ptr,
    input  logic [12:0] rd_ptr,
    output logic        rd_sign
);

    logic [31:0] assembly;
    logic [31:0] assembly_next;
    logic        assembly_clk;
    logic        commit;
    logic [31:0] word_values [128];

    // Assembly register
    assign assembly_next = {wr_sign, assembly[31:1]};
    assign commit = wr_en & (wr_ptr[4:0] == 5'd31);

    clock_gate u_assembly_gate (
        .clk(clk),
        .enable(wr_en),
        .test_enable(gate_test),
        .gated_clk(assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= '0;
        end else begin
            assembly <= assembly_next;
        end
    end

    // Stored words
    for (genvar word = 0; word < 128; word++) begin : g_word
        logic        word_clk;
        logic [31:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable(commit & (wr_ptr[11:5] == 7'(word))),
            .test_enable(gate_test),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= assembly_next;
            end
        end

        assign word_values[word] = value;
    end

    // Read pipeline
    logic [12:0] read_ptr_q;
    logic        bypass;
    logic [31:0] read_word_q;
    logic [4:0]  read_index_q;

    // The writer can be one lap ahead at the same word index (symbols of 4,080), so the
    // lap bit takes part in the match. In the assembly register the newest sign sits in
    // bit 31, which moves the wanted sign down by the number of signs still missing.
    assign bypass = (read_ptr_q[12:5] == wr_ptr[12:5]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr_q <= '0;
            read_word_q <= '0;
            read_index_q <= '0;
            rd_sign <= 1'b0;
        end else begin
            read_ptr_q <= rd_ptr;
            if (bypass) begin
                read_word_q <= assembly;
                read_index_q <= read_ptr_q[4:0] - wr_ptr[4:0];
            end else begin
                read_word_q <= word_values[read_ptr_q[11:5]];
                read_index_q <= read_ptr_q[4:0];
            end
            rd_sign <= read_word_q[read_index_q];
        end
    end

endmodule
