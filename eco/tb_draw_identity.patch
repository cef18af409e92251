diff -ru a/tb/router_ref_pkg.sv b/tb/router_ref_pkg.sv
--- a/tb/router_ref_pkg.sv
+++ b/tb/router_ref_pkg.sv
@@ -382,6 +382,252 @@
     endfunction
   endclass
 
+  // Intermediate group draw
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
+  // One step of a generator under an identity, and the flip off its fixed point
+  function automatic logic [15:0] draw_shift(logic [15:0] value, int group, int router);
+    return {1'b0, value[15:1]} ^ (value[0] ? DRAW_FEEDBACK[router] : 16'h0000) ^ {1'b0, 6'(group), 9'b0};
+  endfunction
+
+  function automatic logic [15:0] draw_step(logic [15:0] value, int group, int router);
+    logic [15:0] stepped;
+    stepped = draw_shift(value, group, router);
+    return (stepped == value) ? stepped ^ 16'h8000 : stepped;
+  endfunction
+
+  // The value that the shift changes by a given word, solved from bit 15 down for each value of bit 0
+  // A zero word gives the fixed point, and a one-hot word a value that the flip's compare misses in one bit only.
+  function automatic logic [15:0] draw_solve(int group, int router, logic [15:0] change);
+    logic [15:0] mix;
+    logic [15:0] value;
+    mix = DRAW_FEEDBACK[router];
+    for (int low = 0; low < 2; low++) begin
+      value[15] = ((low == 1) & mix[15]) ^ change[15];
+      for (int i = 14; i >= 0; i--) begin
+        value[i] = value[i + 1] ^ ((low == 1) & mix[i]) ^ (i >= 9 && i <= 14 ? group[i - 9] : 1'b0) ^ change[i];
+      end
+      if (value[0] == low[0]) begin
+        return value;
+      end
+    end
+    return 16'h0000;
+  endfunction
+
+  // Generators from an assumed change cycle on
+  class draw_track;
+    longint start;
+    logic [15:0] values[PORTS][$];
+  endclass
+
+  // Every generator of the router, cycle by cycle
+  // The cycle in which a write to IDENTITY takes effect cannot be seen at the router's ports, so each cycle from
+  // the write to 150 cycles after its ring reply is kept as a track, and the heads that could divert drop the
+  // tracks whose draws they contradict. The state after a change depends on its cycle, so the model commits to
+  // a track only when one is left.
+  class draw_model;
+    longint first_cycle;
+    logic [15:0] values[PORTS][$];
+    int groups[$];
+    int routers[$];
+    int group_now;
+    int router_now;
+    bit reset_samples[$];
+    bit unit_reset;
+    int flips;
+
+    // The write in flight and its tracks
+    bit pending;
+    bit pending_done;
+    bit pending_reset;
+    int pending_group;
+    int pending_router;
+    longint pending_issued;
+    longint window_first;
+    longint window_last;
+    draw_track tracks[$];
+
+    // Set when the state cannot be followed until the next reset
+    bit lost;
+    int writes;
+    int committed;
+    longint placed_cycle;
+    int unchecked;
+    string faults[$];
+
+    function new();
+      first_cycle = -1;
+      group_now = 0;
+      router_now = 0;
+      unit_reset = 1;
+      flips = 0;
+      pending = 0;
+      lost = 0;
+      writes = 0;
+      committed = 0;
+      unchecked = 0;
+      repeat (DRAW_RESET_EDGES) reset_samples.push_back(0);
+    endfunction
+
+    // Take the edge that ends cycle edge_cycle, with rst_n as it was in that cycle
+    function void clock(longint edge_cycle, logic reset_pin);
+      longint cycle;
+      draw_track track;
+      int last;
+      cycle = edge_cycle + 1;
+      if (first_cycle < 0) begin
+        first_cycle = cycle;
+      end
+
+      // Step every generator with the identity of the cycle that ends, or hold the seed in reset
+      reset_samples.push_back(reset_pin === 1'b1);
+      unit_reset = !reset_samples.pop_front();
+      for (int p = 0; p < PORTS; p++) begin
+        last = values[p].size() - 1;
+        if (unit_reset || last < 0) begin
+          values[p].push_back(draw_seed(p));
+        end else begin
+          values[p].push_back(draw_step(values[p][last], group_now, router_now));
+          flips += draw_shift(values[p][last], group_now, router_now) == values[p][last];
+        end
+        foreach (tracks[k]) begin
+          last = tracks[k].values[p].size() - 1;
+          tracks[k].values[p].push_back(unit_reset ? draw_seed(p)
+                                        : draw_step(tracks[k].values[p][last], pending_group, pending_router));
+        end
+      end
+
+      // Clear the identity in reset, where a write in flight is either lost or retried after it
+      if (unit_reset) begin
+        group_now = 0;
+        router_now = 0;
+        lost = 0;
+        tracks.delete();
+        if (pending && pending_done) begin
+          pending = 0;
+        end
+        pending_reset |= pending;
+      end
+      groups.push_back(group_now);
+      routers.push_back(router_now);
+
+      // Open a track for a change in this cycle
+      if (pending && !unit_reset && cycle >= window_first && cycle <= window_last) begin
+        track = new();
+        track.start = cycle;
+        for (int p = 0; p < PORTS; p++) begin
+          track.values[p].push_back(values[p][cycle - first_cycle]);
+        end
+        tracks.push_back(track);
+      end
+      settle(cycle);
+    endfunction
+
+    // Commit to the one track left once no later cycle can open another
+    function void settle(longint cycle);
+      draw_track track;
+      if (!pending || cycle <= window_last) begin
+        return;
+      end
+      if (tracks.size() == 0) begin
+        pending = 0;
+        if (!pending_reset) begin
+          lost = 1;
+          faults.push_back($sformatf("draws: no cycle from %0d to %0d fits the IDENTITY write of group %0d router %0d",
+                                     window_first, window_last, pending_group, pending_router));
+        end
+        return;
+      end
+      if (tracks.size() > 1) begin
+        return;
+      end
+      track = tracks.pop_front();
+      for (int p = 0; p < PORTS; p++) begin
+        for (int k = 0; k + 1 < track.values[p].size(); k++) begin
+          flips += draw_shift(track.values[p][k], pending_group, pending_router) == track.values[p][k];
+        end
+      end
+      for (int p = 0; p < PORTS; p++) begin
+        for (int k = 0; k < track.values[p].size(); k++) begin
+          values[p][track.start - first_cycle + k] = track.values[p][k];
+        end
+      end
+      for (longint c = track.start; c < first_cycle + groups.size(); c++) begin
+        groups[c - first_cycle] = pending_group;
+        routers[c - first_cycle] = pending_router;
+      end
+      group_now = pending_group;
+      router_now = pending_router;
+      pending = 0;
+      committed++;
+      placed_cycle = track.start;
+      $display("draws: IDENTITY write of group %0d router %0d in cycle %0d took effect in cycle %0d", pending_group,
+               pending_router, pending_issued, track.start);
+    endfunction
+
+    // A write to IDENTITY from a cycle on; a write of the value that will be held changes nothing
+    function void identity_write(int group, int router, longint cycle);
+      if (pending ? group == pending_group && router == pending_router : group == group_now && router == router_now) begin
+        return;
+      end
+      writes++;
+      if (pending) begin
+        lost = 1;
+        tracks.delete();
+        $display("draws: IDENTITY written in cycle %0d before the previous write was placed, draws unchecked until reset",
+                 cycle);
+      end
+      pending = 1;
+      pending_done = 0;
+      pending_reset = 0;
+      pending_group = group;
+      pending_router = router;
+      pending_issued = cycle;
+      window_first = cycle;
+      window_last = 64'h7fff_ffff_ffff_ffff;
+    endfunction
+
+    // Bound the change cycle once the ring has replied
+    function void identity_done(longint last_cycle);
+      if (pending) begin
+        pending_done = 1;
+        if (last_cycle < window_last) begin
+          window_last = last_cycle;
+        end
+      end
+    endfunction
+
+    function bit known(longint cycle);
+      return !lost && first_cycle >= 0 && cycle >= first_cycle && cycle - first_cycle < values[0].size();
+    endfunction
+
+    // The change lies at or before a cycle
+    function void changed_by(longint cycle);
+      draw_track kept[$];
+      if (cycle < window_last) begin
+        window_last = cycle;
+      end
+      foreach (tracks[k]) begin
+        if (tracks[k].start <= cycle) begin
+          kept.push_back(tracks[k]);
+        end
+      end
+      tracks = kept;
+    endfunction
+  endclass
+
   // Credits that one side of a link holds for the other
 
   class credit_account;
@@ -519,6 +765,11 @@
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
@@ -528,6 +779,13 @@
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
@@ -684,6 +942,135 @@
       return packets[id];
     endfunction
 
+    // Judge a head routed with a given draw and identity, under every configuration it may have seen
+    function bit draw_fits(packet item, int port, flit_t flit, logic [15:0] value, int group, int router,
+                           ref bit decided);
+      header_t header;
+      header_t out_header;
+      route_config rules;
+      int draw;
+      bit legal;
+      bit valiant;
+      bit draw_legal;
+      bit fit;
+      header = decode_header(item.flits[0][63:0]);
+      out_header = decode_header(flit[63:0]);
+      draw = int'(value[5:0]);
+      fit = 0;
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
+      return fit;
+    endfunction
+
+    // Check a delivered head that could divert against the draw of its input in the cycle it was routed, and drop
+    // the change cycles that it contradicts
+    function void check_draw(packet item, int port, flit_t flit);
+      longint routed;
+      header_t header;
+      header_t out_header;
+      logic [15:0] value;
+      draw_track kept[$];
+      bit may_divert;
+      bit decided;
+      bit base_fit;
+      bit any_fit;
+      bit fit;
+      int group;
+      int router;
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
+        draws.unchecked++;
+        return;
+      end
+
+      // Route the head on the trajectory without a change, then on each track that had changed by then
+      decided = 0;
+      value = draws.values[item.input_port][routed - draws.first_cycle];
+      group = draws.groups[routed - draws.first_cycle];
+      router = draws.routers[routed - draws.first_cycle];
+      base_fit = (!draws.pending || routed < draws.window_last)
+        && draw_fits(item, port, flit, value, group, router, decided);
+      any_fit = base_fit;
+      if (draws.pending) begin
+        foreach (draws.tracks[k]) begin
+          if (draws.tracks[k].start > routed) begin
+            kept.push_back(draws.tracks[k]);
+            continue;
+          end
+          fit = draw_fits(item, port, flit, draws.tracks[k].values[item.input_port][routed - draws.tracks[k].start],
+                          draws.pending_group, draws.pending_router, decided);
+          if (fit) begin
+            kept.push_back(draws.tracks[k]);
+          end
+          any_fit |= fit;
+        end
+      end
+      if (!any_fit) begin
+        error($sformatf("%s: packet %0d from %s routed in cycle %0d %0s, which %0s", port_name(port), item.id,
+                        port_name(item.input_port), routed,
+                        (out_header.phase == 1 && header.phase == 0)
+                          ? $sformatf("took intermediate group %0d", out_header.inter_group)
+                          : "kept the minimal route",
+                        draws.pending
+                          ? $sformatf({"neither the sequence of group %0d router %0d (draw %0d) nor %0d tracks of",
+                                       " the write of group %0d router %0d give"}, group, router, int'(value[5:0]),
+                                      draws.tracks.size(), draws.pending_group, draws.pending_router)
+                          : $sformatf("the model does not give (draw %0d, generator 0x%04h, group %0d router %0d)",
+                                      int'(value[5:0]), value, group, router)));
+        return;
+      end
+      if (draws.pending) begin
+        draws.tracks = kept;
+        if (!base_fit) begin
+          draws.changed_by(routed);
+        end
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
@@ -734,6 +1121,8 @@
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
@@ -1071,6 +1071,7 @@
   always @(posedge clk) begin
     longint now;
     now = cycle;
+    board.draws.clock(now, rst_n);
     if (!checks_on && !rst_n) begin
       reset_low_cycles++;
       if (reset_low_cycles >= 12) begin
@@ -1239,11 +1240,18 @@
     end
   endtask
 
+  // Write IDENTITY, and bound the cycle in which the model may find it taking effect
+  task automatic identity_write(logic [31:0] word);
+    board.draws.identity_write(int'(word[5:0]), int'(word[10:8]), cycle);
+    ring_write(REG_IDENTITY, word);
+    board.draws.identity_done(cycle + 150);
+  endtask
+
   // Load identity, tables and route enable over the ring
   task automatic configure();
     note($sformatf("configure: group %0d, router %0d, route mode %0d, %0d table entries", cfg.own_group,
                    cfg.own_router, cfg.route_mode, table_groups.size()));
-    ring_write(REG_IDENTITY, cfg.identity_word());
+    identity_write(cfg.identity_word());
     foreach (table_groups[i]) begin
       ring_write(table_groups[i], cfg.entry_word(table_groups[i]));
     end
@@ -1279,6 +1287,19 @@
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
+    identity_write(next.identity_word());
+    board.config_to[board.config_to.size() - 1] = cycle + 150;
+  endtask
+
   // Wait until every port that should be up holds all its credits
   task automatic wait_links();
     bit all_up;
@@ -1381,6 +1402,13 @@
     int discarded;
     int missing;
     missing = board.final_check(discarded, 1);
+    foreach (board.draws.faults[k]) begin
+      board.error(board.draws.faults[k]);
+    end
+    note($sformatf("%0d heads drawn, %0d of them Valiant, %0d decided by a written identity, %0d unchecked", board.draw_heads,
+                   board.draw_valiant, board.draw_written, board.draws.unchecked));
+    note($sformatf("%0d IDENTITY writes that change the value, %0d placed in one cycle, %0d fixed-point flips",
+                   board.draws.writes, board.draws.committed, board.draws.flips));
     note($sformatf("%0d packets offered, %0d delivered, %0d flits, %0d Valiant, %0d aborted, %0d discarded",
                    board.packets.size() - 1, board.delivered_packets, board.delivered_flits,
                    board.valiant_packets, board.aborted_packets, discarded));
@@ -1694,7 +1722,7 @@
 
       // Write route enable with a core reset in ring cycle k of it, the first time after identity and one entry
       if (step == 0) begin
-        ring_write(REG_IDENTITY, cfg.identity_word());
+        identity_write(cfg.identity_word());
         ring_write(table_groups[0], cfg.entry_word(table_groups[0]));
       end
       if (step < 9) begin
@@ -2143,7 +2171,7 @@
         fail($sformatf("unlisted register 0x%02h reads 0x%08h after a write", unlisted[i], values[i]));
       end
     end
-    ring_write(REG_IDENTITY, 32'hffff_ffff);
+    identity_write(32'hffff_ffff);
     ring_write(REG_TABLE_SELECT, 32'hffff_ffff);
     ring_write(REG_CONTROL, 32'hffff_fffe);
     ring_write(3, 32'hffff_ffff);
@@ -2376,6 +2404,7 @@
       fail($sformatf("only %0d packets took a Valiant route in route mode 2", diverted));
     end
     check_credits_home();
+    par_identity();
   endtask
 
   task automatic run_contention();
@@ -2492,6 +2521,195 @@
     check_credits_home();
   endtask
 
+  // Wait until the model has placed the last IDENTITY write in one cycle
+  task automatic wait_placed();
+    for (int waited = 0; waited < 2000 && board.draws.pending; waited++) begin
+      settle(1);
+    end
+    if (board.draws.pending) begin
+      fail($sformatf("IDENTITY write not placed, %0d tracks left", board.draws.tracks.size()));
+    end
+  endtask
+
+  // Write IDENTITY from a ring edge 6 ring cycles after another, with a value for which a port holds, in the cycle
+  // in which the write is to take effect, a value that the step changes by one of the wanted words
+  task automatic aim_write(inout realtime edge_time, inout longint edge_cycle, input longint delay,
+                           input logic [15:0] wanted[$], output longint aimed_cycle, output logic [15:0] aimed_word);
+    int identity_of[logic [15:0]];
+    logic [15:0] word_of[logic [15:0]];
+    logic [15:0] solved;
+    logic [15:0] value;
+    longint now;
+    longint target;
+    realtime target_time;
+    int hit_port;
+    int hit;
+
+    // Give the present own group an entry, for heads that still carry it once it changes
+    if (!cfg.entry_valid[cfg.own_group]) begin
+      table_write_live(cfg.own_group, 1, global_port($urandom_range(4)));
+    end
+    repeat (12) @(posedge ring_clk);
+    foreach (wanted[k]) begin
+      for (int identity = 0; identity < 512; identity++) begin
+        solved = draw_solve(identity / 8, identity % 8, wanted[k]);
+        if (identity != 8 * cfg.own_group + cfg.own_router && !identity_of.exists(solved)) begin
+          identity_of[solved] = identity;
+          word_of[solved] = wanted[k];
+        end
+      end
+    end
+
+    // Find the first such edge at which some port holds one of those values
+    hit_port = -1;
+    for (int step = 1; step < 400 && hit_port < 0; step++) begin
+      target_time = edge_time + step * 48.0;
+      if (target_time < $realtime + 16.0) begin
+        continue;
+      end
+      target = edge_cycle + longint'($floor(target_time / period_ns + 0.5)) - longint'($floor(edge_time / period_ns + 0.5))
+               + delay;
+      for (int p = 0; p < PORTS && hit_port < 0; p++) begin
+        now = board.draws.first_cycle + board.draws.values[p].size() - 1;
+        value = board.draws.values[p][now - board.draws.first_cycle];
+        for (longint c = now; c < target; c++) begin
+          value = draw_step(value, board.draws.group_now, board.draws.router_now);
+        end
+        if (identity_of.exists(value)) begin
+          hit_port = p;
+          hit = identity_of[value];
+          aimed_word = word_of[value];
+          aimed_cycle = target;
+        end
+      end
+      if (hit_port >= 0) begin
+        stop_traffic();
+        while ($realtime < target_time - 1.0) begin
+          @(posedge ring_clk);
+        end
+        edge_time = $realtime;
+        edge_cycle = cycle;
+        uniform_traffic(0);
+        note($sformatf("%s holds 0x%04h in cycle %0d, which group %0d router %0d steps by 0x%04h", port_name(hit_port),
+                       value, aimed_cycle, hit / 8, hit % 8, aimed_word));
+        identity_write_live(hit / 8, hit % 8);
+        wait_placed();
+      end
+    end
+    if (hit_port < 0) begin
+      fail("no ring edge found for an aimed IDENTITY write");
+    end
+  endtask
+
+  // Valiant traffic across identity changes, each head checked against the predicted draw
+  task automatic par_identity();
+    realtime edge_time;
+    longint edge_cycle;
+    longint delay;
+    longint aimed_cycle;
+    logic [15:0] aimed_word;
+    logic [15:0] wanted[$];
+    int flips;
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
+    // Move to the identity with every group and router bit inverted, from a ring edge whose change cycle is measured
+    if (!cfg.entry_valid[third_group]) begin
+      table_write_live(third_group, 1, global_port($urandom_range(4)));
+    end
+    repeat (12) @(posedge ring_clk);
+    edge_time = $realtime;
+    edge_cycle = cycle;
+    identity_write_live(third_group, third_router);
+    if (!(second_group inside {via_groups[cfg.entry_port[second_group]]})) begin
+      via_groups[cfg.entry_port[second_group]].push_back(second_group);
+    end
+    wait_placed();
+    delay = board.draws.placed_cycle - edge_cycle;
+
+    // Aim writes at the fixed point of a port, then at values that each bit of the flip's compare alone tells apart
+    // Ring edges 6 ring cycles apart lie 1/169 of a core cycle apart in phase, so a write from such an edge
+    // takes effect the measured number of cycles after it. A write that lands one cycle off measures again.
+    flips = board.draws.flips;
+    wanted = '{16'h0000};
+    for (int attempt = 0; attempt < 40 && wanted.size() > 0; attempt++) begin
+      aim_write(edge_time, edge_cycle, delay, wanted, aimed_cycle, aimed_word);
+      if (board.draws.placed_cycle != aimed_cycle) begin
+        note($sformatf("the write took effect in cycle %0d, not %0d as aimed", board.draws.placed_cycle, aimed_cycle));
+        delay = board.draws.placed_cycle - edge_cycle;
+        continue;
+      end
+      foreach (wanted[k]) begin
+        if (wanted[k] == aimed_word) begin
+          wanted.delete(k);
+          break;
+        end
+      end
+      if (aimed_word == 0) begin
+        for (int i = 0; i < 16; i++) begin
+          wanted.push_back(16'h0001 << i);
+        end
+      end
+    end
+    if (board.draws.flips == flips || wanted.size() > 0) begin
+      fail($sformatf("%0d flips off a fixed point, and %0d step words not reached", board.draws.flips - flips,
+                     wanted.size()));
+    end
+    note($sformatf("%0d generators flipped off a fixed point, and one landed on a value of each one-bit step word",
+                   board.draws.flips - flips));
+    settle(100);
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
+    if (board.draws.committed < 3 || board.draws.unchecked > 0) begin
+      fail($sformatf("%0d IDENTITY writes placed in one cycle, expected 3, and %0d heads unchecked",
+                     board.draws.committed, board.draws.unchecked));
+    end
+  endtask
+
   // Hold the design's assertions off until reset has reached every register
   // From a random start the synchronized resets are themselves random for a few edges, so an assertion that is
   // disabled by them can fire on state that the reset is about to clear.
