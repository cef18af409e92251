// Port enable against the tile reset

module tile_enable_check (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  request,
  input logic                  request_write,
  input logic [7:0]            request_address,
  input logic [31:0]           request_data,
  input logic [7:0][4:0] table_rdata,
  input logic [7:0][1:0] count_in,
  input logic [7:0][1:0] count_out,
  input logic [7:0][3:0] count_discard
);

  logic        core_rst_n;
  logic        port_enable;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        cfg_table_write;
  logic [5:0]  cfg_table_index;
  logic [4:0]  cfg_table_entry;
  logic        cfg_read_unit;
  logic [5:0]  cfg_read_index;
  logic [5:0]  cfg_own_group;
  logic [2:0]  cfg_own_router;
  logic [1:0]  cfg_route_mode;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n_sync (core_rst_n)
  );

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .cfg_table_write(cfg_table_write),
    .cfg_table_index(cfg_table_index),
    .cfg_table_entry(cfg_table_entry),
    .cfg_read_unit  (cfg_read_unit),
    .cfg_read_index (cfg_read_index),
    .cfg_own_group  (cfg_own_group),
    .cfg_own_router (cfg_own_router),
    .cfg_route_mode (cfg_route_mode),
    .port_enable    (port_enable),
    .table_rdata    (table_rdata),
    .count_in       (count_in),
    .count_out      (count_out),
    .count_discard  (count_discard)
  );

  // Restate the two flops between the synchronized core reset and the tile's reset tree, the top's tile reset
  // register and the tile's own reset register. The top wires port_enable from the register file to the tile
  // pins directly.
  logic spine_rst_n;
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    spine_rst_n <= core_rst_n;
    tile_rst_n <= spine_rst_n;
  end

  // Check that port_enable is low in every cycle in which the tile's reset is asserted
`ifdef TILE_RESET_DIRECT
  always @* begin
    if (!core_rst_n) assert (!port_enable);
  end
`else
  always @* begin
    if (!tile_rst_n) assert (!port_enable);
  end
`endif

endmodule
