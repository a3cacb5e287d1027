// Chip-timing loop: code NCO, composite PN generator, early, prompt and late
// correlators, power discriminator and loop filter. Every cleaned sample
// steps the NCO, and a carry rotates the code registers in the same cycle.
// Each early/late dump runs the discriminator and loop filter pipeline, which
// loads the new rate six cycles after the cycle of the dump.
module chip_timing_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clean_valid,
  input  logic [15:0]  clean_i,
  input  logic [15:0]  clean_q,
  input  logic         cfg_track_en,
  input  logic         cfg_report_en,
  input  logic         cfg_t2b,
  input  logic [12:0]  cfg_track_len,
  input  logic [31:0]  cfg_nco_nominal,
  input  logic [4:0]   cfg_kp_shift,
  input  logic [4:0]   cfg_ki_shift,
  input  logic [31:0]  stamp,
  output logic [153:0] taps,
  output logic         report_valid,
  output logic [255:0] report_data,
  output logic [31:0]  nco_rate,
  output logic [20:0]  code_phase,
  output logic         tracking
);

  logic [31:0] phase;
  logic        epoch;

  // Code NCO and codes
  code_nco u_code_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (clean_valid),
    .rate      (nco_rate),
    .phase     (phase),
    .half_chip (code_phase),
    .epoch     (epoch)
  );

  logic [2:0] composite;

  pn_generator u_pn_generator (
    .clk       (clk),
    .rst_n     (rst_n),
    .epoch     (epoch),
    .t2b       (cfg_t2b),
    .taps      (taps),
    .composite (composite)
  );

  // Correlators
  logic        dump;
  logic        dumped;
  logic [15:0] early_i;
  logic [15:0] early_q;
  logic [15:0] prompt_i;
  logic [15:0] prompt_q;
  logic [15:0] late_i;
  logic [15:0] late_q;

  epl_correlator u_epl_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (clean_valid),
    .sample_i     (clean_i),
    .sample_q     (clean_q),
    .composite    (composite),
    .phase_msb    (phase[31]),
    .track_len    (cfg_track_len),
    .dump         (dump),
    .dumped       (dumped),
    .early_i      (early_i),
    .early_q      (early_q),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .late_i       (late_i),
    .late_q       (late_q)
  );

  // Discriminator and loop filter
  logic signed [32:0] disc;
  logic               disc_valid;
  logic               rate_write;
  logic               rate_loaded;

  power_discriminator u_power_discriminator (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (dumped),
    .early_i    (early_i),
    .early_q    (early_q),
    .late_i     (late_i),
    .late_q     (late_q),
    .disc       (disc),
    .disc_valid (disc_valid)
  );

  loop_filter u_loop_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (disc_valid),
    .disc        (disc),
    .track_en    (cfg_track_en),
    .nominal     (cfg_nco_nominal),
    .kp_shift    (cfg_kp_shift),
    .ki_shift    (cfg_ki_shift),
    .rate        (nco_rate),
    .rate_write  (rate_write),
    .rate_loaded (rate_loaded),
    .tracking    (tracking)
  );

  // Report
  tracking_report u_tracking_report (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_en    (cfg_report_en),
    .stamp        (stamp),
    .dump         (dump),
    .rate_loaded  (rate_loaded),
    .epoch        (epoch),
    .phase        (phase),
    .half_chip    (code_phase),
    .rate         (nco_rate),
    .disc         (disc),
    .prompt_i     (prompt_i),
    .prompt_q     (prompt_q),
    .report_valid (report_valid),
    .report_data  (report_data)
  );

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */

  // Rate load at most 8 cycles after the dump
  // load_wait counts the cycles from the dump until the new rate shows.
  logic [3:0] load_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= '0;
    end else if (dump) begin
      load_wait <= 4'd1;
    end else if (rate_loaded) begin
      load_wait <= '0;
    end else if (load_wait != 4'd0) begin
      load_wait <= load_wait + 4'd1;
    end
  end

  rate_load_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    (load_wait != 4'd0) |-> (load_wait < 4'd8) || rate_loaded
  );

  rate_write_single : assert property (
    @(posedge clk) disable iff (!rst_n)
    rate_write |=> !rate_write
  );

  // Code epoch in the cycle of the carry
  logic carry;

  assign carry = ({1'b0, phase} + {1'b0, nco_rate}) > 33'h0ffffffff;

  epoch_with_carry : assert property (
    @(posedge clk) disable iff (!rst_n)
    (clean_valid && carry) |=>
      code_phase == (($past(code_phase) == 21'd2018939) ? 21'd0 : $past(code_phase) + 21'd1)
      && taps[3:0] == {$past(taps[2:0]), $past(taps[3])}
  );

  no_epoch_without_carry : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clean_valid && carry) |=> $stable(code_phase) && $stable(taps)
  );

  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
