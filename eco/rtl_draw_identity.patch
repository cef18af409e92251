diff -ru a/rtl/destination_table.sv b/rtl/destination_table.sv
--- a/rtl/destination_table.sv
+++ b/rtl/destination_table.sv
@@ -14,6 +14,7 @@
   input  logic [15:0]       inter_select,
   output logic [4:0]        inter_entry,
   input  logic [5:0]        draw_index,
+  input  logic              draw_clear,
   output logic [4:0]        draw_entry,
   input  logic [5:0]        read_index,
   output logic [4:0]        read_entry
@@ -65,9 +66,10 @@
 
   // Read the draw entry a cycle ahead
   // A write to the same entry in that cycle is passed on, so that the draw sees the table as the other
-  // ports do.
+  // ports do. The entry is cleared with the generator's restart, so that no draw is legal while the generator
+  // holds its seed.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || draw_clear) begin
       draw_entry <= '0;
     end else if (write && write_index == draw_index) begin
       draw_entry <= write_entry;
diff -ru a/rtl/input_unit.sv b/rtl/input_unit.sv
--- a/rtl/input_unit.sv
+++ b/rtl/input_unit.sv
@@ -28,6 +28,7 @@
   output logic [4:0]  read_entry,
   input  logic [5:0]  own_group,
   input  logic [2:0]  own_router,
+  input  logic        identity_restart,
   input  logic [1:0]  route_mode,
   output logic        count_in,
   output logic        count_discard
@@ -98,11 +99,14 @@
   assign accept = link_valid && port_up;
 
   // Draw an intermediate group
+  // The identity is added in bits 14:6, so that the draw index, bits 5:0 of the next value, stays a wire.
   logic [15:0] seed;
+  logic [15:0] identity_mix;
   logic [15:0] random;
   logic [15:0] random_next;
 
   assign seed = {port_number, ~port_number, port_number, 4'b0001};
+  assign identity_mix = {1'b0, own_group, own_router, 6'b000000};
 
   lfsr #(
     .WIDTH(16)
@@ -110,6 +114,8 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .seed      (seed),
+    .restart   (identity_restart),
+    .mix       (identity_mix),
     .value     (random),
     .next_value(random_next)
   );
@@ -131,6 +137,7 @@
     .inter_select(link_inter_select),
     .inter_entry (inter_entry),
     .draw_index  (random_next[5:0]),
+    .draw_clear  (identity_restart),
     .draw_entry  (draw_entry),
     .read_index  (read_index),
     .read_entry  (read_entry)
diff -ru a/rtl/lfsr.sv b/rtl/lfsr.sv
--- a/rtl/lfsr.sv
+++ b/rtl/lfsr.sv
@@ -7,15 +7,17 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic [WIDTH-1:0] seed,
+  input  logic             restart,
+  input  logic [WIDTH-1:0] mix,
   output logic [WIDTH-1:0] value,
   output logic [WIDTH-1:0] next_value
 );
 
-  // Step a Galois register every cycle
-  assign next_value = {1'b0, value[WIDTH-1:1]} ^ (value[0] ? TAPS : '0);
+  // Step a Galois register every cycle, with the mix word added
+  assign next_value = {1'b0, value[WIDTH-1:1]} ^ (value[0] ? TAPS : '0) ^ mix;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || restart) begin
       value <= seed;
     end else begin
       value <= next_value;
diff -ru a/rtl/router_tile.sv b/rtl/router_tile.sv
--- a/rtl/router_tile.sv
+++ b/rtl/router_tile.sv
@@ -236,6 +236,12 @@
     end
   end
 
+  // Restart the generators when the identity changes
+  // The identity register takes the new value in the same cycle, so the compare needs no register of its own.
+  logic identity_restart;
+
+  assign identity_restart = (cfg_own_group != own_group) || (cfg_own_router != own_router);
+
   always_ff @(posedge clk) begin
     table_index <= cfg_table_index;
     table_entry <= cfg_table_entry;
@@ -272,6 +278,7 @@
     .read_entry      (read_entry[0]),
     .own_group       (own_group),
     .own_router      (own_router),
+    .identity_restart(identity_restart),
     .route_mode      (route_mode),
     .count_in        (count_in[0]),
     .count_discard   (count_discard[0])
@@ -303,6 +310,7 @@
     .read_entry      (read_entry[1]),
     .own_group       (own_group),
     .own_router      (own_router),
+    .identity_restart(identity_restart),
     .route_mode      (route_mode),
     .count_in        (count_in[1]),
     .count_discard   (count_discard[1])
