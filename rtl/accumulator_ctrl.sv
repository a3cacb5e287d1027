// Accumulator controller: adds each dump of the lanes into one of two banks and reads the other out.
// After a dump it drains the shift chains: the first dump of a dwell is written at one word per cycle,
// later dumps are read, added with 32-bit saturation and written back at one word every two cycles.
// When the drain of a dwell's last dump has finished the banks swap, and the finished bank leaves as a
// packet of one header word and one word per phase.
module accumulator_ctrl #(
  parameter int LANES  = 154,
  parameter int CHAINS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Dump descriptor from the sequencer
  input  logic                 dump_now,
  input  logic                 dump_first,
  input  logic                 dump_final,
  input  logic [63:0]          dump_header,

  // Chain ends, {I[28:0], Q[28:0]} each, and chain shift commands
  input  logic [CHAINS*58-1:0] chain_out,
  output logic [CHAINS-1:0]    shift,

  // Dwell packets
  output logic                 acq_valid,
  input  logic                 acq_ready,
  output logic [63:0]          acq_data,
  output logic [1:0]           acq_type,
  output logic                 acq_last,
  output logic                 readout_busy,
  output logic                 banks_busy,

  // Memory self-test of the two banks, macros 8 and 9
  input  logic                 test_mode,
  input  logic                 mbist_running,
  input  logic [1:0]           mbist_select,
  input  logic                 mbist_en,
  input  logic                 mbist_read,
  input  logic                 mbist_write,
  input  logic [7:0]           mbist_address,
  input  logic                 mbist_value,
  input  logic                 mbist_background,
  input  logic                 mbist_inject,
  input  logic [3:0]           mbist_inject_macro,
  input  logic [5:0]           mbist_inject_bit,
  output logic [1:0]           mbist_miss,
  output logic [11:0]          mbist_miss_bit
);

  localparam int CHAIN_LENGTH = (LANES + CHAINS - 1) / CHAINS;
  localparam int CHAIN_BITS = (CHAINS > 1) ? $clog2(CHAINS) : 1;
  localparam logic [CHAIN_BITS-1:0] LAST_CHAIN = CHAIN_BITS'(CHAINS - 1);
  localparam logic [7:0] LAST_POSITION = 8'(CHAIN_LENGTH - 1);
  localparam int DEPTH = 4;

  // A chain shifted in cycle e shows its next word at e + 5, and is read again at e + CHAINS + 2
  if (CHAINS < 3) begin : g_chains_check
    $error("accumulator_ctrl needs at least three chains");
  end

  // Last lane of a chain, which drives the chain end
  function automatic logic [7:0] chain_end(input logic [CHAIN_BITS-1:0] chain);
    chain_end = '0;
    for (int j = 0; j < CHAINS; j++) begin
      if (chain == CHAIN_BITS'(j)) begin
        chain_end = 8'(((j + 1) * CHAIN_LENGTH < LANES) ? (j + 1) * CHAIN_LENGTH - 1 : LANES - 1);
      end
    end
  endfunction

  function automatic logic [7:0] chain_length(input logic [CHAIN_BITS-1:0] chain);
    chain_length = '0;
    for (int j = 0; j < CHAINS; j++) begin
      if (chain == CHAIN_BITS'(j)) begin
        chain_length = 8'(((j + 1) * CHAIN_LENGTH < LANES) ? CHAIN_LENGTH : LANES - j * CHAIN_LENGTH);
      end
    end
  endfunction

  function automatic logic [31:0] saturate(input logic [32:0] value);
    saturate = value[31:0];
    if (value[32] != value[31]) begin
      saturate = value[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  endfunction

  // Banks
  logic        active;
  logic [1:0]  bank_en;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bist_en;
    logic       bist_read;
    logic       bist_write;
    logic [7:0] bist_address;
    logic       bist_low;
    logic       bist_high;
    logic       checkerboard;
    logic       check;
    logic       pattern_low;
    logic       pattern_high;
    logic       inject;
    logic [5:0] inject_bit;
    logic       inject_at_compare;
    logic [5:0] inject_bit_at_compare;

    // Last self-test stage, beside the bank
    assign checkerboard = mbist_background & (mbist_address[0] ^ mbist_address[2]);

    mbist_stage #(
      .WIDTH (20),
      .DEPTH (1)
    ) u_bist_stage (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (mbist_running),
      .d      ({mbist_en & mbist_select[b], mbist_read & mbist_select[b], mbist_write & mbist_select[b],
                mbist_address, mbist_value ^ checkerboard, mbist_value ^ checkerboard ^ mbist_background,
                mbist_inject & (mbist_inject_macro == 4'(8 + b)), mbist_inject_bit}),
      .q      ({bist_en, bist_read, bist_write, bist_address, bist_low, bist_high, inject, inject_bit})
    );

    acc_ram u_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .en          (bank_en[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata),
      .rdata       (bank_rdata[b]),
      .test_mode   (test_mode),
      .bist_en     (bist_en),
      .bist_read   (bist_read),
      .bist_write  (bist_write),
      .bist_address(bist_address),
      .bist_low    (bist_low),
      .bist_high   (bist_high)
    );

    // Compare two cycles after the read, when its word is in the bank's read register
    mbist_stage #(
      .WIDTH (10),
      .DEPTH (2)
    ) u_check_stage (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (mbist_running),
      .d      ({bist_read, bist_low, bist_high, inject, inject_bit}),
      .q      ({check, pattern_low, pattern_high, inject_at_compare, inject_bit_at_compare})
    );

    mbist_compare #(
      .WIDTH (64)
    ) u_compare (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (mbist_running),
      .check        (check),
      .data         (bank_rdata[b]),
      .pattern_low  (pattern_low),
      .pattern_high (pattern_high),
      .inject       (inject_at_compare),
      .inject_bit   (inject_bit_at_compare),
      .miss         (mbist_miss[b]),
      .miss_bit     (mbist_miss_bit[6*b+:6])
    );
  end

  // Drain context, taken with the dump
  logic       drain_busy;
  logic       drain_first;
  logic       drain_final;
  logic [7:0] drain_phases;
  logic       issue_run;
  logic       issue_wait;
  logic [CHAIN_BITS-1:0] issue_chain;
  logic [7:0] issue_position;

  // Word issue, from the second cycle after the dump, when the dump registers have loaded
  logic       issue;
  logic [7:0] issue_lane;
  logic       issue_exists;
  logic       issue_write;
  logic       issue_read;
  logic       issue_last;

  assign issue = issue_run & ~issue_wait;
  assign issue_lane = chain_end(issue_chain) - issue_position;
  assign issue_exists = issue_position < chain_length(issue_chain);
  assign issue_write = issue_exists & (issue_lane < drain_phases);
  assign issue_read = issue & issue_write & ~drain_first;
  assign issue_last = (issue_chain == LAST_CHAIN) & (issue_position == LAST_POSITION);

  // Word pipeline: read in 1, data returns and chain word taken in 2, add and saturate in 3, write after
  typedef struct packed {
    logic                  busy;
    logic                  last;
    logic                  write;
    logic [CHAIN_BITS-1:0] chain;
    logic [7:0]            lane;
  } word_t;

  word_t stage [1:3];
  logic  drain_ending;
  logic  swap;

  assign swap = drain_ending & drain_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_first <= 1'b0;
      drain_final <= 1'b0;
      drain_phases <= '0;
      issue_run <= 1'b0;
      issue_wait <= 1'b0;
      issue_chain <= '0;
      issue_position <= '0;
      drain_ending <= 1'b0;
      active <= 1'b0;
    end else begin
      if (dump_now) begin
        drain_busy <= 1'b1;
        drain_first <= dump_first;
        drain_final <= dump_final;
        drain_phases <= dump_header[55:48];
        issue_run <= 1'b1;
        issue_wait <= 1'b1;
        issue_chain <= '0;
        issue_position <= '0;
      end else if (issue_run) begin
        issue_wait <= ~issue_wait & ~drain_first;
        if (issue) begin
          if (issue_last) begin
            issue_run <= 1'b0;
          end
          if (issue_chain == LAST_CHAIN) begin
            issue_chain <= '0;
            issue_position <= issue_position + 8'd1;
          end else begin
            issue_chain <= issue_chain + CHAIN_BITS'(1);
          end
        end
      end
      drain_ending <= stage[3].busy & stage[3].last;
      if (drain_ending) begin
        drain_busy <= 1'b0;
      end
      if (swap) begin
        active <= ~active;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[1] <= '{busy: issue, last: issue_last, write: issue_write, chain: issue_chain, lane: issue_lane};
      for (int s = 2; s <= 3; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // Shift the chain just read, its next word arrives before the chain comes round again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      for (int j = 0; j < CHAINS; j++) begin
        shift[j] <= issue & issue_exists & (issue_chain == CHAIN_BITS'(j));
      end
    end
  end

  // Chain word, sum and saturation
  logic [57:0] chain_word;
  logic [63:0] drain_rdata;
  logic [32:0] sum_i;
  logic [32:0] sum_q;

  assign drain_rdata = drain_first ? 64'd0 : (active ? bank_rdata[1] : bank_rdata[0]);
  assign sum_i = 33'($signed(drain_rdata[63:32])) + 33'($signed(chain_word[57:29]));
  assign sum_q = 33'($signed(drain_rdata[31:0])) + 33'($signed(chain_word[28:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_word <= '0;
    end else begin
      chain_word <= chain_out[58*stage[2].chain +: 58];
    end
  end

  // Readout
  logic        readout_active;
  logic [7:0]  readout_remaining;
  logic [7:0]  readout_addr;
  logic        readout_issue;
  logic [2:0]  fifo_count;
  logic [1:0]  inflight_count;
  logic [3:1]  inflight;
  logic [3:1]  inflight_last;
  logic [63:0] header;
  logic        pop;

  assign inflight_count = 2'(inflight[1]) + 2'(inflight[2]) + 2'(inflight[3]);
  // Words in the queue or on their way, less the one leaving now, leave room for one more
  assign readout_issue = readout_active & (readout_remaining != 8'd0)
                       & ({1'b0, fifo_count} + {2'b0, inflight_count} - {3'b0, pop} < 4'(DEPTH));
  assign readout_busy = readout_active | (drain_busy & drain_final);
  assign banks_busy = drain_busy | readout_active;

  // Bank requests, each bank either drains or is read out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= '0;
      bank_we <= '0;
      bank_addr[0] <= '0;
      bank_addr[1] <= '0;
      bank_wdata <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (active == 1'(b)) begin
          bank_en[b] <= issue_read | (stage[3].busy & stage[3].write);
          bank_we[b] <= stage[3].busy & stage[3].write;
          bank_addr[b] <= stage[3].busy ? stage[3].lane : issue_lane;
        end else begin
          bank_en[b] <= readout_issue;
          bank_we[b] <= 1'b0;
          bank_addr[b] <= readout_addr;
        end
      end
      bank_wdata <= {saturate(sum_i), saturate(sum_q)};
    end
  end

  // Header and read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      readout_active <= 1'b0;
      readout_remaining <= '0;
      readout_addr <= '0;
      inflight <= '0;
      inflight_last <= '0;
    end else begin
      if (dump_now & dump_final) begin
        header <= dump_header;
      end
      if (swap) begin
        readout_active <= 1'b1;
        readout_remaining <= header[55:48];
        readout_addr <= '0;
      end else begin
        if (readout_issue) begin
          readout_remaining <= readout_remaining - 8'd1;
          readout_addr <= readout_addr + 8'd1;
        end
        if (pop & acq_last) begin
          readout_active <= 1'b0;
        end
      end
      inflight <= {inflight[2:1], readout_issue};
      inflight_last <= {inflight_last[2:1], readout_issue & (readout_remaining == 8'd1)};
    end
  end

  // Output queue, the header goes in at the swap and phase words as they return
  logic [63:0]      fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_phase;
  logic [DEPTH-1:0] fifo_last;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             push;
  logic [63:0]      push_data;
  logic [63:0]      readout_rdata;

  assign readout_rdata = active ? bank_rdata[0] : bank_rdata[1];
  assign push = swap | inflight[3];
  assign push_data = swap ? header : readout_rdata;
  assign pop = acq_valid & acq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        fifo_data[e] <= '0;
      end
      fifo_phase <= '0;
      fifo_last <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_data[write_pointer] <= push_data;
        fifo_phase[write_pointer] <= ~swap;
        fifo_last[write_pointer] <= ~swap & inflight_last[3];
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  assign acq_valid = (fifo_count != 3'd0);
  assign acq_data = fifo_data[read_pointer];
  assign acq_type = {1'b0, fifo_phase[read_pointer]};
  assign acq_last = fifo_last[read_pointer];

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */

  drain_before_dump : assert property (@(posedge clk) disable iff (!rst_n) dump_now |-> !drain_busy);

  swap_after_drain : assert property (
    @(posedge clk) disable iff (!rst_n)
    swap |-> !issue_run && !stage[1].busy && !stage[2].busy && !stage[3].busy
  );

  swap_after_readout : assert property (
    @(posedge clk) disable iff (!rst_n)
    swap |-> !readout_active && (inflight == 3'b000) && (fifo_count == 3'd0)
  );

  port_turns : assert property (@(posedge clk) disable iff (!rst_n) !(issue_read && stage[3].busy));

  readout_between_swaps : assert property (
    @(posedge clk) disable iff (!rst_n)
    readout_issue |-> readout_active && !swap
  );
`endif

endmodule
