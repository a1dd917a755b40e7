`timescale 1ns/1ps

// Scan shift of every chain of one level at once. The level's instance and the
// sizes come from scan_dut.svh, which scripts/scan_flush.py writes.
module scan_tb;

  `include "scan_dut.svh"

  logic [CHAINS-1:0] stimulus [CYCLES];
  string stimulus_file;
  string observed_file;
  string order;
  int observed;
  int position;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "scan_tb: no +stimulus= file");
    if (!$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan_tb: no +observed= file");
    if (!$value$plusargs("order=%s", order) || !(order == "forward" || order == "reverse"))
      $fatal(1, "scan_tb: +order= must be forward or reverse");
    $readmemb(stimulus_file, stimulus);
    observed = $fopen(observed_file, "w");
    if (observed == 0)
      $fatal(1, "scan_tb: cannot write %s", observed_file);

    // one shift a period of 5 ns
    // Each clock port rises 100 ps after the one before it, in port order or
    // reversed. A chain link from one clock to another then shifts one stage
    // too many in one of the two orders, so a chain that leaves its clock
    // domain fails.
    clocks = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #0.5;
      for (int index = 0; index < CLOCKS; index++) begin
        position = order == "forward" ? index : CLOCKS - 1 - index;
        clocks[position] = 1'b1;
        #0.1;
      end
      #(2.0 - 0.1 * CLOCKS) clocks = '0;
      #2.0 $fwrite(observed, "%b\n", scan_out);
      #0.5;
    end

    $fclose(observed);
    $finish;
  end

endmodule
