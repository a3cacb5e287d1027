// One component code at half-chip resolution, rotated on each code epoch
module code_register #(
  parameter int                LENGTH = 7,
  // Chip 0 in the top bit, as the code is written in the specification
  parameter logic [LENGTH-1:0] CHIPS  = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  epoch,
  output logic [2*LENGTH-1:0]   taps
);

  localparam int TAPS = 2 * LENGTH;

  // Tap j holds the chip at half-chip h + 1 - j, here for h = 0
  function automatic logic [TAPS-1:0] start_taps();
    logic [TAPS-1:0] result;
    for (int j = 0; j < TAPS; j++) begin
      result[j] = CHIPS[LENGTH - 1 - ((1 - j + TAPS) % TAPS) / 2];
    end
    return result;
  endfunction

  localparam logic [TAPS-1:0] START_TAPS = start_taps();

  // Rotation by one half-chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= START_TAPS;
    end else if (epoch) begin
      taps <= {taps[TAPS-2:0], taps[TAPS-1]};
    end
  end

endmodule
