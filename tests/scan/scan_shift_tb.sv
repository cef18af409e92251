// Scan shift testbench

`timescale 1ns / 1ps

`ifndef SCAN_DUT
`define SCAN_DUT router_tile
`endif

module scan_shift_tb;

  parameter int CHAINS = 8;

  // Bits compared past the end of each chain
  localparam int MARGIN = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  int cycles;

  // Every input but the clocks and the scan ports is left open, because scan_en selects the scan inputs.
`ifdef SCAN_RING_CLOCK
  `SCAN_DUT dut (.clk(clk), .ring_clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  `SCAN_DUT dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // Shift clock of 100 MHz
  always #5 clk = ~clk;

  initial begin
    int chains;
    int longest;
    bit failed;

    // Read the chains
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: +chains must give %0d", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no +invert%0d", chain);
      end
      invert[chain] = value[0];
      first_known[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // Shift random bits in and compare what leaves each chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        origin = cycle - length[chain] + 1;
        if (origin >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][origin] ^ invert[chain])) mismatches[chain]++;
        end
      end
      if (cycle % 500 == 499) $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] == 0 && compared[chain] >= MARGIN) ? "pass" : "FAIL";
      if (verdict != "pass") failed = 1;
      $display("chain %0d: %0d flops, %s, first known output %s, %0d bits compared, %0d wrong: %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               first_known[chain] < 0 ? "never" : $sformatf("after %0d clocks", first_known[chain] + 1),
               compared[chain], mismatches[chain], verdict);
    end
    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
