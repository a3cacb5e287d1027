// Accumulator bank, 256 x 64 single port, on one IHP macro with its read data registered at once.
// A read in the cycle of en has its data on rdata two cycles later, as on sky130. The memory
// self-test drives the macro's BIST port, which its BIST_EN selects inside the macro.
module acc_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_low,
  input  logic        bist_high
);

  logic [63:0] macro_dout;
  logic        bist_enable;
  logic        bist_access;

  // Test mode holds the BIST port off, so scan never switches the macro's clock
  assign bist_enable = bist_en & ~test_mode;
  assign bist_access = (bist_read | bist_write) & ~test_mode;

  // A_DLY high as the datasheet asks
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
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_access),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN ({{52{bist_high}}, {12{bist_low}}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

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
      access_before <= en | bist_access;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  bist_enable_change_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    (bist_enable != bist_enable_before) |-> !(en | bist_access) && !access_before
  );
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
