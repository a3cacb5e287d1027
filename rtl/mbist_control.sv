// Memory self-test control, beside the register bank.
// An accepted start takes the memories from the function, raises BIST_EN after an idle cycle,
// runs the two macro classes' March C- sequencers side by side and, after the last operation,
// waits for the slowest compare before BIST_EN falls and the memories are handed back.
// Every cycle of this sequence is fixed, so the run time and the hand-over can be stated exactly.
module mbist_control (
  input  logic        clk,
  input  logic        rst_n,

  // Start request from the register bank, with the fields of the same write
  input  logic        start_write,
  input  logic [9:0]  start_select,
  input  logic        start_inject,
  input  logic        units_stopped,

  // Injected miss
  input  logic [2:0]  inject_element,
  input  logic        inject_background,
  input  logic [8:0]  inject_address,

  input  logic [15:0] stamp,

  // State
  output logic        accept,
  output logic        running,
  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic        hold_control,
  output logic [9:0]  select,
  output logic [15:0] stamp_first,
  output logic [15:0] stamp_last,

  // Operations toward the macros, decoded in the cycle the sequencers issue them
  output logic        own,
  output logic        bist_en,
  output logic        line_read,
  output logic        line_write,
  output logic [8:0]  line_address,
  output logic        line_value,
  output logic        line_background,
  output logic [2:0]  line_element,
  output logic        line_inject,
  output logic        bank_read,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic        bank_value,
  output logic        bank_background,
  output logic [2:0]  bank_element,
  output logic        bank_inject
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENABLE,
    RUN,
    TAIL,
    CLOSE,
    FLUSH
  } state_t;

  // Cycles with the memories held before BIST_EN, after the last operation, and before done
  localparam logic [1:0] HOLD_CYCLES = 2'd2;
  localparam logic [1:0] TAIL_CYCLES = 2'd3;
  localparam logic [1:0] CLOSE_CYCLES = 2'd2;

  state_t     state;
  logic [1:0] count;
  logic       inject_enable;
  logic       first_pending;
  logic [1:0] own_delay;

  // Sequencers of the two classes
  logic line_active;
  logic line_last;
  logic bank_active;
  logic bank_last;
  logic ops_over;

  mbist_sequencer #(
    .ADDR_BITS (9)
  ) u_line_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      ((state == ENABLE) & (|select[7:0])),
    .active     (line_active),
    .last       (line_last),
    .op_read    (line_read),
    .op_write   (line_write),
    .address    (line_address),
    .value      (line_value),
    .background (line_background),
    .element    (line_element)
  );

  mbist_sequencer #(
    .ADDR_BITS (8)
  ) u_bank_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      ((state == ENABLE) & (|select[9:8])),
    .active     (bank_active),
    .last       (bank_last),
    .op_read    (bank_read),
    .op_write   (bank_write),
    .address    (bank_address),
    .value      (bank_value),
    .background (bank_background),
    .element    (bank_element)
  );

  assign ops_over = (~line_active | line_last) & (~bank_active | bank_last);

  // Injected miss, marked on the read it names
  assign line_inject = inject_enable & line_read & (line_element == inject_element)
                     & (line_background == inject_background) & (line_address == inject_address);
  assign bank_inject = inject_enable & bank_read & (bank_element == inject_element)
                     & (bank_background == inject_background) & ({1'b0, bank_address} == inject_address);

  // Start and refusal
  assign accept = start_write & units_stopped & ~busy & (start_select != '0);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE, FLUSH: begin
          if (accept) begin
            state <= HOLD;
            count <= HOLD_CYCLES - 2'd1;
          end else begin
            state <= IDLE;
          end
        end
        HOLD: begin
          count <= count - 2'd1;
          if (count == '0) begin
            state <= ENABLE;
          end
        end
        ENABLE: begin
          state <= RUN;
        end
        RUN: begin
          if (ops_over) begin
            state <= TAIL;
            count <= TAIL_CYCLES;
          end
        end
        TAIL: begin
          count <= count - 2'd1;
          if (count == '0) begin
            state <= CLOSE;
            count <= CLOSE_CYCLES - 2'd1;
          end
        end
        CLOSE: begin
          count <= count - 2'd1;
          if (count == '0) begin
            state <= FLUSH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign own = (state == HOLD) | (state == ENABLE) | (state == RUN) | (state == TAIL);
  assign bist_en = (state == ENABLE) | (state == RUN) | (state == TAIL);
  assign busy = (state != IDLE) & (state != FLUSH);
  assign running = (state != IDLE);

  // CONTROL is held from the start until the delay line's BIST_EN has fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_delay <= '0;
    end else begin
      own_delay <= {own_delay[0], own};
    end
  end

  assign hold_control = own | own_delay[1];

  // Settings of the accepted start, status and stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      inject_enable <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      first_pending <= 1'b0;
      stamp_first <= '0;
      stamp_last <= '0;
    end else begin
      if (accept) begin
        select <= start_select;
        inject_enable <= start_inject;
        done <= 1'b0;
        refused <= 1'b0;
      end else if (start_write) begin
        refused <= 1'b1;
      end
      if ((state == CLOSE) && (count == '0)) begin
        done <= 1'b1;
      end
      first_pending <= (state == ENABLE);
      if (first_pending) begin
        stamp_first <= stamp;
      end
      if ((state == RUN) && ops_over) begin
        stamp_last <= stamp;
      end
    end
  end

endmodule
