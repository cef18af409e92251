// Column channels of a subswitch towards a global port

module subswitch_check (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [31:0]   lane_valid,
  input  logic [2431:0] lane_entry,
  input  logic [127:0]  lane_output,
  input  logic [127:0]  lane_vc,
  input  logic [3:0]    col_credit_valid,
  input  logic [7:0]    col_credit_vc
);

  logic [31:0]  lane_pop;
  logic [3:0]   col_valid;
  logic [287:0] col_flit;
  logic [7:0]   row_credit_valid;
  logic [15:0]  row_credit_vc;

  // Hold the tile's column at one value, as its strap does
  (* anyconst *) logic [1:0] own_column;

  subswitch u_subswitch (.*);

  // Find the column outputs that lead to a global port
  // Column output k of the tiles in column c leads to port 8 * (k / 2) + 2 * c + k % 2, and ports 0, 1, 6, 7 and
  // 15 are global: outputs 0 and 1 of column 0, and every output of column 3 but output 2.
`define LEADS_GLOBAL(column, row, unit) \
  (((column) == 2'd0 && !(row)) || ((column) == 2'd3 && !((row) && !(unit))))

`ifdef CHECK_POP
  // Check that only valid lanes pop, at most one lane of each row input a cycle
  // With POP_EARLY the check is made against the lanes that were valid a cycle before, and a lane written in
  // the cycle before must break it.
  logic [31:0] valid_before;

  always @(posedge clk) begin
    valid_before <= lane_valid;
  end

  always @* begin
`ifdef POP_EARLY
    assert ((lane_pop & ~valid_before) == 32'd0);
`else
    assert ((lane_pop & ~lane_valid) == 32'd0);
`endif
    assert ((lane_pop[3:0] & (lane_pop[3:0] - 4'd1)) == 4'd0);
    assert ((lane_pop[7:4] & (lane_pop[7:4] - 4'd1)) == 4'd0);
    assert ((lane_pop[11:8] & (lane_pop[11:8] - 4'd1)) == 4'd0);
    assert ((lane_pop[15:12] & (lane_pop[15:12] - 4'd1)) == 4'd0);
    assert ((lane_pop[19:16] & (lane_pop[19:16] - 4'd1)) == 4'd0);
    assert ((lane_pop[23:20] & (lane_pop[23:20] - 4'd1)) == 4'd0);
    assert ((lane_pop[27:24] & (lane_pop[27:24] - 4'd1)) == 4'd0);
    assert ((lane_pop[31:28] & (lane_pop[31:28] - 4'd1)) == 4'd0);
  end
`elsif CHECK_CREDIT
  // Check that each row credit is the pop of its row input one cycle before, with the popped lane as its VC
  logic [31:0] popped;
  logic        was_reset;

  // With SAME_CYCLE the credits are compared with the pops of their own cycle, which must fail.
  always @(posedge clk) begin
    popped <= lane_pop;
    was_reset <= !rst_n;
  end

  logic [31:0] compared;

`ifdef SAME_CYCLE
  assign compared = lane_pop;
`else
  assign compared = popped;
`endif

  always @* begin
    if (was_reset) assert (!row_credit_valid[0]);
    else assert (row_credit_valid[0] == (compared[3:0] != 4'd0));
    if (!was_reset && compared[0]) assert (row_credit_vc[1:0] == 2'd0);
    if (!was_reset && compared[1]) assert (row_credit_vc[1:0] == 2'd1);
    if (!was_reset && compared[2]) assert (row_credit_vc[1:0] == 2'd2);
    if (!was_reset && compared[3]) assert (row_credit_vc[1:0] == 2'd3);
    if (was_reset) assert (!row_credit_valid[1]);
    else assert (row_credit_valid[1] == (compared[7:4] != 4'd0));
    if (!was_reset && compared[4]) assert (row_credit_vc[3:2] == 2'd0);
    if (!was_reset && compared[5]) assert (row_credit_vc[3:2] == 2'd1);
    if (!was_reset && compared[6]) assert (row_credit_vc[3:2] == 2'd2);
    if (!was_reset && compared[7]) assert (row_credit_vc[3:2] == 2'd3);
    if (was_reset) assert (!row_credit_valid[2]);
    else assert (row_credit_valid[2] == (compared[11:8] != 4'd0));
    if (!was_reset && compared[8]) assert (row_credit_vc[5:4] == 2'd0);
    if (!was_reset && compared[9]) assert (row_credit_vc[5:4] == 2'd1);
    if (!was_reset && compared[10]) assert (row_credit_vc[5:4] == 2'd2);
    if (!was_reset && compared[11]) assert (row_credit_vc[5:4] == 2'd3);
    if (was_reset) assert (!row_credit_valid[3]);
    else assert (row_credit_valid[3] == (compared[15:12] != 4'd0));
    if (!was_reset && compared[12]) assert (row_credit_vc[7:6] == 2'd0);
    if (!was_reset && compared[13]) assert (row_credit_vc[7:6] == 2'd1);
    if (!was_reset && compared[14]) assert (row_credit_vc[7:6] == 2'd2);
    if (!was_reset && compared[15]) assert (row_credit_vc[7:6] == 2'd3);
    if (was_reset) assert (!row_credit_valid[4]);
    else assert (row_credit_valid[4] == (compared[19:16] != 4'd0));
    if (!was_reset && compared[16]) assert (row_credit_vc[9:8] == 2'd0);
    if (!was_reset && compared[17]) assert (row_credit_vc[9:8] == 2'd1);
    if (!was_reset && compared[18]) assert (row_credit_vc[9:8] == 2'd2);
    if (!was_reset && compared[19]) assert (row_credit_vc[9:8] == 2'd3);
    if (was_reset) assert (!row_credit_valid[5]);
    else assert (row_credit_valid[5] == (compared[23:20] != 4'd0));
    if (!was_reset && compared[20]) assert (row_credit_vc[11:10] == 2'd0);
    if (!was_reset && compared[21]) assert (row_credit_vc[11:10] == 2'd1);
    if (!was_reset && compared[22]) assert (row_credit_vc[11:10] == 2'd2);
    if (!was_reset && compared[23]) assert (row_credit_vc[11:10] == 2'd3);
    if (was_reset) assert (!row_credit_valid[6]);
    else assert (row_credit_valid[6] == (compared[27:24] != 4'd0));
    if (!was_reset && compared[24]) assert (row_credit_vc[13:12] == 2'd0);
    if (!was_reset && compared[25]) assert (row_credit_vc[13:12] == 2'd1);
    if (!was_reset && compared[26]) assert (row_credit_vc[13:12] == 2'd2);
    if (!was_reset && compared[27]) assert (row_credit_vc[13:12] == 2'd3);
    if (was_reset) assert (!row_credit_valid[7]);
    else assert (row_credit_valid[7] == (compared[31:28] != 4'd0));
    if (!was_reset && compared[28]) assert (row_credit_vc[15:14] == 2'd0);
    if (!was_reset && compared[29]) assert (row_credit_vc[15:14] == 2'd1);
    if (!was_reset && compared[30]) assert (row_credit_vc[15:14] == 2'd2);
    if (!was_reset && compared[31]) assert (row_credit_vc[15:14] == 2'd3);
  end
`else
  // Take every valid lane whose front selects a global column output as holding output VC 0 or 1, as the row
  // buffer proof shows
`ifndef ANY_LANE_VC
  always @* begin
    if (lane_valid[0] && lane_output[0] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[73]);
    if (lane_valid[0] && lane_output[1] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[73]);
    if (lane_valid[0] && lane_output[3] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[73]);
    if (lane_valid[1] && lane_output[4] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[149]);
    if (lane_valid[1] && lane_output[5] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[149]);
    if (lane_valid[1] && lane_output[7] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[149]);
    if (lane_valid[2] && lane_output[8] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[225]);
    if (lane_valid[2] && lane_output[9] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[225]);
    if (lane_valid[2] && lane_output[11] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[225]);
    if (lane_valid[3] && lane_output[12] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[301]);
    if (lane_valid[3] && lane_output[13] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[301]);
    if (lane_valid[3] && lane_output[15] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[301]);
    if (lane_valid[4] && lane_output[16] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[377]);
    if (lane_valid[4] && lane_output[17] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[377]);
    if (lane_valid[4] && lane_output[19] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[377]);
    if (lane_valid[5] && lane_output[20] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[453]);
    if (lane_valid[5] && lane_output[21] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[453]);
    if (lane_valid[5] && lane_output[23] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[453]);
    if (lane_valid[6] && lane_output[24] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[529]);
    if (lane_valid[6] && lane_output[25] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[529]);
    if (lane_valid[6] && lane_output[27] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[529]);
    if (lane_valid[7] && lane_output[28] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[605]);
    if (lane_valid[7] && lane_output[29] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[605]);
    if (lane_valid[7] && lane_output[31] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[605]);
    if (lane_valid[8] && lane_output[32] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[681]);
    if (lane_valid[8] && lane_output[33] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[681]);
    if (lane_valid[8] && lane_output[35] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[681]);
    if (lane_valid[9] && lane_output[36] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[757]);
    if (lane_valid[9] && lane_output[37] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[757]);
    if (lane_valid[9] && lane_output[39] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[757]);
    if (lane_valid[10] && lane_output[40] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[833]);
    if (lane_valid[10] && lane_output[41] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[833]);
    if (lane_valid[10] && lane_output[43] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[833]);
    if (lane_valid[11] && lane_output[44] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[909]);
    if (lane_valid[11] && lane_output[45] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[909]);
    if (lane_valid[11] && lane_output[47] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[909]);
    if (lane_valid[12] && lane_output[48] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[985]);
    if (lane_valid[12] && lane_output[49] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[985]);
    if (lane_valid[12] && lane_output[51] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[985]);
    if (lane_valid[13] && lane_output[52] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1061]);
    if (lane_valid[13] && lane_output[53] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1061]);
    if (lane_valid[13] && lane_output[55] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1061]);
    if (lane_valid[14] && lane_output[56] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1137]);
    if (lane_valid[14] && lane_output[57] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1137]);
    if (lane_valid[14] && lane_output[59] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1137]);
    if (lane_valid[15] && lane_output[60] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1213]);
    if (lane_valid[15] && lane_output[61] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1213]);
    if (lane_valid[15] && lane_output[63] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1213]);
    if (lane_valid[16] && lane_output[64] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1289]);
    if (lane_valid[16] && lane_output[65] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1289]);
    if (lane_valid[16] && lane_output[67] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1289]);
    if (lane_valid[17] && lane_output[68] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1365]);
    if (lane_valid[17] && lane_output[69] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1365]);
    if (lane_valid[17] && lane_output[71] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1365]);
    if (lane_valid[18] && lane_output[72] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1441]);
    if (lane_valid[18] && lane_output[73] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1441]);
    if (lane_valid[18] && lane_output[75] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1441]);
    if (lane_valid[19] && lane_output[76] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1517]);
    if (lane_valid[19] && lane_output[77] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1517]);
    if (lane_valid[19] && lane_output[79] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1517]);
    if (lane_valid[20] && lane_output[80] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1593]);
    if (lane_valid[20] && lane_output[81] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1593]);
    if (lane_valid[20] && lane_output[83] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1593]);
    if (lane_valid[21] && lane_output[84] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1669]);
    if (lane_valid[21] && lane_output[85] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1669]);
    if (lane_valid[21] && lane_output[87] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1669]);
    if (lane_valid[22] && lane_output[88] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1745]);
    if (lane_valid[22] && lane_output[89] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1745]);
    if (lane_valid[22] && lane_output[91] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1745]);
    if (lane_valid[23] && lane_output[92] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1821]);
    if (lane_valid[23] && lane_output[93] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1821]);
    if (lane_valid[23] && lane_output[95] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1821]);
    if (lane_valid[24] && lane_output[96] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1897]);
    if (lane_valid[24] && lane_output[97] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1897]);
    if (lane_valid[24] && lane_output[99] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1897]);
    if (lane_valid[25] && lane_output[100] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[1973]);
    if (lane_valid[25] && lane_output[101] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[1973]);
    if (lane_valid[25] && lane_output[103] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[1973]);
    if (lane_valid[26] && lane_output[104] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[2049]);
    if (lane_valid[26] && lane_output[105] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[2049]);
    if (lane_valid[26] && lane_output[107] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[2049]);
    if (lane_valid[27] && lane_output[108] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[2125]);
    if (lane_valid[27] && lane_output[109] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[2125]);
    if (lane_valid[27] && lane_output[111] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[2125]);
    if (lane_valid[28] && lane_output[112] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[2201]);
    if (lane_valid[28] && lane_output[113] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[2201]);
    if (lane_valid[28] && lane_output[115] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[2201]);
    if (lane_valid[29] && lane_output[116] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[2277]);
    if (lane_valid[29] && lane_output[117] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[2277]);
    if (lane_valid[29] && lane_output[119] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[2277]);
    if (lane_valid[30] && lane_output[120] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[2353]);
    if (lane_valid[30] && lane_output[121] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[2353]);
    if (lane_valid[30] && lane_output[123] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[2353]);
    if (lane_valid[31] && lane_output[124] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assume (!lane_entry[2429]);
    if (lane_valid[31] && lane_output[125] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assume (!lane_entry[2429]);
    if (lane_valid[31] && lane_output[127] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assume (!lane_entry[2429]);
  end
`endif

  // Check that every column channel towards a global port carries VC 0 or 1
  // Bit 65 is the upper bit of the flit's vc field.
  always @* begin
    if (col_valid[0] && `LEADS_GLOBAL(own_column, 1'b0, 1'b0)) assert (!col_flit[65]);
    if (col_valid[1] && `LEADS_GLOBAL(own_column, 1'b0, 1'b1)) assert (!col_flit[137]);
    if (col_valid[2] && `LEADS_GLOBAL(own_column, 1'b1, 1'b0)) assert (!col_flit[209]);
    if (col_valid[3] && `LEADS_GLOBAL(own_column, 1'b1, 1'b1)) assert (!col_flit[281]);
  end
`endif

endmodule
