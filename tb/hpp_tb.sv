`timescale 1ns/1ps

// Top-level self-checking testbench of hpp_top. The reference model in
// hpp_ref_pkg runs on the lanes as they are driven; counts are compared through
// the export link, totals through the PERF_SNAP and DROPS registers.

// Clocks and resets as the test steps see them
interface tb_pins;
  logic       clk_prof;
  logic [7:0] clk_trc;
  logic       rst_prof_n;
  logic       rst_cfg_n;
  logic [7:0] rst_trc_n;
endinterface

module tb;
  import hpp_ref_pkg::*;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_PART_ENABLE  = 12'h008;
  localparam logic [11:0] ADDR_HASH_SEED    = 12'h00C;
  localparam logic [11:0] ADDR_SWEEP_PERIOD = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_EXPORT       = 12'h018;
  localparam logic [11:0] ADDR_PERF_SNAP    = 12'h01C;
  localparam logic [11:0] ADDR_DROPS        = 12'h020;
  localparam logic [11:0] ADDR_CYCLES_SNAP  = 12'h040;
  localparam logic [11:0] ADDR_UPDATES_SNAP = 12'h060;
  localparam logic [11:0] ADDR_IDLE_SNAP    = 12'h080;

  // clocks and resets
  real        prof_period;
  real        trc_period [PARTITIONS];
  real        trc_phase [PARTITIONS];
  bit         trc_stop [PARTITIONS];
  logic       clk_prof;
  logic [7:0] clk_trc;

  // The ports start in reset. Power-on lowers the pins at time zero, and the
  // process that copies them to the ports can start too late to see that change.
  logic       rst_prof_n = 1'b0;
  logic       rst_cfg_n = 1'b0;
  logic [7:0] rst_trc_n = 8'h00;

  // retire lanes
  logic [3:0]   rt_valid [PARTITIONS];
  logic [167:0] rt_pc [PARTITIONS];
  logic [3:0]   rt_taken [PARTITIONS];
  logic [3:0]   rt_backward [PARTITIONS];
  logic [7:0]   rt_drop;

  // AXI4-Lite
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        cfg_phase;

  // export link and test
  logic        exp_valid;
  logic [63:0] exp_data;
  logic        exp_last;
  logic        exp_ready;
  logic [31:0] scan_out;

  hpp_top dut (
    .clk_prof        (clk_prof),
    .rst_prof_n      (rst_prof_n),
    .rst_cfg_n       (rst_cfg_n),
`include "hpp_tb_ports.svh"
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_awprot     (3'b000),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_arprot     (3'b000),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .cfg_phase       (cfg_phase),
    .exp_valid       (exp_valid),
    .exp_data        (exp_data),
    .exp_last        (exp_last),
    .exp_ready       (exp_ready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  // error reporting
  int    errors;
  string test_name;
  int    seed;

  function automatic void check_fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t ns: %s", $realtime, message);
  endfunction

  // clock generators
  initial begin
    clk_prof = 1'b0;
    forever begin
      #(prof_period / 2.0);
      clk_prof = ~clk_prof;
    end
  end

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_trace_clock
    initial begin
      clk_trc[k] = 1'b0;
      #(trc_phase[k] + 0.001);
      forever begin
        #(trc_period[k] / 2.0);
        clk_trc[k] = 1'b1;
        #(trc_period[k] / 2.0);
        clk_trc[k] = 1'b0;
        while (trc_stop[k])
          #(0.1);
      end
    end
  end

  // model state
  count_table          table_model;
  sig_builder          builder [PARTITIONS];
  comb_cache           cache [PARTITIONS];
  bit                  model_on [PARTITIONS];
  bit                  drop_exact [PARTITIONS];
  int                  exec_count [key_t];
  int                  driven_count [key_t];
  bit                  maybe_key [key_t];
  bit                  used_key [key_t];
  logic [41:0]         key_start [key_t];
  int                  key_length [key_t];
  int                  drop_pulses [PARTITIONS];
  int                  drop_history [PARTITIONS][$];
  int                  drop_expect [PARTITIONS][$];
  bundle_t             lane_queue [PARTITIONS][$];
  logic [31:0]         hash_seed;
  logic [7:0]          enable_mask;
  bit                  prof_ready;
  bit                  sweep_model;
  int                  ticks_seen;

  // Lanes go out on the falling edge and the model takes them at once, so its
  // records reach the table model ahead of the design's.
  function automatic int model_step(int k, bundle_t lanes);
    path_t closed [LANES];
    int    dropped;
    builder[k].step(lanes, closed);
    for (int i = 0; i < LANES; i++)
      if (closed[i].valid) begin
        if (exec_count.exists(closed[i].key))
          exec_count[closed[i].key]++;
        else
          exec_count[closed[i].key] = 1;
        key_start[closed[i].key] = closed[i].start;
        key_length[closed[i].key] = int'(closed[i].length);
      end
    dropped = cache[k].update(closed, 1'b1);
    foreach (cache[k].reached[r])
      drop_history[k].push_back(cache[k].reached[r]);
    return dropped;
  endfunction

  // Records that the worlds of a cache still differ on go to their own
  // outcomes before the table model is read.
  function automatic void settle_all();
    foreach (cache[k])
      cache[k].settle();
    if (table_model.overflow) begin
      check_fail($sformatf("reference model: %0d table outcomes, more than %0d", table_model.outcomes.size(),
                           count_table::OUTCOMES_MAX));
      table_model.overflow = 0;
    end
  endfunction

  // A world that no outcome allows any more is dropped, which can drop
  // outcomes that other partitions' worlds lead to.
  function automatic void follow_outcomes();
    while (table_model.pruned) begin
      table_model.pruned = 0;
      foreach (cache[k])
        cache[k].keep(table_model.owned(k));
    end
  endfunction

  // An observation keeps the outcomes that it fits, given the errors that
  // each outcome finds in it. If it fits none, returns the outcome with the
  // fewest errors to report, else -1.
  function automatic int fit_outcomes(int found [$]);
    bit fits [$];
    int closest = 0;
    foreach (found[o]) begin
      fits.push_back(found[o] == 0);
      if (found[o] < found[closest])
        closest = o;
    end
    if (found[closest] != 0)
      return closest;
    table_model.select(fits);
    follow_outcomes();
    return -1;
  endfunction

  function automatic int failure(bit report, string message);
    if (report)
      check_fail(message);
    return 1;
  endfunction

  task automatic lane_cycle(int k);
    bundle_t lanes;
    int      expected;
    lanes = '0;

    // drop strobe, seven edges behind the lanes
    if (rst_trc_n[k] && prof_ready && $isunknown(rt_drop[k]))
      check_fail($sformatf("rt%0d_drop unknown", k));
    // A reset from a random start clears the strobe only at its second edge,
    // so pulses count while the port is released.
    if (rst_trc_n[k] && rt_drop[k] === 1'b1)
      drop_pulses[k]++;
    // The strobe also tells the model which victim phase the cache is in.
    if (drop_expect[k].size() >= 8) begin
      expected = drop_expect[k].pop_front();
      if (expected != 2 && !cache[k].observe_drop(rt_drop[k] === 1'b1, drop_exact[k]))
        check_fail($sformatf("rt%0d_drop is %b, model %0d", k, rt_drop[k], expected));
      follow_outcomes();
    end

    if (lane_queue[k].size() > 0)
      lanes = lane_queue[k].pop_front();
    for (int i = 0; i < LANES; i++) begin
      rt_valid[k][i] = lanes[i].valid;
      rt_pc[k][42*i +: 42] = lanes[i].pc;
      rt_taken[k][i] = lanes[i].taken;
      rt_backward[k][i] = lanes[i].backward;
    end

    expected = 2;
    if (model_on[k] && rst_trc_n[k])
      expected = (model_step(k, lanes) != 0) ? 1 : 0;
    drop_expect[k].push_back(expected);
  endtask

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_lanes
    always @(negedge clk_trc[k])
      lane_cycle(k);
  end

  // Path generation
  typedef struct {
    logic [41:0] start;
    logic [15:0] outcomes;
    int          length;
    key_t        key;
  } path_spec_t;

  // AXI4-Lite driver. Inputs change at a clk_prof falling edge inside the first
  // clk_prof cycle of a clk_cfg cycle, so they are half a clk_prof period clear
  // of the next clk_cfg edge; ready is sampled a little later, in case it follows
  // valid combinationally.
  bit axi_random_ready;

  task automatic cfg_point();
    int waited = 0;
    do begin
      @(negedge clk_prof);
      waited++;
      if (waited > 64) begin
        check_fail("cfg_phase does not toggle");
        return;
      end
    end while (cfg_phase !== 1'b1);
  endtask

  // Every access goes through one server process, so that the tests call
  // short tasks and the driver exists once.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t axi_requests [$];
  logic [31:0]  axi_results [int];
  int           axi_issued;
  int           axi_done;

  initial begin
    axi_request_t request;
    logic [31:0]  data;
    axi_issued = 0;
    axi_done = 0;
    forever begin
      while (axi_requests.size() == 0)
        @(negedge clk_prof);
      request = axi_requests.pop_front();
      data = '0;
      if (request.write)
        serve_write(request.address, request.data, request.strobe);
      else
        serve_read(request.address, data);
      axi_results[axi_done] = data;
      axi_done++;
    end
  end

  task automatic serve_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int  points = 0;
    cfg_point();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    forever begin
      #0.05;
      if (axil_awready !== axil_wready)
        check_fail($sformatf("awready %b and wready %b differ at 0x%03h", axil_awready, axil_wready, address));
      if (axil_awready === 1'b1 && axil_wready === 1'b1)
        break;
      cfg_point();
      points++;
      if (points > 400) begin
        check_fail($sformatf("write to 0x%03h not accepted", address));
        break;
      end
    end
    cfg_point();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    points = 0;
    forever begin
      if (axi_random_ready)
        axil_bready = 1'($urandom());
      else
        axil_bready = 1'b1;
      if (axil_bvalid === 1'b1 && axil_bready) begin
        if (axil_bresp !== 2'b00)
          check_fail($sformatf("write 0x%03h response %b", address, axil_bresp));
        break;
      end
      cfg_point();
      points++;
      if (points > 400) begin
        check_fail($sformatf("no write response for 0x%03h", address));
        break;
      end
    end
    cfg_point();
    axil_bready = 1'b1;
  endtask

  task automatic serve_read(logic [11:0] address, output logic [31:0] data);
    int points = 0;
    data = '0;
    cfg_point();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    forever begin
      #0.05;
      if (axil_arready === 1'b1)
        break;
      cfg_point();
      points++;
      if (points > 400) begin
        check_fail($sformatf("read of 0x%03h not accepted", address));
        break;
      end
    end
    cfg_point();
    axil_arvalid = 1'b0;
    points = 0;
    forever begin
      if (axi_random_ready)
        axil_rready = 1'($urandom());
      else
        axil_rready = 1'b1;
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data = axil_rdata;
        if (axil_rresp !== 2'b00)
          check_fail($sformatf("read 0x%03h response %b", address, axil_rresp));
        if ($isunknown(axil_rdata))
          check_fail($sformatf("read 0x%03h data unknown", address));
        break;
      end
      cfg_point();
      points++;
      if (points > 400) begin
        check_fail($sformatf("no read data for 0x%03h", address));
        break;
      end
    end
    cfg_point();
    axil_rready = 1'b1;
  endtask

  // Export receiver
  typedef struct packed {
    logic        valid;
    logic [11:0] count;
    key_t        key;
    logic [41:0] start;
  } entry_t;

  typedef entry_t [15:0] snapshot_t;

  snapshot_t snapshots [$];
  int        beat_index;
  snapshot_t beat_buffer;
  int        ready_percent;
  bit        stall_pending;
  logic [64:0] stall_data;

  function automatic void export_restart();
    beat_index = 0;
    stall_pending = 1'b0;
  endfunction

  always @(negedge clk_prof) begin
    exp_ready = (ready_percent >= 100) ? 1'b1 : (int'($urandom_range(99)) < ready_percent);
    if (prof_ready && rst_prof_n) begin
      if ($isunknown(exp_valid))
        check_fail("exp_valid unknown after reset");
      if ($isunknown(cfg_phase))
        check_fail("cfg_phase unknown after reset");
    end
    if (!rst_prof_n) begin
      export_restart();
    end else if (exp_valid === 1'b1) begin
      if (stall_pending && {exp_last, exp_data} !== stall_data)
        check_fail("export beat changed while stalled");
      stall_pending = 1'b0;
      if (exp_ready) begin
        if (beat_index == 0)
          export_started();
        if (exp_last !== (beat_index == 31))
          check_fail($sformatf("exp_last is %b on beat %0d", exp_last, beat_index));
        if (beat_index[0] == 1'b0) begin
          beat_buffer[beat_index / 2].valid = exp_data[0];
          beat_buffer[beat_index / 2].count = exp_data[63:52];
          beat_buffer[beat_index / 2].key = exp_data[51:22];
          if (exp_data[21:1] !== '0)
            check_fail($sformatf("export beat %0d has bits 21:1 set", beat_index));
        end else begin
          beat_buffer[beat_index / 2].start = exp_data[41:0];
          if (exp_data[63:42] !== '0)
            check_fail($sformatf("export beat %0d has bits 63:42 set", beat_index));
        end
        beat_index++;
        if (exp_last === 1'b1 || beat_index == 32) begin
          snapshots.push_back(beat_buffer);
          beat_index = 0;
        end
      end else begin
        stall_pending = 1'b1;
        stall_data = {exp_last, exp_data};
      end
    end else if (stall_pending) begin
      check_fail("exp_valid fell while stalled");
      stall_pending = 1'b0;
    end
  end

  // AXI4-Lite outputs from registers move only at clk_cfg edges, which
  // cfg_phase marks in the clk_prof cycle that each one starts
  logic [35:0] axi_outputs_last;

  always @(posedge clk_prof) begin
    logic [35:0] axi_outputs;
    #0.1;
    axi_outputs = {axil_bvalid, axil_bresp, axil_rvalid, axil_rdata};
    if (prof_ready && rst_prof_n && rst_cfg_n && cfg_phase === 1'b0 && axi_outputs !== axi_outputs_last)
      check_fail("AXI4-Lite outputs changed at a clk_prof edge that was no clk_cfg edge");
    axi_outputs_last = axi_outputs;
  end

  // AXI4-Lite handshake monitor of the reset tests. The values that a clk_prof
  // edge samples are read after the falling edge before it, once the master
  // has driven, and the edge was a clk_cfg edge if cfg_phase is high after it.
  // A reset of rst_cfg_n abandons every transfer still open.
  typedef struct packed {
    logic       rst_cfg_n;
    logic       awvalid;
    logic       awready;
    logic       wvalid;
    logic       wready;
    logic       bvalid;
    logic       bready;
    logic [1:0] bresp;
    logic       arvalid;
    logic       arready;
    logic       rvalid;
    logic       rready;
    logic [1:0] rresp;
  } axi_sample_t;

  // The clk_cfg reset synchronizer asserts at the first clk_cfg edge of
  // rst_cfg_n and the slave clears at the second, which with clk_cfg running
  // is at the latest the fourth clk_prof edge. A clk_cfg that stops before
  // then must not leave the outputs up.
  localparam int CFG_RESET_GRACE = 4;

  localparam int WATCH_RESET    = 0;
  localparam int WATCH_BVALID   = 1;
  localparam int WATCH_RVALID   = 2;
  localparam int WATCH_AWREADY  = 3;
  localparam int WATCH_ARREADY  = 4;
  localparam int WATCH_PROTOCOL = 5;

  bit          axi_watch = 1'b0;
  real         write_taken_time = 0.0;
  bit          axi_sampled = 1'b0;
  axi_sample_t axi_before;
  int          cfg_reset_edges = 0;
  int          axi_writes_taken = 0;
  int          axi_responses_taken = 0;
  int          axi_reads_taken = 0;
  int          axi_data_taken = 0;
  int          writes_open = 0;
  int          reads_open = 0;
  bit          write_offered = 1'b0;
  bit          read_offered = 1'b0;
  bit [5:0]    watch_reported = '0;

  // one report of each kind in each reset
  function automatic void watch_fail(int kind, string message);
    if (!watch_reported[kind])
      check_fail({"AXI4-Lite ", message});
    watch_reported[kind] = 1'b1;
  endfunction

  function automatic void axi_watch_edge(axi_sample_t seen, bit cfg_edge);
    logic [4:0] outputs;
    outputs = {seen.awready, seen.wready, seen.bvalid, seen.arready, seen.rvalid};

    // in reset
    if (seen.rst_cfg_n !== 1'b1) begin
      if (cfg_reset_edges == 0) begin
        writes_open = 0;
        reads_open = 0;
        write_offered = 1'b0;
        read_offered = 1'b0;
        watch_reported = '0;
      end
      cfg_reset_edges++;
      if (cfg_reset_edges > CFG_RESET_GRACE && outputs !== 5'b0)
        watch_fail(WATCH_RESET, $sformatf(
          "awready %b wready %b bvalid %b arready %b rvalid %b at clk_prof edge %0d of rst_cfg_n", seen.awready,
          seen.wready, seen.bvalid, seen.arready, seen.rvalid, cfg_reset_edges));
      return;
    end
    cfg_reset_edges = 0;

    // a response only to an accepted request, a ready only to an offered one
    if (seen.bvalid !== 1'b0 && writes_open == 0)
      watch_fail(WATCH_BVALID, $sformatf("bvalid %b with no write accepted since rst_cfg_n", seen.bvalid));
    if (seen.rvalid !== 1'b0 && reads_open == 0)
      watch_fail(WATCH_RVALID, $sformatf("rvalid %b with no read accepted since rst_cfg_n", seen.rvalid));
    if ((seen.awready !== 1'b0 || seen.wready !== 1'b0) && !write_offered)
      watch_fail(WATCH_AWREADY, $sformatf("awready %b wready %b with no write offered at the clk_cfg edge before",
                                          seen.awready, seen.wready));
    if (seen.arready !== 1'b0 && !read_offered)
      watch_fail(WATCH_ARREADY, $sformatf("arready %b with no read offered at the clk_cfg edge before",
                                          seen.arready));
    if (!cfg_edge)
      return;

    // handshakes, responses first
    if (seen.bvalid === 1'b1 && seen.bready === 1'b1) begin
      axi_responses_taken++;
      if (writes_open > 0)
        writes_open--;
      if (seen.bresp !== 2'b00)
        watch_fail(WATCH_PROTOCOL, $sformatf("write response %b", seen.bresp));
    end
    if (seen.rvalid === 1'b1 && seen.rready === 1'b1) begin
      axi_data_taken++;
      if (reads_open > 0)
        reads_open--;
      if (seen.rresp !== 2'b00)
        watch_fail(WATCH_PROTOCOL, $sformatf("read response %b", seen.rresp));
    end
    if (seen.awready !== seen.wready)
      watch_fail(WATCH_PROTOCOL, $sformatf("awready %b and wready %b differ at a clk_cfg edge", seen.awready,
                                           seen.wready));
    if (seen.awvalid === 1'b1 && seen.wvalid === 1'b1 && seen.awready === 1'b1 && seen.wready === 1'b1) begin
      axi_writes_taken++;
      write_taken_time = $realtime;
      writes_open++;
    end
    if (seen.arvalid === 1'b1 && seen.arready === 1'b1) begin
      axi_reads_taken++;
      reads_open++;
    end
    write_offered = seen.awvalid === 1'b1 && seen.wvalid === 1'b1;
    read_offered = seen.arvalid === 1'b1;
  endfunction

  always @(negedge clk_prof) begin
    #0.1;
    axi_before = {rst_cfg_n, axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready,
                  axil_bresp, axil_arvalid, axil_arready, axil_rvalid, axil_rready, axil_rresp};
    axi_sampled = 1'b1;
  end

  always @(posedge clk_prof) begin
    axi_sample_t seen;
    seen = axi_before;
    #0.1;
    if (axi_watch && axi_sampled)
      axi_watch_edge(seen, cfg_phase === 1'b1);
  end

  // The sweep model follows the exports that ticks start
  bit manual_export;

  function automatic void export_started();
    if (manual_export) begin
      manual_export = 1'b0;
      return;
    end
    ticks_seen++;
    if (sweep_model) begin
      settle_all();
      table_model.tick();
    end
  endfunction

  real saved_period [PARTITIONS];

`ifdef HPP_PROBES_SEED
  // queue flush of partition 5, core K of the seed tests
  logic part5_read_flush;
  logic part5_write_acknowledge;
  assign part5_read_flush = dut.u_part5.read_flush;
  assign part5_write_acknowledge = dut.u_part5.u_evict_fifo.write_acknowledge;
`endif

`ifdef HPP_COVER_A1
`include "hpp_tb_probes_a1.svh"
`endif

  // Test steps. They live in a class so that the simulator compiles each one
  // once instead of expanding it at every call site.
  class bench_steps;

    virtual tb_pins pins;

    function automatic path_spec_t fresh_path(int bank, int length_min, int length_max, int set = -1);
      path_spec_t path;
      int         tries = 0;
      forever begin
        path.start = {$urandom(), $urandom()};
        path.length = (length_max > length_min) ? length_min + int'($urandom_range(length_max - length_min)) : length_min;
        path.outcomes = 16'($urandom());
        if (path.length < 16)
          path.outcomes[path.length-1] = 1'b1;
        for (int i = path.length; i < 16; i++)
          path.outcomes[i] = 1'b0;
        path.key = path_key(path.start, path.outcomes, 5'(path.length), hash_seed);
        tries++;
        if (tries > 200000) begin
          check_fail("no fresh path found");
          return path;
        end
        if (used_key.exists(path.key))
          continue;
        if (bank >= 0 && key_bank(path.key) != bank)
          continue;
        if (set >= 0 && key_set(path.key) != set)
          continue;
        used_key[path.key] = 1'b1;
        return path;
      end
    endfunction

    function automatic void path_branches(path_spec_t path, ref branch_t stream [$]);
      branch_t branch;
      for (int i = 0; i < path.length; i++) begin
        branch.valid = 1'b1;
        branch.pc = (i == 0) ? path.start : path.start + 42'(7 * i + 3);
        branch.taken = path.outcomes[i];
        if (i == path.length - 1 && path.length < 16)
          branch.backward = 1'b1;
        else if (path.outcomes[i])
          branch.backward = 1'b0;
        else
          branch.backward = 1'($urandom());
        stream.push_back(branch);
      end
    endfunction

    // Packs a branch stream into lane bundles. A hole is an invalid lane; with
    // aligned set no path is split across two cycles.
    function automatic void push_stream(int k, branch_t stream [$], int hole_percent = 0);
      bundle_t lanes;
      int      lane = 0;
      lanes = '0;
      while (stream.size() > 0) begin
        if (hole_percent > 0 && int'($urandom_range(99)) < hole_percent) begin
          lane++;
        end else begin
          lanes[lane] = stream.pop_front();
          lane++;
        end
        if (lane == LANES) begin
          lane_queue[k].push_back(lanes);
          lanes = '0;
          lane = 0;
        end
      end
      if (lane != 0)
        lane_queue[k].push_back(lanes);
    endfunction

    // One cycle of whole paths, each of length at most four
    function automatic void push_cycle(int k, path_spec_t paths [$], bit uncertain);
      branch_t stream [$];
      foreach (paths[p]) begin
        path_branches(paths[p], stream);
        if (uncertain)
          mark_maybe(paths[p], 1);
      end
      if (stream.size() > LANES)
        check_fail("push_cycle given more than four branches");
      push_stream(k, stream, 0);
    endfunction

    function automatic void mark_maybe(path_spec_t path, int executions);
      key_t key_unseeded;
      key_unseeded = path_key(path.start, path.outcomes, 5'(path.length), 32'h0);
      maybe_key[key_unseeded] = 1'b1;
      key_start[key_unseeded] = path.start;
      key_length[key_unseeded] = path.length;
      if (driven_count.exists(key_unseeded))
        driven_count[key_unseeded] += executions;
      else
        driven_count[key_unseeded] = executions;
      maybe_key[path.key] = 1'b1;
      key_start[path.key] = path.start;
      key_length[path.key] = path.length;
      if (driven_count.exists(path.key))
        driven_count[path.key] += executions;
      else
        driven_count[path.key] = executions;
    endfunction

    // A path repeated back to back, packed four lanes a cycle
    function automatic void push_loop(int k, path_spec_t paths [$], int repeats, int hole_percent = 0);
      branch_t stream [$];
      for (int r = 0; r < repeats; r++)
        foreach (paths[p])
          path_branches(paths[p], stream);
      push_stream(k, stream, hole_percent);
    endfunction

    // Misses: a fresh path of length four in each cycle, all of one bank
    function automatic void push_misses(int k, int bank, int cycles, bit uncertain = 0);
      path_spec_t path;
      branch_t    stream [$];
      for (int c = 0; c < cycles; c++) begin
        path = fresh_path(bank, 4, 4);
        path_branches(path, stream);
        if (uncertain)
          mark_maybe(path, 1);
      end
      push_stream(k, stream, 0);
    endfunction

    task automatic wait_lanes_done(int k);
      while (lane_queue[k].size() != 0)
        @(negedge pins.clk_trc[k]);
      repeat (4)
        @(negedge pins.clk_trc[k]);
    endtask

    task automatic wait_all_lanes_done();
      for (int k = 0; k < PARTITIONS; k++)
        if (!trc_stop[k])
          wait_lanes_done(k);
    endtask

    task automatic prof_cycles(int cycles);
      repeat (cycles)
        @(negedge pins.clk_prof);
    endtask

    task automatic trc_cycles(int k, int cycles);
      repeat (cycles)
        @(negedge pins.clk_trc[k]);
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int ticket = axi_issued;
      axi_issued++;
      axi_requests.push_back('{write: 1'b1, address: address, data: data, strobe: strobe});
      while (axi_done <= ticket)
        @(negedge pins.clk_prof);
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
      int ticket = axi_issued;
      axi_issued++;
      axi_requests.push_back('{write: 1'b0, address: address, data: '0, strobe: 4'h0});
      while (axi_done <= ticket)
        @(negedge pins.clk_prof);
      data = axi_results[ticket];
      axi_results.delete(ticket);
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      axi_read(address, data);
      if ((data & mask) !== (expected & mask))
        check_fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    endtask

    task automatic export_now(output snapshot_t snapshot);
      int earlier = snapshots.size();
      int waited = 0;
      manual_export = 1'b1;
      axi_write(ADDR_EXPORT, 32'h1);
      while (snapshots.size() == earlier) begin
        @(negedge pins.clk_prof);
        waited++;
        if (waited > 4000) begin
          check_fail("export did not complete");
          snapshot = '0;
          return;
        end
      end
      snapshot = snapshots[snapshots.size() - 1];
    endtask

    // Configuration helpers
    task automatic write_enable(logic [7:0] mask);
      logic [7:0] falling;
      falling = enable_mask & ~mask;
      for (int k = 0; k < PARTITIONS; k++)
        if (falling[k] && !trc_stop[k])
          wait_lanes_done(k);
      axi_write(ADDR_PART_ENABLE, {24'd0, mask});
      for (int k = 0; k < PARTITIONS; k++)
        if (falling[k])
          model_disable(k);
      for (int k = 0; k < PARTITIONS; k++)
        if (mask[k] && !enable_mask[k] && !trc_stop[k])
          trc_cycles(k, 8);
      enable_mask = mask;
    endtask

    function automatic void model_disable(int k);
      cache[k].drain();
      builder[k].clear();
    endfunction

    task automatic write_seed(logic [31:0] seed_value);
      axi_write(ADDR_HASH_SEED, seed_value);
      hash_seed = seed_value;
      foreach (builder[k])
        builder[k].seed = seed_value;
    endtask

    task automatic wait_drained(logic [7:0] mask);
      logic [31:0] status;
      int          polls = 0;
      forever begin
        axi_read(ADDR_STATUS, status);
        if ((status[7:0] & mask) == mask)
          break;
        polls++;
        if (polls > 300) begin
          check_fail($sformatf("partitions 0x%02h never drained (STATUS 0x%08h)", mask, status));
          break;
        end
      end
    endtask

    task automatic set_trace_periods(real period);
      foreach (trc_period[k])
        trc_period[k] = period;
    endtask

    // Drops a table clear that rst_prof_n performs into the model
    function automatic void model_prof_reset();
      settle_all();
      table_model.clear();
      table_model.forget();
      exec_count.delete();
      // the keys still held by the caches come back through their drains
      foreach (cache[k])
        cache[k].entry_counts(exec_count);
    endfunction

    // Final check: stop traffic, drain every partition on a slow trace clock so
    // that each key's last update reaches the tracker alone, then export.
    task automatic drain_slowly();
      wait_all_lanes_done();
      prof_cycles(80);
      foreach (trc_period[k]) begin
        saved_period[k] = trc_period[k];
        trc_period[k] = 7.0;
      end
      trc_cycles(0, 2);

      // one partition at a time, so that drains never meet in the candidate chain
      for (int k = 0; k < PARTITIONS; k++)
        if (enable_mask[k]) begin
          write_enable(enable_mask & ~(8'h1 << k));
          wait_drained(8'h1 << k);
          prof_cycles(40);
        end
      wait_drained(8'hFF);
      prof_cycles(200);
      foreach (trc_period[k])
        trc_period[k] = saved_period[k];
    endtask

    // Errors of a snapshot against outcome o of the table model, printed only for a report
    function automatic int count_errors(string phase, snapshot_t snapshot, bit expect_all, int o, bit report);
      int          certain_keys = 0;
      bit          seen [key_t];
      int          model_count;
      int          found = 0;
      foreach (key_start[key])
        if (table_model.lookup(key, o) != 0 || maybe_key.exists(key))
          certain_keys++;
      for (int e = 0; e < 16; e++) begin
        entry_t entry = snapshot[e];
        if (!entry.valid)
          continue;
        if (seen.exists(entry.key))
          found += failure(report, $sformatf("%s: key 0x%08h exported twice", phase, entry.key));
        seen[entry.key] = 1'b1;
        if (!key_start.exists(entry.key)) begin
          found += failure(report, $sformatf("%s: exported key 0x%08h (count %0d) was never sent", phase, entry.key,
                                             entry.count));
          continue;
        end
        if (entry.start !== key_start[entry.key])
          found += failure(report, $sformatf("%s: key 0x%08h start 0x%011h, sent 0x%011h", phase, entry.key,
                                             entry.start, key_start[entry.key]));
        if (maybe_key.exists(entry.key)) begin
          int bound = driven_count[entry.key] + (exec_count.exists(entry.key) ? exec_count[entry.key] : 0);
          if (entry.count > bound)
            found += failure(report, $sformatf("%s: key 0x%08h count %0d exceeds its %0d executions", phase,
                                               entry.key, entry.count, bound));
        end else if (certain_keys > 16) begin
          // the tracker may keep a key whose way the bank has since replaced
          if (entry.count > table_model.last_count(entry.key, o) || entry.count == 0)
            found += failure(report, $sformatf("%s: key 0x%08h count %0d, last bank count %0d", phase, entry.key,
                                               entry.count, table_model.last_count(entry.key, o)));
        end else begin
          model_count = table_model.lookup(entry.key, o);
          // a key whose way the bank has replaced keeps its last count in the tracker
          if (model_count == 0)
            model_count = table_model.last_count(entry.key, o);
          if (entry.count != model_count)
            found += failure(report, $sformatf("%s: key 0x%08h count %0d, model %0d", phase, entry.key, entry.count,
                                               model_count));
        end
      end
      if (expect_all && certain_keys <= 16)
        foreach (key_start[key])
          if (!maybe_key.exists(key) && table_model.lookup(key, o) != 0 && !seen.exists(key)) begin
            found += failure(report, $sformatf("%s: key 0x%08h (model count %0d) missing from the export", phase, key,
                                               table_model.lookup(key, o)));
            if (report)
              for (int e = 0; e < 16; e++)
                if (snapshot[e].valid)
                  $display("  export entry %0d: key 0x%08h count %0d, model %0d%s", e, snapshot[e].key,
                           snapshot[e].count, table_model.lookup(snapshot[e].key, o),
                           maybe_key.exists(snapshot[e].key) ? " (bounded)" : "");
          end
      return found;
    endfunction

    task automatic check_counts(string phase, snapshot_t snapshot, bit expect_all = 1);
      int found [$];
      int closest;
      settle_all();
      foreach (table_model.outcomes[o])
        found.push_back(count_errors(phase, snapshot, expect_all, o, 1'b0));
      closest = fit_outcomes(found);
      if (closest >= 0)
        void'(count_errors(phase, snapshot, expect_all, closest, 1'b1));
    endtask

    task automatic check_drops(string phase, logic [7:0] mask);
      logic [31:0] value;
      prof_cycles(60);
      for (int k = 0; k < PARTITIONS; k++) begin
        if (!mask[k])
          continue;
        axi_read(ADDR_DROPS + 12'(4 * k), value);
        if (!cache[k].observe_total(int'(value[15:0])))
          check_fail($sformatf("%s: DROPS_%0d reads %0d, model %s", phase, k, value[15:0], cache[k].drop_totals()));
        follow_outcomes();
      end
    endtask

    task automatic final_check(string phase, logic [7:0] drop_mask = 8'hFF);
      snapshot_t snapshot;
      drain_slowly();
      export_now(snapshot);
      check_counts(phase, snapshot);
      check_drops(phase, drop_mask);
    endtask

    // Resets at their minimum lengths
    task automatic pulse_prof_reset(int cycles = 16);
      @(negedge pins.clk_prof);
      pins.rst_prof_n = 1'b0;
      model_prof_reset();
      prof_cycles(cycles);
      pins.rst_prof_n = 1'b1;
    endtask

    task automatic pulse_trace_reset(int k, int cycles = 16);
      @(negedge pins.clk_trc[k]);
      pins.rst_trc_n[k] = 1'b0;
      model_on[k] = 1'b0;
      cache[k].lose_entries();
      cache[k].drops = 0;
      builder[k].clear();
      trc_cycles(k, cycles);
      pins.rst_trc_n[k] = 1'b1;
    endtask

    task automatic pulse_cfg_reset(int cycles = 8);
      cfg_point();
      pins.rst_cfg_n = 1'b0;
      model_cfg_reset();
      repeat (cycles)
        cfg_point();
      pins.rst_cfg_n = 1'b1;
    endtask

    // Bring-up from power-on
    task automatic power_on();
      pins.rst_prof_n = 1'b0;
      pins.rst_cfg_n = 1'b0;
      pins.rst_trc_n = 8'h00;
      prof_cycles(40);
      pins.rst_prof_n = 1'b1;
      pins.rst_cfg_n = 1'b1;
      pins.rst_trc_n = 8'hFF;
      prof_cycles(40);
      prof_ready = 1'b1;
      expect_read(ADDR_ID, 32'h4850_5001);
      axi_write(ADDR_CTRL, 32'h1);
    endtask

    task automatic perf_snap(output logic [31:0] cycles, output logic [31:0] updates [BANKS],
                             output logic [31:0] idle [BANKS]);
      axi_write(ADDR_PERF_SNAP, 32'h1);
      prof_cycles(4);
      axi_read(ADDR_CYCLES_SNAP, cycles);
      for (int b = 0; b < BANKS; b++) begin
        axi_read(ADDR_UPDATES_SNAP + 12'(4 * b), updates[b]);
        axi_read(ADDR_IDLE_SNAP + 12'(4 * b), idle[b]);
      end
    endtask

`include "hpp_tb_tests.svh"

  endclass

  tb_pins pins ();

  assign pins.clk_prof = clk_prof;
  assign pins.clk_trc = clk_trc;

  // A write that a class makes, even through the interface, does not wake the
  // design's logic in one of the two simulators. A module process therefore
  // copies the levels one picosecond later.
  always @(pins.rst_prof_n, pins.rst_cfg_n, pins.rst_trc_n) begin
    #0.001;
    rst_prof_n = pins.rst_prof_n;
    rst_cfg_n = pins.rst_cfg_n;
    rst_trc_n = pins.rst_trc_n;
  end

  bench_steps steps;

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", prof_period))
      prof_period = 0.833;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < PARTITIONS; k++) begin
      trc_period[k] = 0.833;
      trc_phase[k] = 0.05 + 0.097 * k;
      trc_stop[k] = 1'b0;
      rt_valid[k] = '0;
      rt_pc[k] = '0;
      rt_taken[k] = '0;
      rt_backward[k] = '0;
      builder[k] = new();
      cache[k] = new();
      model_on[k] = 1'b1;
      drop_exact[k] = 1'b1;
      drop_pulses[k] = 0;
    end
    table_model = new();
    foreach (cache[k]) begin
      cache[k].bank_table = table_model;
      cache[k].part = k;
    end
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    ready_percent = 100;
    errors = 0;
    hash_seed = '0;
    enable_mask = '0;
    prof_ready = 1'b0;
    sweep_model = 1'b0;
    ticks_seen = 0;
    manual_export = 1'b0;
    axi_random_ready = 1'b0;
    export_restart();

    steps = new();
    steps.pins = pins;
    steps.run_test(test_name);
`ifdef HPP_PROBES_TOP
    probe_idle_gates();
`endif

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

`ifdef HPP_PROBES_PART
`include "hpp_tb_probes_part.svh"
`endif

`ifdef HPP_PROBES_TOP
`include "hpp_tb_probes_top.svh"
`endif

endmodule
