// Register bank: the core half of the register ring crossing and every register of the block.
// A request from the ring node is seen through a synchronizer on its toggle, the held address,
// data and direction are then taken into core registers, and the access runs one cycle later.
// The acknowledge toggle follows in the same cycle as the read data and status, which then hold
// until the next request. After a core reset the acknowledge is loaded from the synchronized
// request, so that an access is neither repeated nor invented.
module reg_bank #(
  parameter int LANES = 154
) (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from the ring node
  input  logic        ring_request,
  input  logic        ring_ready,
  input  logic [7:0]  ring_address,
  input  logic [31:0] ring_write_data,
  input  logic        ring_write,
  output logic        acknowledge,
  output logic        core_ready,
  output logic [31:0] read_data,
  output logic        bad_address,

  // Configuration
  output logic        cfg_cancel_en,
  output logic        cfg_acq_en,
  output logic        cfg_track_en,
  output logic        cfg_capture_en,
  output logic        cfg_t2b,
  output logic        cfg_report_en,
  output logic [12:0] cfg_dump_len,
  output logic [7:0]  cfg_dwell_dumps,
  output logic [12:0] cfg_track_len,
  output logic [31:0] cfg_nco_nominal,
  output logic [4:0]  cfg_kp_shift,
  output logic [4:0]  cfg_ki_shift,
  output logic [3:0]  cfg_amp_shift,

  // Events
  input  logic        ev_symbol,
  input  logic        ev_long,
  input  logic        ev_skip,
  input  logic [11:0] ev_skip_count,
  input  logic        ev_capture_drop,
  input  logic        ev_report_drop,
  input  logic        ev_held,
  input  logic        ev_drop,

  // Read-back
  input  logic [31:0] nco_rate,
  input  logic [20:0] code_phase,
  input  logic [15:0] amp_i,
  input  logic [15:0] amp_q,
  input  logic [7:0]  dwell_readback,
  input  logic [7:0]  dumps_readback,

  // Memory self-test
  output logic        mbist_start_write,
  output logic [9:0]  mbist_start_select,
  output logic        mbist_start_inject,
  output logic [3:0]  mbist_inject_macro,
  output logic [2:0]  mbist_inject_element,
  output logic        mbist_inject_background,
  output logic [5:0]  mbist_inject_bit,
  output logic [8:0]  mbist_inject_address,
  input  logic        mbist_hold_control,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic [9:0]  mbist_macro_fail,
  input  logic        mbist_record_valid,
  input  logic [3:0]  mbist_record_macro,
  input  logic [2:0]  mbist_record_element,
  input  logic        mbist_record_background,
  input  logic [5:0]  mbist_record_bit,
  input  logic [8:0]  mbist_record_address,
  input  logic [15:0] mbist_stamp_first,
  input  logic [15:0] mbist_stamp_last,
  input  logic        ev_mbist_drop
);

  localparam int DWELLS = (154 + LANES - 1) / LANES;
  localparam logic [7:0] VERSION = 8'd3;

  // Register addresses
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
  localparam logic [7:0] ADDR_MBIST_CONTROL = 8'h30;
  localparam logic [7:0] ADDR_MBIST_INJECT = 8'h31;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h32;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h33;
  localparam logic [7:0] ADDR_MBIST_STAMP = 8'h34;

  localparam logic [31:0] ID_VALUE = 32'h4D4B5452;
  localparam logic [31:0] NCO_NOMINAL_RESET = 32'h083126E9;

  // Request and ring state through synchronizers
  logic request_sync;
  logic ring_ready_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_ready),
    .q     (ring_ready_sync)
  );

  // The request is acted on one cycle after its synchronizer, so that a ring reset, which
  // moves the request toggle and drops ring_ready together, is always seen on ring_ready
  // first. Otherwise the two synchronizers can resolve a cycle apart and start a false access.
  logic request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // Wake-up after reset
  // The acknowledge is loaded from request_seen once the synchronizer has refilled, and
  // core_ready follows two cycles later so that the ring node sees the new acknowledge first.
  logic [4:0] wake;
  logic       wake_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= '0;
    end else begin
      wake <= {wake[3:0], 1'b1};
    end
  end

  assign wake_load = wake[2] & ~wake[3];
  assign core_ready = wake[4];

  // Access start and capture of the held request
  logic       access_open;
  logic       access_start;
  logic       access_id;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic       access_write;

  assign access_start = core_ready & ring_ready_sync & (request_seen != acknowledge) & ~access_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_open <= 1'b0;
      access_id <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_write <= 1'b0;
    end else if (access_start) begin
      access_open <= 1'b1;
      access_id <= request_seen;
      access_address <= ring_address;
      access_data <= ring_write_data;
      access_write <= ring_write;
    end else begin
      access_open <= 1'b0;
    end
  end

  // Write strobes
  logic write_now;

  assign write_now = access_open & access_write;

  logic [31:0] write_select;

  assign write_select = (write_now && access_address[7:5] == 3'd0) ? (32'd1 << access_address[4:0]) : 32'd0;

  // Configuration registers, kept as written
  logic [5:0]  control;
  logic [12:0] dump_len;
  logic [7:0]  dwell_dumps;
  logic [12:0] track_len;
  logic [31:0] nco_nominal;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [3:0]  amp_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      dump_len <= 13'd512;
      dwell_dumps <= 8'd1;
      track_len <= 13'd512;
      nco_nominal <= NCO_NOMINAL_RESET;
      kp_shift <= 5'd8;
      ki_shift <= 5'd16;
      amp_shift <= 4'd4;
    end else begin
      if (write_select[ADDR_CONTROL[4:0]]) begin
        control <= access_data[5:0];
      end
      if (write_select[ADDR_DUMP_LEN[4:0]]) begin
        dump_len <= access_data[12:0];
      end
      if (write_select[ADDR_DWELL_DUMPS[4:0]]) begin
        dwell_dumps <= access_data[7:0];
      end
      if (write_select[ADDR_TRACK_LEN[4:0]]) begin
        track_len <= access_data[12:0];
      end
      if (write_select[ADDR_NCO_NOMINAL[4:0]]) begin
        nco_nominal <= access_data;
      end
      if (write_select[ADDR_LOOP_GAIN[4:0]]) begin
        kp_shift <= access_data[4:0];
        ki_shift <= access_data[12:8];
      end
      if (write_select[ADDR_AMP_SHIFT[4:0]]) begin
        amp_shift <= access_data[3:0];
      end
    end
  end

  // Clamped copies for the units
  // A value outside its range acts as the nearest end. The clamp is taken on the write data
  // and registered, so the units see plain flops and the value takes effect in the next cycle.
  logic [12:0] dump_len_clamped;
  logic [7:0]  dwell_dumps_clamped;
  logic [12:0] track_len_clamped;
  logic [3:0]  amp_shift_clamped;

  always_comb begin
    dump_len_clamped = access_data[12:0];
    if (access_data[12:0] < 13'd512) begin
      dump_len_clamped = 13'd512;
    end else if (access_data[12:0] > 13'd4096) begin
      dump_len_clamped = 13'd4096;
    end
  end

  always_comb begin
    track_len_clamped = access_data[12:0];
    if (access_data[12:0] < 13'd256) begin
      track_len_clamped = 13'd256;
    end else if (access_data[12:0] > 13'd4096) begin
      track_len_clamped = 13'd4096;
    end
  end

  assign dwell_dumps_clamped = (access_data[7:0] == 8'd0) ? 8'd1 : access_data[7:0];
  assign amp_shift_clamped = (access_data[3:0] == 4'd0) ? 4'd1 : access_data[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dump_len <= 13'd512;
      cfg_dwell_dumps <= 8'd1;
      cfg_track_len <= 13'd512;
      cfg_amp_shift <= 4'd4;
    end else begin
      if (write_select[ADDR_DUMP_LEN[4:0]]) begin
        cfg_dump_len <= dump_len_clamped;
      end
      if (write_select[ADDR_DWELL_DUMPS[4:0]]) begin
        cfg_dwell_dumps <= dwell_dumps_clamped;
      end
      if (write_select[ADDR_TRACK_LEN[4:0]]) begin
        cfg_track_len <= track_len_clamped;
      end
      if (write_select[ADDR_AMP_SHIFT[4:0]]) begin
        cfg_amp_shift <= amp_shift_clamped;
      end
    end
  end

  // While a memory self-test holds the memories, the units keep the CONTROL of its start
  logic [5:0] control_held;
  logic [5:0] control_units;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_held <= '0;
    end else if (!mbist_hold_control) begin
      control_held <= control;
    end
  end

  assign control_units = mbist_hold_control ? control_held : control;
  assign cfg_cancel_en = control_units[0];
  assign cfg_acq_en = control_units[1];
  assign cfg_track_en = control_units[2];
  assign cfg_capture_en = control_units[3];
  assign cfg_t2b = control_units[4];
  assign cfg_report_en = control_units[5];

  // Memory self-test settings
  logic        mbist_write;
  logic        mbist_inject_enable;
  logic [9:0]  mbist_select;
  logic [22:0] mbist_inject;

  assign mbist_write = write_now & (access_address[7:3] == ADDR_MBIST_CONTROL[7:3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_inject_enable <= 1'b0;
      mbist_select <= '1;
      mbist_inject <= '0;
    end else begin
      if (mbist_write && access_address[2:0] == ADDR_MBIST_CONTROL[2:0]) begin
        mbist_inject_enable <= access_data[1];
        mbist_select <= access_data[25:16];
      end
      if (mbist_write && access_address[2:0] == ADDR_MBIST_INJECT[2:0]) begin
        mbist_inject <= {access_data[24:16], access_data[13:0]};
      end
    end
  end

  assign mbist_start_write = mbist_write & (access_address[2:0] == ADDR_MBIST_CONTROL[2:0]) & access_data[0];
  assign mbist_start_select = access_data[25:16];
  assign mbist_start_inject = access_data[1];
  assign mbist_inject_macro = mbist_inject[3:0];
  assign mbist_inject_element = mbist_inject[6:4];
  assign mbist_inject_background = mbist_inject[7];
  assign mbist_inject_bit = mbist_inject[13:8];
  assign mbist_inject_address = mbist_inject[22:14];
  assign cfg_nco_nominal = nco_nominal;
  assign cfg_kp_shift = kp_shift;
  assign cfg_ki_shift = ki_shift;

  // Sticky status flags
  // An event in the same cycle as a write of 1 leaves its flag set.
  logic [6:0] status;
  logic [6:0] status_events;
  logic [6:0] status_clear;

  assign status_events = {ev_mbist_drop, ev_held, ev_report_drop, ev_capture_drop, ev_long, ev_skip, ev_drop};
  assign status_clear = write_select[ADDR_STATUS[4:0]] ? access_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // Event counters
  logic [31:0] skipped;
  logic [31:0] long_symbols;
  logic [31:0] symbols;
  logic [31:0] capture_drops;
  logic [31:0] report_drops;

  event_counter u_skipped (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[ADDR_SKIPPED[4:0]]),
    .increment ({20'd0, ev_skip ? ev_skip_count : 12'd0}),
    .count     (skipped)
  );

  event_counter u_long_symbols (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[ADDR_LONG_SYMBOLS[4:0]]),
    .increment ({31'd0, ev_long}),
    .count     (long_symbols)
  );

  event_counter u_symbols (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[ADDR_SYMBOLS[4:0]]),
    .increment ({31'd0, ev_symbol}),
    .count     (symbols)
  );

  event_counter u_capture_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[ADDR_CAPTURE_DROPS[4:0]]),
    .increment ({31'd0, ev_capture_drop}),
    .count     (capture_drops)
  );

  event_counter u_report_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_select[ADDR_REPORT_DROPS[4:0]]),
    .increment ({31'd0, ev_report_drop}),
    .count     (report_drops)
  );

  // Read mux
  logic [31:0] read_value;
  logic        address_known;

  always_comb begin
    read_value = '0;
    address_known = 1'b1;
    case (access_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_BUILD: read_value = {8'd0, VERSION, 8'(DWELLS), 8'(LANES)};
      ADDR_CONTROL: read_value = {26'd0, control};
      ADDR_DUMP_LEN: read_value = {19'd0, dump_len};
      ADDR_DWELL_DUMPS: read_value = {24'd0, dwell_dumps};
      ADDR_TRACK_LEN: read_value = {19'd0, track_len};
      ADDR_NCO_NOMINAL: read_value = nco_nominal;
      ADDR_LOOP_GAIN: read_value = {19'd0, ki_shift, 3'd0, kp_shift};
      ADDR_AMP_SHIFT: read_value = {28'd0, amp_shift};
      ADDR_STATUS: read_value = {25'd0, status};
      ADDR_SKIPPED: read_value = skipped;
      ADDR_LONG_SYMBOLS: read_value = long_symbols;
      ADDR_SYMBOLS: read_value = symbols;
      ADDR_CAPTURE_DROPS: read_value = capture_drops;
      ADDR_REPORT_DROPS: read_value = report_drops;
      ADDR_NCO_RATE: read_value = nco_rate;
      ADDR_CODE_PHASE: read_value = {11'd0, code_phase};
      ADDR_AMPLITUDE: read_value = {amp_q, amp_i};
      ADDR_DWELL: read_value = {16'd0, dumps_readback, dwell_readback};
      ADDR_MBIST_CONTROL: read_value = {6'd0, mbist_select, 14'd0, mbist_inject_enable, 1'b0};
      ADDR_MBIST_INJECT: read_value = {7'd0, mbist_inject[22:14], 2'd0, mbist_inject[13:0]};
      ADDR_MBIST_STATUS: read_value = {6'd0, mbist_macro_fail, 12'd0, mbist_refused, |mbist_macro_fail, mbist_done,
                                       mbist_busy};
      ADDR_MBIST_FAIL: read_value = {mbist_record_valid, 6'd0, mbist_record_address, 2'd0, mbist_record_bit,
                                     mbist_record_background, mbist_record_element, mbist_record_macro};
      ADDR_MBIST_STAMP: read_value = {mbist_stamp_last, mbist_stamp_first};
      default: address_known = 1'b0;
    endcase
  end

  // Response and acknowledge
  // Read data and status are written in the same cycle as the acknowledge toggle and hold
  // until the next access, so the ring node can take them once it sees the toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_data <= '0;
      bad_address <= 1'b0;
    end else if (wake_load) begin
      acknowledge <= request_seen;
    end else if (access_open) begin
      acknowledge <= access_id;
      read_data <= read_value;
      bad_address <= ~address_known;
    end
  end

endmodule
