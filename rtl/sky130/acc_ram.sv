// Accumulator bank, 256 x 64 single port, on two sky130 1RW+1R 32 x 256 macros side by side.
// Only port 0 is used. The macro gives read data after the falling edge, and the register below takes it
// at the next rising edge, so rdata follows en by two cycles, as on IHP. These macros have no BIST
// port, so the memory self-test is selected onto port 0 here, in the cycles the IHP macro would take it.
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
  logic [31:0] unused_dout_high;
  logic [31:0] unused_dout_low;
  logic        bist_enable;
  logic        bist_access;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;

  // Test mode holds the self-test off
  assign bist_enable = bist_en & ~test_mode;
  assign bist_access = (bist_read | bist_write) & ~test_mode;
  assign port_enable = bist_enable ? bist_access : en;
  assign port_write = bist_enable ? bist_write : we;
  assign port_address = bist_enable ? bist_address : addr;
  assign port_data = bist_enable ? {{52{bist_high}}, {12{bist_low}}} : wdata;

  // I half
  sky130_sram_1kbyte_1rw1r_32x256_8 u_bank_high (
    .clk0  (clk),
    .csb0  (~port_enable),
    .web0  (~port_write),
    .wmask0(4'hF),
    .addr0 (port_address),
    .din0  (port_data[63:32]),
    .dout0 (macro_dout[63:32]),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 (unused_dout_high)
  );

  // Q half
  sky130_sram_1kbyte_1rw1r_32x256_8 u_bank_low (
    .clk0  (clk),
    .csb0  (~port_enable),
    .web0  (~port_write),
    .wmask0(4'hF),
    .addr0 (port_address),
    .din0  (port_data[31:0]),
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

`ifndef SYNTHESIS
  // No access in the cycle before or after a change of BIST_EN, as on the IHP macro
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
