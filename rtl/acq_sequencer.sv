// Acquisition sequencer: counts cleaned samples into dumps and dumps into dwells.
// It flags the last sample of each dump, which travels down the broadcast with the sample.
// At a dwell's last dump it either moves on to the next dwell, when the packet of the one before has
// been read out, or holds the phases and bank and extends the dwell by one more dump.
// Clearing ACQ_EN ends the acquisition after the current dump, and an unfinished dwell is dropped.
// A dwell that the stopping dump finishes while the packet before is still out is dropped too, and
// ev_drop marks that cycle.
module acq_sequencer #(
  parameter int LANES = 154
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clean_valid,
  input  logic        cfg_acq_en,
  input  logic [12:0] cfg_dump_len,
  input  logic [7:0]  cfg_dwell_dumps,
  input  logic        ev_skip,
  input  logic [11:0] ev_skip_count,
  input  logic        ev_long,
  input  logic        readout_busy,

  // To the broadcast root, same cycle as the sample
  output logic        sample_take,
  output logic        dump_now,
  output logic [7:0]  dwell_index,

  // Dump descriptor, valid with dump_now
  output logic        dump_first,
  output logic        dump_final,
  output logic [63:0] dump_header,

  output logic        ev_held,
  output logic        ev_drop,
  output logic [7:0]  dwell_readback,
  output logic [7:0]  dumps_readback,
  output logic        dump_open
);

  localparam int PHASES = 154;
  localparam int DWELLS = (PHASES + LANES - 1) / LANES;
  localparam logic [7:0] LAST_DWELL = 8'(DWELLS - 1);
  localparam logic [7:0] LAST_PHASES = 8'(PHASES - (DWELLS - 1) * LANES);
  localparam logic [23:0] SKIP_MAX = '1;

  logic        in_dump;
  logic        stop_request;
  logic [11:0] sample_count;
  logic [11:0] last_index;
  logic [7:0]  dwell_dumps;
  logic [7:0]  dumps_done;
  logic        held;
  logic        dwell_open;
  logic        long_seen;
  logic        skip_seen;
  logic [23:0] skip_total;

  // Dump end
  logic [11:0] current_last;
  logic [7:0]  current_dumps;
  logic        dwell_complete;
  logic        stopping;
  logic        hold;
  logic [7:0]  dumps_next;

  assign sample_take = clean_valid & (in_dump | cfg_acq_en);
  assign current_last = in_dump ? last_index : 12'(cfg_dump_len - 13'd1);
  assign current_dumps = in_dump ? dwell_dumps : cfg_dwell_dumps;
  assign dump_now = sample_take & (sample_count == current_last);
  assign dumps_next = (dumps_done == 8'hFF) ? 8'hFF : dumps_done + 8'd1;
  assign dwell_complete = ({1'b0, dumps_done} + 9'd1) >= {1'b0, current_dumps};
  assign stopping = stop_request | ~cfg_acq_en;

  // The bank swap and the phase change are decided here together, so they can never disagree
  assign dump_first = (dumps_done == 8'd0);
  assign dump_final = dump_now & dwell_complete & ~readout_busy;
  assign hold = dump_now & dwell_complete & readout_busy & ~stopping;
  assign ev_drop = dump_now & dwell_complete & readout_busy & stopping;

  // Header events, counting this cycle's
  logic        long_now;
  logic        skip_now;
  logic [24:0] skip_sum;
  logic [23:0] skip_now_total;
  logic        counting;

  assign counting = dwell_open | sample_take;
  assign long_now = long_seen | (counting & ev_long);
  assign skip_now = skip_seen | (counting & ev_skip);
  assign skip_sum = {1'b0, skip_total} + ((counting & ev_skip) ? 25'(ev_skip_count) : 25'd0);
  assign skip_now_total = skip_sum[24] ? SKIP_MAX : skip_sum[23:0];

  // Dwell header
  logic [7:0] first_phase;
  logic [7:0] phase_count;

  assign first_phase = 8'(dwell_index * 8'(LANES));
  assign phase_count = (dwell_index == LAST_DWELL) ? LAST_PHASES : 8'(LANES);
  assign dump_header = {first_phase, phase_count, dwell_index, dumps_next,
                        5'd0, long_now, skip_now, held, skip_now_total};

  // Sample and dump counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dump <= 1'b0;
      stop_request <= 1'b0;
      sample_count <= '0;
      last_index <= '0;
      dwell_dumps <= 8'd1;
    end else if (dump_now) begin
      in_dump <= 1'b0;
      stop_request <= 1'b0;
      sample_count <= '0;
    end else begin
      if (sample_take) begin
        sample_count <= sample_count + 12'd1;
      end
      if (sample_take & ~in_dump) begin
        in_dump <= 1'b1;
        last_index <= current_last;
        dwell_dumps <= current_dumps;
      end
      if (in_dump & ~cfg_acq_en) begin
        stop_request <= 1'b1;
      end
    end
  end

  // Dwell state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_index <= '0;
      dumps_done <= '0;
      held <= 1'b0;
      dwell_open <= 1'b0;
      long_seen <= 1'b0;
      skip_seen <= 1'b0;
      skip_total <= '0;
    end else if (dump_now & (dump_final | stopping)) begin
      // Next dwell, or dwell 0 after a stop
      if (stopping | (dwell_index == LAST_DWELL)) begin
        dwell_index <= '0;
      end else begin
        dwell_index <= dwell_index + 8'd1;
      end
      dumps_done <= '0;
      held <= 1'b0;
      dwell_open <= ~stopping;
      long_seen <= 1'b0;
      skip_seen <= 1'b0;
      skip_total <= '0;
    end else begin
      if (dump_now) begin
        dumps_done <= dumps_next;
      end
      if (hold) begin
        held <= 1'b1;
      end
      if (sample_take) begin
        dwell_open <= 1'b1;
      end
      long_seen <= long_now;
      skip_seen <= skip_now;
      skip_total <= skip_now_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_held <= 1'b0;
    end else begin
      ev_held <= hold;
    end
  end

  assign dump_open = in_dump | stop_request;
  assign dwell_readback = dwell_index;
  assign dumps_readback = dumps_done;

endmodule
