diff -ru a/rtl/input_unit.sv b/rtl/input_unit.sv
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -98,11 +98,29 @@
   assign accept = link_valid && port_up;
 
   // Draw an intermediate group
+  // Each router number has its own primitive polynomial and the own group is added into each step. Both reach
+  // only bits 15:6, so that the draw index, bits 5:0 of the next value, stays a wire.
   logic [15:0] seed;
+  logic [15:0] feedback;
+  logic [15:0] group_mix;
   logic [15:0] random;
   logic [15:0] random_next;
 
   assign seed = {port_number, ~port_number, port_number, 4'b0001};
+  assign group_mix = {1'b0, own_group, 9'b0};
+
+  always_comb begin
+    case (own_router)
+      3'd0: feedback = 16'hb400;
+      3'd1: feedback = 16'h8540;
+      3'd2: feedback = 16'h8580;
+      3'd3: feedback = 16'h8940;
+      3'd4: feedback = 16'h9840;
+      3'd5: feedback = 16'h9c00;
+      3'd6: feedback = 16'ha140;
+      default: feedback = 16'ha440;
+    endcase
+  end
 
   lfsr #(
     .WIDTH(16)
@@ -110,6 +128,8 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .seed      (seed),
+    .feedback  (feedback),
+    .mix       (group_mix),
     .value     (random),
     .next_value(random_next)
   );
diff -ru a/rtl/lfsr.sv b/rtl/lfsr.sv
--- a/rtl/lfsr.sv
+++ b/rtl/lfsr.sv
@@ -1,18 +1,36 @@
 // Pseudo-random generator
 
 module lfsr #(
-  parameter int                WIDTH = 16,
-  parameter logic [WIDTH-1:0]  TAPS = 16'hb400
+  parameter int WIDTH = 16
 ) (
   input  logic             clk,
   input  logic             rst_n,
   input  logic [WIDTH-1:0] seed,
+  input  logic [WIDTH-1:0] feedback,
+  input  logic [WIDTH-1:0] mix,
   output logic [WIDTH-1:0] value,
   output logic [WIDTH-1:0] next_value
 );
 
-  // Step a Galois register every cycle
-  assign next_value = {1'b0, value[WIDTH-1:1]} ^ (value[0] ? TAPS : '0);
+  // Step a Galois register every cycle, with the mix word added
+  logic [WIDTH-1:0] stepped;
+
+  assign stepped = {1'b0, value[WIDTH-1:1]} ^ (value[0] ? feedback : '0) ^ mix;
+
+  // Leave the fixed point of the step by flipping the top bit
+  // A mix word that changes in mid-run can leave the register on the one value that steps to itself. The
+  // compare is written per pair of neighbouring bits, which keeps it off the step's own XOR.
+  logic [WIDTH-1:0] same;
+  logic             fixed;
+
+  for (genvar bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin : g_same
+    assign same[bit_index] = (value[bit_index] ^ value[bit_index + 1])
+                          == ((value[0] & feedback[bit_index]) ^ mix[bit_index]);
+  end
+  assign same[WIDTH-1] = value[WIDTH-1] == ((value[0] & feedback[WIDTH-1]) ^ mix[WIDTH-1]);
+  assign fixed = &same;
+
+  assign next_value = stepped ^ (fixed ? {1'b1, {(WIDTH - 1){1'b0}}} : '0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
