// Simulation model of the kit's 128 x 64 two-port register file, with the
// ports of its LEF and Liberty. A read and a write on one address at one edge
// return the old word. Read data holds while ren_in is low.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
