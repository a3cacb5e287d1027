// Delay-line memory of 4,096 x 32 bits built from eight IHP 2P 512x32 macros.
// Port A of the macro that holds wr_addr writes, port B of the macro that holds rd_addr
// reads, and all other macros stay disabled. The macro read takes most of a cycle, so
// each macro's data is registered at its pins and the 8:1 select is registered after
// that: read data appears on rd_data three cycles after the rd_en cycle. The memory self-test
// drives the macros' BIST ports and leaves the functional pins as they are.
module delay_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        gate_test,
    input  logic        wr_en,
    input  logic [11:0] wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [11:0] rd_addr,
    output logic [31:0] rd_data,
    input  logic        test_mode,
    input  logic        bist_en,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic        bist_low,
    input  logic        bist_high,
    input  logic [7:0]  bist_select,
    input  logic [7:0]  bist_capture,
    output logic [255:0] bank_capture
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
        logic        bist_enable;
        logic        bist_write_access;
        logic        bist_read_access;

        assign write_select = wr_en & (wr_addr[11:9] == 3'(bank));
        assign read_select = rd_en & (rd_addr[11:9] == 3'(bank));

        // Test mode holds the BIST ports off, so scan never switches the macro's clock
        assign bist_enable = bist_en & bist_select[bank] & ~test_mode;
        assign bist_write_access = bist_write & bist_select[bank] & ~test_mode;
        assign bist_read_access = bist_read & bist_select[bank] & ~test_mode;

        // Delay setting tied high as the datasheet requires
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
            .A_BIST_CLK(clk),
            .A_BIST_EN(bist_enable),
            .A_BIST_MEN(bist_write_access),
            .A_BIST_WEN(bist_write),
            .A_BIST_REN(1'b0),
            .A_BIST_ADDR(bist_address),
            .A_BIST_DIN({{20{bist_high}}, {12{bist_low}}}),
            .A_BIST_BM({32{1'b1}}),
            .B_CLK(clk),
            .B_MEN(read_select),
            .B_WEN(1'b0),
            .B_REN(read_select),
            .B_ADDR(rd_addr[8:0]),
            .B_DIN(32'd0),
            .B_DLY(1'b1),
            .B_DOUT(macro_data),
            .B_BM({32{1'b1}}),
            .B_BIST_CLK(clk),
            .B_BIST_EN(bist_enable),
            .B_BIST_MEN(bist_read_access),
            .B_BIST_WEN(1'b0),
            .B_BIST_REN(bist_read),
            .B_BIST_ADDR(bist_address),
            .B_BIST_DIN(32'd0),
            .B_BIST_BM({32{1'b1}})
        );

        // Capture register at the macro pins
        clock_gate u_capture_gate (
            .clk(clk),
            .enable((read_q1 & (bank_q1 == 3'(bank))) | bist_capture[bank]),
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
        assign bank_capture[32*bank+:32] = captured;

`ifndef SYNTHESIS
        // No access in the cycle before or after a change of BIST_EN, as the datasheet asks
        logic bist_enable_before;
        logic access_before;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bist_enable_before <= 1'b0;
                access_before <= 1'b0;
            end else begin
                bist_enable_before <= bist_enable;
                access_before <= write_select | read_select | bist_write_access | bist_read_access;
            end
        end

        /* verilator lint_off SYNCASYNCNET */
        bist_enable_change_idle : assert property (
            @(posedge clk) disable iff (!rst_n)
            (bist_enable != bist_enable_before)
                |-> !(write_select | read_select | bist_write_access | bist_read_access) && !access_before
        );
        /* verilator lint_on SYNCASYNCNET */
`endif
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
