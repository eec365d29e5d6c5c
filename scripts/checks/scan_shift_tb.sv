`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift at 100 MHz: input after the rising edge, output sampled before the next one
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "no +pattern file");
    end
    $readmemh(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #1 scan_in = pattern[cycle];
      #4 clk = 1'b0;
      #4 $display("OUT %0d %h", cycle, scan_out);
      #1;
    end
    $finish;
  end

endmodule
