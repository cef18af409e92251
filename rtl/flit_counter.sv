// Flit counter

module flit_counter #(
  parameter int AMOUNT_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  input  logic                    write,
  input  logic [31:0]             write_data,
  output logic [31:0]             value
);

  // Take a write over the amount of its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (write) begin
      value <= write_data;
    end else begin
      value <= value + 32'(amount);
    end
  end

endmodule
