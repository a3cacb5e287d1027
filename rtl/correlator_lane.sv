// One correlator lane: I and Q integrators for one code phase and a dump register in a shift chain.
// Each accepted sample is added when the tap is 1 and subtracted when it is 0. On the dump strobe the
// dump register takes the integrator plus that sample, and the integrators restart at zero.
// The dump register has a clock gate of its own, so a lane without a phase still loads and shifts.
module correlator_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,
  input  logic        integrate,
  input  logic        tap,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        dump,
  input  logic        shift,
  input  logic [57:0] chain_in,
  output logic [57:0] chain_out
);

  localparam int WIDTH = 28;

  logic             integrate_clk;
  logic             dump_clk;
  logic [WIDTH-1:0] integ_i;
  logic [WIDTH-1:0] integ_q;
  logic [WIDTH-1:0] term_i;
  logic [WIDTH-1:0] term_q;
  logic [WIDTH:0]   sum_i;
  logic [WIDTH:0]   sum_q;
  logic [WIDTH:0]   subtract;
  logic [57:0]      dump_sum;

  // Add or subtract by inversion and carry in
  assign subtract = {{WIDTH{1'b0}}, ~tap};
  assign term_i = {{(WIDTH-16){sample_i[15]}}, sample_i} ^ {WIDTH{~tap}};
  assign term_q = {{(WIDTH-16){sample_q[15]}}, sample_q} ^ {WIDTH{~tap}};
  assign sum_i = {integ_i[WIDTH-1], integ_i} + {term_i[WIDTH-1], term_i} + subtract;
  assign sum_q = {integ_q[WIDTH-1], integ_q} + {term_q[WIDTH-1], term_q} + subtract;

  // Clock gates
  clock_gate u_integrate_gate (
    .clk        (clk),
    .enable     (integrate),
    .test_enable(gate_test),
    .gated_clk  (integrate_clk)
  );

  clock_gate u_dump_gate (
    .clk        (clk),
    .enable     (dump | shift),
    .test_enable(gate_test),
    .gated_clk  (dump_clk)
  );

  // Integrators
  always_ff @(posedge integrate_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_i <= '0;
      integ_q <= '0;
    end else if (dump) begin
      integ_i <= '0;
      integ_q <= '0;
    end else begin
      integ_i <= sum_i[WIDTH-1:0];
      integ_q <= sum_q[WIDTH-1:0];
    end
  end

  // The sums move with every sample, and behind the closed dump gate each move would still toggle
  // the register's inputs. They pass to it only in the dump cycle.
  assign dump_sum = {sum_i, sum_q} & {58{dump}};

  // Dump register, {I, Q}, one bit wider since 4,096 samples of -32,768 against chip 0 sum to +2^27
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (shift) begin
      chain_out <= chain_in;
    end else begin
      chain_out <= dump_sum;
    end
  end

endmodule
