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
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h10;

  // Memory self-test, all ten macros
  localparam logic [7:0]  ADDR_MBIST_CONTROL = 8'h30;
  localparam logic [7:0]  ADDR_MBIST_INJECT = 8'h31;
  localparam logic [7:0]  ADDR_MBIST_STATUS = 8'h32;
  localparam logic [7:0]  ADDR_MBIST_FAIL = 8'h33;
  localparam logic [7:0]  ADDR_MBIST_STAMP = 8'h34;
  localparam logic [31:0] UNIT_ENABLES = 32'h0000_000E;
  localparam logic [31:0] MBIST_SELECT_ALL = 32'h03FF_0000;
  localparam logic [31:0] MBIST_START = 32'h0000_0001;
  localparam logic [31:0] MBIST_INJECT_EN = 32'h0000_0002;
  localparam int          MBIST_OPERATIONS = 10240;
  localparam int          START_ATTEMPTS = 8;
  localparam int          STOP_LINES = 1024;
  localparam int          DONE_POLLS = 200;

  // Injected miss: accumulator bank 1, element 3, checkerboard, bit 45, word 171
  localparam logic [31:0] MBIST_INJECTION = {7'd0, 9'd171, 2'd0, 6'd45, 1'b1, 3'd3, 4'd9};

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
  longint words [4];
  longint packets [4];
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
  task automatic play(input bit ready_pattern, input int lines);
    for (int line = 0; line < lines + DRAIN_CYCLES; line++) begin
      @(negedge clk);
      if (line < lines) begin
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

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    logic [1:0] status;
    ring_access(write, address, data, status, value);
    if (status != 2'd0) begin
      harness_error($sformatf("access of register 0x%02h answered status %0d", address, status));
    end
  endtask

  // A dump or early/late period left open by the traffic closes only with further samples, so
  // a refused start is followed by more stimulus lines and tried again, unless the stimulus
  // is already playing.
  task automatic mbist_start(input logic [31:0] control, input bit feed);
    logic [31:0] status;
    bit          accepted;
    accepted = 1'b0;
    for (int attempt = 0; attempt < START_ATTEMPTS && !accepted && !harness_failed; attempt++) begin
      register_access(1'b1, ADDR_MBIST_CONTROL, control | MBIST_START, status);
      register_access(1'b0, ADDR_MBIST_STATUS, '0, status);
      accepted = status[0] === 1'b1 && status[3] === 1'b0;
      if (!accepted && feed) begin
        $display("COMPARE phase 3 memory self-test start refused (status %h), %0d more stimulus lines",
                 status, STOP_LINES);
        play(1'b0, STOP_LINES);
      end
    end
    if (!accepted) begin
      harness_error("no memory self-test start was accepted");
    end
  endtask

  task automatic mbist_check(input string name, input logic [31:0] expected_status,
                             input logic [31:0] expected_fail);
    logic [31:0] status;
    logic [31:0] fail;
    logic [31:0] stamp;
    logic [15:0] operations;
    status = '0;
    for (int poll = 0; poll < DONE_POLLS && status[1] !== 1'b1 && !harness_failed; poll++) begin
      register_access(1'b0, ADDR_MBIST_STATUS, '0, status);
    end
    register_access(1'b0, ADDR_MBIST_FAIL, '0, fail);
    register_access(1'b0, ADDR_MBIST_STAMP, '0, stamp);
    operations = stamp[31:16] - stamp[15:0] + 16'd1;
    $display("COMPARE phase 3 memory self-test %s status %h fail %h stamp %h operations %0d",
             name, status, fail, stamp, operations);
    if (status !== expected_status) begin
      harness_error($sformatf("memory self-test %s: MBIST_STATUS %h, expected %h", name, status, expected_status));
    end
    if (fail !== expected_fail) begin
      harness_error($sformatf("memory self-test %s: MBIST_FAIL %h, expected %h", name, fail, expected_fail));
    end
    if (operations != 16'(MBIST_OPERATIONS)) begin
      harness_error($sformatf("memory self-test %s: %0d operations, expected %0d", name, operations,
                              MBIST_OPERATIONS));
    end
  endtask

  // A passing test on a quiet input, then one with an injected miss while the stimulus plays,
  // then the stimulus again with the case's CONTROL. Both netlists would agree on a broken test
  // as well, so the registers are checked against the values they must read.
  task automatic memory_self_test();
    logic [31:0] control;
    logic [31:0] value;
    control = '0;
    for (int index = 0; index < write_count; index++) begin
      if (config_words[index][39:32] == ADDR_CONTROL) begin
        control = config_words[index][31:0];
      end
    end
    register_access(1'b1, ADDR_CONTROL, control & ~UNIT_ENABLES, value);

    mbist_start(MBIST_SELECT_ALL, 1'b1);
    mbist_check("pass", 32'h0000_0002, 32'h0000_0000);

    register_access(1'b1, ADDR_MBIST_INJECT, MBIST_INJECTION, value);
    fork
      play(1'b0, sample_count);
      begin
        mbist_start(MBIST_SELECT_ALL | MBIST_INJECT_EN, 1'b0);
        mbist_check("injected", 32'h0000_0006 | (32'h1 << (16 + MBIST_INJECTION[3:0])),
                    32'h8000_0000 | MBIST_INJECTION);
      end
    join
    register_access(1'b0, ADDR_STATUS, '0, value);
    if (value[6] !== 1'b1) begin
      harness_error($sformatf("STATUS %h: no MBIST_DROP after a test in mid-stimulus", value));
    end

    register_access(1'b1, ADDR_CONTROL, control, value);
    words[3] = 0;
    packets[3] = 0;
    play(1'b0, sample_count);
    $display("COMPARE phase 3 after the memory self-test: words %0d, packets %0d", words[3], packets[3]);
    if (packets[3] == 0) begin
      harness_error("no complete result packet after the memory self-test");
    end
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
    play(1'b0, sample_count);
    phase = 2;
    play(1'b1, sample_count);
    phase = 3;
    memory_self_test();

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
