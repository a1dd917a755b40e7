// Two lanes and a control register that reads a register file
module tiny_top (
  input  logic       clk,
  input  logic       enable,
  input  logic [1:0] a,
  output logic [1:0] y,
  output logic       enable_seen
);

  logic [1:0] lane_q;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    tiny_lane u_lane (
      .clk    (clk),
      .d      (a[k] & enable),
      .q      (lane_q[k])
    );
  end

  assign y = ~lane_q;
  assign enable_seen = enable;

  tiny_ctrl u_ctrl (
    .clk    (clk),
    .lane_q (lane_q),
    .enable (enable)
  );

endmodule
