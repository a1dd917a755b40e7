// Flush handshake checks at the partition ports, included inside module tb

// The partition's reset synchronizer releases at the second edge after the
// port rises, so W is out of reset at an edge only if the port was high at
// that edge and the two before it.
localparam int PART_RESET_EDGES = 2;

// read side reset, as every partition sees it
real part_prof_reset_time = 0.0;

always @(posedge clk_prof)
  if (!dut.rst_prof_sync_n)
    part_prof_reset_time = $realtime;

for (genvar k = 0; k < PARTITIONS; k++) begin : g_part_probe
  bit  armed            = 1'b0;
  int  released         = 0;
  bit  flush_before;
  real edge_before      = 0.0;
  real fall_time        = 0.0;
  real trace_reset_time = 0.0;

  always @(posedge clk_trc[k]) begin
    // flush edges
    if (armed && flush_before && !dut.ev_flush[k])
      fall_time = edge_before;

    if (armed && !flush_before && dut.ev_flush[k]) begin
      // Out of its own reset W leaves RUN only for ACK, which clears the pointer on entry.
      if (released > PART_RESET_EDGES && dut.ev_wptr_gray[k] != 5'd0)
        check_fail($sformatf("partition %0d raised ev_flush out of reset with write pointer %h",
                             k, dut.ev_wptr_gray[k]));

      // Another ACK needs a new r_flush, and only a reset of either side starts one.
      if (trace_reset_time < fall_time && part_prof_reset_time < fall_time)
        check_fail($sformatf("partition %0d raised ev_flush again with no reset since it fell", k));
    end

    // own reset history
    if (!rst_trc_n[k]) begin
      released = 0;
      trace_reset_time = $realtime;
    end else if (released <= PART_RESET_EDGES) begin
      released++;
    end

    flush_before = dut.ev_flush[k];
    edge_before = $realtime;
    if (!rst_trc_n[k])
      armed = 1'b1;
  end
end
