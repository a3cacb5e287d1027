// Failure record of the memory self-test.
// The compares report back a fixed number of cycles after the sequencers issued each read,
// five for the delay line and six for the accumulator banks, so the step of a miss is the
// sequencer's step delayed by as much. The record keeps the first miss by test step
// (background, element, address order, macro), whatever the cycle it arrives in.
module mbist_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,

  // Sequencer steps as issued
  input  logic        line_background,
  input  logic [2:0]  line_element,
  input  logic [8:0]  line_address,
  input  logic        bank_background,
  input  logic [2:0]  bank_element,
  input  logic [7:0]  bank_address,

  // Misses from the compares
  input  logic [7:0]  line_miss,
  input  logic [11:0] line_miss_bit,
  input  logic [1:0]  bank_miss,
  input  logic [11:0] bank_miss_bit,

  output logic [9:0]  macro_fail,
  output logic        valid,
  output logic [3:0]  macro,
  output logic [2:0]  element,
  output logic        background,
  output logic [5:0]  fail_bit,
  output logic [8:0]  address
);

  localparam int LINE_LATENCY = 5;
  localparam int BANK_LATENCY = 6;

  function automatic logic descending(input logic [2:0] step_element);
    descending = (step_element == 3'd3) | (step_element == 3'd4);
  endfunction

  // Steps of the misses now arriving
  logic       line_step_background;
  logic [2:0] line_step_element;
  logic [8:0] line_step_address;
  logic       bank_step_background;
  logic [2:0] bank_step_element;
  logic [7:0] bank_step_address;

  mbist_stage #(
    .WIDTH (13),
    .DEPTH (LINE_LATENCY)
  ) u_line_steps (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable),
    .d      ({line_background, line_element, line_address}),
    .q      ({line_step_background, line_step_element, line_step_address})
  );

  mbist_stage #(
    .WIDTH (12),
    .DEPTH (BANK_LATENCY)
  ) u_bank_steps (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable),
    .d      ({bank_background, bank_element, bank_address}),
    .q      ({bank_step_background, bank_step_element, bank_step_address})
  );

  // Lowest missing macro of each class
  logic       line_found;
  logic [2:0] line_index;
  logic       bank_found;
  logic       bank_index;

  always_comb begin
    line_found = |line_miss;
    line_index = '0;
    for (int index = 7; index >= 0; index--) begin
      if (line_miss[index]) begin
        line_index = 3'(index);
      end
    end
  end

  assign bank_found = |bank_miss;
  assign bank_index = ~bank_miss[0];

  // Candidate keys: background, element, address order, macro
  logic [8:0]  line_order;
  logic [8:0]  bank_order;
  logic [16:0] line_key;
  logic [16:0] bank_key;

  assign line_order = descending(line_step_element) ? ~line_step_address : line_step_address;
  assign bank_order = {1'b0, descending(bank_step_element) ? ~bank_step_address : bank_step_address};
  assign line_key = {line_step_background, line_step_element, line_order, {1'b0, line_index}};
  assign bank_key = {bank_step_background, bank_step_element, bank_order, {3'b100, bank_index}};

  logic        take_line;
  logic        candidate_found;
  logic [16:0] candidate_key;
  logic [8:0]  candidate_address;
  logic [5:0]  candidate_bit;

  assign take_line = line_found & (~bank_found | (line_key < bank_key));
  assign candidate_found = line_found | bank_found;
  assign candidate_key = take_line ? line_key : bank_key;
  assign candidate_address = take_line ? line_step_address : {1'b0, bank_step_address};
  assign candidate_bit = take_line ? line_miss_bit[6*line_index[2]+:6] : bank_miss_bit[6*bank_index+:6];

  // Key of the record held
  logic [8:0]  record_order;
  logic [16:0] record_key;

  assign record_order = descending(element) ? (macro[3] ? {1'b0, ~address[7:0]} : ~address) : address;
  assign record_key = {background, element, record_order, macro};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_fail <= '0;
      valid <= 1'b0;
      macro <= '0;
      element <= '0;
      background <= 1'b0;
      fail_bit <= '0;
      address <= '0;
    end else if (clear) begin
      macro_fail <= '0;
      valid <= 1'b0;
      macro <= '0;
      element <= '0;
      background <= 1'b0;
      fail_bit <= '0;
      address <= '0;
    end else begin
      macro_fail <= macro_fail | {bank_miss, line_miss};
      if (candidate_found && (!valid || (candidate_key < record_key))) begin
        valid <= 1'b1;
        macro <= candidate_key[3:0];
        element <= candidate_key[15:13];
        background <= candidate_key[16];
        fail_bit <= candidate_bit;
        address <= candidate_address;
      end
    end
  end

endmodule
