// Expected word and compare of one macro, at its capture register.
// The expected word is the background pattern of the two array halves, with one bit inverted
// where fail injection names this macro. A miss and its lowest failing bit are registered.
module mbist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             check,
  input  logic [WIDTH-1:0] data,
  input  logic             pattern_low,
  input  logic             pattern_high,
  input  logic             inject,
  input  logic [5:0]       inject_bit,
  output logic             miss,
  output logic [5:0]       miss_bit
);

  // Bits below 12 lie in the left half of the array, the rest in the right half
  localparam int SPLIT = 12;

  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] difference;
  logic [5:0]       lowest;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      expected[bit_index] = (bit_index < SPLIT) ? pattern_low : pattern_high;
      if (inject && (inject_bit == 6'(bit_index))) begin
        expected[bit_index] = ~expected[bit_index];
      end
    end
  end

  assign difference = (data ^ expected) & {WIDTH{check}};

  // Lowest failing bit
  always_comb begin
    lowest = '0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (difference[bit_index]) begin
        lowest = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss <= 1'b0;
      miss_bit <= '0;
    end else if (enable) begin
      miss <= |difference;
      miss_bit <= lowest;
    end
  end

endmodule
