// CCSDS composite PN generator. The six component codes rotate together on
// each code epoch, and their registers are the 154 lane taps in phase order.
// The composite chip is formed at taps 0, 1 and 2, the only taps that the
// early, prompt and late chips can take.
module pn_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic         t2b,
  output logic [153:0] taps,
  output logic [2:0]   composite
);

  // Component codes
  code_register #(.LENGTH(2),  .CHIPS(2'b10))
    u_code1 (.clk(clk), .rst_n(rst_n), .epoch(epoch), .taps(taps[3:0]));
  code_register #(.LENGTH(7),  .CHIPS(7'b1110010))
    u_code2 (.clk(clk), .rst_n(rst_n), .epoch(epoch), .taps(taps[17:4]));
  code_register #(.LENGTH(11), .CHIPS(11'b11100010110))
    u_code3 (.clk(clk), .rst_n(rst_n), .epoch(epoch), .taps(taps[39:18]));
  code_register #(.LENGTH(15), .CHIPS(15'b111100010011010))
    u_code4 (.clk(clk), .rst_n(rst_n), .epoch(epoch), .taps(taps[69:40]));
  code_register #(.LENGTH(19), .CHIPS(19'b1111010100001101100))
    u_code5 (.clk(clk), .rst_n(rst_n), .epoch(epoch), .taps(taps[107:70]));
  code_register #(.LENGTH(23), .CHIPS(23'b11111010110011001010000))
    u_code6 (.clk(clk), .rst_n(rst_n), .epoch(epoch), .taps(taps[153:108]));

  // Composite chips at taps 0 to 2
  // The sign of W * C1 + C2 - C3 - C4 + C5 - C6 follows C1 unless enough of
  // the other five terms disagree: all five for W = 4 (T4B), four or more for
  // W = 2 (T2B). The terms of C3, C4 and C6 are their chips inverted.
  for (genvar j = 0; j < 3; j++) begin : g_composite
    logic [4:0] terms;
    logic [2:0] ones;
    logic       clock_chip;

    assign clock_chip = taps[j];
    assign terms = {~taps[108 + j], taps[70 + j], ~taps[40 + j], ~taps[18 + j], taps[4 + j]};
    assign ones = 3'(terms[0]) + 3'(terms[1]) + 3'(terms[2]) + 3'(terms[3]) + 3'(terms[4]);

    always_comb begin
      if (clock_chip) begin
        composite[j] = t2b ? (ones >= 3'd2) : (ones >= 3'd1);
      end else begin
        composite[j] = t2b ? (ones >= 3'd4) : (ones == 3'd5);
      end
    end
  end

endmodule
