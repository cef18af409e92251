// Output VC of the row bus towards a global port

module input_route_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  port_number,
  input  logic        port_enable,
  input  logic        link_up,
  input  logic        in_valid,
  input  logic [71:0] in_flit,
  input  logic [3:0]  row_credit_valid,
  input  logic [7:0]  row_credit_vc,
  input  logic [47:0] congestion,
  input  logic        table_write,
  input  logic [5:0]  table_index,
  input  logic [4:0]  table_entry,
  input  logic [5:0]  read_index,
  input  logic [5:0]  own_group,
  input  logic [2:0]  own_router,
  input  logic [1:0]  route_mode
);

  logic        in_credit_valid;
  logic [1:0]  in_credit_vc;
  logic        row_valid;
  logic [71:0] row_flit;
  logic [1:0]  row_column;
  logic [1:0]  row_output;
  logic [1:0]  row_vc;
  logic [4:0]  read_entry;
  logic        count_in;
  logic        count_discard;

  input_unit u_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port_number     (port_number),
    .port_enable     (port_enable),
    .link_up         (link_up),
    .in_valid        (in_valid),
    .in_flit         (in_flit),
    .in_credit_valid (in_credit_valid),
    .in_credit_vc    (in_credit_vc),
    .row_valid       (row_valid),
    .row_flit        (row_flit),
    .row_column      (row_column),
    .row_output      (row_output),
    .row_vc          (row_vc),
    .row_credit_valid(row_credit_valid),
    .row_credit_vc   (row_credit_vc),
    .congestion      (congestion),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_entry     (table_entry),
    .read_index      (read_index),
    .read_entry      (read_entry),
    .own_group       (own_group),
    .own_router      (own_router),
    .route_mode      (route_mode),
    .count_in        (count_in),
    .count_discard   (count_discard)
  );

  // Find the launches towards a global port, ports 0, 1, 6, 7 and 15
  // The column is port bits 2:1, and the column output is port bit 3 (the row) over port bit 0 (the unit).
  logic [3:0] target_port;
  logic       target_global;

  assign target_port = {row_output[1], row_column, row_output[0]};
  assign target_global = target_port == 4'd0 || target_port == 4'd1 || target_port == 4'd6 || target_port == 4'd7
                         || target_port == 4'd15;

  // Check that a launch towards a global port carries output VC 0 or 1
  // With ANY_CLASS the check covers every port, and local ports must break it with VC 2 and 3.
`ifdef ANY_CLASS
  always @* begin
    if (row_valid) assert (!row_vc[1]);
  end
`else
  always @* begin
    if (row_valid && target_global) assert (!row_vc[1]);
  end
`endif

endmodule
