diff --git a/design.json b/design.json
index e2d036d..3f789e6 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,9 @@
       "+test=tracking",
       "+test=ring",
       "+test=core_reset",
-      "+test=ring_reset"
+      "+test=ring_reset",
+      "+test=drop",
+      "+test=drop_clear"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/checks.svh b/tb/checks.svh
index 78e2567..c108a3e 100644
--- a/tb/checks.svh
+++ b/tb/checks.svh
@@ -7,6 +7,8 @@ int     reports_missing;
 int     reports_waiting;
 int     packets_held;
 bit     held_possible;
+bit     acq_stopped;
+int     dwells_dropped;
 int     dumps_left;
 int     dwell_now;
 
@@ -409,6 +411,7 @@ task automatic check_final_registers(input bit capture_checked, input bit report
   reg_expect(ADDR_CODE_PHASE, 32'(model_count), '1, "half-chip count");
   reg_expect(ADDR_AMPLITUDE, {16'(model_amp_q >>> 8), 16'(model_amp_i >>> 8)}, '1, "amplitude estimates");
   flags = '0;
+  flags[FLAG_DROP] = dwells_dropped != 0;
   flags[FLAG_SKIP] = model_skipped != 0;
   flags[FLAG_LONG] = model_long != 0;
   flags[FLAG_CAPTURE_DROP] = capture_drops_seen != 0;
@@ -425,7 +428,7 @@ task automatic check_clearing();
   reg_read(ADDR_STATUS, flags_before);
   reg_write(ADDR_STATUS, '0);
   reg_expect(ADDR_STATUS, flags_before, '1, "STATUS flags_after writing 0");
-  for (int flag = FLAG_SKIP; flag <= FLAG_HELD; flag++) begin
+  for (int flag = FLAG_DROP; flag <= FLAG_HELD; flag++) begin
     if (flags_before[flag]) begin
       logic [31:0] mask;
       mask = 32'd1 << flag;
diff --git a/tb/drop_runs.svh b/tb/drop_runs.svh
new file mode 100644
index 0000000..93d30c9
--- /dev/null
+++ b/tb/drop_runs.svh
@@ -0,0 +1,303 @@
+// Dwells dropped at a stop, and the STATUS.DROP flag
+
+localparam int DROP_SYMBOL = 64;
+
+// Ring cycles from the first write of a clear trial to the second, time enough for its response
+localparam int CLEAR_LEAD_SLOTS = 28;
+
+// Falling edges of ring_clk, where the host launches its bytes
+int ring_edges = 0;
+
+// Ring cycles after which the ring clock meets the core clock at the same phase again, and the
+// core cycles in them
+int ring_group;
+int group_cycles;
+
+always @(negedge ring_clk) begin
+  ring_edges++;
+end
+
+// Waits until the next byte the host sends goes out at falling edge number slot
+task automatic ring_wait_slot(input int slot);
+  @(posedge ring_clk);
+  while (ring_edges < slot - 1) begin
+    @(posedge ring_clk);
+  end
+  if (ring_edges != slot - 1) begin
+    fail($sformatf("bench timing: ring slot %0d had passed at slot %0d", slot, ring_edges + 1));
+  end
+endtask
+
+// Stamp of the last cleaned sample of a dump, for gapless symbols of one length
+function automatic int dump_end_stamp(input int first_stamp, input int dump);
+  return first_stamp + DROP_SYMBOL + REPLAY_DELAY + (dump + 1) * dump_length() - 1;
+endfunction
+
+// Gapless symbols from the next cycle, and the stamp of their first sample
+task automatic start_symbols(input int count, output int first_stamp);
+  int taken_before;
+  taken_before = taken.size();
+  @(posedge clk);
+  plan_symbols(count, DROP_SYMBOL, DROP_SYMBOL);
+  plan_symbols(1, MIN_SYMBOL, MIN_SYMBOL);
+  wait (taken.size() > taken_before);
+  first_stamp = taken[taken_before].stamp;
+endtask
+
+function automatic int epoch_packets(input int epoch);
+  int count;
+  count = 0;
+  foreach (got_packets[index]) begin
+    if (got_packets[index].epoch == epoch) begin
+      count++;
+    end
+  end
+  return count;
+endfunction
+
+task automatic stop_acquisition();
+  reg_write(ADDR_CONTROL, config_value[ADDR_CONTROL] & ~(32'd1 << ACQ_EN));
+  acq_stopped = 1'b1;
+endtask
+
+task automatic run_drop();
+  int first;
+  int epoch;
+  int captures_before;
+  watchdog_cycles = 60000;
+
+  // A dwell whose packet before is still waiting is extended, which sets HELD and not DROP
+  epoch = core_epoch;
+  ready_hold_low = 1'b1;
+  configure(control_word(1, 1, 0, 0, 0, 0), 512, 1, 512);
+  start_symbols(40, first);
+  wait_stamp(dump_end_stamp(first, 2) + 100);
+  reg_expect(ADDR_STATUS, 32'd1 << FLAG_HELD, '1, "STATUS while dwell 1 is extended");
+  ready_hold_low = 1'b0;
+  play_and_check(600, 1'b0);
+  if (packets_held == 0) begin
+    fail("dwell 1 was not extended although the packet before waited across its end");
+  end
+  reg_expect(ADDR_STATUS, 32'd1 << FLAG_HELD, '1, "STATUS after an extended dwell");
+
+  // A stop at the end of a dwell with the packet before out sends the dwell
+  fresh_epoch();
+  epoch = core_epoch;
+  configure(control_word(1, 1, 0, 0, 0, 0), 512, 1, 512);
+  start_symbols(28, first);
+  wait_stamp(dump_end_stamp(first, 0) + 2 * lanes + 40);
+  if (epoch_packets(epoch) != 1) begin
+    fail("bench timing: the packet of dwell 0 should be out before the stop");
+  end
+  stop_acquisition();
+  play_and_check(600, 1'b0);
+  expect_equal("dwell packets after a stop that finished dwell 1 with the packet before out", epoch_packets(epoch), 2);
+  reg_expect(ADDR_STATUS, '0, '1, "STATUS after a stop that sent the finished dwell");
+
+  // An unfinished dwell dropped at a stop leaves DROP clear, also while the packet before waits
+  fresh_epoch();
+  epoch = core_epoch;
+  ready_hold_low = 1'b1;
+  configure(control_word(1, 1, 0, 0, 0, 0), 512, 2, 512);
+  start_symbols(36, first);
+  wait_stamp(dump_end_stamp(first, 1) + 100);
+  stop_acquisition();
+  wait_stamp(dump_end_stamp(first, 3) + 100);
+  reg_expect(ADDR_STATUS, '0, '1, "STATUS after an unfinished dwell was dropped at a stop");
+  ready_hold_low = 1'b0;
+  play_and_check(600, 1'b0);
+  expect_equal("dwell packets after an unfinished dwell was dropped", epoch_packets(epoch), 1);
+
+  // A dwell finished by the stopping dump while the packet before is partly sent is dropped, sets
+  // DROP alone and never leaves
+  fresh_epoch();
+  epoch = core_epoch;
+  configure(control_word(1, 1, 0, 0, 0, 0), 512, 1, 512);
+  start_symbols(28, first);
+  wait (packet_kind == PACKET_DWELL && packet_words >= 20);
+  ready_hold_low = 1'b1;
+  wait_stamp(dump_end_stamp(first, 0) + 2 * lanes + 40);
+  stop_acquisition();
+  dwells_dropped = 1;
+  wait_stamp(dump_end_stamp(first, 2) + 100);
+  if (packet_kind != PACKET_DWELL || epoch_packets(epoch) != 0) begin
+    fail("bench timing: the packet of dwell 0 should still be open at the stop");
+  end
+  reg_expect(ADDR_STATUS, 32'd1 << FLAG_DROP, '1, "STATUS after a finished dwell was dropped at a stop");
+  ready_hold_low = 1'b0;
+  play_and_check(600, 1'b0);
+  expect_equal("dwell packets after a finished dwell was dropped", epoch_packets(epoch), 1);
+
+  // Only a 1 in bit 0 clears DROP
+  reg_write(ADDR_STATUS, '0);
+  reg_expect(ADDR_STATUS, 32'd1 << FLAG_DROP, '1, "STATUS after writing 0");
+  reg_write(ADDR_STATUS, ~(32'd1 << FLAG_DROP));
+  reg_expect(ADDR_STATUS, 32'd1 << FLAG_DROP, '1, "STATUS after writing 1 to every bit but DROP");
+  reg_write(ADDR_STATUS, 32'd1 << FLAG_DROP);
+  reg_expect(ADDR_STATUS, '0, '1, "STATUS after writing 1 to DROP");
+
+  // Every flag set, with DROP from an extended dwell, then a core reset in mid-traffic clears them
+  fresh_epoch();
+  ready_hold_low = 1'b1;
+  configure(control_word(1, 1, 0, 1, 0, 1), 512, 1, 256);
+  begin
+    int taken_before;
+    taken_before = taken.size();
+    @(posedge clk);
+    plan_symbols(30, DROP_SYMBOL, DROP_SYMBOL);
+
+    // Ended at the longest length, and the step to short symbols skips samples
+    plan_symbols(1, MAX_SYMBOL + 100, MAX_SYMBOL + 100);
+    plan_symbols(200, DROP_SYMBOL, DROP_SYMBOL);
+    wait (taken.size() > taken_before);
+    first = taken[taken_before].stamp;
+  end
+  wait_stamp(dump_end_stamp(first, 1) + 200);
+  stop_acquisition();
+  wait_stamp(first + 30 * DROP_SYMBOL + MAX_SYMBOL + 600);
+  reg_expect(ADDR_STATUS, 32'h0000_003F, '1, "STATUS with every flag set");
+  captures_before = got_captures.size();
+  ready_hold_low = 1'b0;
+  ready_percent = 50;
+  core_cycles(60);
+  $display("core reset with every flag set, %0d capture words taken in the 60 cycles before it",
+           got_captures.size() - captures_before);
+  core_reset_assert();
+  core_cycles(4);
+  core_reset_release();
+  config_reset();
+  acq_stopped = 1'b0;
+  reg_wait_ready();
+  reg_expect(ADDR_STATUS, '0, '1, "STATUS after a core reset in mid-traffic");
+  core_cycles(400);
+  reg_expect(ADDR_STATUS, '0, '1, "STATUS with samples flowing after the core reset");
+  stimulus_stop();
+  ready_percent = 100;
+endtask
+
+// One trial of a clear against the drop of dwell 1. Dwell 0's packet waits with res_ready low.
+// The input starts idle_cycles after a core edge at a fixed phase of the ring clock, so the end of
+// dwell 1 moves one core cycle for each idle cycle. Two writes leave at fixed ring slots after
+// that edge: with clear_last, CONTROL stops the acquisition during dwell 1 and then STATUS clears
+// DROP at slot_offset; without, a harmless STATUS clear comes first and CONTROL stops the
+// acquisition at slot_offset.
+task automatic clear_trial(input int idle_cycles, input int slot_offset, input bit clear_last,
+                           output logic [31:0] flags);
+  int          anchor;
+  logic [31:0] stop_value;
+  fresh_epoch();
+  ready_hold_low = 1'b1;
+  configure(control_word(1, 1, 0, 0, 0, 0), DUMP_LEN_LOW, 1, 512);
+  stop_value = control_word(1, 0, 0, 0, 0, 0);
+  anchor = ring_group * (ring_edges / ring_group + 2);
+  ring_wait_slot(anchor);
+  @(posedge clk);
+  repeat (idle_cycles) begin
+    stimulus_queue.push_back('0);
+  end
+  plan_symbols(20, DROP_SYMBOL, DROP_SYMBOL);
+  plan_symbols(1, MIN_SYMBOL, MIN_SYMBOL);
+  ring_wait_slot(anchor + slot_offset - CLEAR_LEAD_SLOTS);
+  if (clear_last) begin
+    reg_write(ADDR_CONTROL, stop_value);
+  end else begin
+    reg_write(ADDR_STATUS, 32'd1 << FLAG_DROP);
+  end
+  ring_wait_slot(anchor + slot_offset);
+  if (clear_last) begin
+    reg_write(ADDR_STATUS, 32'd1 << FLAG_DROP);
+  end else begin
+    reg_write(ADDR_CONTROL, stop_value);
+  end
+  stimulus_wait_empty();
+  core_cycles(200);
+  reg_read(ADDR_STATUS, flags);
+  if (verbose) begin
+    $display("clear trial: %0d idle cycles, slot %0d, clear last %0d, STATUS 0x%02h", idle_cycles, slot_offset,
+             clear_last, flags);
+  end
+endtask
+
+// Whether a stop at the slot dropped dwell 1 (DROP alone) or came too late and it was extended
+// (HELD alone)
+task automatic stop_trial(input int idle_cycles, input int slot_offset, output bit dropped);
+  logic [31:0] flags;
+  clear_trial(idle_cycles, slot_offset, 1'b0, flags);
+  dropped = flags == (32'd1 << FLAG_DROP);
+  if (!dropped && flags != (32'd1 << FLAG_HELD)) begin
+    fail($sformatf("STATUS 0x%02h after a stop near the end of dwell 1, expected DROP or HELD alone", flags));
+  end
+endtask
+
+task automatic run_drop_clear();
+  logic [31:0] flags;
+  int          slot_offset;
+  int          held_idle;
+  int          dropped_idle;
+  bit          dropped;
+  bit          bracketed;
+  watchdog_cycles = 80000;
+
+  ring_group = 0;
+  for (int cycles = 1; cycles <= 64 && ring_group == 0; cycles++) begin
+    real ratio;
+    real remainder;
+    ratio = real'(cycles) * RING_PERIOD_NS / clock_period_ns;
+    remainder = ratio - $floor(ratio + 0.5);
+    if (remainder * remainder < 1.0e-12) begin
+      ring_group = cycles;
+      group_cycles = int'(ratio);
+    end
+  end
+  if (ring_group == 0) begin
+    fail($sformatf("the ring and core clocks never meet at the same phase with a %0.3f ns core clock", clock_period_ns));
+    return;
+  end
+
+  // A first slot near the end of dwell 1, then whole ring groups until the stop turns from too
+  // late to early enough within one group of idle cycles
+  slot_offset = ring_group * int'($floor((real'(DROP_SYMBOL + REPLAY_DELAY + 2 * DUMP_LEN_LOW) * clock_period_ns
+                                          / RING_PERIOD_NS - FRAME_BYTES) / real'(ring_group)));
+  held_idle = 2;
+  dropped_idle = 2 + group_cycles;
+  bracketed = 1'b0;
+  for (int attempt = 0; attempt < 4 && !bracketed && errors == 0; attempt++) begin
+    stop_trial(held_idle, slot_offset, dropped);
+    if (dropped) begin
+      slot_offset += ring_group;
+      continue;
+    end
+    stop_trial(dropped_idle, slot_offset, dropped);
+    if (!dropped) begin
+      slot_offset -= ring_group;
+      continue;
+    end
+    bracketed = 1'b1;
+  end
+  if (!bracketed) begin
+    fail("no ring slot puts a stop at the end of dwell 1 within the idle cycles tried");
+    return;
+  end
+
+  // A write takes effect in the cycle after it reaches the core, and a stop counts when ACQ_EN is 0
+  // in the last cycle of the dump. With the least idle that drops dwell 1, the write therefore
+  // reached the core one cycle before that last cycle.
+  while (dropped_idle - held_idle > 1) begin
+    int middle;
+    middle = (held_idle + dropped_idle) / 2;
+    stop_trial(middle, slot_offset, dropped);
+    if (dropped) begin
+      dropped_idle = middle;
+    end else begin
+      held_idle = middle;
+    end
+  end
+  $display("a write at ring slot %0d reaches the core in the last cycle of dwell 1 with %0d idle cycles",
+           slot_offset, dropped_idle - 1);
+
+  // The clear in the cycle of the drop loses to it, and one cycle later clears the flag
+  clear_trial(dropped_idle - 1, slot_offset, 1'b1, flags);
+  expect_equal("STATUS after a clear of DROP in the cycle of the drop", flags, 32'd1 << FLAG_DROP);
+  clear_trial(dropped_idle - 2, slot_offset, 1'b1, flags);
+  expect_equal("STATUS after a clear of DROP one cycle after the drop", flags, 0);
+endtask
diff --git a/tb/meerkat_tb.sv b/tb/meerkat_tb.sv
index 4d80f3c..fdd22a0 100644
--- a/tb/meerkat_tb.sv
+++ b/tb/meerkat_tb.sv
@@ -15,7 +15,7 @@ module meerkat_tb;
   localparam int  RATE_LOAD_LIMIT = 8;
   localparam int  RELEASE_EDGE = 3;
   localparam int  FRAME_BYTES = 7;
-  localparam int  BUILD_VERSION = 1;
+  localparam int  BUILD_VERSION = 2;
   localparam int  LANES_MIN = 52;
   localparam int  LANES_MAX = 154;
   localparam real CLOCK_PERIOD_NS = 8.0;
@@ -73,6 +73,7 @@ module meerkat_tb;
   localparam int REPORT_EN = 5;
 
   // STATUS flags
+  localparam int FLAG_DROP = 0;
   localparam int FLAG_SKIP = 1;
   localparam int FLAG_LONG = 2;
   localparam int FLAG_CAPTURE_DROP = 3;
@@ -334,6 +335,8 @@ module meerkat_tb;
     end
     verbose = $test$plusargs("verbose");
     acq_restart_stamp = -1;
+    acq_stopped = 1'b0;
+    dwells_dropped = 0;
     random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
     errors = 0;
 
@@ -364,6 +367,8 @@ module meerkat_tb;
       "ring":          run_ring();
       "core_reset":    run_core_reset();
       "ring_reset":    run_ring_reset();
+      "drop":          run_drop();
+      "drop_clear":    run_drop_clear();
       default:         fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff --git a/tb/runs.svh b/tb/runs.svh
index 810db27..8bf6243 100644
--- a/tb/runs.svh
+++ b/tb/runs.svh
@@ -127,7 +127,7 @@ task automatic analyse_epoch(input int epoch, input bit drops_allowed, input bit
       end
     end
   end
-  if (control(ACQ_EN)) begin
+  if (control(ACQ_EN) || acq_stopped) begin
     if (case_loaded) begin
       check_packets(epoch, case_expect_dumps, 1'b0, "case file");
     end
@@ -158,6 +158,8 @@ task automatic analyse_epoch(input int epoch, input bit drops_allowed, input bit
   end
   check_final_registers(control(CAPTURE_EN), control(REPORT_EN));
   acq_restart_stamp = -1;
+  acq_stopped = 1'b0;
+  dwells_dropped = 0;
 endtask
 
 // Samples per 100 cycles that reached the lanes, between the second and the last dwell header
@@ -360,3 +362,4 @@ endtask
 
 `include "ring_runs.svh"
 `include "reset_runs.svh"
+`include "drop_runs.svh"
diff --git a/tb/unit/ring_tb.sv b/tb/unit/ring_tb.sv
index aa7d9f5..b0ee019 100644
--- a/tb/unit/ring_tb.sv
+++ b/tb/unit/ring_tb.sv
@@ -121,6 +121,8 @@ module ring_tb;
   logic        ev_capture_drop = 1'b0;
   logic        ev_report_drop = 1'b0;
   logic        ev_held = 1'b0;
+  logic        ev_drop_drive = 1'b0;
+  logic        ev_drop_forced = 1'b0;
   logic [31:0] nco_rate = 32'h1234_5678;
   logic [20:0] code_phase = 21'h1A_BCDE;
   logic [15:0] amp_i = 16'hBEEF;
@@ -162,6 +164,7 @@ module ring_tb;
     .ev_capture_drop (ev_capture_drop),
     .ev_report_drop  (ev_report_drop),
     .ev_held         (ev_held),
+    .ev_drop         (ev_drop_drive | ev_drop_forced),
     .nco_rate        (nco_rate),
     .code_phase      (code_phase),
     .amp_i           (amp_i),
@@ -356,6 +359,13 @@ module ring_tb;
     ev_long_forced <= long_armed & u_bank.access_open & u_bank.access_write & (u_bank.access_address == long_register);
   end
 
+  // An ev_drop pulse in exactly the cycle in which STATUS is written
+  logic drop_armed = 1'b0;
+
+  always @(negedge clk) begin
+    ev_drop_forced <= drop_armed & u_bank.access_open & u_bank.access_write & (u_bank.access_address == ADDR_STATUS);
+  end
+
   // Register map and ring protocol
   task automatic test_registers();
     logic [1:0] status;
@@ -366,7 +376,7 @@ module ring_tb;
 
     $display("registers and frames");
     read_expect(ADDR_ID, 32'h4D4B5452, "ID");
-    read_expect(ADDR_BUILD, 32'h0001_019A, "BUILD");
+    read_expect(ADDR_BUILD, 32'h0002_019A, "BUILD");
     read_expect(ADDR_CONTROL, 32'd0, "CONTROL reset");
     read_expect(ADDR_DUMP_LEN, 32'd512, "DUMP_LEN reset");
     read_expect(ADDR_DWELL_DUMPS, 32'd1, "DWELL_DUMPS reset");
@@ -497,20 +507,22 @@ module ring_tb;
     ev_capture_drop = 1'b1;
     ev_report_drop = 1'b1;
     ev_held = 1'b1;
+    ev_drop_drive = 1'b1;
     ev_long_drive = 1'b1;
     @(posedge clk);
     #1;
     ev_capture_drop = 1'b0;
     ev_report_drop = 1'b0;
     ev_held = 1'b0;
+    ev_drop_drive = 1'b0;
     ev_long_drive = 1'b0;
-    read_expect(ADDR_STATUS, 32'h0000_003E, "STATUS all");
+    read_expect(ADDR_STATUS, 32'h0000_003F, "STATUS all");
     read_expect(ADDR_CAPTURE_DROPS, 32'd1, "CAPTURE_DROPS");
     read_expect(ADDR_REPORT_DROPS, 32'd1, "REPORT_DROPS");
     read_expect(ADDR_LONG_SYMBOLS, 32'd1, "LONG_SYMBOLS");
 
     write_expect(ADDR_STATUS, 32'h0000_0002, STATUS_OK, "STATUS");
-    read_expect(ADDR_STATUS, 32'h0000_003C, "STATUS SKIP cleared");
+    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS SKIP cleared");
     write_expect(ADDR_SKIPPED, 32'h1234, STATUS_OK, "SKIPPED");
     read_expect(ADDR_SKIPPED, 32'd0, "SKIPPED cleared by any write");
 
@@ -524,9 +536,21 @@ module ring_tb;
     long_armed = 1'b1;
     write_expect(ADDR_STATUS, 32'h0000_0004, STATUS_OK, "STATUS");
     long_armed = 1'b0;
-    read_expect(ADDR_STATUS, 32'h0000_003C, "STATUS LONG event against clear");
+    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS LONG event against clear");
     read_expect(ADDR_LONG_SYMBOLS, 32'd2, "LONG_SYMBOLS counted the forced event");
 
+    // DROP against its clear while set and while clear, and a clear alone
+    drop_armed = 1'b1;
+    write_expect(ADDR_STATUS, 32'h0000_0001, STATUS_OK, "STATUS");
+    drop_armed = 1'b0;
+    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS DROP event against clear");
+    write_expect(ADDR_STATUS, 32'h0000_0001, STATUS_OK, "STATUS");
+    read_expect(ADDR_STATUS, 32'h0000_003C, "STATUS DROP cleared");
+    drop_armed = 1'b1;
+    write_expect(ADDR_STATUS, 32'h0000_0001, STATUS_OK, "STATUS");
+    drop_armed = 1'b0;
+    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS DROP event against clear of a clear flag");
+
     // Saturation
     @(negedge clk);
     force u_bank.u_symbols.count = 32'hFFFF_FFFE;
