// Row credits between an input unit and a row buffer

module row_credit_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  port_number,
  input  logic        port_enable,
  input  logic        link_up,
  input  logic        in_valid,
  input  logic [71:0] in_flit,
  input  logic [3:0]  other_credit_valid,
  input  logic [7:0]  other_credit_vc,
  input  logic [47:0] congestion,
  input  logic        table_write,
  input  logic [5:0]  table_index,
  input  logic [4:0]  table_entry,
  input  logic [5:0]  read_index,
  input  logic [5:0]  own_group,
  input  logic [2:0]  own_router,
  input  logic [1:0]  route_mode,
  input  logic [3:0]  lane_pop
);

  // Hold the row buffer's column at one value, as its tile's strap does
  (* anyconst *) logic [1:0] own_column;

  // Restate the reset tree: the spine takes the synchronized core reset, and the units take it two flops later
  logic spine_rst_n;
  logic unit_rst_n;

  always @(posedge clk) begin
    spine_rst_n <= rst_n;
    unit_rst_n <= spine_rst_n;
  end

  // Input unit
  logic        in_credit_valid;
  logic [1:0]  in_credit_vc;
  logic        row_valid;
  logic [71:0] row_flit;
  logic [1:0]  row_column;
  logic [1:0]  row_output;
  logic [1:0]  row_vc;
  logic [3:0]  row_credit_valid;
  logic [7:0]  row_credit_vc;
  logic [4:0]  read_entry;
  logic        count_in;
  logic        count_discard;

  input_unit u_unit (
    .clk             (clk),
    .rst_n           (unit_rst_n),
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

  // Spine register of the row bus
  logic        bus_valid;
  logic [77:0] bus_data;

  spine_register #(
    .WIDTH(78)
  ) u_row_bus (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (row_valid),
    .in_data  ({row_column, row_output, row_vc, row_flit}),
    .out_valid(bus_valid),
    .out_data (bus_data)
  );

  // Row buffer of this input in the column
  logic [3:0]   lane_valid;
  logic [303:0] lane_entry;
  logic [15:0]  lane_output;
  logic [15:0]  lane_vc;

  row_buffer u_buffer (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (scan_en),
    .own_column (own_column),
    .row_valid  (bus_valid),
    .row_flit   (bus_data[71:0]),
    .row_column (bus_data[77:76]),
    .row_output (bus_data[75:74]),
    .row_vc     (bus_data[73:72]),
    .lane_pop   (lane_pop),
    .lane_valid (lane_valid),
    .lane_entry (lane_entry),
    .lane_output(lane_output),
    .lane_vc    (lane_vc)
  );

  // Restate the subswitch's credit register, one credit a cycle with the popped lane as its VC
  // The subswitch proof shows that the subswitch's own register does this.
  logic       returned_valid;
  logic [1:0] returned_vc;

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      returned_valid <= 1'b0;
      returned_vc <= 2'd0;
    end else begin
      returned_valid <= lane_pop != 4'd0;
      returned_vc <= lane_pop[3] ? 2'd3 : lane_pop[2] ? 2'd2 : lane_pop[1] ? 2'd1 : 2'd0;
    end
  end

  // Spine register of the row credit, into the input's credit pins of this column
  // The other columns' credit pins are left free. With FREE_CREDITS so are this column's, and the check must
  // then fail.
  logic       credit_valid;
  logic [1:0] credit_vc;

  spine_register #(
    .WIDTH(2)
  ) u_row_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (returned_valid),
    .in_data  (returned_vc),
    .out_valid(credit_valid),
    .out_data (credit_vc)
  );

  always @* begin
    row_credit_valid = other_credit_valid;
    row_credit_vc = other_credit_vc;
`ifndef FREE_CREDITS
    row_credit_valid[own_column] = credit_valid;
    row_credit_vc[2 * own_column +: 2] = credit_vc;
`endif
  end

  // Fill of each lane, bit 3 set while a write would find it full
  // The proof script connects these to the lanes' own registers after flattening.
  (* keep *) logic [15:0] lane_held;

  // Hold each core reset for at least four cycles
  // The specification's minimum is 48 ns, about 70 cycles. A shorter reset can end in the spine before a launch
  // from the last cycle before the units' reset reaches the row buffer, which then holds a flit that the input's
  // reset credits already count.
  logic [2:0] reset_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always @* begin
    if (reset_cycles != 3'd0 && reset_cycles != 3'd4) assume (!rst_n);
  end

  // Hold scan shift off, and pop only valid lanes, one a cycle, as the subswitch does
  always @* begin
    assume (!scan_en);
    assume ((lane_pop & ~lane_valid) == 4'd0);
    assume ((lane_pop & (lane_pop - 4'd1)) == 4'd0);
  end

  // Check that no lane is written while it is full
  always @* begin
    if (bus_valid && bus_data[77:76] == own_column) assert (!lane_held[4 * bus_data[65:64] + 3]);
  end

  // Input unit's row credits of every VC and column, and its registered credit pins
  // The proof script connects these to the unit's own registers after flattening.
  (* keep *) logic [47:0] unit_credits;
  (* keep *) logic [3:0]  unit_returned_valid;
  (* keep *) logic [7:0]  unit_returned_vc;

  // Count each VC's credits of this column wherever they are: at the input, launched, on the spine, in the
  // lane, and on their way back
  // The check that no full lane is written is not inductive alone, so the proof also checks that this sum never
  // exceeds D. With FREE_CREDITS the sum is left unchecked, so that the lane check itself must fail.
  logic [5:0] total [4];

  always @* begin
    total[0] = unit_credits[3 * (4 * 0 + own_column) +: 3]
             + (row_valid && row_column == own_column && row_flit[65:64] == 2'd0)
             + (bus_valid && bus_data[77:76] == own_column && bus_data[65:64] == 2'd0)
             + lane_held[0] + lane_held[1] + lane_held[2] + lane_held[3]
             + (returned_valid && returned_vc == 2'd0)
             + (credit_valid && credit_vc == 2'd0)
             + (unit_returned_valid[own_column] && unit_returned_vc[2 * own_column +: 2] == 2'd0);
    total[1] = unit_credits[3 * (4 * 1 + own_column) +: 3]
             + (row_valid && row_column == own_column && row_flit[65:64] == 2'd1)
             + (bus_valid && bus_data[77:76] == own_column && bus_data[65:64] == 2'd1)
             + lane_held[4] + lane_held[5] + lane_held[6] + lane_held[7]
             + (returned_valid && returned_vc == 2'd1)
             + (credit_valid && credit_vc == 2'd1)
             + (unit_returned_valid[own_column] && unit_returned_vc[2 * own_column +: 2] == 2'd1);
    total[2] = unit_credits[3 * (4 * 2 + own_column) +: 3]
             + (row_valid && row_column == own_column && row_flit[65:64] == 2'd2)
             + (bus_valid && bus_data[77:76] == own_column && bus_data[65:64] == 2'd2)
             + lane_held[8] + lane_held[9] + lane_held[10] + lane_held[11]
             + (returned_valid && returned_vc == 2'd2)
             + (credit_valid && credit_vc == 2'd2)
             + (unit_returned_valid[own_column] && unit_returned_vc[2 * own_column +: 2] == 2'd2);
    total[3] = unit_credits[3 * (4 * 3 + own_column) +: 3]
             + (row_valid && row_column == own_column && row_flit[65:64] == 2'd3)
             + (bus_valid && bus_data[77:76] == own_column && bus_data[65:64] == 2'd3)
             + lane_held[12] + lane_held[13] + lane_held[14] + lane_held[15]
             + (returned_valid && returned_vc == 2'd3)
             + (credit_valid && credit_vc == 2'd3)
             + (unit_returned_valid[own_column] && unit_returned_vc[2 * own_column +: 2] == 2'd3);
  end

`ifndef FREE_CREDITS
  always @* begin
    assert (total[0] <= 6'd4);
    assert (total[1] <= 6'd4);
    assert (total[2] <= 6'd4);
    assert (total[3] <= 6'd4);
  end
`endif

endmodule
