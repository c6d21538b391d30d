// Shift-mode bench that drives a pattern through every chain of a stitched netlist at once
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CYCLES = 16,
  parameter int CHAINS = 17,
  parameter logic [CHAINS-1:0] PCLK_CHAINS = '0
);

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  bit clk_done = 1'b0;
  bit pclk_done = 1'b0;

  `include "scan_shift_dut.svh"

  // Shift clocks
  // Both run at 10 ns. The APB clock is offset by a quarter period so that the
  // two domains never share an edge.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Resets
  // Both resets are held low for the first half of the run and high for the
  // second. Shift must not depend on them: the scan flops have no asynchronous
  // reset, and scan_en deselects the functional input that carries the synchronous one.
  initial begin
    #(CYCLES * 5.0 + 1.0);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // Chain stimulus and capture
  // Each side samples its chain outputs and then drives its chain inputs on the
  // falling edge of its own clock, so a chain of length L returns pattern[k] in observed[k + L].
  initial begin
    $readmemh("pattern.hex", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = (observed[cycle] & PCLK_CHAINS) | (scan_out & ~PCLK_CHAINS);
      scan_in = (scan_in & PCLK_CHAINS) | (pattern[cycle] & ~PCLK_CHAINS);
    end
    clk_done = 1'b1;
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge pclk);
      observed[cycle] = (observed[cycle] & ~PCLK_CHAINS) | (scan_out & PCLK_CHAINS);
      scan_in = (scan_in & ~PCLK_CHAINS) | (pattern[cycle] & PCLK_CHAINS);
    end
    pclk_done = 1'b1;
  end

  // Results
  initial begin
    int file;
    wait (clk_done && pclk_done);
    file = $fopen("observed.hex", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(file, "%h", observed[cycle]);
    end
    $fclose(file);
    $display("SCAN BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

  initial begin
    #(CYCLES * 10.0 + 100.0);
    $display("SCAN BENCH TIMEOUT");
    $fatal(1);
  end

endmodule
