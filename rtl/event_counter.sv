// Saturating 32-bit event counter, cleared by a register write
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [31:0] increment,
  output logic [31:0] count
);

  logic [31:0] base;
  logic [32:0] sum;

  // A clear and an event in one cycle leave the event counted
  assign base = clear ? 32'd0 : count;
  assign sum = {1'b0, base} + {1'b0, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= sum[32] ? '1 : sum[31:0];
    end
  end

endmodule
