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

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [ENTRY_WIDTH-1:0]   storage [BUFFER_DEPTH];

  assign next_pointer = (read_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  // Count a write into the pointer and the fill one cycle later
  // The row bus arrives late in the cycle, so only the storage clock gates, the valid flag and this flag see it.
  logic                     written;
  logic [POINTER_WIDTH-1:0] write_slot;
  logic [BUFFER_DEPTH-1:0]  filled;
  logic [BUFFER_DEPTH-1:0]  held;

  assign write_slot = (written && write_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0
                    : write_pointer + POINTER_WIDTH'(written);
  assign held = written ? {filled[BUFFER_DEPTH-2:0], 1'b1} : filled;

  // Write each entry through its own clock gate
  // Only the next free entry is clocked, and it loads the row bus in every cycle until a write moves the slot on.
  // The enable then comes from registered state alone, because the row bus arrives too late in the cycle for a
  // gate that is clocked ahead of its registers.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_data;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!held[BUFFER_DEPTH-1] && write_slot == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_entry;
    end

    assign storage[entry] = entry_data;
  end

  // Step the pointers and the fill
  // The fill is a thermometer code, bit i set while more than i entries are held, so the late pop only shifts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
      front_valid <= 1'b0;
    end else begin
      written <= write;
      write_pointer <= write_slot;
      if (pop) begin
        read_pointer <= next_pointer;
      end
      filled <= pop ? (held >> 1) : held;
      front_valid <= write || (pop ? held[1] : held[0]);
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
  // The target does not wait for the write, because it only counts while the lane is valid.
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
  assign popped_select = held[1] ? decode_target(second_target) : write_select;
  assign kept_select = held[0] ? front_select : write_select;

  always_ff @(posedge clk) begin
    front_select <= pop ? popped_select : kept_select;
  end

  assign front_output = front_select[VCS +: VCS];
  assign front_vc = front_select[VCS-1:0];

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> !held[BUFFER_DEPTH-1]);

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> front_valid);

  fill_is_thermometer: assert property (@(posedge clk) disable iff (!rst_n)
    (filled & (filled + 1'b1)) == '0);

  valid_matches_fill: assert property (@(posedge clk) disable iff (!rst_n)
    front_valid == held[0]);

  front_target_matches: assert property (@(posedge clk) disable iff (!rst_n)
    front_valid |-> front_output[front_entry[FLIT_WIDTH+2 +: 2]] && front_vc[front_entry[FLIT_WIDTH +: 2]]
                    && $onehot(front_output) && $onehot(front_vc));

endmodule
