// Input unit

module input_unit
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  port_number,
  input  logic        port_enable,
  input  logic        link_up,
  input  logic        in_valid,
  input  logic [71:0] in_flit,
  output logic        in_credit_valid,
  output logic [1:0]  in_credit_vc,
  output logic        row_valid,
  output logic [71:0] row_flit,
  output logic [1:0]  row_column,
  output logic [1:0]  row_output,
  output logic [1:0]  row_vc,
  input  logic [3:0]  row_credit_valid,
  input  logic [7:0]  row_credit_vc,
  input  logic [47:0] congestion,
  input  logic        table_write,
  input  logic [5:0]  table_index,
  input  logic [4:0]  table_entry,
  input  logic [5:0]  read_index,
  output logic [4:0]  read_entry,
  input  logic [5:0]  own_group,
  input  logic [2:0]  own_router,
  input  logic [1:0]  route_mode,
  output logic        count_in,
  output logic        count_discard
);

  localparam int ROUTE_WIDTH = 6;
  localparam int ENTRY_WIDTH = FLIT_WIDTH + ROUTE_WIDTH;
  localparam int COLUMNS = 4;
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDITS = CREDIT_WIDTH'(BUFFER_DEPTH);
  localparam logic [FLIT_WIDTH-1:0] ABORT_FLIT = (FLIT_WIDTH'(1) << CTRL_TAIL) | (FLIT_WIDTH'(1) << CTRL_ABORT);

  // Decode each half of a group number to one of eight lines
  function automatic logic [15:0] predecode(input logic [5:0] group);
    return {8'(1) << group[5:3], 8'(1) << group[2:0]};
  endfunction

  // Register the port state and the link input
  logic                  port_up;
  logic                  port_was_up;
  logic                  link_valid;
  logic                  link_clk;
  logic [FLIT_WIDTH-1:0] link_flit;
  logic [15:0]           link_dest_select;
  logic [15:0]           link_inter_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_up <= 1'b0;
      port_was_up <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      port_up <= port_enable && link_up;
      port_was_up <= port_up;
      link_valid <= in_valid && port_up;
    end
  end

  clock_gate u_link_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  // Predecode the table indexes of a head flit on the way in
  // Each half of an index is decoded to eight lines, which keeps the pins one gate from a register and
  // leaves stage 2 a single AND ahead of the table read.
  always_ff @(posedge link_clk) begin
    link_flit <= in_flit;
    link_dest_select <= predecode(in_flit[HDR_DEST_GROUP_LSB +: 6]);
    link_inter_select <= predecode(in_flit[HDR_INTER_GROUP_LSB +: 6]);
  end

  // Empty the buffers in the first cycle that the port is down
  logic flush;

  assign flush = port_was_up && !port_up;

  // Decode the arriving flit
  logic [1:0] link_vc;
  logic       link_head;
  logic       link_tail;
  logic       accept;

  assign link_vc = link_flit[CTRL_VC_LSB +: 2];
  assign link_head = link_flit[CTRL_HEAD];
  assign link_tail = link_flit[CTRL_TAIL];
  assign accept = link_valid && port_up;

  // Draw an intermediate group
  logic [15:0] seed;
  logic [15:0] random;
  logic [15:0] random_next;

  assign seed = {port_number, ~port_number, port_number, 4'b0001};

  lfsr #(
    .WIDTH(16)
  ) u_lfsr (
    .clk       (clk),
    .rst_n     (rst_n),
    .seed      (seed),
    .value     (random),
    .next_value(random_next)
  );

  // Look up the table
  logic [4:0] dest_entry;
  logic [4:0] inter_entry;
  logic [4:0] draw_entry;

  destination_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (table_write),
    .write_index (table_index),
    .write_entry (table_entry),
    .dest_select (link_dest_select),
    .dest_entry  (dest_entry),
    .inter_select(link_inter_select),
    .inter_entry (inter_entry),
    .draw_index  (random_next[5:0]),
    .draw_entry  (draw_entry),
    .read_index  (read_index),
    .read_entry  (read_entry)
  );

  // Route a head flit
  logic                   routable;
  logic [ROUTE_WIDTH-1:0] head_route;
  logic [22:0]            head_header;

  route_head u_route (
    .flit       (link_flit),
    .dest_entry (dest_entry),
    .inter_entry(inter_entry),
    .draw_entry (draw_entry),
    .draw_group (random[5:0]),
    .congestion (congestion),
    .own_group  (own_group),
    .own_router (own_router),
    .route_mode (route_mode),
    .routable   (routable),
    .route      (head_route),
    .header     (head_header)
  );

  // Register the row credits at the unit
  // The row credit pins sit at the far side of the tile, so a returned credit is counted one cycle late.
  logic [COLUMNS-1:0]   returned_valid;
  logic [2*COLUMNS-1:0] returned_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= '0;
    end else begin
      returned_valid <= row_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_vc <= row_credit_vc;
  end

  // Declare the per-VC state
  logic [VCS-1:0]         arrive;
  logic [VCS-1:0]         keep;
  logic [VCS-1:0]         discard;
  logic [VCS-1:0]         write;
  logic [VCS-1:0]         discarding;
  logic [VCS-1:0]         cut;
  logic [VCS-1:0]         empty;
  logic [VCS-1:0]         pop;
  logic [VCS-1:0]         launch_request;
  logic [VCS-1:0]         open;
  logic [VCS-1:0]         open_next;
  logic [VCS-1:0]         credit_ready;
  logic [VCS-1:0]         credit_request;
  logic [VCS-1:0]         credit_grant;
  logic [ROUTE_WIDTH-1:0] body_route [VCS];
  logic [ROUTE_WIDTH-1:0] open_route [VCS];
  logic [ENTRY_WIDTH-1:0] front [VCS];
  logic [1:0]             front_column [VCS];
  logic [VCS-1:0]         lane_ready [COLUMNS];

  // Select the buffer write data
  logic [ROUTE_WIDTH-1:0] link_route;
  logic [FLIT_WIDTH-1:0]  write_flit;

  assign link_route = link_head ? head_route : body_route[link_vc];

  always_comb begin
    if (cut != '0) begin
      write_flit = ABORT_FLIT;
    end else if (link_head) begin
      write_flit = {link_flit[FLIT_WIDTH-1:23], head_header};
    end else begin
      write_flit = link_flit;
    end
  end

  for (genvar vc = 0; vc < VCS; vc++) begin : g_vc

    // Accept, keep or discard the arriving flit
    assign arrive[vc] = accept && (link_vc == 2'(vc));
    assign keep[vc] = link_head ? routable : !discarding[vc];
    assign discard[vc] = arrive[vc] && !keep[vc];
    assign write[vc] = (arrive[vc] && keep[vc]) || cut[vc];

    always_ff @(posedge clk) begin
      if (!rst_n || !port_up) begin
        discarding[vc] <= 1'b0;
      end else if (arrive[vc]) begin
        discarding[vc] <= !link_tail && (link_head ? !routable : discarding[vc]);
      end
    end

    // Hold the route of the packet for its body flits
    always_ff @(posedge clk) begin
      if (arrive[vc] && link_head) begin
        body_route[vc] <= head_route;
      end
    end

    // Buffer the flit with its route
    // The vc field is written as a constant because a buffer only holds its own VC.
    logic [ROUTE_WIDTH-1:0] write_route;
    logic [ENTRY_WIDTH-1:0] write_data;
    logic [CREDIT_WIDTH-1:0] fill;

    assign write_route = cut[vc] ? open_route[vc] : link_route;
    assign write_data = {write_route,
                         write_flit[FLIT_WIDTH-1:CTRL_VC_LSB+2],
                         2'(vc),
                         write_flit[CTRL_VC_LSB-1:0]};

    flit_fifo #(
      .WIDTH(ENTRY_WIDTH),
      .DEPTH(BUFFER_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flush     (flush),
      .write     (write[vc]),
      .write_data(write_data),
      .read      (pop[vc]),
      .read_data (front[vc]),
      .empty     (empty[vc]),
      .count     (fill)
    );

    buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(write[vc] && !pop[vc] && fill == CREDIT_WIDTH'(BUFFER_DEPTH)));

    // Request a launch when the row buffer lane has a credit
    logic front_head;
    logic front_tail;

    assign front_column[vc] = front[vc][ENTRY_WIDTH-1 -: 2];
    assign front_head = front[vc][CTRL_HEAD];
    assign front_tail = front[vc][CTRL_TAIL];
    assign launch_request[vc] = !empty[vc] && !flush && lane_ready[front_column[vc]][vc];

    // Track the open packet and its route for an aborted tail
    always_comb begin
      open_next[vc] = open[vc];
      if (pop[vc] && front_tail) begin
        open_next[vc] = 1'b0;
      end else if (pop[vc] && front_head) begin
        open_next[vc] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[vc] <= 1'b0;
        cut[vc] <= 1'b0;
      end else begin
        open[vc] <= open_next[vc];
        cut[vc] <= flush && open[vc];
      end
    end

    always_ff @(posedge clk) begin
      if (pop[vc] && front_head) begin
        open_route[vc] <= front[vc][ENTRY_WIDTH-1 -: ROUTE_WIDTH];
      end
    end

    // Count credits owed upstream
    // A discard is counted one cycle late to keep the table lookup off the counter's path.
    // While the port is down an open packet's aborted tail will take one buffer entry, so its
    // credit is held back until that tail leaves.
    logic                    discarded;
    logic [CREDIT_WIDTH-1:0] pending;
    logic [CREDIT_WIDTH-1:0] pending_base;
    logic [CREDIT_WIDTH-1:0] pending_less;
    logic [CREDIT_WIDTH-1:0] pending_more;
    logic [CREDIT_WIDTH-1:0] pending_next;
    logic                    pending_many;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discarded <= 1'b0;
      end else begin
        discarded <= discard[vc];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= FULL_CREDITS;
      end else if (!port_up) begin
        pending <= FULL_CREDITS - CREDIT_WIDTH'(open_next[vc]);
      end else begin
        pending <= pending_next;
      end
    end

    // Apply the late grant and pop as selects
    assign pending_base = pending + CREDIT_WIDTH'(discarded);
    assign pending_less = pending_base - 1'b1;
    assign pending_more = pending_base + 1'b1;

    always_comb begin
      if (pop[vc] && !credit_grant[vc]) begin
        pending_next = pending_more;
      end else if (credit_grant[vc] && !pop[vc]) begin
        pending_next = pending_less;
      end else begin
        pending_next = pending_base;
      end
    end

    // Keep a registered non-zero flag for the credit pick
    // The count is at least D - 1 while the port is down, so the flag is set then.
    assign pending_many = (pending > CREDIT_WIDTH'(1));

    always_ff @(posedge clk) begin
      if (!rst_n || !port_up) begin
        credit_ready[vc] <= 1'b1;
      end else begin
        credit_ready[vc] <= pop[vc] || discarded || pending_many || (credit_ready[vc] && !credit_grant[vc]);
      end
    end

    credit_flag : assert property (@(posedge clk) disable iff (!rst_n)
      credit_ready[vc] == (pending != '0));

    assign credit_request[vc] = port_up && credit_ready[vc];

    // Count row buffer credits per destination column
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic                    returned;
      logic                    used;
      logic [CREDIT_WIDTH-1:0] credits;
      logic [CREDIT_WIDTH-1:0] credits_held;
      logic [CREDIT_WIDTH-1:0] credits_used;

      assign returned = returned_valid[column] && (returned_vc[2 * column +: 2] == 2'(vc));
      assign used = pop[vc] && (front_column[vc] == 2'(column));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits <= FULL_CREDITS;
        end else begin
          credits <= used ? credits_used : credits_held;
        end
      end

      assign credits_held = credits + CREDIT_WIDTH'(returned);
      assign credits_used = credits_held - 1'b1;

      assign lane_ready[column][vc] = (credits != '0);

      credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
        !(returned && !used && credits == FULL_CREDITS));
    end
  end

  // Pick one VC to launch
  logic                   launch;
  logic                   launch_clk;
  logic [ENTRY_WIDTH-1:0] launch_data;

  rr_arbiter #(
    .N(VCS)
  ) u_launch_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (launch_request),
    .advance    (1'b1),
    .grant      (pop),
    .grant_index(),
    .any_grant  (launch)
  );

  always_comb begin
    launch_data = '0;
    for (int vc = 0; vc < VCS; vc++) begin
      launch_data = launch_data | (front[vc] & {ENTRY_WIDTH{pop[vc]}});
    end
  end

  // Launch onto the row bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= launch;
    end
  end

  clock_gate u_launch_gate (
    .clk        (clk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    row_flit <= launch_data[FLIT_WIDTH-1:0];
    row_column <= launch_data[ENTRY_WIDTH-1 -: 2];
    row_output <= launch_data[ENTRY_WIDTH-3 -: 2];
    row_vc <= launch_data[ENTRY_WIDTH-5 -: 2];
  end

  // Return one credit a cycle upstream
  logic [1:0] credit_vc;
  logic       credit_any;

  rr_arbiter #(
    .N(VCS)
  ) u_credit_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (credit_request),
    .advance    (1'b1),
    .grant      (credit_grant),
    .grant_index(credit_vc),
    .any_grant  (credit_any)
  );

  // Hold back a credit once link_up or port_enable has fallen, because the pending counts are
  // set to D from the next cycle on and the credit would be counted twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_valid <= 1'b0;
      in_credit_vc <= 2'd0;
    end else begin
      in_credit_valid <= credit_any && port_enable && link_up;
      in_credit_vc <= credit_vc;
    end
  end

  // Pulse the flit and discard counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_in <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      count_in <= accept;
      count_discard <= link_tail && (discard != '0);
    end
  end

endmodule
