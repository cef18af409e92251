// Clock-gated flit FIFO

module flit_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic                         write,
  input  logic [WIDTH-1:0]             write_data,
  input  logic                         read,
  output logic [WIDTH-1:0]             read_data,
  output logic                         empty,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         storage [DEPTH];
  logic [COUNT_WIDTH-1:0]   count_up;
  logic [COUNT_WIDTH-1:0]   count_down;

  // Form both next counts ahead of the late push and pop
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  // Step the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count_up;
      end else if (read && !write) begin
        count <= count_down;
      end
    end
  end

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Select the front entry, guarded for depths that are no power of two
  always_comb begin
    read_data = storage[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        read_data = storage[entry];
      end
    end
  end

  assign empty = (count == '0);

endmodule
