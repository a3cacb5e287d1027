// Delay-line memory of 4,096 x 32 bits built from eight IHP 2P 512x32 macros.
// Port A of the macro that holds wr_addr writes, port B of the macro that holds rd_addr
// reads, and all other macros stay disabled. The macro read takes most of a cycle, so
// each macro's data is registered at its pins and the 8:1 select is registered after
// that: read data appears on rd_data three cycles after the rd_en cycle.
module delay_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        wr_en,
    input  logic [11:0] wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [11:0] rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] bank_data [8];
    logic        read_q1;
    logic        read_q2;
    logic [2:0]  bank_q1;
    logic [2:0]  bank_q2;

    // Read bank pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q1 <= 1'b0;
            read_q2 <= 1'b0;
            bank_q1 <= '0;
            bank_q2 <= '0;
        end else begin
            read_q1 <= rd_en;
            read_q2 <= read_q1;
            bank_q1 <= rd_addr[11:9];
            bank_q2 <= bank_q1;
        end
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic        write_select;
        logic        read_select;
        logic [31:0] macro_data;
        logic [31:0] unused_write_port_data;
        logic        capture_clk;
        logic [31:0] captured;

        assign write_select = wr_en & (wr_addr[11:9] == 3'(bank));
        assign read_select = rd_en & (rd_addr[11:9] == 3'(bank));

        // BIST off, delay setting tied high as the datasheet requires
        RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
            .A_CLK(clk),
            .A_MEN(write_select),
            .A_WEN(write_select),
            .A_REN(1'b0),
            .A_ADDR(wr_addr[8:0]),
            .A_DIN(wr_data),
            .A_DLY(1'b1),
            .A_DOUT(unused_write_port_data),
            .A_BM({32{1'b1}}),
            .A_BIST_CLK(1'b0),
            .A_BIST_EN(1'b0),
            .A_BIST_MEN(1'b0),
            .A_BIST_WEN(1'b0),
            .A_BIST_REN(1'b0),
            .A_BIST_ADDR(9'd0),
            .A_BIST_DIN(32'd0),
            .A_BIST_BM(32'd0),
            .B_CLK(clk),
            .B_MEN(read_select),
            .B_WEN(1'b0),
            .B_REN(read_select),
            .B_ADDR(rd_addr[8:0]),
            .B_DIN(32'd0),
            .B_DLY(1'b1),
            .B_DOUT(macro_data),
            .B_BM({32{1'b1}}),
            .B_BIST_CLK(1'b0),
            .B_BIST_EN(1'b0),
            .B_BIST_MEN(1'b0),
            .B_BIST_WEN(1'b0),
            .B_BIST_REN(1'b0),
            .B_BIST_ADDR(9'd0),
            .B_BIST_DIN(32'd0),
            .B_BIST_BM(32'd0)
        );

        // Capture register at the macro pins
        clock_gate u_capture_gate (
            .clk(clk),
            .enable(read_q1 & (bank_q1 == 3'(bank))),
            .test_enable(gate_test),
            .gated_clk(capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                captured <= '0;
            end else begin
                captured <= macro_data;
            end
        end

        assign bank_data[bank] = captured;
    end

    // Bank select
    logic select_clk;

    clock_gate u_select_gate (
        .clk(clk),
        .enable(read_q2),
        .test_enable(gate_test),
        .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= '0;
        end else begin
            rd_data <= bank_data[bank_q2];
        end
    end

endmodule
