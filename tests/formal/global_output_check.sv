// Unused lanes of a global output

module global_output_check (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         port_enable,
  input logic         link_up,
  input logic [1:0]   col_valid,
  input logic [143:0] col_flit,
  input logic         out_credit_valid,
  input logic [1:0]   out_credit_vc
);

  logic [1:0]  col_credit_valid;
  logic [3:0]  col_credit_vc;
  logic        out_valid;
  logic [71:0] out_flit;
  logic [2:0]  occupancy_level;
  logic [2:0]  credit_level;
  logic        count_out;
  logic        count_discard;

  output_unit u_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .link_up         (link_up),
    .col_valid       (col_valid),
    .col_flit        (col_flit),
    .col_credit_valid(col_credit_valid),
    .col_credit_vc   (col_credit_vc),
    .out_valid       (out_valid),
    .out_flit        (out_flit),
    .out_credit_valid(out_credit_valid),
    .out_credit_vc   (out_credit_vc),
    .occupancy_level (occupancy_level),
    .credit_level    (credit_level),
    .count_out       (count_out),
    .count_discard   (count_discard)
  );

  // Fill and read pointer of the VC 2 and VC 3 lanes of both source rows, lanes 2, 3, 6 and 7, and the send
  // grant of every lane
  // The proof script connects these to the unit's own registers after flattening.
  (* keep *) logic [15:0] filled;
  (* keep *) logic [7:0]  read_pointer;
  (* keep *) logic [7:0]  send_grant;

  // Limit the column channels to VC 0 and 1, as at a global output
  // Bit 65 is the upper bit of the vc field of each 72-bit flit.
`ifndef ANY_VC
  always @* begin
    if (col_valid[0]) assume (!col_flit[65]);
    if (col_valid[1]) assume (!col_flit[72 + 65]);
  end
`endif

  // Check that those lanes stay empty, never move their read pointer and are never granted a send
  // A send on VC 2 needs a grant of lane 2 or 6, and lane 6's front entry is chosen by its read pointer.
  always @* begin
    assert (filled == '0);
    assert (read_pointer == '0);
    assert (send_grant[2] == 1'b0);
    assert (send_grant[3] == 1'b0);
    assert (send_grant[6] == 1'b0);
    assert (send_grant[7] == 1'b0);
  end

endmodule
