// Telemetry symbol integrator and decision.
// Each sample adds s * I into the sum of the open symbol. A strobe, or a 4,081st sample
// without one, closes the open symbol: in that cycle the sum register holds the whole
// symbol, so its sign is the decision, and the sample in hand opens the next symbol.
// Samples before the first strobe after reset, or after a restart, belong to no symbol.
module symbol_integrator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        restart,
    input  logic        in_valid,
    input  logic        in_strobe,
    input  logic        in_sign,
    input  logic [15:0] in_i,
    input  logic [12:0] wr_ptr,
    output logic        started,
    output logic        symbol_end,
    output logic        symbol_long,
    output logic        symbol_begin,
    output logic        decision,
    output logic [12:0] symbol_start,
    output logic [11:0] symbol_length
);

    localparam int LONGEST = 4080;

    logic               full;
    logic signed [27:0] sum;
    logic signed [27:0] term;
    logic               symbol_clk;

    // Symbol boundaries
    assign symbol_end = in_valid & started & (in_strobe | full);
    assign symbol_long = in_valid & started & full & ~in_strobe;
    assign symbol_begin = in_valid & (in_strobe | (started & full));
    assign decision = ~sum[27];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (restart) begin
            started <= 1'b0;
        end else if (in_valid & in_strobe) begin
            started <= 1'b1;
        end
    end

    // Sum, start and length of the open symbol
    assign term = in_sign ? -28'(signed'(in_i)) : 28'(signed'(in_i));

    clock_gate u_symbol_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(gate_test),
        .gated_clk(symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
            sum <= '0;
            symbol_start <= '0;
            symbol_length <= '0;
        end else if (symbol_begin) begin
            full <= 1'b0;
            sum <= term;
            symbol_start <= wr_ptr;
            symbol_length <= 12'd1;
        end else begin
            full <= (symbol_length == 12'(LONGEST - 1));
            sum <= sum + term;
            symbol_length <= symbol_length + 12'd1;
        end
    end

endmodule
