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

  // Memory self-test, toward the delay line and the accumulator banks
  logic        mbist_running;
  logic [9:0]  mbist_select;
  logic [3:0]  mbist_inject_macro;
  logic [5:0]  mbist_inject_bit;
  logic        line_own;
  logic        line_en;
  logic        line_read;
  logic        line_write;
  logic [8:0]  line_address;
  logic        line_value;
  logic        line_background;
  logic        line_check;
  logic        line_pattern_low;
  logic        line_pattern_high;
  logic        line_check_inject;
  logic [3:0]  line_check_macro;
  logic [5:0]  line_check_bit;
  logic [7:0]  line_miss;
  logic [11:0] line_miss_bit;
  logic        bank_en;
  logic        bank_read;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic        bank_value;
  logic        bank_background;
  logic        bank_inject;
  logic [3:0]  bank_inject_macro;
  logic [5:0]  bank_inject_bit;
  logic [1:0]  bank_miss;
  logic [11:0] bank_miss_bit;
  logic        ev_mbist_drop;
  logic        mbist_start_write;
  logic [9:0]  mbist_start_select;
  logic        mbist_start_inject;
  logic [2:0]  mbist_inject_element;
  logic        mbist_inject_background;
  logic [8:0]  mbist_inject_address;
  logic        mbist_accept;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_refused;
  logic [15:0] mbist_stamp_first;
  logic [15:0] mbist_stamp_last;
  logic        mbist_units_stopped;
  logic        sequencer_own;
  logic        sequencer_bist_en;
  logic        sequencer_line_read;
  logic        sequencer_line_write;
  logic [8:0]  sequencer_line_address;
  logic        sequencer_line_value;
  logic        sequencer_line_background;
  logic [2:0]  sequencer_line_element;
  logic        sequencer_line_inject;
  logic        sequencer_bank_read;
  logic        sequencer_bank_write;
  logic [7:0]  sequencer_bank_address;
  logic        sequencer_bank_value;
  logic        sequencer_bank_background;
  logic [2:0]  sequencer_bank_element;
  logic        sequencer_bank_inject;
  logic [9:0]  mbist_macro_fail;
  logic        mbist_record_valid;
  logic [3:0]  mbist_record_macro;
  logic [2:0]  mbist_record_element;
  logic        mbist_record_background;
  logic [5:0]  mbist_record_bit;
  logic [8:0]  mbist_record_address;
  logic        mbist_hold_control;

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
    .amp_q         (amp_q),
    .test_mode          (test_mode),
    .mbist_running      (mbist_running),
    .mbist_select       (mbist_select[7:0]),
    .mbist_own_in       (line_own),
    .mbist_en           (line_en),
    .mbist_read         (line_read),
    .mbist_write        (line_write),
    .mbist_address      (line_address),
    .mbist_value        (line_value),
    .mbist_background   (line_background),
    .mbist_check        (line_check),
    .mbist_pattern_low  (line_pattern_low),
    .mbist_pattern_high (line_pattern_high),
    .mbist_check_inject (line_check_inject),
    .mbist_check_macro  (line_check_macro),
    .mbist_check_bit    (line_check_bit),
    .mbist_miss         (line_miss),
    .mbist_miss_bit     (line_miss_bit),
    .ev_mbist_drop      (ev_mbist_drop)
  );

  // Chip-timing loop
  logic [31:0]  stamp;
  logic [153:0] taps;
  logic         report_valid;
  logic [255:0] report_data;
  logic [31:0]  nco_rate;
  logic [20:0]  code_phase;
  logic         tracking;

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
    .code_phase      (code_phase),
    .tracking        (tracking)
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
  logic        dump_open;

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
    .dumps_readback  (dumps_readback),
    .dump_open       (dump_open)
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
  logic        banks_busy;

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
    .readout_busy (readout_busy),
    .banks_busy   (banks_busy),
    .test_mode          (test_mode),
    .mbist_running      (mbist_running),
    .mbist_select       (mbist_select[9:8]),
    .mbist_en           (bank_en),
    .mbist_read         (bank_read),
    .mbist_write        (bank_write),
    .mbist_address      (bank_address),
    .mbist_value        (bank_value),
    .mbist_background   (bank_background),
    .mbist_inject       (bank_inject),
    .mbist_inject_macro (bank_inject_macro),
    .mbist_inject_bit   (bank_inject_bit),
    .mbist_miss         (bank_miss),
    .mbist_miss_bit     (bank_miss_bit)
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
    .dumps_readback  (dumps_readback),
    .mbist_start_write       (mbist_start_write),
    .mbist_start_select      (mbist_start_select),
    .mbist_start_inject      (mbist_start_inject),
    .mbist_inject_macro      (mbist_inject_macro),
    .mbist_inject_element    (mbist_inject_element),
    .mbist_inject_background (mbist_inject_background),
    .mbist_inject_bit        (mbist_inject_bit),
    .mbist_inject_address    (mbist_inject_address),
    .mbist_hold_control      (mbist_hold_control),
    .mbist_busy              (mbist_busy),
    .mbist_done              (mbist_done),
    .mbist_refused           (mbist_refused),
    .mbist_macro_fail        (mbist_macro_fail),
    .mbist_record_valid      (mbist_record_valid),
    .mbist_record_macro      (mbist_record_macro),
    .mbist_record_element    (mbist_record_element),
    .mbist_record_background (mbist_record_background),
    .mbist_record_bit        (mbist_record_bit),
    .mbist_record_address    (mbist_record_address),
    .mbist_stamp_first       (mbist_stamp_first),
    .mbist_stamp_last        (mbist_stamp_last),
    .ev_mbist_drop           (ev_mbist_drop)
  );

  // Memory self-test control and failure record, beside the register bank

  // A start is taken only when every unit that uses the memories has stopped
  assign mbist_units_stopped = ~cfg_acq_en & ~cfg_track_en & ~cfg_capture_en & ~tracking & ~dump_open & ~banks_busy;

  mbist_control u_mbist_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_write       (mbist_start_write),
    .start_select      (mbist_start_select),
    .start_inject      (mbist_start_inject),
    .units_stopped     (mbist_units_stopped),
    .inject_element    (mbist_inject_element),
    .inject_background (mbist_inject_background),
    .inject_address    (mbist_inject_address),
    .stamp             (stamp[15:0]),
    .accept            (mbist_accept),
    .running           (mbist_running),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .refused           (mbist_refused),
    .hold_control      (mbist_hold_control),
    .select            (mbist_select),
    .stamp_first       (mbist_stamp_first),
    .stamp_last        (mbist_stamp_last),
    .own               (sequencer_own),
    .bist_en           (sequencer_bist_en),
    .line_read         (sequencer_line_read),
    .line_write        (sequencer_line_write),
    .line_address      (sequencer_line_address),
    .line_value        (sequencer_line_value),
    .line_background   (sequencer_line_background),
    .line_element      (sequencer_line_element),
    .line_inject       (sequencer_line_inject),
    .bank_read         (sequencer_bank_read),
    .bank_write        (sequencer_bank_write),
    .bank_address      (sequencer_bank_address),
    .bank_value        (sequencer_bank_value),
    .bank_background   (sequencer_bank_background),
    .bank_element      (sequencer_bank_element),
    .bank_inject       (sequencer_bank_inject)
  );

  // First stage toward the delay line, two toward the accumulator banks
  mbist_stage #(
    .WIDTH (15),
    .DEPTH (1)
  ) u_line_stage (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (mbist_running),
    .d      ({sequencer_own, sequencer_bist_en, sequencer_line_read, sequencer_line_write, sequencer_line_address,
              sequencer_line_value, sequencer_line_background}),
    .q      ({line_own, line_en, line_read, line_write, line_address, line_value, line_background})
  );

  // Expected words of the delay line's compares, three stages of the four to the compare. The
  // injection's macro and bit are taken with the read, as its address, element and background are.
  logic line_checkerboard;

  assign line_checkerboard = sequencer_line_background & (sequencer_line_address[0] ^ sequencer_line_address[2]);

  mbist_stage #(
    .WIDTH (14),
    .DEPTH (3)
  ) u_line_check_stage (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (mbist_running),
    .d      ({sequencer_line_read, sequencer_line_value ^ line_checkerboard,
              sequencer_line_value ^ line_checkerboard ^ sequencer_line_background, sequencer_line_inject,
              mbist_inject_macro, mbist_inject_bit}),
    .q      ({line_check, line_pattern_low, line_pattern_high, line_check_inject, line_check_macro, line_check_bit})
  );

  mbist_stage #(
    .WIDTH (24),
    .DEPTH (2)
  ) u_bank_stage (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (mbist_running),
    .d      ({sequencer_bist_en, sequencer_bank_read, sequencer_bank_write, sequencer_bank_address,
              sequencer_bank_value, sequencer_bank_background, sequencer_bank_inject, mbist_inject_macro,
              mbist_inject_bit}),
    .q      ({bank_en, bank_read, bank_write, bank_address, bank_value, bank_background, bank_inject,
              bank_inject_macro, bank_inject_bit})
  );

  mbist_record u_mbist_record (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (mbist_accept),
    .enable          (mbist_running),
    .line_background (sequencer_line_background),
    .line_element    (sequencer_line_element),
    .line_address    (sequencer_line_address),
    .bank_background (sequencer_bank_background),
    .bank_element    (sequencer_bank_element),
    .bank_address    (sequencer_bank_address),
    .line_miss       (line_miss),
    .line_miss_bit   (line_miss_bit),
    .bank_miss       (bank_miss),
    .bank_miss_bit   (bank_miss_bit),
    .macro_fail      (mbist_macro_fail),
    .valid           (mbist_record_valid),
    .macro           (mbist_record_macro),
    .element         (mbist_record_element),
    .background      (mbist_record_background),
    .fail_bit        (mbist_record_bit),
    .address         (mbist_record_address)
  );

endmodule

