diff -ru a/tb/router_ref_pkg.sv b/tb/router_ref_pkg.sv
--- a/tb/router_ref_pkg.sv
+++ b/tb/router_ref_pkg.sv
@@ -382,6 +382,114 @@
     endfunction
   endclass
 
+  // Intermediate group draw
+
+  localparam int TILES = PORTS / 2;
+
+  // Feedback word of each router number
+  localparam logic [15:0] DRAW_FEEDBACK [8] = '{16'hb400, 16'h8540, 16'h8580, 16'h8940, 16'h9840, 16'h9c00,
+                                                 16'ha140, 16'ha440};
+
+  // Edges from the one that first samples rst_n high to the one after which the generators hold their seeds
+  localparam int DRAW_RESET_EDGES = 4;
+
+  function automatic logic [15:0] draw_seed(int port);
+    logic [3:0] number;
+    number = 4'(port);
+    return {number, ~number, number, 4'b0001};
+  endfunction
+
+  // One step of a generator under an identity, before the flip
+  function automatic logic [15:0] draw_step(logic [15:0] value, int group, int router);
+    return {1'b0, value[15:1]} ^ (value[0] ? DRAW_FEEDBACK[router] : 16'h0000) ^ {1'b0, 6'(group), 9'b0};
+  endfunction
+
+  // Every generator of the router, cycle by cycle, with the identity that each tile's pins put in effect
+  class draw_model;
+    longint first_cycle;
+    logic [15:0] values[PORTS][$];
+    int groups[TILES][$];
+    int routers[TILES][$];
+    logic [15:0] present[PORTS];
+    int group_in_effect[TILES];
+    int router_in_effect[TILES];
+    bit reset_samples[$];
+    int changes;
+    int flips;
+
+    function new();
+      first_cycle = -1;
+      changes = 0;
+      flips = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        present[p] = draw_seed(p);
+      end
+      for (int t = 0; t < TILES; t++) begin
+        group_in_effect[t] = 0;
+        router_in_effect[t] = 0;
+      end
+      repeat (DRAW_RESET_EDGES) reset_samples.push_back(0);
+    endfunction
+
+    // Take the edge that ends cycle edge_cycle, with rst_n and the tile pins as they were in that cycle
+    function void clock(longint edge_cycle, logic reset_pin, int tile_groups[TILES], int tile_routers[TILES]);
+      bit unit_reset;
+      logic [15:0] next;
+      if (first_cycle < 0) begin
+        first_cycle = edge_cycle + 1;
+      end
+
+      // Step every generator with the identity of the cycle that ends, or hold the seed in reset
+      reset_samples.push_back(reset_pin === 1'b1);
+      unit_reset = !reset_samples.pop_front();
+      for (int p = 0; p < PORTS; p++) begin
+        if (unit_reset) begin
+          next = draw_seed(p);
+        end else begin
+          next = draw_step(present[p], group_in_effect[p / 2], router_in_effect[p / 2]);
+          if (next == present[p]) begin
+            next ^= 16'h8000;
+            flips++;
+          end
+        end
+        present[p] = next;
+        values[p].push_back(next);
+      end
+
+      // Put the pins of the cycle that ends in effect, or identity 0 while the tile is in reset
+      for (int t = 0; t < TILES; t++) begin
+        if (unit_reset) begin
+          group_in_effect[t] = 0;
+          router_in_effect[t] = 0;
+        end else begin
+          if (tile_groups[t] != group_in_effect[t] || tile_routers[t] != router_in_effect[t]) begin
+            changes++;
+          end
+          group_in_effect[t] = tile_groups[t];
+          router_in_effect[t] = tile_routers[t];
+        end
+        groups[t].push_back(group_in_effect[t]);
+        routers[t].push_back(router_in_effect[t]);
+      end
+    endfunction
+
+    function bit known(longint cycle);
+      return first_cycle >= 0 && cycle >= first_cycle && cycle - first_cycle < values[0].size();
+    endfunction
+
+    function logic [15:0] value_at(int port, longint cycle);
+      return values[port][cycle - first_cycle];
+    endfunction
+
+    function int group_at(int port, longint cycle);
+      return groups[port / 2][cycle - first_cycle];
+    endfunction
+
+    function int router_at(int port, longint cycle);
+      return routers[port / 2][cycle - first_cycle];
+    endfunction
+  endclass
+
   // Credits that one side of a link holds for the other
 
   class credit_account;
@@ -519,6 +627,11 @@
     longint worst_latency;
     int reset_epoch;
     string error_text[$];
+    draw_model draws;
+    int draw_heads;
+    int draw_valiant;
+    int draw_valiant_port[PORTS];
+    int draw_written;
 
     function new();
       errors = 0;
@@ -528,6 +641,13 @@
       aborted_packets = 0;
       worst_latency = 0;
       reset_epoch = 0;
+      draws = new();
+      draw_heads = 0;
+      draw_valiant = 0;
+      draw_written = 0;
+      foreach (draw_valiant_port[p]) begin
+        draw_valiant_port[p] = 0;
+      end
       packets.push_back(null);
       foreach (last_serial[i, v, o, w]) begin
         last_serial[i][v][o][w] = -1;
@@ -684,6 +804,92 @@
       return packets[id];
     endfunction
 
+    // Check a delivered head that could divert against the draw of its input in the cycle it was routed
+    function void check_draw(packet item, int port, flit_t flit);
+      longint routed;
+      header_t header;
+      header_t out_header;
+      route_config rules;
+      logic [15:0] value;
+      int draw;
+      int group;
+      int router;
+      bit may_divert;
+      bit legal;
+      bit valiant;
+      bit draw_legal;
+      bit fit;
+      bit decided;
+
+      routed = item.head_cycle + 1;
+      header = decode_header(item.flits[0][63:0]);
+      out_header = decode_header(flit[63:0]);
+
+      // Leave out heads that no configuration lets divert
+      may_divert = 0;
+      if (header.phase == 0 && header.global_hops == 0 && header.local_hops <= 1) begin
+        for (int c = item.config_index; c <= item.config_last; c++) begin
+          if (configs[c].diverts()) begin
+            may_divert = 1;
+          end
+        end
+      end
+      if (!may_divert) begin
+        return;
+      end
+      if (!draws.known(routed)) begin
+        error($sformatf("%s: packet %0d routed in cycle %0d, for which the draw model has no value", port_name(port),
+                        item.id, routed));
+        return;
+      end
+
+      // Route the head with the identity in effect and its draw, under every configuration it may have seen
+      value = draws.value_at(item.input_port, routed);
+      draw = int'(value[5:0]);
+      group = draws.group_at(item.input_port, routed);
+      router = draws.router_at(item.input_port, routed);
+      fit = 0;
+      decided = 0;
+      for (int c = item.config_index; c <= item.config_last; c++) begin
+        rules = configs[c].copy();
+        rules.own_group = group;
+        rules.own_router = router;
+        legal = rules.head_legal(item.flits[0][63:0], item.input_vc, port, flit, valiant);
+        if (!legal) begin
+          continue;
+        end
+        if (!rules.diverts() || !rules.par_eligible(header)) begin
+          fit |= !valiant;
+          continue;
+        end
+        decided |= rules.route_mode == MODE_VALIANT;
+        draw_legal = rules.valiant_legal(header, draw) && rules.entry_valid[header.dest_group];
+        if (valiant) begin
+          fit |= draw_legal && out_header.inter_group == draw;
+        end else begin
+          fit |= !draw_legal || rules.route_mode != MODE_VALIANT;
+        end
+      end
+      if (!fit) begin
+        error($sformatf("%s: packet %0d from %s routed in cycle %0d %0s, but the model draws %0d (generator 0x%04h, group %0d router %0d)",
+                        port_name(port), item.id, port_name(item.input_port), routed,
+                        (out_header.phase == 1 && header.phase == 0)
+                          ? $sformatf("took intermediate group %0d", out_header.inter_group)
+                          : "kept the minimal route", draw, value, group, router));
+        return;
+      end
+
+      // Count the heads that drew, and those whose route the draw alone decides
+      draw_heads++;
+      if (out_header.phase == 1 && header.phase == 0) begin
+        draw_valiant++;
+        draw_valiant_port[item.input_port]++;
+      end
+      if (decided && (group != 0 || router != 0)) begin
+        draw_written++;
+      end
+    endfunction
+
     // Check one flit that an output delivered to its partner
     function void deliver(int port, flit_t flit, longint cycle);
       packet item;
@@ -734,6 +940,8 @@
           error($sformatf("%s: packet %0d from %s vc %0d routed wrongly: sent 0x%018h, got 0x%018h at cycle %0d",
                           port_name(port), item.id, port_name(item.input_port), item.input_vc, item.flits[0],
                           flit, cycle));
+        end else begin
+          check_draw(item, port, flit);
         end
         if ((flit[71:69] != item.flits[0][71:69]) || flit_abort(flit) || (flit_tail(flit) != flit_tail(item.flits[0]))) begin
           error($sformatf("%s: packet %0d head control bits changed: 0x%018h", port_name(port), item.id, flit));
diff -ru a/tb/router_tb.sv b/tb/router_tb.sv
--- a/tb/router_tb.sv
+++ b/tb/router_tb.sv
@@ -1067,10 +1067,26 @@
     end
   endfunction
 
+  // Identity at each tile's configuration pins, where a write takes effect in the next cycle
+  int pin_groups[TILES];
+  int pin_routers[TILES];
+
+  function automatic void sample_identity_pins();
+    pin_groups = '{int'(dut.u_tile0.cfg_own_group), int'(dut.u_tile1.cfg_own_group), int'(dut.u_tile2.cfg_own_group),
+                   int'(dut.u_tile3.cfg_own_group), int'(dut.u_tile4.cfg_own_group), int'(dut.u_tile5.cfg_own_group),
+                   int'(dut.u_tile6.cfg_own_group), int'(dut.u_tile7.cfg_own_group)};
+    pin_routers = '{int'(dut.u_tile0.cfg_own_router), int'(dut.u_tile1.cfg_own_router),
+                    int'(dut.u_tile2.cfg_own_router), int'(dut.u_tile3.cfg_own_router),
+                    int'(dut.u_tile4.cfg_own_router), int'(dut.u_tile5.cfg_own_router),
+                    int'(dut.u_tile6.cfg_own_router), int'(dut.u_tile7.cfg_own_router)};
+  endfunction
+
   // Cycle engine
   always @(posedge clk) begin
     longint now;
     now = cycle;
+    sample_identity_pins();
+    board.draws.clock(now, rst_n, pin_groups, pin_routers);
     if (!checks_on && !rst_n) begin
       reset_low_cycles++;
       if (reset_low_cycles >= 12) begin
@@ -1279,6 +1295,19 @@
     board.config_to[board.config_to.size() - 1] = cycle + 150;
   endtask
 
+  // Change the identity while traffic runs
+  task automatic identity_write_live(int group, int router);
+    route_config next;
+    next = cfg.copy();
+    next.own_group = group;
+    next.own_router = router;
+    note($sformatf("IDENTITY write in traffic: group %0d, router %0d", group, router));
+    board.add_config(next, cycle, 64'h7fff_ffff_ffff_ffff);
+    cfg = next;
+    ring_write(REG_IDENTITY, next.identity_word());
+    board.config_to[board.config_to.size() - 1] = cycle + 150;
+  endtask
+
   // Wait until every port that should be up holds all its credits
   task automatic wait_links();
     bit all_up;
@@ -1381,6 +1410,8 @@
     int discarded;
     int missing;
     missing = board.final_check(discarded, 1);
+    note($sformatf("%0d heads drawn, %0d of them Valiant, %0d decided by a written identity, %0d identity changes at the tiles, %0d fixed-point flips",
+                   board.draw_heads, board.draw_valiant, board.draw_written, board.draws.changes, board.draws.flips));
     note($sformatf("%0d packets offered, %0d delivered, %0d flits, %0d Valiant, %0d aborted, %0d discarded",
                    board.packets.size() - 1, board.delivered_packets, board.delivered_flits,
                    board.valiant_packets, board.aborted_packets, discarded));
@@ -2376,6 +2407,7 @@
       fail($sformatf("only %0d packets took a Valiant route in route mode 2", diverted));
     end
     check_credits_home();
+    par_identity();
   endtask
 
   task automatic run_contention();
@@ -2492,6 +2524,72 @@
     check_credits_home();
   endtask
 
+  // Valiant traffic across identity changes, each head checked against the predicted draw
+  task automatic par_identity();
+    int first_group;
+    int second_group;
+    int second_router;
+    int third_group;
+    int third_router;
+    int port;
+    string counts;
+
+    first_group = cfg.own_group;
+    second_group = invalid_groups.pop_front();
+    second_router = (cfg.own_router + 1 + $urandom_range(6)) % 8;
+    third_group = 63 - second_group;
+    third_router = 7 - second_router;
+
+    // Send phase 0 heads without hops from every input, the global ones included, so that every head may divert
+    note($sformatf("route mode 2 traffic from every input under group %0d router %0d", cfg.own_group,
+                   cfg.own_router));
+    simple_headers = 1;
+    uniform_traffic(0);
+    settle(200);
+
+    // Change the identity in traffic, then write the same value again
+    // The next own group gets an entry first, and the old one after, so that heads for either route under both.
+    table_write_live(second_group, 1, global_port($urandom_range(4)));
+    port = global_port($urandom_range(4));
+    table_write_live(first_group, 1, port);
+    identity_write_live(second_group, second_router);
+    via_groups[port].push_back(first_group);
+    settle(200);
+    note("IDENTITY written again with the value it holds");
+    identity_write_live(second_group, second_router);
+    settle(150);
+
+    // Move to the identity with every group and router bit inverted
+    if (!cfg.entry_valid[third_group]) begin
+      table_write_live(third_group, 1, global_port($urandom_range(4)));
+    end
+    identity_write_live(third_group, third_router);
+    if (!(second_group inside {via_groups[cfg.entry_port[second_group]]})) begin
+      via_groups[cfg.entry_port[second_group]].push_back(second_group);
+    end
+    settle(200);
+    simple_headers = 0;
+    drain();
+    check_credits_home();
+
+    // Check that every generator was seen through its Valiant heads
+    counts = "";
+    for (int p = 0; p < PORTS; p++) begin
+      counts = {counts, $sformatf(" %0d", board.draw_valiant_port[p])};
+    end
+    note($sformatf("Valiant heads checked against the draw, by input port:%s", counts));
+    for (int p = 0; p < PORTS; p++) begin
+      if (board.draw_valiant_port[p] < 10) begin
+        fail($sformatf("only %0d Valiant heads from %s were checked against its draws", board.draw_valiant_port[p],
+                       port_name(p)));
+      end
+    end
+    if (board.draws.changes < 2 * TILES) begin
+      fail($sformatf("the tile pins showed %0d identity changes, expected %0d or more", board.draws.changes,
+                     2 * TILES));
+    end
+  endtask
+
   // Hold the design's assertions off until reset has reached every register
   // From a random start the synchronized resets are themselves random for a few edges, so an assertion that is
   // disabled by them can fire on state that the reset is about to clear.
