// Register ring stop

module ring_stop
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Ring
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // Core side, asynchronous
  input  logic                  core_rst_n,
  output logic                  request,
  output logic                  request_write,
  output logic [7:0]            request_address,
  output logic [31:0]           request_data,
  input  logic                  acknowledge,
  input  logic [31:0]           read_data
);

  logic [3:0]            word_hop;
  logic [1:0]            word_status;
  logic [1:0]            word_op;
  logic                  word_passing;
  logic                  word_addressed;
  logic                  busy;
  logic                  accept;
  logic                  start_access;
  logic [RING_WIDTH-1:0] word_out;

  logic                  core_running;
  logic                  acknowledge_seen;
  logic                  releasing;
  logic [2:0]            busy_timer;
  logic                  status_aborted;
  logic                  status_read_valid;
  logic [31:0]           read_data_hold;

  // Synchronize the core reset state and the acknowledge
  synchronizer u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (core_rst_n),
    .data_out(core_running)
  );

  synchronizer u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // Decode the incoming word
  assign word_hop = ring_in_data[RING_HOP_LSB +: 4];
  assign word_status = ring_in_data[RING_STATUS_LSB +: 2];
  assign word_op = ring_in_data[RING_OP_LSB +: 2];

  assign word_passing = ring_in_valid && word_status == RING_STATUS_REQUEST && word_hop != 4'd0;
  assign word_addressed = ring_in_valid && word_status == RING_STATUS_REQUEST && word_hop == 4'd0;

  assign busy = busy_timer != '0 || request || releasing || !core_running;
  assign accept = word_addressed && !busy;
  assign start_access = accept && (word_op == RING_OP_WRITE || word_op == RING_OP_READ);

  // Build the outgoing word
  always_comb begin
    word_out = ring_in_data;
    if (word_passing) begin
      word_out[RING_HOP_LSB +: 4] = word_hop - 4'd1;
    end
    if (word_addressed && busy) begin
      word_out[RING_STATUS_LSB +: 2] = RING_STATUS_BUSY;
    end
    if (accept) begin
      word_out[RING_STATUS_LSB +: 2] = RING_STATUS_ACCEPTED;
    end
    if (accept && word_op == RING_OP_FETCH) begin
      word_out[RING_ADDR_LSB +: 8] = {6'b0, status_read_valid, status_aborted};
      word_out[31:0] = read_data_hold;
    end
  end

  // Pass every word on after one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= word_out;
  end

  // Hold the access fields while the request stands
  always_ff @(posedge clk) begin
    if (start_access) begin
      request_write <= word_op == RING_OP_WRITE;
      request_address <= ring_in_data[RING_ADDR_LSB +: 8];
      request_data <= ring_in_data[31:0];
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (start_access) begin
      request <= 1'b1;
    end else if (request && (!core_running || acknowledge_seen)) begin
      request <= 1'b0;
      releasing <= 1'b1;
    end else if (releasing && !acknowledge_seen) begin
      releasing <= 1'b0;
    end
  end

  // Keep the stop busy for the rest of the access spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_timer <= '0;
    end else if (start_access) begin
      busy_timer <= 3'(RING_ACCESS_SPACING - 1);
    end else if (busy_timer != '0) begin
      busy_timer <= busy_timer - 3'd1;
    end
  end

  // Record the access status and the read result
  // A core reset seen in the same cycle as the acknowledge still cancels the access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_aborted <= 1'b0;
      status_read_valid <= 1'b0;
      read_data_hold <= '0;
    end else if (start_access) begin
      status_aborted <= 1'b0;
      status_read_valid <= 1'b0;
    end else if (request && !core_running) begin
      status_aborted <= 1'b1;
    end else if (request && acknowledge_seen && !request_write) begin
      status_read_valid <= 1'b1;
      read_data_hold <= read_data;
    end
  end

  // Check the handshake against the busy time
  held_request : assert property (@(posedge clk) disable iff (!rst_n)
    request && $past(request) |-> $stable({request_write, request_address, request_data}));

  handshake_in_time : assert property (@(posedge clk) disable iff (!rst_n)
    core_running && busy_timer == '0 |-> !request && !releasing);

endmodule
