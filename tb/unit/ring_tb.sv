// Unit testbench of the ring node and register bank, with both clocks and both resets
module ring_tb;

  localparam real CLK_HALF_NS = 4.0;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] NO_RESPONSE = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_BUILD = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_DUMP_LEN = 8'h03;
  localparam logic [7:0] ADDR_DWELL_DUMPS = 8'h04;
  localparam logic [7:0] ADDR_TRACK_LEN = 8'h05;
  localparam logic [7:0] ADDR_NCO_NOMINAL = 8'h06;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h07;
  localparam logic [7:0] ADDR_AMP_SHIFT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_SKIPPED = 8'h11;
  localparam logic [7:0] ADDR_LONG_SYMBOLS = 8'h12;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h13;
  localparam logic [7:0] ADDR_CAPTURE_DROPS = 8'h14;
  localparam logic [7:0] ADDR_REPORT_DROPS = 8'h15;
  localparam logic [7:0] ADDR_NCO_RATE = 8'h16;
  localparam logic [7:0] ADDR_CODE_PHASE = 8'h17;
  localparam logic [7:0] ADDR_AMPLITUDE = 8'h18;
  localparam logic [7:0] ADDR_DWELL = 8'h19;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  // The ring clock's phase and period can be moved to vary its relation to clk
  real ring_half_ns = 25.0;
  real ring_phase_ns = 1.3;

  initial begin
    void'($value$plusargs("ring_half_ns=%f", ring_half_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_sync_n)
  );

  // Ring node and register bank
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        request;
  logic        ring_ready;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        write;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] read_data;
  logic        bad_address;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .core_rst_n     (rst_n),
    .test_mode      (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .ring_ready     (ring_ready),
    .address        (address),
    .write_data     (write_data),
    .write          (write),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .read_data      (read_data),
    .bad_address    (bad_address)
  );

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

  logic        ev_symbol = 1'b0;
  logic        ev_long_drive = 1'b0;
  logic        ev_long_forced = 1'b0;
  logic        ev_skip = 1'b0;
  logic [11:0] ev_skip_count = '0;
  logic        ev_capture_drop = 1'b0;
  logic        ev_report_drop = 1'b0;
  logic        ev_held = 1'b0;
  logic        ev_drop_drive = 1'b0;
  logic        ev_drop_forced = 1'b0;
  logic [31:0] nco_rate = 32'h1234_5678;
  logic [20:0] code_phase = 21'h1A_BCDE;
  logic [15:0] amp_i = 16'hBEEF;
  logic [15:0] amp_q = 16'h0042;
  logic [7:0]  dwell_readback = 8'd2;
  logic [7:0]  dumps_readback = 8'd7;

  reg_bank #(
    .LANES(154)
  ) u_bank (
    .clk             (clk),
    .rst_n           (core_rst_sync_n),
    .ring_request    (request),
    .ring_ready      (ring_ready),
    .ring_address    (address),
    .ring_write_data (write_data),
    .ring_write      (write),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .read_data       (read_data),
    .bad_address     (bad_address),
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
    .ev_long         (ev_long_drive | ev_long_forced),
    .ev_skip         (ev_skip),
    .ev_skip_count   (ev_skip_count),
    .ev_capture_drop (ev_capture_drop),
    .ev_report_drop  (ev_report_drop),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop_drive | ev_drop_forced),
    .nco_rate        (nco_rate),
    .code_phase      (code_phase),
    .amp_i           (amp_i),
    .amp_q           (amp_q),
    .dwell_readback  (dwell_readback),
    .dumps_readback  (dumps_readback),
    .mbist_start_write       (),
    .mbist_start_select      (),
    .mbist_start_inject      (),
    .mbist_inject_macro      (),
    .mbist_inject_element    (),
    .mbist_inject_background (),
    .mbist_inject_bit        (),
    .mbist_inject_address    (),
    .mbist_hold_control      (1'b0),
    .mbist_busy              (1'b0),
    .mbist_done              (1'b0),
    .mbist_refused           (1'b0),
    .mbist_macro_fail        (10'd0),
    .mbist_record_valid      (1'b0),
    .mbist_record_macro      (4'd0),
    .mbist_record_element    (3'd0),
    .mbist_record_background (1'b0),
    .mbist_record_bit        (6'd0),
    .mbist_record_address    (9'd0),
    .mbist_stamp_first       (16'd0),
    .mbist_stamp_last        (16'd0),
    .ev_mbist_drop           (1'b0)
  );

  // Checks
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // Frames leaving the node
  logic [55:0] responses[$];
  logic [55:0] out_frame;
  int          out_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_frame[out_count * 8 +: 8] = ring_out_data;
      out_count++;
      if (out_count == 7) begin
        responses.push_back(out_frame);
        out_count = 0;
      end
    end else if (out_count != 0) begin
      // A ring reset cuts a frame off, anything else is an error
      check(!ring_rst_sync_n, "frame on ring_out broke off");
      out_count = 0;
    end
  end

  // Core access log: every access carries a unique tag in its data bytes
  logic [31:0] executed[$];
  logic [31:0] tags_sent[$];

  always @(posedge clk) begin
    if (u_bank.access_open) begin
      executed.push_back(u_bank.access_data);
    end
  end

  function automatic int times_executed(input logic [31:0] tag);
    int count;
    count = 0;
    foreach (executed[i]) begin
      if (executed[i] == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit was_sent(input logic [31:0] tag);
    foreach (tags_sent[i]) begin
      if (tags_sent[i] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // No access is repeated or invented
  task automatic check_log(input string where);
    foreach (executed[i]) begin
      if (executed[i][31:28] != 4'hA) begin
        continue;
      end
      check(was_sent(executed[i]), $sformatf("%s: access with tag %h was never sent", where, executed[i]));
      check(times_executed(executed[i]) == 1, $sformatf("%s: access with tag %h ran %0d times", where, executed[i], times_executed(executed[i])));
    end
  endtask

  // Ring driver
  logic [31:0] next_tag = 32'hA000_0000;

  task automatic drive_frame(input logic [63:0] frame, input int length);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #2;
      ring_in_valid = 1'b1;
      ring_in_data = frame[i * 8 +: 8];
    end
    @(posedge ring_clk);
    #2;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic logic [55:0] request_frame(input logic [7:0] hop, input logic write_bit, input logic [7:0] register, input logic [31:0] data);
    return {data, register, {7'd0, write_bit}, hop};
  endfunction

  task automatic wait_response(output logic [55:0] frame, output bit found, input int cycles);
    found = 1'b0;
    frame = '0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge ring_clk);
      if (responses.size() != 0) begin
        frame = responses.pop_front();
        found = 1'b1;
        break;
      end
    end
  endtask

  // One access to this node. Reads carry a tag in the data bytes too, which the core ignores.
  task automatic access(input logic write_bit, input logic [7:0] register, input logic [31:0] data, output logic [1:0] status, output logic [31:0] result);
    logic [55:0] frame;
    logic [31:0] tag;
    bit found;
    int executed_before;
    executed_before = executed.size();
    tag = write_bit ? data : next_tag;
    next_tag++;
    tags_sent.push_back(tag);
    drive_frame(request_frame(8'd0, write_bit, register, tag), 7);
    wait_response(frame, found, 400);
    status = NO_RESPONSE;
    result = '0;
    if (found) begin
      check(frame[7:0] == 8'd0, "response hop count");
      check(frame[15] == 1'b1, "response bit");
      check(frame[12:9] == 4'd0, "response reserved bits");
      check(frame[8] == write_bit, "response direction");
      check(frame[23:16] == register, "response address");
      status = frame[14:13];
      result = frame[55:24];
      if (write_bit) begin
        check(result == data, "write response carries the data written");
      end else if (status != STATUS_OK) begin
        check(result == 32'd0, "failed read carries no data");
      end
      if (status == STATUS_OK || status == STATUS_BAD_ADDRESS) begin
        check(executed.size() == executed_before + 1, $sformatf("access %h answered %0d but %0d accesses ran", tag, status, executed.size() - executed_before));
        check(executed.size() != 0 && executed[executed.size() - 1] == tag, $sformatf("access %h answered %0d but did not run", tag, status));
      end
    end
  endtask

  task automatic read_expect(input logic [7:0] register, input logic [31:0] expected, input string name);
    logic [1:0] status;
    logic [31:0] result;
    access(1'b0, register, 32'd0, status, result);
    check(status == STATUS_OK, $sformatf("read %s status %0d", name, status));
    check(result == expected, $sformatf("read %s gave %h, expected %h", name, result, expected));
  endtask

  task automatic write_expect(input logic [7:0] register, input logic [31:0] data, input logic [1:0] expected, input string name);
    logic [1:0] status;
    logic [31:0] result;
    access(1'b1, register, data, status, result);
    check(status == expected, $sformatf("write %s status %0d, expected %0d", name, status, expected));
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Event pulses on clk
  task automatic pulse_symbol();
    @(posedge clk);
    #1;
    ev_symbol = 1'b1;
    @(posedge clk);
    #1;
    ev_symbol = 1'b0;
  endtask

  task automatic pulse_skip(input logic [11:0] count);
    @(posedge clk);
    #1;
    ev_skip = 1'b1;
    ev_skip_count = count;
    @(posedge clk);
    #1;
    ev_skip = 1'b0;
    ev_skip_count = '0;
  endtask

  // An ev_long pulse in exactly the cycle in which the armed register is written
  logic       long_armed = 1'b0;
  logic [7:0] long_register = '0;

  always @(negedge clk) begin
    ev_long_forced <= long_armed & u_bank.access_open & u_bank.access_write & (u_bank.access_address == long_register);
  end

  // An ev_drop pulse in exactly the cycle in which STATUS is written
  logic drop_armed = 1'b0;

  always @(negedge clk) begin
    ev_drop_forced <= drop_armed & u_bank.access_open & u_bank.access_write & (u_bank.access_address == ADDR_STATUS);
  end

  // Register map and ring protocol
  task automatic test_registers();
    logic [1:0] status;
    logic [31:0] result;
    logic [55:0] frame;
    bit found;
    int executed_before;

    $display("registers and frames");
    read_expect(ADDR_ID, 32'h4D4B5452, "ID");
    read_expect(ADDR_BUILD, 32'h0003_019A, "BUILD");
    read_expect(ADDR_CONTROL, 32'd0, "CONTROL reset");
    read_expect(ADDR_DUMP_LEN, 32'd512, "DUMP_LEN reset");
    read_expect(ADDR_DWELL_DUMPS, 32'd1, "DWELL_DUMPS reset");
    read_expect(ADDR_TRACK_LEN, 32'd512, "TRACK_LEN reset");
    read_expect(ADDR_NCO_NOMINAL, 32'h083126E9, "NCO_NOMINAL reset");
    read_expect(ADDR_LOOP_GAIN, 32'h0000_1008, "LOOP_GAIN reset");
    read_expect(ADDR_AMP_SHIFT, 32'd4, "AMP_SHIFT reset");
    check(cfg_dump_len == 13'd512 && cfg_dwell_dumps == 8'd1 && cfg_track_len == 13'd512, "configuration reset values");
    check(cfg_amp_shift == 4'd4 && cfg_kp_shift == 5'd8 && cfg_ki_shift == 5'd16, "gain reset values");

    write_expect(ADDR_CONTROL, 32'hFFFF_FFFF, STATUS_OK, "CONTROL");
    read_expect(ADDR_CONTROL, 32'h0000_003F, "CONTROL");
    check({cfg_report_en, cfg_t2b, cfg_capture_en, cfg_track_en, cfg_acq_en, cfg_cancel_en} == 6'h3F, "CONTROL outputs");
    write_expect(ADDR_CONTROL, 32'h0000_0015, STATUS_OK, "CONTROL");
    check({cfg_report_en, cfg_t2b, cfg_capture_en, cfg_track_en, cfg_acq_en, cfg_cancel_en} == 6'h15, "CONTROL outputs");

    // Range clamps, read back as written
    write_expect(ADDR_DUMP_LEN, 32'd100, STATUS_OK, "DUMP_LEN");
    read_expect(ADDR_DUMP_LEN, 32'd100, "DUMP_LEN low");
    check(cfg_dump_len == 13'd512, "DUMP_LEN low clamp");
    write_expect(ADDR_DUMP_LEN, 32'd5000, STATUS_OK, "DUMP_LEN");
    read_expect(ADDR_DUMP_LEN, 32'd5000, "DUMP_LEN high");
    check(cfg_dump_len == 13'd4096, "DUMP_LEN high clamp");
    write_expect(ADDR_DUMP_LEN, 32'd1000, STATUS_OK, "DUMP_LEN");
    check(cfg_dump_len == 13'd1000, "DUMP_LEN in range");
    write_expect(ADDR_DWELL_DUMPS, 32'd0, STATUS_OK, "DWELL_DUMPS");
    check(cfg_dwell_dumps == 8'd1, "DWELL_DUMPS clamp");
    write_expect(ADDR_DWELL_DUMPS, 32'd255, STATUS_OK, "DWELL_DUMPS");
    check(cfg_dwell_dumps == 8'd255, "DWELL_DUMPS in range");
    write_expect(ADDR_TRACK_LEN, 32'd100, STATUS_OK, "TRACK_LEN");
    check(cfg_track_len == 13'd256, "TRACK_LEN low clamp");
    write_expect(ADDR_TRACK_LEN, 32'h1FFF, STATUS_OK, "TRACK_LEN");
    check(cfg_track_len == 13'd4096, "TRACK_LEN high clamp");
    read_expect(ADDR_TRACK_LEN, 32'h1FFF, "TRACK_LEN");
    write_expect(ADDR_AMP_SHIFT, 32'd0, STATUS_OK, "AMP_SHIFT");
    check(cfg_amp_shift == 4'd1, "AMP_SHIFT clamp");
    read_expect(ADDR_AMP_SHIFT, 32'd0, "AMP_SHIFT");
    write_expect(ADDR_AMP_SHIFT, 32'd15, STATUS_OK, "AMP_SHIFT");
    check(cfg_amp_shift == 4'd15, "AMP_SHIFT in range");
    write_expect(ADDR_NCO_NOMINAL, 32'hCAFE_F00D, STATUS_OK, "NCO_NOMINAL");
    check(cfg_nco_nominal == 32'hCAFE_F00D, "NCO_NOMINAL output");
    write_expect(ADDR_LOOP_GAIN, 32'hFFFF_FFFF, STATUS_OK, "LOOP_GAIN");
    read_expect(ADDR_LOOP_GAIN, 32'h0000_1F1F, "LOOP_GAIN");
    check(cfg_kp_shift == 5'd31 && cfg_ki_shift == 5'd31, "LOOP_GAIN outputs");

    // Read-only registers ignore writes
    write_expect(ADDR_ID, 32'h1234_5678, STATUS_OK, "ID");
    read_expect(ADDR_ID, 32'h4D4B5452, "ID after write");
    read_expect(ADDR_NCO_RATE, 32'h1234_5678, "NCO_RATE");
    read_expect(ADDR_CODE_PHASE, 32'h001A_BCDE, "CODE_PHASE");
    read_expect(ADDR_AMPLITUDE, 32'h0042_BEEF, "AMPLITUDE");
    read_expect(ADDR_DWELL, 32'h0000_0702, "DWELL");

    // Unlisted addresses
    executed_before = executed.size();
    write_expect(8'h09, 32'h5555_0001, STATUS_BAD_ADDRESS, "0x09");
    access(1'b0, 8'h20, 32'd0, status, result);
    check(status == STATUS_BAD_ADDRESS, "read of 0x20");
    access(1'b0, 8'hFF, 32'd0, status, result);
    check(status == STATUS_BAD_ADDRESS, "read of 0xFF");
    check(executed.size() == executed_before + 3, "bad addresses reach the core once each");
    read_expect(ADDR_CONTROL, 32'h15, "CONTROL after bad writes");

    // Forwarding: hop count decremented, responses passed on
    executed_before = executed.size();
    drive_frame(request_frame(8'd3, 1'b1, ADDR_CONTROL, 32'h0000_0001), 7);
    wait_response(frame, found, 40);
    check(found && frame == request_frame(8'd2, 1'b1, ADDR_CONTROL, 32'h0000_0001), "forwarded request");
    drive_frame({32'h1111_2222, 8'h05, 8'hA1, 8'h00}, 7);
    wait_response(frame, found, 40);
    check(found && frame == {32'h1111_2222, 8'h05, 8'hA1, 8'h00}, "forwarded response at hop 0");
    drive_frame({32'h1111_2222, 8'h05, 8'h80, 8'h01}, 7);
    wait_response(frame, found, 40);
    check(found && frame == {32'h1111_2222, 8'h05, 8'h80, 8'h00}, "forwarded response at hop 1");
    check(executed.size() == executed_before, "forwarded frames do not reach the core");

    // A frame that breaks off is dropped
    drive_frame(request_frame(8'd0, 1'b1, ADDR_CONTROL, 32'h0000_0002), 5);
    wait_response(frame, found, 30);
    check(!found, "broken frame answered");
    check(executed.size() == executed_before, "broken frame reached the core");

    // A frame that starts while the node holds one is dropped
    fork
      drive_frame(request_frame(8'd1, 1'b0, ADDR_ID, 32'd0), 7);
      begin
        ring_cycles(9);
        drive_frame(request_frame(8'd0, 1'b1, ADDR_CONTROL, 32'h0000_0003), 7);
      end
    join
    wait_response(frame, found, 40);
    check(found && frame == request_frame(8'd0, 1'b0, ADDR_ID, 32'd0), "first of two frames forwarded");
    wait_response(frame, found, 40);
    check(!found, "frame that arrived while one was held was answered");
    check(executed.size() == executed_before, "dropped frame reached the core");
    read_expect(ADDR_CONTROL, 32'h15, "CONTROL after dropped frames");

    // Longer frame than seven bytes: the rest is dropped
    drive_frame({8'h00, request_frame(8'd1, 1'b0, ADDR_ID, 32'd0)}, 8);
    wait_response(frame, found, 40);
    check(found && frame == request_frame(8'd0, 1'b0, ADDR_ID, 32'd0), "eight-byte frame forwarded as seven");
    wait_response(frame, found, 20);
    check(!found, "extra byte made a frame");
  endtask

  // Counters and flags
  task automatic test_counters();
    logic [1:0] status;
    logic [31:0] result;

    $display("counters and status flags");
    write_expect(ADDR_SYMBOLS, 32'd0, STATUS_OK, "SYMBOLS");
    write_expect(ADDR_SKIPPED, 32'd0, STATUS_OK, "SKIPPED");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_OK, "STATUS");
    read_expect(ADDR_STATUS, 32'd0, "STATUS cleared");

    pulse_symbol();
    pulse_symbol();
    pulse_symbol();
    read_expect(ADDR_SYMBOLS, 32'd3, "SYMBOLS");
    pulse_skip(12'd100);
    pulse_skip(12'd4095);
    read_expect(ADDR_SKIPPED, 32'd4195, "SKIPPED");
    read_expect(ADDR_STATUS, 32'h0000_0002, "STATUS SKIP");

    @(posedge clk);
    #1;
    ev_capture_drop = 1'b1;
    ev_report_drop = 1'b1;
    ev_held = 1'b1;
    ev_drop_drive = 1'b1;
    ev_long_drive = 1'b1;
    @(posedge clk);
    #1;
    ev_capture_drop = 1'b0;
    ev_report_drop = 1'b0;
    ev_held = 1'b0;
    ev_drop_drive = 1'b0;
    ev_long_drive = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_003F, "STATUS all");
    read_expect(ADDR_CAPTURE_DROPS, 32'd1, "CAPTURE_DROPS");
    read_expect(ADDR_REPORT_DROPS, 32'd1, "REPORT_DROPS");
    read_expect(ADDR_LONG_SYMBOLS, 32'd1, "LONG_SYMBOLS");

    write_expect(ADDR_STATUS, 32'h0000_0002, STATUS_OK, "STATUS");
    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS SKIP cleared");
    write_expect(ADDR_SKIPPED, 32'h1234, STATUS_OK, "SKIPPED");
    read_expect(ADDR_SKIPPED, 32'd0, "SKIPPED cleared by any write");

    // Event in the same cycle as the clear: the event wins
    long_register = ADDR_LONG_SYMBOLS;
    long_armed = 1'b1;
    write_expect(ADDR_LONG_SYMBOLS, 32'd0, STATUS_OK, "LONG_SYMBOLS");
    long_armed = 1'b0;
    read_expect(ADDR_LONG_SYMBOLS, 32'd1, "LONG_SYMBOLS event against clear");
    long_register = ADDR_STATUS;
    long_armed = 1'b1;
    write_expect(ADDR_STATUS, 32'h0000_0004, STATUS_OK, "STATUS");
    long_armed = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS LONG event against clear");
    read_expect(ADDR_LONG_SYMBOLS, 32'd2, "LONG_SYMBOLS counted the forced event");

    // DROP against its clear while set and while clear, and a clear alone
    drop_armed = 1'b1;
    write_expect(ADDR_STATUS, 32'h0000_0001, STATUS_OK, "STATUS");
    drop_armed = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS DROP event against clear");
    write_expect(ADDR_STATUS, 32'h0000_0001, STATUS_OK, "STATUS");
    read_expect(ADDR_STATUS, 32'h0000_003C, "STATUS DROP cleared");
    drop_armed = 1'b1;
    write_expect(ADDR_STATUS, 32'h0000_0001, STATUS_OK, "STATUS");
    drop_armed = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_003D, "STATUS DROP event against clear of a clear flag");

    // Saturation
    @(negedge clk);
    force u_bank.u_symbols.count = 32'hFFFF_FFFE;
    #1;
    release u_bank.u_symbols.count;
    pulse_symbol();
    pulse_symbol();
    pulse_symbol();
    read_expect(ADDR_SYMBOLS, 32'hFFFF_FFFF, "SYMBOLS saturates");
    @(negedge clk);
    force u_bank.u_skipped.count = 32'hFFFF_F000;
    #1;
    release u_bank.u_skipped.count;
    pulse_skip(12'd4095);
    pulse_skip(12'd4095);
    read_expect(ADDR_SKIPPED, 32'hFFFF_FFFF, "SKIPPED saturates");
    access(1'b1, ADDR_SYMBOLS, 32'hB000_0001, status, result);
    read_expect(ADDR_SYMBOLS, 32'd0, "SYMBOLS cleared");
  endtask

  // Accesses until the request toggle has the wanted value
  task automatic set_parity(input logic parity);
    logic [1:0] status;
    logic [31:0] result;
    access(1'b0, ADDR_ID, 32'd0, status, result);
    check(status == STATUS_OK, "parity access");
    if (request != parity) begin
      access(1'b0, ADDR_ID, 32'd0, status, result);
      check(status == STATUS_OK, "parity access");
    end
    check(request == parity && acknowledge == parity, "toggles at the wanted parity");
  endtask

  // Core reset alone, between accesses and while one is pending
  task automatic test_core_reset_idle(input logic parity);
    int executed_before;
    $display("core reset while idle, toggles at %0d", parity);
    write_expect(ADDR_CONTROL, 32'h0000_0007, STATUS_OK, "CONTROL");
    set_parity(parity);
    executed_before = executed.size();
    ring_cycles(2);
    #7;
    rst_n = 1'b0;
    ring_cycles(4);
    #3;
    rst_n = 1'b1;
    check_after_core_reset(executed_before);
  endtask

  task automatic check_after_core_reset(input int executed_before);
    logic [1:0] status;
    logic [31:0] result;
    logic [31:0] tag;

    // Access starting in the first ring cycle after the reset pin rises
    tag = next_tag;
    access(1'b0, ADDR_CONTROL, 32'd0, status, result);
    check(status == STATUS_OK, $sformatf("first access after core reset: status %0d", status));
    check(result == 32'd0, "configuration lost in core reset");
    check(executed.size() == executed_before + 1, $sformatf("after core reset %0d accesses ran, expected 1", executed.size() - executed_before));
    check(times_executed(tag) == 1, "first access after core reset ran once");
    write_expect(ADDR_NCO_NOMINAL, next_tag, STATUS_OK, "NCO_NOMINAL");
    next_tag++;
    check_log("core reset");
  endtask

  task automatic test_core_reset_pending(input logic parity, input real offset_ns, input real length_ns);
    logic [1:0] status;
    logic [31:0] result;
    logic [31:0] tag;
    int executed_before;
    $display("core reset of %0.1f ns at %0.1f ns into a pending access, toggles at %0d", length_ns, offset_ns, parity);
    write_expect(ADDR_CONTROL, 32'h0000_0007, STATUS_OK, "CONTROL");
    set_parity(parity);
    executed_before = executed.size();
    tag = next_tag;
    fork
      access(1'b0, ADDR_CONTROL, 32'd0, status, result);
      begin
        @(request);
        #(offset_ns);
        check(u_node.acknowledge_sync != request, "access still pending when the reset came");
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
      end
    join
    check(status == STATUS_NOT_READY, $sformatf("access caught by core reset answered %0d", status));
    check(executed.size() <= executed_before + 1, "caught access ran more than once");
    check_after_core_reset(executed.size());
  endtask

  // Ring reset alone
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #7;
    ring_rst_n = 1'b1;
  endtask

  task automatic check_after_ring_reset(input int executed_before, input logic [31:0] control);
    logic [1:0] status;
    logic [31:0] result;
    logic [31:0] tag;
    logic [55:0] frame;
    bit found;

    // First ring_clk edge after the pin rises; the next drive is taken at the third
    @(posedge ring_clk);
    tag = next_tag;
    access(1'b0, ADDR_CONTROL, 32'd0, status, result);
    check(status == STATUS_OK, $sformatf("first access after ring reset: status %0d", status));
    check(result == control, "configuration kept in ring reset");
    check(executed.size() == executed_before + 1, $sformatf("after ring reset %0d accesses ran, expected 1", executed.size() - executed_before));
    check(times_executed(tag) == 1, "first access after ring reset ran once");
    wait_response(frame, found, 20);
    check(!found, "extra frame after ring reset");
    check_log("ring reset");
  endtask

  task automatic test_ring_reset_idle(input logic parity);
    int executed_before;
    $display("ring reset while idle, toggles at %0d", parity);
    write_expect(ADDR_CONTROL, 32'h0000_0009, STATUS_OK, "CONTROL");
    set_parity(parity);
    executed_before = executed.size();
    ring_cycles(2);
    #11;
    ring_rst_n = 1'b0;
    ring_cycles(3);
    release_ring_reset();
    check_after_ring_reset(executed_before, 32'h9);
  endtask

  task automatic test_ring_reset_pending(input logic parity, input real offset_ns);
    logic [31:0] tag;
    logic [55:0] frame;
    bit found;
    int executed_before;
    $display("ring reset at %0.1f ns into a pending access, toggles at %0d", offset_ns, parity);
    write_expect(ADDR_CONTROL, 32'h0000_000B, STATUS_OK, "CONTROL");
    set_parity(parity);
    tag = next_tag;
    next_tag++;
    tags_sent.push_back(tag);
    fork
      drive_frame(request_frame(8'd0, 1'b1, ADDR_NCO_NOMINAL, tag), 7);
      begin
        @(request);
        #(offset_ns);
        ring_rst_n = 1'b0;
      end
    join
    ring_cycles(2);
    check(ring_out_valid == 1'b0, "node sends during ring reset");
    release_ring_reset();
    wait_response(frame, found, 3);
    check(!found, "response to an access cut by ring reset");
    check(times_executed(tag) <= 1, "cut access ran more than once");
    executed_before = executed.size();
    check_after_ring_reset(executed_before, 32'hB);
  endtask

  // Frame that begins one edge too early after a ring reset is not taken
  task automatic test_ring_reset_early_frame();
    logic [55:0] frame;
    bit found;
    $display("frame before the third edge after ring reset");
    ring_rst_n = 1'b0;
    ring_cycles(2);
    @(posedge ring_clk);
    #7;
    ring_rst_n = 1'b1;
    drive_frame(request_frame(8'd1, 1'b0, ADDR_ID, 32'd0), 7);
    wait_response(frame, found, 30);
    check(!found, "frame starting at the second edge after ring reset was taken");
  endtask

  // Accesses during a long core reset answer at once
  task automatic test_core_in_reset();
    logic [1:0] status;
    logic [31:0] result;
    int executed_before;
    $display("accesses while the core is in reset");
    executed_before = executed.size();
    rst_n = 1'b0;
    ring_cycles(3);
    access(1'b0, ADDR_ID, 32'd0, status, result);
    check(status == STATUS_NOT_READY, "read while core in reset");
    access(1'b1, ADDR_CONTROL, 32'h0000_0001, status, result);
    check(status == STATUS_NOT_READY, "write while core in reset");
    check(executed.size() == executed_before, "access ran while core in reset");
    rst_n = 1'b1;
    check_after_core_reset(executed_before);
  endtask

  // Main sequence
  initial begin
    real offset;
    $timeformat(-9, 1, " ns", 12);
    fork
      begin
        #(5ms);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #20;
    rst_n = 1'b1;
    #13;
    ring_rst_n = 1'b1;
    ring_cycles(8);

    test_registers();
    test_counters();

    // Finding 2: each reset alone at both parities, idle and pending
    for (int parity = 0; parity < 2; parity++) begin
      test_core_reset_idle(parity[0]);
      test_ring_reset_idle(parity[0]);
      test_core_reset_pending(parity[0], 10.0, 1000.0);
      test_ring_reset_pending(parity[0], 60.0);
    end

    // Short core reset: 30 ns between two ring_clk edges, anywhere in the pending window
    offset = 1.0;
    while (offset < 120.0) begin
      test_core_reset_pending(offset > 60.0 ? 1'b1 : 1'b0, offset, 30.0);
      test_core_reset_pending(offset > 60.0 ? 1'b0 : 1'b1, offset, 30.0);
      offset += 3.0;
      if (offset > 19.0 && offset < 51.0) begin
        offset = 51.0;
      end
      if (offset > 69.0) begin
        break;
      end
    end

    // Ring reset anywhere in the pending window
    offset = 1.0;
    while (offset < 240.0) begin
      test_ring_reset_pending(offset > 130.0 ? 1'b1 : 1'b0, offset);
      offset += 7.0;
    end

    test_ring_reset_early_frame();
    test_core_in_reset();
    check_log("end");

    $display("%0d accesses ran in the core", executed.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
