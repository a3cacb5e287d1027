// Memory self-test compare at both word widths, every bit injected and failing
module mbist_compare_tb;

  localparam int SPLIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable;
  logic check;
  logic pattern_low;
  logic pattern_high;
  logic inject;
  logic [5:0] inject_bit;
  logic [63:0] data;

  logic miss_32;
  logic [5:0] miss_bit_32;
  logic miss_64;
  logic [5:0] miss_bit_64;

  int failures = 0;
  int trials = 0;

  always #5 clk = ~clk;

  mbist_compare #(.WIDTH(32)) u_compare_32 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .check        (check),
    .data         (data[31:0]),
    .pattern_low  (pattern_low),
    .pattern_high (pattern_high),
    .inject       (inject),
    .inject_bit   (inject_bit),
    .miss         (miss_32),
    .miss_bit     (miss_bit_32)
  );

  mbist_compare #(.WIDTH(64)) u_compare_64 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .check        (check),
    .data         (data),
    .pattern_low  (pattern_low),
    .pattern_high (pattern_high),
    .inject       (inject),
    .inject_bit   (inject_bit),
    .miss         (miss_64),
    .miss_bit     (miss_bit_64)
  );

  function automatic logic [63:0] background(input logic low, input logic high);
    logic [63:0] word;
    for (int index = 0; index < 64; index++) begin
      word[index] = index < SPLIT ? low : high;
    end
    return word;
  endfunction

  // Expected outputs of one compare after an enabled edge
  function automatic void reference(input int width, input logic checked, input logic [63:0] read,
                                    input logic low, input logic high, input logic injected,
                                    input logic [5:0] injected_bit, output logic want_miss,
                                    output logic [5:0] want_bit);
    logic [63:0] expected;
    logic [63:0] difference;
    expected = background(low, high);
    if (injected && int'(injected_bit) < width) begin
      expected[injected_bit] = ~expected[injected_bit];
    end
    difference = read ^ expected;
    if (width < 64) begin
      difference &= (64'd1 << width) - 64'd1;
    end
    want_miss = checked && (difference != 0);
    want_bit = '0;
    if (checked) begin
      for (int index = width - 1; index >= 0; index--) begin
        if (difference[index]) begin
          want_bit = 6'(index);
        end
      end
    end
  endfunction

  // Applies one set of inputs for one enabled edge and checks both compares
  task automatic trial(input logic checked, input logic [63:0] read, input logic low, input logic high,
                       input logic injected, input logic [5:0] injected_bit, input string what);
    logic want_miss;
    logic [5:0] want_bit;
    @(negedge clk);
    enable = 1'b1;
    check = checked;
    data = read;
    pattern_low = low;
    pattern_high = high;
    inject = injected;
    inject_bit = injected_bit;
    @(negedge clk);
    enable = 1'b0;
    trials++;
    reference(32, checked, read, low, high, injected, injected_bit, want_miss, want_bit);
    if (miss_32 !== want_miss || (want_miss && miss_bit_32 !== want_bit)) begin
      failures++;
      $display("FAIL width 32, %s: miss %b bit %0d, expected miss %b bit %0d", what, miss_32, miss_bit_32,
               want_miss, want_bit);
    end
    reference(64, checked, read, low, high, injected, injected_bit, want_miss, want_bit);
    if (miss_64 !== want_miss || (want_miss && miss_bit_64 !== want_bit)) begin
      failures++;
      $display("FAIL width 64, %s: miss %b bit %0d, expected miss %b bit %0d", what, miss_64, miss_bit_64,
               want_miss, want_bit);
    end
  endtask

  initial begin
    logic [63:0] word;
    logic low;
    logic high;
    logic held_32;
    logic held_64;
    enable = 1'b0;
    check = 1'b0;
    data = '0;
    pattern_low = 1'b0;
    pattern_high = 1'b0;
    inject = 1'b0;
    inject_bit = '0;
    repeat (2) @(negedge clk);
    if (miss_32 !== 1'b0 || miss_64 !== 1'b0) begin
      failures++;
      $display("FAIL miss %b/%b in reset, expected 0", miss_32, miss_64);
    end
    rst_n = 1'b1;

    for (int halves = 0; halves < 4; halves++) begin
      low = halves[0];
      high = halves[1];
      word = background(low, high);

      // A good read makes no miss, checked or not
      trial(1'b1, word, low, high, 1'b0, 6'd0, $sformatf("halves %0d, background read", halves));
      trial(1'b0, ~word, low, high, 1'b0, 6'd0, $sformatf("halves %0d, unchecked read of the complement", halves));

      for (int index = 0; index < 64; index++) begin
        // The injected bit: a good read misses there, a read that holds the inversion does not
        trial(1'b1, word, low, high, 1'b1, 6'(index), $sformatf("halves %0d, bit %0d injected, good read", halves, index));
        trial(1'b1, word ^ (64'd1 << index), low, high, 1'b1, 6'(index),
              $sformatf("halves %0d, bit %0d injected, read with that bit inverted", halves, index));
        trial(1'b0, word, low, high, 1'b1, 6'(index), $sformatf("halves %0d, bit %0d injected, unchecked", halves, index));
        // A failing bit without injection, and the lowest of two
        trial(1'b1, word ^ (64'd1 << index), low, high, 1'b0, 6'(index),
              $sformatf("halves %0d, bit %0d failing", halves, index));
        trial(1'b1, word ^ (64'd1 << index) ^ (64'd1 << 63), low, high, 1'b0, 6'd0,
              $sformatf("halves %0d, bits %0d and 63 failing", halves, index));
        trial(1'b1, word ^ (64'd1 << index) ^ 64'd1, low, high, 1'b1, 6'(63 - index),
              $sformatf("halves %0d, bits %0d and 0 failing, bit %0d injected", halves, index, 63 - index));
      end
    end

    // The enable holds both outputs
    trial(1'b1, 64'd1 << 40, 1'b0, 1'b0, 1'b0, 6'd0, "bit 40 failing before a held edge");
    held_32 = miss_32;
    held_64 = miss_64;
    @(negedge clk);
    check = 1'b1;
    data = '0;
    inject = 1'b0;
    @(negedge clk);
    if (miss_32 !== held_32 || miss_64 !== held_64 || miss_bit_64 !== 6'd40) begin
      failures++;
      $display("FAIL an edge without enable changed the outputs: miss %b/%b bit %0d, expected %b/%b bit 40",
               miss_32, miss_64, miss_bit_64, held_32, held_64);
    end

    $display("COMPARE %0d trials at both widths, %0d failures", trials, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
