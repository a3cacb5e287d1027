// Correlator lanes behind the sample broadcast, with their dump registers linked into shift chains.
// Chain j holds a block of consecutive lanes and ends at its highest lane, where the accumulator
// controller takes the word. The lowest lane of each chain shifts in zero.
module lane_array #(
  parameter int LANES  = 154,
  parameter int CHAINS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_test,

  input  logic                 sample_valid,
  input  logic [15:0]          sample_i,
  input  logic [15:0]          sample_q,
  input  logic                 dump,
  input  logic [153:0]         taps,
  input  logic [7:0]           dwell_index,
  input  logic [CHAINS-1:0]    shift,

  output logic [CHAINS*58-1:0] chain_out
);

  localparam int CHAIN_LENGTH = (LANES + CHAINS - 1) / CHAINS;

  logic [LANES-1:0]    lane_integrate;
  logic [LANES-1:0]    lane_tap;
  logic [LANES*16-1:0] lane_i;
  logic [LANES*16-1:0] lane_q;
  logic [LANES-1:0]    lane_dump;
  logic [LANES-1:0]    lane_shift;
  logic [LANES*58-1:0] lane_word;

  sample_broadcast #(
    .LANES (LANES),
    .CHAINS(CHAINS)
  ) u_broadcast (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .dump          (dump),
    .taps          (taps),
    .dwell_index   (dwell_index),
    .shift         (shift),
    .lane_integrate(lane_integrate),
    .lane_tap      (lane_tap),
    .lane_i        (lane_i),
    .lane_q        (lane_q),
    .lane_dump     (lane_dump),
    .lane_shift    (lane_shift)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [57:0] chain_in;

    if (l % CHAIN_LENGTH == 0) begin : g_chain_start
      assign chain_in = '0;
    end else begin : g_chain_link
      assign chain_in = lane_word[(l-1)*58 +: 58];
    end

    correlator_lane u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .gate_test(gate_test),
      .integrate(lane_integrate[l]),
      .tap      (lane_tap[l]),
      .sample_i (lane_i[l*16 +: 16]),
      .sample_q (lane_q[l*16 +: 16]),
      .dump     (lane_dump[l]),
      .shift    (lane_shift[l]),
      .chain_in (chain_in),
      .chain_out(lane_word[l*58 +: 58])
    );
  end

  // Chain ends
  for (genvar j = 0; j < CHAINS; j++) begin : g_chain
    localparam int LAST = ((j + 1) * CHAIN_LENGTH < LANES) ? (j + 1) * CHAIN_LENGTH - 1 : LANES - 1;

    assign chain_out[j*58 +: 58] = lane_word[LAST*58 +: 58];
  end

endmodule
