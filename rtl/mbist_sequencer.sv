// March C- sequencer for one macro class.
// It walks background, element and word address, with a read and then its write in the next
// cycle for the elements that have both. The operation of the present state is decoded from
// these registers, so a class takes one operation a cycle from the cycle after start.
module mbist_sequencer #(
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 active,
  output logic                 last,
  output logic                 op_read,
  output logic                 op_write,
  output logic [ADDR_BITS-1:0] address,
  output logic                 value,
  output logic                 background,
  output logic [2:0]           element
);

  localparam logic [ADDR_BITS-1:0] TOP = '1;

  logic phase;
  logic down;
  logic paired;
  logic word_done;
  logic element_done;

  // Operation of the present state
  assign down = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign op_read = active & (element != 3'd0) & ~phase;
  assign op_write = active & ((element == 3'd0) | phase);
  assign value = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign word_done = ~paired | phase;
  assign element_done = word_done & (down ? (address == '0) : (address == TOP));
  assign last = active & (element == 3'd5) & background & element_done;

  // Next step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 1'b0;
      element <= '0;
      background <= 1'b0;
      address <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase <= 1'b0;
      element <= '0;
      background <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (!word_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!element_done) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          element <= '0;
          address <= '0;
          background <= 1'b1;
          if (background) begin
            active <= 1'b0;
            background <= 1'b0;
          end
        end else begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? TOP : '0;
        end
      end
    end
  end

endmodule
