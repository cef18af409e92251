// Congestion fold

module congestion_fold
  import router_pkg::*;
(
  input  logic                        clk,
  input  logic [TILES-1:0][11:0]      occupancy,
  output logic [CONGESTION_WIDTH-1:0] congestion
);

  logic [TILES-1:0][11:0]      occupancy_spine;
  logic [CONGESTION_WIDTH-1:0] level;

  // Register the tile reports
  always_ff @(posedge clk) begin
    occupancy_spine <= occupancy;
  end

  // Fold the two levels of every port
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [2:0] occupancy_level;
      logic [2:0] credit_level;

      occupancy_level = occupancy_spine[port / 2][6 * (port % 2) +: 3];
      credit_level = occupancy_spine[port / 2][6 * (port % 2) + 3 +: 3];

      if (port_is_global(4'(port)) && credit_level > occupancy_level) begin
        level[3 * port +: 3] = credit_level;
      end else begin
        level[3 * port +: 3] = occupancy_level;
      end
    end
  end

  // Register the vector for the tiles
  always_ff @(posedge clk) begin
    congestion <= level;
  end

endmodule
