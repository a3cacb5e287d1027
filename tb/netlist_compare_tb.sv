// IHP netlist against the sky130 netlist, cycle by cycle, on one stimulus
`timescale 1ns / 1ps

module netlist_compare_tb;

  localparam real CLOCK_PERIOD_NS = 6.6;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam real SAMPLE_BEFORE_EDGE_NS = 0.5;
  localparam int  RESET_CYCLES = 12;
  localparam int  FRAME_BYTES = 7;
  localparam int  RESPONSE_TIMEOUT = 400;
  localparam int  READY_ATTEMPTS = 20;
  localparam int  DRAIN_CYCLES = 3000;
  localparam int  MAX_SAMPLES = 1 << 17;
  localparam int  MAX_WRITES = 64;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h4D4B5452;

  // res_ready in the second pass, one bit a cycle from bit 0
  localparam logic [15:0] READY_PATTERN = 16'b0110_1101_1100_1011;

  // Ports, both netlists share the inputs
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  logic        res_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;

  logic [63:0] ihp_res_data;
  logic [1:0]  ihp_res_type;
  logic        ihp_res_last;
  logic        ihp_res_valid;
  logic        ihp_ring_out_valid;
  logic [7:0]  ihp_ring_out_data;
  logic [15:0] ihp_scan_out;

  logic [63:0] sky_res_data;
  logic [1:0]  sky_res_type;
  logic        sky_res_last;
  logic        sky_res_valid;
  logic        sky_ring_out_valid;
  logic [7:0]  sky_ring_out_data;
  logic [15:0] sky_scan_out;

  meerkat_trr u_ihp (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .res_data       (ihp_res_data),
    .res_type       (ihp_res_type),
    .res_last       (ihp_res_last),
    .res_valid      (ihp_res_valid),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ihp_ring_out_valid),
    .ring_out_data  (ihp_ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (ihp_scan_out)
  );

  meerkat_trr_sky130 u_sky130 (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .res_data       (sky_res_data),
    .res_type       (sky_res_type),
    .res_last       (sky_res_last),
    .res_valid      (sky_res_valid),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (sky_ring_out_valid),
    .ring_out_data  (sky_ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (sky_scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Case files
  string       case_dir;
  logic [31:0] meta [16];
  logic [39:0] config_words [MAX_WRITES];
  logic [34:0] stimulus_words [MAX_SAMPLES];
  int          sample_count;
  int          write_count;

  // Counters
  int  phase = 0;
  bit  comparing;
  bit  ring_data_judged;
  longint core_cycles;
  longint ring_cycles;
  longint mismatches = 0;
  longint signal_mismatches [string];
  longint words [3];
  longint packets [3];
  bit  harness_failed = 1'b0;
  int  mismatch_prints = 1000;

  initial begin
    comparing = 1'b0;
    ring_data_judged = 1'b0;
    core_cycles = 0;
    ring_cycles = 0;
  end

  function automatic void harness_error(input string text);
    $display("COMPARE ERROR %s", text);
    harness_failed = 1'b1;
  endfunction

  function automatic void mismatch(input string signal, input logic [63:0] ihp_value,
                                   input logic [63:0] sky_value, input string domain, input longint cycle);
    mismatches++;
    if (!signal_mismatches.exists(signal)) begin
      signal_mismatches[signal] = 0;
    end
    signal_mismatches[signal]++;
    if (mismatches <= longint'(mismatch_prints)) begin
      $display("MISMATCH %s cycle %0d phase %0d time %0t %s ihp %h sky130 %h",
               domain, cycle, phase, $realtime, signal, ihp_value, sky_value);
    end
  endfunction

  // A bit that is unknown in either netlist counts as a mismatch, since equality of two
  // unknowns shows nothing.
  function automatic bit differ(input logic [63:0] ihp_value, input logic [63:0] sky_value);
    return ihp_value !== sky_value || $isunknown(ihp_value) || $isunknown(sky_value);
  endfunction

  // Core outputs, just before each rising edge
  always begin
    @(posedge clk);
    #(CLOCK_PERIOD_NS - SAMPLE_BEFORE_EDGE_NS);
    if (comparing) begin
      core_cycles++;
      if (differ(64'(ihp_res_valid), 64'(sky_res_valid))) begin
        mismatch("res_valid", 64'(ihp_res_valid), 64'(sky_res_valid), "clk", core_cycles);
      end
      if (differ(64'(ihp_res_type), 64'(sky_res_type))) begin
        mismatch("res_type", 64'(ihp_res_type), 64'(sky_res_type), "clk", core_cycles);
      end
      if (differ(64'(ihp_res_last), 64'(sky_res_last))) begin
        mismatch("res_last", 64'(ihp_res_last), 64'(sky_res_last), "clk", core_cycles);
      end
      if (differ(ihp_res_data, sky_res_data)) begin
        mismatch("res_data", ihp_res_data, sky_res_data, "clk", core_cycles);
      end
      if (differ(64'(ihp_scan_out), 64'(sky_scan_out))) begin
        mismatch("scan_out", 64'(ihp_scan_out), 64'(sky_scan_out), "clk", core_cycles);
      end
      if (ihp_res_valid === 1'b1 && res_ready === 1'b1) begin
        words[phase]++;
        if (ihp_res_last === 1'b1) begin
          packets[phase]++;
        end
      end
    end
  end

  // Ring outputs, just before each rising ring edge. ring_out_data is judged once the first
  // frame has started, since the node need not drive it before.
  always begin
    @(posedge ring_clk);
    #(RING_PERIOD_NS - SAMPLE_BEFORE_EDGE_NS);
    if (comparing) begin
      ring_cycles++;
      if (ihp_ring_out_valid === 1'b1) begin
        ring_data_judged = 1'b1;
      end
      if (differ(64'(ihp_ring_out_valid), 64'(sky_ring_out_valid))) begin
        mismatch("ring_out_valid", 64'(ihp_ring_out_valid), 64'(sky_ring_out_valid), "ring_clk", ring_cycles);
      end
      if (ring_data_judged && differ(64'(ihp_ring_out_data), 64'(sky_ring_out_data))) begin
        mismatch("ring_out_data", 64'(ihp_ring_out_data), 64'(sky_ring_out_data), "ring_clk", ring_cycles);
      end
    end
  end

  // Ring host, on the IHP netlist's answers
  // verilator lint_off UNUSEDSIGNAL
  logic [55:0] response;
  // verilator lint_on UNUSEDSIGNAL
  int          response_bytes = 0;
  bit          response_done = 1'b0;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (ihp_ring_out_valid === 1'b1) begin
        response[8*response_bytes+:8] = ihp_ring_out_data;
        response_bytes++;
        if (response_bytes == FRAME_BYTES) begin
          response_done = 1'b1;
          response_bytes = 0;
        end
      end
    end
  end

  `include "ring_config.svh"

  // Samples in consecutive cycles, res_ready from the pattern in the second pass
  task automatic play(input bit ready_pattern);
    for (int line = 0; line < sample_count + DRAIN_CYCLES; line++) begin
      @(negedge clk);
      if (line < sample_count) begin
        s_axis_tvalid = stimulus_words[line][34];
        s_axis_tuser = stimulus_words[line][33:32];
        s_axis_tdata = stimulus_words[line][31:0];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser = '0;
        s_axis_tdata = '0;
      end
      res_ready = ready_pattern ? READY_PATTERN[line % 16] : 1'b1;
    end
    @(negedge clk);
    res_ready = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    void'($value$plusargs("mismatch_prints=%d", mismatch_prints));
    meta[0] = 'x;
    config_words[0] = 'x;
    stimulus_words[0] = 'x;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/stimulus.hex"}, stimulus_words);
    sample_count = int'(meta[0]);
    write_count = int'(meta[1]);
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || sample_count < 1 || sample_count > MAX_SAMPLES
        || write_count > MAX_WRITES || $isunknown(stimulus_words[0])
        || (write_count > 0 && $isunknown(config_words[0]))) begin
      $display("COMPARE ERROR case files in %s are missing or malformed", case_dir);
      $display("COMPARE FAIL");
      $finish;
    end
    $display("COMPARE case %s samples %0d register_writes %0d", case_dir, sample_count, write_count);

    // Both resets, then compare from the third edge of each clock after release
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    comparing = 1'b1;

    phase = 0;
    configure();
    phase = 1;
    play(1'b0);
    phase = 2;
    play(1'b1);

    comparing = 1'b0;
    for (int index = 1; index <= 2; index++) begin
      $display("COMPARE phase %0d words %0d packets %0d", index, words[index], packets[index]);
      if (packets[index] == 0) begin
        harness_error($sformatf("no complete result packet in phase %0d", index));
      end
    end
    foreach (signal_mismatches[signal]) begin
      $display("COMPARE signal %s mismatches %0d", signal, signal_mismatches[signal]);
    end
    $display("COMPARE core_cycles %0d ring_cycles %0d mismatches %0d", core_cycles, ring_cycles, mismatches);
    if (mismatches == 0 && !harness_failed) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLOCK_PERIOD_NS * 1.0e6);
    $display("COMPARE ERROR watchdog");
    $display("COMPARE FAIL");
    $finish;
  end

endmodule
