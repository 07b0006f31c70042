`timescale 1ns/10ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // both clocks come from one tester clock, in phase
  always #(PERIOD / 2) clk = ~clk;

  // a walking one in zeros, then alternating bits, each the chain's length plus the margin
  function automatic logic pattern(int chain, int cycle);
    int window;
    window = LENGTH[chain] + MARGIN;
    if (cycle < window)
      return cycle == 0;
    if (cycle < 2 * window)
      return cycle[0];
    return 1'b0;
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int one_after [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int failures;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (LENGTH[chain] + 2 * (LENGTH[chain] + MARGIN) > cycles) ? LENGTH[chain] + 2 * (LENGTH[chain] + MARGIN) : cycles;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      one_after[chain] = -1;
      first_error[chain] = -1;
    end

    // resets released before the shift
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    // scan_out is sampled and scan_in driven at each falling edge, so the bit driven at cycle n is
    // at scan_out from cycle n plus the chain's length
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - LENGTH[chain];
        automatic logic observed = scan_out[chain] ^ INVERT[chain];
        if (one_after[chain] < 0 && cycle < LENGTH[chain] + MARGIN && observed === 1'b1)
          one_after[chain] = cycle;
        if (sent >= 0 && sent < 2 * (LENGTH[chain] + MARGIN)) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end else if (observed !== pattern(chain, sent)) begin
            mismatches[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches %0d unknown %0d one_after %0d first_error %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], unknown[chain],
               one_after[chain], first_error[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || one_after[chain] != LENGTH[chain]
          || compared[chain] != 2 * (LENGTH[chain] + MARGIN)) begin
        $display("FAIL chain %0d", chain);
        failures++;
      end
    end
    if (failures == 0)
      $display("PASS");
    else
      $error("%0d chains failed", failures);
    $finish;
  end

endmodule
