// Router four-state check

`timescale 1ns/1ps

module router_xcheck_tb;

  import router_ref_pkg::*;

  localparam int D = BUFFER_DEPTH;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  bit use_reset;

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

  int core_checked;
  int ring_checked;
  int unknowns;
  int credits [PORTS][VCS];
  int pending [PORTS][VCS];
  int flits_out;
  longint cycle;
  bit junk;

  initial begin
    clk = 1'b0;
    forever begin
      #0.338;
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

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 20) begin
      $display("ERROR cycle %0d: %s is unknown", cycle, what);
    end
  endfunction

  // Check every control output, offer traffic from the first cycle and return credits
  always @(posedge clk) begin
    logic [FLIT_WIDTH-1:0] flit;
    bit sent;
    cycle++;
    if (core_checked > 0) begin
      core_checked++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (core_checked > 0) begin
        if ($isunknown(ready[p])) unknown($sformatf("ready of port %0d", p));
        if ($isunknown(in_credit_valid[p])) unknown($sformatf("in_credit_valid of port %0d", p));
        if (in_credit_valid[p] === 1'b1 && $isunknown(in_credit_vc[p])) unknown($sformatf("in_credit_vc of port %0d", p));
        if ($isunknown(out_valid[p])) unknown($sformatf("out_valid of port %0d", p));
        if (out_valid[p] === 1'b1 && $isunknown(out_flit[p][71:64])) unknown($sformatf("out_flit control of port %0d", p));
      end

      // Count credits and received flits
      if (in_credit_valid[p] === 1'b1 && !$isunknown(in_credit_vc[p])) begin
        credits[p][in_credit_vc[p]]++;
      end
      if (ready[p] !== 1'b1) begin
        for (int v = 0; v < VCS; v++) begin
          credits[p][v] = 0;
          pending[p][v] = D;
        end
      end
      if (out_valid[p] === 1'b1 && !$isunknown(out_flit[p][65:64])) begin
        pending[p][out_flit[p][65:64]]++;
        flits_out++;
      end

      // Offer a one-flit packet to terminal port p mod 4 on a VC with a credit, or junk while down
      sent = 0;
      flit = '0;
      flit[5:0] = 6'd9;
      flit[8:6] = 3'd2;
      flit[10:9] = 2'(p % 4);
      flit[63:23] = {$urandom, $urandom};
      flit[CTRL_HEAD] = 1'b1;
      flit[CTRL_TAIL] = 1'b1;
      for (int v = 0; v < VCS && !sent; v++) begin
        if ((junk && ready[p] !== 1'b1) || credits[p][v] > 0) begin
          flit[CTRL_VC_LSB+:2] = 2'(v);
          if (ready[p] === 1'b1) begin
            credits[p][v]--;
          end
          sent = 1;
        end
      end
      in_valid[p] <= sent;
      in_flit[p] <= flit;

      // Return one credit a cycle
      out_credit_valid[p] <= 1'b0;
      for (int v = 0; v < VCS; v++) begin
        if (ready[p] === 1'b1 && pending[p][v] > 0 && out_credit_valid[p] !== 1'b1) begin
          pending[p][v]--;
          out_credit_valid[p] <= 1'b1;
          out_credit_vc[p] <= 2'(v);
          break;
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked > 0) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data[RING_STATUS_LSB+:2])) unknown("ring_out_data status");
    end
  end

  // Write one register, retrying while the stop is busy
  task automatic ring_write(int address, logic [31:0] data);
    for (int attempt = 0; attempt < 20; attempt++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= {4'd0, 2'd0, 2'(RING_OP_WRITE), 8'(address), data};
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[RING_STATUS_LSB+:2] === RING_STATUS_ACCEPTED) begin
        repeat (RING_ACCESS_SPACING) @(posedge ring_clk);
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
    $display("ERROR ring write to 0x%02h never accepted", address);
    unknowns++;
  endtask

  // Hold the design's assertions off until reset has reached every register
  // The synchronized resets are unknown for a few edges, so an assertion that they disable can fire on the
  // unknown start state that the reset is about to clear.
  initial begin
    $assertoff;
    #(30.0);
    $asserton;
  end

  initial begin
    use_reset = !$test$plusargs("no_reset");
    cycle = 0;
    core_checked = 0;
    ring_checked = 0;
    unknowns = 0;
    flits_out = 0;
    junk = 1;
    foreach (credits[p, v]) begin
      credits[p][v] = 0;
      pending[p][v] = D;
    end
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = 1'b0;
      in_flit[p] = '0;
      out_credit_valid[p] = 1'b0;
      out_credit_vc[p] = 2'd0;
      link_up[p] = 1'b1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = use_reset ? 1'b0 : 1'b1;
    ring_rst_n = use_reset ? 1'b0 : 1'b1;
    $display("four-state run %0s reset", use_reset ? "with" : "without");

    // Hold both resets, then judge the outputs a few cycles after they end
    #60.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_checked = 1;
    repeat (3) @(posedge ring_clk);
    ring_checked = 1;

    // Load identity, one table entry and route enable, with traffic offered all along
    $display("configure over the ring");
    ring_write(REG_IDENTITY, {21'd0, 3'd2, 2'd0, 6'd9});
    ring_write(9'd12, 32'h0000_0010);
    junk = 0;
    ring_write(REG_CONTROL, 32'd3);
    repeat (600) @(posedge clk);
    $display("%0d flits delivered, %0d cycles checked", flits_out, core_checked);
    if (flits_out == 0) begin
      $display("ERROR no flit delivered");
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown control outputs", unknowns);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
