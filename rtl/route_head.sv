// Head flit routing

module route_head
  import router_pkg::*;
(
  input  logic [FLIT_WIDTH-1:0]       flit,
  input  logic [4:0]                  dest_entry,
  input  logic [4:0]                  inter_entry,
  input  logic [4:0]                  draw_entry,
  input  logic [5:0]                  draw_group,
  input  logic [CONGESTION_WIDTH-1:0] congestion,
  input  logic [5:0]                  own_group,
  input  logic [2:0]                  own_router,
  input  logic [1:0]                  route_mode,
  output logic                        routable,
  output logic [5:0]                  route,
  output logic [22:0]                 header
);

  logic [5:0] dest_group;
  logic [2:0] dest_router;
  logic [1:0] dest_terminal;
  logic [5:0] inter_group;
  logic [1:0] phase;
  logic [1:0] global_hops;
  logic [1:0] local_hops;
  logic [1:0] arrival_vc;

  assign dest_group = flit[HDR_DEST_GROUP_LSB +: 6];
  assign dest_router = flit[HDR_DEST_ROUTER_LSB +: 3];
  assign dest_terminal = flit[HDR_DEST_TERMINAL_LSB +: 2];
  assign inter_group = flit[HDR_INTER_GROUP_LSB +: 6];
  assign phase = flit[HDR_PHASE_LSB +: 2];
  assign global_hops = flit[HDR_GLOBAL_HOPS_LSB +: 2];
  assign local_hops = flit[HDR_LOCAL_HOPS_LSB +: 2];
  assign arrival_vc = flit[CTRL_VC_LSB +: 2];

  // Find the target group
  logic reached;
  logic toward_inter;
  logic at_home;

  assign reached = (phase == PHASE_VALIANT) && (inter_group == own_group);
  assign toward_inter = (phase == PHASE_VALIANT) && !reached;
  assign at_home = !toward_inter && (dest_group == own_group);

  // Compare every port's level against the Valiant port's level
  // This runs beside the destination lookup, which then only selects one bit.
  logic [2:0]       valiant_level;
  logic [4:0]       valiant_bound;
  logic [PORTS-1:0] minimal_worse;

  assign valiant_level = congestion[3 * draw_entry[3:0] +: 3];
  assign valiant_bound = {1'b0, valiant_level, 1'b0} + 5'(PAR_THRESHOLD);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign minimal_worse[p] = ({2'b00, congestion[3 * p +: 3]} >= valiant_bound);
  end

  // Decide on a Valiant diversion
  logic par_allowed;
  logic draw_legal;
  logic prefer_valiant;
  logic divert;

  assign par_allowed = (phase == PHASE_MINIMAL)
                    && (global_hops == 2'd0)
                    && (local_hops <= 2'd1)
                    && (dest_group != own_group)
                    && dest_entry[4];
  assign draw_legal = draw_entry[4]
                   && (draw_group != own_group)
                   && (draw_group != dest_group);
  assign prefer_valiant = (route_mode == MODE_VALIANT)
                       || ((route_mode == MODE_ADAPTIVE) && minimal_worse[dest_entry[3:0]]);
  assign divert = par_allowed && draw_legal && prefer_valiant;

  // Derive route bits and hop counts of one port
  function automatic logic [9:0] hop_through(input logic [3:0] port,
                                             input logic [1:0] vc,
                                             input logic [1:0] global_count,
                                             input logic [1:0] local_count);
    logic [1:0] output_vc;
    logic [1:0] next_global;
    logic [1:0] next_local;

    output_vc = (global_count == 2'd0) ? 2'd0 : 2'd1;
    next_global = (global_count == 2'd3) ? 2'd3 : global_count + 2'd1;
    next_local = 2'd0;
    if (port_is_terminal(port)) begin
      output_vc = vc;
      next_global = global_count;
      next_local = local_count;
    end else if (port_is_local(port)) begin
      if (global_count == 2'd0) begin
        output_vc = (local_count == 2'd0) ? 2'd0 : 2'd1;
      end else begin
        output_vc = (global_count == 2'd1) ? 2'd2 : 2'd3;
      end
      next_global = global_count;
      next_local = (local_count == 2'd3) ? 2'd3 : local_count + 2'd1;
    end
    return {port[2:1], port[3], port[0], output_vc, next_local, next_global};
  endfunction

  // Route the fixed path and the Valiant path side by side
  logic [2:0] local_index;
  logic [3:0] home_port;
  logic [3:0] steady_port;
  logic [9:0] steady_hop;
  logic [9:0] valiant_hop;
  logic [9:0] chosen_hop;

  assign local_index = dest_router - own_router - 3'd1;
  assign home_port = (dest_router == own_router) ? (PORT_TERMINAL0 + {2'b00, dest_terminal})
                                                 : (PORT_LOCAL0 | {1'b0, local_index});

  always_comb begin
    if (at_home) begin
      steady_port = home_port;
    end else if (toward_inter) begin
      steady_port = inter_entry[3:0];
    end else begin
      steady_port = dest_entry[3:0];
    end
  end

  assign steady_hop = hop_through(steady_port, arrival_vc, global_hops, local_hops);
  assign valiant_hop = hop_through(draw_entry[3:0], arrival_vc, global_hops, local_hops);
  assign chosen_hop = divert ? valiant_hop : steady_hop;

  // Keep the diversion out of this term, since it already needs a valid destination entry.
  assign routable = at_home || (toward_inter ? inter_entry[4] : dest_entry[4]);

  // Update the header
  logic [1:0] next_phase;
  logic [5:0] next_inter_group;

  always_comb begin
    next_phase = phase;
    next_inter_group = inter_group;
    if (divert) begin
      next_phase = PHASE_VALIANT;
      next_inter_group = draw_group;
    end else if (reached) begin
      next_phase = PHASE_FINAL;
    end
  end

  assign route = chosen_hop[9:4];
  assign header = {chosen_hop[3:0], next_phase, next_inter_group,
                   dest_terminal, dest_router, dest_group};

endmodule
