// clk_cfg from clk_prof: a toggle flop at the root, and a bypass to clk_prof for scan.
// The toggle resets only while both rst_prof_n and rst_cfg_n are low, so a
// profiler reset alone never stops clk_cfg under a live AXI4-Lite port.
module hpp_clk_div2 (
  input  logic clk,
  input  logic rst_both_n,
  input  logic test_mode,
  output logic clk_div
);

  logic toggle;
  logic toggle_next;
  logic clk_selected;

  assign toggle_next = ~toggle;

  always_ff @(posedge clk) begin
    if (!rst_both_n)
      toggle <= 1'b0;
    else
      toggle <= toggle_next;
  end

  // bypass mux
  assign clk_selected = test_mode ? clk : toggle;

  // The constraints define clk_cfg on this buffer's output, so it is a kit cell
  // with a fixed name that synthesis and repair keep.
  BUFx4_ASAP7_75t_R u_clk_out (
    .A (clk_selected),
    .Y (clk_div)
  );

endmodule
