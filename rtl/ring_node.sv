// Ring node: receives seven-byte frames on ring_clk, forwards those for other nodes and carries
// out those addressed to it through the toggle handshake with the register bank.
// One frame is held at a time, from its first byte until its last byte has been sent on.
// A request toggles only when the last one is acknowledged and the core is known to be out of
// reset, and its answer is OK or BAD_ADDRESS only when no core reset was seen up to the point
// where the read data is safely in the ring domain.
module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Crossing to the register bank
  output logic        request,
  output logic        ring_ready,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] read_data,
  input  logic        bad_address
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [1:0] {
    RECEIVE,
    WAIT_ACK,
    SETTLE,
    SEND
  } node_state_t;

  // Core reset flag
  // A core reset clears this flag at once and holds it until two ring_clk edges after the
  // reset ends, so even a reset shorter than one ring cycle is seen by its synchronizer.
  logic core_up;

  reset_sync u_core_reset_flag (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  // Synchronizers from the core domain
  logic core_up_sync;
  logic core_ready_sync;
  logic acknowledge_sync;
  logic core_available;

  sync_2ff #(
    .WIDTH(1)
  ) u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign core_available = core_up_sync & core_ready_sync;

  // Input port registers
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // Frame decode
  node_state_t state;
  logic [6:0][7:0] frame;
  logic [2:0]  rx_count;
  logic        skip;
  logic        frame_done;
  logic        frame_forward;
  logic [7:0]  hop_next;
  logic        frame_write;
  logic        crossing_idle;
  logic        issue;

  assign frame_done = (state == RECEIVE) & in_valid & ~skip & (rx_count == 3'd6);
  assign frame_forward = frame[1][7] | (frame[0] != 8'd0);
  assign hop_next = (frame[0] != 8'd0) ? frame[0] - 8'd1 : frame[0];
  assign frame_write = frame[1][0];
  assign crossing_idle = ring_ready & core_available & (acknowledge_sync == request);
  assign issue = frame_done & ~frame_forward & crossing_idle;

  // Response byte 1: direction as received, status, response bit
  function automatic logic [7:0] response_control(input logic [1:0] status, input logic write_bit);
    response_control = {1'b1, status, 4'd0, write_bit};
  endfunction

  // Link start after a ring reset
  // The request toggle is loaded from the synchronized acknowledge, then held for three cycles
  // in which the core must stay available and the acknowledge must not move. Only then is
  // ring_ready raised, so the core never reads the reset value of the toggle as a request.
  logic       link_loaded;
  logic [1:0] confirm_count;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      ring_ready <= 1'b0;
      link_loaded <= 1'b0;
      confirm_count <= '0;
    end else if (!ring_ready) begin
      if (!core_available) begin
        link_loaded <= 1'b0;
      end else if (!link_loaded) begin
        request <= acknowledge_sync;
        link_loaded <= 1'b1;
        confirm_count <= '0;
      end else if (acknowledge_sync != request) begin
        link_loaded <= 1'b0;
      end else if (confirm_count == 2'd2) begin
        ring_ready <= 1'b1;
      end else begin
        confirm_count <= confirm_count + 2'd1;
      end
    end else if (issue) begin
      request <= ~request;
    end
  end

  // Held request
  // These registers have no reset on purpose. A ring reset must not change the address or
  // data while the core may be taking them, and they are loaded before every request.
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      address <= frame[2];
      write_data <= {in_data, frame[5], frame[4], frame[3]};
      write <= frame_write;
    end
  end

  // Answer of this node
  logic [1:0] settle_count;
  logic       core_lost;
  logic       settle_lost;
  logic       response_bad;
  logic       answer;
  logic [1:0] answer_status;

  assign settle_lost = core_lost | ~core_available;

  // The request stays open in the crossing if the core goes away while it waits. The core takes
  // it up again on leaving reset, and the next request waits for its acknowledge. A core reset
  // just before the read data was taken reaches core_available up to two cycles later, so the
  // answer waits that long after the acknowledge.
  always_comb begin
    answer = 1'b0;
    answer_status = STATUS_OK;
    case (state)
      RECEIVE: begin
        answer = frame_done & ~frame_forward & ~crossing_idle;
        answer_status = STATUS_NOT_READY;
      end
      WAIT_ACK: begin
        answer = ~core_available;
        answer_status = STATUS_NOT_READY;
      end
      SETTLE: begin
        answer = (settle_count == 2'd2);
        if (settle_lost) begin
          answer_status = STATUS_NOT_READY;
        end else if (response_bad) begin
          answer_status = STATUS_BAD_ADDRESS;
        end
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  // Receive, wait, settle and send
  logic [2:0] tx_count;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      frame <= '0;
      rx_count <= '0;
      skip <= 1'b0;
      settle_count <= '0;
      core_lost <= 1'b0;
      response_bad <= 1'b0;
      tx_count <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          if (!in_valid) begin
            rx_count <= '0;
            skip <= 1'b0;
          end else if (!skip) begin
            frame[rx_count] <= in_data;
            rx_count <= rx_count + 3'd1;
          end
          if (frame_done) begin
            rx_count <= '0;
            if (frame_forward) begin
              frame[0] <= hop_next;
              state <= SEND;
            end else if (crossing_idle) begin
              state <= WAIT_ACK;
            end
          end
        end

        WAIT_ACK: begin
          skip <= in_valid;
          if (core_available && acknowledge_sync == request) begin
            if (!frame_write) begin
              frame[6] <= read_data[31:24];
              frame[5] <= read_data[23:16];
              frame[4] <= read_data[15:8];
              frame[3] <= read_data[7:0];
            end
            response_bad <= bad_address;
            core_lost <= 1'b0;
            settle_count <= '0;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          skip <= in_valid;
          core_lost <= settle_lost;
          settle_count <= settle_count + 2'd1;
        end

        SEND: begin
          skip <= in_valid;
          tx_count <= tx_count + 3'd1;
          if (tx_count == 3'd6) begin
            tx_count <= '0;
            state <= RECEIVE;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase

      // Response: status in byte 1, and no data for a read that did not run
      if (answer) begin
        frame[1] <= response_control(answer_status, frame_write);
        if (!frame_write && answer_status != STATUS_OK) begin
          frame[6] <= '0;
          frame[5] <= '0;
          frame[4] <= '0;
          frame[3] <= '0;
        end
        state <= SEND;
      end
    end
  end

  // Output port registers
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= (tx_count == 3'd7) ? 8'd0 : frame[tx_count];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
