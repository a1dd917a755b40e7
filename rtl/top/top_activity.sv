// Trunk gate enables and the performance counters, on the ungated clk_prof.
// Each enable is a combination of leaf flops that drives its clock gate
// directly. Every gate is held open during the profiler reset and for four
// cycles after it, so that the gated flops see their synchronous reset.
module top_activity (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][4:0] ev_wptr_gray,
  input  logic [7:0][4:0] ev_rptr_gray,
  input  logic [7:0]      ev_flush,
  input  logic [7:0]      ev_valid,
  input  logic [7:0]      ingress_occupied,
  input  logic [7:0][7:0] head_request,
  input  logic [7:0]      bank_busy,
  input  logic [7:0]      bank_walker_pending,
  input  logic [3:0]      chain_valid,
  input  logic            sweep_tick,
  input  logic            export_busy,
  input  logic            export_pending,
  output logic [7:0]      enable_part,
  output logic [3:0]      enable_pair,
  output logic            enable_topk,
  output logic [7:0]      queue_idle,
  input  logic            perf_snap_toggle,
  input  logic [7:0][31:0] bank_update_total,
  output logic [31:0]     cycles_snap,
  output logic [7:0][31:0] updates_snap,
  output logic [7:0][31:0] idle_snap
);

  localparam logic [2:0] RESET_HOLD_CYCLES = 3'd4;

  logic [2:0]       hold_count;
  logic             reset_hold;
  logic [7:0][4:0]  wptr_sync;
  logic [7:0]       flush_sync;
  logic [7:0]       queue_pending;
  logic [7:0]       bank_targeted;
  logic [4:0]       chain_upstream;

  logic             snap_seen;
  logic             snap;
  logic [31:0]      cycles;
  logic [7:0][31:0] idle_cycles;

  // reset hold
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= RESET_HOLD_CYCLES;
    else if (hold_count != 3'd0)
      hold_count <= hold_count - 3'd1;
  end

  assign reset_hold = !rst_n || hold_count != 3'd0;

  // queue state from the trace side
  hpp_sync2 #(
    .WIDTH (40)
  ) u_wptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ev_wptr_gray),
    .q     (wptr_sync)
  );

  hpp_sync2 #(
    .WIDTH (8)
  ) u_flush_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ev_flush),
    .q     (flush_sync)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      queue_pending[k] = wptr_sync[k] != ev_rptr_gray[k];
    end
  end

  // queue part of STATUS: empty and not in a flush, out of our reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      queue_idle[k] <= !reset_hold && !queue_pending[k] && !flush_sync[k];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_targeted[b] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        bank_targeted[b] = bank_targeted[b] || head_request[k][b];
      end
    end
  end

  // gate enables
  assign chain_upstream = {1'b0, chain_valid};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      enable_part[k] = reset_hold || queue_pending[k] || flush_sync[k] || ev_valid[k] || ingress_occupied[k];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      enable_pair[c] = reset_hold || sweep_tick || bank_targeted[2*c] || bank_targeted[2*c+1] || bank_busy[2*c] || bank_busy[2*c+1] || bank_walker_pending[2*c] || bank_walker_pending[2*c+1] || chain_upstream[c] || chain_upstream[c+1];
    end
  end

  // The tracker's replacement slot and minimum are registered from the state
  // of the cycle before, so its gate stays open for one cycle after every
  // write or halving. Closed at once, they would stay stale until the next
  // candidate, and a full tracker would lose every second one.
  logic tracker_changed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tracker_changed <= 1'b0;
    else
      tracker_changed <= chain_valid[0] || sweep_tick;
  end

  assign enable_topk = reset_hold || sweep_tick || chain_valid[0] || tracker_changed || export_busy || export_pending;

  // free-running counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles      <= '0;
      idle_cycles <= '0;
    end else begin
      cycles <= cycles + 32'd1;
      for (int b = 0; b < 8; b++) begin
        if (!bank_targeted[b])
          idle_cycles[b] <= idle_cycles[b] + 32'd1;
      end
    end
  end

  // PERF_SNAP writes arrive as a toggle from clk_cfg, and the copy is taken
  // at the first clk_prof edge after the toggle.
  always_ff @(posedge clk) begin
    snap_seen <= perf_snap_toggle;
  end

  assign snap = perf_snap_toggle != snap_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_snap  <= '0;
      updates_snap <= '0;
      idle_snap    <= '0;
    end else if (snap) begin
      cycles_snap  <= cycles;
      updates_snap <= bank_update_total;
      idle_snap    <= idle_cycles;
    end
  end

endmodule
