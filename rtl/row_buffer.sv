// Row buffer

module row_buffer
  import router_pkg::*;
#(
  localparam int ENTRY_WIDTH = FLIT_WIDTH + 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    own_column,
  input  logic                          row_valid,
  input  logic [FLIT_WIDTH-1:0]         row_flit,
  input  logic [1:0]                    row_column,
  input  logic [1:0]                    row_output,
  input  logic [1:0]                    row_vc,
  input  logic [VCS-1:0]                lane_pop,
  output logic [VCS-1:0]                lane_valid,
  output logic [VCS*ENTRY_WIDTH-1:0]    lane_entry,
  output logic [VCS*COLUMN_OUTPUTS-1:0] lane_output,
  output logic [VCS*VCS-1:0]            lane_vc
);

  // Accept only the flits addressed to this column
  logic                   accept;
  logic [1:0]             write_lane;
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign accept = row_valid && row_column == own_column;
  assign write_lane = row_flit[CTRL_VC_LSB +: 2];
  assign write_entry = {row_output, row_vc, row_flit};

  // One lane per input VC
  for (genvar v = 0; v < VCS; v++) begin : g_lane
    row_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (accept && write_lane == 2'(v)),
      .write_entry (write_entry),
      .pop         (lane_pop[v]),
      .front_valid (lane_valid[v]),
      .front_entry (lane_entry[v*ENTRY_WIDTH +: ENTRY_WIDTH]),
      .front_output(lane_output[v*COLUMN_OUTPUTS +: COLUMN_OUTPUTS]),
      .front_vc    (lane_vc[v*VCS +: VCS])
    );
  end

endmodule
