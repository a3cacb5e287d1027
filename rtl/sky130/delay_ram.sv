// Delay-line memory of 4,096 x 32 bits built from eight sky130 1RW+1R 512x32 macros.
// Port 0 of the macro that holds wr_addr writes, port 1 of the macro that holds rd_addr
// reads. Port 1 gives its data after the falling edge and is registered at the next
// rising edge, then the 8:1 select is registered, so read data appears on rd_data three
// cycles after the rd_en cycle, exactly as in the IHP wrapper. These macros have no BIST ports,
// so the memory self-test is selected onto the two ports here, in the cycles the IHP macros
// would take it on theirs.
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

        // Test mode holds the self-test off
        assign bist_enable = bist_en & bist_select[bank] & ~test_mode;
        assign bist_write_access = bist_write & bist_select[bank] & ~test_mode;
        assign bist_read_access = bist_read & bist_select[bank] & ~test_mode;

        // Port 0 only writes, so its read data is left unused
        sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
            .clk0(clk),
            .csb0(~(bist_enable ? bist_write_access : write_select)),
            .web0(1'b0),
            .wmask0(4'hF),
            .addr0(bist_enable ? bist_address : wr_addr[8:0]),
            .din0(bist_enable ? {{20{bist_high}}, {12{bist_low}}} : wr_data),
            .dout0(unused_write_port_data),
            .clk1(clk),
            .csb1(~(bist_enable ? bist_read_access : read_select)),
            .addr1(bist_enable ? bist_address : rd_addr[8:0]),
            .dout1(macro_data)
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
        // No access in the cycle before or after a change of BIST_EN, as on the IHP macros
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
