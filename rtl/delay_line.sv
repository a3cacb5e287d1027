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
    input  logic        mbist_inject,
    input  logic [3:0]  mbist_inject_macro,
    input  logic [5:0]  mbist_inject_bit,
    output logic        mbist_own,
    output logic [7:0]  mbist_miss,
    output logic [47:0] mbist_miss_bit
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
    logic       bist_inject;
    logic       checkerboard;

    assign checkerboard = mbist_background & (mbist_address[0] ^ mbist_address[2]);

    mbist_stage #(
        .WIDTH(16),
        .DEPTH(1)
    ) u_bist_stage (
        .clk(clk),
        .rst_n(rst_n),
        .enable(mbist_running),
        .d({mbist_own_in, mbist_en, mbist_read, mbist_write, mbist_address, mbist_value ^ checkerboard,
            mbist_value ^ checkerboard ^ mbist_background, mbist_inject}),
        .q({mbist_own, bist_en, bist_read, bist_write, bist_address, bist_low, bist_high, bist_inject})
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

    // Compares, two cycles after the read, when its word is in the capture register
    logic check;
    logic pattern_low;
    logic pattern_high;
    logic inject;

    mbist_stage #(
        .WIDTH(4),
        .DEPTH(2)
    ) u_check_stage (
        .clk(clk),
        .rst_n(rst_n),
        .enable(mbist_running),
        .d({bist_read, bist_low, bist_high, bist_inject}),
        .q({check, pattern_low, pattern_high, inject})
    );

    for (genvar bank = 0; bank < 8; bank++) begin : g_compare
        mbist_compare #(
            .WIDTH(32),
            .INDEX(bank)
        ) u_compare (
            .clk(clk),
            .rst_n(rst_n),
            .enable(mbist_running),
            .check(check & mbist_select[bank]),
            .data(bank_capture[32*bank+:32]),
            .pattern_low(pattern_low),
            .pattern_high(pattern_high),
            .inject(inject),
            .inject_macro(mbist_inject_macro),
            .inject_bit(mbist_inject_bit),
            .miss(mbist_miss[bank]),
            .miss_bit(mbist_miss_bit[6*bank+:6])
        );
    end

endmodule
