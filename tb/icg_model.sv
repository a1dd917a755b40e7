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
