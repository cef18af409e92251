// Router testbench

`timescale 1ns/1ps

module router_tb;

  import router_ref_pkg::*;

  localparam int D = BUFFER_DEPTH;
  localparam int TARGET_INVALID = PORTS;
  localparam real CORE_RESET_MIN_NS = 48.0;
  localparam real RING_RESET_MIN_NS = 32.0;
  // Cycles from the rst_n pin falling to ready low: two synchronizer flops, the spine and the tile register
  localparam int READY_LATENCY = 8;
  localparam int ERROR_LIMIT = 40;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Link pins by port number
  logic in_valid [PORTS];
  logic [FLIT_WIDTH-1:0] in_flit [PORTS];
  wire in_credit_valid [PORTS];
  wire [1:0] in_credit_vc [PORTS];
  wire out_valid [PORTS];
  wire [FLIT_WIDTH-1:0] out_flit [PORTS];
  logic out_credit_valid [PORTS];
  logic [1:0] out_credit_vc [PORTS];
  logic link_up [PORTS];
  wire ready [PORTS];

  // Ring and scan pins
  logic ring_in_valid;
  logic [RING_WIDTH-1:0] ring_in_data;
  wire ring_out_valid;
  wire [RING_WIDTH-1:0] ring_out_data;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  router dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .ring_clk                  (ring_clk),
    .ring_rst_n                (ring_rst_n),
    .ring_in_valid             (ring_in_valid),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_data             (ring_out_data),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in),
    .scan_out                  (scan_out),
    .global0_in_valid          (in_valid[0]),
    .global0_in_flit           (in_flit[0]),
    .global0_in_credit_valid   (in_credit_valid[0]),
    .global0_in_credit_vc      (in_credit_vc[0]),
    .global0_out_valid         (out_valid[0]),
    .global0_out_flit          (out_flit[0]),
    .global0_out_credit_valid  (out_credit_valid[0]),
    .global0_out_credit_vc     (out_credit_vc[0]),
    .global0_link_up           (link_up[0]),
    .global0_ready             (ready[0]),
    .global1_in_valid          (in_valid[1]),
    .global1_in_flit           (in_flit[1]),
    .global1_in_credit_valid   (in_credit_valid[1]),
    .global1_in_credit_vc      (in_credit_vc[1]),
    .global1_out_valid         (out_valid[1]),
    .global1_out_flit          (out_flit[1]),
    .global1_out_credit_valid  (out_credit_valid[1]),
    .global1_out_credit_vc     (out_credit_vc[1]),
    .global1_link_up           (link_up[1]),
    .global1_ready             (ready[1]),
    .terminal0_in_valid        (in_valid[2]),
    .terminal0_in_flit         (in_flit[2]),
    .terminal0_in_credit_valid (in_credit_valid[2]),
    .terminal0_in_credit_vc    (in_credit_vc[2]),
    .terminal0_out_valid       (out_valid[2]),
    .terminal0_out_flit        (out_flit[2]),
    .terminal0_out_credit_valid(out_credit_valid[2]),
    .terminal0_out_credit_vc   (out_credit_vc[2]),
    .terminal0_link_up         (link_up[2]),
    .terminal0_ready           (ready[2]),
    .terminal1_in_valid        (in_valid[3]),
    .terminal1_in_flit         (in_flit[3]),
    .terminal1_in_credit_valid (in_credit_valid[3]),
    .terminal1_in_credit_vc    (in_credit_vc[3]),
    .terminal1_out_valid       (out_valid[3]),
    .terminal1_out_flit        (out_flit[3]),
    .terminal1_out_credit_valid(out_credit_valid[3]),
    .terminal1_out_credit_vc   (out_credit_vc[3]),
    .terminal1_link_up         (link_up[3]),
    .terminal1_ready           (ready[3]),
    .terminal2_in_valid        (in_valid[4]),
    .terminal2_in_flit         (in_flit[4]),
    .terminal2_in_credit_valid (in_credit_valid[4]),
    .terminal2_in_credit_vc    (in_credit_vc[4]),
    .terminal2_out_valid       (out_valid[4]),
    .terminal2_out_flit        (out_flit[4]),
    .terminal2_out_credit_valid(out_credit_valid[4]),
    .terminal2_out_credit_vc   (out_credit_vc[4]),
    .terminal2_link_up         (link_up[4]),
    .terminal2_ready           (ready[4]),
    .terminal3_in_valid        (in_valid[5]),
    .terminal3_in_flit         (in_flit[5]),
    .terminal3_in_credit_valid (in_credit_valid[5]),
    .terminal3_in_credit_vc    (in_credit_vc[5]),
    .terminal3_out_valid       (out_valid[5]),
    .terminal3_out_flit        (out_flit[5]),
    .terminal3_out_credit_valid(out_credit_valid[5]),
    .terminal3_out_credit_vc   (out_credit_vc[5]),
    .terminal3_link_up         (link_up[5]),
    .terminal3_ready           (ready[5]),
    .global2_in_valid          (in_valid[6]),
    .global2_in_flit           (in_flit[6]),
    .global2_in_credit_valid   (in_credit_valid[6]),
    .global2_in_credit_vc      (in_credit_vc[6]),
    .global2_out_valid         (out_valid[6]),
    .global2_out_flit          (out_flit[6]),
    .global2_out_credit_valid  (out_credit_valid[6]),
    .global2_out_credit_vc     (out_credit_vc[6]),
    .global2_link_up           (link_up[6]),
    .global2_ready             (ready[6]),
    .global3_in_valid          (in_valid[7]),
    .global3_in_flit           (in_flit[7]),
    .global3_in_credit_valid   (in_credit_valid[7]),
    .global3_in_credit_vc      (in_credit_vc[7]),
    .global3_out_valid         (out_valid[7]),
    .global3_out_flit          (out_flit[7]),
    .global3_out_credit_valid  (out_credit_valid[7]),
    .global3_out_credit_vc     (out_credit_vc[7]),
    .global3_link_up           (link_up[7]),
    .global3_ready             (ready[7]),
    .local0_in_valid           (in_valid[8]),
    .local0_in_flit            (in_flit[8]),
    .local0_in_credit_valid    (in_credit_valid[8]),
    .local0_in_credit_vc       (in_credit_vc[8]),
    .local0_out_valid          (out_valid[8]),
    .local0_out_flit           (out_flit[8]),
    .local0_out_credit_valid   (out_credit_valid[8]),
    .local0_out_credit_vc      (out_credit_vc[8]),
    .local0_link_up            (link_up[8]),
    .local0_ready              (ready[8]),
    .local1_in_valid           (in_valid[9]),
    .local1_in_flit            (in_flit[9]),
    .local1_in_credit_valid    (in_credit_valid[9]),
    .local1_in_credit_vc       (in_credit_vc[9]),
    .local1_out_valid          (out_valid[9]),
    .local1_out_flit           (out_flit[9]),
    .local1_out_credit_valid   (out_credit_valid[9]),
    .local1_out_credit_vc      (out_credit_vc[9]),
    .local1_link_up            (link_up[9]),
    .local1_ready              (ready[9]),
    .local2_in_valid           (in_valid[10]),
    .local2_in_flit            (in_flit[10]),
    .local2_in_credit_valid    (in_credit_valid[10]),
    .local2_in_credit_vc       (in_credit_vc[10]),
    .local2_out_valid          (out_valid[10]),
    .local2_out_flit           (out_flit[10]),
    .local2_out_credit_valid   (out_credit_valid[10]),
    .local2_out_credit_vc      (out_credit_vc[10]),
    .local2_link_up            (link_up[10]),
    .local2_ready              (ready[10]),
    .local3_in_valid           (in_valid[11]),
    .local3_in_flit            (in_flit[11]),
    .local3_in_credit_valid    (in_credit_valid[11]),
    .local3_in_credit_vc       (in_credit_vc[11]),
    .local3_out_valid          (out_valid[11]),
    .local3_out_flit           (out_flit[11]),
    .local3_out_credit_valid   (out_credit_valid[11]),
    .local3_out_credit_vc      (out_credit_vc[11]),
    .local3_link_up            (link_up[11]),
    .local3_ready              (ready[11]),
    .local4_in_valid           (in_valid[12]),
    .local4_in_flit            (in_flit[12]),
    .local4_in_credit_valid    (in_credit_valid[12]),
    .local4_in_credit_vc       (in_credit_vc[12]),
    .local4_out_valid          (out_valid[12]),
    .local4_out_flit           (out_flit[12]),
    .local4_out_credit_valid   (out_credit_valid[12]),
    .local4_out_credit_vc      (out_credit_vc[12]),
    .local4_link_up            (link_up[12]),
    .local4_ready              (ready[12]),
    .local5_in_valid           (in_valid[13]),
    .local5_in_flit            (in_flit[13]),
    .local5_in_credit_valid    (in_credit_valid[13]),
    .local5_in_credit_vc       (in_credit_vc[13]),
    .local5_out_valid          (out_valid[13]),
    .local5_out_flit           (out_flit[13]),
    .local5_out_credit_valid   (out_credit_valid[13]),
    .local5_out_credit_vc      (out_credit_vc[13]),
    .local5_link_up            (link_up[13]),
    .local5_ready              (ready[13]),
    .local6_in_valid           (in_valid[14]),
    .local6_in_flit            (in_flit[14]),
    .local6_in_credit_valid    (in_credit_valid[14]),
    .local6_in_credit_vc       (in_credit_vc[14]),
    .local6_out_valid          (out_valid[14]),
    .local6_out_flit           (out_flit[14]),
    .local6_out_credit_valid   (out_credit_valid[14]),
    .local6_out_credit_vc      (out_credit_vc[14]),
    .local6_link_up            (link_up[14]),
    .local6_ready              (ready[14]),
    .global4_in_valid          (in_valid[15]),
    .global4_in_flit           (in_flit[15]),
    .global4_in_credit_valid   (in_credit_valid[15]),
    .global4_in_credit_vc      (in_credit_vc[15]),
    .global4_out_valid         (out_valid[15]),
    .global4_out_flit          (out_flit[15]),
    .global4_out_credit_valid  (out_credit_valid[15]),
    .global4_out_credit_vc     (out_credit_vc[15]),
    .global4_link_up           (link_up[15]),
    .global4_ready             (ready[15])
  );

  // Run state
  string test_name;
  int seed;
  int trace_port;
  scoreboard board;
  route_config cfg;
  longint cycle;
  bit checks_on;
  bit finished;

  // Table plan of the run
  int via_groups [PORTS][$];
  int table_groups [$];
  int invalid_groups [$];

  // Link layer of every port
  bit trained [PORTS];
  bit peer_ready [PORTS];
  int up_delay [PORTS];
  int peer_delay [PORTS];
  int up_wait [PORTS];
  int peer_wait [PORTS];
  bit link_state [PORTS];
  bit peer_link [PORTS];
  bit peer_link_before [PORTS];
  bit router_up_before [PORTS];
  bit peer_up_before [PORTS];

  // Upstream partners, sending into the router inputs
  credit_account send_credits [PORTS];
  flit_t lane_flits [PORTS][VCS][$];
  packet lane_items [PORTS][VCS][$];
  int lane_limit [PORTS][VCS];
  bit lane_enable [PORTS][VCS];
  int send_pointer [PORTS];
  bit inject [PORTS];
  int targets [PORTS][$];
  bit targets_up_only;
  bit simple_headers;
  bit junk [PORTS];
  bit sent_valid [PORTS];
  packet sent_item [PORTS];
  int length_min;
  int length_max;

  // Downstream partners, receiving from the router outputs
  credit_account given_credits [PORTS];
  int pending [PORTS][VCS];
  int credit_pointer [PORTS];
  bit withhold [PORTS];
  int credit_delay [PORTS];
  longint release_cycle [PORTS][$];
  int release_vc [PORTS][$];

  // Counter expectations
  longint accepted_flits [PORTS];
  longint sent_flits [PORTS];
  logic [31:0] input_count_base [PORTS];
  logic [31:0] output_count_base [PORTS];
  logic [31:0] discard_count_base;
  longint window_flits;
  bit measuring;
  int quiet_cycles;

  // Core reset and route enable
  bit enable_possible;
  bit ready_expected;
  bit ready_seen;
  int reset_low_cycles;
  bit reset_before;
  bit ready_mismatch_reported;

  // Ring master
  typedef struct {
    logic [RING_WIDTH-1:0] word;
    int spacing;
    bit wait_access;
    int tag;
    int reset_after;
  } ring_item_t;

  ring_item_t ring_queue [$];
  logic [RING_WIDTH-1:0] ring_reply [int];
  bit ring_replied [int];
  int ring_next_tag;
  int ring_cycle;
  bit ring_checks;
  bit word_now_valid;
  logic [RING_WIDTH-1:0] word_now;
  int word_now_tag;
  bit word_before_valid;
  logic [RING_WIDTH-1:0] word_before;
  int word_before_tag;
  int ring_last_drive;
  int ring_last_accept;
  int ring_reset_low;
  int ring_reset_age;
  int core_reset_low_ring;
  int core_reset_cycle;

  // Report progress
  function automatic void note(string text);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  function automatic void fail(string text);
    board.error($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // Clocks
  initial begin
    period_ns = 0.676;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      ring_clk = ~ring_clk;
      #4.0;
    end
  end

  // Ring words

  function automatic logic [RING_WIDTH-1:0] ring_word(int hop, int status, int op, int address, logic [31:0] data);
    return {4'(hop), 2'(status), 2'(op), 8'(address), data};
  endfunction

  function automatic int word_hop(logic [RING_WIDTH-1:0] word);
    return int'(word[RING_HOP_LSB+:4]);
  endfunction

  function automatic int word_status(logic [RING_WIDTH-1:0] word);
    return int'(word[RING_STATUS_LSB+:2]);
  endfunction

  function automatic int word_op(logic [RING_WIDTH-1:0] word);
    return int'(word[RING_OP_LSB+:2]);
  endfunction

  // Check one word that left the stop against the word that entered it
  function automatic void ring_check_word(logic [RING_WIDTH-1:0] sent, logic [RING_WIDTH-1:0] got);
    logic [RING_WIDTH-1:0] expected;
    int status;
    if (word_status(sent) != 0) begin
      if (got != sent) begin
        fail($sformatf("ring word 0x%012h with status %0d came back as 0x%012h", sent, word_status(sent), got));
      end
      return;
    end
    if (word_hop(sent) != 0) begin
      expected = sent;
      expected[RING_HOP_LSB+:4] = 4'(word_hop(sent) - 1);
      if (got != expected) begin
        fail($sformatf("ring word 0x%012h passing on came back as 0x%012h, expected 0x%012h", sent, got, expected));
      end
      return;
    end
    status = word_status(got);
    if (status != 1 && status != 2) begin
      fail($sformatf("addressed ring word 0x%012h came back with status %0d", sent, status));
      return;
    end
    if (status == 2 || word_op(sent) != RING_OP_FETCH) begin
      expected = sent;
      expected[RING_STATUS_LSB+:2] = 2'(status);
      if (got != expected) begin
        fail($sformatf("addressed ring word 0x%012h came back as 0x%012h", sent, got));
      end
      return;
    end
    expected = sent;
    expected[RING_STATUS_LSB+:2] = 2'(RING_STATUS_ACCEPTED);
    if (got[47:40] != expected[47:40] || got[39:34] != 6'd0) begin
      fail($sformatf("fetch 0x%012h came back as 0x%012h", sent, got));
    end
  endfunction

  // Ring monitor and driver
  always @(posedge ring_clk) begin
    int rc;
    bit stop_may_lose;
    bit addressed;
    ring_item_t item;
    rc = ring_cycle;

    // Sample the reset pins
    if (!ring_rst_n) begin
      ring_reset_low++;
      ring_reset_age = 0;
      ring_last_accept = -100;
    end else begin
      ring_reset_low = 0;
      ring_reset_age++;
    end
    if (!rst_n) begin
      core_reset_low_ring++;
    end else begin
      core_reset_low_ring = 0;
    end
    if (!ring_checks && ring_reset_low >= 4) begin
      ring_checks = 1;
    end

    // Check the reply to the word of the cycle before
    if (ring_checks) begin
      stop_may_lose = !ring_rst_n || ring_reset_age <= 4;
      if (ring_out_valid && ring_reset_low >= 4) begin
        fail($sformatf("ring_out_valid during ring reset: 0x%012h", ring_out_data));
      end else if (!word_before_valid) begin
        if (ring_out_valid) begin
          fail($sformatf("ring word 0x%012h without a word on the ring input", ring_out_data));
        end
      end else if (!ring_out_valid) begin
        if (!stop_may_lose) begin
          fail($sformatf("ring word 0x%012h was lost", word_before));
        end
      end else begin
        ring_check_word(word_before, ring_out_data);
        addressed = word_hop(word_before) == 0 && word_status(word_before) == 0;
        if (addressed && word_status(ring_out_data) == RING_STATUS_ACCEPTED) begin
          if (rc - 1 - ring_last_accept < RING_ACCESS_SPACING) begin
            fail($sformatf("ring word 0x%012h accepted %0d ring cycles after an access", word_before,
                           rc - 1 - ring_last_accept));
          end
          if (core_reset_low_ring >= 5) begin
            fail($sformatf("ring word 0x%012h accepted while the core is in reset", word_before));
          end
          if (word_op(word_before) == RING_OP_WRITE || word_op(word_before) == RING_OP_READ) begin
            ring_last_accept = rc - 1;
          end
        end
      end
    end
    if (word_before_valid && word_before_tag > 0) begin
      ring_reply[word_before_tag] = ring_out_data;
      ring_replied[word_before_tag] = ring_out_valid;
    end

    // Drive the word of the next cycle
    word_before_valid = word_now_valid;
    word_before = word_now;
    word_before_tag = word_now_tag;
    word_now_valid = 0;
    word_now_tag = 0;
    if (ring_queue.size() > 0) begin
      item = ring_queue[0];
      if (rc + 1 - ring_last_drive >= item.spacing
          && (!item.wait_access || (!word_before_valid && rc + 1 - ring_last_accept >= RING_ACCESS_SPACING))) begin
        void'(ring_queue.pop_front());
        word_now_valid = 1;
        word_now = item.word;
        word_now_tag = item.tag;
        ring_last_drive = rc + 1;
        if (item.reset_after >= 0) begin
          core_reset_cycle = rc + 1 + item.reset_after;
        end
      end
    end
    ring_in_valid <= word_now_valid;
    ring_in_data <= word_now_valid ? word_now : '0;

    // Start a core reset in a chosen ring cycle
    if (core_reset_cycle == rc + 1) begin
      rst_n = 1'b0;
      core_reset_cycle = -1;
    end
    ring_cycle = rc + 1;
  end

  // Ring master tasks

  task automatic ring_transfer(input logic [RING_WIDTH-1:0] word, input int spacing, input bit wait_access,
                               input int reset_after, output logic [RING_WIDTH-1:0] reply, output bit replied);
    int tag;
    ring_item_t item;
    tag = ring_next_tag;
    ring_next_tag++;
    item.word = word;
    item.spacing = spacing;
    item.wait_access = wait_access;
    item.tag = tag;
    item.reset_after = reset_after;
    ring_queue.push_back(item);
    while (!ring_replied.exists(tag)) begin
      @(negedge ring_clk);
    end
    reply = ring_reply[tag];
    replied = ring_replied[tag];
    ring_reply.delete(tag);
    ring_replied.delete(tag);
  endtask

  // Retry an access until the stop accepts it
  task automatic ring_access(input int op, input int address, input logic [31:0] data,
                             output logic [RING_WIDTH-1:0] reply);
    bit replied;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_transfer(ring_word(0, 0, op, address, data), 1, 1, -1, reply, replied);
      if (replied && word_status(reply) == RING_STATUS_ACCEPTED) begin
        return;
      end
    end
    fail($sformatf("ring access op %0d address 0x%02h never accepted", op, address));
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [RING_WIDTH-1:0] reply;
    ring_access(RING_OP_WRITE, address, data, reply);
  endtask

  task automatic ring_fetch(output logic [7:0] status, output logic [31:0] data);
    logic [RING_WIDTH-1:0] reply;
    ring_access(RING_OP_FETCH, 0, 32'd0, reply);
    status = reply[39:32];
    data = reply[31:0];
  endtask

  task automatic ring_read(input int address, output logic [31:0] data);
    logic [RING_WIDTH-1:0] reply;
    logic [7:0] status;
    ring_access(RING_OP_READ, address, 32'd0, reply);
    ring_fetch(status, data);
    if (status != 8'h02) begin
      fail($sformatf("fetch after a read of 0x%02h has access status 0x%02h", address, status));
    end
  endtask

  task automatic ring_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Send a few words with chosen spacing and return their replies
  task automatic ring_burst(input logic [RING_WIDTH-1:0] words[$], input int gaps[$],
                            output logic [RING_WIDTH-1:0] replies[$]);
    int tags[$];
    ring_item_t item;
    replies.delete();
    foreach (words[i]) begin
      item.word = words[i];
      item.spacing = gaps[i];
      item.wait_access = (i == 0);
      item.tag = ring_next_tag;
      item.reset_after = -1;
      ring_next_tag++;
      tags.push_back(item.tag);
      ring_queue.push_back(item);
    end
    foreach (tags[i]) begin
      while (!ring_replied.exists(tags[i])) begin
        @(negedge ring_clk);
      end
      replies.push_back(ring_replied[tags[i]] ? ring_reply[tags[i]] : '0);
      ring_reply.delete(tags[i]);
      ring_replied.delete(tags[i]);
    end
  endtask

  task automatic expect_status(logic [RING_WIDTH-1:0] reply, int status, string what);
    if (word_status(reply) != status) begin
      fail($sformatf("%s: status %0d, expected %0d", what, word_status(reply), status));
    end
  endtask

  // Read several registers in one burst, each fetch 8 ring cycles after its read and the next read right after it
  task automatic ring_read_list(input int addresses[$], output logic [31:0] values[$]);
    logic [RING_WIDTH-1:0] words[$];
    int gaps[$];
    logic [RING_WIDTH-1:0] replies[$];
    foreach (addresses[i]) begin
      words.push_back(ring_word(0, 0, RING_OP_READ, addresses[i], 32'd0));
      gaps.push_back(1);
      words.push_back(ring_word(0, 0, RING_OP_FETCH, 0, 32'd0));
      gaps.push_back(RING_ACCESS_SPACING);
    end
    ring_burst(words, gaps, replies);
    values.delete();
    foreach (addresses[i]) begin
      if (word_status(replies[2 * i]) != RING_STATUS_ACCEPTED || word_status(replies[2 * i + 1]) != RING_STATUS_ACCEPTED
          || replies[2 * i + 1][39:32] != 8'h02) begin
        fail($sformatf("read of 0x%02h in a burst: reply 0x%012h, fetch 0x%012h", addresses[i], replies[2 * i],
                       replies[2 * i + 1]));
      end
      values.push_back(replies[2 * i + 1][31:0]);
    end
  endtask

  task automatic ring_expect_list(input int addresses[$], input logic [31:0] expected[$], input string whats[$]);
    logic [31:0] values[$];
    ring_read_list(addresses, values);
    foreach (addresses[i]) begin
      if (values[i] !== expected[i]) begin
        fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", whats[i], addresses[i], values[i], expected[i]));
      end
    end
  endtask

  // Bench waits

  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_settle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Headers

  function automatic int pick(int choices[$]);
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int other_group(int avoid_a, int avoid_b);
    int group;
    do begin
      group = $urandom_range(GROUPS - 1);
    end while (group == avoid_a || group == avoid_b);
    return group;
  endfunction

  function automatic logic [63:0] header_payload(int id, header_t header);
    logic [63:0] payload;
    payload = {$urandom, $urandom};
    payload[ID_LSB+:ID_WIDTH] = ID_WIDTH'(id);
    return encode_header(payload, header);
  endfunction

  // Choose header fields that reach the target port on the minimal route
  function automatic header_t header_to(int input_port, int target);
    header_t header;
    port_class_t input_class;
    int shapes[$];
    int shape;
    int own;
    own = cfg.own_group;
    input_class = class_of(input_port);
    header.dest_router = $urandom_range(7);
    header.dest_terminal = $urandom_range(3);
    header.inter_group = other_group(own, own);
    header.phase = 0;
    header.global_hops = 0;
    header.local_hops = 0;

    // Pick a path shape that fits the input class
    if (simple_headers || input_class == CLASS_TERMINAL) begin
      shapes = '{0};
    end else if (input_class == CLASS_LOCAL) begin
      shapes = '{1, 2, 5};
      if (target != TARGET_INVALID && via_groups[target].size() > 0) begin
        shapes.push_back(4);
      end
    end else begin
      shapes = '{2, 3, 5};
      if (target != TARGET_INVALID && via_groups[target].size() > 0) begin
        shapes.push_back(4);
      end
    end
    shape = pick(shapes);
    case (shape)
      1: header.local_hops = 1;
      2: begin
        header.global_hops = 1;
        header.phase = $urandom_range(1) * 2;
      end
      3: begin
        header.phase = 1;
        header.inter_group = own;
        header.global_hops = 1;
      end
      4: begin
        header.phase = 1;
        if (input_class == CLASS_GLOBAL) begin
          header.global_hops = 1;
        end else begin
          header.local_hops = 1;
        end
      end
      5: begin
        header.phase = 2;
        header.global_hops = 2 + $urandom_range(1);
        header.local_hops = $urandom_range(1);
      end
      default: ;
    endcase

    // Aim the target group at the port
    if (target == TARGET_INVALID) begin
      header.dest_group = pick(invalid_groups);
      if (shape == 4) begin
        header.phase = 0;
      end
      return header;
    end
    if (shape == 4) begin
      header.inter_group = pick(via_groups[target]);
      header.dest_group = other_group(own, header.inter_group);
      return header;
    end
    case (class_of(target))
      CLASS_TERMINAL: begin
        header.dest_group = own;
        header.dest_router = cfg.own_router;
        header.dest_terminal = target - 2;
      end
      CLASS_LOCAL: begin
        if (via_groups[target].size() > 0 && $urandom_range(1) == 1) begin
          header.dest_group = pick(via_groups[target]);
        end else begin
          header.dest_group = own;
          header.dest_router = (cfg.own_router + 1 + target - 8) % 8;
        end
      end
      default: header.dest_group = pick(via_groups[target]);
    endcase
    return header;
  endfunction

  // Queue a packet on one lane of an upstream partner
  function automatic packet offer(int port, int vc, header_t header, int length);
    packet item;
    flit_t flit;
    item = board.new_packet(port, vc);
    for (int i = 0; i < length; i++) begin
      flit = '0;
      flit[63:0] = (i == 0) ? header_payload(item.id, header) : {$urandom, $urandom};
      flit[71:69] = 3'($urandom);
      flit[CTRL_VC_LSB+:2] = 2'(vc);
      flit[CTRL_HEAD] = (i == 0);
      flit[CTRL_TAIL] = (i == length - 1);
      item.flits.push_back(flit);
      lane_flits[port][vc].push_back(flit);
      lane_items[port][vc].push_back(item);
    end
    return item;
  endfunction

  function automatic packet offer_to(int port, int vc, int target, int length);
    return offer(port, vc, header_to(port, target), length);
  endfunction

  // Pick a target for generated traffic
  function automatic int choose_target(int port);
    int choices[$];
    int target;
    for (int i = 0; i < targets[port].size(); i++) begin
      target = targets[port][i];
      if (target == TARGET_INVALID ? invalid_groups.size() == 0
          : class_of(target) == CLASS_GLOBAL && via_groups[target].size() == 0) begin
        continue;
      end
      if (!targets_up_only || (target != TARGET_INVALID && router_up_before[target] && peer_up_before[target])) begin
        choices.push_back(target);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return pick(choices);
  endfunction

  // A one-flit packet offered while the port is down, which must never appear
  function automatic flit_t junk_flit(int port);
    packet item;
    header_t header;
    int vc;
    vc = $urandom_range(VCS - 1);
    header = header_to(port, terminal_port($urandom_range(3)));
    item = board.new_packet(port, vc);
    item.forbidden = 1;
    item.flits.push_back('0);
    item.flits[0][63:0] = header_payload(item.id, header);
    item.flits[0][CTRL_VC_LSB+:2] = 2'(vc);
    item.flits[0][CTRL_HEAD] = 1'b1;
    item.flits[0][CTRL_TAIL] = 1'b1;
    item.sent = 1;
    return item.flits[0];
  endfunction

  // Partner state when its side of the link goes down
  function automatic void partner_reset(int port);
    for (int v = 0; v < VCS; v++) begin
      if (lane_items[port][v].size() > 0) begin
        packet item;
        item = lane_items[port][v][0];
        if (item.sent == 0) begin
          item = null;
        end
        while (item != null && lane_items[port][v].size() > 0 && lane_items[port][v][0] == item) begin
          void'(lane_items[port][v].pop_front());
          void'(lane_flits[port][v].pop_front());
        end
      end
      pending[port][v] = D;
    end
    given_credits[port].clear();
    release_cycle[port].delete();
    release_vc[port].delete();
  endfunction

  function automatic void port_down(int port);
    board.input_down(port);
    board.output_down(port);
  endfunction

  // Observe the cycle that just ended
  function automatic void observe(longint now);
    bit router_up;
    bit peer_up;
    int vc;
    bit any_flit;

    if (!rst_n) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end
    if (!rst_n && reset_before) begin
      note("core reset asserted");
      board.core_reset();
      ready_expected = 0;
    end
    if (reset_low_cycles == READY_LATENCY) begin
      board.core_reset_taken();
      foreach (lane_flits[p, v]) begin
        lane_flits[p][v].delete();
        lane_items[p][v].delete();
      end
    end
    if (rst_n && !reset_before) begin
      note("core reset released");
      enable_possible = 0;
      foreach (accepted_flits[p]) begin
        accepted_flits[p] = 0;
        sent_flits[p] = 0;
        input_count_base[p] = 0;
        output_count_base[p] = 0;
      end
      discard_count_base = 0;
    end
    reset_before = rst_n;

    any_flit = 0;
    for (int p = 0; p < PORTS; p++) begin
      router_up = ready[p] && link_state[p];
      peer_up = peer_ready[p] && peer_link[p];
      if (p == trace_port) begin
        $display("trace %0d %s: ready %0d link_up %0d partner %0d/%0d in %0d 0x%018h credit %0d/%0d out %0d 0x%018h credit %0d/%0d",
                 now, port_name(p), ready[p], link_state[p], peer_ready[p], peer_link[p], sent_valid[p], in_flit[p],
                 in_credit_valid[p], in_credit_vc[p], out_valid[p], out_flit[p], out_credit_valid[p], out_credit_vc[p]);
      end

      // Ready follows reset and route enable only
      if (ready[p] && !enable_possible) begin
        fail($sformatf("%s: ready is high without route enable", port_name(p)));
      end
      if (ready[p] && reset_low_cycles >= READY_LATENCY) begin
        fail($sformatf("%s: ready is high %0d cycles into a core reset", port_name(p), reset_low_cycles));
      end
      if (!ready[p] && ready_expected) begin
        fail($sformatf("%s: ready fell", port_name(p)));
      end
      if (ready[p] != ready[0] && !ready_mismatch_reported) begin
        fail($sformatf("%s: ready differs from global0", port_name(p)));
        ready_mismatch_reported = 1;
      end
      if (ready[p]) begin
        ready_seen = 1;
      end

      // Flit that the partner drove in this cycle
      if (sent_valid[p]) begin
        any_flit = 1;
        if (router_up) begin
          accepted_flits[p]++;
        end else if (sent_item[p] != null) begin
          sent_item[p].input_cut = 1;
        end
      end

      // Credits from the router input
      // Link outputs are registered, so a credit or flit in the first cycle after the port went down is allowed.
      if (in_credit_valid[p] && !router_up && !router_up_before[p]) begin
        fail($sformatf("%s: credit for vc %0d returned while the port is down", port_name(p), in_credit_vc[p]));
      end
      if (!peer_ready[p] || (peer_link_before[p] && !peer_link[p])) begin
        send_credits[p].clear();
      end else if (in_credit_valid[p]) begin
        if (!send_credits[p].add(int'(in_credit_vc[p]))) begin
          fail($sformatf("%s: credit for vc %0d beyond %0d", port_name(p), in_credit_vc[p], D));
        end
      end

      // Flits from the router output
      if (out_valid[p]) begin
        any_flit = 1;
        sent_flits[p]++;
        if (measuring) begin
          window_flits++;
        end
        vc = flit_vc(out_flit[p]);
        if (!router_up && !router_up_before[p]) begin
          fail($sformatf("%s: flit 0x%018h sent while the port is down", port_name(p), out_flit[p]));
        end
        if (peer_up) begin
          if (!given_credits[p].take(vc)) begin
            fail($sformatf("%s: flit on vc %0d without a credit", port_name(p), vc));
          end
          board.deliver(p, out_flit[p], now);
          if (credit_delay[p] == 0) begin
            pending[p][vc]++;
          end else begin
            release_cycle[p].push_back(now + longint'($urandom_range(credit_delay[p])));
            release_vc[p].push_back(vc);
          end
        end else begin
          board.output_dropped(p, out_flit[p]);
        end
      end

      // Close the session of a port that went down
      if (peer_up_before[p] && !peer_up) begin
        partner_reset(p);
      end
      if ((router_up_before[p] && !router_up) || (peer_up_before[p] && !peer_up)) begin
        port_down(p);
      end
      router_up_before[p] = router_up;
      peer_up_before[p] = peer_up;
    end
    quiet_cycles = any_flit ? 0 : quiet_cycles + 1;
  endfunction

  // Drive the next cycle
  function automatic void drive(longint next);
    bit link_next;
    bit peer_next;
    bit peer_up_next;
    bit valid;
    flit_t flit;
    int vc;
    int target;
    packet item;

    for (int p = 0; p < PORTS; p++) begin

      // Raise link_up on each side after its delay
      if (trained[p] && peer_ready[p]) begin
        if (up_wait[p] < up_delay[p]) begin
          up_wait[p]++;
        end
        link_next = up_wait[p] >= up_delay[p];
      end else begin
        up_wait[p] = 0;
        link_next = 0;
      end
      if (trained[p] && ready[p]) begin
        if (peer_wait[p] < peer_delay[p]) begin
          peer_wait[p]++;
        end
        peer_next = peer_wait[p] >= peer_delay[p];
      end else begin
        peer_wait[p] = 0;
        peer_next = 0;
      end
      peer_link_before[p] = peer_link[p];
      peer_link[p] = peer_next;
      link_state[p] = link_next;
      peer_up_next = peer_ready[p] && peer_next;

      // Send one flit on a lane that holds a credit
      valid = 0;
      flit = '0;
      sent_item[p] = null;
      if (junk[p] && (!link_next || !ready[p])) begin
        valid = 1;
        flit = junk_flit(p);
      end else if (peer_up_next) begin
        if (inject[p] && rst_n) begin
          for (int v = 0; v < VCS; v++) begin
            if (lane_enable[p][v] && lane_flits[p][v].size() == 0) begin
              target = choose_target(p);
              if (target >= 0) begin
                void'(offer_to(p, v, target, $urandom_range(length_max, length_min)));
              end
            end
          end
        end
        for (int k = 1; k <= VCS && !valid; k++) begin
          vc = (send_pointer[p] + k) % VCS;
          if (lane_flits[p][vc].size() > 0 && lane_limit[p][vc] != 0 && send_credits[p].count[vc] > 0) begin
            valid = 1;
            flit = lane_flits[p][vc].pop_front();
            item = lane_items[p][vc].pop_front();
            void'(send_credits[p].take(vc));
            if (lane_limit[p][vc] > 0) begin
              lane_limit[p][vc]--;
            end
            item.sent++;
            if (flit_head(flit)) begin
              board.head_sent(item, next);
            end
            sent_item[p] = item;
            send_pointer[p] = vc;
          end
        end
      end
      sent_valid[p] = valid;
      in_valid[p] <= valid;
      in_flit[p] <= flit;
      link_up[p] <= link_next;

      // Return one credit of the downstream partner
      for (int i = release_cycle[p].size() - 1; i >= 0; i--) begin
        if (release_cycle[p][i] <= next) begin
          pending[p][release_vc[p][i]]++;
          release_cycle[p].delete(i);
          release_vc[p].delete(i);
        end
      end
      valid = 0;
      vc = 0;
      if (peer_up_next && !withhold[p]) begin
        for (int k = 1; k <= VCS && !valid; k++) begin
          if (pending[p][(credit_pointer[p] + k) % VCS] > 0) begin
            vc = (credit_pointer[p] + k) % VCS;
            valid = 1;
          end
        end
        if (valid) begin
          pending[p][vc]--;
          void'(given_credits[p].add(vc));
          credit_pointer[p] = vc;
        end
      end
      out_credit_valid[p] <= valid;
      out_credit_vc[p] <= 2'(vc);
    end
  endfunction

  // Cycle engine
  always @(posedge clk) begin
    longint now;
    now = cycle;
    if (!checks_on && !rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 12) begin
        checks_on = 1;
        reset_before = 0;
      end
    end
    if (checks_on) begin
      observe(now);
      drive(now + 1);
    end
    if (board.errors > ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("BENCH FAIL: more than %0d errors", ERROR_LIMIT);
      $finish;
    end
    cycle = now + 1;
  end

  // Run set-up

  function automatic void bench_defaults();
    board = new();
    cfg = new();
    cycle = 0;
    checks_on = 0;
    finished = 0;
    targets_up_only = 0;
    simple_headers = 0;
    length_min = 1;
    length_max = 8;
    window_flits = 0;
    measuring = 0;
    quiet_cycles = 0;
    enable_possible = 0;
    ready_expected = 0;
    ready_seen = 0;
    reset_low_cycles = 0;
    reset_before = 0;
    ready_mismatch_reported = 0;
    discard_count_base = 0;
    for (int p = 0; p < PORTS; p++) begin
      trained[p] = 1;
      peer_ready[p] = 1;
      up_delay[p] = 0;
      peer_delay[p] = 0;
      up_wait[p] = 0;
      peer_wait[p] = 0;
      link_state[p] = 0;
      peer_link[p] = 0;
      peer_link_before[p] = 0;
      router_up_before[p] = 0;
      peer_up_before[p] = 0;
      send_credits[p] = new(D);
      given_credits[p] = new(D);
      send_pointer[p] = 0;
      credit_pointer[p] = 0;
      inject[p] = 0;
      junk[p] = 0;
      sent_valid[p] = 0;
      sent_item[p] = null;
      withhold[p] = 0;
      credit_delay[p] = 0;
      accepted_flits[p] = 0;
      sent_flits[p] = 0;
      input_count_base[p] = 0;
      output_count_base[p] = 0;
      for (int v = 0; v < VCS; v++) begin
        lane_limit[p][v] = -1;
        lane_enable[p][v] = 1;
        pending[p][v] = D;
      end
      in_valid[p] = 0;
      in_flit[p] = '0;
      out_credit_valid[p] = 0;
      out_credit_vc[p] = 0;
      link_up[p] = 0;
    end
    ring_next_tag = 1;
    ring_cycle = 0;
    ring_checks = 0;
    word_now_valid = 0;
    word_now = '0;
    word_now_tag = 0;
    word_before_valid = 0;
    word_before = '0;
    word_before_tag = 0;
    ring_last_drive = -100;
    ring_last_accept = -100;
    ring_reset_low = 0;
    ring_reset_age = 0;
    core_reset_low_ring = 0;
    core_reset_cycle = -1;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
  endfunction

  // Pick identity and tables: one group per global port and, unless the run leaves them out, per local port,
  // then extra groups on global ports. Local ports are reached through the own group in any case.
  function automatic void plan_tables(int own_group, int own_router, int mode, int extra, bit local_entries = 1);
    int pool[$];
    int spread[$];
    int offset;
    int group;
    cfg = new();
    cfg.own_group = own_group;
    cfg.own_router = own_router;
    cfg.route_mode = mode;
    foreach (via_groups[p]) begin
      via_groups[p].delete();
    end
    table_groups.delete();
    invalid_groups.delete();
    // Take one group from each block of eight first, each with another low index, so that the tables of a run with
    // eight entries or more use every line of the predecoded selects. The offset steps past the one that would pick
    // the own group, whose block would then have no entry.
    offset = $urandom_range(7);
    if ((own_group / 8 + offset) % 8 == own_group % 8) begin
      offset = (offset + 1) % 8;
    end
    for (int block = 0; block < 8; block++) begin
      spread.push_back(8 * block + (block + offset) % 8);
    end
    spread.shuffle();
    for (int g = 0; g < GROUPS; g++) begin
      if (g != own_group && !(g inside {spread})) begin
        pool.push_back(g);
      end
    end
    pool.shuffle();
    pool = {spread, pool};
    for (int p = 0; p < PORTS; p++) begin
      if (class_of(p) == CLASS_GLOBAL || (local_entries && class_of(p) == CLASS_LOCAL)) begin
        group = pool.pop_front();
        cfg.set_entry(group, 1, p);
        via_groups[p].push_back(group);
        table_groups.push_back(group);
      end
    end
    for (int i = 0; i < extra; i++) begin
      group = pool.pop_front();
      add_group(group, global_port($urandom_range(4)));
    end
    for (int i = 0; i < 4; i++) begin
      invalid_groups.push_back(pool.pop_front());
    end
  endfunction

  function automatic void add_group(int group, int port);
    cfg.set_entry(group, 1, port);
    via_groups[port].push_back(group);
    table_groups.push_back(group);
  endfunction

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready[0] && waited < 2000) begin
      settle(1);
      waited++;
    end
    if (!ready[0]) begin
      fail("ready did not rise after route enable");
    end
  endtask

  // Load identity, tables and route enable over the ring
  task automatic configure();
    note($sformatf("configure: group %0d, router %0d, route mode %0d, %0d table entries", cfg.own_group,
                   cfg.own_router, cfg.route_mode, table_groups.size()));
    ring_write(REG_IDENTITY, cfg.identity_word());
    foreach (table_groups[i]) begin
      ring_write(table_groups[i], cfg.entry_word(table_groups[i]));
    end
    board.add_config(cfg, cycle, cycle);
    enable_possible = 1;
    ring_write(REG_CONTROL, cfg.control_word(1));
    wait_ready();
    ready_expected = 1;
  endtask

  // Change one table entry while traffic runs
  task automatic table_write_live(int group, bit valid, int port);
    route_config next;
    next = cfg.copy();
    next.set_entry(group, valid, port);
    note($sformatf("table write in traffic: group %0d %0s port %0s", group, valid ? "to" : "invalid, was",
                   port_name(valid ? port : cfg.entry_port[group])));
    board.add_config(next, cycle, 64'h7fff_ffff_ffff_ffff);
    cfg = next;
    ring_write(group, next.entry_word(group));
    board.config_to[board.config_to.size() - 1] = cycle + 150;
  endtask

  // Change the route mode while traffic runs
  task automatic mode_write_live(int mode);
    route_config next;
    next = cfg.copy();
    next.route_mode = mode;
    note($sformatf("route mode %0d in traffic", mode));
    board.add_config(next, cycle, 64'h7fff_ffff_ffff_ffff);
    cfg = next;
    ring_write(REG_CONTROL, next.control_word(1));
    board.config_to[board.config_to.size() - 1] = cycle + 150;
  endtask

  // Wait until every port that should be up holds all its credits
  task automatic wait_links();
    bit all_up;
    for (int waited = 0; waited < 3000; waited++) begin
      all_up = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (trained[p] && peer_ready[p] && !(router_up_before[p] && peer_up_before[p] && send_credits[p].full())) begin
          all_up = 0;
        end
      end
      if (all_up) begin
        return;
      end
      settle(1);
    end
    fail("links did not come up with all their credits");
  endtask

  task automatic uniform_traffic(bit with_invalid);
    for (int p = 0; p < PORTS; p++) begin
      targets[p].delete();
      for (int q = 0; q < PORTS; q++) begin
        targets[p].push_back(q);
      end
      if (with_invalid) begin
        targets[p].push_back(TARGET_INVALID);
      end
      inject[p] = 1;
    end
  endtask

  task automatic stop_traffic();
    foreach (inject[p]) begin
      inject[p] = 0;
    end
  endtask

  // Stop injection and wait until the router is empty
  task automatic drain();
    bit empty;
    stop_traffic();
    for (int waited = 0; waited < 20000; waited++) begin
      empty = quiet_cycles >= 30;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (lane_flits[p][v].size() > 0 && lane_limit[p][v] != 0 && peer_ready[p] && trained[p]) begin
            empty = 0;
          end
        end
      end
      if (empty) begin
        note("drained");
        return;
      end
      settle(1);
    end
    fail("router did not drain");
  endtask

  // Every partner of a port that is up holds all its credits again
  task automatic check_credits_home();
    for (int p = 0; p < PORTS; p++) begin
      if (router_up_before[p] && peer_up_before[p] && !send_credits[p].full()) begin
        fail($sformatf("%s: partner holds credits %0d %0d %0d %0d of %0d after draining", port_name(p),
                       send_credits[p].count[0], send_credits[p].count[1], send_credits[p].count[2],
                       send_credits[p].count[3], D));
      end
    end
  endtask

  // Compare the flit counters with what the partners saw
  task automatic check_counters(int ports[$]);
    int addresses[$];
    logic [31:0] expected[$];
    string whats[$];
    note($sformatf("read %0d input and output counters", ports.size()));
    foreach (ports[i]) begin
      addresses.push_back(REG_INPUT_COUNT + ports[i]);
      expected.push_back(input_count_base[ports[i]] + 32'(accepted_flits[ports[i]]));
      whats.push_back($sformatf("INPUT_COUNT[%0d]", ports[i]));
      addresses.push_back(REG_OUTPUT_COUNT + ports[i]);
      expected.push_back(output_count_base[ports[i]] + 32'(sent_flits[ports[i]]));
      whats.push_back($sformatf("OUTPUT_COUNT[%0d]", ports[i]));
    end
    ring_expect_list(addresses, expected, whats);
  endtask

  task automatic check_discards(int expected);
    ring_expect(REG_DISCARD_COUNT, discard_count_base + 32'(expected), "DISCARD_COUNT");
  endtask

  function automatic int read_discards_model();
    int discarded;
    void'(board.final_check(discarded, 0));
    return discarded;
  endfunction

  // Judge the run and end it
  task automatic finish_run();
    int discarded;
    int missing;
    missing = board.final_check(discarded, 1);
    note($sformatf("%0d packets offered, %0d delivered, %0d flits, %0d Valiant, %0d aborted, %0d discarded",
                   board.packets.size() - 1, board.delivered_packets, board.delivered_flits,
                   board.valiant_packets, board.aborted_packets, discarded));
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", board.errors);
    end
    $finish;
  endtask

  function automatic void all_ports(output int ports[$]);
    ports.delete();
    for (int p = 0; p < PORTS; p++) begin
      ports.push_back(p);
    end
  endfunction

  // Reset pins

  task automatic core_reset(real length_ns);
    note($sformatf("core reset for %0.1f ns", length_ns));
    #($urandom_range(600) / 1000.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    note($sformatf("ring reset for %0.1f ns", length_ns));
    #($urandom_range(7000) / 1000.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // Runs

  task automatic run_workload();
    int ports[$];
    real rate;
    int window;
    window = 500;
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_ADAPTIVE, 4);
    configure();
    wait_links();

    // Preset every flit counter to its own value
    note("write all input and output counters");
    for (int p = 0; p < PORTS; p++) begin
      input_count_base[p] = {$urandom} - 32'(accepted_flits[p]);
      ring_write(REG_INPUT_COUNT + p, input_count_base[p] + 32'(accepted_flits[p]));
      output_count_base[p] = {$urandom} - 32'(sent_flits[p]);
      ring_write(REG_OUTPUT_COUNT + p, output_count_base[p] + 32'(sent_flits[p]));
    end
    note("uniform all-to-all traffic at full injection");
    uniform_traffic(0);
    settle(150);
    window_flits = 0;
    measuring = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    settle(window);
    measuring = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    rate = real'(window_flits) / real'(window);
    note($sformatf("%0d flits in %0d cycles", window_flits, window));
    $display("FIGURE flits_per_cycle %0.3f", rate);
    drain();
    check_credits_home();
    all_ports(ports);
    check_counters(ports);
    check_discards(0);
  endtask

  // Send one packet from every input to every output in 16 permutations of an idle router. Lengths alternate
  // between one flit and D flits from one permutation to the next, starting with D flits when long_first is set,
  // or are all D flits. The VC depends on the output, so that every input sends on four VCs into every column.
  task automatic send_permutations(bit long_first, bit all_long, ref packet items[$]);
    int output_port;
    int length;
    int vc;
    for (int shift = 0; shift < PORTS; shift++) begin
      for (int p = 0; p < PORTS; p++) begin
        output_port = (p + shift) % PORTS;
        length = (all_long || (shift + long_first) % 2 == 1) ? D : 1;
        vc = (output_port % 2 + 2 * (output_port / 8) + p) % VCS;
        items.push_back(offer_to(p, vc, output_port, length));
      end
      settle(20);
    end
    settle(20);
  endtask

  // Check the head latency, and that a packet of at most D flits leaves back to back
  task automatic check_permutations(packet items[$]);
    foreach (items[i]) begin
      if (!items[i].done) begin
        fail($sformatf("latency packet %0d from %s not delivered", items[i].id, port_name(items[i].input_port)));
      end else if (items[i].head_out_cycle - items[i].head_cycle != 9) begin
        fail($sformatf("head from %s to %s took %0d cycles", port_name(items[i].input_port),
                       port_name(items[i].output_port), items[i].head_out_cycle - items[i].head_cycle));
      end else if (items[i].tail_out_cycle - items[i].head_out_cycle != items[i].length() - 1) begin
        fail($sformatf("%0d-flit packet from %s vc %0d to %s left over %0d cycles", items[i].length(),
                       port_name(items[i].input_port), items[i].input_vc, port_name(items[i].output_port),
                       items[i].tail_out_cycle - items[i].head_out_cycle + 1));
      end
    end
  endtask

  task automatic run_latency();
    packet items[$];
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_MINIMAL, 0, 0);
    configure();
    wait_links();
    note("one packet from every input to every output, in 16 permutations, twice");
    send_permutations(0, 0, items);
    send_permutations(1, 0, items);
    check_permutations(items);
    $display("FIGURE latency_cycles %0d", board.worst_latency);
    drain();
    check_credits_home();
  endtask

  task automatic run_core_reset();
    int ports[$];
    int addresses[$];
    logic [31:0] values[$];
    logic [RING_WIDTH-1:0] reply;
    bit replied;
    logic [7:0] status;
    logic [31:0] data;
    int old_group;

    // Let the partners come up at different times
    for (int p = 0; p < PORTS; p++) begin
      if (p % 2 == 0) begin
        peer_delay[p] = $urandom_range(24);
      end else begin
        up_delay[p] = $urandom_range(24);
      end
    end
    plan_tables(other_group(-1, -1), 1 + $urandom_range(6), MODE_ADAPTIVE, 2, 0);
    configure();
    uniform_traffic(0);
    settle(200);

    // Reset the core alone in mid-traffic while every partner stays up
    old_group = table_groups[0];
    fork
      core_reset(80.0);
      begin
        settle(20);
        junk[2] = 1;
        junk[9] = 1;
        junk[15] = 1;
      end
      begin
        ring_settle(4);
        ring_transfer(ring_word(3, 0, RING_OP_WRITE, REG_CONTROL, 32'd1), 1, 0, -1, reply, replied);
        ring_transfer(ring_word(0, 0, RING_OP_WRITE, REG_CONTROL, 32'd1), 1, 0, -1, reply, replied);
        if (replied && word_status(reply) != RING_STATUS_BUSY) begin
          fail("ring write during the core reset was not answered busy");
        end
      end
    join
    stop_traffic();

    // Access the ring in its first cycle after the core reset, with junk still on the links
    note("ring access in the first ring cycle after the core reset");
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_transfer(ring_word(0, 0, RING_OP_READ, REG_IDENTITY, 32'd0), 1, attempt > 0, -1, reply, replied);
      if (replied && word_status(reply) == RING_STATUS_ACCEPTED) begin
        break;
      end
    end
    ring_fetch(status, data);
    if (data != 0 || status != 8'h02) begin
      fail($sformatf("IDENTITY after core reset: status 0x%02h data 0x%08h", status, data));
    end
    addresses = '{REG_INPUT_COUNT + 2, REG_INPUT_COUNT + 15, REG_CONTROL, old_group};
    ring_read_list(addresses, values);
    if (values[0] != 0 || values[1] != 0) begin
      fail($sformatf("INPUT_COUNT[2] and [15] with junk offered during reset read 0x%08h and 0x%08h", values[0],
                     values[1]));
    end
    if (values[2] != 0) begin
      fail($sformatf("CONTROL after core reset reads 0x%08h", values[2]));
    end
    if (values[3][31:4] != 0) begin
      fail($sformatf("TABLE[%0d] after core reset reads 0x%08h, expected invalid", old_group, values[3]));
    end
    junk[2] = 0;
    junk[9] = 0;
    junk[15] = 0;

    // Configure again with another identity and run traffic
    plan_tables(other_group(cfg.own_group, -1), (cfg.own_router + 3) % 8, MODE_ADAPTIVE, 0, 0);
    for (int p = 0; p < PORTS; p++) begin
      up_delay[p] = $urandom_range(16);
      peer_delay[p] = $urandom_range(16);
    end
    configure();
    uniform_traffic(0);
    settle(200);
    drain();
    check_credits_home();
    ports = '{2, 9, 15, 0};
    check_counters(ports);
  endtask

  task automatic run_ring_reset();
    int ports[$];
    logic [RING_WIDTH-1:0] reply;
    bit replied;
    logic [7:0] status;
    logic [31:0] data;
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_ADAPTIVE, 0, 0);
    configure();
    uniform_traffic(0);
    settle(150);

    // Leave a read result in the stop, then reset the ring alone
    ring_access(RING_OP_READ, REG_IDENTITY, 32'd0, reply);
    fork
      ring_reset(40.0);
      begin
        ring_settle(2);
        for (int i = 0; i < 4; i++) begin
          ring_transfer(ring_word(1 + i, 0, RING_OP_WRITE, REG_CONTROL, 32'd0), 1, 0, -1, reply, replied);
        end
      end
    join
    note("fetch in the first ring cycle after the ring reset");
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_transfer(ring_word(0, 0, RING_OP_FETCH, 0, 32'd0), 1, 0, -1, reply, replied);
      if (replied && word_status(reply) == RING_STATUS_ACCEPTED) begin
        break;
      end
      ring_settle(1);
    end
    if (!replied || reply[39:0] != 40'd0) begin
      fail($sformatf("fetch after ring reset: replied %0d word 0x%012h, expected cleared status and data", replied,
                     reply));
    end
    ring_expect_list('{REG_IDENTITY, table_groups[3]}, '{cfg.identity_word(), cfg.entry_word(table_groups[3])},
                     '{"IDENTITY after ring reset", "TABLE entry after ring reset"});
    settle(100);
    drain();
    check_credits_home();
    ports = '{1, 4, 10, 15};
    check_counters(ports);
  endtask

  task automatic run_reset_min();
    int ports[$];
    packet items[$];
    logic [31:0] data;
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_ADAPTIVE, 0, 0);
    configure();
    uniform_traffic(0);
    settle(100);

    // Core reset alone at its minimum length
    core_reset(CORE_RESET_MIN_NS);
    stop_traffic();
    configure();
    uniform_traffic(0);
    settle(100);

    // Ring reset alone at its minimum length
    ready_expected = 1;
    ring_reset(RING_RESET_MIN_NS);
    ring_expect(REG_IDENTITY, cfg.identity_word(), "IDENTITY after ring reset");
    settle(50);

    // Both together at their minimum lengths
    note("core and ring reset together");
    fork
      core_reset(CORE_RESET_MIN_NS);
      ring_reset(RING_RESET_MIN_NS);
    join
    stop_traffic();
    ring_expect(REG_CONTROL, 0, "CONTROL after both resets");
    configure();
    uniform_traffic(0);
    settle(200);
    drain();
    check_credits_home();

    // Check that every credit count is whole again after the resets in traffic
    note("D-flit packets from every input to every output after the resets");
    send_permutations(0, 1, items);
    check_permutations(items);
    ports = '{3, 6, 8, 14};
    check_counters(ports);
  endtask

  task automatic run_ring_handshake();
    logic [RING_WIDTH-1:0] reply;
    bit replied;
    logic [7:0] status;
    logic [31:0] data;
    bit ready_before_reset;
    int address;
    logic [31:0] value;

    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_MINIMAL, 0, 0);
    for (int step = 0; step < 11; step++) begin

      // Write route enable with a core reset in ring cycle k of it, the first time after identity and one entry
      if (step == 0) begin
        ring_write(REG_IDENTITY, cfg.identity_word());
        ring_write(table_groups[0], cfg.entry_word(table_groups[0]));
      end
      if (step < 9) begin
        address = REG_CONTROL;
        value = cfg.control_word(1);
        enable_possible = 1;
      end else begin
        address = table_groups[1];
        value = cfg.entry_word(table_groups[1]);
      end
      ready_seen = 0;
      note($sformatf("write 0x%02h with a core reset %0d ring cycles after the word", address, step % 9 + (step / 9) * 2));
      ring_transfer(ring_word(0, 0, RING_OP_WRITE, address, value), 1, 1, step % 9 + (step / 9) * 2, reply, replied);
      while (rst_n) begin
        @(negedge clk);
      end
      #(CORE_RESET_MIN_NS);
      ready_before_reset = ready_seen;
      rst_n = 1'b1;
      ring_settle(2);
      ring_fetch(status, data);
      ready_seen = 0;
      if (!replied || word_status(reply) != RING_STATUS_ACCEPTED) begin
        note("write answered busy");
      end else begin
        note($sformatf("access status 0x%02h, ready %0s before the reset", status,
                       ready_before_reset ? "rose" : "stayed low"));
        if (step == 0 && !status[0]) begin
          fail("write accepted in the ring cycle the core reset started is not reported aborted");
        end
        if (step == 8 && (status[0] || !ready_before_reset)) begin
          fail("write finished before the core reset but reported aborted or not performed");
        end
        if (status[0] && ready_before_reset && step < 9) begin
          fail("write reported aborted although route enable took effect");
        end
      end
      ring_read(address, data);
      if (step < 9 ? data != 0 : data[31:4] != 0) begin
        fail($sformatf("register 0x%02h written across the core reset reads 0x%08h after it", address, data));
      end
      settle(10);
      if (ready_seen) begin
        fail("route enable took effect after the core reset");
      end
    end

    // Show that the router works after all of it
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_ADAPTIVE, 2, 0);
    configure();
    uniform_traffic(0);
    settle(100);
    drain();
    check_credits_home();
  endtask

  task automatic run_link_drop();
    int background[$];
    int inputs[$];
    int outputs[$];
    packet item;
    packet again;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int vc;
    int x;
    int y;
    int discards;
    packet ends[$];
    int flooders[2][$];
    int measured[2][4];
    int end_output[$];
    int progress[2][VCS];

    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_MINIMAL, 0, 0);
    configure();
    wait_links();
    background = '{0, 1, 4, 9, 11, 12};
    foreach (background[i]) begin
      targets[background[i]] = background;
      inject[background[i]] = 1;
    end

    // Partner reset in mid-packet on a terminal, a local and a global input
    // Each scenario reads DISCARD_COUNT once at its end and compares it with the reading before.
    ring_read(REG_DISCARD_COUNT, count_before);
    inputs = '{3, 10, 6};
    outputs = '{7, 5, 8};
    foreach (inputs[i]) begin
      x = inputs[i];
      y = outputs[i];
      vc = $urandom_range(VCS - 1);
      note($sformatf("partner reset on %s in mid-packet to %s", port_name(x), port_name(y)));
      lane_limit[x][vc] = 3;
      item = offer_to(x, vc, y, 8);
      settle(30);
      if (item.delivered != 3) begin
        fail($sformatf("%0d flits of the first three delivered before the partner reset", item.delivered));
      end
      peer_ready[x] = 0;
      junk[x] = 1;
      settle(30);
      if (!item.aborted || item.delivered != 3 || item.output_port != y) begin
        fail($sformatf("packet cut on %s: %0d flits delivered, aborted %0d, expected 3 and an aborted tail",
                       port_name(x), item.delivered, item.aborted));
      end
      junk[x] = 0;
      peer_ready[x] = 1;
      lane_limit[x][vc] = -1;
      settle(50);
      again = offer_to(x, vc, y, 4);
      settle(30);
      if (!again.done || again.aborted) begin
        fail($sformatf("packet after the partner reset on %s not delivered whole", port_name(x)));
      end
      ring_read(REG_DISCARD_COUNT, count_after);
      if (count_after != count_before) begin
        fail($sformatf("DISCARD_COUNT moved from %0d to %0d on an aborted packet", count_before, count_after));
      end
      count_before = count_after;
    end

    // Short drop on an output while a packet is half sent
    inputs = '{2, 14};
    outputs = '{8, 15};
    foreach (inputs[i]) begin
      x = inputs[i];
      y = outputs[i];
      vc = $urandom_range(VCS - 1);
      note($sformatf("short drop of %s while a packet from %s is half sent", port_name(y), port_name(x)));
      lane_limit[x][vc] = 3;
      item = offer_to(x, vc, y, 8);
      settle(30);
      if (item.delivered != 3) begin
        fail($sformatf("%0d flits of the first three delivered before the output drop", item.delivered));
      end
      trained[y] = 0;
      settle(3);
      trained[y] = 1;
      settle(30);
      lane_limit[x][vc] = -1;
      settle(30);
      if (item.delivered != 3 || item.done) begin
        fail($sformatf("rest of the cut packet reached %s", port_name(y)));
      end
      again = offer_to(x, vc, y, 3);
      settle(30);
      if (!again.done) begin
        fail($sformatf("packet after the output drop on %s not delivered", port_name(y)));
      end
      ring_read(REG_DISCARD_COUNT, count_after);
      if (count_after != count_before + 1) begin
        fail($sformatf("DISCARD_COUNT moved from %0d to %0d for one packet cut at an output", count_before, count_after));
      end
      count_before = count_after;
    end

    // Head discarded at a down output, the rest arriving after it comes up
    x = 3;
    y = 13;
    vc = $urandom_range(VCS - 1);
    note($sformatf("packet from %s reaches %s while it is down, the rest after it is up", port_name(x), port_name(y)));
    trained[y] = 0;
    settle(4);
    lane_limit[x][vc] = 3;
    item = offer_to(x, vc, y, 8);
    item.output_cut = 1;
    settle(30);
    trained[y] = 1;
    settle(30);
    lane_limit[x][vc] = -1;
    settle(30);
    if (item.delivered != 0) begin
      fail($sformatf("%0d flits of a packet whose head was discarded reached %s", item.delivered, port_name(y)));
    end
    again = offer_to(x, vc, y, 2);
    settle(30);
    if (!again.done) begin
      fail($sformatf("packet after the discarded one not delivered on %s", port_name(y)));
    end
    ring_read(REG_DISCARD_COUNT, count_after);
    if (count_after != count_before + 1) begin
      fail($sformatf("DISCARD_COUNT moved from %0d to %0d for one packet discarded at a down output", count_before,
                     count_after));
    end
    count_before = count_after;
    drain();

    // Send packets for two down outputs, from one source row alone and then from both at once
    note("terminal3 and global1 down, packets for them from inputs of both rows in the same cycles");
    outputs = '{5, 1};
    inputs = '{0, 3, 4, 6, 8, 10, 12, 14};
    foreach (outputs[i]) begin
      trained[outputs[i]] = 0;
    end
    settle(4);
    discards = 0;
    for (int i = 0; i < 4; i++) begin
      item = offer_to(inputs[i], i, outputs[0], 1 + i % 2);
      item.output_cut = 1;
      discards++;
    end
    settle(20);
    for (int round = 0; round < 4; round++) begin
      foreach (inputs[i]) begin
        item = offer_to(inputs[i], (round + i / 2) % VCS, outputs[(round + i) % 2], 1 + (round % 2) * $urandom_range(2));
        item.output_cut = 1;
        discards++;
      end
    end
    settle(60);
    ring_read(REG_DISCARD_COUNT, count_after);
    note($sformatf("DISCARD_COUNT moved by %0d for %0d packets", count_after - count_before, discards));
    if (count_after != count_before + discards) begin
      fail($sformatf("DISCARD_COUNT moved from %0d to %0d for %0d packets discarded at down outputs", count_before,
                     count_after, discards));
    end
    count_before = count_after;

    // Deliver from both rows once the outputs are up again
    foreach (outputs[i]) begin
      trained[outputs[i]] = 1;
    end
    settle(30);
    ends.delete();
    foreach (inputs[i]) begin
      ends.push_back(offer_to(inputs[i], i % VCS, outputs[i % 2], 2));
    end
    settle(30);
    foreach (ends[i]) begin
      if (!ends[i].done) begin
        fail($sformatf("packet from %s after the discards not delivered", port_name(ends[i].input_port)));
      end
    end
    drain();

    // Flood both outputs of tile 2 while they are down from six inputs of one row, with two pairs of inputs of the
    // other row beside them that send to one output each, then swap the rows. A down output discards one flit a
    // cycle from each source tile, so neither row may starve the other, and no VC may starve within a row.
    outputs = '{4, 5};
    foreach (outputs[i]) begin
      trained[outputs[i]] = 0;
    end
    settle(4);
    flooders = '{'{0, 1, 2, 3, 6, 7}, '{8, 10, 11, 12, 14, 15}};
    measured = '{'{9, 13, 10, 14}, '{2, 3, 0, 1}};
    for (int half = 0; half < 2; half++) begin
      note($sformatf("terminal2 and terminal3 down, flooded from row %0d, with %s, %s, %s and %s beside them", half,
                     port_name(measured[half][0]), port_name(measured[half][1]), port_name(measured[half][2]),
                     port_name(measured[half][3])));
      discards = 0;
      ends.delete();
      end_output.delete();
      for (int k = 0; k < 24; k++) begin
        for (int v = 0; v < VCS; v++) begin
          for (int i = 0; i < flooders[half].size() && k < 20; i++) begin
            item = offer_to(flooders[half][i], v, outputs[(i + v) % 2], 1);
            item.output_cut = 1;
            discards++;
          end
          foreach (measured[half][i]) begin
            item = offer_to(measured[half][i], v, outputs[i % 2], 1);
            item.output_cut = 1;
            discards++;
            ends.push_back(item);
            end_output.push_back(i % 2);
          end
        end
      end
      settle(40);
      foreach (progress[i, v]) begin
        progress[i][v] = 0;
      end
      foreach (ends[i]) begin
        progress[end_output[i]][ends[i].input_vc] -= ends[i].sent;
      end
      settle(120);
      foreach (ends[i]) begin
        progress[end_output[i]][ends[i].input_vc] += ends[i].sent;
      end
      foreach (outputs[i]) begin
        note($sformatf("row %0d sent %0d, %0d, %0d and %0d flits on its VCs to %s in 120 cycles", 1 - half,
                       progress[i][0], progress[i][1], progress[i][2], progress[i][3], port_name(outputs[i])));
        foreach (progress[i][v]) begin
          if (progress[i][v] < 6) begin
            fail($sformatf("row %0d sent only %0d flits on vc %0d in 120 cycles to down %s", 1 - half, progress[i][v],
                           v, port_name(outputs[i])));
          end
        end
      end

      // Read the count again while flits held inside the router are still being discarded
      drain();
      ring_read(REG_DISCARD_COUNT, count_after);
      for (int attempt = 0; attempt < 4 && count_after - count_before < discards; attempt++) begin
        settle(50);
        ring_read(REG_DISCARD_COUNT, count_after);
      end
      if (count_after != count_before + discards) begin
        fail($sformatf("DISCARD_COUNT moved from %0d to %0d for %0d flooded packets", count_before, count_after,
                       discards));
      end
      count_before = count_after;
    end
    foreach (outputs[i]) begin
      trained[outputs[i]] = 1;
    end
    wait_links();
    check_credits_home();
  endtask

  task automatic run_tables();
    logic [31:0] data;
    int moved;
    int dropped;
    int revived;
    int units[$];
    int discarded;
    int addresses[$];
    logic [31:0] expected[$];
    logic [31:0] values[$];

    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_MINIMAL, 3, 0);
    add_group(invalid_groups.pop_front(), 6);
    configure();
    wait_links();

    // Send one head from every input to every group without a table entry
    note("one-flit packets from every input to every group without an entry");
    for (int g = 0; g < GROUPS; g++) begin
      if (g != cfg.own_group && !cfg.entry_valid[g]) begin
        for (int p = 0; p < PORTS; p++) begin
          header_t header;
          header = header_to(p, TARGET_INVALID);
          header.dest_group = g;
          void'(offer(p, g % VCS, header, 1));
        end
      end
    end
    uniform_traffic(1);
    length_max = 4;
    settle(150);

    // Move a group to another port, invalidate one, and validate one
    moved = via_groups[0][0];
    via_groups[0].delete(0);
    via_groups[1].push_back(moved);
    table_write_live(moved, 1, 1);
    settle(150);
    dropped = via_groups[6][0];
    via_groups[6].delete(0);
    table_write_live(dropped, 0, 6);
    invalid_groups.push_back(dropped);
    settle(150);
    revived = invalid_groups.pop_front();
    table_write_live(revived, 1, 15);
    via_groups[15].push_back(revived);
    settle(150);
    drain();
    check_credits_home();
    discarded = read_discards_model();
    note($sformatf("%0d packets discarded at invalid entries", discarded));
    check_discards(discarded);

    // Read the entries back from several input units
    units = '{0, 7, 14};
    foreach (units[i]) begin
      ring_write(REG_TABLE_SELECT, units[i]);
      addresses = '{REG_TABLE_SELECT, moved, dropped, revived, invalid_groups[0]};
      expected = '{units[i], cfg.entry_word(moved), cfg.entry_word(dropped), cfg.entry_word(revived), 0};
      ring_read_list(addresses, values);
      foreach (addresses[k]) begin
        if (k == 4 ? values[k][31:4] != 0 : values[k] != expected[k]) begin
          fail($sformatf("0x%02h with TABLE_SELECT %0d reads 0x%08h, expected 0x%08h", addresses[k], units[i],
                         values[k], expected[k]));
        end
      end
    end

    // Fill the table, then send one head from every input to every group, as its destination and as its
    // intermediate group. A wrong or missing term of either lookup in any input unit then discards a head or
    // sends it to another port.
    note("fill the table with entries on global ports");
    for (int g = 0; g < GROUPS; g++) begin
      if (g != cfg.own_group && !cfg.entry_valid[g]) begin
        cfg.set_entry(g, 1, global_port($urandom_range(4)));
        ring_write(g, cfg.entry_word(g));
      end
    end
    board.add_config(cfg, cycle, cycle);
    note("one-flit packets from every input to every group, as destination and as intermediate group");
    for (int g = 0; g < GROUPS; g++) begin
      if (g != cfg.own_group) begin
        for (int p = 0; p < PORTS; p++) begin
          header_t header;
          header.dest_group = g;
          header.dest_router = $urandom_range(7);
          header.dest_terminal = $urandom_range(3);
          header.inter_group = other_group(cfg.own_group, g);
          header.phase = 0;
          header.global_hops = 0;
          header.local_hops = 0;
          void'(offer(p, (p + g) % VCS, header, 1));
          header.phase = 1;
          header.inter_group = g;
          header.dest_group = other_group(cfg.own_group, g);
          void'(offer(p, (p + g + 1) % VCS, header, 1));
        end
      end
    end
    drain();
    check_credits_home();
  endtask

  task automatic run_ring();
    logic [RING_WIDTH-1:0] words[$];
    int gaps[$];
    logic [RING_WIDTH-1:0] replies[$];
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int unlisted[$];
    int counted[$];
    logic [31:0] values[$];

    // Plan no table entries, since the only traffic goes to a local port
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_MINIMAL, 0, 0);
    foreach (table_groups[i]) begin
      cfg.set_entry(table_groups[i], 0, 0);
    end
    table_groups.delete();
    foreach (via_groups[p]) begin
      via_groups[p].delete();
    end

    // Unlisted addresses and reserved bits
    note("unlisted addresses and reserved bits");
    unlisted = '{8'h43, 8'h7f, 8'ha1, 8'hc0, 8'hff};
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 32'hffff_ffff);
    end
    ring_read_list(unlisted, values);
    foreach (unlisted[i]) begin
      if (values[i] != 0) begin
        fail($sformatf("unlisted register 0x%02h reads 0x%08h after a write", unlisted[i], values[i]));
      end
    end
    ring_write(REG_IDENTITY, 32'hffff_ffff);
    ring_write(REG_TABLE_SELECT, 32'hffff_ffff);
    ring_write(REG_CONTROL, 32'hffff_fffe);
    ring_write(3, 32'hffff_ffff);
    ring_write(REG_INPUT_COUNT + 3, 32'h1234_5678);
    ring_write(REG_DISCARD_COUNT, 32'h0000_abcd);
    ring_expect_list('{REG_IDENTITY, REG_TABLE_SELECT, REG_CONTROL, 3, REG_INPUT_COUNT + 3, REG_DISCARD_COUNT},
                     '{32'h0000_073f, 32'h0000_000f, 32'h0000_0006, 32'h0000_001f, 32'h1234_5678, 32'h0000_abcd},
                     '{"IDENTITY reserved bits", "TABLE_SELECT reserved bits", "CONTROL reserved bits",
                       "TABLE[3] of unit 15", "INPUT_COUNT[3] written", "DISCARD_COUNT written"});
    ring_write(REG_TABLE_SELECT, 3);
    ring_expect(3, 32'h0000_001f, "TABLE[3] of unit 3");
    ring_write(3, 32'h0000_0000);
    ring_write(REG_TABLE_SELECT, 0);
    ring_expect(3, 32'h0000_0000, "TABLE[3] of unit 0 after clearing it");
    ring_write(REG_DISCARD_COUNT, 0);

    // Spacing of addressed words after an accepted access, first in every ring cycle after one write, then alone
    note("addressed words 1 to 8 ring cycles after an accepted write");
    words = '{ring_word(0, 0, RING_OP_WRITE, REG_TABLE_SELECT, 0)};
    gaps = '{1};
    for (int gap = 1; gap <= 8; gap++) begin
      words.push_back(ring_word(0, 0, RING_OP_READ, REG_CONTROL, 0));
      gaps.push_back(1);
    end
    ring_burst(words, gaps, replies);
    expect_status(replies[0], RING_STATUS_ACCEPTED, "write before the spacing check");
    for (int gap = 1; gap <= 8; gap++) begin
      expect_status(replies[gap], (gap == RING_ACCESS_SPACING) ? RING_STATUS_ACCEPTED : RING_STATUS_BUSY,
                    $sformatf("read %0d ring cycles after a write, with a read in every cycle between", gap));
    end
    for (int gap = 7; gap <= 8; gap++) begin
      words = '{ring_word(0, 0, RING_OP_WRITE, REG_TABLE_SELECT, 0), ring_word(0, 0, RING_OP_READ, REG_CONTROL, 0)};
      gaps = '{1, gap};
      ring_burst(words, gaps, replies);
      expect_status(replies[0], RING_STATUS_ACCEPTED, "write before the spacing check");
      expect_status(replies[1], (gap == RING_ACCESS_SPACING) ? RING_STATUS_ACCEPTED : RING_STATUS_BUSY,
                    $sformatf("read %0d ring cycles after a write", gap));
    end
    note("fetch 7 and 8 ring cycles after a read, then a read right after the fetch");
    words = '{ring_word(0, 0, RING_OP_READ, REG_IDENTITY, 0), ring_word(0, 0, RING_OP_FETCH, 0, 0),
              ring_word(0, 0, RING_OP_FETCH, 0, 0), ring_word(0, 0, RING_OP_READ, REG_TABLE_SELECT, 0)};
    gaps = '{1, 7, 1, 1};
    ring_burst(words, gaps, replies);
    expect_status(replies[0], RING_STATUS_ACCEPTED, "read");
    expect_status(replies[1], RING_STATUS_BUSY, "fetch 7 cycles after a read");
    expect_status(replies[2], RING_STATUS_ACCEPTED, "fetch 8 cycles after a read");
    expect_status(replies[3], RING_STATUS_ACCEPTED, "read right after a fetch");
    if (replies[2][39:32] != 8'h02 || replies[2][31:0] != 32'h0000_073f) begin
      fail($sformatf("fetch after the IDENTITY read: 0x%012h", replies[2]));
    end
    ring_fetch(status, data);
    ring_write(REG_TABLE_SELECT, 0);
    ring_fetch(status, data);
    if (status != 8'h00) begin
      fail($sformatf("access status after a write is 0x%02h, expected 0", status));
    end

    // Reserved op and words that only pass through
    note("reserved op, words with status set and words with hop counts 1 to 15");
    words = '{ring_word(0, 0, 3, REG_CONTROL, 32'd1), ring_word(0, 0, RING_OP_READ, REG_TABLE_SELECT, 0)};
    gaps = '{1, 1};
    ring_burst(words, gaps, replies);
    expect_status(replies[0], RING_STATUS_ACCEPTED, "reserved op");
    expect_status(replies[1], RING_STATUS_ACCEPTED, "read right after a reserved op");
    words.delete();
    gaps.delete();
    for (int hop = 1; hop < 16; hop++) begin
      words.push_back(ring_word(hop, 0, hop % 3 == 0 ? RING_OP_WRITE : hop % 3, REG_CONTROL, 32'd1));
      gaps.push_back(1);
    end
    for (int s = 1; s < 4; s++) begin
      words.push_back(ring_word(0, s, RING_OP_WRITE, REG_CONTROL, 32'd1));
      gaps.push_back(1);
    end
    ring_burst(words, gaps, replies);
    ring_expect(REG_CONTROL, 32'h0000_0006, "CONTROL after words that only passed");
    settle(20);

    // Counters wrap and count while read
    configure();
    wait_links();
    ring_write(REG_INPUT_COUNT + 3, 32'hffff_fff0);
    input_count_base[3] = 32'hffff_fff0 - 32'(accepted_flits[3]);
    ring_write(REG_OUTPUT_COUNT + 9, 32'hffff_fff8);
    output_count_base[9] = 32'hffff_fff8 - 32'(sent_flits[9]);
    note("traffic from terminal1 to local1 across the counter wrap");
    targets[3] = '{9};
    inject[3] = 1;
    settle(100);
    low = output_count_base[9] + 32'(sent_flits[9]);
    ring_read(REG_OUTPUT_COUNT + 9, data);
    high = output_count_base[9] + 32'(sent_flits[9]);
    if (data - low > high - low) begin
      fail($sformatf("OUTPUT_COUNT[9] read in traffic gives 0x%08h outside 0x%08h to 0x%08h", data, low, high));
    end
    settle(100);
    drain();
    check_credits_home();
    counted = '{3, 9};
    check_counters(counted);
  endtask

  task automatic run_par();
    int congested;
    int filled;
    int quiet;
    int port;
    int sources[$];
    int valiant_ports[$];
    packet items[$];
    int diverted;
    header_t header;

    congested = 6;
    filled = 11;
    quiet = 7;
    valiant_ports = '{0, 1, 3, 4, 5, 7, 8, 9, 10, 12, 13, 14, 15};
    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_ADAPTIVE, 0);
    for (int i = 0; i < 2; i++) begin
      add_group(invalid_groups.pop_front(), congested);
    end

    // Add entries on every port class, every other one on terminal0
    for (int g = 0; g < GROUPS; g++) begin
      if (g != cfg.own_group && !cfg.entry_valid[g] && g != invalid_groups[0] && g != invalid_groups[1]
          && table_groups.size() < 30) begin
        add_group(g, (table_groups.size() % 2 == 0) ? 2 : valiant_ports[$urandom_range(valiant_ports.size() - 1)]);
      end
    end
    sources = '{2, 4, 5, 8, 9, 10, 13, 14};
    withhold[congested] = 1;
    configure();
    settle(60);

    // Idle router in adaptive mode routes minimally
    note("adaptive mode on an idle router");
    for (int i = 0; i < 16; i++) begin
      items.push_back(offer_to(i % 2 == 0 ? 2 : 11, $urandom_range(VCS - 1), quiet, 1));
      settle(20);
    end
    if (board.valiant_packets != 0) begin
      fail($sformatf("%0d packets diverted on an idle router", board.valiant_packets));
    end

    // Heads whose minimal global port has no credits, at the first and second router of the group
    note($sformatf("adaptive mode with %s starved of credits", port_name(congested)));
    items.delete();
    for (int i = 0; i < 32; i++) begin
      header = header_to(2, congested);
      if (i % 2 == 1) begin
        header.local_hops = 1;
      end
      items.push_back(offer(i % 2 == 0 ? 2 : 11, $urandom_range(VCS - 1), header, 1 + $urandom_range(1)));
      settle(12);
    end
    settle(40);
    diverted = 0;
    foreach (items[i]) begin
      if (items[i].done && items[i].valiant) begin
        diverted++;
      end else if (items[i].delivered > 0) begin
        fail($sformatf("packet %0d reached %s minimally with no credits", items[i].id, port_name(items[i].output_port)));
      end
    end
    note($sformatf("%0d of 32 heads diverted", diverted));
    if (diverted < 5) begin
      fail($sformatf("only %0d of 32 heads took a Valiant route around a starved port", diverted));
    end
    withhold[congested] = 0;
    drain();

    // Fill two column lanes of one local output, one from each source row, so its occupancy level is 2
    note($sformatf("adaptive mode with %s holding %0d flits", port_name(filled), 2 * D));
    withhold[filled] = 1;
    simple_headers = 1;
    header = header_to(3, filled);
    header.dest_group = cfg.own_group;
    header.dest_router = (cfg.own_router + 1 + filled - 8) % 8;
    void'(offer(3, 0, header, D + 2 * D));
    void'(offer(12, 0, header, 2 * D));
    settle(40);

    // Send heads for the filled port, which must divert on every legal draw
    items.delete();
    for (int i = 0; i < 16; i++) begin
      header = header_to(2, filled);
      header.dest_group = via_groups[filled][0];
      items.push_back(offer(sources[i % 8], i / 8, header, 1));
      settle(12);
    end
    settle(30);
    diverted = 0;
    foreach (items[i]) begin
      if (items[i].done && items[i].valiant) begin
        diverted++;
      end else if (items[i].delivered > 0) begin
        fail($sformatf("packet %0d reached %s minimally at occupancy level 2", items[i].id,
                       port_name(items[i].output_port)));
      end
    end
    note($sformatf("%0d of 16 heads diverted", diverted));
    if (diverted < 4) begin
      fail($sformatf("only %0d of 16 heads took a Valiant route around %s", diverted, port_name(filled)));
    end
    withhold[filled] = 0;
    drain();

    // Divert in route mode 2 from inputs of every class
    mode_write_live(MODE_VALIANT);
    items.delete();
    for (int i = 0; i < 48; i++) begin
      port = (i % 2 == 0) ? 13 : (i % 4 == 1) ? 1 : sources[(i / 4) % 8];
      header = header_to(2, quiet);
      if (class_of(port) == CLASS_LOCAL) begin
        header.local_hops = $urandom_range(1);
      end
      items.push_back(offer(port, $urandom_range(VCS - 1), header, 1 + $urandom_range(2)));
      settle(8);
    end
    simple_headers = 0;
    drain();
    diverted = 0;
    foreach (items[i]) begin
      if (items[i].valiant) begin
        diverted++;
      end
    end
    note($sformatf("%0d of 48 packets diverted in route mode 2", diverted));
    if (diverted < 8) begin
      fail($sformatf("only %0d packets took a Valiant route in route mode 2", diverted));
    end
    check_credits_home();
  endtask

  task automatic run_contention();
    int inputs[$];
    int served[2];

    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_MINIMAL, 0, 0);
    configure();
    wait_links();
    simple_headers = 1;
    length_min = 3;
    length_max = 8;

    // Two lanes of one input to one output VC, in a row 0 and a row 1 subswitch
    // The outputs return credits slowly, so both row buffer lanes stay full and each tail meets a waiting head
    // in the other lane.
    note("two lanes of terminal0 to one VC of global4, two lanes of local1 to one VC of local0, slow credits");
    lane_enable[2] = '{1, 1, 0, 0};
    targets[2] = '{15};
    inject[2] = 1;
    credit_delay[15] = 12;
    lane_enable[9] = '{1, 1, 0, 0};
    targets[9] = '{8};
    inject[9] = 1;
    credit_delay[8] = 12;
    settle(600);
    stop_traffic();

    // Check that the round-robin VC pick shares the output VC between the lanes
    inputs = '{2, 9};
    foreach (inputs[i]) begin
      served = '{0, 0};
      for (int k = 1; k < board.packets.size(); k++) begin
        if (board.packets[k].input_port == inputs[i] && board.packets[k].done && board.packets[k].input_vc < 2) begin
          served[board.packets[k].input_vc]++;
        end
      end
      note($sformatf("%s delivered %0d packets from vc 0 and %0d from vc 1", port_name(inputs[i]), served[0],
                     served[1]));
      if (served[0] < 4 || served[1] < 4 || served[0] > 2 * served[1] + 2 || served[1] > 2 * served[0] + 2) begin
        fail($sformatf("%s: lanes sharing one output VC were served %0d and %0d times", port_name(inputs[i]),
                       served[0], served[1]));
      end
    end
    drain();

    // Row inputs and source tiles meeting at one output VC
    note("row inputs of both rows to one VC of local1, two row inputs to one VC of terminal2");
    credit_delay[9] = 2;
    credit_delay[4] = 2;
    foreach (lane_enable[p]) begin
      lane_enable[p] = '{1, 1, 1, 1};
    end
    targets[0] = '{9};
    targets[4] = '{9};
    targets[6] = '{9};
    targets[12] = '{9};
    targets[1] = '{4};
    targets[3] = '{4};
    lane_enable[1] = '{0, 0, 1, 0};
    lane_enable[3] = '{0, 0, 1, 0};
    inject[0] = 1;
    inject[4] = 1;
    inject[6] = 1;
    inject[12] = 1;
    inject[1] = 1;
    inject[3] = 1;
    settle(400);
    drain();
    check_credits_home();
  endtask

  task automatic run_link_up();
    int order[$];
    int port;

    plan_tables(other_group(-1, -1), $urandom_range(7), MODE_ADAPTIVE, 2, 0);
    foreach (trained[p]) begin
      trained[p] = 0;
    end
    configure();
    targets_up_only = 1;
    uniform_traffic(0);

    // Bring the ports up one by one with the partner side first, so that it returns all its credits while
    // link_up is still low
    note("ports come up one by one with traffic from their first credit");
    for (int p = 0; p < PORTS; p++) begin
      order.push_back(p);
    end
    order.shuffle();
    foreach (order[i]) begin
      port = order[i];
      peer_delay[port] = $urandom_range(20);
      up_delay[port] = peer_delay[port] + 4 * D + 2 + $urandom_range(8);
      trained[port] = 1;
      settle(20 + $urandom_range(10));
    end
    settle(150);

    // Drop and raise a few ports again in traffic, each side after its own delay
    note("short drops in traffic");
    for (int i = 0; i < 4; i++) begin
      port = order[i];
      up_delay[port] = $urandom_range(20);
      peer_delay[port] = $urandom_range(20);
      trained[port] = 0;
      settle(2 + $urandom_range(6));
      trained[port] = 1;
      settle(60);
    end
    settle(150);
    drain();
    check_credits_home();
  endtask

  // Hold the design's assertions off until reset has reached every register
  // From a random start the synchronized resets are themselves random for a few edges, so an assertion that is
  // disabled by them can fire on state that the reset is about to clear.
  initial begin
    $assertoff;
    #(30.0);
    $asserton;
  end

  // Watchdog
  initial begin
    #40000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  // Main sequence
  initial begin
    bench_defaults();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace_port=%d", trace_port)) begin
      trace_port = -1;
    end
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, D = %0d", test_name, seed, period_ns, D));

    // Reset both domains from the random start state
    if (test_name == "reset_min") begin
      note("core and ring reset together at their minimum lengths");
      fork
        #(CORE_RESET_MIN_NS) rst_n = 1'b1;
        #(RING_RESET_MIN_NS) ring_rst_n = 1'b1;
      join
    end else begin
      #(60.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    ring_settle(3);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "ring_handshake": run_ring_handshake();
      "link_drop": run_link_drop();
      "tables": run_tables();
      "ring": run_ring();
      "par": run_par();
      "contention": run_contention();
      "link_up": run_link_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
