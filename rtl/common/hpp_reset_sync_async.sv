// Reset synchronizer that also clears at once while its port is low
// The two flops take the port as an asynchronous clear, so the output is low
// even while the clock is stopped, and they take a second, synchronous hold
// input. The output rises two edges after both are high.
module hpp_reset_sync_async (
  input  logic clk,
  input  logic rst_port_n,
  input  logic rst_hold_n,
  output logic rst_out_n
);

  logic meta;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      meta      <= 1'b0;
      rst_out_n <= 1'b0;
    end else if (!rst_hold_n) begin
      meta      <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      rst_out_n <= meta;
    end
  end

endmodule
