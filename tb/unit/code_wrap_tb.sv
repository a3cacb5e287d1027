// Unit testbench of the code NCO and PN generator across the wrap of the half-chip count
`timescale 1ns/1ps

module code_wrap_tb;

  localparam int HALF_CHIPS = 2018940;
  localparam int LAST_HALF_CHIP = HALF_CHIPS - 1;
  localparam int EPOCHS_PAST_WRAP = 5000;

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

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         step = 1'b0;
  logic [31:0]  rate = 32'hffff_ffff;
  logic [31:0]  phase;
  logic [20:0]  half_chip;
  logic         epoch;
  logic [153:0] taps;
  logic [2:0]   composite;

  always #4 clk = ~clk;

  code_nco u_code_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .rate      (rate),
    .phase     (phase),
    .half_chip (half_chip),
    .epoch     (epoch)
  );

  pn_generator u_pn_generator (
    .clk       (clk),
    .rst_n     (rst_n),
    .epoch     (epoch),
    .t2b       (1'b0),
    .taps      (taps),
    .composite (composite)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Expected taps of each code at each half-chip position modulo twice its length.
  // Tap j of a code holds the chip at half-chip h + 1 - j.
  logic [45:0] code_taps [6][46];

  function automatic bit chip_of(input int code, input int chip_index);
    return CODE_TEXT[code][chip_index] == "1";
  endfunction

  task automatic build_tables();
    for (int c = 0; c < 6; c++) begin
      int taps_in_code = 2 * CODE_LENGTH[c];
      for (int position = 0; position < taps_in_code; position++) begin
        code_taps[c][position] = '0;
        for (int j = 0; j < taps_in_code; j++) begin
          int half = ((position + 1 - j) % taps_in_code + taps_in_code) % taps_in_code;
          code_taps[c][position][j] = chip_of(c, half / 2);
        end
      end
    end
  endtask

  task automatic check_taps(input int model_half_chip);
    for (int c = 0; c < 6; c++) begin
      int taps_in_code = 2 * CODE_LENGTH[c];
      logic [45:0] got = 46'(taps >> CODE_BASE[c]) & ((46'd1 << taps_in_code) - 46'd1);
      if (got !== code_taps[c][model_half_chip % taps_in_code]) begin
        fail($sformatf("code %0d taps %h at half-chip %0d, expected %h", c + 1, got, model_half_chip,
                       code_taps[c][model_half_chip % taps_in_code]));
      end
    end
  endtask

  // Model of the phase accumulator and the half-chip count
  longint model_phase = 0;
  int     model_half_chip = 0;
  bit     model_epoch;
  logic [20:0]  previous_half_chip;
  logic         previous_epoch;
  logic [153:0] reset_taps;
  int     epochs = 0;
  int     epochs_past_wrap = 0;
  int     wraps = 0;
  int     repeats = 0;

  // Checks once a cycle, after the clock edge has settled
  task automatic check_cycle();
    model_epoch = step && model_phase + longint'(rate) > 64'hffff_ffff;
    if (epoch !== model_epoch) begin
      fail($sformatf("epoch %b, expected %b", epoch, model_epoch));
    end
    if (phase !== 32'(model_phase)) begin
      fail($sformatf("phase %08h, expected %08h", phase, 32'(model_phase)));
    end
    if (half_chip !== 21'(model_half_chip)) begin
      fail($sformatf("half-chip %0d, expected %0d", half_chip, model_half_chip));
    end

    // One step per epoch, and 2,018,939 is followed by 0
    if (previous_epoch === 1'b1) begin
      if (previous_half_chip == 21'(LAST_HALF_CHIP)) begin
        if (half_chip !== 21'd0) begin
          fail($sformatf("half-chip %0d follows %0d", half_chip, LAST_HALF_CHIP));
        end else begin
          wraps++;
          $display("WRAP half-chip %0d to %0d at cycle %0d", previous_half_chip, half_chip, cycle);
        end
      end else if (half_chip !== previous_half_chip + 21'd1) begin
        fail($sformatf("half-chip %0d follows %0d", half_chip, previous_half_chip));
      end
    end

    check_taps(model_half_chip);
    if (model_half_chip == 0 && epochs > 0) begin
      repeats++;
      if (taps !== reset_taps) begin
        fail($sformatf("taps at half-chip 0 after the wrap differ from the taps after reset"));
      end
    end

    previous_half_chip = half_chip;
    previous_epoch = epoch;
    if (model_epoch) begin
      epochs++;
      if (wraps > 0) begin
        epochs_past_wrap++;
      end
      model_half_chip = (model_half_chip + 1) % HALF_CHIPS;
    end
    if (step) begin
      model_phase = (model_phase + longint'(rate)) & 64'hffff_ffff;
    end
  endtask

  initial begin
    build_tables();
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_taps = taps;
    check_taps(0);
    rst_n = 1'b1;
    @(negedge clk);
    step = 1'b1;

    while (epochs_past_wrap < EPOCHS_PAST_WRAP && cycle < longint'(HALF_CHIPS) + 2 * EPOCHS_PAST_WRAP) begin
      #1;
      check_cycle();
      @(negedge clk);
      cycle++;
    end

    $display("%0d cycles, %0d epochs, %0d wraps, %0d epochs past the wrap, taps at half-chip 0 seen %0d times",
             cycle, epochs, wraps, epochs_past_wrap, repeats);
    if (wraps != 1 || repeats != 1 || epochs_past_wrap < EPOCHS_PAST_WRAP) begin
      fail("the run did not cross the wrap exactly once");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
