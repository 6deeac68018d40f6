// ----------------------------------------------------------------------------
// scan_shift.sv : shift checker for every chain of a level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS     = 16,
  parameter int MAX_LENGTH = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // One line a chain from scan_trace.py: bit 31 set where the chain inverts,
  // bits 30:0 its length in flops
  logic [31:0] table_word [CHAINS];
  int          length     [CHAINS];
  logic        inverting  [CHAINS];
  int          longest;

  // ==========================================================================
  // Stimulus record
  // ==========================================================================

  logic [CHAINS-1:0] sent [3 * MAX_LENGTH];
  logic [31:0]       lfsr [CHAINS];

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];

  string chain_file;
  int    cycles;
  int    failed;
  int    expected_bit;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("scan: no +chains=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      table_word[chain] = 'x;
    $readmemh(chain_file, table_word);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_word[chain]) || table_word[chain][30:0] == 0) begin
        $error("scan: chain %0d has no length in %s", chain, chain_file);
        $finish;
      end
      length[chain]     = table_word[chain][30:0];
      inverting[chain]  = table_word[chain][31];
      longest           = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain]       = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end
    if (longest > MAX_LENGTH) begin
      $error("scan: chain of %0d flops is over MAX_LENGTH %0d", longest, MAX_LENGTH);
      $finish;
    end

    // Flush of 0011 for the longest chain, then a random pattern of twice its
    // length, each bit compared as it leaves its chain
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // scan_out now shows the bit sent length cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected_bit = sent[cycle - length[chain]][chain] ^ inverting[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end else if (scan_out[chain] !== expected_bit[0]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < longest) begin
          sent[cycle][chain] = cycle[1];
        end else begin
          lfsr[chain]        = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          sent[cycle][chain] = lfsr[chain][0];
        end
      end
      scan_in = sent[cycle];
    end

    // Report
    failed = 0;
    $display("scan: %0d chains, %0d shift cycles", CHAINS, cycles);
    $display("scan: %5s  %6s  %9s  %7s  %10s  %7s  %9s", "chain", "flops", "inverting", "checked",
             "mismatches", "unknown", "first bad");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: %5d  %6d  %9d  %7d  %10d  %7d  %9d", chain, length[chain], inverting[chain],
               checked[chain], mismatches[chain], unknown[chain], first_bad[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < 2 * longest)
        failed++;
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
