// Row buses, column channels and tile resets of the router

module router_check (
  input  logic         terminal0_in_valid,
  input  logic [71:0]  terminal0_in_flit,
  input  logic         terminal0_out_credit_valid,
  input  logic [1:0]   terminal0_out_credit_vc,
  input  logic         terminal0_link_up,
  input  logic         terminal1_in_valid,
  input  logic [71:0]  terminal1_in_flit,
  input  logic         terminal1_out_credit_valid,
  input  logic [1:0]   terminal1_out_credit_vc,
  input  logic         terminal1_link_up,
  input  logic         terminal2_in_valid,
  input  logic [71:0]  terminal2_in_flit,
  input  logic         terminal2_out_credit_valid,
  input  logic [1:0]   terminal2_out_credit_vc,
  input  logic         terminal2_link_up,
  input  logic         terminal3_in_valid,
  input  logic [71:0]  terminal3_in_flit,
  input  logic         terminal3_out_credit_valid,
  input  logic [1:0]   terminal3_out_credit_vc,
  input  logic         terminal3_link_up,
  input  logic         local0_in_valid,
  input  logic [71:0]  local0_in_flit,
  input  logic         local0_out_credit_valid,
  input  logic [1:0]   local0_out_credit_vc,
  input  logic         local0_link_up,
  input  logic         local1_in_valid,
  input  logic [71:0]  local1_in_flit,
  input  logic         local1_out_credit_valid,
  input  logic [1:0]   local1_out_credit_vc,
  input  logic         local1_link_up,
  input  logic         local2_in_valid,
  input  logic [71:0]  local2_in_flit,
  input  logic         local2_out_credit_valid,
  input  logic [1:0]   local2_out_credit_vc,
  input  logic         local2_link_up,
  input  logic         local3_in_valid,
  input  logic [71:0]  local3_in_flit,
  input  logic         local3_out_credit_valid,
  input  logic [1:0]   local3_out_credit_vc,
  input  logic         local3_link_up,
  input  logic         local4_in_valid,
  input  logic [71:0]  local4_in_flit,
  input  logic         local4_out_credit_valid,
  input  logic [1:0]   local4_out_credit_vc,
  input  logic         local4_link_up,
  input  logic         local5_in_valid,
  input  logic [71:0]  local5_in_flit,
  input  logic         local5_out_credit_valid,
  input  logic [1:0]   local5_out_credit_vc,
  input  logic         local5_link_up,
  input  logic         local6_in_valid,
  input  logic [71:0]  local6_in_flit,
  input  logic         local6_out_credit_valid,
  input  logic [1:0]   local6_out_credit_vc,
  input  logic         local6_link_up,
  input  logic         global0_in_valid,
  input  logic [71:0]  global0_in_flit,
  input  logic         global0_out_credit_valid,
  input  logic [1:0]   global0_out_credit_vc,
  input  logic         global0_link_up,
  input  logic         global1_in_valid,
  input  logic [71:0]  global1_in_flit,
  input  logic         global1_out_credit_valid,
  input  logic [1:0]   global1_out_credit_vc,
  input  logic         global1_link_up,
  input  logic         global2_in_valid,
  input  logic [71:0]  global2_in_flit,
  input  logic         global2_out_credit_valid,
  input  logic [1:0]   global2_out_credit_vc,
  input  logic         global2_link_up,
  input  logic         global3_in_valid,
  input  logic [71:0]  global3_in_flit,
  input  logic         global3_out_credit_valid,
  input  logic [1:0]   global3_out_credit_vc,
  input  logic         global3_link_up,
  input  logic         global4_in_valid,
  input  logic [71:0]  global4_in_flit,
  input  logic         global4_out_credit_valid,
  input  logic [1:0]   global4_out_credit_vc,
  input  logic         global4_link_up,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in
);

  logic         terminal0_in_credit_valid;
  logic [1:0]   terminal0_in_credit_vc;
  logic         terminal0_out_valid;
  logic [71:0]  terminal0_out_flit;
  logic         terminal0_ready;
  logic         terminal1_in_credit_valid;
  logic [1:0]   terminal1_in_credit_vc;
  logic         terminal1_out_valid;
  logic [71:0]  terminal1_out_flit;
  logic         terminal1_ready;
  logic         terminal2_in_credit_valid;
  logic [1:0]   terminal2_in_credit_vc;
  logic         terminal2_out_valid;
  logic [71:0]  terminal2_out_flit;
  logic         terminal2_ready;
  logic         terminal3_in_credit_valid;
  logic [1:0]   terminal3_in_credit_vc;
  logic         terminal3_out_valid;
  logic [71:0]  terminal3_out_flit;
  logic         terminal3_ready;
  logic         local0_in_credit_valid;
  logic [1:0]   local0_in_credit_vc;
  logic         local0_out_valid;
  logic [71:0]  local0_out_flit;
  logic         local0_ready;
  logic         local1_in_credit_valid;
  logic [1:0]   local1_in_credit_vc;
  logic         local1_out_valid;
  logic [71:0]  local1_out_flit;
  logic         local1_ready;
  logic         local2_in_credit_valid;
  logic [1:0]   local2_in_credit_vc;
  logic         local2_out_valid;
  logic [71:0]  local2_out_flit;
  logic         local2_ready;
  logic         local3_in_credit_valid;
  logic [1:0]   local3_in_credit_vc;
  logic         local3_out_valid;
  logic [71:0]  local3_out_flit;
  logic         local3_ready;
  logic         local4_in_credit_valid;
  logic [1:0]   local4_in_credit_vc;
  logic         local4_out_valid;
  logic [71:0]  local4_out_flit;
  logic         local4_ready;
  logic         local5_in_credit_valid;
  logic [1:0]   local5_in_credit_vc;
  logic         local5_out_valid;
  logic [71:0]  local5_out_flit;
  logic         local5_ready;
  logic         local6_in_credit_valid;
  logic [1:0]   local6_in_credit_vc;
  logic         local6_out_valid;
  logic [71:0]  local6_out_flit;
  logic         local6_ready;
  logic         global0_in_credit_valid;
  logic [1:0]   global0_in_credit_vc;
  logic         global0_out_valid;
  logic [71:0]  global0_out_flit;
  logic         global0_ready;
  logic         global1_in_credit_valid;
  logic [1:0]   global1_in_credit_vc;
  logic         global1_out_valid;
  logic [71:0]  global1_out_flit;
  logic         global1_ready;
  logic         global2_in_credit_valid;
  logic [1:0]   global2_in_credit_vc;
  logic         global2_out_valid;
  logic [71:0]  global2_out_flit;
  logic         global2_ready;
  logic         global3_in_credit_valid;
  logic [1:0]   global3_in_credit_vc;
  logic         global3_out_valid;
  logic [71:0]  global3_out_flit;
  logic         global3_ready;
  logic         global4_in_credit_valid;
  logic [1:0]   global4_in_credit_vc;
  logic         global4_out_valid;
  logic [71:0]  global4_out_flit;
  logic         global4_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [16:0]  scan_out;

  router u_router (.*);

  // Nets of the top between its spine and the tiles
  // The proof scripts connect these to the router's own nets after flattening.
  (* keep *) logic [15:0]      row_launch_valid;
  (* keep *) logic [31:0]      row_launch_column;
  (* keep *) logic [31:0]      row_launch_output;
  (* keep *) logic [31:0]      row_launch_vc;
  (* keep *) logic [15:0]      row_bus_valid;
  (* keep *) logic [1247:0]    row_bus_data;
  (* keep *) logic [31:0]      column_launch_valid;
  (* keep *) logic [2303:0]    column_launch_flit;
  (* keep *) logic [31:0]      column_valid;
  (* keep *) logic [2303:0]    column_flit;
  (* keep *) logic [7:0]       unit_reset;
  (* keep *) logic             port_enable;
  (* keep *) logic             core_reset;

  // Hold scan shift off, as in functional operation
  always @* begin
    assume (!scan_en);
  end

  // Find the column outputs that lead to a global port
  // Column output k of the tiles in column c leads to port 8 * (k / 2) + 2 * c + k % 2, and ports 0, 1, 6, 7 and
  // 15 are global: outputs 0 and 1 of column 0, and every output of column 3 but output 2.
`define LEADS_GLOBAL(column, row, unit) \
  (((column) == 2'd0 && !(row)) || ((column) == 2'd3 && !((row) && !(unit))))

`ifdef CHECK_ROWS
  // Take every tile's launches towards a global port as carrying output VC 0 or 1, as the input unit proof shows
`ifndef ANY_VC
  always @* begin
    if (row_launch_valid[0] && `LEADS_GLOBAL(row_launch_column[1:0], row_launch_output[1], row_launch_output[0]))
      assume (!row_launch_vc[1]);
    if (row_launch_valid[1] && `LEADS_GLOBAL(row_launch_column[3:2], row_launch_output[3], row_launch_output[2]))
      assume (!row_launch_vc[3]);
    if (row_launch_valid[2] && `LEADS_GLOBAL(row_launch_column[5:4], row_launch_output[5], row_launch_output[4]))
      assume (!row_launch_vc[5]);
    if (row_launch_valid[3] && `LEADS_GLOBAL(row_launch_column[7:6], row_launch_output[7], row_launch_output[6]))
      assume (!row_launch_vc[7]);
    if (row_launch_valid[4] && `LEADS_GLOBAL(row_launch_column[9:8], row_launch_output[9], row_launch_output[8]))
      assume (!row_launch_vc[9]);
    if (row_launch_valid[5] && `LEADS_GLOBAL(row_launch_column[11:10], row_launch_output[11], row_launch_output[10]))
      assume (!row_launch_vc[11]);
    if (row_launch_valid[6] && `LEADS_GLOBAL(row_launch_column[13:12], row_launch_output[13], row_launch_output[12]))
      assume (!row_launch_vc[13]);
    if (row_launch_valid[7] && `LEADS_GLOBAL(row_launch_column[15:14], row_launch_output[15], row_launch_output[14]))
      assume (!row_launch_vc[15]);
    if (row_launch_valid[8] && `LEADS_GLOBAL(row_launch_column[17:16], row_launch_output[17], row_launch_output[16]))
      assume (!row_launch_vc[17]);
    if (row_launch_valid[9] && `LEADS_GLOBAL(row_launch_column[19:18], row_launch_output[19], row_launch_output[18]))
      assume (!row_launch_vc[19]);
    if (row_launch_valid[10] && `LEADS_GLOBAL(row_launch_column[21:20], row_launch_output[21], row_launch_output[20]))
      assume (!row_launch_vc[21]);
    if (row_launch_valid[11] && `LEADS_GLOBAL(row_launch_column[23:22], row_launch_output[23], row_launch_output[22]))
      assume (!row_launch_vc[23]);
    if (row_launch_valid[12] && `LEADS_GLOBAL(row_launch_column[25:24], row_launch_output[25], row_launch_output[24]))
      assume (!row_launch_vc[25]);
    if (row_launch_valid[13] && `LEADS_GLOBAL(row_launch_column[27:26], row_launch_output[27], row_launch_output[26]))
      assume (!row_launch_vc[27]);
    if (row_launch_valid[14] && `LEADS_GLOBAL(row_launch_column[29:28], row_launch_output[29], row_launch_output[28]))
      assume (!row_launch_vc[29]);
    if (row_launch_valid[15] && `LEADS_GLOBAL(row_launch_column[31:30], row_launch_output[31], row_launch_output[30]))
      assume (!row_launch_vc[31]);
  end
`endif

  // Check the same at every row input of every tile
  always @* begin
    if (row_bus_valid[0] && `LEADS_GLOBAL(row_bus_data[77:76], row_bus_data[75], row_bus_data[74]))
      assert (!row_bus_data[73]);
    if (row_bus_valid[1] && `LEADS_GLOBAL(row_bus_data[155:154], row_bus_data[153], row_bus_data[152]))
      assert (!row_bus_data[151]);
    if (row_bus_valid[2] && `LEADS_GLOBAL(row_bus_data[233:232], row_bus_data[231], row_bus_data[230]))
      assert (!row_bus_data[229]);
    if (row_bus_valid[3] && `LEADS_GLOBAL(row_bus_data[311:310], row_bus_data[309], row_bus_data[308]))
      assert (!row_bus_data[307]);
    if (row_bus_valid[4] && `LEADS_GLOBAL(row_bus_data[389:388], row_bus_data[387], row_bus_data[386]))
      assert (!row_bus_data[385]);
    if (row_bus_valid[5] && `LEADS_GLOBAL(row_bus_data[467:466], row_bus_data[465], row_bus_data[464]))
      assert (!row_bus_data[463]);
    if (row_bus_valid[6] && `LEADS_GLOBAL(row_bus_data[545:544], row_bus_data[543], row_bus_data[542]))
      assert (!row_bus_data[541]);
    if (row_bus_valid[7] && `LEADS_GLOBAL(row_bus_data[623:622], row_bus_data[621], row_bus_data[620]))
      assert (!row_bus_data[619]);
    if (row_bus_valid[8] && `LEADS_GLOBAL(row_bus_data[701:700], row_bus_data[699], row_bus_data[698]))
      assert (!row_bus_data[697]);
    if (row_bus_valid[9] && `LEADS_GLOBAL(row_bus_data[779:778], row_bus_data[777], row_bus_data[776]))
      assert (!row_bus_data[775]);
    if (row_bus_valid[10] && `LEADS_GLOBAL(row_bus_data[857:856], row_bus_data[855], row_bus_data[854]))
      assert (!row_bus_data[853]);
    if (row_bus_valid[11] && `LEADS_GLOBAL(row_bus_data[935:934], row_bus_data[933], row_bus_data[932]))
      assert (!row_bus_data[931]);
    if (row_bus_valid[12] && `LEADS_GLOBAL(row_bus_data[1013:1012], row_bus_data[1011], row_bus_data[1010]))
      assert (!row_bus_data[1009]);
    if (row_bus_valid[13] && `LEADS_GLOBAL(row_bus_data[1091:1090], row_bus_data[1089], row_bus_data[1088]))
      assert (!row_bus_data[1087]);
    if (row_bus_valid[14] && `LEADS_GLOBAL(row_bus_data[1169:1168], row_bus_data[1167], row_bus_data[1166]))
      assert (!row_bus_data[1165]);
    if (row_bus_valid[15] && `LEADS_GLOBAL(row_bus_data[1247:1246], row_bus_data[1245], row_bus_data[1244]))
      assert (!row_bus_data[1243]);
  end
`endif

`ifdef CHECK_COLUMNS
  // Take every tile's column channels towards a global port as carrying VC 0 or 1, as the tile proof shows
`ifndef ANY_VC
  always @* begin
    if (column_launch_valid[0]) assume (!column_launch_flit[65]);  // tile 0, channel 0
    if (column_launch_valid[1]) assume (!column_launch_flit[137]);  // tile 0, channel 1
    if (column_launch_valid[12]) assume (!column_launch_flit[929]);  // tile 3, channel 0
    if (column_launch_valid[13]) assume (!column_launch_flit[1001]);  // tile 3, channel 1
    if (column_launch_valid[15]) assume (!column_launch_flit[1145]);  // tile 3, channel 3
    if (column_launch_valid[16]) assume (!column_launch_flit[1217]);  // tile 4, channel 0
    if (column_launch_valid[17]) assume (!column_launch_flit[1289]);  // tile 4, channel 1
    if (column_launch_valid[28]) assume (!column_launch_flit[2081]);  // tile 7, channel 0
    if (column_launch_valid[29]) assume (!column_launch_flit[2153]);  // tile 7, channel 1
    if (column_launch_valid[31]) assume (!column_launch_flit[2297]);  // tile 7, channel 3
  end
`endif

  // Check the column inputs of every global output unit: both units of tiles 0 and 3, and unit 1 of tile 7
  // Column input k of a tile feeds output unit k % 2.
  always @* begin
    if (column_valid[0]) assert (!column_flit[65]);  // tile 0, input 0
    if (column_valid[1]) assert (!column_flit[137]);  // tile 0, input 1
    if (column_valid[2]) assert (!column_flit[209]);  // tile 0, input 2
    if (column_valid[3]) assert (!column_flit[281]);  // tile 0, input 3
    if (column_valid[12]) assert (!column_flit[929]);  // tile 3, input 0
    if (column_valid[13]) assert (!column_flit[1001]);  // tile 3, input 1
    if (column_valid[14]) assert (!column_flit[1073]);  // tile 3, input 2
    if (column_valid[15]) assert (!column_flit[1145]);  // tile 3, input 3
    if (column_valid[29]) assert (!column_flit[2153]);  // tile 7, input 1
    if (column_valid[31]) assert (!column_flit[2297]);  // tile 7, input 3
  end
`endif

`ifdef CHECK_RESET
  // Check that port_enable is low in every cycle in which a tile's units are in reset
  // With RESET_DIRECT the check is made against the synchronized core reset, two cycles ahead of the units.
`ifdef RESET_DIRECT
  always @* begin
    if (!core_reset) assert (!port_enable);
  end
`else
  always @* begin
    if (!unit_reset[0]) assert (!port_enable);
    if (!unit_reset[1]) assert (!port_enable);
    if (!unit_reset[2]) assert (!port_enable);
    if (!unit_reset[3]) assert (!port_enable);
    if (!unit_reset[4]) assert (!port_enable);
    if (!unit_reset[5]) assert (!port_enable);
    if (!unit_reset[6]) assert (!port_enable);
    if (!unit_reset[7]) assert (!port_enable);
  end
`endif
`endif

endmodule
