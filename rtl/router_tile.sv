// Router tile

module router_tile
  import router_pkg::*;
(
  // Clock, reset, strap and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_index,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         port_enable,

  // Links
  input  logic         link0_in_valid,
  input  logic [71:0]  link0_in_flit,
  output logic         link0_in_credit_valid,
  output logic [1:0]   link0_in_credit_vc,
  output logic         link0_out_valid,
  output logic [71:0]  link0_out_flit,
  input  logic         link0_out_credit_valid,
  input  logic [1:0]   link0_out_credit_vc,
  input  logic         link0_link_up,
  output logic         link0_ready,

  input  logic         link1_in_valid,
  input  logic [71:0]  link1_in_flit,
  output logic         link1_in_credit_valid,
  output logic [1:0]   link1_in_credit_vc,
  output logic         link1_out_valid,
  output logic [71:0]  link1_out_flit,
  input  logic         link1_out_credit_valid,
  input  logic [1:0]   link1_out_credit_vc,
  input  logic         link1_link_up,
  output logic         link1_ready,

  // Row buses
  output logic         row_out0_valid,
  output logic [71:0]  row_out0_flit,
  output logic [1:0]   row_out0_column,
  output logic [1:0]   row_out0_output,
  output logic [1:0]   row_out0_vc,
  output logic         row_out1_valid,
  output logic [71:0]  row_out1_flit,
  output logic [1:0]   row_out1_column,
  output logic [1:0]   row_out1_output,
  output logic [1:0]   row_out1_vc,

  input  logic         row_in0_valid,
  input  logic [71:0]  row_in0_flit,
  input  logic [1:0]   row_in0_column,
  input  logic [1:0]   row_in0_output,
  input  logic [1:0]   row_in0_vc,
  input  logic         row_in1_valid,
  input  logic [71:0]  row_in1_flit,
  input  logic [1:0]   row_in1_column,
  input  logic [1:0]   row_in1_output,
  input  logic [1:0]   row_in1_vc,
  input  logic         row_in2_valid,
  input  logic [71:0]  row_in2_flit,
  input  logic [1:0]   row_in2_column,
  input  logic [1:0]   row_in2_output,
  input  logic [1:0]   row_in2_vc,
  input  logic         row_in3_valid,
  input  logic [71:0]  row_in3_flit,
  input  logic [1:0]   row_in3_column,
  input  logic [1:0]   row_in3_output,
  input  logic [1:0]   row_in3_vc,
  input  logic         row_in4_valid,
  input  logic [71:0]  row_in4_flit,
  input  logic [1:0]   row_in4_column,
  input  logic [1:0]   row_in4_output,
  input  logic [1:0]   row_in4_vc,
  input  logic         row_in5_valid,
  input  logic [71:0]  row_in5_flit,
  input  logic [1:0]   row_in5_column,
  input  logic [1:0]   row_in5_output,
  input  logic [1:0]   row_in5_vc,
  input  logic         row_in6_valid,
  input  logic [71:0]  row_in6_flit,
  input  logic [1:0]   row_in6_column,
  input  logic [1:0]   row_in6_output,
  input  logic [1:0]   row_in6_vc,
  input  logic         row_in7_valid,
  input  logic [71:0]  row_in7_flit,
  input  logic [1:0]   row_in7_column,
  input  logic [1:0]   row_in7_output,
  input  logic [1:0]   row_in7_vc,

  // Row buffer credits
  output logic         row_credit_out0_valid,
  output logic [1:0]   row_credit_out0_vc,
  output logic         row_credit_out1_valid,
  output logic [1:0]   row_credit_out1_vc,
  output logic         row_credit_out2_valid,
  output logic [1:0]   row_credit_out2_vc,
  output logic         row_credit_out3_valid,
  output logic [1:0]   row_credit_out3_vc,
  output logic         row_credit_out4_valid,
  output logic [1:0]   row_credit_out4_vc,
  output logic         row_credit_out5_valid,
  output logic [1:0]   row_credit_out5_vc,
  output logic         row_credit_out6_valid,
  output logic [1:0]   row_credit_out6_vc,
  output logic         row_credit_out7_valid,
  output logic [1:0]   row_credit_out7_vc,

  input  logic         row_credit_in0_valid,
  input  logic [1:0]   row_credit_in0_vc,
  input  logic         row_credit_in1_valid,
  input  logic [1:0]   row_credit_in1_vc,
  input  logic         row_credit_in2_valid,
  input  logic [1:0]   row_credit_in2_vc,
  input  logic         row_credit_in3_valid,
  input  logic [1:0]   row_credit_in3_vc,
  input  logic         row_credit_in4_valid,
  input  logic [1:0]   row_credit_in4_vc,
  input  logic         row_credit_in5_valid,
  input  logic [1:0]   row_credit_in5_vc,
  input  logic         row_credit_in6_valid,
  input  logic [1:0]   row_credit_in6_vc,
  input  logic         row_credit_in7_valid,
  input  logic [1:0]   row_credit_in7_vc,

  // Column channels
  output logic         col_out0_valid,
  output logic [71:0]  col_out0_flit,
  output logic         col_out1_valid,
  output logic [71:0]  col_out1_flit,
  output logic         col_out2_valid,
  output logic [71:0]  col_out2_flit,
  output logic         col_out3_valid,
  output logic [71:0]  col_out3_flit,

  input  logic         col_in0_valid,
  input  logic [71:0]  col_in0_flit,
  input  logic         col_in1_valid,
  input  logic [71:0]  col_in1_flit,
  input  logic         col_in2_valid,
  input  logic [71:0]  col_in2_flit,
  input  logic         col_in3_valid,
  input  logic [71:0]  col_in3_flit,

  // Column buffer credits
  output logic         col_credit_out0_valid,
  output logic [1:0]   col_credit_out0_vc,
  output logic         col_credit_out1_valid,
  output logic [1:0]   col_credit_out1_vc,
  output logic         col_credit_out2_valid,
  output logic [1:0]   col_credit_out2_vc,
  output logic         col_credit_out3_valid,
  output logic [1:0]   col_credit_out3_vc,

  input  logic         col_credit_in0_valid,
  input  logic [1:0]   col_credit_in0_vc,
  input  logic         col_credit_in1_valid,
  input  logic [1:0]   col_credit_in1_vc,
  input  logic         col_credit_in2_valid,
  input  logic [1:0]   col_credit_in2_vc,
  input  logic         col_credit_in3_valid,
  input  logic [1:0]   col_credit_in3_vc,

  // Congestion
  input  logic [47:0]  congestion_in,
  output logic [11:0]  occupancy_out,

  // Configuration
  input  logic         cfg_table_write,
  input  logic [5:0]   cfg_table_index,
  input  logic [4:0]   cfg_table_entry,
  input  logic         cfg_read_unit,
  input  logic [5:0]   cfg_read_index,
  output logic [4:0]   cfg_table_rdata,
  input  logic [5:0]   cfg_own_group,
  input  logic [2:0]   cfg_own_router,
  input  logic [1:0]   cfg_route_mode,

  // Counter events
  output logic [1:0]   count_in,
  output logic [1:0]   count_out,
  output logic [3:0]   count_discard
);

  localparam int ENTRY_WIDTH = FLIT_WIDTH + 4;
  localparam int LANES = ROW_INPUTS * VCS;

  assign scan_out = '0;

  // Register the reset and the strap
  // The reset pin reaches a single register, so the reset tree inside the tile gets a full cycle.
  logic       tile_rst_n;
  logic [2:0] tile_number;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_number <= tile_index;
  end

  // Register the congestion vector and the link ready outputs
  logic [CONGESTION_WIDTH-1:0] congestion;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      congestion <= '0;
      link0_ready <= 1'b0;
      link1_ready <= 1'b0;
    end else begin
      congestion <= congestion_in;
      link0_ready <= port_enable;
      link1_ready <= port_enable;
    end
  end

  // Register the configuration inputs, which change only between table and register accesses
  logic       table_write;
  logic [5:0] table_index;
  logic [4:0] table_entry;
  logic       read_unit;
  logic [5:0] read_index;
  logic [5:0] own_group;
  logic [2:0] own_router;
  logic [1:0] route_mode;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      table_write <= 1'b0;
      own_group <= '0;
      own_router <= '0;
      route_mode <= '0;
    end else begin
      table_write <= cfg_table_write;
      own_group <= cfg_own_group;
      own_router <= cfg_own_router;
      route_mode <= cfg_route_mode;
    end
  end

  always_ff @(posedge clk) begin
    table_index <= cfg_table_index;
    table_entry <= cfg_table_entry;
    read_unit <= cfg_read_unit;
    read_index <= cfg_read_index;
  end

  // Input units
  logic [4:0] read_entry [2];

  input_unit u_input0 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .port_number     ({tile_number, 1'b0}),
    .port_enable     (port_enable),
    .link_up         (link0_link_up),
    .in_valid        (link0_in_valid),
    .in_flit         (link0_in_flit),
    .in_credit_valid (link0_in_credit_valid),
    .in_credit_vc    (link0_in_credit_vc),
    .row_valid       (row_out0_valid),
    .row_flit        (row_out0_flit),
    .row_column      (row_out0_column),
    .row_output      (row_out0_output),
    .row_vc          (row_out0_vc),
    .row_credit_valid({row_credit_in3_valid, row_credit_in2_valid, row_credit_in1_valid, row_credit_in0_valid}),
    .row_credit_vc   ({row_credit_in3_vc, row_credit_in2_vc, row_credit_in1_vc, row_credit_in0_vc}),
    .congestion      (congestion),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_entry     (table_entry),
    .read_index      (read_index),
    .read_entry      (read_entry[0]),
    .own_group       (own_group),
    .own_router      (own_router),
    .route_mode      (route_mode),
    .count_in        (count_in[0]),
    .count_discard   (count_discard[0])
  );

  input_unit u_input1 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .port_number     ({tile_number, 1'b1}),
    .port_enable     (port_enable),
    .link_up         (link1_link_up),
    .in_valid        (link1_in_valid),
    .in_flit         (link1_in_flit),
    .in_credit_valid (link1_in_credit_valid),
    .in_credit_vc    (link1_in_credit_vc),
    .row_valid       (row_out1_valid),
    .row_flit        (row_out1_flit),
    .row_column      (row_out1_column),
    .row_output      (row_out1_output),
    .row_vc          (row_out1_vc),
    .row_credit_valid({row_credit_in7_valid, row_credit_in6_valid, row_credit_in5_valid, row_credit_in4_valid}),
    .row_credit_vc   ({row_credit_in7_vc, row_credit_in6_vc, row_credit_in5_vc, row_credit_in4_vc}),
    .congestion      (congestion),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_entry     (table_entry),
    .read_index      (read_index),
    .read_entry      (read_entry[1]),
    .own_group       (own_group),
    .own_router      (own_router),
    .route_mode      (route_mode),
    .count_in        (count_in[1]),
    .count_discard   (count_discard[1])
  );

  // Register table reads
  always_ff @(posedge clk) begin
    cfg_table_rdata <= read_entry[read_unit];
  end

  // Gather the row buses
  logic [ROW_INPUTS-1:0] row_in_valid;
  logic [FLIT_WIDTH-1:0] row_in_flit [ROW_INPUTS];
  logic [1:0]            row_in_column [ROW_INPUTS];
  logic [1:0]            row_in_output [ROW_INPUTS];
  logic [1:0]            row_in_vc [ROW_INPUTS];

  assign row_in_valid[0] = row_in0_valid;
  assign row_in_valid[1] = row_in1_valid;
  assign row_in_valid[2] = row_in2_valid;
  assign row_in_valid[3] = row_in3_valid;
  assign row_in_valid[4] = row_in4_valid;
  assign row_in_valid[5] = row_in5_valid;
  assign row_in_valid[6] = row_in6_valid;
  assign row_in_valid[7] = row_in7_valid;

  assign row_in_flit[0] = row_in0_flit;
  assign row_in_flit[1] = row_in1_flit;
  assign row_in_flit[2] = row_in2_flit;
  assign row_in_flit[3] = row_in3_flit;
  assign row_in_flit[4] = row_in4_flit;
  assign row_in_flit[5] = row_in5_flit;
  assign row_in_flit[6] = row_in6_flit;
  assign row_in_flit[7] = row_in7_flit;

  assign row_in_column[0] = row_in0_column;
  assign row_in_column[1] = row_in1_column;
  assign row_in_column[2] = row_in2_column;
  assign row_in_column[3] = row_in3_column;
  assign row_in_column[4] = row_in4_column;
  assign row_in_column[5] = row_in5_column;
  assign row_in_column[6] = row_in6_column;
  assign row_in_column[7] = row_in7_column;

  assign row_in_output[0] = row_in0_output;
  assign row_in_output[1] = row_in1_output;
  assign row_in_output[2] = row_in2_output;
  assign row_in_output[3] = row_in3_output;
  assign row_in_output[4] = row_in4_output;
  assign row_in_output[5] = row_in5_output;
  assign row_in_output[6] = row_in6_output;
  assign row_in_output[7] = row_in7_output;

  assign row_in_vc[0] = row_in0_vc;
  assign row_in_vc[1] = row_in1_vc;
  assign row_in_vc[2] = row_in2_vc;
  assign row_in_vc[3] = row_in3_vc;
  assign row_in_vc[4] = row_in4_vc;
  assign row_in_vc[5] = row_in5_vc;
  assign row_in_vc[6] = row_in6_vc;
  assign row_in_vc[7] = row_in7_vc;

  // Row buffers
  logic [LANES-1:0]             lane_valid;
  logic [LANES*ENTRY_WIDTH-1:0] lane_entry;
  logic [LANES*VCS-1:0]         lane_output;
  logic [LANES*VCS-1:0]         lane_vc;
  logic [LANES-1:0]             lane_pop;

  for (genvar j = 0; j < ROW_INPUTS; j++) begin : g_row_buffer
    row_buffer u_row_buffer (
      .clk       (clk),
      .rst_n     (tile_rst_n),
      .scan_en   (scan_en),
      .own_column(tile_number[1:0]),
      .row_valid (row_in_valid[j]),
      .row_flit  (row_in_flit[j]),
      .row_column(row_in_column[j]),
      .row_output(row_in_output[j]),
      .row_vc    (row_in_vc[j]),
      .lane_pop  (lane_pop[VCS*j +: VCS]),
      .lane_valid(lane_valid[VCS*j +: VCS]),
      .lane_entry (lane_entry[VCS*j*ENTRY_WIDTH +: VCS*ENTRY_WIDTH]),
      .lane_output(lane_output[VCS*j*COLUMN_OUTPUTS +: VCS*COLUMN_OUTPUTS]),
      .lane_vc    (lane_vc[VCS*j*VCS +: VCS*VCS])
    );
  end

  // Subswitch
  logic [COLUMN_OUTPUTS-1:0]            col_out_valid;
  logic [COLUMN_OUTPUTS*FLIT_WIDTH-1:0] col_out_flit;
  logic [ROW_INPUTS-1:0]                row_credit_valid;
  logic [2*ROW_INPUTS-1:0]              row_credit_vc;

  subswitch u_subswitch (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .lane_valid      (lane_valid),
    .lane_entry      (lane_entry),
    .lane_output     (lane_output),
    .lane_vc         (lane_vc),
    .lane_pop        (lane_pop),
    .col_credit_valid({col_credit_in3_valid, col_credit_in2_valid, col_credit_in1_valid, col_credit_in0_valid}),
    .col_credit_vc   ({col_credit_in3_vc, col_credit_in2_vc, col_credit_in1_vc, col_credit_in0_vc}),
    .col_valid       (col_out_valid),
    .col_flit        (col_out_flit),
    .row_credit_valid(row_credit_valid),
    .row_credit_vc   (row_credit_vc)
  );

  assign col_out0_valid = col_out_valid[0];
  assign col_out1_valid = col_out_valid[1];
  assign col_out2_valid = col_out_valid[2];
  assign col_out3_valid = col_out_valid[3];
  assign col_out0_flit = col_out_flit[71:0];
  assign col_out1_flit = col_out_flit[143:72];
  assign col_out2_flit = col_out_flit[215:144];
  assign col_out3_flit = col_out_flit[287:216];

  assign row_credit_out0_valid = row_credit_valid[0];
  assign row_credit_out1_valid = row_credit_valid[1];
  assign row_credit_out2_valid = row_credit_valid[2];
  assign row_credit_out3_valid = row_credit_valid[3];
  assign row_credit_out4_valid = row_credit_valid[4];
  assign row_credit_out5_valid = row_credit_valid[5];
  assign row_credit_out6_valid = row_credit_valid[6];
  assign row_credit_out7_valid = row_credit_valid[7];
  assign row_credit_out0_vc = row_credit_vc[1:0];
  assign row_credit_out1_vc = row_credit_vc[3:2];
  assign row_credit_out2_vc = row_credit_vc[5:4];
  assign row_credit_out3_vc = row_credit_vc[7:6];
  assign row_credit_out4_vc = row_credit_vc[9:8];
  assign row_credit_out5_vc = row_credit_vc[11:10];
  assign row_credit_out6_vc = row_credit_vc[13:12];
  assign row_credit_out7_vc = row_credit_vc[15:14];

  // Output units, fed by the column channels of both rows
  logic [2:0] occupancy_level [2];
  logic [2:0] credit_level [2];

  output_unit u_output0 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .link_up         (link0_link_up),
    .col_valid       ({col_in2_valid, col_in0_valid}),
    .col_flit        ({col_in2_flit, col_in0_flit}),
    .col_credit_valid({col_credit_out2_valid, col_credit_out0_valid}),
    .col_credit_vc   ({col_credit_out2_vc, col_credit_out0_vc}),
    .out_valid       (link0_out_valid),
    .out_flit        (link0_out_flit),
    .out_credit_valid(link0_out_credit_valid),
    .out_credit_vc   (link0_out_credit_vc),
    .occupancy_level (occupancy_level[0]),
    .credit_level    (credit_level[0]),
    .count_out       (count_out[0]),
    .count_discard   (count_discard[2])
  );

  output_unit u_output1 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .link_up         (link1_link_up),
    .col_valid       ({col_in3_valid, col_in1_valid}),
    .col_flit        ({col_in3_flit, col_in1_flit}),
    .col_credit_valid({col_credit_out3_valid, col_credit_out1_valid}),
    .col_credit_vc   ({col_credit_out3_vc, col_credit_out1_vc}),
    .out_valid       (link1_out_valid),
    .out_flit        (link1_out_flit),
    .out_credit_valid(link1_out_credit_valid),
    .out_credit_vc   (link1_out_credit_vc),
    .occupancy_level (occupancy_level[1]),
    .credit_level    (credit_level[1]),
    .count_out       (count_out[1]),
    .count_discard   (count_discard[3])
  );

  assign occupancy_out = {credit_level[1], occupancy_level[1], credit_level[0], occupancy_level[0]};

endmodule
