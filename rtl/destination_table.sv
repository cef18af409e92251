// Destination-group table

module destination_table
  import router_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [5:0]        write_index,
  input  logic [4:0]        write_entry,
  input  logic [15:0]       dest_select,
  output logic [4:0]        dest_entry,
  input  logic [15:0]       inter_select,
  output logic [4:0]        inter_entry,
  input  logic [5:0]        draw_index,
  output logic [4:0]        draw_entry,
  input  logic [5:0]        read_index,
  output logic [4:0]        read_entry
);

  logic [4:0] entries [GROUPS];

  // Write each entry through its own clock gate
  // The gate also opens during reset, so that the valid bit clears through the gated clock.
  for (genvar group = 0; group < GROUPS; group++) begin : g_entry
    logic entry_clk;
    logic entry_valid;
    logic [3:0] entry_port;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!rst_n || (write && write_index == 6'(group))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= write_entry[4];
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_port <= write_entry[3:0];
    end

    assign entries[group] = {entry_valid, entry_port};
  end

  // Read the routing ports with predecoded selects
  // A select holds a one-hot code of the upper three index bits above one of the lower three.
  always_comb begin
    dest_entry = '0;
    inter_entry = '0;
    for (int group = 0; group < GROUPS; group++) begin
      dest_entry = dest_entry
                 | (entries[group] & {5{dest_select[8 + group / 8] && dest_select[group % 8]}});
      inter_entry = inter_entry
                  | (entries[group] & {5{inter_select[8 + group / 8] && inter_select[group % 8]}});
    end
  end

  // Read the draw entry a cycle ahead
  // A write to the same entry in that cycle is passed on, so that the draw sees the table as the other
  // ports do.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_entry <= '0;
    end else if (write && write_index == draw_index) begin
      draw_entry <= write_entry;
    end else begin
      draw_entry <= entries[draw_index];
    end
  end

  // Read the register port
  assign read_entry = entries[read_index];

endmodule
