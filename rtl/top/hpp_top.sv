// Quiraing-HPP top: trace partitions, crossbar, count banks, sweep, top-k tracker and export
module hpp_top (
  input  logic         clk_prof,
  input  logic         clk_trc0,
  input  logic         clk_trc1,
  input  logic         clk_trc2,
  input  logic         clk_trc3,
  input  logic         clk_trc4,
  input  logic         clk_trc5,
  input  logic         clk_trc6,
  input  logic         clk_trc7,
  input  logic         rst_prof_n,
  input  logic         rst_cfg_n,
  input  logic         rst_trc0_n,
  input  logic         rst_trc1_n,
  input  logic         rst_trc2_n,
  input  logic         rst_trc3_n,
  input  logic         rst_trc4_n,
  input  logic         rst_trc5_n,
  input  logic         rst_trc6_n,
  input  logic         rst_trc7_n,

  input  logic [3:0]   rt0_valid,
  input  logic [167:0] rt0_pc,
  input  logic [3:0]   rt0_taken,
  input  logic [3:0]   rt0_backward,
  output logic         rt0_drop,

  input  logic [3:0]   rt1_valid,
  input  logic [167:0] rt1_pc,
  input  logic [3:0]   rt1_taken,
  input  logic [3:0]   rt1_backward,
  output logic         rt1_drop,

  input  logic [3:0]   rt2_valid,
  input  logic [167:0] rt2_pc,
  input  logic [3:0]   rt2_taken,
  input  logic [3:0]   rt2_backward,
  output logic         rt2_drop,

  input  logic [3:0]   rt3_valid,
  input  logic [167:0] rt3_pc,
  input  logic [3:0]   rt3_taken,
  input  logic [3:0]   rt3_backward,
  output logic         rt3_drop,

  input  logic [3:0]   rt4_valid,
  input  logic [167:0] rt4_pc,
  input  logic [3:0]   rt4_taken,
  input  logic [3:0]   rt4_backward,
  output logic         rt4_drop,

  input  logic [3:0]   rt5_valid,
  input  logic [167:0] rt5_pc,
  input  logic [3:0]   rt5_taken,
  input  logic [3:0]   rt5_backward,
  output logic         rt5_drop,

  input  logic [3:0]   rt6_valid,
  input  logic [167:0] rt6_pc,
  input  logic [3:0]   rt6_taken,
  input  logic [3:0]   rt6_backward,
  output logic         rt6_drop,

  input  logic [3:0]   rt7_valid,
  input  logic [167:0] rt7_pc,
  input  logic [3:0]   rt7_taken,
  input  logic [3:0]   rt7_backward,
  output logic         rt7_drop,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic         cfg_phase,

  output logic         exp_valid,
  output logic [63:0]  exp_data,
  output logic         exp_last,
  input  logic         exp_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // clocks and resets
  logic clk_cfg;
  logic rst_div_n;
  logic rst_div_late_n;
  logic rst_prof_sync_n;
  logic rst_cfg_sync_n;
  logic cfg_phase_next;

  // partitions
  logic [7:0]        part_clk;
  logic [7:0][3:0]   lane_valid;
  logic [7:0][167:0] lane_pc;
  logic [7:0][3:0]   lane_taken;
  logic [7:0][3:0]   lane_backward;
  logic [7:0]        lane_drop;
  logic [7:0]        ev_valid;
  logic [7:0][79:0]  ev_record;
  logic [7:0]        ev_credit;
  logic [7:0][4:0]   ev_wptr_gray;
  logic [7:0][4:0]   ev_rptr_gray;
  logic [7:0]        ev_flush;
  logic [7:0]        st_drained;
  logic [7:0][15:0]  st_drops;
  logic [7:0]        st_drops_req;
  logic [7:0]        st_drops_ack;
  logic [7:0][1:0]   part_scan_out;

  // ingress and crossbar
  logic [7:0][79:0] head_record;
  logic [7:0][7:0]  head_request;
  logic [7:0][7:0]  bank_request;
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  pop_source;
  logic [7:0]       pop;
  logic [7:0]       ingress_occupied;
  logic [7:0]       update_valid;
  logic [7:0][79:0] update_record;

  // banks and candidate chain
  logic [3:0]        pair_clk;
  logic [7:0]        candidate_valid;
  logic [7:0][29:0]  candidate_key;
  logic [7:0][41:0]  candidate_start;
  logic [7:0][11:0]  candidate_count;
  logic [7:0][6:0]   candidate_set;
  logic [7:0][19:0]  candidate_tag;
  logic [7:0]        bank_busy;
  logic [7:0]        bank_walker_pending;
  logic [7:0][31:0]  bank_update_total;
  logic [4:0]        chain_valid;
  logic [4:0][29:0]  chain_key;
  logic [4:0][41:0]  chain_start;
  logic [4:0][11:0]  chain_count;

  // tracker and export
  logic              topk_clk;
  logic [11:0]       tracker_minimum;
  logic [15:0]       entry_valid;
  logic [15:0][29:0] entry_key;
  logic [15:0][41:0] entry_start;
  logic [15:0][11:0] entry_count;
  logic              export_busy;
  logic [7:0]        queue_idle;
  logic              export_pending;

  // configuration and activity
  logic [7:0]       part_enable;
  logic [31:0]      hash_seed;
  logic [15:0]      sweep_period;
  logic             export_on_tick;
  logic             export_toggle;
  logic             perf_snap_toggle;
  logic             sweep_tick;
  logic [7:0]       enable_part;
  logic [3:0]       enable_pair;
  logic             enable_topk;
  logic [31:0]      cycles_snap;
  logic [7:0][31:0] updates_snap;
  logic [7:0][31:0] idle_snap;

  // The divider resets only while both resets are low, so a profiler reset
  // alone never stops clk_cfg.
  hpp_reset_sync u_reset_div (
    .clk       (clk_prof),
    .rst_in_n  (rst_prof_n | rst_cfg_n),
    .rst_out_n (rst_div_n)
  );

  hpp_clk_div2 u_clk_div (
    .clk        (clk_prof),
    .rst_both_n (rst_div_n),
    .test_mode  (test_mode),
    .clk_div    (clk_cfg)
  );

  // While the divider is held, clk_cfg has no edge to clock the clk_cfg
  // reset. Both domains are therefore held two clk_prof cycles past the
  // divider's release, so clk_cfg resets its registers before the clk_prof
  // logic leaves reset and reads them.
  hpp_reset_sync u_reset_div_late (
    .clk       (clk_prof),
    .rst_in_n  (rst_div_n),
    .rst_out_n (rst_div_late_n)
  );

  hpp_reset_sync u_reset_prof (
    .clk       (clk_prof),
    .rst_in_n  (rst_prof_n & rst_div_late_n),
    .rst_out_n (rst_prof_sync_n)
  );

  // The clk_cfg reset clears at once on rst_cfg_n, because clk_cfg may be
  // stopped, and the AXI4-Lite outputs and the enables must fall with it.
  hpp_reset_sync_async u_reset_cfg (
    .clk        (clk_cfg),
    .rst_port_n (rst_cfg_n),
    .rst_hold_n (rst_div_late_n),
    .rst_out_n  (rst_cfg_sync_n)
  );

  // clk_cfg phase, a copy of the divider's toggle on a leaf flop
  assign cfg_phase_next = !cfg_phase;

  always_ff @(posedge clk_prof) begin
    if (!rst_div_n)
      cfg_phase <= 1'b0;
    else
      cfg_phase <= cfg_phase_next;
  end

  // trunk gates
  for (genvar k = 0; k < 8; k++) begin : g_part_gate
    hpp_clk_gate u_gate (
      .clk         (clk_prof),
      .enable      (enable_part[k]),
      .test_enable (scan_en),
      .gclk        (part_clk[k])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_pair_gate
    hpp_clk_gate u_gate (
      .clk         (clk_prof),
      .enable      (enable_pair[c]),
      .test_enable (scan_en),
      .gclk        (pair_clk[c])
    );
  end

  hpp_clk_gate u_gate_topk (
    .clk         (clk_prof),
    .enable      (enable_topk),
    .test_enable (scan_en),
    .gclk        (topk_clk)
  );

  // retire ports
  top_retire_port u_retire0 (
    .clk_trc       (clk_trc0),
    .rst_trc_n     (rst_trc0_n),
    .port_valid    (rt0_valid),
    .port_pc       (rt0_pc),
    .port_taken    (rt0_taken),
    .port_backward (rt0_backward),
    .port_drop     (rt0_drop),
    .lane_valid    (lane_valid[0]),
    .lane_pc       (lane_pc[0]),
    .lane_taken    (lane_taken[0]),
    .lane_backward (lane_backward[0]),
    .lane_drop     (lane_drop[0])
  );

  top_retire_port u_retire1 (
    .clk_trc       (clk_trc1),
    .rst_trc_n     (rst_trc1_n),
    .port_valid    (rt1_valid),
    .port_pc       (rt1_pc),
    .port_taken    (rt1_taken),
    .port_backward (rt1_backward),
    .port_drop     (rt1_drop),
    .lane_valid    (lane_valid[1]),
    .lane_pc       (lane_pc[1]),
    .lane_taken    (lane_taken[1]),
    .lane_backward (lane_backward[1]),
    .lane_drop     (lane_drop[1])
  );

  top_retire_port u_retire2 (
    .clk_trc       (clk_trc2),
    .rst_trc_n     (rst_trc2_n),
    .port_valid    (rt2_valid),
    .port_pc       (rt2_pc),
    .port_taken    (rt2_taken),
    .port_backward (rt2_backward),
    .port_drop     (rt2_drop),
    .lane_valid    (lane_valid[2]),
    .lane_pc       (lane_pc[2]),
    .lane_taken    (lane_taken[2]),
    .lane_backward (lane_backward[2]),
    .lane_drop     (lane_drop[2])
  );

  top_retire_port u_retire3 (
    .clk_trc       (clk_trc3),
    .rst_trc_n     (rst_trc3_n),
    .port_valid    (rt3_valid),
    .port_pc       (rt3_pc),
    .port_taken    (rt3_taken),
    .port_backward (rt3_backward),
    .port_drop     (rt3_drop),
    .lane_valid    (lane_valid[3]),
    .lane_pc       (lane_pc[3]),
    .lane_taken    (lane_taken[3]),
    .lane_backward (lane_backward[3]),
    .lane_drop     (lane_drop[3])
  );

  top_retire_port u_retire4 (
    .clk_trc       (clk_trc4),
    .rst_trc_n     (rst_trc4_n),
    .port_valid    (rt4_valid),
    .port_pc       (rt4_pc),
    .port_taken    (rt4_taken),
    .port_backward (rt4_backward),
    .port_drop     (rt4_drop),
    .lane_valid    (lane_valid[4]),
    .lane_pc       (lane_pc[4]),
    .lane_taken    (lane_taken[4]),
    .lane_backward (lane_backward[4]),
    .lane_drop     (lane_drop[4])
  );

  top_retire_port u_retire5 (
    .clk_trc       (clk_trc5),
    .rst_trc_n     (rst_trc5_n),
    .port_valid    (rt5_valid),
    .port_pc       (rt5_pc),
    .port_taken    (rt5_taken),
    .port_backward (rt5_backward),
    .port_drop     (rt5_drop),
    .lane_valid    (lane_valid[5]),
    .lane_pc       (lane_pc[5]),
    .lane_taken    (lane_taken[5]),
    .lane_backward (lane_backward[5]),
    .lane_drop     (lane_drop[5])
  );

  top_retire_port u_retire6 (
    .clk_trc       (clk_trc6),
    .rst_trc_n     (rst_trc6_n),
    .port_valid    (rt6_valid),
    .port_pc       (rt6_pc),
    .port_taken    (rt6_taken),
    .port_backward (rt6_backward),
    .port_drop     (rt6_drop),
    .lane_valid    (lane_valid[6]),
    .lane_pc       (lane_pc[6]),
    .lane_taken    (lane_taken[6]),
    .lane_backward (lane_backward[6]),
    .lane_drop     (lane_drop[6])
  );

  top_retire_port u_retire7 (
    .clk_trc       (clk_trc7),
    .rst_trc_n     (rst_trc7_n),
    .port_valid    (rt7_valid),
    .port_pc       (rt7_pc),
    .port_taken    (rt7_taken),
    .port_backward (rt7_backward),
    .port_drop     (rt7_drop),
    .lane_valid    (lane_valid[7]),
    .lane_pc       (lane_pc[7]),
    .lane_taken    (lane_taken[7]),
    .lane_backward (lane_backward[7]),
    .lane_drop     (lane_drop[7])
  );

  // partitions
  hpp_part u_part0 (
    .clk_trc       (clk_trc0),
    .clk_prof      (part_clk[0]),
    .rst_trc_n     (rst_trc0_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[0]),
    .rt_pc         (lane_pc[0]),
    .rt_taken      (lane_taken[0]),
    .rt_backward   (lane_backward[0]),
    .rt_drop       (lane_drop[0]),
    .ev_valid      (ev_valid[0]),
    .ev_record     (ev_record[0]),
    .ev_credit     (ev_credit[0]),
    .ev_wptr_gray  (ev_wptr_gray[0]),
    .ev_rptr_gray  (ev_rptr_gray[0]),
    .ev_flush      (ev_flush[0]),
    .cfg_enable    (part_enable[0]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[0]),
    .st_drops      (st_drops[0]),
    .st_drops_req  (st_drops_req[0]),
    .st_drops_ack  (st_drops_ack[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (part_scan_out[0])
  );

  hpp_part u_part1 (
    .clk_trc       (clk_trc1),
    .clk_prof      (part_clk[1]),
    .rst_trc_n     (rst_trc1_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[1]),
    .rt_pc         (lane_pc[1]),
    .rt_taken      (lane_taken[1]),
    .rt_backward   (lane_backward[1]),
    .rt_drop       (lane_drop[1]),
    .ev_valid      (ev_valid[1]),
    .ev_record     (ev_record[1]),
    .ev_credit     (ev_credit[1]),
    .ev_wptr_gray  (ev_wptr_gray[1]),
    .ev_rptr_gray  (ev_rptr_gray[1]),
    .ev_flush      (ev_flush[1]),
    .cfg_enable    (part_enable[1]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[1]),
    .st_drops      (st_drops[1]),
    .st_drops_req  (st_drops_req[1]),
    .st_drops_ack  (st_drops_ack[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (part_scan_out[1])
  );

  hpp_part u_part2 (
    .clk_trc       (clk_trc2),
    .clk_prof      (part_clk[2]),
    .rst_trc_n     (rst_trc2_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[2]),
    .rt_pc         (lane_pc[2]),
    .rt_taken      (lane_taken[2]),
    .rt_backward   (lane_backward[2]),
    .rt_drop       (lane_drop[2]),
    .ev_valid      (ev_valid[2]),
    .ev_record     (ev_record[2]),
    .ev_credit     (ev_credit[2]),
    .ev_wptr_gray  (ev_wptr_gray[2]),
    .ev_rptr_gray  (ev_rptr_gray[2]),
    .ev_flush      (ev_flush[2]),
    .cfg_enable    (part_enable[2]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[2]),
    .st_drops      (st_drops[2]),
    .st_drops_req  (st_drops_req[2]),
    .st_drops_ack  (st_drops_ack[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (part_scan_out[2])
  );

  hpp_part u_part3 (
    .clk_trc       (clk_trc3),
    .clk_prof      (part_clk[3]),
    .rst_trc_n     (rst_trc3_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[3]),
    .rt_pc         (lane_pc[3]),
    .rt_taken      (lane_taken[3]),
    .rt_backward   (lane_backward[3]),
    .rt_drop       (lane_drop[3]),
    .ev_valid      (ev_valid[3]),
    .ev_record     (ev_record[3]),
    .ev_credit     (ev_credit[3]),
    .ev_wptr_gray  (ev_wptr_gray[3]),
    .ev_rptr_gray  (ev_rptr_gray[3]),
    .ev_flush      (ev_flush[3]),
    .cfg_enable    (part_enable[3]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[3]),
    .st_drops      (st_drops[3]),
    .st_drops_req  (st_drops_req[3]),
    .st_drops_ack  (st_drops_ack[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (part_scan_out[3])
  );

  hpp_part u_part4 (
    .clk_trc       (clk_trc4),
    .clk_prof      (part_clk[4]),
    .rst_trc_n     (rst_trc4_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[4]),
    .rt_pc         (lane_pc[4]),
    .rt_taken      (lane_taken[4]),
    .rt_backward   (lane_backward[4]),
    .rt_drop       (lane_drop[4]),
    .ev_valid      (ev_valid[4]),
    .ev_record     (ev_record[4]),
    .ev_credit     (ev_credit[4]),
    .ev_wptr_gray  (ev_wptr_gray[4]),
    .ev_rptr_gray  (ev_rptr_gray[4]),
    .ev_flush      (ev_flush[4]),
    .cfg_enable    (part_enable[4]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[4]),
    .st_drops      (st_drops[4]),
    .st_drops_req  (st_drops_req[4]),
    .st_drops_ack  (st_drops_ack[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (part_scan_out[4])
  );

  hpp_part u_part5 (
    .clk_trc       (clk_trc5),
    .clk_prof      (part_clk[5]),
    .rst_trc_n     (rst_trc5_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[5]),
    .rt_pc         (lane_pc[5]),
    .rt_taken      (lane_taken[5]),
    .rt_backward   (lane_backward[5]),
    .rt_drop       (lane_drop[5]),
    .ev_valid      (ev_valid[5]),
    .ev_record     (ev_record[5]),
    .ev_credit     (ev_credit[5]),
    .ev_wptr_gray  (ev_wptr_gray[5]),
    .ev_rptr_gray  (ev_rptr_gray[5]),
    .ev_flush      (ev_flush[5]),
    .cfg_enable    (part_enable[5]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[5]),
    .st_drops      (st_drops[5]),
    .st_drops_req  (st_drops_req[5]),
    .st_drops_ack  (st_drops_ack[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (part_scan_out[5])
  );

  hpp_part u_part6 (
    .clk_trc       (clk_trc6),
    .clk_prof      (part_clk[6]),
    .rst_trc_n     (rst_trc6_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[6]),
    .rt_pc         (lane_pc[6]),
    .rt_taken      (lane_taken[6]),
    .rt_backward   (lane_backward[6]),
    .rt_drop       (lane_drop[6]),
    .ev_valid      (ev_valid[6]),
    .ev_record     (ev_record[6]),
    .ev_credit     (ev_credit[6]),
    .ev_wptr_gray  (ev_wptr_gray[6]),
    .ev_rptr_gray  (ev_rptr_gray[6]),
    .ev_flush      (ev_flush[6]),
    .cfg_enable    (part_enable[6]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[6]),
    .st_drops      (st_drops[6]),
    .st_drops_req  (st_drops_req[6]),
    .st_drops_ack  (st_drops_ack[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (part_scan_out[6])
  );

  hpp_part u_part7 (
    .clk_trc       (clk_trc7),
    .clk_prof      (part_clk[7]),
    .rst_trc_n     (rst_trc7_n),
    .rst_prof_n    (rst_prof_sync_n),
    .rt_valid      (lane_valid[7]),
    .rt_pc         (lane_pc[7]),
    .rt_taken      (lane_taken[7]),
    .rt_backward   (lane_backward[7]),
    .rt_drop       (lane_drop[7]),
    .ev_valid      (ev_valid[7]),
    .ev_record     (ev_record[7]),
    .ev_credit     (ev_credit[7]),
    .ev_wptr_gray  (ev_wptr_gray[7]),
    .ev_rptr_gray  (ev_rptr_gray[7]),
    .ev_flush      (ev_flush[7]),
    .cfg_enable    (part_enable[7]),
    .cfg_hash_seed (hash_seed),
    .st_drained    (st_drained[7]),
    .st_drops      (st_drops[7]),
    .st_drops_req  (st_drops_req[7]),
    .st_drops_ack  (st_drops_ack[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (part_scan_out[7])
  );

  // ingress buffers, on their partition's clock
  for (genvar k = 0; k < 8; k++) begin : g_ingress
    top_ingress u_ingress (
      .clk          (part_clk[k]),
      .rst_n        (rst_prof_sync_n),
      .ev_valid     (ev_valid[k]),
      .ev_record    (ev_record[k]),
      .ev_credit    (ev_credit[k]),
      .head_record  (head_record[k]),
      .head_request (head_request[k]),
      .pop          (pop[k]),
      .occupied     (ingress_occupied[k])
    );
  end

  // crossbar
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 8; k++) begin
        bank_request[b][k] = head_request[k][b];
        pop_source[k][b]   = grant[b][k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pop[k] = pop_source[k] != 8'd0;
    end
  end

  // banks, on their pair's clock
  for (genvar b = 0; b < 8; b++) begin : g_bank
    top_xbar_arb u_arb (
      .clk           (pair_clk[b/2]),
      .rst_n         (rst_prof_sync_n),
      .request       (bank_request[b]),
      .head_record   (head_record),
      .grant         (grant[b]),
      .update_valid  (update_valid[b]),
      .update_record (update_record[b])
    );

    top_bank u_bank (
      .clk             (pair_clk[b/2]),
      .rst_n           (rst_prof_sync_n),
      .update_valid    (update_valid[b]),
      .update_record   (update_record[b]),
      .sweep_tick      (sweep_tick),
      .tracker_minimum (tracker_minimum),
      .candidate_valid (candidate_valid[b]),
      .candidate_set   (candidate_set[b]),
      .candidate_tag   (candidate_tag[b]),
      .candidate_start (candidate_start[b]),
      .candidate_count (candidate_count[b]),
      .busy            (bank_busy[b]),
      .walker_pending  (bank_walker_pending[b]),
      .update_total    (bank_update_total[b])
    );

    assign candidate_key[b] = {3'(b), candidate_set[b], candidate_tag[b]};
  end

  // candidate chain, east to west
  assign chain_valid[4] = 1'b0;
  assign chain_key[4]   = '0;
  assign chain_start[4] = '0;
  assign chain_count[4] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_chain
    top_chain_stage u_stage (
      .clk            (pair_clk[c]),
      .rst_n          (rst_prof_sync_n),
      .upstream_valid (chain_valid[c+1]),
      .upstream_key   (chain_key[c+1]),
      .upstream_start (chain_start[c+1]),
      .upstream_count (chain_count[c+1]),
      .even_valid     (candidate_valid[2*c]),
      .even_key       (candidate_key[2*c]),
      .even_start     (candidate_start[2*c]),
      .even_count     (candidate_count[2*c]),
      .odd_valid      (candidate_valid[2*c+1]),
      .odd_key        (candidate_key[2*c+1]),
      .odd_start      (candidate_start[2*c+1]),
      .odd_count      (candidate_count[2*c+1]),
      .stage_valid    (chain_valid[c]),
      .stage_key      (chain_key[c]),
      .stage_start    (chain_start[c]),
      .stage_count    (chain_count[c])
    );
  end

  // tracker and export
  top_topk u_topk (
    .clk             (topk_clk),
    .rst_n           (rst_prof_sync_n),
    .sweep_tick      (sweep_tick),
    .candidate_valid (chain_valid[0]),
    .candidate_key   (chain_key[0]),
    .candidate_start (chain_start[0]),
    .candidate_count (chain_count[0]),
    .minimum         (tracker_minimum),
    .entry_valid     (entry_valid),
    .entry_key       (entry_key),
    .entry_start     (entry_start),
    .entry_count     (entry_count)
  );

  top_export u_export (
    .clk             (topk_clk),
    .rst_n           (rst_prof_sync_n),
    .export_toggle   (export_toggle),
    .export_on_tick  (export_on_tick),
    .sweep_tick      (sweep_tick),
    .entry_valid     (entry_valid),
    .entry_key       (entry_key),
    .entry_start     (entry_start),
    .entry_count     (entry_count),
    .exp_valid       (exp_valid),
    .exp_data        (exp_data),
    .exp_last        (exp_last),
    .exp_ready       (exp_ready),
    .busy            (export_busy),
    .request_pending (export_pending)
  );

  // sweep and activity, on the ungated trunk
  top_sweep u_sweep (
    .clk          (clk_prof),
    .rst_n        (rst_prof_sync_n),
    .sweep_period (sweep_period),
    .sweep_tick   (sweep_tick)
  );

  top_activity u_activity (
    .clk                 (clk_prof),
    .rst_n               (rst_prof_sync_n),
    .ev_wptr_gray        (ev_wptr_gray),
    .ev_rptr_gray        (ev_rptr_gray),
    .ev_flush            (ev_flush),
    .ev_valid            (ev_valid),
    .ingress_occupied    (ingress_occupied),
    .head_request        (head_request),
    .bank_busy           (bank_busy),
    .bank_walker_pending (bank_walker_pending),
    .chain_valid         (chain_valid[3:0]),
    .sweep_tick          (sweep_tick),
    .export_busy         (export_busy),
    .export_pending      (export_pending),
    .enable_part         (enable_part),
    .enable_pair         (enable_pair),
    .enable_topk         (enable_topk),
    .queue_idle          (queue_idle),
    .perf_snap_toggle    (perf_snap_toggle),
    .bank_update_total   (bank_update_total),
    .cycles_snap         (cycles_snap),
    .updates_snap        (updates_snap),
    .idle_snap           (idle_snap)
  );

  // configuration
  top_axil u_axil (
    .clk              (clk_cfg),
    .rst_n            (rst_cfg_sync_n),
    .rst_prof_n       (rst_prof_sync_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .part_enable      (part_enable),
    .hash_seed        (hash_seed),
    .sweep_period     (sweep_period),
    .export_on_tick   (export_on_tick),
    .export_toggle    (export_toggle),
    .perf_snap_toggle (perf_snap_toggle),
    .st_drained       (st_drained),
    .queue_idle       (queue_idle),
    .st_drops         (st_drops),
    .st_drops_req     (st_drops_req),
    .st_drops_ack     (st_drops_ack),
    .export_busy      (export_busy),
    .cycles_snap      (cycles_snap),
    .updates_snap     (updates_snap),
    .idle_snap        (idle_snap)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

endmodule
