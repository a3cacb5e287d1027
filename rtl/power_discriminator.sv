// Early-minus-late power discriminator. Two squarers, one for the early and
// one for the late values, take the I pair in the first cycle after the dump
// and the Q pair in the second. Each square is split into three byte products
// that are registered before they are summed, to keep every stage short.
module power_discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic        [15:0] early_i,
  input  logic        [15:0] early_q,
  input  logic        [15:0] late_i,
  input  logic        [15:0] late_q,
  output logic signed [32:0] disc,
  output logic               disc_valid
);

  // Stage flags
  logic q_pair;
  logic last_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_pair     <= 1'b0;
      last_pair  <= 1'b0;
      disc_valid <= 1'b0;
    end else begin
      q_pair     <= start;
      last_pair  <= q_pair;
      disc_valid <= last_pair;
    end
  end

  // Byte products
  // With x = 256 * high + low (high signed, low unsigned),
  // x^2 = 65536 * high^2 + 512 * high * low + low^2.
  logic [15:0] operand [2];

  assign operand[0] = start ? early_i : early_q;
  assign operand[1] = start ? late_i : late_q;

  for (genvar s = 0; s < 2; s++) begin : g_squarer
    logic signed [7:0]  high;
    logic        [7:0]  low;
    logic        [14:0] high_product;
    logic signed [15:0] middle_product;
    logic        [15:0] low_product;
    logic        [14:0] high_square;
    logic signed [15:0] middle;
    logic        [15:0] low_square;
    logic signed [32:0] square;

    assign high = operand[s][15:8];
    assign low  = operand[s][7:0];
    assign high_product   = 15'(16'(high) * 16'(high));
    assign middle_product = 16'(17'(high) * signed'({9'd0, low}));
    assign low_product    = 16'(low) * 16'(low);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_square <= '0;
        middle      <= '0;
        low_square  <= '0;
      end else if (start || q_pair) begin
        high_square <= high_product;
        middle      <= middle_product;
        low_square  <= low_product;
      end
    end

    // High and low squares do not overlap, so they join without an adder
    assign square = signed'({2'b00, high_square, low_square})
                  + 33'(signed'({middle, 9'd0}));
  end

  logic signed [32:0] early_square;
  logic signed [32:0] late_square;

  assign early_square = g_squarer[0].square;
  assign late_square  = g_squarer[1].square;

  // Difference of powers
  logic signed [32:0] i_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_difference <= '0;
    end else if (q_pair) begin
      i_difference <= early_square - late_square;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc <= '0;
    end else if (last_pair) begin
      disc <= i_difference + early_square - late_square;
    end
  end

endmodule
