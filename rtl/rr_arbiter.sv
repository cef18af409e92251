// Round-robin arbiter

module rr_arbiter #(
  parameter int N = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [N-1:0]                 request,
  input  logic                         advance,
  output logic [N-1:0]                 grant,
  output logic [(N > 1 ? $clog2(N) : 1)-1:0] grant_index,
  output logic                         any_grant
);

  localparam int INDEX_WIDTH = (N > 1) ? $clog2(N) : 1;

  // One-hot mask of the requesters that rank first
  logic [N-1:0] priority_mask;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  assign masked_request = request & priority_mask;

  // Pick the lowest requester at or above the pointer, else the lowest one
  always_comb begin
    masked_grant = masked_request & (~masked_request + 1'b1);
    plain_grant = request & (~request + 1'b1);
    grant = (masked_request != '0) ? masked_grant : plain_grant;
  end

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_WIDTH'(i);
      end
    end
  end

  assign any_grant = (request != '0);

  // Move the pointer past the granted requester
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && any_grant) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
