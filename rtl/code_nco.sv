// Code NCO: phase accumulator and half-chip count
module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic [31:0] rate,
  output logic [31:0] phase,
  output logic [20:0] half_chip,
  output logic        epoch
);

  // 2 x 7 x 11 x 15 x 19 x 23 chips, counted in half-chips
  localparam logic [20:0] LAST_HALF_CHIP = 21'd2018939;

  logic [31:0] phase_next;
  logic        carry;
  logic        half_chip_last;

  assign {carry, phase_next} = {1'b0, phase} + {1'b0, rate};
  assign epoch = step & carry;

  // Phase step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (step) begin
      phase <= phase_next;
    end
  end

  // Half-chip count, advanced by the carry of the same step
  assign half_chip_last = (half_chip == LAST_HALF_CHIP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_chip <= '0;
    end else if (epoch) begin
      half_chip <= half_chip_last ? '0 : half_chip + 21'd1;
    end
  end

endmodule
