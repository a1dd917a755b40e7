// AXI4-Lite slave and the configuration and status registers, on clk_cfg.
// Every AXI input is registered, and a ready is raised for one cycle only
// after the registered valid has been seen, so one write and one read can be
// in flight. The response valids drop at the edge where the master's ready
// is seen, which is the only port that reaches a flop through a gate.
// rst_n is asserted asynchronously. The flops seen at the ports or by the
// trace clocks clear on it at once, because clk_cfg stops in a joint reset.
// The others take it at the clk_cfg edges in the reset and after it.
module top_axil (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_prof_n,

  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [11:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [11:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  output logic [7:0]       part_enable,
  output logic [31:0]      hash_seed,
  output logic [15:0]      sweep_period,
  output logic             export_on_tick,
  output logic             export_toggle,
  output logic             perf_snap_toggle,

  input  logic [7:0]       st_drained,
  input  logic [7:0]       queue_idle,
  input  logic [7:0][15:0] st_drops,
  input  logic [7:0]       st_drops_req,
  output logic [7:0]       st_drops_ack,

  input  logic             export_busy,
  input  logic [31:0]      cycles_snap,
  input  logic [7:0][31:0] updates_snap,
  input  logic [7:0][31:0] idle_snap
);

  localparam logic [31:0] DESIGN_ID = 32'h4850_5001;

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_PART_ENABLE  = 10'h002;
  localparam logic [9:0] ADDR_HASH_SEED    = 10'h003;
  localparam logic [9:0] ADDR_SWEEP_PERIOD = 10'h004;
  localparam logic [9:0] ADDR_STATUS       = 10'h005;
  localparam logic [9:0] ADDR_EXPORT       = 10'h006;
  localparam logic [9:0] ADDR_PERF_SNAP    = 10'h007;
  localparam logic [9:0] ADDR_DROPS        = 10'h008;
  localparam logic [9:0] ADDR_CYCLES_SNAP  = 10'h010;
  localparam logic [9:0] ADDR_UPDATES_SNAP = 10'h018;
  localparam logic [9:0] ADDR_IDLE_SNAP    = 10'h020;

  // input registers
  logic        aw_valid;
  logic [9:0]  aw_word;
  logic        w_valid;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_valid;
  logic [9:0]  ar_word;

  // registers
  logic        ctrl_enable;
  logic [7:0]  part_enable_bits;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic [7:0]  drained_sync;
  logic [7:0]  drained_late;
  logic [7:0]  drained_status;
  logic [7:0]  drops_req_sync;
  logic [7:0][15:0] drops;
  logic [31:0] seed_value;
  logic [7:0]  enable_next;
  logic [7:0]  enable_hold;
  logic [7:0]  enable_owed;
  logic        joint_reset;
  logic        seed_load;

  logic        write_start;
  logic        write_now;
  logic        read_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= axil_awvalid;
      w_valid  <= axil_wvalid;
      ar_valid <= axil_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    aw_word  <= axil_awaddr[11:2];
    w_data   <= axil_wdata;
    w_strobe <= axil_wstrb;
    ar_word  <= axil_araddr[11:2];
  end

  // write channel
  assign write_start = aw_valid && w_valid && !axil_awready && !axil_bvalid;
  assign write_now   = axil_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_awready <= 1'b0;
      axil_bvalid  <= 1'b0;
    end else begin
      axil_awready <= write_start;
      axil_bvalid  <= write_now || (axil_bvalid && !axil_bready);
    end
  end

  assign axil_wready = axil_awready;
  assign axil_bresp  = 2'b00;

  // register writes, at the AW and W handshake
  assign byte_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable      <= 1'b0;
      export_on_tick   <= 1'b0;
      part_enable_bits <= '0;
      seed_value       <= '0;
      sweep_period     <= '0;
    end else if (write_now) begin
      if (aw_word == ADDR_CTRL && w_strobe[0]) begin
        ctrl_enable    <= w_data[0];
        export_on_tick <= w_data[1];
      end
      if (aw_word == ADDR_PART_ENABLE && w_strobe[0])
        part_enable_bits <= w_data[7:0];
      if (aw_word == ADDR_HASH_SEED)
        seed_value <= (seed_value & ~byte_mask) | (w_data & byte_mask);
      if (aw_word == ADDR_SWEEP_PERIOD)
        sweep_period <= (sweep_period & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
    end
  end

  // EXPORT and PERF_SNAP requests
  // The toggles take the clk_prof reset, as their copies in the clk_prof
  // logic do, so no reset can leave a toggle and its copy unequal.
  always_ff @(posedge clk) begin
    if (!rst_prof_n) begin
      export_toggle    <= 1'b0;
      perf_snap_toggle <= 1'b0;
    end else if (write_now) begin
      if (aw_word == ADDR_EXPORT && w_strobe[0] && w_data[0])
        export_toggle <= !export_toggle;
      if (aw_word == ADDR_PERF_SNAP && w_strobe[0] && w_data[0])
        perf_snap_toggle <= !perf_snap_toggle;
    end
  end

  // Partition enables leave from one flop each, because they cross into the
  // trace clocks. An enable and the partition's drained flag make a
  // handshake, so that the slave always knows whether a partition can take
  // lanes:
  // - an enable rises only while the partition shows drained, so a partition
  //   that then shows not drained has seen this enable;
  // - once up, it stays up, whatever the registers say, until the partition
  //   shows not drained, so no enable pulse is shorter than the partition's
  //   enable synchronizer can see;
  // - if rst_cfg_n cuts an enable that the partition has not shown yet,
  //   enable_owed keeps that, and the enable rises again after the reset
  //   until the partition shows it.
  // enable_owed and drained_sync keep their values across rst_cfg_n alone;
  // they are reset when rst_cfg_n and rst_prof_n are both asserted.
  assign enable_next = part_enable_bits & {8{ctrl_enable}};
  assign joint_reset = !rst_n && !rst_prof_n;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (part_enable[k])
        enable_hold[k] = enable_next[k] || drained_sync[k];
      else
        enable_hold[k] = (enable_next[k] || enable_owed[k]) && drained_sync[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part_enable <= '0;
    else
      part_enable <= enable_hold;
  end

  always_ff @(posedge clk) begin
    if (joint_reset)
      enable_owed <= '0;
    else
      for (int k = 0; k < 8; k++)
        enable_owed[k] <= part_enable[k] ? drained_sync[k]
                        : (enable_owed[k] || (rst_n && enable_next[k])) && drained_sync[k];
  end

  // partition status
  hpp_sync2 #(
    .WIDTH (8)
  ) u_drained_sync (
    .clk   (clk),
    .rst_n (!joint_reset),
    .d     (st_drained),
    .q     (drained_sync)
  );

  // STATUS[K] also needs partition K's queue empty, which the activity logic
  // sees from the pointers on clk_prof. The partition's drained flag rises at
  // least one trace cycle after its last queue write, and two more clk_cfg
  // cycles here make it reach STATUS after that write's pointer does at
  // every clock ratio.
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      drained_late   <= '0;
      drained_status <= '0;
    end else begin
      drained_late   <= drained_sync;
      drained_status <= drained_late & queue_idle;
    end
  end

  hpp_sync2 #(
    .WIDTH (8)
  ) u_drops_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (st_drops_req),
    .q     (drops_req_sync)
  );

  // drop count handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_drops_ack <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (drops_req_sync[k] && !st_drops_ack[k])
          st_drops_ack[k] <= 1'b1;
        else if (!drops_req_sync[k] && st_drops_ack[k])
          st_drops_ack[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (drops_req_sync[k] && !st_drops_ack[k])
          drops[k] <= st_drops[k];
      end
    end
  end

  // Seed seen by the partitions
  // It is loaded only while no enable is up or owed, none is asked for, and
  // every partition's drained flag is high, which by the handshake above means
  // that no partition holds an enable in its synchronizer or a lane that is
  // not yet hashed, whatever its clock, a stopped one included. We also wait
  // for STATUS to read all ones, so that the copy changes only when software
  // can see every partition disabled and drained. drained_status alone would
  // not do: it lags drained_sync, so it can still hold a high flag from
  // before an enable's answer. The copy takes no reset, because a reset of rst_cfg_n
  // alone must not change it under partitions that are still draining.
  assign seed_load = rst_n && part_enable == '0 && enable_owed == '0 && enable_next == '0 && drained_sync == '1
                     && drained_status == '1;

  always_ff @(posedge clk) begin
    if (seed_load)
      hash_seed <= seed_value;
  end

  // read channel
  assign read_start = ar_valid && !axil_arready && !axil_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
    end else begin
      axil_arready <= read_start;
      axil_rvalid  <= axil_arready || (axil_rvalid && !axil_rready);
    end
  end

  assign axil_rresp = 2'b00;

  // read mux
  always_comb begin
    read_value = '0;
    case (ar_word)
      ADDR_ID:           read_value = DESIGN_ID;
      ADDR_CTRL:         read_value = {30'd0, export_on_tick, ctrl_enable};
      ADDR_PART_ENABLE:  read_value = {24'd0, part_enable_bits};
      ADDR_HASH_SEED:    read_value = seed_value;
      ADDR_SWEEP_PERIOD: read_value = {16'd0, sweep_period};
      ADDR_STATUS:       read_value = {23'd0, export_busy, drained_status};
      ADDR_CYCLES_SNAP:  read_value = cycles_snap;
      default:           read_value = '0;
    endcase
    for (int k = 0; k < 8; k++) begin
      if (ar_word == ADDR_DROPS + 10'(k))
        read_value = {16'd0, drops[k]};
      if (ar_word == ADDR_UPDATES_SNAP + 10'(k))
        read_value = updates_snap[k];
      if (ar_word == ADDR_IDLE_SNAP + 10'(k))
        read_value = idle_snap[k];
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arready)
      axil_rdata <= read_value;
  end

endmodule
