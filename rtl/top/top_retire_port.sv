// Retire port registers of one core, on that core's trace clock
module top_retire_port (
  input  logic         clk_trc,
  input  logic         rst_trc_n,
  input  logic [3:0]   port_valid,
  input  logic [167:0] port_pc,
  input  logic [3:0]   port_taken,
  input  logic [3:0]   port_backward,
  output logic         port_drop,
  output logic [3:0]   lane_valid,
  output logic [167:0] lane_pc,
  output logic [3:0]   lane_taken,
  output logic [3:0]   lane_backward,
  input  logic         lane_drop
);

  logic rst_sync_n;

  hpp_reset_sync u_reset_sync (
    .clk       (clk_trc),
    .rst_in_n  (rst_trc_n),
    .rst_out_n (rst_sync_n)
  );

  // control
  always_ff @(posedge clk_trc) begin
    if (!rst_sync_n) begin
      lane_valid <= '0;
      port_drop  <= 1'b0;
    end else begin
      lane_valid <= port_valid;
      port_drop  <= lane_drop;
    end
  end

  // lane data
  always_ff @(posedge clk_trc) begin
    lane_pc       <= port_pc;
    lane_taken    <= port_taken;
    lane_backward <= port_backward;
  end

endmodule
