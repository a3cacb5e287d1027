// MEERKAT-TRR telemetry-ranging receiver, top level
module meerkat_trr #(
  parameter int LANES = 114
) (
  input  logic        clk,
  input  logic        rst_n,

  // Samples
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,

  // Results
  output logic [63:0] res_data,
  output logic [1:0]  res_type,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int CHAINS = 4;

  // Resets and test controls
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic gate_test;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  assign gate_test = scan_en | test_mode;

  // The chains are stitched into the netlist, which replaces this tie
  assign scan_out = '0;

  // Configuration from the register bank
  logic        cfg_cancel_en;
  logic        cfg_acq_en;
  logic        cfg_track_en;
  logic        cfg_capture_en;
  logic        cfg_t2b;
  logic        cfg_report_en;
  logic [12:0] cfg_dump_len;
  logic [7:0]  cfg_dwell_dumps;
  logic [12:0] cfg_track_len;
  logic [31:0] cfg_nco_nominal;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;
  logic [3:0]  cfg_amp_shift;

  // Canceller
  logic        clean_valid;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic        ev_symbol;
  logic        ev_long;
  logic        ev_skip;
  logic [11:0] ev_skip_count;
  logic [15:0] amp_i;
  logic [15:0] amp_q;

  canceller u_canceller (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .gate_test     (gate_test),
    .s_valid       (s_axis_tvalid),
    .s_data        (s_axis_tdata),
    .s_user        (s_axis_tuser),
    .cfg_cancel_en (cfg_cancel_en),
    .cfg_amp_shift (cfg_amp_shift),
    .clean_valid   (clean_valid),
    .clean_i       (clean_i),
    .clean_q       (clean_q),
    .ev_symbol     (ev_symbol),
    .ev_long       (ev_long),
    .ev_skip       (ev_skip),
    .ev_skip_count (ev_skip_count),
    .amp_i         (amp_i),
    .amp_q         (amp_q)
  );

  // Chip-timing loop
  logic [31:0]  stamp;
  logic [153:0] taps;
  logic         report_valid;
  logic [255:0] report_data;
  logic [31:0]  nco_rate;
  logic [20:0]  code_phase;

  chip_timing_loop u_chip_timing_loop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clean_valid     (clean_valid),
    .clean_i         (clean_i),
    .clean_q         (clean_q),
    .cfg_track_en    (cfg_track_en),
    .cfg_report_en   (cfg_report_en),
    .cfg_t2b         (cfg_t2b),
    .cfg_track_len   (cfg_track_len),
    .cfg_nco_nominal (cfg_nco_nominal),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .stamp           (stamp),
    .taps            (taps),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .nco_rate        (nco_rate),
    .code_phase      (code_phase)
  );

  // Acquisition sequencer
  logic        readout_busy;
  logic        sample_take;
  logic        dump_now;
  logic [7:0]  dwell_index;
  logic        dump_first;
  logic        dump_final;
  logic [63:0] dump_header;
  logic        ev_held;
  logic        ev_drop;
  logic [7:0]  dwell_readback;
  logic [7:0]  dumps_readback;

  acq_sequencer #(
    .LANES (LANES)
  ) u_acq_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clean_valid     (clean_valid),
    .cfg_acq_en      (cfg_acq_en),
    .cfg_dump_len    (cfg_dump_len),
    .cfg_dwell_dumps (cfg_dwell_dumps),
    .ev_skip         (ev_skip),
    .ev_skip_count   (ev_skip_count),
    .ev_long         (ev_long),
    .readout_busy    (readout_busy),
    .sample_take     (sample_take),
    .dump_now        (dump_now),
    .dwell_index     (dwell_index),
    .dump_first      (dump_first),
    .dump_final      (dump_final),
    .dump_header     (dump_header),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop),
    .dwell_readback  (dwell_readback),
    .dumps_readback  (dumps_readback)
  );

  // Correlator lanes
  logic [CHAINS-1:0]    chain_shift;
  logic [CHAINS*58-1:0] chain_out;

  lane_array #(
    .LANES  (LANES),
    .CHAINS (CHAINS)
  ) u_lane_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .gate_test    (gate_test),
    .sample_valid (sample_take),
    .sample_i     (clean_i),
    .sample_q     (clean_q),
    .dump         (dump_now),
    .taps         (taps),
    .dwell_index  (dwell_index),
    .shift        (chain_shift),
    .chain_out    (chain_out)
  );

  // Accumulator
  logic        acq_valid;
  logic        acq_ready;
  logic [63:0] acq_data;
  logic [1:0]  acq_type;
  logic        acq_last;

  accumulator_ctrl #(
    .LANES  (LANES),
    .CHAINS (CHAINS)
  ) u_accumulator_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dump_now     (dump_now),
    .dump_first   (dump_first),
    .dump_final   (dump_final),
    .dump_header  (dump_header),
    .chain_out    (chain_out),
    .shift        (chain_shift),
    .acq_valid    (acq_valid),
    .acq_ready    (acq_ready),
    .acq_data     (acq_data),
    .acq_type     (acq_type),
    .acq_last     (acq_last),
    .readout_busy (readout_busy)
  );

  // Result stream
  logic ev_capture_drop;
  logic ev_report_drop;

  result_arbiter u_result_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_capture_en  (cfg_capture_en),
    .clean_valid     (clean_valid),
    .clean_i         (clean_i),
    .clean_q         (clean_q),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .acq_valid       (acq_valid),
    .acq_ready       (acq_ready),
    .acq_data        (acq_data),
    .acq_type        (acq_type),
    .acq_last        (acq_last),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_type        (res_type),
    .res_last        (res_last),
    .stamp           (stamp),
    .ev_capture_drop (ev_capture_drop),
    .ev_report_drop  (ev_report_drop)
  );

  // Register ring
  logic        ring_request;
  logic        ring_ready;
  logic [7:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        ring_write;
  logic        ring_acknowledge;
  logic        core_ready;
  logic [31:0] ring_read_data;
  logic        ring_bad_address;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_domain_rst_n),
    .core_rst_n     (rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .ring_ready     (ring_ready),
    .address        (ring_address),
    .write_data     (ring_write_data),
    .write          (ring_write),
    .acknowledge    (ring_acknowledge),
    .core_ready     (core_ready),
    .read_data      (ring_read_data),
    .bad_address    (ring_bad_address)
  );

  reg_bank #(
    .LANES (LANES)
  ) u_reg_bank (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_request    (ring_request),
    .ring_ready      (ring_ready),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_write      (ring_write),
    .acknowledge     (ring_acknowledge),
    .core_ready      (core_ready),
    .read_data       (ring_read_data),
    .bad_address     (ring_bad_address),
    .cfg_cancel_en   (cfg_cancel_en),
    .cfg_acq_en      (cfg_acq_en),
    .cfg_track_en    (cfg_track_en),
    .cfg_capture_en  (cfg_capture_en),
    .cfg_t2b         (cfg_t2b),
    .cfg_report_en   (cfg_report_en),
    .cfg_dump_len    (cfg_dump_len),
    .cfg_dwell_dumps (cfg_dwell_dumps),
    .cfg_track_len   (cfg_track_len),
    .cfg_nco_nominal (cfg_nco_nominal),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .cfg_amp_shift   (cfg_amp_shift),
    .ev_symbol       (ev_symbol),
    .ev_long         (ev_long),
    .ev_skip         (ev_skip),
    .ev_skip_count   (ev_skip_count),
    .ev_capture_drop (ev_capture_drop),
    .ev_report_drop  (ev_report_drop),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop),
    .nco_rate        (nco_rate),
    .code_phase      (code_phase),
    .amp_i           (amp_i),
    .amp_q           (amp_q),
    .dwell_readback  (dwell_readback),
    .dumps_readback  (dumps_readback)
  );

endmodule
