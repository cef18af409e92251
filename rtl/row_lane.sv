// Row buffer lane

module row_lane
  import router_pkg::*;
#(
  localparam int ENTRY_WIDTH = FLIT_WIDTH + 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [ENTRY_WIDTH-1:0]    write_entry,
  input  logic                      pop,
  output logic                      front_valid,
  output logic [ENTRY_WIDTH-1:0]    front_entry,
  output logic [COLUMN_OUTPUTS-1:0] front_output,
  output logic [VCS-1:0]            front_vc
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  logic [COUNT_WIDTH-1:0]   count;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [ENTRY_WIDTH-1:0]   storage [BUFFER_DEPTH];

  assign next_pointer = (read_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_data;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_entry;
    end

    assign storage[entry] = entry_data;
  end

  // Step the pointers and the count, with the late pop and write selecting among ready sums
  logic [COUNT_WIDTH-1:0] count_written;
  logic [COUNT_WIDTH-1:0] count_unwritten;

  assign count_written = pop ? count : count + 1'b1;
  assign count_unwritten = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      front_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count <= write ? count_written : count_unwritten;
      front_valid <= write || (pop ? count > COUNT_WIDTH'(1) : count != '0);
    end
  end

  // Read the front entry and the target of the one behind it
  logic [3:0] second_target;

  always_comb begin
    front_entry = '0;
    second_target = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        front_entry = storage[i];
      end
      if (next_pointer == POINTER_WIDTH'(i)) begin
        second_target = storage[i][FLIT_WIDTH +: 4];
      end
    end
  end

  // Keep the target of the front entry decoded in flops, looking one entry ahead for a pop
  function automatic logic [2*VCS-1:0] decode_target(input logic [3:0] target);
    for (int i = 0; i < VCS; i++) begin
      decode_target[VCS+i] = target[3:2] == 2'(i);
      decode_target[i] = target[1:0] == 2'(i);
    end
  endfunction

  logic [2*VCS-1:0] write_select;
  logic [2*VCS-1:0] front_select;
  logic [2*VCS-1:0] popped_select;
  logic [2*VCS-1:0] kept_select;

  assign write_select = decode_target(write_entry[FLIT_WIDTH +: 4]);
  assign popped_select = (count > COUNT_WIDTH'(1)) ? decode_target(second_target) : write_select;
  assign kept_select = (count == '0) ? write_select : front_select;

  always_ff @(posedge clk) begin
    front_select <= pop ? popped_select : kept_select;
  end

  assign front_output = front_select[VCS +: VCS];
  assign front_vc = front_select[VCS-1:0];

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> count != COUNT_WIDTH'(BUFFER_DEPTH));

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> front_valid);

  valid_matches_count: assert property (@(posedge clk) disable iff (!rst_n)
    front_valid == (count != '0));

  front_target_matches: assert property (@(posedge clk) disable iff (!rst_n)
    front_valid |-> front_output[front_entry[FLIT_WIDTH+2 +: 2]] && front_vc[front_entry[FLIT_WIDTH +: 2]]
                    && $onehot(front_output) && $onehot(front_vc));

endmodule
