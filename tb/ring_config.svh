// Register writes through the ring, shared by the netlist harnesses

task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [1:0] status, output logic [31:0] read_data);
  logic [55:0] frame;
  frame = {data, address, 7'd0, write, 8'd0};
  response_done = 1'b0;
  for (int index = 0; index < FRAME_BYTES; index++) begin
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame[8*index+:8];
  end
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_data = '0;
  for (int cycle = 0; cycle < RESPONSE_TIMEOUT && !response_done; cycle++) begin
    @(negedge ring_clk);
  end
  if (!response_done) begin
    harness_error($sformatf("no response to the access of register 0x%02h", address));
    status = 2'd3;
    read_data = 'x;
    return;
  end
  status = response[14:13];
  read_data = response[55:24];
endtask

task automatic configure();
  logic [1:0]  status;
  logic [31:0] value;
  bit          ready;
  ready = 1'b0;
  for (int attempt = 0; attempt < READY_ATTEMPTS && !ready && !harness_failed; attempt++) begin
    ring_access(1'b0, ADDR_ID, '0, status, value);
    ready = status == 2'd0 && value == ID_VALUE;
  end
  if (!ready) begin
    harness_error("the ring node never answered the ID read with OK");
  end
  for (int index = 0; index < write_count && !harness_failed; index++) begin
    ring_access(1'b1, config_words[index][39:32], config_words[index][31:0], status, value);
    if (status != 2'd0) begin
      harness_error($sformatf("write of register 0x%02h answered status %0d",
                              config_words[index][39:32], status));
    end
  end
endtask
