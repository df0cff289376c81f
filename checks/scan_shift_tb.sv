// Scan shift testbench for a tld netlist; checks/scan_shift writes the included file
`timescale 1ns/10ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  `include "scan_shift_dut.svh"

  // Both clocks at the shift period, in phase
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  bit pushed [CHAINS][STEPS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Shift
  // A bit driven at falling edge n leaves chain c, after CHAIN_LENGTH[c]
  // rising edges, at falling edge n + CHAIN_LENGTH[c], inverted once for
  // every QN stage and inverter on the way.
  initial begin
    int seed;
    logic expected;

    seed = SEED;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
    end

    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= CHAIN_LENGTH[chain]) begin
          expected = pushed[chain][step - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = step;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pushed[chain][step] = $urandom_range(1);
        scan_in[chain] = pushed[chain][step];
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] != 0 || compared[chain] == 0) begin
          failed++;
          $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d flops, first at step %0d",
                   chain, mismatches[chain], compared[chain], CHAIN_LENGTH[chain], first_mismatch[chain]);
        end else begin
          $display("chain %0d: %0d bits through %0d flops", chain, compared[chain], CHAIN_LENGTH[chain]);
        end
      end
      if (failed != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

endmodule
