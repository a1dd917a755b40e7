// Design review item A1: how often the window was reached, included inside
// module tb when HPP_COVER_A1 is defined (the Verilator build of the bench)

// The window is an edge of partition 3's read side at which it is in WAIT and
// samples w_ack low with w_req high. The fault deadlocked there; the fix
// leaves WAIT and takes the request from RUN. The count is only observed: the
// test fails if no sweep reached the window at all.
int a1_window_samples = 0;

always @(posedge dut.u_part3.u_evict_read.clk)
  if (dut.u_part3.u_evict_read.rst_n && dut.u_part3.u_evict_read.read_wait
      && !dut.u_part3.u_evict_read.write_acknowledge_sync && dut.u_part3.u_evict_read.write_request_sync)
    a1_window_samples++;
