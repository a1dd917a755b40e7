// Parity of the lanes, and the register file's read enable
module tiny_ctrl (
  input  logic       clk,
  input  logic [1:0] lane_q,
  input  logic       enable
);

  logic state;
  logic [63:0] unused_data;

  always_ff @(posedge clk)
    state <= ^lane_q;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (state),
    .raddr_in  (7'd0),
    .rdata_out (unused_data),
    .wclk      (clk),
    .wen_in    (enable),
    .waddr_in  (7'd0),
    .wdata_in  (64'd0),
    .wmask_in  (64'd0)
  );

endmodule
