// Trunk gate checks, included inside module tb

// The drain covers at most 192 queued records into one bank, a walker lap of
// 128 sets after the last tick and a 32-beat export, about 360 cycles.
localparam int IDLE_DRAIN_CYCLES  = 600;
localparam int IDLE_WINDOW_CYCLES = 300;

int edges_in_reset    = 0;
int edges_after_reset = 0;
bit gates_in_reset    = 1'b0;
bit gates_idle        = 1'b0;

bind ICGx1_ASAP7_75t_R icg_probe probe (.CLK(CLK), .GCLK(GCLK));

// The synchronized reset asserts at the first edge with rst_prof_n low and
// releases at the second edge after it rises, and the hold adds four cycles.
// Every gate must therefore pulse from the second edge in reset to the sixth
// edge after it. A joint reset ends later, so its hold is not checked.
always @(posedge clk_prof) begin
  if (!rst_prof_n) begin
    if (edges_after_reset >= 6)
      edges_in_reset = 0;
    edges_in_reset++;
    edges_after_reset = 0;
  end else if (edges_after_reset < 7) begin
    edges_after_reset++;
  end
  gates_in_reset = edges_in_reset >= 2 && edges_after_reset <= 6;
end

// idle window
task automatic probe_idle_gates();
  if (test_name != "axil" && test_name != "sweep")
    return;
  steps.wait_all_lanes_done();
  steps.axi_write(ADDR_SWEEP_PERIOD, 32'h0);
  ready_percent = 100;
  steps.prof_cycles(IDLE_DRAIN_CYCLES);
  gates_idle = 1'b1;
  steps.prof_cycles(IDLE_WINDOW_CYCLES);
  gates_idle = 1'b0;
endtask
