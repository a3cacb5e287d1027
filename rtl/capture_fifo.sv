// First-in first-out queue in flip-flops, for the capture words
module capture_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic                        write_enable;
  logic                        read_enable;

  assign empty = (count == '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));
  // A word leaving in the same cycle makes room for the one arriving
  assign read_enable = pop & ~empty;
  assign write_enable = push & (~full | read_enable);
  assign pop_data = storage[read_pointer];

  // Storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storage <= '0;
    end else if (write_enable) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_enable && !read_enable) begin
        count <= count + 1'b1;
      end else if (read_enable && !write_enable) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
