// Unit testbench of the chip-timing loop, checked cycle by cycle against a model
module chip_timing_loop_tb;

  // Design latency from the dump cycle to the first cycle with the new rate
  localparam longint LOAD_LATENCY = 6;

  localparam longint HALF_CHIPS = 64'd2018940;
  localparam logic [31:0] RESET_RATE = 32'h083126e9;

  // Component codes as the specification writes them, chip 0 first
  localparam int CODE_LENGTH [6] = '{2, 7, 11, 15, 19, 23};
  localparam int CODE_BASE [6] = '{0, 4, 18, 40, 70, 108};
  localparam string CODE_TEXT [6] = '{
    "10",
    "1110010",
    "11100010110",
    "111100010011010",
    "1111010100001101100",
    "11111010110011001010000"
  };

  bit code_chip [6][23];

  // Design under test
  logic         clk;
  logic         rst_n = 1'b0;
  logic         clean_valid;
  logic [15:0]  clean_i;
  logic [15:0]  clean_q;
  logic         cfg_track_en = 1'b0;
  logic         cfg_report_en = 1'b0;
  logic         cfg_t2b = 1'b0;
  logic [12:0]  cfg_track_len = 13'd512;
  logic [31:0]  cfg_nco_nominal = RESET_RATE;
  logic [4:0]   cfg_kp_shift = 5'd8;
  logic [4:0]   cfg_ki_shift = 5'd16;
  logic [31:0]  stamp;
  logic [153:0] taps;
  logic         report_valid;
  logic [255:0] report_data;
  logic [31:0]  nco_rate;
  logic [20:0]  code_phase;

  chip_timing_loop dut (
    .clk             (clk),
    .rst_n           (rst_n),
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

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Cycle counter, 0 in the first cycle after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at stamp %0d: %s", stamp, message);
    end
  endtask

  // Code helpers
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit chip_at(input int code, input longint chip_index);
    longint length = longint'(CODE_LENGTH[code]);
    return code_chip[code][int'(((chip_index % length) + length) % length)];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Tap j of a code holds the chip at half-chip h + 1 - j
  function automatic bit tap_expected(input int code, input int j, input longint half_chip);
    longint taps_in_code = 2 * longint'(CODE_LENGTH[code]);
    longint position = (((half_chip + 1 - longint'(j)) % taps_in_code) + taps_in_code) % taps_in_code;
    return chip_at(code, position / 2);
  endfunction

  function automatic bit composite_of(input bit chips [6], input bit t2b);
    int sum = 0;
    sum = (chips[0] ? 1 : -1) * (t2b ? 2 : 4);
    for (int c = 1; c < 6; c++) begin
      // C3, C4 and C6 count inverted
      sum += (chips[c] ? 1 : -1) * ((c == 2 || c == 3 || c == 5) ? -1 : 1);
    end
    return sum > 0;
  endfunction

  function automatic bit composite_tap(input int j, input longint half_chip, input bit t2b);
    bit chips [6];
    for (int c = 0; c < 6; c++) begin
      chips[c] = tap_expected(c, j, half_chip);
    end
    return composite_of(chips, t2b);
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sign_extend48(input longint value);
    longint wrapped = value & 64'h0000_ffff_ffff_ffff;
    if (wrapped[47]) wrapped = wrapped | 64'hffff_0000_0000_0000;
    return wrapped;
  endfunction

  function automatic logic [29:0] clamp30(input longint value);
    if (value > 64'sd536870911) return 30'h1fffffff;
    if (value < -64'sd536870912) return 30'h20000000;
    return value[29:0];
  endfunction

  // Stimulus settings
  // The signal is a composite code at a chosen rate and start position, in
  // half-chips times 2^32, with amplitude split over I and Q and some noise.
  bit      running = 1'b0;
  longint  signal_position;
  longint  sample_position;
  longint  signal_rate = longint'(RESET_RATE);
  int      signal_shift [6] = '{0, 0, 0, 0, 0, 0};
  bit      signal_t2b = 1'b0;
  int      amplitude_i = 5266;
  int      amplitude_q = 2877;
  int      noise_amplitude = 2000;
  int      valid_percent = 100;
  logic [31:0] random_state = 32'h1234_5678;

  // Cycle model of the loop
  // The discriminator is early minus late power. With late minus early the
  // loop drives the code half a chip away from alignment.
  longint       model_phase;
  longint       model_half_chip;
  longint       previous_half_chip;
  logic [31:0]  model_rate;
  longint       model_integral;
  int           samples_left;
  longint       sums [3][2];
  bit           load_pending;
  longint       load_stamp_due;
  logic [31:0]  load_rate;
  bit           waiting;
  bit           report_expected_now;
  logic [255:0] report_expected;
  logic [29:0]  pending_dump_stamp;
  longint       pending_disc;
  logic [31:0]  pending_prompt;
  logic [31:0]  load_stamp;
  logic [31:0]  load_phase;
  int           dumps = 0;
  int           reports = 0;
  bit           model_enable = 1'b0;
  bit           check_taps_every_cycle = 1'b1;
  bit           model_correlation = 1'b1;
  longint       last_dump_stamp = -100;
  longint       sample_count = 0;
  real          sample_error = 0.0;
  int           saturations = 0;
  int           clamps = 0;

  task automatic model_reset();
    model_phase = 0;
    model_half_chip = 0;
    previous_half_chip = 0;
    model_rate = RESET_RATE;
    model_integral = 0;
    samples_left = 0;
    for (int c = 0; c < 3; c++) begin
      sums[c][0] = 0;
      sums[c][1] = 0;
    end
    load_pending = 1'b0;
    waiting = 1'b0;
    last_dump_stamp = -100;
    sample_count = 0;
  endtask

  task automatic check_outputs();
    if ($isunknown({taps, report_valid, report_data, nco_rate, code_phase})) begin
      fail("an output is unknown");
    end
    if (longint'(code_phase) != model_half_chip) begin
      fail($sformatf("code_phase %0d, expected %0d", code_phase, model_half_chip));
    end
    if (nco_rate != model_rate) begin
      fail($sformatf("nco_rate %08h, expected %08h", nco_rate, model_rate));
    end
    if (check_taps_every_cycle || model_half_chip % 97 == 0 || model_half_chip < 8
        || model_half_chip > HALF_CHIPS - 8) begin
      for (int c = 0; c < 6; c++) begin
        for (int j = 0; j < 2 * CODE_LENGTH[c]; j++) begin
          if (taps[CODE_BASE[c] + j] != tap_expected(c, j, model_half_chip)) begin
            fail($sformatf("code %0d tap %0d is %0b at half-chip %0d", c + 1, j,
                           taps[CODE_BASE[c] + j], model_half_chip));
          end
        end
      end
    end
  endtask

  task automatic model_cycle();
    bit          epoch_seen;
    bit          loaded_now;
    bit          early_chip;
    bit          prompt_chip;
    bit          late_chip;
    bit          chip_bits [3];
    longint      sample [2];
    longint      held [3][2];
    longint      disc;
    longint      integral_next;
    longint      phase_sum;

    check_outputs();

    // Rate load: first cycle with the new rate
    loaded_now = load_pending && longint'(stamp) == load_stamp_due;
    if (loaded_now) begin
      load_pending = 1'b0;
      load_stamp = stamp;
      load_phase = model_phase[31:0];
      report_expected[63:0] = {2'd0, pending_dump_stamp, load_stamp};
    end

    // Report at the first epoch after the rate-load cycle
    epoch_seen = model_half_chip != previous_half_chip;
    report_expected_now = waiting && epoch_seen;
    if (report_expected_now) begin
      report_expected[127:64] = {2'd1, stamp[29:0], model_rate};
      report_expected[191:128] = {2'd2, 9'd0, 21'(model_half_chip), load_phase};
      report_expected[255:192] = {2'd3, clamp30(pending_disc), pending_prompt};
      if (cfg_report_en) begin
        if (!report_valid) begin
          fail("report missing");
        end else begin
          reports++;
          for (int w = 0; w < 4; w++) begin
            if (report_data[64*w +: 64] != report_expected[64*w +: 64]) begin
              fail($sformatf("report word %0d is %016h, expected %016h", w,
                             report_data[64*w +: 64], report_expected[64*w +: 64]));
            end
          end
        end
      end
    end
    if (report_valid && !(report_expected_now && cfg_report_en)) begin
      fail("unexpected report");
    end
    if (report_expected_now) begin
      waiting = 1'b0;
    end

    // Correlation and dump
    previous_half_chip = model_half_chip;
    if (clean_valid) begin
      sample_count++;
      if (model_correlation) begin
        prompt_chip = composite_tap(1, model_half_chip, cfg_t2b);
        early_chip = model_phase[31] ? composite_tap(0, model_half_chip, cfg_t2b) : prompt_chip;
        late_chip = model_phase[31] ? prompt_chip : composite_tap(2, model_half_chip, cfg_t2b);
        chip_bits = '{early_chip, prompt_chip, late_chip};
        sample_error = real'(sample_position - ((model_half_chip <<< 32) + model_phase))
                     / 8589934592.0;
        sample[0] = longint'(signed'(clean_i));
        sample[1] = longint'(signed'(clean_q));
        for (int c = 0; c < 3; c++) begin
          for (int part = 0; part < 2; part++) begin
            sums[c][part] += chip_bits[c] ? sample[part] : -sample[part];
          end
        end
      end

      if (samples_left == 0) begin
        samples_left = int'(cfg_track_len) - 1;
      end else if (samples_left == 1) begin
        samples_left = 0;
        dumps++;
        for (int c = 0; c < 3; c++) begin
          for (int part = 0; part < 2; part++) begin
            held[c][part] = saturate16(sums[c][part] >>> 8);
            if (held[c][part] != sums[c][part] >>> 8) begin
              saturations++;
            end
            sums[c][part] = 0;
          end
        end
        disc = held[0][0] * held[0][0] + held[0][1] * held[0][1]
             - held[2][0] * held[2][0] - held[2][1] * held[2][1];
        if (clamp30(disc) != disc[29:0]) begin
          clamps++;
        end
        integral_next = cfg_track_en ? sign_extend48(model_integral + (disc >>> cfg_ki_shift)) : 0;
        model_integral = integral_next;
        load_rate = cfg_track_en
                  ? 32'(longint'(cfg_nco_nominal) + (integral_next >>> 16) + (disc >>> cfg_kp_shift))
                  : cfg_nco_nominal;
        load_pending = 1'b1;
        load_stamp_due = longint'(stamp) + LOAD_LATENCY;
        pending_dump_stamp = stamp[29:0];
        pending_disc = disc;
        pending_prompt = {held[1][0][15:0], held[1][1][15:0]};
        waiting = 1'b0;
        last_dump_stamp = longint'(stamp);
      end else begin
        samples_left--;
      end

      // NCO step
      phase_sum = model_phase + longint'(model_rate);
      model_phase = phase_sum & 64'hffff_ffff;
      if (phase_sum > 64'hffff_ffff) begin
        model_half_chip = (model_half_chip + 1) % HALF_CHIPS;
      end
    end

    // Rate for the next cycle, and the wait for an epoch after this load
    if (load_pending && longint'(stamp) + 1 == load_stamp_due) begin
      model_rate = load_rate;
    end
    if (loaded_now) begin
      waiting = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (model_enable) begin
      model_cycle();
    end
  end

  // Stimulus
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int noise();
    return int'(next_random() % 32'(2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  always @(posedge clk) begin
    bit chips [6];
    bit chip;
    longint chip_index;
    int value_i;
    int value_q;

    if (running && int'(next_random() % 100) < valid_percent) begin
      chip_index = (signal_position >>> 32) >>> 1;
      for (int c = 0; c < 6; c++) begin
        chips[c] = chip_at(c, chip_index + longint'(signal_shift[c]));
      end
      chip = composite_of(chips, signal_t2b);
      value_i = noise();
      value_q = noise();
      value_i += chip ? amplitude_i : -amplitude_i;
      value_q += chip ? amplitude_q : -amplitude_q;
      clean_valid <= 1'b1;
      clean_i <= 16'(value_i);
      clean_q <= 16'(value_q);
      sample_position <= signal_position;
      signal_position <= signal_position + signal_rate;
    end else begin
      clean_valid <= 1'b0;
      clean_i <= 16'(next_random());
      clean_q <= 16'(next_random());
    end
  end

  task automatic start_case(input real offset_chips);
    rst_n = 1'b0;
    running = 1'b0;
    model_enable = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    model_reset();
    signal_position = longint'(offset_chips * 8589934592.0);
    rst_n = 1'b1;
    run_cycles(1);
    running = 1'b1;
    model_enable = 1'b1;
  endtask

  // Changes to the configuration are made just after a clock edge, so the
  // design takes them at the next edge and the model in the same cycle.
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Code tables from the taps after reset
  task automatic check_code_tables();
    for (int c = 0; c < 6; c++) begin
      int length = CODE_LENGTH[c];
      int ones = 0;
      int values [23];
      bit two_valued = 1'b1;

      for (int k = 0; k < length; k++) begin
        int j = ((2 * length - 2 * k) % (2 * length));
        bit chip = taps[CODE_BASE[c] + j];
        if (chip != code_chip[c][k]) begin
          fail($sformatf("code %0d chip %0d after reset is %0b", c + 1, k, chip));
        end
        ones += chip ? 1 : 0;
        values[k] = chip ? 1 : -1;
      end
      if (ones != (length + 1) / 2 && !(length == 2 && ones == 1)) begin
        fail($sformatf("code %0d is not balanced: %0d ones in %0d", c + 1, ones, length));
      end
      for (int shift = 1; shift < length; shift++) begin
        int correlation = 0;
        for (int k = 0; k < length; k++) begin
          correlation += values[k] * values[(k + shift) % length];
        end
        if (correlation != (length == 2 ? -2 : -1)) begin
          two_valued = 1'b0;
        end
      end
      if (!two_valued) begin
        fail($sformatf("code %0d autocorrelation is not two-valued", c + 1));
      end
    end
  endtask

  // Pull-in case: returns after the loop has run, with the error checked
  task automatic pull_in_case(input string name, input real offset_chips, input bit t2b,
                              input longint rate_offset, input int periods);
    real start_error;
    real end_error;
    real worst_late_error;

    signal_t2b = t2b;
    signal_rate = longint'(RESET_RATE) + rate_offset;
    cfg_t2b = t2b;
    cfg_track_en = 1'b1;
    cfg_report_en = 1'b1;
    start_case(offset_chips);
    start_error = offset_chips;
    end_error = offset_chips;
    worst_late_error = 0.0;
    for (int period = 0; period < periods; period++) begin
      run_cycles(int'(cfg_track_len) * 100 / valid_percent);
      end_error = sample_error;
      if (period >= periods - 5 && (end_error > worst_late_error || -end_error > worst_late_error)) begin
        worst_late_error = end_error < 0.0 ? -end_error : end_error;
      end
    end
    $display("%s: timing error %6.3f chip at start, %6.3f chip at end (worst of last 5: %5.3f)",
             name, start_error, end_error, worst_late_error);
    if (worst_late_error > 0.05 || worst_late_error > (start_error < 0.0 ? -start_error : start_error) / 4.0) begin
      fail($sformatf("%s: loop did not pull in", name));
    end
  endtask

  initial begin
    string test_name;

    for (int c = 0; c < 6; c++) begin
      for (int k = 0; k < 23; k++) begin
        code_chip[c][k] = (k < CODE_LENGTH[c]) ? (CODE_TEXT[c][k] == "1") : 1'b0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "codes";
    end

    // Tables as the design holds them in reset
    repeat (3) @(posedge clk);
    check_code_tables();

    case (test_name)
      // Code tables, taps and NCO at a fast rate, with input gaps
      "codes": begin
        valid_percent = 80;
        cfg_nco_nominal = 32'h9e3779b9;
        cfg_track_len = 13'd256;
        cfg_report_en = 1'b1;
        start_case(0.0);
        run_cycles(30000);
        cfg_t2b = 1'b1;
        cfg_nco_nominal = 32'hc0000001;
        run_cycles(20000);
      end

      // Tracking on, configuration changes, saturation and clamping
      "report": begin
        valid_percent = 90;
        cfg_track_en = 1'b1;
        cfg_report_en = 1'b1;
        start_case(0.2);
        for (int step = 0; step < 12; step++) begin
          wait (longint'(stamp) > last_dump_stamp + 10);
          run_cycles(1);
          case (step % 6)
            0: cfg_track_len = 13'd300;
            1: cfg_kp_shift = 5'd6;
            2: cfg_ki_shift = 5'd12;
            3: cfg_report_en = 1'b0;
            4: cfg_report_en = 1'b1;
            default: cfg_nco_nominal = cfg_nco_nominal + 32'h0001_0000;
          endcase
          run_cycles(1500);
        end
        cfg_track_en = 1'b0;
        run_cycles(3000);
        cfg_track_len = 13'd4096;
        cfg_track_en = 1'b1;
        amplitude_i = 16000;
        amplitude_q = 16000;
        noise_amplitude = 16000;
        run_cycles(10000);

        // Steps of a quarter chip either way, just after a dump, put the
        // late or the early chip on a zero of the clock correlation
        amplitude_i = 6000;
        amplitude_q = 3000;
        noise_amplitude = 1000;
        for (int jump = 0; jump < 2; jump++) begin
          wait (longint'(stamp) > last_dump_stamp + 10);
          run_cycles(1);
          signal_position = signal_position
                          + longint'(((jump == 0 ? 0.25 : -0.25) - sample_error) * 8589934592.0);
          run_cycles(10000);
        end
        if (saturations == 0 || clamps == 0) begin
          fail("saturation and clamp were not reached");
        end
      end

      // Fractional-chip offsets, T4B and T2B, one with a rate offset
      "pullin": begin
        pull_in_case("T4B +0.30 chip", 0.30, 1'b0, 0, 40);
        pull_in_case("T4B -0.30 chip", -0.30, 1'b0, 0, 40);
        pull_in_case("T4B +0.40 chip, rate +0.01%", 0.40, 1'b0, 13744, 60);
        pull_in_case("T2B +0.25 chip", 0.25, 1'b1, 0, 40);
      end

      // As pullin, with C2 to C6 of the signal offset by whole chips
      "misaligned": begin
        signal_shift = '{0, 3, 5, 7, 11, 13};
        pull_in_case("T4B +0.30 chip, C2 to C6 shifted", 0.30, 1'b0, 0, 40);
        pull_in_case("T4B -0.35 chip, C2 to C6 shifted", -0.35, 1'b0, 0, 40);
        pull_in_case("T2B +0.25 chip, C2 to C6 shifted", 0.25, 1'b1, 0, 60);
      end

      // Half-chip count passing 2,018,939 back to 0
      "wrap": begin
        // Tracking and reports are off, so the model can skip the sums
        check_taps_every_cycle = 1'b0;
        model_correlation = 1'b0;
        cfg_nco_nominal = 32'hffff_ffff;
        cfg_track_len = 13'd4096;
        cfg_report_en = 1'b0;
        start_case(0.0);
        wait (code_phase == 21'd2018930);
        check_taps_every_cycle = 1'b1;
        wait (code_phase == 21'd20);
        run_cycles(5000);
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("%s: %0d dumps, %0d reports checked, %0d samples, %0d sums saturated, %0d discriminators clamped",
             test_name, dumps, reports, sample_count, saturations, clamps);
    if (dumps == 0 || (model_correlation && reports == 0)) begin
      fail("no dump or report was seen");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
