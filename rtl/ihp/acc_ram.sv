// Accumulator bank, 256 x 64 single port, on one IHP macro with its read data registered at once.
// A read in the cycle of en has its data on rdata two cycles later, as on sky130.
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

  // BIST port tied off, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_bank (
    .A_CLK      (clk),
    .A_MEN      (en),
    .A_WEN      (we),
    .A_REN      (~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN (64'h0),
    .A_BIST_BM  (64'h0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
