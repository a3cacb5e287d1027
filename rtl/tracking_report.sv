// Tracking report of the chip-timing loop. The stamps of the dump and of the
// rate load are held, and the report is offered in the first cycle that shows
// a code epoch taken with the new rate. Its epoch stamp and half-chip count
// are those of that cycle. A report still waiting at the next dump is dropped.
module tracking_report (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               report_en,
  input  logic [31:0]        stamp,
  input  logic               dump,
  input  logic               rate_loaded,
  input  logic               epoch,
  input  logic [31:0]        phase,
  input  logic [20:0]        half_chip,
  input  logic [31:0]        rate,
  input  logic signed [32:0] disc,
  input  logic [15:0]        prompt_i,
  input  logic [15:0]        prompt_q,
  output logic               report_valid,
  output logic [255:0]       report_data
);

  // Dump and rate-load captures
  logic [29:0] dump_stamp;
  logic [31:0] load_stamp;
  logic [31:0] load_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_stamp <= '0;
    end else if (dump) begin
      dump_stamp <= stamp[29:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stamp <= '0;
      load_phase <= '0;
    end else if (rate_loaded) begin
      load_stamp <= stamp;
      load_phase <= phase;
    end
  end

  // Wait for the first epoch after the load
  // The wait starts after the rate-load cycle, so an epoch from a step
  // with the old rate is never taken.
  logic waiting;
  logic epoch_seen;
  logic ready;

  assign ready = waiting & epoch_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      epoch_seen <= 1'b0;
    end else begin
      epoch_seen <= epoch;
      if (dump || ready) begin
        waiting <= 1'b0;
      end else if (rate_loaded) begin
        waiting <= 1'b1;
      end
    end
  end

  assign report_valid = ready & report_en;

  // Discriminator clamped to 30 bits
  logic [29:0] disc_clamped;

  always_comb begin
    if (disc[32:29] == {4{disc[29]}}) begin
      disc_clamped = disc[29:0];
    end else if (disc[32]) begin
      disc_clamped = 30'h20000000;
    end else begin
      disc_clamped = 30'h1fffffff;
    end
  end

  // Report words
  assign report_data[63:0]    = {2'd0, dump_stamp, load_stamp};
  assign report_data[127:64]  = {2'd1, stamp[29:0], rate};
  assign report_data[191:128] = {2'd2, 9'd0, half_chip, load_phase};
  assign report_data[255:192] = {2'd3, disc_clamped, prompt_i, prompt_q};

endmodule
