diff -ru a/tb/router_ref_pkg.sv b/tb/router_ref_pkg.sv
--- a/tb/router_ref_pkg.sv
+++ b/tb/router_ref_pkg.sv
@@ -382,6 +382,176 @@
     endfunction
   endclass
 
+  // Intermediate group draw
+
+  localparam logic [15:0] DRAW_TAPS = 16'hb400;
+
+  // Cycles from the clock edge that first samples rst_n high to the cycle in which the generators hold their seeds
+  localparam int DRAW_RESET_CYCLES = 4;
+
+  // Restart cycles kept open for a write to IDENTITY until the ring reports it done
+  localparam int DRAW_OPEN_WINDOW = 2000;
+
+  function automatic logic [15:0] draw_seed(int port);
+    logic [3:0] number;
+    number = 4'(port);
+    return {number, ~number, number, 4'b0001};
+  endfunction
+
+  function automatic logic [15:0] identity_mix(int group, int router);
+    return {1'b0, 6'(group), 3'(router), 6'b000000};
+  endfunction
+
+  function automatic logic [15:0] draw_step(logic [15:0] value, logic [15:0] mix);
+    return {1'b0, value[15:1]} ^ (value[0] ? DRAW_TAPS : 16'h0000) ^ mix;
+  endfunction
+
+  // Generators from one restart on, at reset or at a write that changed the identity
+  class draw_epoch;
+    int own_group;
+    int own_router;
+    bit written;
+    longint written_cycle;
+    longint closed_cycle;
+    longint first;
+    longint restarts[$];
+    logic [15:0] values[PORTS][$];
+    int heads;
+
+    // The restart fell in one of the cycles from first to last
+    function new(int group, int router, bit from_write, longint first_cycle, longint last_cycle);
+      own_group = group;
+      own_router = router;
+      written = from_write;
+      written_cycle = first_cycle;
+      closed_cycle = last_cycle;
+      first = first_cycle;
+      heads = 0;
+      for (longint n = first_cycle; n <= last_cycle; n++) begin
+        restarts.push_back(n);
+      end
+    endfunction
+
+    // Step every generator up to a cycle, the restart taken in the first cycle that the epoch allows
+    function void extend(longint cycle);
+      logic [15:0] mix;
+      mix = identity_mix(own_group, own_router);
+      for (int p = 0; p < PORTS; p++) begin
+        if (values[p].size() == 0 && cycle >= first) begin
+          values[p].push_back(draw_seed(p));
+        end
+        while (values[p].size() > 0 && first + values[p].size() <= cycle) begin
+          values[p].push_back(draw_step(values[p][values[p].size() - 1], mix));
+        end
+      end
+    endfunction
+
+    // Generator of a port in a cycle, for a restart in a given cycle
+    function logic [15:0] value_at(int port, longint restart, longint cycle);
+      return values[port][cycle - restart];
+    endfunction
+
+    // Drop restart cycles, given rising
+    function void drop_restarts(longint cycles[$]);
+      longint kept[$];
+      int next;
+      next = 0;
+      foreach (restarts[i]) begin
+        while (next < cycles.size() && cycles[next] < restarts[i]) begin
+          next++;
+        end
+        if (next >= cycles.size() || cycles[next] != restarts[i]) begin
+          kept.push_back(restarts[i]);
+        end
+      end
+      restarts = kept;
+    endfunction
+
+    function string describe();
+      if (!written) begin
+        return "reset";
+      end
+      return $sformatf("IDENTITY write of group %0d router %0d in cycle %0d", own_group, own_router, written_cycle);
+    endfunction
+  endclass
+
+  // Every generator of the router, with one epoch for the reset and one for each identity change after it
+  class draw_model;
+    draw_epoch epochs[$];
+    draw_epoch retired[$];
+    draw_epoch pending[$];
+    int identity_group;
+    int identity_router;
+    bit in_reset;
+
+    function new();
+      identity_group = 0;
+      identity_router = 0;
+      in_reset = 1;
+    endfunction
+
+    // Sample rst_n as the clock edge that starts cycle edge_cycle + 1 does
+    function void clock(longint edge_cycle, logic reset_pin);
+      draw_epoch epoch;
+      if (!reset_pin) begin
+        if (!in_reset) begin
+          identity_group = 0;
+          identity_router = 0;
+        end
+        in_reset = 1;
+      end else if (in_reset) begin
+        in_reset = 0;
+        foreach (epochs[k]) begin
+          retired.push_back(epochs[k]);
+        end
+        epochs.delete();
+        epoch = new(0, 0, 0, edge_cycle + DRAW_RESET_CYCLES, edge_cycle + DRAW_RESET_CYCLES);
+        epochs.push_back(epoch);
+
+        // A write started during the reset is answered busy and retried, so it takes effect after the reset
+        foreach (pending[k]) begin
+          while (pending[k].restarts.size() > 0 && pending[k].restarts[0] <= epoch.first) begin
+            void'(pending[k].restarts.pop_front());
+          end
+          epochs.push_back(pending[k]);
+        end
+        pending.delete();
+      end
+      foreach (epochs[k]) begin
+        epochs[k].extend(edge_cycle + 1);
+      end
+    endfunction
+
+    // A write to IDENTITY that may take effect from a cycle on; a write of the value held changes nothing
+    function draw_epoch identity_write(int group, int router, longint cycle);
+      draw_epoch epoch;
+      if (group == identity_group && router == identity_router) begin
+        return null;
+      end
+      identity_group = group;
+      identity_router = router;
+      epoch = new(group, router, 1, cycle, cycle + DRAW_OPEN_WINDOW);
+      epoch.extend(cycle);
+      if (in_reset) begin
+        pending.push_back(epoch);
+      end else begin
+        epochs.push_back(epoch);
+      end
+      return epoch;
+    endfunction
+
+    // Close the window of a write once the ring has reported it
+    function void identity_done(draw_epoch epoch, longint last_cycle);
+      if (epoch == null) begin
+        return;
+      end
+      epoch.closed_cycle = last_cycle;
+      while (epoch.restarts.size() > 0 && epoch.restarts[epoch.restarts.size() - 1] > last_cycle) begin
+        void'(epoch.restarts.pop_back());
+      end
+    endfunction
+  endclass
+
   // Credits that one side of a link holds for the other
 
   class credit_account;
@@ -519,6 +689,11 @@
     longint worst_latency;
     int reset_epoch;
     string error_text[$];
+    draw_model draws;
+    int draw_heads;
+    int draw_valiant;
+    int draw_valiant_port[PORTS];
+    int draw_restart;
 
     function new();
       errors = 0;
@@ -528,6 +703,13 @@
       aborted_packets = 0;
       worst_latency = 0;
       reset_epoch = 0;
+      draws = new();
+      draw_heads = 0;
+      draw_valiant = 0;
+      draw_restart = 0;
+      foreach (draw_valiant_port[p]) begin
+        draw_valiant_port[p] = 0;
+      end
       packets.push_back(null);
       foreach (last_serial[i, v, o, w]) begin
         last_serial[i][v][o][w] = -1;
@@ -684,6 +866,227 @@
       return packets[id];
     endfunction
 
+    // Judge one head against one restart hypothesis, with the tables and route modes that the head may have seen
+    function bit draw_fits(draw_epoch epoch, longint restart, longint routed, packet item, const ref bit legal[$],
+                           const ref bit valiant[$], input header_t header, input header_t out_header,
+                           output int draw);
+      logic [15:0] value;
+      bit draw_legal;
+      route_config rules;
+      value = epoch.value_at(item.input_port, restart, routed);
+      draw = int'(value[5:0]);
+      for (int k = item.config_index; k <= item.config_last; k++) begin
+        rules = configs[k];
+        if (!legal[k - item.config_index]) begin
+          continue;
+        end
+        if (!rules.diverts() || header.phase != 0 || header.global_hops != 0 || header.local_hops > 1
+            || header.dest_group == epoch.own_group) begin
+          if (!valiant[k - item.config_index]) begin
+            return 1;
+          end
+          continue;
+        end
+        draw_legal = routed != restart && rules.entry_valid[draw] && draw != epoch.own_group
+          && draw != header.dest_group && rules.entry_valid[header.dest_group];
+        if (valiant[k - item.config_index]) begin
+          if (draw_legal && out_header.inter_group == draw) begin
+            return 1;
+          end
+        end else if (!draw_legal || rules.route_mode != MODE_VALIANT) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // Check a delivered head against every restart hypothesis that may hold in the cycle it was routed, and drop
+    // the hypotheses that it contradicts
+    function void check_draw(packet item, int port, flit_t flit);
+      longint routed;
+      header_t header;
+      header_t out_header;
+      draw_epoch epoch;
+      draw_epoch later;
+      bit legal[$];
+      bit valiant[$];
+      bit later_open;
+      bit later_closed;
+      bit any_fit;
+      bit fit_before[$];
+      bit seen[$];
+      bit may_divert;
+      bit drew;
+      bit decided;
+      bit restart_cycle;
+      bit fit;
+      int draw;
+      int shown_draw;
+      longint shown_restart;
+      longint drop[$];
+      route_config rules;
+      int saved_group;
+      int saved_router;
+      bit one_valiant;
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
+
+      any_fit = 0;
+      drew = 0;
+      decided = 0;
+      restart_cycle = 0;
+      shown_draw = -1;
+      shown_restart = -1;
+      fit_before.delete();
+      seen.delete();
+      for (int k = 0; k < draws.epochs.size(); k++) begin
+        fit_before.push_back(any_fit);
+        epoch = draws.epochs[k];
+        later = (k + 1 < draws.epochs.size()) ? draws.epochs[k + 1] : null;
+        later_open = later == null || later.restarts.size() == 0
+          || later.restarts[later.restarts.size() - 1] > routed;
+        later_closed = later == null || later.restarts.size() == 0 || later.restarts[0] > routed;
+        seen.push_back(later_open && epoch.first <= routed);
+        if (!later_open || epoch.restarts.size() == 0 || epoch.restarts[0] > routed) begin
+          continue;
+        end
+
+        // Route the head with this epoch's identity under every configuration it may have seen
+        legal.delete();
+        valiant.delete();
+        for (int c = item.config_index; c <= item.config_last; c++) begin
+          rules = configs[c];
+          saved_group = rules.own_group;
+          saved_router = rules.own_router;
+          rules.own_group = epoch.own_group;
+          rules.own_router = epoch.own_router;
+          legal.push_back(rules.head_legal(item.flits[0][63:0], item.input_vc, port, flit, one_valiant));
+          valiant.push_back(one_valiant);
+          if (rules.diverts() && rules.par_eligible(header)) begin
+            drew = 1;
+            if (rules.route_mode == MODE_VALIANT) begin
+              decided = 1;
+            end
+          end
+          rules.own_group = saved_group;
+          rules.own_router = saved_router;
+        end
+
+        // Try each restart cycle that lies before the routing cycle
+        drop.delete();
+        foreach (epoch.restarts[i]) begin
+          if (epoch.restarts[i] > routed) begin
+            break;
+          end
+          fit = draw_fits(epoch, epoch.restarts[i], routed, item, legal, valiant, header, out_header, draw);
+          if (fit) begin
+            any_fit = 1;
+            if (epoch.restarts[i] == routed) begin
+              restart_cycle = 1;
+            end
+          end else if (later_closed) begin
+            drop.push_back(epoch.restarts[i]);
+          end
+          if (shown_draw < 0 || epoch.restarts.size() == 1) begin
+            shown_draw = draw;
+            shown_restart = epoch.restarts[i];
+          end
+        end
+        if (drop.size() < epoch.restarts.size()) begin
+          epoch.drop_restarts(drop);
+        end
+      end
+
+      if (!any_fit) begin
+        error($sformatf({"%s: packet %0d from %s routed in cycle %0d %0s, which no draw of the model gives",
+                         " (draw %0d for a restart in cycle %0d)"}, port_name(port), item.id,
+                        port_name(item.input_port), routed, (out_header.phase == 1 && header.phase == 0)
+                          ? $sformatf("took intermediate group %0d", out_header.inter_group)
+                          : "kept the minimal route", shown_draw, shown_restart));
+        return;
+      end
+
+      // Restarts after the routing cycle stand only if an earlier epoch explains the head
+      for (int k = 1; k < draws.epochs.size(); k++) begin
+        epoch = draws.epochs[k];
+        if (fit_before[k]) begin
+          continue;
+        end
+        drop.delete();
+        foreach (epoch.restarts[i]) begin
+          if (epoch.restarts[i] > routed) begin
+            drop.push_back(epoch.restarts[i]);
+          end
+        end
+        if (drop.size() == epoch.restarts.size()) begin
+          if (drop.size() > 0) begin
+            error($sformatf("%s: packet %0d routed in cycle %0d fits neither the %0s nor anything before it",
+                            port_name(port), item.id, routed, epoch.describe()));
+          end
+        end else begin
+          epoch.drop_restarts(drop);
+        end
+      end
+
+      // Count the heads that drew, and for each write those in route mode 2, whose route the draw alone decides
+      if (drew) begin
+        draw_heads++;
+        if (out_header.phase == 1 && header.phase == 0) begin
+          draw_valiant++;
+          draw_valiant_port[item.input_port]++;
+        end
+        if (restart_cycle) begin
+          draw_restart++;
+        end
+      end
+      if (decided) begin
+        foreach (draws.epochs[k]) begin
+          if (seen[k]) begin
+            draws.epochs[k].heads++;
+          end
+        end
+      end
+    endfunction
+
+    // Every write that changed the identity must be pinned to one cycle by the route mode 2 heads routed after it
+    function void draw_final_check(bit report);
+      draw_epoch all[$];
+      all = {draws.retired, draws.epochs};
+      foreach (all[k]) begin
+        if (!all[k].written) begin
+          continue;
+        end
+        if (all[k].restarts.size() == 1) begin
+          if (report) begin
+            $display("draws: %s took effect in cycle %0d, of %0d to %0d allowed (%0d heads in route mode 2 after it)",
+                     all[k].describe(), all[k].restarts[0], all[k].written_cycle, all[k].closed_cycle, all[k].heads);
+          end
+        end else if (all[k].heads > 0 && all[k].restarts.size() > 1) begin
+          error($sformatf("%s: %0d restart cycles from %0d to %0d still fit after %0d heads drawn in route mode 2",
+                          all[k].describe(), all[k].restarts.size(), all[k].restarts[0],
+                          all[k].restarts[all[k].restarts.size() - 1], all[k].heads));
+        end else if (report) begin
+          $display("draws: %s left open (%0d restart cycles, no head drawn in route mode 2 after it)",
+                   all[k].describe(), all[k].restarts.size());
+        end
+      end
+    endfunction
+
     // Check one flit that an output delivered to its partner
     function void deliver(int port, flit_t flit, longint cycle);
       packet item;
@@ -734,6 +1137,8 @@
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
@@ -13,6 +13,8 @@
   // Cycles from the rst_n pin falling to ready low: two synchronizer flops, the spine and the tile register
   localparam int READY_LATENCY = 8;
   localparam int ERROR_LIMIT = 40;
+  // Cycles after the ring reports a register write by which the write is taken to be in effect
+  localparam int WRITE_SETTLE_CYCLES = 150;
 
   // Clocks and resets
   real period_ns;
@@ -1071,6 +1073,7 @@
   always @(posedge clk) begin
     longint now;
     now = cycle;
+    board.draws.clock(now, rst_n);
     if (!checks_on && !rst_n) begin
       reset_low_cycles++;
       if (reset_low_cycles >= 12) begin
@@ -1239,11 +1242,19 @@
     end
   endtask
 
+  // Write IDENTITY, with the cycles in which the model may find the new value taking effect
+  task automatic identity_write(int group, int router, logic [31:0] word);
+    draw_epoch epoch;
+    epoch = board.draws.identity_write(group, router, cycle);
+    ring_write(REG_IDENTITY, word);
+    board.draws.identity_done(epoch, cycle + WRITE_SETTLE_CYCLES);
+  endtask
+
   // Load identity, tables and route enable over the ring
   task automatic configure();
     note($sformatf("configure: group %0d, router %0d, route mode %0d, %0d table entries", cfg.own_group,
                    cfg.own_router, cfg.route_mode, table_groups.size()));
-    ring_write(REG_IDENTITY, cfg.identity_word());
+    identity_write(cfg.own_group, cfg.own_router, cfg.identity_word());
     foreach (table_groups[i]) begin
       ring_write(table_groups[i], cfg.entry_word(table_groups[i]));
     end
@@ -1279,6 +1290,19 @@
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
+    identity_write(group, router, next.identity_word());
+    board.config_to[board.config_to.size() - 1] = cycle + WRITE_SETTLE_CYCLES;
+  endtask
+
   // Wait until every port that should be up holds all its credits
   task automatic wait_links();
     bit all_up;
@@ -1381,6 +1405,9 @@
     int discarded;
     int missing;
     missing = board.final_check(discarded, 1);
+    board.draw_final_check(1);
+    note($sformatf("%0d heads drawn, %0d of them Valiant, %0d in a restart cycle", board.draw_heads,
+                   board.draw_valiant, board.draw_restart));
     note($sformatf("%0d packets offered, %0d delivered, %0d flits, %0d Valiant, %0d aborted, %0d discarded",
                    board.packets.size() - 1, board.delivered_packets, board.delivered_flits,
                    board.valiant_packets, board.aborted_packets, discarded));
@@ -1694,7 +1721,7 @@
 
       // Write route enable with a core reset in ring cycle k of it, the first time after identity and one entry
       if (step == 0) begin
-        ring_write(REG_IDENTITY, cfg.identity_word());
+        identity_write(cfg.own_group, cfg.own_router, cfg.identity_word());
         ring_write(table_groups[0], cfg.entry_word(table_groups[0]));
       end
       if (step < 9) begin
@@ -2143,7 +2170,7 @@
         fail($sformatf("unlisted register 0x%02h reads 0x%08h after a write", unlisted[i], values[i]));
       end
     end
-    ring_write(REG_IDENTITY, 32'hffff_ffff);
+    identity_write(63, 7, 32'hffff_ffff);
     ring_write(REG_TABLE_SELECT, 32'hffff_ffff);
     ring_write(REG_CONTROL, 32'hffff_fffe);
     ring_write(3, 32'hffff_ffff);
@@ -2492,6 +2519,67 @@
     check_credits_home();
   endtask
 
+  // Valiant traffic across identity changes: every draw is predicted, from the reset sequence on
+  task automatic run_draws();
+    int second_group;
+    int second_router;
+    int third_group;
+    int third_router;
+    int port;
+    string counts;
+
+    // Keep identity 0 first, so that its write changes nothing and the generators run on from reset
+    plan_tables(0, 0, MODE_VALIANT, 16);
+    second_group = invalid_groups.pop_front();
+    second_router = 1 + $urandom_range(6);
+    third_group = 63 - second_group;
+    third_router = 7 - second_router;
+    port = global_port($urandom_range(4));
+    cfg.set_entry(0, 1, port);
+    table_groups.push_back(0);
+    configure();
+    wait_links();
+
+    // Send phase 0 heads without hops from every input, the global ones included, so that every head may divert
+    note("Valiant traffic under identity 0, on the sequence from reset");
+    simple_headers = 1;
+    uniform_traffic(0);
+    settle(300);
+
+    // Change the identity in traffic, then write the same value again
+    // The next own group gets an entry first, so that heads for it route under either identity.
+    table_write_live(second_group, 1, global_port($urandom_range(4)));
+    identity_write_live(second_group, second_router);
+    via_groups[port].push_back(0);
+    settle(300);
+    note("IDENTITY written again with the value it holds");
+    identity_write_live(second_group, second_router);
+    settle(300);
+
+    // Move to the identity with every group and router bit inverted
+    if (!cfg.entry_valid[third_group]) begin
+      table_write_live(third_group, 1, global_port($urandom_range(4)));
+    end
+    identity_write_live(third_group, third_router);
+    via_groups[cfg.entry_port[second_group]].push_back(second_group);
+    settle(300);
+    drain();
+    check_credits_home();
+    // Check that every generator was seen through its Valiant heads
+    note($sformatf("%0d heads drawn so far, %0d of them Valiant", board.draw_heads, board.draw_valiant));
+    counts = "";
+    for (int p = 0; p < PORTS; p++) begin
+      counts = {counts, $sformatf(" %0d", board.draw_valiant_port[p])};
+    end
+    note($sformatf("Valiant heads by input port:%s", counts));
+    for (int p = 0; p < PORTS; p++) begin
+      if (board.draw_valiant_port[p] < 10) begin
+        fail($sformatf("only %0d Valiant heads from %s were checked against its draws", board.draw_valiant_port[p],
+                       port_name(p)));
+      end
+    end
+  endtask
+
   // Hold the design's assertions off until reset has reached every register
   // From a random start the synchronized resets are themselves random for a few edges, so an assertion that is
   // disabled by them can fire on state that the reset is about to clear.
@@ -2552,6 +2640,7 @@
       "par": run_par();
       "contention": run_contention();
       "link_up": run_link_up();
+      "draws": run_draws();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
