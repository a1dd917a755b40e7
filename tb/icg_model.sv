// Bench models of the kit cells that the RTL instantiates

// clock gate: a latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule

`ifdef HPP_PROBES_TOP
// Pulse check of one trunk gate, bound from tb/hpp_tb_probes_top.svh
module icg_probe (
  input logic CLK,
  input logic GCLK
);

  bit pulsed;
  bit failed = 1'b0;

  function automatic void report(string problem);
    string gate = $sformatf("%m");
    failed = 1'b1;
    tb.check_fail($sformatf("trunk gate %s %s", gate.substr(0, gate.len() - 14), problem));
  endfunction

  always @(posedge GCLK)
    pulsed = 1'b1;

  always @(negedge CLK) begin
    if (!failed && pulsed && tb.gates_idle)
      report("pulsed in the idle window");
    if (!failed && !pulsed && tb.gates_in_reset)
      report("did not pulse in reset");
    pulsed = 1'b0;
  end

endmodule
`endif
