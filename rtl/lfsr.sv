// Pseudo-random generator

module lfsr #(
  parameter int                WIDTH = 16,
  parameter logic [WIDTH-1:0]  TAPS = 16'hb400
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] seed,
  output logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] next_value
);

  // Step a Galois register every cycle
  assign next_value = {1'b0, value[WIDTH-1:1]} ^ (value[0] ? TAPS : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= seed;
    end else begin
      value <= next_value;
    end
  end

endmodule
