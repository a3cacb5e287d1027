// Registered fan-out of the cleaned sample, code taps and lane controls to every correlator lane.
// The root selects each lane's tap for the current dwell, so only LANES tap bits travel further.
// Below the root, a middle level and a leaf level each drive at most eight copies, and every lane is
// three registers from the inputs, so all lanes see a sample and its dump strobe in the same cycle.
module sample_broadcast #(
  parameter int LANES  = 154,
  parameter int CHAINS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // Root inputs
  input  logic                sample_valid,
  input  logic [15:0]         sample_i,
  input  logic [15:0]         sample_q,
  input  logic                dump,
  input  logic [153:0]        taps,
  input  logic [7:0]          dwell_index,
  input  logic [CHAINS-1:0]   shift,

  // Per lane
  output logic [LANES-1:0]    lane_integrate,
  output logic [LANES-1:0]    lane_tap,
  output logic [LANES*16-1:0] lane_i,
  output logic [LANES*16-1:0] lane_q,
  output logic [LANES-1:0]    lane_dump,
  output logic [LANES-1:0]    lane_shift
);

  localparam int PHASES = 154;
  localparam int DWELLS = (PHASES + LANES - 1) / LANES;
  localparam int FANOUT = 8;
  localparam int LEAVES = (LANES + FANOUT - 1) / FANOUT;
  localparam int MIDS = (LEAVES + FANOUT - 1) / FANOUT;
  localparam int CHAIN_LENGTH = (LANES + CHAINS - 1) / CHAINS;
  // Lanes from here up have no phase in the last dwell
  localparam int TAIL_START = PHASES - (DWELLS - 1) * LANES;

  // Tap select for the current dwell
  logic [LANES-1:0] tap_select;

  always_comb begin
    tap_select = '0;
    for (int l = 0; l < LANES; l++) begin
      if ((DWELLS - 1) * LANES + l < PHASES) begin
        tap_select[l] = taps[(DWELLS - 1) * LANES + l];
      end
    end
    for (int d = 0; d < DWELLS - 1; d++) begin
      if (dwell_index == 8'(d)) begin
        for (int l = 0; l < LANES; l++) begin
          tap_select[l] = taps[d * LANES + l];
        end
      end
    end
  end

  // Root
  logic              root_valid;
  logic [15:0]       root_i;
  logic [15:0]       root_q;
  logic              root_dump;
  logic              root_tail_active;
  logic [CHAINS-1:0] root_shift;
  logic [LANES-1:0]  root_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_i <= '0;
      root_q <= '0;
      root_dump <= 1'b0;
      root_tail_active <= 1'b1;
      root_shift <= '0;
      root_tap <= '0;
    end else begin
      root_valid <= sample_valid;
      root_i <= sample_i;
      root_q <= sample_q;
      root_dump <= dump;
      root_tail_active <= (dwell_index != 8'(DWELLS - 1));
      root_shift <= shift;
      root_tap <= tap_select;
    end
  end

  // Middle level, copies kept apart as each drives its own part of the floor
  logic [MIDS-1:0]        mid_valid;
  logic [MIDS*16-1:0]     mid_i;
  logic [MIDS*16-1:0]     mid_q;
  logic [MIDS-1:0]        mid_dump;
  logic [MIDS-1:0]        mid_tail_active;
  logic [MIDS*CHAINS-1:0] mid_shift;
  logic [LANES-1:0]       mid_tap;

  for (genvar m = 0; m < MIDS; m++) begin : g_mid
    localparam int FIRST = m * FANOUT * FANOUT;
    localparam int LAST = (FIRST + FANOUT * FANOUT < LANES) ? FIRST + FANOUT * FANOUT - 1 : LANES - 1;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mid_valid[m] <= 1'b0;
        mid_i[m*16 +: 16] <= '0;
        mid_q[m*16 +: 16] <= '0;
        mid_dump[m] <= 1'b0;
        mid_tail_active[m] <= 1'b1;
        mid_shift[m*CHAINS +: CHAINS] <= '0;
        mid_tap[LAST:FIRST] <= '0;
      end else begin
        mid_valid[m] <= root_valid;
        mid_i[m*16 +: 16] <= root_i;
        mid_q[m*16 +: 16] <= root_q;
        mid_dump[m] <= root_dump;
        mid_tail_active[m] <= root_tail_active;
        mid_shift[m*CHAINS +: CHAINS] <= root_shift;
        mid_tap[LAST:FIRST] <= root_tap[LAST:FIRST];
      end
    end
  end

  // Leaf level
  logic [LEAVES-1:0]        leaf_valid;
  logic [LEAVES-1:0]        leaf_integrate_tail;
  logic [LEAVES*16-1:0]     leaf_i;
  logic [LEAVES*16-1:0]     leaf_q;
  logic [LEAVES-1:0]        leaf_dump;
  logic [LEAVES*CHAINS-1:0] leaf_shift;
  logic [LANES-1:0]         leaf_tap;

  for (genvar g = 0; g < LEAVES; g++) begin : g_leaf
    localparam int PARENT = g / FANOUT;
    localparam int FIRST = g * FANOUT;
    localparam int LAST = (FIRST + FANOUT < LANES) ? FIRST + FANOUT - 1 : LANES - 1;

    // A lane without a phase was cleared by the dump that ended the dwell before, so it waits at zero
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaf_valid[g] <= 1'b0;
        leaf_integrate_tail[g] <= 1'b0;
        leaf_i[g*16 +: 16] <= '0;
        leaf_q[g*16 +: 16] <= '0;
        leaf_dump[g] <= 1'b0;
        leaf_shift[g*CHAINS +: CHAINS] <= '0;
        leaf_tap[LAST:FIRST] <= '0;
      end else begin
        leaf_valid[g] <= mid_valid[PARENT];
        leaf_integrate_tail[g] <= mid_valid[PARENT] & mid_tail_active[PARENT];
        leaf_i[g*16 +: 16] <= mid_i[PARENT*16 +: 16];
        leaf_q[g*16 +: 16] <= mid_q[PARENT*16 +: 16];
        leaf_dump[g] <= mid_dump[PARENT];
        leaf_shift[g*CHAINS +: CHAINS] <= mid_shift[PARENT*CHAINS +: CHAINS];
        leaf_tap[LAST:FIRST] <= mid_tap[LAST:FIRST];
      end
    end
  end

  // Lane outputs
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LEAF = l / FANOUT;
    localparam int CHAIN = l / CHAIN_LENGTH;

    if (l >= TAIL_START) begin : g_tail
      assign lane_integrate[l] = leaf_integrate_tail[LEAF];
    end else begin : g_full
      assign lane_integrate[l] = leaf_valid[LEAF];
    end
    assign lane_i[l*16 +: 16] = leaf_i[LEAF*16 +: 16];
    assign lane_q[l*16 +: 16] = leaf_q[LEAF*16 +: 16];
    assign lane_dump[l] = leaf_dump[LEAF];
    assign lane_shift[l] = leaf_shift[LEAF*CHAINS + CHAIN];
  end

  assign lane_tap = leaf_tap;

  if (TAIL_START >= LANES) begin : g_no_tail
    logic unused_integrate_tail;

    assign unused_integrate_tail = ^leaf_integrate_tail;
  end

endmodule
