// Scan shift of every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MARKER_GAP = 8;
  localparam int  MARKER_STEP = 4;
  localparam int  TAIL = 16;

  logic              clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] res_data;
  logic [1:0]  res_type;
  logic        res_last;
  logic        res_valid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  // verilator lint_on UNUSEDSIGNAL

  // Shift mode throughout. The resets stay released, so every flop starts unknown.
  meerkat_trr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   (32'h0000_0000),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (2'b00),
    .res_data       (res_data),
    .res_type       (res_type),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_in = '0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int fill;
  int sequence_length;

  // The bit that enters chain c at shift n: 0011 repeated, started at a different point for
  // each chain, for longer than the longest chain; then zeros with one 1, the marker, whose
  // place walks with the chain number.
  function automatic logic pattern_bit(input int chain, input int shift);
    if (shift < 0 || shift >= sequence_length) begin
      return 1'b0;
    end
    if (shift < fill) begin
      return 1'(((shift + chain) >> 1) & 1);
    end
    return 1'(shift == marker_shift(chain));
  endfunction

  function automatic int marker_shift(input int chain);
    return fill + MARKER_GAP + MARKER_STEP * chain;
  endfunction

  int  errors [CHAINS];
  int  last_one [CHAINS];
  int  first_error [CHAINS];
  bit  setup_failed = 1'b0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        setup_failed = 1'b1;
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_inverted%0d=%%d", chain), value));
      inverted[chain] = value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      errors[chain] = 0;
      last_one[chain] = -1;
      first_error[chain] = -1;
    end
    if (setup_failed) begin
      $display("SCAN FAIL");
      $finish;
    end
    fill = 4 * ((longest + 3) / 4) + 4;
    sequence_length = marker_shift(CHAINS - 1) + TAIL;
    $display("SCAN shifting %0d bits, longest chain %0d", sequence_length, longest);

    // Before shift n the last flop of chain c holds the bit that entered at shift n - length
    for (int shift = 0; shift < sequence_length + longest; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = shift - length[chain];
        if (entered >= 0 && entered < sequence_length) begin
          expected = pattern_bit(chain, entered) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = entered;
            end
            errors[chain]++;
          end
          if ((scan_out[chain] ^ inverted[chain]) === 1'b1 && entered >= fill) begin
            last_one[chain] = shift;
          end
        end
        scan_in[chain] = pattern_bit(chain, shift);
      end
    end

    // Shifts from the marker's entry to its exit, from the last 1 seen after the fill
    for (int chain = 0; chain < CHAINS; chain++) begin
      int observed;
      observed = last_one[chain] < 0 ? -1 : last_one[chain] - marker_shift(chain);
      $display("SCAN chain %0d length %0d observed %0d errors %0d first_error_bit %0d",
               chain, length[chain], observed, errors[chain], first_error[chain]);
    end
    begin
      bit passed;
      passed = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] != 0 || last_one[chain] - marker_shift(chain) != length[chain]) begin
          passed = 1'b0;
        end
      end
      if (passed) begin
        $display("SCAN PASS");
      end else begin
        $display("SCAN FAIL");
      end
    end
    $finish;
  end

endmodule
