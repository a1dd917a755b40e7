`timescale 1ns/1ps

// Four-state reset check of hpp_top: no control output unknown after reset, and
// the AXI4-Lite port quiet through the joint reset at power-on
module hpp_nox_tb;

  localparam int  PARTITIONS   = 8;
  localparam int  CHECK_CYCLES = 4000;
  localparam real PROF_PERIOD  = 0.833;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_PART_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_HASH_SEED   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_EXPORT      = 12'h018;
  localparam logic [11:0] ADDR_DROPS       = 12'h020;

  // Every core runs at its own frequency and phase, none faster than clk_prof.
  localparam real TRC_PERIOD [PARTITIONS] = '{0.833, 0.91, 1.0, 1.25, 0.85, 0.97, 1.1, 2.0};
  localparam real TRC_PHASE [PARTITIONS]  = '{0.05, 0.31, 0.12, 0.77, 0.43, 0.2, 0.6, 1.3};

  // clocks and resets
  logic       clk_prof;
  logic [7:0] clk_trc;
  logic       rst_prof_n;
  logic       rst_cfg_n;
  logic [7:0] rst_trc_n;

  // retire ports
  logic [7:0][3:0]   rt_valid;
  logic [7:0][167:0] rt_pc;
  logic [7:0][3:0]   rt_taken;
  logic [7:0][3:0]   rt_backward;
  logic [7:0]        rt_drop;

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

  // export link and test
  logic        cfg_phase;
  logic        exp_valid;
  logic [63:0] exp_data;
  logic        exp_last;
  logic        exp_ready;
  logic        scan_en;
  logic        test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  hpp_top dut (
    .clk_prof        (clk_prof),
    .clk_trc0        (clk_trc[0]),
    .clk_trc1        (clk_trc[1]),
    .clk_trc2        (clk_trc[2]),
    .clk_trc3        (clk_trc[3]),
    .clk_trc4        (clk_trc[4]),
    .clk_trc5        (clk_trc[5]),
    .clk_trc6        (clk_trc[6]),
    .clk_trc7        (clk_trc[7]),
    .rst_prof_n      (rst_prof_n),
    .rst_cfg_n       (rst_cfg_n),
    .rst_trc0_n      (rst_trc_n[0]),
    .rst_trc1_n      (rst_trc_n[1]),
    .rst_trc2_n      (rst_trc_n[2]),
    .rst_trc3_n      (rst_trc_n[3]),
    .rst_trc4_n      (rst_trc_n[4]),
    .rst_trc5_n      (rst_trc_n[5]),
    .rst_trc6_n      (rst_trc_n[6]),
    .rst_trc7_n      (rst_trc_n[7]),
    .rt0_valid       (rt_valid[0]),
    .rt0_pc          (rt_pc[0]),
    .rt0_taken       (rt_taken[0]),
    .rt0_backward    (rt_backward[0]),
    .rt0_drop        (rt_drop[0]),
    .rt1_valid       (rt_valid[1]),
    .rt1_pc          (rt_pc[1]),
    .rt1_taken       (rt_taken[1]),
    .rt1_backward    (rt_backward[1]),
    .rt1_drop        (rt_drop[1]),
    .rt2_valid       (rt_valid[2]),
    .rt2_pc          (rt_pc[2]),
    .rt2_taken       (rt_taken[2]),
    .rt2_backward    (rt_backward[2]),
    .rt2_drop        (rt_drop[2]),
    .rt3_valid       (rt_valid[3]),
    .rt3_pc          (rt_pc[3]),
    .rt3_taken       (rt_taken[3]),
    .rt3_backward    (rt_backward[3]),
    .rt3_drop        (rt_drop[3]),
    .rt4_valid       (rt_valid[4]),
    .rt4_pc          (rt_pc[4]),
    .rt4_taken       (rt_taken[4]),
    .rt4_backward    (rt_backward[4]),
    .rt4_drop        (rt_drop[4]),
    .rt5_valid       (rt_valid[5]),
    .rt5_pc          (rt_pc[5]),
    .rt5_taken       (rt_taken[5]),
    .rt5_backward    (rt_backward[5]),
    .rt5_drop        (rt_drop[5]),
    .rt6_valid       (rt_valid[6]),
    .rt6_pc          (rt_pc[6]),
    .rt6_taken       (rt_taken[6]),
    .rt6_backward    (rt_backward[6]),
    .rt6_drop        (rt_drop[6]),
    .rt7_valid       (rt_valid[7]),
    .rt7_pc          (rt_pc[7]),
    .rt7_taken       (rt_taken[7]),
    .rt7_backward    (rt_backward[7]),
    .rt7_drop        (rt_drop[7]),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    clk_prof = 1'b0;
    forever begin
      #(PROF_PERIOD / 2.0);
      clk_prof = ~clk_prof;
    end
  end

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_trace_clock
    initial begin
      clk_trc[k] = 1'b0;
      #(TRC_PHASE[k]);
      forever begin
        #(TRC_PERIOD[k] / 2.0);
        clk_trc[k] = ~clk_trc[k];
      end
    end
  end

  // checking state
  bit    checking;
  int    checked_cycles;
  int    unknown_count;
  int    exp_beats;
  int    axi_transfers;
  int    lane_cycles;
  int    unknown_at_start;
  string first_unknown;

  // the joint reset at power-on and the write offered as rst_cfg_n rises
  localparam logic [31:0] FIRST_SEED = 32'h0000_BEEF;
  localparam int          CFG_RESET_GRACE = 4;

  int    reset_faults;
  string first_reset_fault;
  int    cfg_reset_edges;
  int    writes_taken;
  int    responses_taken;
  int    reads_taken;
  int    data_taken;
  int    writes_open;
  int    reads_open;
  bit    write_offered;
  bit    read_offered;
  bit    first_write_done;
  string first_write_fault;

  function automatic void report_unknown(string what);
    unknown_count++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s at %0.3f ns", what, $realtime);
    if (unknown_count <= 20)
      $display("unknown %s at %0.3f ns", what, $realtime);
  endfunction

  // clk_prof and clk_cfg outputs, sampled between edges
  always @(negedge clk_prof) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(cfg_phase))
        report_unknown("cfg_phase");
      if ($isunknown(exp_valid))
        report_unknown("exp_valid");
      if ($isunknown(exp_last))
        report_unknown("exp_last");
      if (exp_valid === 1'b1 && $isunknown(exp_data))
        report_unknown("exp_data while exp_valid");
      if ($isunknown(axil_awready))
        report_unknown("axil_awready");
      if ($isunknown(axil_wready))
        report_unknown("axil_wready");
      if ($isunknown(axil_bvalid))
        report_unknown("axil_bvalid");
      if ($isunknown(axil_bresp))
        report_unknown("axil_bresp");
      if ($isunknown(axil_arready))
        report_unknown("axil_arready");
      if ($isunknown(axil_rvalid))
        report_unknown("axil_rvalid");
      if ($isunknown(axil_rresp))
        report_unknown("axil_rresp");
      if (axil_rvalid === 1'b1 && $isunknown(axil_rdata))
        report_unknown("axil_rdata while axil_rvalid");
      if ($isunknown(scan_out))
        report_unknown($sformatf("scan_out 0x%08h", scan_out));
      if ($isunknown(rt_drop))
        report_unknown($sformatf("rt_drop %b", rt_drop));
    end
  end

  always @(posedge clk_prof) begin
    if (checking && exp_valid === 1'b1 && exp_ready === 1'b1)
      exp_beats++;
  end

  // AXI4-Lite handshakes from power-on. The values that a clk_prof edge
  // samples are read after the falling edge before it, and the edge was a
  // clk_cfg edge if cfg_phase is high after it. While rst_cfg_n is low the
  // ready and valid outputs must be 0 from the fourth clk_prof edge on (two
  // clk_cfg edges of a running clk_cfg), and after it no response may come
  // without an accepted request, nor a ready without an offered one.
  function automatic void report_reset_fault(string what);
    reset_faults++;
    if (first_reset_fault == "")
      first_reset_fault = $sformatf("%s at %0.3f ns", what, $realtime);
    if (reset_faults <= 20)
      $display("AXI4-Lite %s at %0.3f ns", what, $realtime);
  endfunction

  function automatic string level(logic value);
    return $isunknown(value) ? "unknown" : "high";
  endfunction

  logic [12:0] axi_before;
  bit          axi_sampled;

  always @(negedge clk_prof) begin
    #0.1;
    axi_before = {rst_cfg_n, axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready,
                  axil_arvalid, axil_arready, axil_rvalid, axil_rready, axil_bresp == 2'b00, axil_rresp == 2'b00};
    axi_sampled = 1'b1;
  end

  always @(posedge clk_prof) begin
    logic       port_n, awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready;
    logic       bresp_okay, rresp_okay;
    logic [4:0] outputs;
    {port_n, awvalid, awready, wvalid, wready, bvalid, bready, arvalid, arready, rvalid, rready, bresp_okay,
     rresp_okay} = axi_before;
    outputs = {awready, wready, bvalid, arready, rvalid};
    #0.1;
    if (axi_sampled) begin
      if (port_n !== 1'b1) begin
        if (cfg_reset_edges == 0) begin
          writes_open = 0;
          reads_open = 0;
          write_offered = 1'b0;
          read_offered = 1'b0;
        end
        cfg_reset_edges++;
        if (cfg_reset_edges > CFG_RESET_GRACE)
          foreach (outputs[i])
            if (outputs[i] !== 1'b0)
              report_reset_fault($sformatf("%s %s at clk_prof edge %0d of rst_cfg_n",
                                           i == 4 ? "awready" : i == 3 ? "wready" : i == 2 ? "bvalid" :
                                           i == 1 ? "arready" : "rvalid", level(outputs[i]), cfg_reset_edges));
      end else begin
        cfg_reset_edges = 0;
        if (bvalid !== 1'b0 && writes_open == 0)
          report_reset_fault($sformatf("bvalid %s with no write accepted since rst_cfg_n", level(bvalid)));
        if (rvalid !== 1'b0 && reads_open == 0)
          report_reset_fault($sformatf("rvalid %s with no read accepted since rst_cfg_n", level(rvalid)));
        if ((awready !== 1'b0 || wready !== 1'b0) && !write_offered)
          report_reset_fault($sformatf("awready %s with no write offered", level(awready | wready)));
        if (arready !== 1'b0 && !read_offered)
          report_reset_fault($sformatf("arready %s with no read offered", level(arready)));

        // handshakes at a clk_cfg edge, responses first
        if (cfg_phase === 1'b1) begin
          if (bvalid === 1'b1 && bready === 1'b1) begin
            responses_taken++;
            if (writes_open > 0)
              writes_open--;
            if (bresp_okay !== 1'b1)
              report_reset_fault("write response not OKAY");
          end
          if (rvalid === 1'b1 && rready === 1'b1) begin
            data_taken++;
            if (reads_open > 0)
              reads_open--;
            if (rresp_okay !== 1'b1)
              report_reset_fault("read response not OKAY");
          end
          if (awvalid === 1'b1 && wvalid === 1'b1 && awready === 1'b1 && wready === 1'b1) begin
            writes_taken++;
            writes_open++;
          end
          if (arvalid === 1'b1 && arready === 1'b1) begin
            reads_taken++;
            reads_open++;
          end
          write_offered = awvalid === 1'b1 && wvalid === 1'b1;
          read_offered = arvalid === 1'b1;
        end
      end
    end
  end

  // each drop strobe again on its own clock
  for (genvar k = 0; k < PARTITIONS; k++) begin : g_drop_check
    always @(negedge clk_trc[k]) begin
      if (checking && $isunknown(rt_drop[k]))
        report_unknown($sformatf("rt%0d_drop on clk_trc%0d", k, k));
    end
  end

  // AXI4-Lite master. Inputs change at a clk_prof falling edge in the first
  // half of a clk_cfg cycle, so they are settled at the next clk_cfg edge.
  task automatic cfg_point();
    int waited = 0;
    do begin
      @(negedge clk_prof);
      waited++;
    end while (cfg_phase !== 1'b1 && waited < 64);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int points = 0;
    cfg_point();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    while (!(axil_awready === 1'b1 && axil_wready === 1'b1) && points < 400) begin
      cfg_point();
      points++;
    end
    cfg_point();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (axil_bvalid !== 1'b1 && points < 800) begin
      cfg_point();
      points++;
    end
    cfg_point();
    if (points < 800)
      axi_transfers++;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int points = 0;
    cfg_point();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    while (axil_arready !== 1'b1 && points < 400) begin
      cfg_point();
      points++;
    end
    cfg_point();
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && points < 800) begin
      cfg_point();
      points++;
    end
    data = axil_rdata;
    cfg_point();
    if (points < 800)
      axi_transfers++;
  endtask

  // Retire beats of one core: a short loop and some random branches.
  // Lanes change on the falling edge of the core's clock.
  task automatic retire_beats(int k, int cycles);
    logic [41:0] loop_pc;
    loop_pc = 42'h100 + 42'(k) * 42'h40;
    repeat (cycles) begin
      @(negedge clk_trc[k]);
      for (int i = 0; i < 4; i++) begin
        rt_valid[k][i] = ($urandom_range(9) != 0);
        if ($urandom_range(1)) begin
          rt_pc[k][42*i +: 42] = loop_pc;
          rt_taken[k][i] = 1'b1;
          rt_backward[k][i] = 1'b1;
        end else begin
          rt_pc[k][42*i +: 42] = {$urandom(), $urandom()};
          rt_taken[k][i] = 1'($urandom());
          rt_backward[k][i] = 1'($urandom());
        end
      end
      lane_cycles++;
    end
    @(negedge clk_trc[k]);
    rt_valid[k] = '0;
  endtask

  // A HASH_SEED write offered in the first clk_prof cycle after rst_cfg_n
  // rises, whatever cfg_phase shows, held until its handshake, with bready
  // high. It must be answered exactly once.
  task automatic first_write();
    int waited = 0;
    axil_awaddr = ADDR_HASH_SEED;
    axil_wdata = FIRST_SEED;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    while (writes_taken == 0 && waited < 100) begin
      @(negedge clk_prof);
      waited++;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (responses_taken == 0 && waited < 160) begin
      @(negedge clk_prof);
      waited++;
    end
    repeat (40)
      @(negedge clk_prof);
    if (writes_taken != 1 || responses_taken != 1)
      first_write_fault = $sformatf("%0d handshakes and %0d responses for the write offered as rst_cfg_n rose",
                                    writes_taken, responses_taken);
    first_write_done = 1'b1;
  endtask

  // Power-on reset from time 0, every port low at least its minimum length
  // on its own running clock. Each rst_trcK_n rises after 16 clk_trcK
  // cycles. Then rst_cfg_n rises, with the first write at once, and
  // rst_prof_n three clk_prof cycles later. clk_cfg is held through most of
  // this joint reset.
  task automatic power_on_reset();
    // The clears behind rst_cfg_n act on its falling edge in simulation, so
    // the port rises for 0.1 ns before the first clock edge and falls again.
    #0.1;
    rst_cfg_n = 1'b1;
    #0.1;
    rst_cfg_n = 1'b0;

    for (int k = 0; k < PARTITIONS; k++) begin
      automatic int core = k;
      fork
        begin
          repeat (16)
            @(posedge clk_trc[core]);
          @(negedge clk_trc[core]);
          rst_trc_n[core] = 1'b1;
        end
      join_none
    end
    wait (rst_trc_n === 8'hFF);
    repeat (2)
      @(negedge clk_prof);
    rst_cfg_n = 1'b1;
    fork
      first_write();
    join_none
    repeat (3)
      @(negedge clk_prof);
    rst_prof_n = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] seed_read;
    string       failure;

    // every input known from time 0, every register unknown
    rst_prof_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_trc_n = 8'h00;
    rt_valid = '0;
    rt_pc = '0;
    rt_taken = '0;
    rt_backward = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    exp_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    checked_cycles = 0;
    unknown_count = 0;
    unknown_at_start = 0;
    exp_beats = 0;
    axi_transfers = 0;
    lane_cycles = 0;
    first_unknown = "";
    failure = "";
    reset_faults = 0;
    first_reset_fault = "";
    cfg_reset_edges = 0;
    writes_taken = 0;
    responses_taken = 0;
    reads_taken = 0;
    data_taken = 0;
    writes_open = 0;
    reads_open = 0;
    write_offered = 1'b0;
    read_offered = 1'b0;
    axi_sampled = 1'b0;
    first_write_done = 1'b0;
    first_write_fault = "";

    // Before the first clock edge the outputs must still be unknown, or the
    // run is not four-state and the check below proves nothing.
    #0.1;
    unknown_at_start = $countones({$isunknown(exp_valid), $isunknown(cfg_phase), $isunknown(axil_awready),
                                   $isunknown(axil_rvalid), $isunknown(rt_drop)});

    power_on_reset();
    checking = 1'b1;

    // traffic while the check runs
    fork
      begin
        wait (first_write_done);
        axi_read(ADDR_HASH_SEED, seed_read);
        axi_read(ADDR_ID, value);
        axi_write(ADDR_PART_ENABLE, 32'h0000_00FF);
        axi_write(ADDR_CTRL, 32'h1);
        for (int k = 0; k < PARTITIONS; k++) begin
          automatic int core = k;
          fork
            retire_beats(core, 200);
          join_none
        end
        wait fork;
        axi_write(ADDR_EXPORT, 32'h1);
        axi_read(ADDR_STATUS, value);
        axi_read(ADDR_DROPS, value);
        axi_write(ADDR_PART_ENABLE, 32'h0);
        axi_read(ADDR_STATUS, value);
      end
      begin
        // the export link stalls now and then
        while (checked_cycles < CHECK_CYCLES) begin
          @(negedge clk_prof);
          exp_ready = ($urandom_range(3) != 0);
        end
      end
    join_any
    wait (checked_cycles >= CHECK_CYCLES);
    checking = 1'b0;

    // verdict
    if (unknown_at_start == 0)
      failure = "every output was known before the first clock edge, so the run is not four-state";
    else if (reset_faults != 0)
      failure = $sformatf("%0d AXI4-Lite faults across the power-on joint reset, first %s", reset_faults,
                          first_reset_fault);
    else if (unknown_count != 0)
      failure = $sformatf("%0d unknown samples in %0d clk_prof cycles after reset, first %s", unknown_count,
                          checked_cycles, first_unknown);
    else if (first_write_fault != "")
      failure = first_write_fault;
    else if (seed_read !== FIRST_SEED)
      failure = $sformatf("HASH_SEED reads 0x%08h after the write offered as rst_cfg_n rose, 0x%08h written",
                          seed_read, FIRST_SEED);
    else if (exp_beats == 0 || axi_transfers < 8 || lane_cycles == 0)
      failure = $sformatf("traffic incomplete: %0d AXI4-Lite transfers, %0d export beats, %0d lane cycles",
                          axi_transfers, exp_beats, lane_cycles);
    if (failure != "") begin
      $display("NOX FAIL %s", failure);
      $fatal(1, "four-state reset check failed");
    end
    $display("NOX PASS no control output unknown in %0d clk_prof cycles after reset, AXI4-Lite ready and valid 0 through the joint reset and the first write answered once (%0d AXI4-Lite transfers, %0d export beats, %0d lane cycles)",
             checked_cycles, axi_transfers, exp_beats, lane_cycles);
    $finish;
  end

  // guard against a hang in the traffic
  initial begin
    #((CHECK_CYCLES + 2000) * PROF_PERIOD);
    $display("NOX FAIL watchdog after %0d clk_prof cycles", CHECK_CYCLES + 2000);
    $fatal(1, "four-state reset check did not finish");
  end

endmodule
