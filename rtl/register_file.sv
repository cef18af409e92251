// Core register file

module register_file
  import router_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Access from the ring stop
  input  logic                   request,
  input  logic                   request_write,
  input  logic [7:0]             request_address,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [31:0]            read_data,

  // Tile configuration
  output logic                   cfg_table_write,
  output logic [5:0]             cfg_table_index,
  output logic [4:0]             cfg_table_entry,
  output logic                   cfg_read_unit,
  output logic [5:0]             cfg_read_index,
  output logic [5:0]             cfg_own_group,
  output logic [2:0]             cfg_own_router,
  output logic [1:0]             cfg_route_mode,
  output logic                   port_enable,
  input  logic [TILES-1:0][4:0]  table_rdata,

  // Tile counter events
  input  logic [TILES-1:0][1:0]  count_in,
  input  logic [TILES-1:0][1:0]  count_out,
  input  logic [TILES-1:0][3:0]  count_discard
);

  // Take table read data five cycles after the read index is set. The index stays set after the access,
  // so a tile read pipeline of up to three cycles and the spine register of the read data fit.
  localparam int TABLE_READ_LATENCY = 5;

  logic                   request_seen;
  logic                   armed;
  logic                   access_start;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [31:0]            access_data;
  logic [2:0]             table_read_timer;
  logic [2:0]             read_tile;
  logic                   access_table;
  logic                   begin_access;

  logic                   route_enable;
  logic [3:0]             table_select;

  logic [TILES-1:0][4:0]  table_rdata_spine;
  logic [TILES-1:0][1:0]  count_in_spine;
  logic [TILES-1:0][1:0]  count_out_spine;
  logic [TILES-1:0][3:0]  count_discard_spine;
  logic [5:0]             discard_sum;
  logic [5:0]             discard_amount;

  logic [PORTS-1:0]       input_count_write;
  logic [PORTS-1:0]       output_count_write;
  logic                   discard_count_write;
  logic [PORTS-1:0][31:0] input_count;
  logic [PORTS-1:0][31:0] output_count;
  logic [31:0]            discard_count;
  logic [31:0]            register_value;

  // Synchronize the request
  // The synchronizer is not reset, so that it shows the true request level as soon as the core leaves reset.
  synchronizer u_request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (request),
    .data_out(request_seen)
  );

  // Arm once the request has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign begin_access = armed && request_seen && !access_start && table_read_timer == '0 && !acknowledge;
  assign access_table = access_address[7:6] == 2'b00;

  // Capture the held request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
    end else begin
      access_start <= begin_access;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_access) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_enable <= 1'b0;
      cfg_route_mode <= '0;
      cfg_own_group <= '0;
      cfg_own_router <= '0;
      table_select <= '0;
    end else if (access_start && access_write) begin
      if (access_address == REG_CONTROL) begin
        route_enable <= access_data[0];
        cfg_route_mode <= access_data[2:1];
      end
      if (access_address == REG_IDENTITY) begin
        cfg_own_group <= access_data[5:0];
        cfg_own_router <= access_data[10:8];
      end
      if (access_address == REG_TABLE_SELECT) begin
        table_select <= access_data[3:0];
      end
    end
  end

  // Enable the ports after the route enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= route_enable;
    end
  end

  // Broadcast table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_table_write <= 1'b0;
      cfg_table_index <= '0;
      cfg_table_entry <= '0;
    end else begin
      cfg_table_write <= access_start && access_write && access_table;
      if (access_start && access_write && access_table) begin
        cfg_table_index <= access_address[5:0];
        cfg_table_entry <= access_data[4:0];
      end
    end
  end

  // Point the tiles at the entry to read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read_unit <= 1'b0;
      cfg_read_index <= '0;
      read_tile <= '0;
    end else if (access_start && !access_write && access_table) begin
      cfg_read_unit <= table_select[0];
      cfg_read_index <= access_address[5:0];
      read_tile <= table_select[3:1];
    end
  end

  // Register the tile outputs
  always_ff @(posedge clk) begin
    table_rdata_spine <= table_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_in_spine <= '0;
      count_out_spine <= '0;
      count_discard_spine <= '0;
    end else begin
      count_in_spine <= count_in;
      count_out_spine <= count_out;
      count_discard_spine <= count_discard;
    end
  end

  // Add up the discard pulses of each tile, then of all tiles
  // The sum takes two register stages, so a discard reaches its counter one cycle after a flit count does.
  logic [TILES-1:0][2:0] discard_tile_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_tile_sum <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        discard_tile_sum[tile] <= 3'(count_discard_spine[tile][0]) + 3'(count_discard_spine[tile][1])
                                  + 3'(count_discard_spine[tile][2]) + 3'(count_discard_spine[tile][3]);
      end
    end
  end

  always_comb begin
    discard_sum = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      discard_sum = discard_sum + 6'(discard_tile_sum[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_amount <= '0;
    end else begin
      discard_amount <= discard_sum;
    end
  end

  // Count flits and discarded packets
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign input_count_write[port] = access_start && access_write && access_address == REG_INPUT_COUNT + 8'(port);
    assign output_count_write[port] = access_start && access_write && access_address == REG_OUTPUT_COUNT + 8'(port);

    flit_counter u_input_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .amount    (count_in_spine[port / 2][port % 2]),
      .write     (input_count_write[port]),
      .write_data(access_data),
      .value     (input_count[port])
    );

    flit_counter u_output_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .amount    (count_out_spine[port / 2][port % 2]),
      .write     (output_count_write[port]),
      .write_data(access_data),
      .value     (output_count[port])
    );
  end

  assign discard_count_write = access_start && access_write && access_address == REG_DISCARD_COUNT;

  flit_counter #(
    .AMOUNT_WIDTH(6)
  ) u_discard_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .amount    (discard_amount),
    .write     (discard_count_write),
    .write_data(access_data),
    .value     (discard_count)
  );

  // Select the register to read
  always_comb begin
    register_value = '0;
    if (access_address == REG_CONTROL) begin
      register_value = {29'b0, cfg_route_mode, route_enable};
    end
    if (access_address == REG_IDENTITY) begin
      register_value = {21'b0, cfg_own_router, 2'b0, cfg_own_group};
    end
    if (access_address == REG_TABLE_SELECT) begin
      register_value = {28'b0, table_select};
    end
    if (access_address[7:4] == REG_INPUT_COUNT[7:4]) begin
      register_value = input_count[access_address[3:0]];
    end
    if (access_address[7:4] == REG_OUTPUT_COUNT[7:4]) begin
      register_value = output_count[access_address[3:0]];
    end
    if (access_address == REG_DISCARD_COUNT) begin
      register_value = discard_count;
    end
  end

  // Time the table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_timer <= '0;
    end else if (access_start && !access_write && access_table) begin
      table_read_timer <= 3'(TABLE_READ_LATENCY);
    end else if (table_read_timer != '0) begin
      table_read_timer <= table_read_timer - 1'b1;
    end
  end

  // Hold the read data while acknowledged
  always_ff @(posedge clk) begin
    if (access_start && !access_write && !access_table) begin
      read_data <= register_value;
    end else if (table_read_timer == 3'd1) begin
      read_data <= {27'b0, table_rdata_spine[read_tile]};
    end
  end

  // Acknowledge a finished access while the request stands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_start && (access_write || !access_table)) begin
      acknowledge <= request_seen;
    end else if (table_read_timer == 3'd1) begin
      acknowledge <= request_seen;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
