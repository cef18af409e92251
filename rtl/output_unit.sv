// Output unit

module output_unit
  import router_pkg::*;
#(
  localparam int SOURCES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          port_enable,
  input  logic                          link_up,
  input  logic [SOURCES-1:0]            col_valid,
  input  logic [SOURCES*FLIT_WIDTH-1:0] col_flit,
  output logic [SOURCES-1:0]            col_credit_valid,
  output logic [2*SOURCES-1:0]          col_credit_vc,
  output logic                          out_valid,
  output logic [FLIT_WIDTH-1:0]         out_flit,
  input  logic                          out_credit_valid,
  input  logic [1:0]                    out_credit_vc,
  output logic [2:0]                    occupancy_level,
  output logic [2:0]                    credit_level,
  output logic                          count_out,
  output logic                          count_discard
);

  // Lane l = 4s + w holds the flits of source row s on output VC w
  localparam int LANES = SOURCES * VCS;
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);
  localparam int TOTAL_WIDTH = $clog2(LANES * BUFFER_DEPTH + 1);

  // Register the port state
  logic port_up;
  logic ready;
  logic link_up_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up <= 1'b0;
      ready <= 1'b0;
      link_up_before <= 1'b0;
    end else begin
      port_up <= port_enable && link_up;
      ready <= port_enable;
      link_up_before <= link_up;
    end
  end

  // Column buffer lanes
  logic [LANES-1:0]      lane_pop;
  logic [LANES-1:0]      lane_valid;
  logic [FLIT_WIDTH-1:0] lane_flit [LANES];
  logic [LANES-1:0]      lane_head;
  logic [LANES-1:0]      lane_tail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int S = l / VCS;
    localparam int W = l % VCS;

    output_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (col_valid[S] && col_flit[S*FLIT_WIDTH + CTRL_VC_LSB +: 2] == 2'(W)),
      .write_flit (col_flit[S*FLIT_WIDTH +: FLIT_WIDTH]),
      .pop        (lane_pop[l]),
      .front_valid(lane_valid[l]),
      .front_flit (lane_flit[l])
    );

    assign lane_head[l] = lane_flit[l][CTRL_HEAD];
    assign lane_tail[l] = lane_flit[l][CTRL_TAIL];
  end

  // Downstream credits and VC holds
  logic [COUNT_WIDTH-1:0] credit_count [VCS];
  logic [VCS-1:0]         credit_ready;
  logic [LANES-1:0]       lane_holds;
  logic [LANES-1:0]       lane_drop;
  logic [VCS-1:0]         vc_held;

  for (genvar w = 0; w < VCS; w++) begin : g_vc_state
    assign credit_ready[w] = credit_count[w] != '0;
    assign vc_held[w] = lane_holds[w] || lane_holds[VCS+w];
  end

  // Discard for a down port or a dropped packet, one flit per source row
  logic [LANES-1:0]   discard_request;
  logic [LANES-1:0]   discard_grant;
  logic [SOURCES-1:0] discard_any;
  logic [SOURCES-1:0] discard_tail;
  logic [SOURCES-1:0] discard_go;
  logic               discard_turn;

  assign discard_request = lane_valid & (lane_drop | {LANES{!port_up}});

  for (genvar s = 0; s < SOURCES; s++) begin : g_discard
    logic [1:0] unused_index;

    rr_arbiter #(
      .N(VCS)
    ) u_discard_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (discard_request[VCS*s +: VCS]),
      .advance    (discard_go[s]),
      .grant      (discard_grant[VCS*s +: VCS]),
      .grant_index(unused_index),
      .any_grant  (discard_any[s])
    );

    assign discard_tail[s] = (discard_grant[VCS*s +: VCS] & lane_tail[VCS*s +: VCS]) != '0;
  end

  // Let one tail a cycle through, so that every discarded packet gets its own count pulse
  logic tail_conflict;

  assign tail_conflict = discard_tail[0] && discard_tail[1];
  assign discard_go[0] = discard_any[0] && !(tail_conflict && discard_turn);
  assign discard_go[1] = discard_any[1] && !(tail_conflict && !discard_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_turn <= 1'b0;
    end else if (tail_conflict) begin
      discard_turn <= !discard_turn;
    end
  end

  // Find the lanes that may send. A source row that is discarding sends nothing, so that it returns at most
  // one column credit a cycle.
  logic [LANES-1:0] send_request;

  for (genvar l = 0; l < LANES; l++) begin : g_send_request
    localparam int S = l / VCS;
    localparam int W = l % VCS;

    assign send_request[l] = port_up && lane_valid[l] && !lane_drop[l] && !discard_any[S] && credit_ready[W]
                             && (lane_holds[l] || (!vc_held[W] && lane_head[l]));
  end

  // Pick one lane to send
  logic [LANES-1:0]      send_grant;
  logic                  send_any;
  logic [2:0]            unused_send_index;
  logic [FLIT_WIDTH-1:0] send_flit;

  rr_arbiter #(
    .N(LANES)
  ) u_send_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (send_request),
    .advance    (1'b1),
    .grant      (send_grant),
    .grant_index(unused_send_index),
    .any_grant  (send_any)
  );

  always_comb begin
    send_flit = '0;
    for (int l = 0; l < LANES; l++) begin
      send_flit = send_flit | ({FLIT_WIDTH{send_grant[l]}} & lane_flit[l]);
    end
  end

  // Pop sent and discarded flits
  logic [LANES-1:0] discard_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign discard_pop[l] = discard_grant[l] && discard_go[l/VCS];
    assign lane_pop[l] = send_grant[l] || discard_pop[l];
  end

  // Pop at most one flit a cycle from each source row
  logic [SOURCES-1:0] source_pop;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source_pop
    assign source_pop[s] = lane_pop[VCS*s +: VCS] != '0;

    one_pop_per_source: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(lane_pop[VCS*s +: VCS]));
  end

  // Drive the link
  // The port-up register lags the pins by a cycle, so the pins also gate the flit that leaves. A flit stopped
  // there is dropped like a discarded one, and the lane's drop flag takes the rest of its packet.
  logic link_open;
  logic send_stopped;

  assign link_open = link_up && port_enable;
  assign send_stopped = send_any && !link_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count_out <= 1'b0;
    end else begin
      out_valid <= send_any && link_open;
      count_out <= send_any && link_open;
    end
  end

  always_ff @(posedge clk) begin
    out_flit <= send_flit;
  end

  // Hold the downstream VC from head to tail, and drop the rest of a cut packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_holds <= '0;
      lane_drop <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (!port_up) begin
          lane_holds[l] <= 1'b0;
        end else if (send_grant[l]) begin
          lane_holds[l] <= !lane_tail[l] && (lane_head[l] || lane_holds[l]);
        end

        if (discard_pop[l]) begin
          lane_drop[l] <= !lane_tail[l];
        end else if (!port_up && lane_holds[l]) begin
          lane_drop[l] <= 1'b1;
        end
      end
    end
  end

  // Register the returned credits at the link pins
  // A credit then counts one cycle after it arrives, which keeps the pins off the counters' paths.
  logic       returned_valid;
  logic [1:0] returned_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= out_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_vc <= out_credit_vc;
  end

  // Count downstream credits
  logic credit_clear;

  assign credit_clear = !ready || (link_up_before && !link_up);

  for (genvar w = 0; w < VCS; w++) begin : g_credit
    logic credit_return;
    logic send;

    assign credit_return = returned_valid && returned_vc == 2'(w);
    assign send = send_grant[w] || send_grant[VCS+w];

    always_ff @(posedge clk) begin
      if (!rst_n || credit_clear) begin
        credit_count[w] <= '0;
      end else if (credit_return && !send) begin
        if (credit_count[w] != COUNT_WIDTH'(BUFFER_DEPTH)) begin
          credit_count[w] <= credit_count[w] + 1'b1;
        end
      end else if (send && !credit_return) begin
        credit_count[w] <= credit_count[w] - 1'b1;
      end
    end

    no_credit_beyond_depth: assert property (@(posedge clk) disable iff (!rst_n)
      credit_return && !send && !credit_clear |-> credit_count[w] != COUNT_WIDTH'(BUFFER_DEPTH));

    credit_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
      credit_count[w] <= COUNT_WIDTH'(BUFFER_DEPTH));

    send_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
      send |-> credit_count[w] != '0);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    head_takes_free_vc: assert property (@(posedge clk) disable iff (!rst_n)
      send_grant[l] && lane_head[l] |-> !vc_held[l%VCS]);

    body_follows_hold: assert property (@(posedge clk) disable iff (!rst_n)
      send_grant[l] && !lane_head[l] |-> lane_holds[l]);
  end

  one_holder_per_vc: assert property (@(posedge clk) disable iff (!rst_n)
    (lane_holds[VCS-1:0] & lane_holds[LANES-1:VCS]) == '0);

  // Return column buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_credit_valid <= '0;
      col_credit_vc <= '0;
      count_discard <= 1'b0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        col_credit_valid[s] <= source_pop[s];
        col_credit_vc[2*s +: 2] <= '0;
        for (int w = 0; w < VCS; w++) begin
          if (lane_pop[VCS*s+w]) begin
            col_credit_vc[2*s +: 2] <= 2'(w);
          end
        end
      end
      count_discard <= (discard_go & discard_tail) != '0 || (send_stopped && send_flit[CTRL_TAIL]);
    end
  end

  // Count the flits held
  // The arrivals and the late pops only pick one of five sums that are ready from the register.
  logic [TOTAL_WIDTH-1:0] flits_held;
  logic [TOTAL_WIDTH-1:0] held_moved [5];
  logic [2:0]             held_step;

  for (genvar step = 0; step < 5; step++) begin : g_held_moved
    assign held_moved[step] = flits_held + TOTAL_WIDTH'(step) - TOTAL_WIDTH'(2);
  end

  assign held_step = 3'd2 + 3'(col_valid[0]) + 3'(col_valid[1]) - 3'(source_pop[0]) - 3'(source_pop[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flits_held <= '0;
    end else begin
      flits_held <= held_moved[held_step];
    end
  end

  // Report the congestion levels
  logic [TOTAL_WIDTH-1:0] credits_held;
  logic [TOTAL_WIDTH-1:0] credits_missing;
  logic [TOTAL_WIDTH-1:0] occupancy_steps;
  logic [TOTAL_WIDTH:0]   credit_steps;

  always_comb begin
    credits_held = '0;
    for (int w = 0; w < VCS; w++) begin
      credits_held = credits_held + TOTAL_WIDTH'(credit_count[w]);
    end
  end

  assign occupancy_steps = flits_held / TOTAL_WIDTH'(BUFFER_DEPTH);
  assign credits_missing = TOTAL_WIDTH'(VCS * BUFFER_DEPTH) - credits_held;
  assign credit_steps = {credits_missing, 1'b0} / (TOTAL_WIDTH+1)'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_level <= '0;
      credit_level <= '0;
    end else begin
      occupancy_level <= (occupancy_steps > 7) ? 3'd7 : occupancy_steps[2:0];
      credit_level <= (credit_steps > 7) ? 3'd7 : credit_steps[2:0];
    end
  end

endmodule
