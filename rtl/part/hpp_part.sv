// Trace partition: retire ports on clk_trc, eviction port on clk_prof
module hpp_part #(
  parameter int CC_ENTRIES = 32
) (
  input  logic         clk_trc,
  input  logic         clk_prof,
  input  logic         rst_trc_n,
  input  logic         rst_prof_n,
  input  logic [3:0]   rt_valid,
  input  logic [167:0] rt_pc,
  input  logic [3:0]   rt_taken,
  input  logic [3:0]   rt_backward,
  output logic         rt_drop,
  output logic         ev_valid,
  output logic [79:0]  ev_record,
  input  logic         ev_credit,
  output logic [4:0]   ev_wptr_gray,
  output logic [4:0]   ev_rptr_gray,
  output logic         ev_flush,
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_hash_seed,
  output logic         st_drained,
  output logic [15:0]  st_drops,
  output logic         st_drops_req,
  input  logic         st_drops_ack,
  // Scan chains are stitched in layout, and the partition has no clock gate of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  logic             rst_trace_n;
  logic             enable;
  logic             write_run;
  logic [3:0]       lane_valid;
  logic [3:0][41:0] lane_pc;
  logic [3:0]       lane_taken;
  logic [3:0]       lane_backward;
  logic             accept;
  logic             enable_stage;
  logic [31:0]      seed;
  logic [3:0]       path_valid;
  logic [3:0][41:0] path_start;
  logic [3:0][15:0] path_outcomes;
  logic [3:0][4:0]  path_length;
  logic [3:0]       key_valid;
  logic [3:0][29:0] key;
  logic [3:0][41:0] key_start;
  logic             slot_available;
  logic             write_valid;
  logic [79:0]      write_record;
  logic [2:0]       drop_amount;
  logic             cache_empty;
  logic             pipeline_enabled;
  logic [79:0]      read_record;
  logic [3:0]       read_address;
  logic             read_flush;
  logic             write_request;
  logic             write_acknowledge;

  assign scan_out = 2'b00;

  // trace clock reset and enable
  hpp_reset_sync u_trace_reset (
    .clk       (clk_trc),
    .rst_in_n  (rst_trc_n),
    .rst_out_n (rst_trace_n)
  );

  // The enable synchronizer takes no reset, so that it never restarts at 0
  // under an enable that the top still holds up (see part_status).
  hpp_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk   (clk_trc),
    .rst_n (1'b1),
    .d     (cfg_enable),
    .q     (enable)
  );

  // T0 to T3
  part_retire_in u_retire_in (
    .clk           (clk_trc),
    .rst_n         (rst_trace_n),
    .enable        (enable),
    .write_run     (write_run),
    .rt_valid      (rt_valid),
    .rt_pc         (rt_pc),
    .rt_taken      (rt_taken),
    .rt_backward   (rt_backward),
    .cfg_hash_seed (cfg_hash_seed),
    .lane_valid    (lane_valid),
    .lane_pc       (lane_pc),
    .lane_taken    (lane_taken),
    .lane_backward (lane_backward),
    .accept        (accept),
    .enable_stage  (enable_stage),
    .seed          (seed)
  );

  part_sig_builder u_sig_builder (
    .clk           (clk_trc),
    .rst_n         (rst_trace_n),
    .accept        (accept),
    .lane_valid    (lane_valid),
    .lane_pc       (lane_pc),
    .lane_taken    (lane_taken),
    .lane_backward (lane_backward),
    .path_valid    (path_valid),
    .path_start    (path_start),
    .path_outcomes (path_outcomes),
    .path_length   (path_length)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_hash
    part_hash u_hash (
      .clk           (clk_trc),
      .rst_n         (rst_trace_n),
      .seed          (seed),
      .path_valid    (path_valid[lane]),
      .path_start    (path_start[lane]),
      .path_outcomes (path_outcomes[lane]),
      .path_length   (path_length[lane]),
      .key_valid     (key_valid[lane]),
      .key           (key[lane]),
      .key_start     (key_start[lane])
    );
  end

  // T4
  part_comb_cache #(
    .CC_ENTRIES (CC_ENTRIES)
  ) u_comb_cache (
    .clk              (clk_trc),
    .rst_n            (rst_trace_n),
    .enable_in        (enable_stage),
    .lane_valid       (key_valid),
    .lane_key         (key),
    .lane_start       (key_start),
    .slot_available   (slot_available),
    .write_valid      (write_valid),
    .write_record     (write_record),
    .drop_amount      (drop_amount),
    .cache_empty      (cache_empty),
    .pipeline_enabled (pipeline_enabled)
  );

  // T5 and the queue
  part_evict_fifo u_evict_fifo (
    .clk                (clk_trc),
    .rst_n              (rst_trace_n),
    .write_valid        (write_valid),
    .write_record       (write_record),
    .read_pointer_gray  (ev_rptr_gray),
    .read_flush         (read_flush),
    .read_address       (read_address),
    .read_record        (read_record),
    .write_pointer_gray (ev_wptr_gray),
    .write_request      (write_request),
    .write_acknowledge  (write_acknowledge),
    .flush              (ev_flush),
    .write_run          (write_run),
    .slot_available     (slot_available)
  );

  part_evict_read u_evict_read (
    .clk                (clk_prof),
    .rst_n              (rst_prof_n),
    .ev_credit          (ev_credit),
    .write_pointer_gray (ev_wptr_gray),
    .write_request      (write_request),
    .write_acknowledge  (write_acknowledge),
    .read_record        (read_record),
    .read_address       (read_address),
    .read_pointer_gray  (ev_rptr_gray),
    .read_flush         (read_flush),
    .ev_valid           (ev_valid),
    .ev_record          (ev_record)
  );

  // status
  part_status u_status (
    .clk              (clk_trc),
    .rst_n            (rst_trace_n),
    .drop_amount      (drop_amount),
    .enable           (enable),
    .pipeline_enabled (pipeline_enabled),
    .cache_empty      (cache_empty),
    .write_valid      (write_valid),
    .st_drops_ack     (st_drops_ack),
    .rt_drop          (rt_drop),
    .st_drained       (st_drained),
    .st_drops         (st_drops),
    .st_drops_req     (st_drops_req)
  );

endmodule
