// ----------------------------------------------------------------------------
// scan_shift_player.sv : pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_player #(
  parameter int CHAINS = 1
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  bit          pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  int chains_given;
  int seed = 1;
  int longest;
  int cycles;
  int failed;

  // Settings from the chain trace
  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $error("scan_shift: the trace gives %0d chains, the bench has %0d", chains_given, CHAINS);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $error("scan_shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("scan_shift: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      lfsr[chain] = 32'hACE1_0000 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B);
      if (lfsr[chain] == 0)
        lfsr[chain] = 1;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Every flop passes each pattern bit, and each chain shows its own
    // pattern for at least 256 cycles after it fills.
    cycles = longest + (longest > 256 ? longest : 256);
    run();
  end

  task automatic run();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);

      // Compare
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end

      // Next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_CHAIN %0d length %0d invert %0d compared %0d mismatches %0d",
               chain, length[chain], invert[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    $display("SCAN_SHIFT %s chains %0d failed %0d cycles %0d", failed ? "FAIL" : "PASS", CHAINS, failed, cycles);
    $finish;
  endtask

endmodule
