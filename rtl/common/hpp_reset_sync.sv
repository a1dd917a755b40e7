// Reset synchronizer: asserts with the port, releases two edges after it rises.
// The flops take the port as a synchronous reset, so the output asserts at the
// first edge after the port falls; the minimum reset lengths count that edge.
module hpp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      meta      <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      rst_out_n <= meta;
    end
  end

endmodule
