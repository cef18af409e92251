// Front entries of a row buffer towards a global port

module row_buffer_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [71:0]  row_flit,
  input  logic [1:0]   row_column,
  input  logic [1:0]   row_output,
  input  logic [1:0]   row_vc,
  input  logic [3:0]   lane_pop
);

  logic [3:0]   lane_valid;
  logic [303:0] lane_entry;
  logic [15:0]  lane_output;
  logic [15:0]  lane_vc;

  // Hold the tile's column at one value, as its strap does
  (* anyconst *) logic [1:0] own_column;

  row_buffer u_buffer (.*);

  // Fill of each lane, bit 3 set while a write would find it full
  // The proof script connects these to the lanes' own registers after flattening.
  (* keep *) logic [15:0] lane_held;

  // Find the column outputs that lead to a global port
  // Column output k of the tiles in column c leads to port 8 * (k / 2) + 2 * c + k % 2, and ports 0, 1, 6, 7 and
  // 15 are global: outputs 0 and 1 of column 0, and every output of column 3 but output 2.
`define LEADS_GLOBAL(column, row, unit) \
  (((column) == 2'd0 && !(row)) || ((column) == 2'd3 && !((row) && !(unit))))

  // Hold scan shift off, pop only valid lanes, write no full lane, and take row bus launches towards a global
  // port as VC 0 or 1
  // The subswitch proof shows that it pops only valid lanes, and the spine proof gives the row bus. That no
  // full lane is written rests on the row credits of the input units, which no proof here covers.
  always @* begin
    assume (!scan_en);
    assume ((lane_pop & ~lane_valid) == 4'b0000);
    if (row_valid && row_column == own_column) assume (!lane_held[4 * row_flit[65:64] + 3]);
`ifndef ANY_ROW_VC
    if (row_valid && `LEADS_GLOBAL(row_column, row_output[1], row_output[0])) assume (!row_vc[1]);
`endif
  end

  // Check that a valid lane whose front selects a global column output holds output VC 0 or 1
  // Entry bits 73:72 hold the output VC, and lane_output holds the decoded column output of each lane.
  always @* begin
    if (lane_valid[0] && lane_output[0] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assert (!lane_entry[73]);
    if (lane_valid[0] && lane_output[1] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assert (!lane_entry[73]);
    if (lane_valid[0] && lane_output[2] && `LEADS_GLOBAL(own_column, 1'b1, 1'b0)) assert (!lane_entry[73]);
    if (lane_valid[0] && lane_output[3] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assert (!lane_entry[73]);
    if (lane_valid[1] && lane_output[4] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assert (!lane_entry[149]);
    if (lane_valid[1] && lane_output[5] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assert (!lane_entry[149]);
    if (lane_valid[1] && lane_output[6] && `LEADS_GLOBAL(own_column, 1'b1, 1'b0)) assert (!lane_entry[149]);
    if (lane_valid[1] && lane_output[7] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assert (!lane_entry[149]);
    if (lane_valid[2] && lane_output[8] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assert (!lane_entry[225]);
    if (lane_valid[2] && lane_output[9] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assert (!lane_entry[225]);
    if (lane_valid[2] && lane_output[10] && `LEADS_GLOBAL(own_column, 1'b1, 1'b0)) assert (!lane_entry[225]);
    if (lane_valid[2] && lane_output[11] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assert (!lane_entry[225]);
    if (lane_valid[3] && lane_output[12] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assert (!lane_entry[301]);
    if (lane_valid[3] && lane_output[13] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assert (!lane_entry[301]);
    if (lane_valid[3] && lane_output[14] && `LEADS_GLOBAL(own_column, 1'b1, 1'b0)) assert (!lane_entry[301]);
    if (lane_valid[3] && lane_output[15] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assert (!lane_entry[301]);
  end

endmodule
