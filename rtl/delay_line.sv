// Sample delay line: write pointer and the 4,096-entry memory
module delay_line (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        wr_en,
    input  logic [31:0] wr_data,
    output logic [12:0] wr_ptr,
    input  logic        rd_en,
    input  logic [11:0] rd_addr,
    output logic [31:0] rd_data
);

    // Bit 12 counts laps, so equal addresses of two laps can be told apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
        end else if (wr_en) begin
            wr_ptr <= wr_ptr + 13'd1;
        end
    end

    delay_ram u_delay_ram (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .wr_en(wr_en),
        .wr_addr(wr_ptr[11:0]),
        .wr_data(wr_data),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(rd_data)
    );

endmodule
