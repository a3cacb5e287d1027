// Clock gates of the whole top in test mode, shift mode and idle functional mode
`timescale 1ns/1ps

module gate_test_tb;

  localparam int WINDOW = 64;

  // Gates outside the lanes: canceller output, symbol integrator, four queue entries, nine in
  // the delay RAM, 129 in the sign line and two amplitude trackers. Each lane has two.
  localparam int OTHER_GATES = 146;
  localparam int DELAY_RAM_GATES = 9;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] res_data;
  logic [1:0]  res_type;
  logic        res_last;
  logic        res_valid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;

  always #4 clk = ~clk;

  initial begin
    #13.7;
    forever #25 ring_clk = ~ring_clk;
  end

  // Every functional input idle
  meerkat_trr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (2'd0),
    .res_data       (res_data),
    .res_type       (res_type),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  bind clock_gate gate_edge_monitor u_edge_monitor (.clk(clk), .gated_clk(gated_clk));

  // Window state, read by every monitor. In idle functional mode every gate must stay closed.
  bit    counting = 1'b0;
  bit    expect_open;
  string mode_name;
  event  window_end;

  int errors = 0;
  int gates_reported;
  int ram_gates_reported;
  int gates_open;
  int gates_quiet;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("FAIL %s", message);
    end
  endtask

  // Called by each monitor at the end of a window
  task automatic note_gate(input string name, input bit in_delay_ram, input int clock_edges,
                           input int gated_edges);
    gates_reported++;
    if (in_delay_ram) begin
      ram_gates_reported++;
    end
    if (gated_edges == clock_edges) begin
      gates_open++;
    end
    if (gated_edges == 0) begin
      gates_quiet++;
    end

    if (clock_edges != WINDOW) begin
      fail($sformatf("%s saw %0d clock edges in %s, expected %0d", name, clock_edges, mode_name, WINDOW));
    end else if (expect_open && gated_edges != clock_edges) begin
      fail($sformatf("%s passed %0d of %0d clock edges in %s", name, gated_edges, clock_edges, mode_name));
    end else if (!expect_open && gated_edges != 0) begin
      fail($sformatf("%s passed %0d of %0d clock edges in %s", name, gated_edges, clock_edges, mode_name));
    end
  endtask

  task automatic run_window(input string name, input bit test, input bit shift, input bit open,
                            input int expected_gates);
    @(negedge clk);
    test_mode = test;
    scan_en = shift;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    mode_name = name;
    expect_open = open;
    counting = 1'b1;
    repeat (WINDOW) @(negedge clk);
    counting = 1'b0;

    gates_reported = 0;
    ram_gates_reported = 0;
    gates_open = 0;
    gates_quiet = 0;
    -> window_end;
    #1;

    $display("GATES %s: %0d checked (%0d in the delay RAM), %0d passed every edge, %0d passed none",
             name, gates_reported, ram_gates_reported, gates_open, gates_quiet);
    if (gates_reported != expected_gates || ram_gates_reported != DELAY_RAM_GATES) begin
      fail($sformatf("%0d gates reported in %s (%0d in the delay RAM), expected %0d (%0d)", gates_reported,
                     name, ram_gates_reported, expected_gates, DELAY_RAM_GATES));
    end
  endtask

  initial begin
    int lanes;
    int expected_gates;

    if (!$value$plusargs("lanes=%d", lanes)) begin
      fail("no +lanes given");
      lanes = 0;
    end
    expected_gates = 2 * lanes + OTHER_GATES;

    run_window("functional mode", 1'b0, 1'b0, 1'b0, expected_gates);
    run_window("test mode", 1'b1, 1'b0, 1'b1, expected_gates);
    run_window("shift mode", 1'b0, 1'b1, 1'b1, expected_gates);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

// Bound into every clock_gate: counts clk and gated_clk rising edges inside the window
module gate_edge_monitor (
  input logic clk,
  input logic gated_clk
);

  string name;
  bit    in_delay_ram = 1'b0;
  int    clock_edges = 0;
  int    gated_edges = 0;

  // Name of the gate, the monitor's path without its own instance
  initial begin
    string path;
    string key;
    path = $sformatf("%m");
    name = path;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        name = path.substr(0, i - 1);
      end
    end
    key = "u_delay_ram.";
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        in_delay_ram = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (gate_test_tb.counting) begin
      clock_edges++;
    end
  end

  always @(posedge gated_clk) begin
    if (gate_test_tb.counting) begin
      gated_edges++;
    end
  end

  always @(gate_test_tb.window_end) begin
    gate_test_tb.note_gate(name, in_delay_ram, clock_edges, gated_edges);
    clock_edges = 0;
    gated_edges = 0;
  end

endmodule
