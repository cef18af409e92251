// Column buffer lane

module output_lane
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [FLIT_WIDTH-1:0] write_flit,
  input  logic                  pop,
  output logic                  front_valid,
  output logic [FLIT_WIDTH-1:0] front_flit
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FLIT_WIDTH-1:0]    storage [BUFFER_DEPTH];

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [FLIT_WIDTH-1:0] entry_data;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_flit;
    end

    assign storage[entry] = entry_data;
  end

  // Step the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Keep the fill level as a thermometer code, bit i set while more than i entries are held
  logic [BUFFER_DEPTH-1:0] filled;
  logic [BUFFER_DEPTH+1:0] level;
  logic [BUFFER_DEPTH-1:0] filled_written;
  logic [BUFFER_DEPTH-1:0] filled_unwritten;

  assign level = {1'b0, filled, 1'b1};

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_level
    assign filled_written[i] = pop ? level[i+1] : level[i];
    assign filled_unwritten[i] = pop ? level[i+2] : level[i+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= write ? filled_written : filled_unwritten;
    end
  end

  assign front_valid = filled[0];

  // Read the front entry
  always_comb begin
    front_flit = storage[0];
    for (int entry = 1; entry < BUFFER_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        front_flit = storage[entry];
      end
    end
  end

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> !filled[BUFFER_DEPTH-1]);

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> front_valid);

endmodule
