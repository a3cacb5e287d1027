// Result arbiter: keeps the cycle counter and puts capture words, tracking reports and dwell
// packets onto the result stream, one whole packet at a time.
// When the stream is free the next packet is taken in the order capture word, report, dwell
// packet. The stream ends in the port registers and one skid register.
module result_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_capture_en,

  // Cleaned samples
  input  logic         clean_valid,
  input  logic [15:0]  clean_i,
  input  logic [15:0]  clean_q,

  // Tracking reports
  input  logic         report_valid,
  input  logic [255:0] report_data,

  // Dwell packets
  input  logic         acq_valid,
  output logic         acq_ready,
  input  logic [63:0]  acq_data,
  input  logic [1:0]   acq_type,
  input  logic         acq_last,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic [1:0]   res_type,
  output logic         res_last,

  output logic [31:0]  stamp,
  output logic         ev_capture_drop,
  output logic         ev_report_drop
);

  localparam logic [1:0] TYPE_REPORT = 2'd2;
  localparam logic [1:0] TYPE_CAPTURE = 2'd3;

  typedef enum logic [1:0] {
    OPEN_NONE,
    OPEN_REPORT,
    OPEN_DWELL
  } open_packet_t;

  // Cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 32'd1;
    end
  end

  // Capture queue
  logic        capture_push;
  logic        capture_pop;
  logic [63:0] capture_word;
  logic        capture_empty;
  logic        capture_full;

  assign capture_push = cfg_capture_en & clean_valid;

  capture_fifo #(
    .WIDTH (64),
    .DEPTH (16)
  ) u_capture_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (capture_push),
    .push_data ({stamp, clean_q, clean_i}),
    .pop       (capture_pop),
    .pop_data  (capture_word),
    .empty     (capture_empty),
    .full      (capture_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_capture_drop <= 1'b0;
    end else begin
      ev_capture_drop <= capture_push & capture_full & ~capture_pop;
    end
  end

  // Source selection
  open_packet_t open_packet;
  logic         skid_valid;
  logic         port_load;
  logic         stream_ready;
  logic         stream_free;
  logic         report_full;
  logic [1:0]   report_index;
  logic [255:0] report_buffer;
  logic         take_capture;
  logic         take_report;
  logic         take_dwell;
  logic         next_valid;
  logic [63:0]  next_data;
  logic [1:0]   next_type;
  logic         next_last;

  // A report or dwell packet starts only once the word in the port is taken. Starting it as soon
  // as the skid register is free would commit to it while capture words can still come due.
  // A capture word goes first in any case, so it may wait in the skid register.
  assign stream_ready = ~skid_valid;
  assign stream_free = ~skid_valid & port_load;

  always_comb begin
    take_capture = 1'b0;
    take_report = 1'b0;
    take_dwell = 1'b0;
    case (open_packet)
      OPEN_REPORT: take_report = 1'b1;
      OPEN_DWELL: take_dwell = 1'b1;
      default: begin
        if (!capture_empty) begin
          take_capture = 1'b1;
        end else if (report_full) begin
          take_report = 1'b1;
        end else begin
          take_dwell = 1'b1;
        end
      end
    endcase
  end

  always_comb begin
    next_valid = 1'b0;
    next_data = capture_word;
    next_type = TYPE_CAPTURE;
    next_last = 1'b1;
    if (take_capture) begin
      next_valid = 1'b1;
    end else if (take_report) begin
      next_valid = 1'b1;
      next_data = report_buffer[report_index * 64 +: 64];
      next_type = TYPE_REPORT;
      next_last = (report_index == 2'd3);
    end else if (take_dwell) begin
      next_valid = acq_valid;
      next_data = acq_data;
      next_type = acq_type;
      next_last = acq_last;
    end
  end

  logic packet_start;
  logic next_ready;
  logic next_fire;

  assign packet_start = (open_packet == OPEN_NONE) & ~take_capture;
  assign next_ready = packet_start ? stream_free : stream_ready;
  assign next_fire = next_valid & next_ready;
  assign capture_pop = take_capture & next_ready;
  assign acq_ready = take_dwell & next_ready;

  // Packet in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_packet <= OPEN_NONE;
    end else if (next_fire) begin
      if (next_last) begin
        open_packet <= OPEN_NONE;
      end else if (take_report) begin
        open_packet <= OPEN_REPORT;
      end else if (take_dwell) begin
        open_packet <= OPEN_DWELL;
      end
    end
  end

  // Report buffer
  // A report arriving while one still waits is dropped. The buffer is free again in the cycle
  // its last word goes out, and can take a new report in that same cycle.
  logic report_leaving;
  logic report_accept;

  assign report_leaving = take_report & next_fire & (report_index == 2'd3);
  assign report_accept = report_valid & (~report_full | report_leaving);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_full <= 1'b0;
      report_index <= '0;
      report_buffer <= '0;
      ev_report_drop <= 1'b0;
    end else begin
      ev_report_drop <= report_valid & ~report_accept;
      if (take_report && next_fire) begin
        report_index <= report_index + 2'd1;
      end
      if (report_accept) begin
        report_full <= 1'b1;
        report_buffer <= report_data;
      end else if (report_leaving) begin
        report_full <= 1'b0;
      end
    end
  end

  // Port and skid registers
  // A word offered while the port holds an untaken word waits in the skid register, which
  // closes stream_ready for the next cycle.
  logic [63:0] skid_data;
  logic [1:0]  skid_type;
  logic        skid_last;

  assign port_load = ~res_valid | res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_type <= '0;
      res_last <= 1'b0;
    end else if (port_load) begin
      if (skid_valid) begin
        res_valid <= 1'b1;
        res_data <= skid_data;
        res_type <= skid_type;
        res_last <= skid_last;
      end else if (next_fire) begin
        res_valid <= 1'b1;
        res_data <= next_data;
        res_type <= next_type;
        res_last <= next_last;
      end else begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_type <= '0;
      skid_last <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (next_fire) begin
      skid_valid <= 1'b1;
      skid_data <= next_data;
      skid_type <= next_type;
      skid_last <= next_last;
    end
  end

endmodule
