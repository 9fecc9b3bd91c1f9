module scan_shift_tb;
  import scan_setup::*;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = 'x;
  logic [CHAINS-1:0]   scan_out;
  logic [1:0]          clocks;
  int                  length [CHAINS];
  int                  errors [CHAINS];
  bit                  done [CHAINS];

  // Shift mode runs both clocks at 10 ns. pclk rises on the falling edge of clk, so a flop of the
  // other domain in a chain is passed within the cycle and shortens the chain by one.
  always #5 clk = ~clk;
  always @(negedge clk) pclk = 1'b1;
  always @(posedge clk) pclk = 1'b0;
  assign clocks = {pclk, clk};

  scan_dut u_dut (
    .clk      (clk),
    .pclk     (pclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Every flop starts unknown, so the first known bit at a scan output gives the chain length. The
  // pattern must then come out whole, inverted when the length is odd.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit pattern [SHIFTS];

    initial begin
      length[chain] = -1;
      errors[chain] = 0;
      foreach (pattern[bit_index]) pattern[bit_index] = 1'($urandom());
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge clocks[CLOCK_OF[chain]]);
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) length[chain] = shift;
        if (length[chain] >= 0 && scan_out[chain] !== (pattern[shift - length[chain]] ^ length[chain][0]))
          errors[chain]++;
        scan_in[chain] = pattern[shift];
      end
      done[chain] = 1'b1;
    end
  end

  initial begin
    int domain_sum [2];
    bit failed;
    wait (done.and());
    failed = 1'b0;
    domain_sum = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, expected %0d, %0d wrong bits of %0d", chain, length[chain],
               length[chain] % 2 ? "inverted" : "not inverted", EXPECTED[chain], errors[chain],
               SHIFTS - length[chain]);
      if (length[chain] != EXPECTED[chain] || errors[chain] != 0) failed = 1'b1;
      domain_sum[CLOCK_OF[chain]] += length[chain];
    end
    for (int clock = 0; clock < 2; clock++) begin
      $display("clock %s: %0d flops on chains, %0d in the netlist", clock ? "pclk" : "clk", domain_sum[clock],
               DOMAIN_FLOPS[clock]);
      if (domain_sum[clock] != DOMAIN_FLOPS[clock]) failed = 1'b1;
    end
    if (failed) $error("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
