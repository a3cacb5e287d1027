// Four-state reset check: from an unknown start, no control output may be unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLOCK_PERIOD_NS = 6.6;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam real RESET_NS = 400.0;
  localparam int  FRAME_BYTES = 7;
  localparam int  RESPONSE_TIMEOUT = 400;
  localparam int  READY_ATTEMPTS = 20;
  localparam int  MAX_SAMPLES = 1 << 17;
  localparam int  MAX_WRITES = 64;
  localparam int  DRAIN_CYCLES = 1500;
  localparam int  MID_PACKET_WORDS = 40;
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  UNKNOWN_PRINTS = 50;
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h4D4B5452;
  localparam logic [15:0] READY_PATTERN = 16'b1110_1101_1011_0111;

  // Resets start unknown and fall shortly after time 0, so that the first edge is seen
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

  logic [63:0] res_data;
  logic [1:0]  res_type;
  logic        res_last;
  logic        res_valid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  meerkat_trr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .res_data       (res_data),
    .res_type       (res_type),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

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

  // Findings
  bit     judging;
  bit     ring_data_judged;
  bit     harness_failed;
  longint core_cycles;
  longint ring_cycles;
  longint unknowns;
  longint signal_unknowns [string];
  longint words;
  longint packets;
  longint packet_words;

  initial begin
    judging = 1'b0;
    ring_data_judged = 1'b0;
    harness_failed = 1'b0;
    core_cycles = 0;
    ring_cycles = 0;
    unknowns = 0;
    words = 0;
    packets = 0;
    packet_words = 0;
  end

  function automatic void harness_error(input string text);
    $display("RESETX ERROR %s", text);
    harness_failed = 1'b1;
  endfunction

  function automatic void unknown(input string signal, input logic [63:0] value, input string domain,
                                  input longint cycle);
    unknowns++;
    if (!signal_unknowns.exists(signal)) begin
      signal_unknowns[signal] = 0;
    end
    signal_unknowns[signal]++;
    if (unknowns <= longint'(UNKNOWN_PRINTS)) begin
      $display("UNKNOWN %s cycle %0d time %0t %s = %h", domain, cycle, $realtime, signal, value);
    end
  endfunction

  // Core outputs, just before each rising edge
  always begin
    @(posedge clk);
    #(CLOCK_PERIOD_NS - 0.5);
    if (judging) begin
      core_cycles++;
      if ($isunknown(res_valid)) begin
        unknown("res_valid", 64'(res_valid), "clk", core_cycles);
      end
      if ($isunknown(res_last)) begin
        unknown("res_last", 64'(res_last), "clk", core_cycles);
      end
      if ($isunknown(res_type)) begin
        unknown("res_type", 64'(res_type), "clk", core_cycles);
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        unknown("res_data while res_valid", res_data, "clk", core_cycles);
      end
      if (scan_out !== 16'h0000) begin
        unknown("scan_out (must be 0)", 64'(scan_out), "clk", core_cycles);
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        words++;
        packet_words++;
        if (res_last === 1'b1) begin
          packets++;
          packet_words = 0;
        end
      end
    end
  end

  // Ring outputs, just before each rising ring edge; ring_out_data from the first frame on
  always begin
    @(posedge ring_clk);
    #(RING_PERIOD_NS - 0.5);
    if (judging) begin
      ring_cycles++;
      if (ring_out_valid === 1'b1) begin
        ring_data_judged = 1'b1;
      end
      if ($isunknown(ring_out_valid)) begin
        unknown("ring_out_valid", 64'(ring_out_valid), "ring_clk", ring_cycles);
      end
      if (ring_data_judged && $isunknown(ring_out_data)) begin
        unknown("ring_out_data", 64'(ring_out_data), "ring_clk", ring_cycles);
      end
    end
  end

  // Ring host
  // verilator lint_off UNUSEDSIGNAL
  logic [55:0] response;
  // verilator lint_on UNUSEDSIGNAL
  int          response_bytes = 0;
  bit          response_done = 1'b0;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        response_bytes = 0;
      end else if (ring_out_valid === 1'b1) begin
        response[8*response_bytes+:8] = ring_out_data;
        response_bytes++;
        if (response_bytes == FRAME_BYTES) begin
          response_done = 1'b1;
          response_bytes = 0;
        end
      end
    end
  end

  `include "ring_config.svh"

  task automatic play(input int first, input int count);
    for (int line = first; line < first + count && line < sample_count; line++) begin
      @(negedge clk);
      s_axis_tvalid = stimulus_words[line][34];
      s_axis_tuser = stimulus_words[line][33:32];
      s_axis_tdata = stimulus_words[line][31:0];
      res_ready = READY_PATTERN[line % 16];
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    res_ready = 1'b1;
  endtask

  task automatic wait_ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  int samples_played;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    if (!$value$plusargs("samples=%d", samples_played)) begin
      samples_played = 2500;
    end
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
      $display("RESETX ERROR case files in %s are missing or malformed", case_dir);
      $display("RESETX FAIL");
      $finish;
    end
    if (samples_played > sample_count) begin
      samples_played = sample_count;
    end

    // Both resets from the unknown start, which must show at the outputs
    #1;
    $display("RESETX start res_valid %b res_type %b res_last %b ring_out_valid %b", res_valid, res_type,
             res_last, ring_out_valid);
    if (!$isunknown({res_valid, res_type, res_last, ring_out_valid})) begin
      harness_error("the outputs were known before reset, so the start was not unknown");
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    if (res_valid !== 1'b0 || ring_out_valid !== 1'b0 || scan_out !== 16'h0000) begin
      harness_error($sformatf("in reset res_valid %b ring_out_valid %b scan_out %h",
                              res_valid, ring_out_valid, scan_out));
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    judging = 1'b1;
    wait_ring_edges(3);

    // Traffic, with a core reset in the middle of a packet
    configure();
    fork
      play(0, samples_played);
      begin
        wait (packets == 0 && packet_words >= longint'(MID_PACKET_WORDS));
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    res_ready = 1'b1;
    if (packets != 0 || words < longint'(MID_PACKET_WORDS)) begin
      harness_error("no packet reached the middle before the core reset");
    end

    // The configuration is lost with the core reset; then a ring reset alone in mid-traffic
    wait_ring_edges(3);
    configure();
    fork
      play(0, samples_played);
      begin
        repeat (samples_played / 2) @(negedge clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_edges(3);
    configure();
    repeat (DRAIN_CYCLES) @(negedge clk);

    judging = 1'b0;
    foreach (signal_unknowns[signal]) begin
      $display("RESETX signal %s unknown %0d", signal, signal_unknowns[signal]);
    end
    $display("RESETX core_cycles %0d ring_cycles %0d words %0d packets %0d unknown %0d",
             core_cycles, ring_cycles, words, packets, unknowns);
    if (packets == 0) begin
      harness_error("no complete result packet");
    end
    if (unknowns == 0 && !harness_failed) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLOCK_PERIOD_NS * 2.0e5);
    $display("RESETX ERROR watchdog");
    $display("RESETX FAIL");
    $finish;
  end

endmodule
