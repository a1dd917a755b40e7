// Export of a tracker snapshot as 32 beats on the valid/ready link. The
// snapshot is copied at one edge when EXPORT is written or, with
// export_on_tick, at a sweep tick, and requests that arrive while it is being
// sent are dropped. Each entry gives a key beat and then a start beat.
module top_export (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             export_toggle,
  input  logic             export_on_tick,
  input  logic             sweep_tick,
  input  logic [15:0]      entry_valid,
  input  logic [15:0][29:0] entry_key,
  input  logic [15:0][41:0] entry_start,
  input  logic [15:0][11:0] entry_count,
  output logic             exp_valid,
  output logic [63:0]      exp_data,
  output logic             exp_last,
  input  logic             exp_ready,
  output logic             busy,
  output logic             request_pending
);

  logic        toggle_seen;
  logic        request;
  logic        start;

  logic [15:0]       snapshot_valid;
  logic [15:0][29:0] snapshot_key;
  logic [15:0][41:0] snapshot_start;
  logic [15:0][11:0] snapshot_count;

  logic [4:0]  next_beat;
  logic [3:0]  beat_entry;
  logic        entry_kept;
  logic [63:0] key_beat;
  logic [63:0] start_beat;
  logic [63:0] beat_data;
  logic        transfer;
  logic        load_beat;
  logic        finish;

  // EXPORT writes arrive as a toggle from clk_cfg. The seen copy follows the
  // toggle even in reset, so a profiler reset alone never starts a snapshot.
  always_ff @(posedge clk) begin
    toggle_seen <= export_toggle;
  end

  assign request_pending = export_toggle != toggle_seen;
  assign request         = request_pending || (sweep_tick && export_on_tick);
  assign start           = request && !busy;

  // snapshot
  always_ff @(posedge clk) begin
    if (start) begin
      snapshot_valid <= entry_valid;
      snapshot_key   <= entry_key;
      snapshot_start <= entry_start;
      snapshot_count <= entry_count;
    end
  end

  // Free entries go out as zero beats.
  assign beat_entry = next_beat[4:1];
  assign entry_kept = snapshot_valid[beat_entry];
  assign key_beat   = {snapshot_count[beat_entry], snapshot_key[beat_entry], 21'd0, 1'b1};
  assign start_beat = {22'd0, snapshot_start[beat_entry]};
  assign beat_data  = !entry_kept ? 64'd0 : (next_beat[0] ? start_beat : key_beat);

  // link
  assign transfer  = exp_valid && exp_ready;
  assign load_beat = busy && (exp_valid ? transfer && !exp_last : 1'b1);
  assign finish    = transfer && exp_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      next_beat <= '0;
      exp_valid <= 1'b0;
      exp_last  <= 1'b0;
    end else begin
      if (start) begin
        busy      <= 1'b1;
        next_beat <= '0;
      end else if (finish) begin
        busy      <= 1'b0;
        exp_valid <= 1'b0;
        exp_last  <= 1'b0;
      end else if (load_beat) begin
        next_beat <= next_beat + 5'd1;
        exp_valid <= 1'b1;
        exp_last  <= next_beat == 5'd31;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat)
      exp_data <= beat_data;
  end

endmodule
