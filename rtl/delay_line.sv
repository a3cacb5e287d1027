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
    output logic [31:0] rd_data,

    // Memory self-test of the eight macros, macros 0 to 7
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
    output logic        mbist_own,
    output logic [7:0]  mbist_miss,
    output logic [11:0] mbist_miss_bit
);

    // Bit 12 counts laps, so equal addresses of two laps can be told apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= '0;
        end else if (wr_en) begin
            wr_ptr <= wr_ptr + 13'd1;
        end
    end

    // Last self-test stage, beside the macros
    logic       bist_en;
    logic       bist_read;
    logic       bist_write;
    logic [8:0] bist_address;
    logic       bist_low;
    logic       bist_high;
    logic       checkerboard;

    assign checkerboard = mbist_background & (mbist_address[0] ^ mbist_address[2]);

    mbist_stage #(
        .WIDTH(15),
        .DEPTH(1)
    ) u_bist_stage (
        .clk(clk),
        .rst_n(rst_n),
        .enable(mbist_running),
        .d({mbist_own_in, mbist_en, mbist_read, mbist_write, mbist_address, mbist_value ^ checkerboard,
            mbist_value ^ checkerboard ^ mbist_background}),
        .q({mbist_own, bist_en, bist_read, bist_write, bist_address, bist_low, bist_high})
    );

    // Capture of a self-test read, in the cycle after it
    logic [7:0] bist_capture;

    mbist_stage #(
        .WIDTH(8),
        .DEPTH(1)
    ) u_capture_stage (
        .clk(clk),
        .rst_n(rst_n),
        .enable(mbist_running),
        .d({8{bist_read}} & mbist_select),
        .q(bist_capture)
    );

    logic [255:0] bank_capture;

    delay_ram u_delay_ram (
        .clk(clk),
        .rst_n(rst_n),
        .gate_test(gate_test),
        .wr_en(wr_en),
        .wr_addr(wr_ptr[11:0]),
        .wr_data(wr_data),
        .rd_en(rd_en),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .test_mode(test_mode),
        .bist_en(bist_en),
        .bist_read(bist_read),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_low(bist_low),
        .bist_high(bist_high),
        .bist_select(mbist_select),
        .bist_capture(bist_capture),
        .bank_capture(bank_capture)
    );

    // Compares, two cycles after the read, when its word is in the capture register. Their
    // expected words come on a pipeline of their own from the sequencer, not from the stage
    // above, so that each compare can sit by the read select, where the capture registers'
    // data already runs. The injected bit is decoded behind each compare's own stage, since a
    // decode shared by the eight compares sent 32 wires up the gap between the macro columns.
    logic [47:0] compare_bit;

    for (genvar bank = 0; bank < 8; bank++) begin : g_compare
        logic bank_check;
        logic bank_low;
        logic bank_high;
        logic bank_inject;
        logic [5:0] bank_bit;

        mbist_stage #(
            .WIDTH(10),
            .DEPTH(1)
        ) u_bank_check_stage (
            .clk(clk),
            .rst_n(rst_n),
            .enable(mbist_running),
            .d({mbist_check & mbist_select[bank], mbist_pattern_low, mbist_pattern_high,
                mbist_check_inject & (mbist_check_macro == 4'(bank)), mbist_check_bit}),
            .q({bank_check, bank_low, bank_high, bank_inject, bank_bit})
        );

        mbist_compare #(
            .WIDTH(32)
        ) u_compare (
            .clk(clk),
            .rst_n(rst_n),
            .enable(mbist_running),
            .check(bank_check),
            .data(bank_capture[32*bank+:32]),
            .pattern_low(bank_low),
            .pattern_high(bank_high),
            .inject(bank_inject),
            .inject_bit(bank_bit),
            .miss(mbist_miss[bank]),
            .miss_bit(compare_bit[6*bank+:6])
        );
    end

    // Lowest failing bit of the lowest missing macro of each channel's four, so that six wires
    // rather than 24 leave each channel toward the record
    function automatic logic [5:0] lowest_bit(input logic [3:0] miss, input logic [23:0] bits);
        lowest_bit = '0;
        for (int index = 3; index >= 0; index--) begin
            if (miss[index]) begin
                lowest_bit = bits[6*index+:6];
            end
        end
    endfunction

    assign mbist_miss_bit = {lowest_bit(mbist_miss[7:4], compare_bit[47:24]), lowest_bit(mbist_miss[3:0], compare_bit[23:0])};

endmodule
