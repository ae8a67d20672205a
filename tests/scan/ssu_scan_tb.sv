// Scan shift flush
`timescale 1ns/1ps

module ssu_scan_tb;

  `include "scan_chains.vh"

  localparam real PERIOD = 10.0;
  localparam integer CHAINS = 16;
  localparam integer CHECKED = 256;

  `include "ssu_harness.vh"

  initial start_inputs(1'b1, 1'b0, 1'b1);

  // Run the three clocks in phase, since every chain stays in one domain
  always #(PERIOD / 2) begin
    clk = ~clk;
    fab_clk = ~fab_clk;
    pclk = ~pclk;
  end

  function integer length_of(input integer chain);
    length_of = CHAIN_LENGTH[chain * 32 +: 32];
  endfunction

  function integer longest;
    input integer unused;
    integer chain;
    begin
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (length_of(chain) > longest)
          longest = length_of(chain);
    end
  endfunction

  localparam integer CYCLES = longest(0) + CHECKED;

  reg [15:0] sent [0:CYCLES];
  integer checked [0:CHAINS - 1];
  integer mismatches [0:CHAINS - 1];
  integer unknowns [0:CHAINS - 1];
  integer seed = 32'h5ca1_ab1e;
  integer cycle;
  integer chain;
  integer length;
  integer failed;
  reg expected;
  reg observed;

  // Compare each filled chain with the bit it was given length cycles ago
  task check_outputs;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = length_of(chain);
        if (length > 0 && cycle >= length - 1) begin
          expected = sent[cycle - length + 1][chain] ^ CHAIN_INVERTED[chain];
          observed = scan_out[chain];
          checked[chain] = checked[chain] + 1;
          if (observed !== 1'b0 && observed !== 1'b1) begin
            if (unknowns[chain] == 0)
              $display("scan: chain %0d reads %b at cycle %0d", chain, observed, cycle);
            unknowns[chain] = unknowns[chain] + 1;
          end else if (observed !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan: chain %0d reads %b for %b at cycle %0d", chain, observed, expected, cycle);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end
  endtask

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    $display("scan: shifting %0d cycles with scan_en high, longest chain %0d flops", CYCLES, longest(0));

    // Drive each bit before its rising edge and read the chains at the falling edge
    sent[0] = $random(seed);
    scan_in = sent[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs;
      sent[cycle + 1] = $random(seed);
      scan_in = sent[cycle + 1];
      if ((cycle + 1) % 250 == 0)
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report one line per chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = length_of(chain);
      if (length == 0 || checked[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed = failed + 1;
        $display("chain %2d: %5d flops, %0s, %0d bits checked, %0d mismatches, %0d unknown, FAIL",
                 chain, length, CHAIN_INVERTED[chain] ? "inverting" : "non-inverting",
                 checked[chain], mismatches[chain], unknowns[chain]);
      end else begin
        $display("chain %2d: %5d flops, %0s, %0d bits checked, pass", chain, length,
                 CHAIN_INVERTED[chain] ? "inverting" : "non-inverting", checked[chain]);
      end
    end
    if (failed == 0)
      $display("scan: all %0d chains pass", CHAINS);
    else
      $display("scan: %0d of %0d chains fail", failed, CHAINS);
    $finish(0);
  end

endmodule
