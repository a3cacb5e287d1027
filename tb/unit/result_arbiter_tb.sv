// Unit testbench of the result arbiter: packet choice, order, drops and port hold under stalls
`timescale 1ns/1ps

module result_arbiter_tb;

  localparam logic [1:0] TYPE_HEADER = 2'd0;
  localparam logic [1:0] TYPE_PHASE = 2'd1;
  localparam logic [1:0] TYPE_REPORT = 2'd2;
  localparam logic [1:0] TYPE_CAPTURE = 2'd3;

  localparam int LANES = 114;
  localparam int CAPTURE_QUEUE = 16;
  localparam int SEED_COUNT = 3;
  localparam int unsigned SEEDS [SEED_COUNT] = '{32'd1, 32'd2, 32'd3};
  localparam int MIXED_CYCLES = 5000;
  localparam int THROUGHPUT_CYCLES = 2500;
  localparam int LONG_CYCLES = 6000;
  localparam int DRAIN_LIMIT = 3000;
  localparam int FAIL_LIMIT = 200;

  typedef enum int {
    PHASE_IDLE,
    PHASE_MIXED,
    PHASE_THROUGHPUT,
    PHASE_LONG,
    PHASE_DRAIN
  } phase_t;

  typedef enum int {
    OPEN_NONE,
    OPEN_REPORT,
    OPEN_DWELL
  } open_t;

  typedef struct {
    int          cycle;
    logic [63:0] data;
    int          ahead;
  } capture_t;

  typedef struct {
    int           cycle;
    logic [255:0] data;
  } report_t;

  typedef struct {
    logic [63:0] data;
    logic [1:0]  kind;
    logic        last;
  } dwell_word_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  phase_t      phase = PHASE_IDLE;
  bit          running = 1'b0;
  int unsigned seed = 0;
  int          failures = 0;
  int          cycle = 0;

  // Design under test
  logic         cfg_capture_en = 1'b0;
  logic         clean_valid = 1'b0;
  logic [15:0]  clean_i = '0;
  logic [15:0]  clean_q = '0;
  logic         report_valid = 1'b0;
  logic [255:0] report_data = '0;
  logic         acq_valid = 1'b0;
  logic         acq_ready;
  logic [63:0]  acq_data = '0;
  logic [1:0]   acq_type = '0;
  logic         acq_last = 1'b0;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [1:0]   res_type;
  logic         res_last;
  logic [31:0]  stamp;
  logic         ev_capture_drop;
  logic         ev_report_drop;

  result_arbiter u_result_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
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

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("FAIL seed %0d cycle %0d: %s", seed, cycle, message);
    end
  endfunction

  // Random numbers
  // A local xorshift generator keeps every seed's traffic the same in any simulator.
  int unsigned random_state = 32'd1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw(input int bound);
    return int'(next_random() % bound);
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + draw(high - low + 1);
  endfunction

  // Receiver
  // Every last word of a report or dwell packet is held on the port for 20 to 300 cycles in the
  // stall phases. The hold starts in the cycle the word is offered, so res_ready follows the port
  // combinationally.
  logic ready_level = 1'b0;
  logic hold_done = 1'b0;
  logic last_offered;
  logic long_stalls;

  assign last_offered = res_valid & res_last & (res_type != TYPE_CAPTURE);
  assign long_stalls = (phase == PHASE_MIXED) || (phase == PHASE_LONG);
  assign res_ready = ready_level & ~(long_stalls & last_offered & ~hold_done);

  // Stimulus
  dwell_word_t source [$];
  int          source_packets;
  int          dwell_index;
  int          hold_count;
  int          hold_length;
  int          short_left;
  int          capture_left;
  int          window_delay;
  int          window_length;
  int          report_delay;
  int          stall_count;
  int          stall_cycles;

  task automatic add_packet(input int phases);
    dwell_word_t word;
    int first;

    first = (dwell_index * LANES) % 154;
    word.data = {8'(first), 8'(phases), 8'(dwell_index), 8'd1, 8'd0, 24'(next_random())};
    word.kind = TYPE_HEADER;
    word.last = 1'b0;
    source.push_back(word);
    for (int p = 0; p < phases; p++) begin
      word.data = {next_random(), next_random()};
      word.kind = TYPE_PHASE;
      word.last = (p == phases - 1);
      source.push_back(word);
    end
    source_packets++;
    dwell_index = (dwell_index + 1) % 256;
  endtask

  function automatic int packet_phases();
    case (phase)
      PHASE_LONG: return LANES;
      PHASE_THROUGHPUT: return draw(2) == 0 ? LANES : draw_range(1, 12);
      default: return draw_range(1, 12);
    endcase
  endfunction

  always @(posedge clk) begin
    bit generating;
    bit report_fire;
    int window_chance;
    int report_chance;
    int dwell_chance;
    int clean_percent;

    if (!running) begin
      random_state = seed;
      source.delete();
      source_packets = 0;
      dwell_index = 0;
      hold_count = 0;
      hold_length = 0;
      short_left = 0;
      capture_left = 0;
      window_delay = 0;
      window_length = 0;
      report_delay = 0;
      cfg_capture_en <= 1'b0;
      clean_valid <= 1'b0;
      report_valid <= 1'b0;
      acq_valid <= 1'b0;
      ready_level <= 1'b0;
      hold_done <= 1'b0;
    end else begin
      generating = (phase == PHASE_MIXED) || (phase == PHASE_THROUGHPUT) || (phase == PHASE_LONG);
      case (phase)
        PHASE_THROUGHPUT: begin
          window_chance = 40;
          report_chance = 150;
          dwell_chance = 30;
          clean_percent = 100;
        end
        PHASE_LONG: begin
          window_chance = 150;
          report_chance = 250;
          dwell_chance = 60;
          clean_percent = 90;
        end
        default: begin
          window_chance = 120;
          report_chance = 200;
          dwell_chance = 40;
          clean_percent = 90;
        end
      endcase

      // Long stall on a last word, with captures and a report coming due during it
      if (res_valid && res_ready) begin
        hold_count = 0;
        hold_done <= 1'b0;
      end else if (long_stalls && last_offered && !hold_done) begin
        if (hold_count == 0) begin
          hold_length = draw_range(20, 300);
          stall_count++;
          stall_cycles += hold_length;
          if (draw(3) != 0) begin
            window_delay = draw_range(1, hold_length / 2);
            window_length = draw(5) == 0 ? draw_range(18, 30) : draw_range(1, 10);
          end
          if (draw(3) != 0) begin
            report_delay = draw_range(1, hold_length - 2);
          end
          if (source_packets == 0 && draw(10) != 0) begin
            add_packet(packet_phases());
          end
        end
        hold_count++;
        if (hold_count >= hold_length) begin
          hold_done <= 1'b1;
        end
      end

      // Short stalls
      if (short_left > 0) begin
        short_left--;
      end else if (long_stalls && draw(100) < 6) begin
        short_left = draw_range(1, 5);
      end
      ready_level <= (short_left == 0);

      // Capture windows
      if (window_delay > 0) begin
        window_delay--;
        if (window_delay == 0) begin
          capture_left = window_length;
        end
      end else if (generating && capture_left == 0 && draw(window_chance) == 0) begin
        capture_left = phase == PHASE_THROUGHPUT ? draw_range(2, 20) : draw_range(1, 12);
      end
      cfg_capture_en <= (capture_left > 0);
      if (capture_left > 0) begin
        capture_left--;
      end
      clean_valid <= (draw(100) < clean_percent);
      clean_i <= 16'(next_random());
      clean_q <= 16'(next_random());

      // Tracking reports
      report_fire = 1'b0;
      if (report_delay > 0) begin
        report_delay--;
        report_fire = (report_delay == 0);
      end
      if (generating && draw(report_chance) == 0) begin
        report_fire = 1'b1;
      end
      report_valid <= report_fire;
      if (report_fire) begin
        report_data <= {2'd3, 30'(next_random()), next_random(), 2'd2, 30'(next_random()), next_random(),
                        2'd1, 30'(next_random()), next_random(), 2'd0, 30'(next_random()), next_random()};
      end

      // Dwell packet source, a word held until taken
      if (acq_valid && acq_ready) begin
        if (source[0].last) begin
          source_packets--;
        end
        void'(source.pop_front());
      end
      if (generating && source_packets < 2 && draw(dwell_chance) == 0) begin
        add_packet(packet_phases());
      end
      if (acq_valid && !acq_ready) begin
        acq_valid <= 1'b1;
      end else if (source.size() > 0 && draw(100) < 90) begin
        acq_valid <= 1'b1;
        acq_data <= source[0].data;
        acq_type <= source[0].kind;
        acq_last <= source[0].last;
      end else begin
        acq_valid <= 1'b0;
      end
    end
  end

  // Monitor
  // A packet whose first word is on the port in cycle c was chosen at the edge that ends cycle
  // c - 1, from what waited in that cycle. A capture word taken in cycle t (cfg_capture_en and
  // clean_valid, stamped t) and a report whose report_valid pulse is in cycle t wait from cycle
  // t + 1. So whenever the stream is free for a new packet in cycle c (the port was empty in
  // cycle c - 1, or its last word was taken at the end of it), every capture word of a cycle up
  // to c - 2 must have reached the port before a report or dwell packet may start, and every
  // report of a cycle up to c - 2 before a dwell packet may start.
  capture_t    captures [$];
  report_t     reports [$];
  dwell_word_t dwells [$];
  open_t       open_packet;
  int          report_word;
  logic        last_valid;
  logic        last_taken;
  logic [63:0] last_data;
  logic [1:0]  last_type;
  logic        last_last;
  logic        last_acq_valid;
  logic        last_capture_new;
  int          report_pushed_cycle;
  bit          report_must_drop;
  bit          report_may_drop;
  int          capture_run;

  // Counts over all seeds
  int captures_taken;
  int captures_out;
  int capture_drops;
  int reports_taken;
  int reports_out;
  int report_drops;
  int dwell_words_taken;
  int dwell_words_out;
  int dwell_packets;
  int long_packets;
  int word_checks;
  int hold_checks;
  int capture_over_report;
  int capture_over_dwell;
  int report_over_dwell;
  int choice_checks;
  int throughput_checks;
  int longest_capture_run;
  int total_cycles;

  always @(posedge clk) begin
    bit word_new;
    bit stream_free;
    bit capture_waiting;
    bit report_waiting;
    capture_t capture;
    report_t report;
    dwell_word_t dwell;

    if (!running) begin
      captures.delete();
      reports.delete();
      dwells.delete();
      open_packet = OPEN_NONE;
      report_word = 0;
      last_valid = 1'b0;
      last_taken = 1'b0;
      last_acq_valid = 1'b0;
      last_capture_new = 1'b0;
      report_pushed_cycle = -10;
      capture_run = 0;
      cycle = 0;
    end else begin
      if ($isunknown({res_valid, acq_ready, ev_capture_drop, ev_report_drop}) ||
          (res_valid && $isunknown({res_data, res_type, res_last}))) begin
        fail("unknown value on the result port, acq_ready or a drop event");
      end
      if (stamp !== 32'(cycle)) begin
        fail($sformatf("stamp %0d, expected %0d", stamp, cycle));
      end

      // Drops of the words taken in the cycle before
      if (ev_capture_drop) begin
        if (captures.size() == 0 || captures[$].cycle != cycle - 1) begin
          fail("capture drop without a capture word taken in the cycle before");
        end else begin
          if (captures[$].ahead < CAPTURE_QUEUE) begin
            fail($sformatf("capture word of cycle %0d dropped with %0d words waiting ahead of it",
                           captures[$].cycle, captures[$].ahead));
          end
          void'(captures.pop_back());
          capture_drops++;
        end
      end
      if (report_pushed_cycle == cycle - 1) begin
        if (ev_report_drop) begin
          if (!report_may_drop) begin
            fail($sformatf("report of cycle %0d dropped while no report waited", cycle - 1));
          end
          void'(reports.pop_back());
          report_drops++;
        end else if (report_must_drop) begin
          fail($sformatf("report of cycle %0d kept while the report before still held the buffer", cycle - 1));
        end
      end else if (ev_report_drop) begin
        fail("report drop without a report in the cycle before");
      end

      // Port hold
      if (last_valid && !last_taken) begin
        hold_checks++;
        if (!res_valid || res_data !== last_data || res_type !== last_type || res_last !== last_last) begin
          fail($sformatf("port word %h type %0d last %0d changed to %h type %0d last %0d valid %0d while not taken",
                         last_data, last_type, last_last, res_data, res_type, res_last, res_valid));
        end
      end

      // Packet choice
      word_new = res_valid && (!last_valid || last_taken);
      stream_free = (open_packet == OPEN_NONE) && (!last_valid || last_taken);
      capture_waiting = (captures.size() > 0) && (captures[0].cycle <= cycle - 2);
      report_waiting = (reports.size() > 0) && (reports[0].cycle <= cycle - 2);
      if (stream_free && capture_waiting) begin
        choice_checks++;
        if (report_waiting) begin
          capture_over_report++;
        end
        if (last_acq_valid) begin
          capture_over_dwell++;
        end
        if (phase == PHASE_THROUGHPUT && last_capture_new) begin
          throughput_checks++;
        end
        if (!word_new) begin
          fail($sformatf("port empty while the capture word of cycle %0d waits", captures[0].cycle));
        end else if (res_type == TYPE_HEADER) begin
          fail($sformatf("dwell packet starts while the capture word of cycle %0d waits", captures[0].cycle));
        end else if (res_type == TYPE_REPORT) begin
          fail($sformatf("tracking report starts while the capture word of cycle %0d waits", captures[0].cycle));
        end
      end
      if (stream_free && report_waiting) begin
        choice_checks++;
        if (last_acq_valid && !capture_waiting) begin
          report_over_dwell++;
        end
        if (!word_new && !capture_waiting) begin
          fail($sformatf("port empty while the report of cycle %0d waits", reports[0].cycle));
        end else if (word_new && res_type == TYPE_HEADER) begin
          fail($sformatf("dwell packet starts while the report of cycle %0d waits", reports[0].cycle));
        end
      end
      if (stream_free && !capture_waiting && !report_waiting && last_acq_valid) begin
        choice_checks++;
        if (!word_new) begin
          fail("port empty while a dwell packet was offered");
        end
      end

      // Words in source order, one packet at a time
      if (word_new) begin
        word_checks++;
        case (open_packet)
          OPEN_REPORT: begin
            if (res_type != TYPE_REPORT) begin
              fail($sformatf("type %0d word inside a tracking report", res_type));
              open_packet = OPEN_NONE;
            end else begin
              if (res_data !== reports[0].data[report_word*64 +: 64] || res_last !== (report_word == 3)) begin
                fail($sformatf("report word %0d %h last %0d, expected %h", report_word, res_data, res_last,
                               reports[0].data[report_word*64 +: 64]));
              end
              report_word++;
              if (report_word == 4) begin
                void'(reports.pop_front());
                reports_out++;
                open_packet = OPEN_NONE;
              end
            end
          end
          OPEN_DWELL: begin
            if (res_type != TYPE_PHASE) begin
              fail($sformatf("type %0d word inside a dwell packet", res_type));
              open_packet = OPEN_NONE;
            end else if (dwells.size() == 0) begin
              fail($sformatf("phase result %h not expected", res_data));
            end else begin
              dwell = dwells.pop_front();
              dwell_words_out++;
              if (res_data !== dwell.data || res_last !== dwell.last || res_type !== dwell.kind) begin
                fail($sformatf("phase result %h last %0d, expected %h last %0d", res_data, res_last,
                               dwell.data, dwell.last));
              end
              if (res_last) begin
                open_packet = OPEN_NONE;
              end
            end
          end
          default: begin
            case (res_type)
              TYPE_CAPTURE: begin
                if (captures.size() == 0) begin
                  fail($sformatf("capture word %h not expected", res_data));
                end else begin
                  capture = captures.pop_front();
                  captures_out++;
                  if (res_data !== capture.data || !res_last) begin
                    fail($sformatf("capture word %h last %0d, expected %h of cycle %0d", res_data, res_last,
                                   capture.data, capture.cycle));
                  end
                end
              end
              TYPE_REPORT: begin
                if (reports.size() == 0) begin
                  fail($sformatf("report word %h not expected", res_data));
                end else begin
                  if (res_data !== reports[0].data[63:0] || res_last) begin
                    fail($sformatf("report word 0 %h last %0d, expected %h", res_data, res_last,
                                   reports[0].data[63:0]));
                  end
                  report_word = 1;
                  open_packet = OPEN_REPORT;
                end
              end
              TYPE_HEADER: begin
                if (dwells.size() == 0) begin
                  fail($sformatf("dwell header %h not expected", res_data));
                end else begin
                  dwell = dwells.pop_front();
                  dwell_words_out++;
                  dwell_packets++;
                  if (res_data[55:48] == 8'(LANES)) begin
                    long_packets++;
                  end
                  if (res_data !== dwell.data || res_last !== dwell.last || res_type !== dwell.kind) begin
                    fail($sformatf("dwell header %h type %0d, expected %h type %0d", res_data, res_type,
                                   dwell.data, dwell.kind));
                  end
                  if (!res_last) begin
                    open_packet = OPEN_DWELL;
                  end
                end
              end
              default: begin
                fail($sformatf("phase result %h outside a dwell packet", res_data));
              end
            endcase
          end
        endcase
      end

      // Back-to-back capture words with res_ready held high
      if (word_new && res_type == TYPE_CAPTURE && last_capture_new) begin
        capture_run++;
      end else if (word_new && res_type == TYPE_CAPTURE) begin
        capture_run = 1;
      end else begin
        capture_run = 0;
      end
      if (phase == PHASE_THROUGHPUT && capture_run > longest_capture_run) begin
        longest_capture_run = capture_run;
      end

      // Words taken from the sources in this cycle
      if (cfg_capture_en && clean_valid) begin
        capture.cycle = cycle;
        capture.data = {32'(cycle), clean_q, clean_i};
        capture.ahead = captures.size();
        captures.push_back(capture);
        captures_taken++;
      end
      if (report_valid) begin
        // The last word of a report leaves its buffer only while word 2 is on the port
        report_may_drop = (reports.size() > 0);
        report_must_drop = (reports.size() > 1) ||
                           (reports.size() == 1 && !(open_packet == OPEN_REPORT && report_word >= 3));
        report_pushed_cycle = cycle;
        report.cycle = cycle;
        report.data = report_data;
        reports.push_back(report);
        reports_taken++;
      end
      if (acq_valid && acq_ready) begin
        dwell.data = acq_data;
        dwell.kind = acq_type;
        dwell.last = acq_last;
        dwells.push_back(dwell);
        dwell_words_taken++;
      end

      last_valid = res_valid;
      last_taken = res_valid & res_ready;
      last_data = res_data;
      last_type = res_type;
      last_last = res_last;
      last_acq_valid = acq_valid;
      last_capture_new = word_new && (res_type == TYPE_CAPTURE);
      cycle++;
      total_cycles++;
    end
  end

  // Runs
  initial begin
    int seed_taken;
    int seed_out;
    int seed_drops;
    int report_seed_taken;
    int report_seed_out;
    int report_seed_drops;

    for (int s = 0; s < SEED_COUNT; s++) begin
      seed = SEEDS[s];
      rst_n = 1'b0;
      running = 1'b0;
      phase = PHASE_IDLE;
      repeat (4) @(negedge clk);
      seed_taken = captures_taken;
      seed_out = captures_out;
      seed_drops = capture_drops;
      report_seed_taken = reports_taken;
      report_seed_out = reports_out;
      report_seed_drops = report_drops;

      rst_n = 1'b1;
      running = 1'b1;
      phase = PHASE_MIXED;
      repeat (MIXED_CYCLES) @(negedge clk);
      phase = PHASE_THROUGHPUT;
      repeat (THROUGHPUT_CYCLES) @(negedge clk);
      phase = PHASE_LONG;
      repeat (LONG_CYCLES) @(negedge clk);
      phase = PHASE_DRAIN;
      for (int c = 0; c < DRAIN_LIMIT; c++) begin
        @(negedge clk);
        if (captures.size() == 0 && reports.size() == 0 && dwells.size() == 0 && source.size() == 0 &&
            !res_valid && open_packet == OPEN_NONE && c > 320) begin
          break;
        end
      end

      if (captures.size() != 0 || reports.size() != 0 || dwells.size() != 0 || source.size() != 0) begin
        fail($sformatf("%0d capture words, %0d reports, %0d dwell words and %0d source words never left",
                       captures.size(), reports.size(), dwells.size(), source.size()));
      end
      if (captures_taken - seed_taken != captures_out - seed_out + capture_drops - seed_drops) begin
        fail($sformatf("capture words: %0d taken, %0d out, %0d dropped", captures_taken - seed_taken,
                       captures_out - seed_out, capture_drops - seed_drops));
      end
      if (reports_taken - report_seed_taken != reports_out - report_seed_out + report_drops - report_seed_drops) begin
        fail($sformatf("reports: %0d taken, %0d out, %0d dropped", reports_taken - report_seed_taken,
                       reports_out - report_seed_out, report_drops - report_seed_drops));
      end
      $display("seed %0d: %0d cycles, capture words %0d out %0d dropped, reports %0d out %0d dropped",
               seed, cycle, captures_out - seed_out, capture_drops - seed_drops,
               reports_out - report_seed_out, report_drops - report_seed_drops);
    end

    // The runs must have met every case they are meant to check
    if (capture_over_dwell == 0 || capture_over_report == 0 || report_over_dwell == 0) begin
      fail($sformatf("free stream with a capture word and a dwell packet %0d, a capture word and a report %0d, a report and a dwell packet %0d times",
                     capture_over_dwell, capture_over_report, report_over_dwell));
    end
    if (capture_drops == 0 || report_drops == 0) begin
      fail($sformatf("%0d capture drops and %0d report drops", capture_drops, report_drops));
    end
    if (longest_capture_run < 8 || throughput_checks == 0) begin
      fail($sformatf("longest run of capture words with res_ready high is %0d", longest_capture_run));
    end
    if (long_packets == 0 || stall_count == 0) begin
      fail($sformatf("%0d dwell packets of %0d words and %0d long stalls", long_packets, LANES + 1, stall_count));
    end
    if (dwell_words_taken != dwell_words_out) begin
      fail($sformatf("dwell words: %0d taken, %0d out", dwell_words_taken, dwell_words_out));
    end

    $display("SUMMARY %0d seeds, %0d cycles: %0d capture words (%0d dropped), %0d reports (%0d dropped), %0d dwell packets (%0d of %0d words)",
             SEED_COUNT, total_cycles, captures_out, capture_drops, reports_out, report_drops, dwell_packets,
             long_packets, LANES + 1);
    $display("SUMMARY %0d long stalls over %0d cycles; %0d choice checks (capture before report %0d, capture before dwell packet %0d, report before dwell packet %0d), %0d back-to-back capture checks, longest capture run %0d, %0d word checks, %0d hold checks",
             stall_count, stall_cycles, choice_checks, capture_over_report, capture_over_dwell, report_over_dwell,
             throughput_checks, longest_capture_run, word_checks, hold_checks);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
