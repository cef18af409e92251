// Subswitch

module subswitch
  import router_pkg::*;
#(
  localparam int ENTRY_WIDTH = FLIT_WIDTH + 4,
  localparam int LANES = ROW_INPUTS * VCS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0]         lane_entry,
  input  logic [LANES*COLUMN_OUTPUTS-1:0]      lane_output,
  input  logic [LANES*VCS-1:0]                 lane_vc,
  output logic [LANES-1:0]                     lane_pop,
  input  logic [COLUMN_OUTPUTS-1:0]            col_credit_valid,
  input  logic [2*COLUMN_OUTPUTS-1:0]          col_credit_vc,
  output logic [COLUMN_OUTPUTS-1:0]            col_valid,
  output logic [COLUMN_OUTPUTS*FLIT_WIDTH-1:0] col_flit,
  output logic [ROW_INPUTS-1:0]                row_credit_valid,
  output logic [2*ROW_INPUTS-1:0]              row_credit_vc
);

  // Target t = 4k + w is output VC w of column output k
  localparam int TARGETS = COLUMN_OUTPUTS * VCS;
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // Credit and hold state
  logic [COUNT_WIDTH-1:0] credit_count [TARGETS];
  logic [TARGETS-1:0]     credit_ready;
  logic [TARGETS-1:0]     target_held;
  logic [LANES-1:0]       lane_holds;

  // Lane fields, lane l = 4j + v, with the target decoded by the row buffer
  logic [3:0]                lane_target [LANES];
  logic [VCS-1:0]            lane_vc_select [LANES];
  logic [COLUMN_OUTPUTS-1:0] lane_output_select [LANES];
  logic [LANES-1:0]          lane_head;
  logic [LANES-1:0]          lane_tail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_field
    assign lane_target[l] = lane_entry[l*ENTRY_WIDTH + FLIT_WIDTH +: 4];
    assign lane_head[l] = lane_entry[l*ENTRY_WIDTH + CTRL_HEAD];
    assign lane_tail[l] = lane_entry[l*ENTRY_WIDTH + CTRL_TAIL];
    assign lane_vc_select[l] = lane_vc[l*VCS +: VCS];
    assign lane_output_select[l] = lane_output[l*COLUMN_OUTPUTS +: COLUMN_OUTPUTS];
  end

  // Find the eligible lanes
  logic [TARGETS-1:0] target_open;
  logic [LANES-1:0]   lane_eligible;

  assign target_open = credit_ready & ~target_held;

  function automatic logic target_state(input logic [COLUMN_OUTPUTS-1:0] output_select,
                                        input logic [VCS-1:0] vc_select, input logic [TARGETS-1:0] state);
    target_state = 1'b0;
    for (int k = 0; k < COLUMN_OUTPUTS; k++) begin
      for (int w = 0; w < VCS; w++) begin
        target_state = target_state | (output_select[k] & vc_select[w] & state[VCS*k+w]);
      end
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_eligible
    assign lane_eligible[l] = lane_valid[l] && (lane_holds[l] ? target_state(lane_output_select[l], lane_vc_select[l], credit_ready)
                                                              : target_state(lane_output_select[l], lane_vc_select[l], target_open));
  end

  // Pick a VC in every row input
  logic [LANES-1:0]          vc_grant;
  logic [1:0]                vc_index [ROW_INPUTS];
  logic [ROW_INPUTS-1:0]     row_offered;
  logic [ROW_INPUTS-1:0]     row_granted;
  logic [COLUMN_OUTPUTS-1:0] col_request [ROW_INPUTS];
  logic [VCS-1:0]            pick_vc [ROW_INPUTS];
  logic [VCS-1:0]            pick_vc_open [ROW_INPUTS];
  logic [ENTRY_WIDTH-1:0]    row_entry [ROW_INPUTS];

  for (genvar j = 0; j < ROW_INPUTS; j++) begin : g_row
    rr_arbiter #(
      .N(VCS)
    ) u_vc_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (lane_eligible[VCS*j +: VCS]),
      .advance    (row_granted[j]),
      .grant      (vc_grant[VCS*j +: VCS]),
      .grant_index(vc_index[j]),
      .any_grant  (row_offered[j])
    );

    // Steer the picked lane to its column output, and note its output VC and whether the VC stays held
    always_comb begin
      col_request[j] = '0;
      pick_vc[j] = '0;
      pick_vc_open[j] = '0;
      for (int v = 0; v < VCS; v++) begin
        col_request[j] = col_request[j] | ({COLUMN_OUTPUTS{vc_grant[VCS*j+v]}} & lane_output_select[VCS*j+v]);
        pick_vc[j] = pick_vc[j] | ({VCS{vc_grant[VCS*j+v]}} & lane_vc_select[VCS*j+v]);
        pick_vc_open[j] = pick_vc_open[j] | ({VCS{vc_grant[VCS*j+v] && !lane_tail[VCS*j+v]}} & lane_vc_select[VCS*j+v]);
      end
    end

    // Select the picked entry with the one-hot grant
    always_comb begin
      row_entry[j] = '0;
      for (int v = 0; v < VCS; v++) begin
        row_entry[j] = row_entry[j] | ({ENTRY_WIDTH{vc_grant[VCS*j+v]}} & lane_entry[(VCS*j+v)*ENTRY_WIDTH +: ENTRY_WIDTH]);
      end
    end
  end

  // Pick a row input at every column output
  logic [ROW_INPUTS-1:0]     col_grant [COLUMN_OUTPUTS];
  logic [COLUMN_OUTPUTS-1:0] col_any;
  logic [VCS-1:0]            col_send [COLUMN_OUTPUTS];
  logic [VCS-1:0]            col_open [COLUMN_OUTPUTS];

  for (genvar k = 0; k < COLUMN_OUTPUTS; k++) begin : g_column
    logic [ROW_INPUTS-1:0] request;
    logic [2:0]            unused_index;

    for (genvar j = 0; j < ROW_INPUTS; j++) begin : g_request
      assign request[j] = col_request[j][k];
    end

    rr_arbiter #(
      .N(ROW_INPUTS)
    ) u_row_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (request),
      .advance    (1'b1),
      .grant      (col_grant[k]),
      .grant_index(unused_index),
      .any_grant  (col_any[k])
    );

    always_comb begin
      col_send[k] = '0;
      col_open[k] = '0;
      for (int j = 0; j < ROW_INPUTS; j++) begin
        col_send[k] = col_send[k] | ({VCS{col_grant[k][j]}} & pick_vc[j]);
        col_open[k] = col_open[k] | ({VCS{col_grant[k][j]}} & pick_vc_open[j]);
      end
    end
  end

  // Pop the granted lanes
  always_comb begin
    row_granted = '0;
    for (int k = 0; k < COLUMN_OUTPUTS; k++) begin
      row_granted = row_granted | col_grant[k];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_pop
    assign lane_pop[l] = vc_grant[l] && row_granted[l/VCS];
  end

  // Register the picked flit of every row input, with its output VC
  // The column channel register is split across the grant: the flit is taken here by the earlier VC grant, and
  // the column grant is registered apart. The lane pops at the same edge, so the flit that leaves is the one granted.
  logic [FLIT_WIDTH-1:0] row_flit [ROW_INPUTS];

  for (genvar j = 0; j < ROW_INPUTS; j++) begin : g_row_flit
    always_ff @(posedge clk) begin
      row_flit[j] <= {row_entry[j][FLIT_WIDTH-1:CTRL_VC_LSB+2],
                      row_entry[j][FLIT_WIDTH +: 2],
                      row_entry[j][CTRL_VC_LSB-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= '0;
    end else begin
      col_valid <= col_any;
    end
  end

  // Launch the column channels
  // Each slice of the flit has its own copy of the column grant, which keeps the load on every grant register small.
  localparam int SLICES = 4;
  localparam int SLICE_WIDTH = FLIT_WIDTH / SLICES;

  for (genvar k = 0; k < COLUMN_OUTPUTS; k++) begin : g_launch
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [ROW_INPUTS-1:0]  launch_grant;
      logic [SLICE_WIDTH-1:0] launch_flit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          launch_grant <= '0;
        end else begin
          launch_grant <= col_grant[k];
        end
      end

      always_comb begin
        launch_flit = '0;
        for (int j = 0; j < ROW_INPUTS; j++) begin
          launch_flit = launch_flit | ({SLICE_WIDTH{launch_grant[j]}} & row_flit[j][slice*SLICE_WIDTH +: SLICE_WIDTH]);
        end
      end

      assign col_flit[k*FLIT_WIDTH + slice*SLICE_WIDTH +: SLICE_WIDTH] = launch_flit;

      grant_matches_valid: assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0(launch_grant) && (launch_grant != '0) == col_valid[k]);
    end
  end

  // Return row buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credit_valid <= '0;
      row_credit_vc <= '0;
    end else begin
      row_credit_valid <= row_granted;
      for (int j = 0; j < ROW_INPUTS; j++) begin
        row_credit_vc[2*j +: 2] <= vc_index[j];
      end
    end
  end

  // Count column buffer credits and hold output VCs
  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    localparam int K = t / VCS;
    localparam int W = t % VCS;

    logic                   send;
    logic                   credit_return;
    logic [COUNT_WIDTH-1:0] count_kept;
    logic [COUNT_WIDTH-1:0] count_spent;

    assign send = col_send[K][W];
    assign credit_return = col_credit_valid[K] && col_credit_vc[2*K +: 2] == 2'(W);

    // Prepare both outcomes ahead of the late grant
    assign count_kept = credit_count[t] + COUNT_WIDTH'(credit_return);
    assign count_spent = count_kept - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[t] <= COUNT_WIDTH'(BUFFER_DEPTH);
        credit_ready[t] <= 1'b1;
        target_held[t] <= 1'b0;
      end else if (send) begin
        credit_count[t] <= count_spent;
        credit_ready[t] <= count_spent != '0;
        target_held[t] <= col_open[K][W];
      end else begin
        credit_count[t] <= count_kept;
        credit_ready[t] <= count_kept != '0;
      end
    end

    credit_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
      credit_count[t] <= COUNT_WIDTH'(BUFFER_DEPTH));

    no_credit_beyond_depth: assert property (@(posedge clk) disable iff (!rst_n)
      credit_return && !send |-> credit_count[t] != COUNT_WIDTH'(BUFFER_DEPTH));

    send_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
      send |-> credit_count[t] != '0);
  end

  // Hold the output VC from head to tail by the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_holds <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_pop[l]) begin
          lane_holds[l] <= !lane_tail[l];
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    head_takes_free_vc: assert property (@(posedge clk) disable iff (!rst_n)
      lane_pop[l] && lane_head[l] |-> !target_held[lane_target[l]] && !lane_holds[l]);

    body_follows_hold: assert property (@(posedge clk) disable iff (!rst_n)
      lane_pop[l] && !lane_head[l] |-> lane_holds[l]);

    hold_matches_target: assert property (@(posedge clk) disable iff (!rst_n)
      lane_holds[l] && lane_valid[l] |-> target_held[lane_target[l]]);
  end

  for (genvar j = 0; j < ROW_INPUTS; j++) begin : g_row_check
    grant_only_offered: assert property (@(posedge clk) disable iff (!rst_n)
      row_granted[j] |-> row_offered[j]);
  end

endmodule
