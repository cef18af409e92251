// Router reference model

package router_ref_pkg;

  // Buffer depth as the RTL package sets it
  localparam int BUFFER_DEPTH = router_pkg::BUFFER_DEPTH;

  // Sizes
  localparam int PORTS = 16;
  localparam int VCS = 4;
  localparam int GROUPS = 64;
  localparam int FLIT_WIDTH = 72;

  // Flit control bits
  localparam int CTRL_VC_LSB = 64;
  localparam int CTRL_HEAD = 66;
  localparam int CTRL_TAIL = 67;
  localparam int CTRL_ABORT = 68;

  // Header fields
  localparam int HDR_DEST_GROUP_LSB = 0;
  localparam int HDR_DEST_ROUTER_LSB = 6;
  localparam int HDR_DEST_TERMINAL_LSB = 9;
  localparam int HDR_INTER_GROUP_LSB = 11;
  localparam int HDR_PHASE_LSB = 17;
  localparam int HDR_GLOBAL_HOPS_LSB = 19;
  localparam int HDR_LOCAL_HOPS_LSB = 21;

  // Route modes
  localparam int MODE_ADAPTIVE = 0;
  localparam int MODE_MINIMAL = 1;
  localparam int MODE_VALIANT = 2;

  // Ring words
  localparam int RING_WIDTH = 48;
  localparam int RING_HOP_LSB = 44;
  localparam int RING_STATUS_LSB = 42;
  localparam int RING_OP_LSB = 40;
  localparam int RING_STATUS_ACCEPTED = 1;
  localparam int RING_STATUS_BUSY = 2;
  localparam int RING_OP_FETCH = 0;
  localparam int RING_OP_WRITE = 1;
  localparam int RING_OP_READ = 2;
  localparam int RING_ACCESS_SPACING = 8;

  // Register addresses
  localparam int REG_CONTROL = 8'h40;
  localparam int REG_IDENTITY = 8'h41;
  localparam int REG_TABLE_SELECT = 8'h42;
  localparam int REG_INPUT_COUNT = 8'h80;
  localparam int REG_OUTPUT_COUNT = 8'h90;
  localparam int REG_DISCARD_COUNT = 8'ha0;

  typedef logic [FLIT_WIDTH-1:0] flit_t;

  typedef enum int {
    CLASS_TERMINAL,
    CLASS_LOCAL,
    CLASS_GLOBAL
  } port_class_t;

  typedef struct {
    int dest_group;
    int dest_router;
    int dest_terminal;
    int inter_group;
    int phase;
    int global_hops;
    int local_hops;
  } header_t;

  typedef struct {
    bit discard;
    int port;
    int vc;
    logic [63:0] header;
  } route_t;

  // Port names and classes

  function automatic port_class_t class_of(int port);
    if (port >= 2 && port <= 5) begin
      return CLASS_TERMINAL;
    end
    if (port >= 8 && port <= 14) begin
      return CLASS_LOCAL;
    end
    return CLASS_GLOBAL;
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "global0";
      1: return "global1";
      6: return "global2";
      7: return "global3";
      15: return "global4";
      default: begin
        if (class_of(port) == CLASS_TERMINAL) begin
          return $sformatf("terminal%0d", port - 2);
        end
        return $sformatf("local%0d", port - 8);
      end
    endcase
  endfunction

  function automatic int terminal_port(int terminal);
    return 2 + terminal;
  endfunction

  function automatic int local_port(int index);
    return 8 + index;
  endfunction

  function automatic int global_port(int index);
    case (index)
      0: return 0;
      1: return 1;
      2: return 6;
      3: return 7;
      default: return 15;
    endcase
  endfunction

  // Flit fields

  function automatic int flit_vc(flit_t flit);
    return int'(flit[CTRL_VC_LSB+:2]);
  endfunction

  function automatic bit flit_head(flit_t flit);
    return flit[CTRL_HEAD];
  endfunction

  function automatic bit flit_tail(flit_t flit);
    return flit[CTRL_TAIL];
  endfunction

  function automatic bit flit_abort(flit_t flit);
    return flit[CTRL_ABORT];
  endfunction

  function automatic flit_t with_vc(flit_t flit, int vc);
    flit_t result;
    result = flit;
    result[CTRL_VC_LSB+:2] = 2'(vc);
    return result;
  endfunction

  function automatic flit_t aborted_tail(int vc);
    flit_t result;
    result = '0;
    result[CTRL_TAIL] = 1'b1;
    result[CTRL_ABORT] = 1'b1;
    result[CTRL_VC_LSB+:2] = 2'(vc);
    return result;
  endfunction

  // Header fields

  function automatic header_t decode_header(logic [63:0] payload);
    header_t header;
    header.dest_group = int'(payload[HDR_DEST_GROUP_LSB+:6]);
    header.dest_router = int'(payload[HDR_DEST_ROUTER_LSB+:3]);
    header.dest_terminal = int'(payload[HDR_DEST_TERMINAL_LSB+:2]);
    header.inter_group = int'(payload[HDR_INTER_GROUP_LSB+:6]);
    header.phase = int'(payload[HDR_PHASE_LSB+:2]);
    header.global_hops = int'(payload[HDR_GLOBAL_HOPS_LSB+:2]);
    header.local_hops = int'(payload[HDR_LOCAL_HOPS_LSB+:2]);
    return header;
  endfunction

  function automatic logic [63:0] encode_header(logic [63:0] payload, header_t header);
    logic [63:0] result;
    result = payload;
    result[HDR_DEST_GROUP_LSB+:6] = 6'(header.dest_group);
    result[HDR_DEST_ROUTER_LSB+:3] = 3'(header.dest_router);
    result[HDR_DEST_TERMINAL_LSB+:2] = 2'(header.dest_terminal);
    result[HDR_INTER_GROUP_LSB+:6] = 6'(header.inter_group);
    result[HDR_PHASE_LSB+:2] = 2'(header.phase);
    result[HDR_GLOBAL_HOPS_LSB+:2] = 2'(header.global_hops);
    result[HDR_LOCAL_HOPS_LSB+:2] = 2'(header.local_hops);
    return result;
  endfunction

  // Output VC from the port class and the hops taken before this hop

  function automatic int output_vc(port_class_t port_class, int global_hops, int local_hops, int input_vc);
    case (port_class)
      CLASS_TERMINAL: return input_vc;
      CLASS_GLOBAL: return (global_hops >= 1) ? 1 : 0;
      default: begin
        if (global_hops == 0) begin
          return (local_hops == 0) ? 0 : 1;
        end
        return (global_hops == 1) ? 2 : 3;
      end
    endcase
  endfunction

  // Header update after the hop

  function automatic header_t hop_update(header_t header, port_class_t port_class);
    header_t result;
    result = header;
    if (port_class == CLASS_GLOBAL) begin
      result.global_hops = (header.global_hops == 3) ? 3 : header.global_hops + 1;
      result.local_hops = 0;
    end else if (port_class == CLASS_LOCAL) begin
      result.local_hops = (header.local_hops == 3) ? 3 : header.local_hops + 1;
    end
    return result;
  endfunction

  // Routing state that the registers set

  class route_config;
    int own_group;
    int own_router;
    int route_mode;
    bit entry_valid[GROUPS];
    int entry_port[GROUPS];

    function new();
      own_group = 0;
      own_router = 0;
      route_mode = 0;
      foreach (entry_valid[g]) begin
        entry_valid[g] = 0;
        entry_port[g] = 0;
      end
    endfunction

    function route_config copy();
      route_config result;
      result = new();
      result.own_group = own_group;
      result.own_router = own_router;
      result.route_mode = route_mode;
      result.entry_valid = entry_valid;
      result.entry_port = entry_port;
      return result;
    endfunction

    function void set_entry(int group, bit valid, int port);
      entry_valid[group] = valid;
      entry_port[group] = port;
    endfunction

    // Table entry as the register holds it
    function logic [31:0] entry_word(int group);
      return {27'd0, entry_valid[group], 4'(entry_port[group])};
    endfunction

    function logic [31:0] identity_word();
      return {21'd0, 3'(own_router), 2'd0, 6'(own_group)};
    endfunction

    function logic [31:0] control_word(bit enable);
      return {29'd0, 2'(route_mode), enable};
    endfunction

    function bit diverts();
      return route_mode == 0 || route_mode == 2;
    endfunction

    function int local_port_towards(int router);
      return 8 + ((router - own_router - 1) % 8 + 8) % 8;
    endfunction

    // Target group and the phase after the phase 1 to phase 2 step
    function void target_of(header_t header, output int target, output int phase);
      phase = header.phase;
      if (header.phase == 1 && header.inter_group == own_group) begin
        phase = 2;
      end
      target = (phase == 1) ? header.inter_group : header.dest_group;
    endfunction

    function bit par_eligible(header_t header);
      return header.phase == 0 && header.global_hops == 0 && header.local_hops <= 1
        && header.dest_group != own_group;
    endfunction

    function bit valiant_legal(header_t header, int group);
      return entry_valid[group] && group != own_group && group != header.dest_group;
    endfunction

    // Route a head on the minimal choice
    function route_t route_minimal(logic [63:0] payload, int input_vc);
      header_t header;
      header_t updated;
      route_t route;
      int target;
      int phase;
      header = decode_header(payload);
      target_of(header, target, phase);
      header.phase = phase;
      route.discard = 0;
      if (target == own_group) begin
        if (header.dest_router == own_router) begin
          route.port = terminal_port(header.dest_terminal);
        end else begin
          route.port = local_port_towards(header.dest_router);
        end
      end else if (entry_valid[target]) begin
        route.port = entry_port[target];
      end else begin
        route.discard = 1;
        route.port = -1;
      end
      if (!route.discard) begin
        route.vc = output_vc(class_of(route.port), header.global_hops, header.local_hops, input_vc);
        updated = hop_update(header, class_of(route.port));
        route.header = encode_header(payload, updated);
      end
      return route;
    endfunction

    // Route a head on the Valiant choice through a given intermediate group
    function route_t route_valiant(logic [63:0] payload, int input_vc, int group);
      header_t header;
      route_t route;
      header = decode_header(payload);
      header.phase = 1;
      header.inter_group = group;
      route.discard = 0;
      route.port = entry_port[group];
      route.vc = output_vc(class_of(route.port), header.global_hops, header.local_hops, input_vc);
      route.header = encode_header(payload, hop_update(header, class_of(route.port)));
      return route;
    endfunction

    // Ports that a head may take, with the Valiant ones where route mode allows
    function bit may_use_port(logic [63:0] payload, int port);
      header_t header;
      route_t route;
      header = decode_header(payload);
      route = route_minimal(payload, 0);
      if (!route.discard && route.port == port) begin
        return 1;
      end
      if (diverts() && par_eligible(header)) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (valiant_legal(header, g) && entry_port[g] == port) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit may_discard(logic [63:0] payload);
      route_t route;
      route = route_minimal(payload, 0);
      return route.discard;
    endfunction

    // Check a delivered head against this configuration
    function bit head_legal(logic [63:0] sent_payload, int input_vc, int port, flit_t delivered,
                            output bit valiant);
      route_t route;
      header_t header;
      header_t out_header;
      valiant = 0;
      route = route_minimal(sent_payload, input_vc);
      if (!route.discard && route.port == port && route.vc == flit_vc(delivered)
          && route.header == delivered[63:0]) begin
        return 1;
      end
      header = decode_header(sent_payload);
      out_header = decode_header(delivered[63:0]);
      if (!diverts() || !par_eligible(header) || out_header.phase != 1) begin
        return 0;
      end
      if (!valiant_legal(header, out_header.inter_group) || entry_port[out_header.inter_group] != port) begin
        return 0;
      end
      route = route_valiant(sent_payload, input_vc, out_header.inter_group);
      valiant = 1;
      return route.vc == flit_vc(delivered) && route.header == delivered[63:0];
    endfunction
  endclass

  // Credits that one side of a link holds for the other

  class credit_account;
    int depth;
    int count[VCS];

    function new(int depth_flits);
      depth = depth_flits;
      clear();
    endfunction

    function void clear();
      foreach (count[v]) begin
        count[v] = 0;
      end
    endfunction

    function void fill();
      foreach (count[v]) begin
        count[v] = depth;
      end
    endfunction

    // Returns 0 when the credit would exceed the depth
    function bit add(int vc);
      if (count[vc] >= depth) begin
        return 0;
      end
      count[vc]++;
      return 1;
    endfunction

    // Returns 0 when no credit is held
    function bit take(int vc);
      if (count[vc] == 0) begin
        return 0;
      end
      count[vc]--;
      return 1;
    endfunction

    function bit full();
      foreach (count[v]) begin
        if (count[v] != depth) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // One packet as offered and as seen at the outputs

  class packet;
    int id;
    int input_port;
    int input_vc;
    int serial;
    int reset_epoch;
    int config_index;
    int config_last;
    flit_t flits[$];
    int sent;
    longint head_cycle;

    // Outcome
    int output_port;
    int output_vc;
    int delivered;
    bit aborted;
    bit valiant;
    bit done;
    longint head_out_cycle;
    longint tail_out_cycle;

    // Outcomes the port events allow
    bit input_cut;
    bit output_cut;
    bit flushed;
    bit forbidden;
    bit discard_allowed;
    bit discard_only;

    function new(int packet_id);
      id = packet_id;
      sent = 0;
      delivered = 0;
      aborted = 0;
      valiant = 0;
      done = 0;
      output_port = -1;
      output_vc = -1;
      input_cut = 0;
      output_cut = 0;
      flushed = 0;
      forbidden = 0;
      discard_allowed = 0;
      discard_only = 0;
    endfunction

    function bit tolerant();
      return input_cut || output_cut || flushed;
    endfunction

    function int length();
      return flits.size();
    endfunction
  endclass

  // Packet identity in the head's user bits

  localparam int ID_LSB = 40;
  localparam int ID_WIDTH = 24;

  function automatic int packet_id_of(flit_t flit);
    return int'(flit[ID_LSB+:ID_WIDTH]);
  endfunction

  // Scoreboard of every packet offered to the router

  class scoreboard;
    packet packets[$];
    route_config configs[$];
    longint config_from[$];
    longint config_to[$];
    packet open_packet[PORTS][VCS];
    int last_serial[PORTS][VCS][PORTS][VCS];
    packet last_packet[PORTS][VCS][PORTS][VCS];
    int lane_serial[PORTS][VCS];
    int errors;
    int delivered_flits;
    int delivered_packets;
    int valiant_packets;
    int aborted_packets;
    longint worst_latency;
    int reset_epoch;
    string error_text[$];

    function new();
      errors = 0;
      delivered_flits = 0;
      delivered_packets = 0;
      valiant_packets = 0;
      aborted_packets = 0;
      worst_latency = 0;
      reset_epoch = 0;
      packets.push_back(null);
      foreach (last_serial[i, v, o, w]) begin
        last_serial[i][v][o][w] = -1;
      end
      foreach (lane_serial[i, v]) begin
        lane_serial[i][v] = 0;
      end
      foreach (open_packet[o, v]) begin
        open_packet[o][v] = null;
      end
    endfunction

    function void error(string text);
      errors++;
      error_text.push_back(text);
      $display("ERROR %s", text);
    endfunction

    // Register a configuration that takes effect between two cycles
    function void add_config(route_config new_config, longint from_cycle, longint to_cycle);
      configs.push_back(new_config.copy());
      config_from.push_back(from_cycle);
      config_to.push_back(to_cycle);
    endfunction

    function route_config current_config();
      return configs[configs.size()-1];
    endfunction

    // Configurations that a head first seen in this cycle may be routed with
    function void configs_at(longint cycle, output int first, output int last);
      first = 0;
      for (int k = 0; k < configs.size(); k++) begin
        if (config_to[k] <= cycle) begin
          first = k;
        end
      end
      last = first;
      for (int k = first + 1; k < configs.size(); k++) begin
        if (config_from[k] <= cycle) begin
          last = k;
        end
      end
    endfunction

    function packet new_packet(int input_port, int input_vc);
      packet item;
      item = new(packets.size());
      item.input_port = input_port;
      item.input_vc = input_vc;
      item.serial = lane_serial[input_port][input_vc];
      item.reset_epoch = reset_epoch;
      lane_serial[input_port][input_vc]++;
      packets.push_back(item);
      return item;
    endfunction

    // Fix the configurations once the head has been offered
    function void head_sent(packet item, longint cycle);
      int first;
      int last;
      bit any_discard;
      bit all_discard;
      item.head_cycle = cycle;
      configs_at(cycle, first, last);
      item.config_index = first;
      item.config_last = last;
      any_discard = 0;
      all_discard = 1;
      for (int k = first; k <= last; k++) begin
        if (configs[k].may_discard(item.flits[0][63:0])) begin
          any_discard = 1;
        end else begin
          all_discard = 0;
        end
      end
      item.discard_allowed = any_discard;
      item.discard_only = all_discard;
    endfunction

    // Close every open packet on an output whose port went down, and excuse those that may still reach it
    function void output_down(int port);
      packet item;
      int first;
      for (int v = 0; v < VCS; v++) begin
        if (open_packet[port][v] != null) begin
          open_packet[port][v].output_cut = 1;
          open_packet[port][v] = null;
        end
      end
      for (int k = 1; k < packets.size(); k++) begin
        item = packets[k];
        if (item.done || item.delivered > 0 || item.forbidden || item.output_cut) begin
          continue;
        end
        first = (item.sent > 0) ? item.config_index : configs.size() - 1;
        for (int c = first; c <= ((item.sent > 0) ? item.config_last : first); c++) begin
          if (configs[c].may_use_port(item.flits[0][63:0], port)) begin
            item.output_cut = 1;
          end
        end
      end
    endfunction

    // Mark every packet of an input that may be cut by its port going down
    function void input_down(int port);
      for (int k = 1; k < packets.size(); k++) begin
        if (packets[k].input_port == port && !packets[k].done
            && packets[k].sent > 0) begin
          packets[k].input_cut = 1;
        end
      end
    endfunction

    // A flit dropped by a partner that was already down
    function void output_dropped(int port, flit_t flit);
      packet item;
      int vc;
      vc = flit_vc(flit);
      if (flit_head(flit)) begin
        item = lookup(flit);
        if (item != null) begin
          item.output_cut = 1;
        end
      end else if (open_packet[port][vc] != null) begin
        open_packet[port][vc].output_cut = 1;
        open_packet[port][vc] = null;
      end
    endfunction

    // Every packet not yet delivered may be lost in a core reset
    function void core_reset();
      for (int k = 1; k < packets.size(); k++) begin
        if (!packets[k].done) begin
          packets[k].flushed = 1;
        end
      end
    endfunction

    // Nothing offered before the reset may appear once the router is in reset
    function void core_reset_taken();
      foreach (open_packet[o, v]) begin
        open_packet[o][v] = null;
      end
      reset_epoch++;
    endfunction

    function packet lookup(flit_t flit);
      int id;
      id = packet_id_of(flit);
      if (id <= 0 || id >= packets.size()) begin
        return null;
      end
      return packets[id];
    endfunction

    // Check one flit that an output delivered to its partner
    function void deliver(int port, flit_t flit, longint cycle);
      packet item;
      int vc;
      bit valiant;
      bit legal;
      int expected_index;
      flit_t expected;
      vc = flit_vc(flit);
      delivered_flits++;

      // Head of a new packet
      if (flit_head(flit)) begin
        item = lookup(flit);
        if (item == null) begin
          error($sformatf("%s: head 0x%018h with unknown packet id at cycle %0d", port_name(port), flit, cycle));
          return;
        end
        if (item.forbidden) begin
          error($sformatf("%s: packet %0d from %s was offered while the port was down and must not be delivered",
                          port_name(port), item.id, port_name(item.input_port)));
          return;
        end
        if (item.delivered > 0) begin
          error($sformatf("%s: duplicate head of packet %0d at cycle %0d", port_name(port), item.id, cycle));
          return;
        end
        if (item.reset_epoch != reset_epoch) begin
          error($sformatf("%s: packet %0d from before a core reset delivered at cycle %0d",
                          port_name(port), item.id, cycle));
          return;
        end
        if (open_packet[port][vc] != null) begin
          error($sformatf("%s vc %0d: head of packet %0d interleaves packet %0d at cycle %0d", port_name(port), vc,
                          item.id, open_packet[port][vc].id, cycle));
        end
        if (item.discard_only) begin
          error($sformatf("%s: packet %0d has an invalid table entry and must be discarded", port_name(port),
                          item.id));
        end
        legal = 0;
        for (int k = item.config_index; k <= item.config_last; k++) begin
          if (!legal && configs[k].head_legal(item.flits[0][63:0], item.input_vc, port, flit, valiant)) begin
            legal = 1;
          end
        end
        if (!legal) begin
          error($sformatf("%s: packet %0d from %s vc %0d routed wrongly: sent 0x%018h, got 0x%018h at cycle %0d",
                          port_name(port), item.id, port_name(item.input_port), item.input_vc, item.flits[0],
                          flit, cycle));
        end
        if ((flit[71:69] != item.flits[0][71:69]) || flit_abort(flit) || (flit_tail(flit) != flit_tail(item.flits[0]))) begin
          error($sformatf("%s: packet %0d head control bits changed: 0x%018h", port_name(port), item.id, flit));
        end
        // Keep order per output VC, since column buffer lanes of different VCs drain independently
        if (item.serial <= last_serial[item.input_port][item.input_vc][port][vc]) begin
          error($sformatf("%s vc %0d: packet %0d from %s vc %0d overtaken by packet %0d, sent after it",
                          port_name(port), vc, item.id, port_name(item.input_port), item.input_vc,
                          last_packet[item.input_port][item.input_vc][port][vc].id));
        end else begin
          last_serial[item.input_port][item.input_vc][port][vc] = item.serial;
          last_packet[item.input_port][item.input_vc][port][vc] = item;
        end
        item.output_port = port;
        item.output_vc = vc;
        item.valiant = valiant;
        item.delivered = 1;
        item.head_out_cycle = cycle;
        if (valiant) begin
          valiant_packets++;
        end
        if (cycle - item.head_cycle > worst_latency) begin
          worst_latency = cycle - item.head_cycle;
        end
        if (flit_tail(flit)) begin
          item.done = 1;
          item.tail_out_cycle = cycle;
          delivered_packets++;
        end else begin
          open_packet[port][vc] = item;
        end
        return;
      end

      // Body, tail or aborted tail of the open packet
      item = open_packet[port][vc];
      if (item == null) begin
        error($sformatf("%s vc %0d: flit 0x%018h without a head at cycle %0d", port_name(port), vc, flit, cycle));
        return;
      end
      if (flit_abort(flit)) begin
        if (flit != aborted_tail(vc)) begin
          error($sformatf("%s: aborted tail of packet %0d malformed: 0x%018h", port_name(port), item.id, flit));
        end
        if (!item.input_cut) begin
          error($sformatf("%s: packet %0d aborted although its input stayed up", port_name(port), item.id));
        end
        item.aborted = 1;
        item.done = 1;
        aborted_packets++;
        open_packet[port][vc] = null;
        return;
      end
      expected_index = item.delivered;
      if (expected_index >= item.sent) begin
        error($sformatf("%s: packet %0d delivers flit %0d that was never sent", port_name(port), item.id,
                        expected_index));
        open_packet[port][vc] = null;
        return;
      end
      expected = with_vc(item.flits[expected_index], item.output_vc);
      if (flit != expected) begin
        error($sformatf("%s vc %0d: packet %0d flit %0d is 0x%018h, expected 0x%018h at cycle %0d", port_name(port), vc,
                        item.id, expected_index, flit, expected, cycle));
      end
      item.delivered++;
      if (flit_tail(flit)) begin
        item.done = 1;
        item.tail_out_cycle = cycle;
        delivered_packets++;
        open_packet[port][vc] = null;
      end
    endfunction

    // Packets that never finished, judged at the end of a run
    function int final_check(output int discarded, input bit report);
      int missing;
      missing = 0;
      discarded = 0;
      for (int k = 1; k < packets.size(); k++) begin
        packet item;
        item = packets[k];
        if (item.forbidden || item.done) begin
          continue;
        end
        if (item.delivered == 0 && item.discard_allowed && !item.tolerant()) begin
          discarded++;
          continue;
        end
        if (item.flushed || item.output_cut) begin
          continue;
        end
        if (item.input_cut && item.delivered == 0) begin
          continue;
        end
        missing++;
        if (report && missing <= 10) begin
          error($sformatf("packet %0d from %s vc %0d (%0d flits, %0d sent, %0d delivered%0s) never completed",
                          item.id, port_name(item.input_port), item.input_vc, item.length(), item.sent,
                          item.delivered, item.input_cut ? ", input cut" : ""));
        end
      end
      return missing;
    endfunction
  endclass

endpackage
