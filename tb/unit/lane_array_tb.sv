// Unit testbench of the acquisition path (sequencer, broadcast, lanes, accumulator) at a build LANES
`timescale 1ns/1ps

module lane_array_tb;

  parameter int LANES = 100;

  localparam int CHAINS = 4;
  localparam int PHASES = 154;
  localparam int DWELLS = (PHASES + LANES - 1) / LANES;
  localparam longint SAT_MAX = 64'sd2147483647;
  localparam longint SAT_MIN = -64'sd2147483648;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Stimulus
  logic         clean_valid = 1'b0;
  logic [15:0]  clean_i = '0;
  logic [15:0]  clean_q = '0;
  logic [153:0] taps = '0;
  logic         cfg_acq_en = 1'b0;
  logic [12:0]  cfg_dump_len = 13'd512;
  logic [7:0]   cfg_dwell_dumps = 8'd1;
  logic         ev_skip = 1'b0;
  logic [11:0]  ev_skip_count = '0;
  logic         ev_long = 1'b0;
  logic         acq_ready = 1'b1;

  // Design under test
  logic              sample_take;
  logic              dump_now;
  logic [7:0]        dwell_index;
  logic              dump_first;
  logic              dump_final;
  logic [63:0]       dump_header;
  logic              ev_held;
  logic [7:0]        dwell_readback;
  logic [7:0]        dumps_readback;
  logic              readout_busy;
  logic [CHAINS-1:0] shift;
  logic [CHAINS*58-1:0] chain_out;
  logic              acq_valid;
  logic [63:0]       acq_data;
  logic [1:0]        acq_type;
  logic              acq_last;

  acq_sequencer #(.LANES(LANES)) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .clean_valid    (clean_valid),
    .cfg_acq_en     (cfg_acq_en),
    .cfg_dump_len   (cfg_dump_len),
    .cfg_dwell_dumps(cfg_dwell_dumps),
    .ev_skip        (ev_skip),
    .ev_skip_count  (ev_skip_count),
    .ev_long        (ev_long),
    .readout_busy   (readout_busy),
    .sample_take    (sample_take),
    .dump_now       (dump_now),
    .dwell_index    (dwell_index),
    .dump_first     (dump_first),
    .dump_final     (dump_final),
    .dump_header    (dump_header),
    .ev_held        (ev_held),
    .dwell_readback (dwell_readback),
    .dumps_readback (dumps_readback)
  );

  lane_array #(.LANES(LANES), .CHAINS(CHAINS)) u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .gate_test   (1'b0),
    .sample_valid(sample_take),
    .sample_i    (clean_i),
    .sample_q    (clean_q),
    .dump        (dump_now),
    .taps        (taps),
    .dwell_index (dwell_index),
    .shift       (shift),
    .chain_out   (chain_out)
  );

  accumulator_ctrl #(.LANES(LANES), .CHAINS(CHAINS)) u_accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .dump_now    (dump_now),
    .dump_first  (dump_first),
    .dump_final  (dump_final),
    .dump_header (dump_header),
    .chain_out   (chain_out),
    .shift       (shift),
    .acq_valid   (acq_valid),
    .acq_ready   (acq_ready),
    .acq_data    (acq_data),
    .acq_type    (acq_type),
    .acq_last    (acq_last),
    .readout_busy(readout_busy)
  );

  // Dump register inputs of every lane, seen through the hierarchy. With shift low the register
  // loads dump_sum, so that is its data input whenever the dump gate is shut.
  logic [LANES-1:0]    dump_gate_shut;
  logic [LANES*58-1:0] dump_inputs;

  for (genvar l = 0; l < LANES; l++) begin : g_dump_probe
    assign dump_gate_shut[l] = !u_lanes.g_lane[l].u_lane.u_dump_gate.enable
                               && !u_lanes.g_lane[l].u_lane.u_dump_gate.test_enable;
    assign dump_inputs[l*58 +: 58] = u_lanes.g_lane[l].u_lane.dump_sum;
  end

  // Reference dumps, one per finished dump of the model
  typedef struct {
    int sum_i [PHASES];
    int sum_q [PHASES];
    int skipped;
    bit skip;
    bit long_symbol;
  } dump_record_t;

  dump_record_t finished [$];
  dump_record_t open_dump;

  int  errors = 0;
  int  packets = 0;
  int  held_packets = 0;
  int  saturated_words = 0;
  int  held_events = 0;
  int  expected_dwell = 0;

  // Model of sample taking, from the specification
  bit  model_in_dump = 0;
  bit  model_stop = 0;
  bit  model_open = 0;
  int  model_count = 0;
  int  model_last = 0;

  task automatic report(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic clear_open_dump();
    for (int p = 0; p < PHASES; p++) begin
      open_dump.sum_i[p] = 0;
      open_dump.sum_q[p] = 0;
    end
    open_dump.skipped = 0;
    open_dump.skip = 0;
    open_dump.long_symbol = 0;
  endtask

  initial clear_open_dump();

  always @(posedge clk) begin
    if (rst_n) begin
      bit take;
      bit counting;

      take = clean_valid && (model_in_dump || cfg_acq_en);
      counting = model_open || take;
      if (take != sample_take) begin
        report("sample taking differs from the model");
      end
      if (counting) begin
        if (ev_skip) begin
          open_dump.skip = 1;
          open_dump.skipped += int'(ev_skip_count);
        end
        if (ev_long) begin
          open_dump.long_symbol = 1;
        end
      end
      if (model_in_dump && !cfg_acq_en) begin
        model_stop = 1;
      end
      if (take) begin
        if (!model_in_dump) begin
          model_in_dump = 1;
          model_count = 0;
          model_last = int'(cfg_dump_len) - 1;
        end
        model_open = 1;
        for (int p = 0; p < PHASES; p++) begin
          int value_i;
          int value_q;

          value_i = int'($signed(clean_i));
          value_q = int'($signed(clean_q));
          open_dump.sum_i[p] += taps[p] ? value_i : -value_i;
          open_dump.sum_q[p] += taps[p] ? value_q : -value_q;
        end
        if (model_count == model_last) begin
          if (!dump_now) begin
            report("dump strobe missing at the end of a dump");
          end
          finished.push_back(open_dump);
          clear_open_dump();
          model_in_dump = 0;
          if (model_stop || !cfg_acq_en) begin
            model_open = 0;
          end
          model_stop = 0;
        end else begin
          model_count++;
          if (dump_now) begin
            report("dump strobe in the middle of a dump");
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && ev_held) begin
      held_events++;
    end
  end

  // Packet checker
  bit          in_packet = 0;
  int          word_index = 0;
  int          packet_phases = 0;
  int          packet_first = 0;
  longint      expected_i [PHASES];
  longint      expected_q [PHASES];
  bit          was_stalled = 0;
  logic [66:0] stalled_word;

  function automatic longint saturate(input longint value);
    if (value > SAT_MAX) begin
      return SAT_MAX;
    end
    if (value < SAT_MIN) begin
      return SAT_MIN;
    end
    return value;
  endfunction

  task automatic check_header(input logic [63:0] word);
    int dumps;
    int phases;
    int first;
    int skipped;
    bit skip;
    bit long_symbol;

    first = int'(word[63:56]);
    phases = int'(word[55:48]);
    dumps = int'(word[39:32]);
    if (int'(word[47:40]) != expected_dwell) begin
      report($sformatf("dwell %0d where %0d was due", word[47:40], expected_dwell));
    end
    if (first != expected_dwell * LANES) begin
      report($sformatf("first phase %0d in dwell %0d", first, expected_dwell));
    end
    if (phases != ((expected_dwell + 1) * LANES < PHASES ? LANES : PHASES - expected_dwell * LANES)) begin
      report($sformatf("%0d phases in dwell %0d", phases, expected_dwell));
    end
    if (word[24] ? (dumps <= int'(cfg_dwell_dumps)) : (dumps != int'(cfg_dwell_dumps))) begin
      report($sformatf("%0d dumps in a dwell of %0d, held %0d", dumps, cfg_dwell_dumps, word[24]));
    end
    if (word[31:27] != 5'd0) begin
      report("header bits 31:27 not zero");
    end
    if (dumps > finished.size()) begin
      report($sformatf("header counts %0d dumps, only %0d were made", dumps, finished.size()));
      dumps = finished.size();
    end
    for (int p = 0; p < PHASES; p++) begin
      expected_i[p] = 0;
      expected_q[p] = 0;
    end
    skipped = 0;
    skip = 0;
    long_symbol = 0;
    for (int d = 0; d < dumps; d++) begin
      dump_record_t record;

      record = finished.pop_front();
      for (int p = 0; p < PHASES; p++) begin
        expected_i[p] = saturate(expected_i[p] + longint'(record.sum_i[p]));
        expected_q[p] = saturate(expected_q[p] + longint'(record.sum_q[p]));
      end
      skipped += record.skipped;
      skip |= record.skip;
      long_symbol |= record.long_symbol;
    end
    if (word[23:0] != 24'(skipped) || word[25] != skip || word[26] != long_symbol) begin
      report($sformatf("header events %0d/%0d/%0d, expected %0d/%0d/%0d",
             word[23:0], word[25], word[26], skipped, skip, long_symbol));
    end
    if (word[24]) begin
      held_packets++;
    end
    packet_first = first;
    packet_phases = phases;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (was_stalled && (!acq_valid || {acq_type, acq_last, acq_data} != stalled_word)) begin
        report("result word changed while stalled");
      end
      was_stalled = acq_valid && !acq_ready;
      stalled_word = {acq_type, acq_last, acq_data};

      if (acq_valid && acq_ready) begin
        if (!in_packet) begin
          if (acq_type != 2'd0 || acq_last) begin
            report("packet does not start with a header");
          end
          check_header(acq_data);
          in_packet = 1;
          word_index = 0;
        end else begin
          int phase;

          phase = packet_first + word_index;
          if (acq_type != 2'd1) begin
            report($sformatf("phase word of type %0d", acq_type));
          end
          if (acq_last != (word_index == packet_phases - 1)) begin
            report($sformatf("last flag %0d on word %0d of %0d", acq_last, word_index, packet_phases));
          end
          if (longint'($signed(acq_data[63:32])) != expected_i[phase]
              || longint'($signed(acq_data[31:0])) != expected_q[phase]) begin
            report($sformatf("phase %0d: %0d/%0d, expected %0d/%0d", phase, $signed(acq_data[63:32]),
                   $signed(acq_data[31:0]), expected_i[phase], expected_q[phase]));
          end
          if (expected_i[phase] == SAT_MAX || expected_i[phase] == SAT_MIN) begin
            saturated_words++;
          end
          word_index++;
          if (acq_last) begin
            in_packet = 0;
            packets++;
            expected_dwell = (expected_dwell + 1) % DWELLS;
          end
        end
      end
    end
  end

  // Dump register inputs held at zero behind the shut dump gate
  int                  hold_checks = 0;
  int                  hold_compares = 0;
  int                  hold_failures = 0;
  logic [LANES-1:0]    last_shut = '0;
  logic [LANES*58-1:0] last_inputs;

  task automatic fail_hold(input string message);
    hold_failures++;
    errors++;
    if (hold_failures <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      last_shut = '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [57:0] inputs;

        inputs = dump_inputs[l*58 +: 58];
        if (dump_gate_shut[l]) begin
          hold_checks++;
          if (inputs !== 58'd0) begin
            fail_hold($sformatf("lane %0d: dump register inputs %h behind the shut dump gate at %0t",
                                l, inputs, $time));
          end
          if (last_shut[l]) begin
            hold_compares++;
            if (inputs !== last_inputs[l*58 +: 58]) begin
              fail_hold($sformatf("lane %0d: dump register inputs %h after %h behind the shut dump gate at %0t",
                                  l, inputs, last_inputs[l*58 +: 58], $time));
            end
          end
        end
      end
      last_shut = dump_gate_shut;
      last_inputs = dump_inputs;
    end
  end

  // Stimulus modes
  int  valid_percent = 100;
  int  ready_percent = 100;
  int  event_percent = 0;
  bit  fixed_samples = 0;
  bit  ready_low = 0;
  logic [153:0] fixed_taps;

  always @(negedge clk) begin
    clean_valid <= ($urandom_range(99) < valid_percent);
    if (fixed_samples) begin
      clean_i <= 16'sh7FFF;
      clean_q <= 16'sh8000;
      taps <= fixed_taps;
    end else begin
      clean_i <= 16'($urandom);
      clean_q <= 16'($urandom);
      taps <= 154'({$urandom, $urandom, $urandom, $urandom, $urandom});
    end
    acq_ready <= !ready_low && ($urandom_range(99) < ready_percent);
    ev_skip <= ($urandom_range(999) < event_percent);
    ev_skip_count <= 12'($urandom_range(4095));
    ev_long <= ($urandom_range(999) < event_percent);
  end

  task automatic wait_packets(input int count, input int limit);
    int target;

    target = packets + count;
    for (int c = 0; c < limit && packets < target; c++) begin
      @(posedge clk);
    end
    if (packets < target) begin
      report($sformatf("only %0d of %0d packets within %0d cycles", packets - target + count, count, limit));
    end
  endtask

  // Stop after the current dump, let the last packet out, and drop the unfinished dwell
  task automatic stop_acquisition();
    @(negedge clk);
    cfg_acq_en = 1'b0;
    ready_low = 0;
    ready_percent = 100;
    repeat (2 * 4096 + 2000) @(posedge clk);
    if (in_packet || acq_valid) begin
      report("packet still open after the stop");
    end
    if (finished.size() >= int'(cfg_dwell_dumps)) begin
      report($sformatf("%0d finished dumps left after the stop", finished.size()));
    end
    finished.delete();
    expected_dwell = 0;
  endtask

  initial begin
    int held_before;
    int saturated_before;
    bit quick;

    quick = $test$plusargs("quick");
    for (int p = 0; p < PHASES; p++) begin
      fixed_taps[p] = p[0] ^ p[2];
    end

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // One-dump dwells back to back
    $display("one-dump dwells, LANES %0d, %0d dwells", LANES, DWELLS);
    @(negedge clk);
    cfg_dump_len = 13'd512;
    cfg_dwell_dumps = 8'd1;
    cfg_acq_en = 1'b1;
    wait_packets(2 * DWELLS + 1, (2 * DWELLS + 2) * 700);
    if (held_packets != 0) begin
      report("a dwell was held although the receiver never stalled");
    end
    stop_acquisition();

    // Several dumps per dwell, gaps, a slow receiver and header events
    $display("three-dump dwells with gaps and events");
    @(negedge clk);
    cfg_dump_len = 13'd640;
    cfg_dwell_dumps = 8'd3;
    valid_percent = 85;
    ready_percent = 60;
    event_percent = 20;
    cfg_acq_en = 1'b1;
    wait_packets(2 * DWELLS, (2 * DWELLS + 1) * 3 * 1000);

    // Dump length changed while running, taken at the next dump
    cfg_dump_len = 13'd777;
    wait_packets(DWELLS, (DWELLS + 2) * 3 * 1200);

    // Stop in the middle of a dwell and start again at dwell 0
    $display("stop in a dwell and restart");
    repeat (900) @(posedge clk);
    stop_acquisition();
    @(negedge clk);
    cfg_dump_len = 13'd520;
    cfg_acq_en = 1'b1;
    wait_packets(DWELLS + 1, (DWELLS + 2) * 3 * 800);
    stop_acquisition();

    // Receiver stalled across two dwell ends, so dwells are held and extended
    $display("receiver stalled across dwell ends");
    @(negedge clk);
    cfg_dump_len = 13'd512;
    cfg_dwell_dumps = 8'd1;
    valid_percent = 100;
    event_percent = 0;
    held_before = held_packets;
    cfg_acq_en = 1'b1;
    wait_packets(1, 2000);
    ready_low = 1;
    repeat (1400) @(posedge clk);
    ready_low = 0;
    wait_packets(2 * DWELLS + 1, (2 * DWELLS + 3) * 1200);
    if (held_packets == held_before || held_events == 0) begin
      report("no dwell was held while the receiver stalled");
    end
    stop_acquisition();

    // Core reset in the middle of a packet, then a clean start at dwell 0
    $display("reset during a packet");
    @(negedge clk);
    ready_percent = 30;
    cfg_acq_en = 1'b1;
    for (int c = 0; c < 20000 && !(in_packet && word_index > 10); c++) begin
      @(posedge clk);
    end
    if (!in_packet) begin
      report("no packet to cut");
    end
    @(negedge clk);
    rst_n = 1'b0;
    model_in_dump = 0;
    model_stop = 0;
    model_open = 0;
    clear_open_dump();
    finished.delete();
    in_packet = 0;
    was_stalled = 0;
    expected_dwell = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 100;
    wait_packets(DWELLS + 1, (DWELLS + 2) * 800);
    stop_acquisition();

    // Long dwells that saturate
    if (!quick) begin
      $display("saturating dwell");
      @(negedge clk);
      cfg_dump_len = 13'd4096;
      cfg_dwell_dumps = 8'd18;
      fixed_samples = 1;
      saturated_before = saturated_words;
      cfg_acq_en = 1'b1;
      wait_packets(1, 19 * 4200);
      fixed_samples = 0;
      stop_acquisition();
      if (saturated_words == saturated_before) begin
        report("no phase saturated");
      end
    end

    if (finished.size() != 0) begin
      report($sformatf("%0d dumps never reached a packet", finished.size()));
    end
    $display("%0d packets, %0d held, %0d saturated words", packets, held_packets, saturated_words);
    $display("DUMP HOLD %0d lane cycles behind a shut dump gate, %0d against the cycle before, %0d failures",
             hold_checks, hold_compares, hold_failures);
    if (hold_checks == 0 || hold_compares == 0) begin
      $display("FAIL no lane cycle behind a shut dump gate was checked");
      errors++;
    end
    if (errors == 0 && packets > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("lane array bench failed");
    end
    $finish;
  end

endmodule
