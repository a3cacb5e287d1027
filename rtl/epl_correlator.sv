// Early, prompt and late correlators of the chip-timing loop. Each cleaned
// sample is added or subtracted by its chip into six sums (I and Q of each).
// The sample that completes TRACK_LEN samples is the dump: its sums are
// scaled, saturated and held for the discriminator, and the sums restart.
module epl_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [2:0]  composite,
  input  logic        phase_msb,
  input  logic [12:0] track_len,
  output logic        dump,
  output logic        dumped,
  output logic [15:0] early_i,
  output logic [15:0] early_q,
  output logic [15:0] prompt_i,
  output logic [15:0] prompt_q,
  output logic [15:0] late_i,
  output logic [15:0] late_q
);

  // Room for 4,096 samples of -32,768 times either chip
  localparam int SUM_BITS = 29;

  // Period counter
  // Counts down the samples left in the period. 0 marks a period not yet
  // started, and TRACK_LEN is taken with the first sample of each period.
  logic [12:0] samples_left;

  assign dump = sample_valid & (samples_left == 13'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_left <= '0;
    end else if (sample_valid) begin
      if (samples_left == 13'd0) begin
        samples_left <= track_len - 13'd1;
      end else begin
        samples_left <= samples_left - 13'd1;
      end
    end
  end

  // Chip selection
  // The early and late chips lie a quarter chip either side of the prompt,
  // so they fall on tap 0 or 1 and on tap 1 or 2 by the NCO phase.
  logic [2:0] chips;

  assign chips[0] = phase_msb ? composite[0] : composite[1];
  assign chips[1] = composite[1];
  assign chips[2] = phase_msb ? composite[1] : composite[2];

  // Sums and saturated dump values
  // Index c is early, prompt and late. Part 0 is I and part 1 is Q.
  for (genvar c = 0; c < 3; c++) begin : g_chip
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [SUM_BITS-1:0] sum;
      logic signed [SUM_BITS-1:0] sample_term;
      logic signed [SUM_BITS-1:0] sum_next;
      logic        [SUM_BITS-9:0] scaled;
      logic        [15:0]         saturated;
      logic        [15:0]         held;

      assign sample_term = SUM_BITS'(signed'(part == 0 ? sample_i : sample_q));
      assign sum_next = chips[c] ? sum + sample_term : sum - sample_term;
      assign scaled = sum_next[SUM_BITS-1:8];

      // Clamp to 16 bits where the top bits differ
      always_comb begin
        if (scaled[SUM_BITS-9:15] == {(SUM_BITS-23){scaled[15]}}) begin
          saturated = scaled[15:0];
        end else if (scaled[SUM_BITS-9]) begin
          saturated = 16'h8000;
        end else begin
          saturated = 16'h7fff;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum <= '0;
        end else if (dump) begin
          sum <= '0;
        end else if (sample_valid) begin
          sum <= sum_next;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held <= '0;
        end else if (dump) begin
          held <= saturated;
        end
      end
    end
  end

  assign early_i  = g_chip[0].g_part[0].held;
  assign early_q  = g_chip[0].g_part[1].held;
  assign prompt_i = g_chip[1].g_part[0].held;
  assign prompt_q = g_chip[1].g_part[1].held;
  assign late_i   = g_chip[2].g_part[0].held;
  assign late_q   = g_chip[2].g_part[1].held;

  // Dump flag for the discriminator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumped <= 1'b0;
    end else begin
      dumped <= dump;
    end
  end

endmodule
