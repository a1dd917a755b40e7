// Decay sweep timer: one tick every SWEEP_PERIOD x 64 cycles of clk_prof
module top_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sweep_period,
  output logic        sweep_tick
);

  logic [21:0] cycle_count;
  logic [21:0] cycle_count_next;
  logic [21:0] period_cycles;
  logic        period_end;

  assign cycle_count_next = cycle_count + 22'd1;
  assign period_cycles    = {sweep_period, 6'd0};

  // A period written below the current count ends the running period at once.
  assign period_end = cycle_count_next >= period_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      sweep_tick  <= 1'b0;
    end else if (sweep_period == 16'd0) begin
      cycle_count <= '0;
      sweep_tick  <= 1'b0;
    end else if (period_end) begin
      cycle_count <= '0;
      sweep_tick  <= 1'b1;
    end else begin
      cycle_count <= cycle_count_next;
      sweep_tick  <= 1'b0;
    end
  end

endmodule
