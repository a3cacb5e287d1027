// Loop filter and code rate register of the chip-timing loop
module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [32:0] disc,
  input  logic               track_en,
  input  logic        [31:0] nominal,
  input  logic        [4:0]  kp_shift,
  input  logic        [4:0]  ki_shift,
  output logic        [31:0] rate,
  output logic               rate_write,
  output logic               rate_loaded,
  output logic               tracking
);

  // Reset value of NCO_NOMINAL
  localparam logic [31:0] RESET_RATE = 32'h083126e9;

  // Integral term and rate base
  // The nominal rate and the proportional term are added in the first stage,
  // which leaves one adder before the rate register. With tracking off the
  // integral is 0 and the base is the nominal rate.
  logic signed [32:0] integral_step;
  logic signed [47:0] integral;
  logic        [31:0] proportional_step;
  logic        [31:0] rate_base;

  assign integral_step     = disc >>> ki_shift;
  assign proportional_step = 32'(disc >>> kp_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral   <= '0;
      rate_base  <= RESET_RATE;
      rate_write <= 1'b0;
      tracking   <= 1'b0;
    end else begin
      rate_write <= start;
      if (start) begin
        tracking  <= track_en;
        integral  <= track_en ? integral + 48'(integral_step) : '0;
        rate_base <= track_en ? nominal + proportional_step : nominal;
      end
    end
  end

  // Rate register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate        <= RESET_RATE;
      rate_loaded <= 1'b0;
    end else begin
      rate_loaded <= rate_write;
      if (rate_write) begin
        rate <= rate_base + integral[47:16];
      end
    end
  end

endmodule
