// Accumulator bank, 256 x 64 single port, on two sky130 1RW+1R 32 x 256 macros side by side.
// Only port 0 is used. The macro gives read data after the falling edge, and the register below takes it
// at the next rising edge, so rdata follows en by two cycles, as on IHP.
module acc_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;
  logic [31:0] unused_dout_high;
  logic [31:0] unused_dout_low;

  // I half
  sky130_sram_1kbyte_1rw1r_32x256_8 u_bank_high (
    .clk0  (clk),
    .csb0  (~en),
    .web0  (~we),
    .wmask0(4'hF),
    .addr0 (addr),
    .din0  (wdata[63:32]),
    .dout0 (macro_dout[63:32]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 (unused_dout_high)
  );

  // Q half
  sky130_sram_1kbyte_1rw1r_32x256_8 u_bank_low (
    .clk0  (clk),
    .csb0  (~en),
    .web0  (~we),
    .wmask0(4'hF),
    .addr0 (addr),
    .din0  (wdata[31:0]),
    .dout0 (macro_dout[31:0]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 (unused_dout_low)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
