// Directed tests of the top-level testbench, included inside module tb

function automatic path_spec_t hot_path(int bank, int length);
  return fresh_path(bank, length, length);
endfunction

// Fresh single-cycle paths for traffic around a reset, whose counts are only bounded
task automatic push_uncertain(int k, int cycles, ref path_spec_t pool [$]);
  path_spec_t cycle_paths [$];
  for (int c = 0; c < cycles; c++) begin
    cycle_paths = {};
    cycle_paths.push_back(pool[$urandom_range(pool.size() - 1)]);
    cycle_paths.push_back(cycle_paths[0]);
    push_cycle(k, cycle_paths, 1'b1);
  end
endtask

task automatic figure_bank_updates(string name, int window);
  logic [31:0] cycles_a;
  logic [31:0] cycles_b;
  logic [31:0] updates_a [BANKS];
  logic [31:0] updates_b [BANKS];
  logic [31:0] idle_a [BANKS];
  logic [31:0] idle_b [BANKS];
  int          lowest = 1 << 30;
  int          rate;
  perf_snap(cycles_a, updates_a, idle_a);
  prof_cycles(window);
  perf_snap(cycles_b, updates_b, idle_b);
  for (int b = 0; b < BANKS; b++) begin
    rate = int'((1000.0 * real'(updates_b[b] - updates_a[b])) / real'(cycles_b - cycles_a) + 0.5);
    if (idle_b[b] != idle_a[b])
      check_fail($sformatf("bank %0d input went empty %0d times in the figure window", b, idle_b[b] - idle_a[b]));
    if (rate < lowest)
      lowest = rate;
  end
  $display("FIGURE %s %0d", name, lowest);
  if (lowest < 1000)
    check_fail($sformatf("%s is %0d, target 1000", name, lowest));
endtask

// UPDATES totals against the records that the model made
function automatic int updates_errors(string phase, logic [31:0] updates [BANKS], logic [31:0] base [BANKS], int o,
                                      bit report);
  int found = 0;
  for (int b = 0; b < BANKS; b++)
    if (updates[b] - base[b] != table_model.made(b, o))
      found += failure(report, $sformatf("%s: bank %0d retired %0d updates, model made %0d records", phase, b,
                                         updates[b] - base[b], table_model.made(b, o)));
  return found;
endfunction

task automatic check_updates(string phase, logic [31:0] base [BANKS]);
  logic [31:0] cycles;
  logic [31:0] updates [BANKS];
  logic [31:0] idle [BANKS];
  int          found [$];
  int          closest;
  perf_snap(cycles, updates, idle);
  settle_all();
  foreach (table_model.outcomes[o])
    found.push_back(updates_errors(phase, updates, base, o, 1'b0));
  closest = fit_outcomes(found);
  if (closest >= 0)
    void'(updates_errors(phase, updates, base, closest, 1'b1));
endtask

task automatic snap_base(output logic [31:0] base [BANKS]);
  logic [31:0] cycles;
  logic [31:0] idle [BANKS];
  perf_snap(cycles, base, idle);
  settle_all();
  table_model.restart_made();
endtask

// Hot loops of four valid lanes every cycle for 1000 cycles, then the miss streams
task automatic test_workload();
  path_spec_t  loop [$];
  logic [31:0] base [BANKS];
  int          branches [PARTITIONS];
  int          lowest = 1 << 30;
  snapshot_t   snapshot;

  power_on();
  write_seed(32'h5A3C_9617);
  write_enable(8'hFF);

  // branches figure (R4: one key merging four hits a cycle)
  for (int k = 0; k < PARTITIONS; k++) begin
    loop = {};
    case (k % 4)
      0: loop.push_back(hot_path(k, 1));
      1: begin
        loop.push_back(hot_path(k, 3));
        loop.push_back(hot_path(k, 5));
      end
      2: loop.push_back(hot_path(k, 16));
      default: begin
        loop.push_back(hot_path(k, 2));
        loop.push_back(hot_path(k, 6));
      end
    endcase
    push_loop(k, loop, (k % 4 == 0) ? 4000 : (k % 4 == 2) ? 250 : 500);
  end
  final_check("hot loops");
  export_now(snapshot);
  for (int k = 0; k < PARTITIONS; k++)
    branches[k] = 0;
  for (int e = 0; e < 16; e++)
    if (snapshot[e].valid && key_length.exists(snapshot[e].key))
      begin
        int bank = key_bank(snapshot[e].key);
        branches[bank] += snapshot[e].count * key_length[snapshot[e].key];
      end
  foreach (branches[k])
    if (branches[k] < lowest)
      lowest = branches[k];
  $display("FIGURE branches_per_kcycle %0d", lowest);
  if (lowest < 4000)
    check_fail($sformatf("branches_per_kcycle is %0d, target 4000", lowest));
  foreach (drop_pulses[k])
    if (drop_pulses[k] != 0)
      check_fail($sformatf("partition %0d raised rt_drop %0d times in the hot loops", k, drop_pulses[k]));

  // bank figure: partition K sends only misses of bank K (R6: one record a cycle)
  pulse_prof_reset();
  prof_cycles(40);
  snap_base(base);
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_misses(k, k, 2400);
  trc_cycles(0, 400);
  figure_bank_updates("bank_updates_per_kcycle", 1200);
  final_check("miss streams");
  check_updates("miss streams", base);
  foreach (drop_pulses[k])
    if (drop_pulses[k] != 0)
      check_fail($sformatf("partition %0d raised rt_drop %0d times", k, drop_pulses[k]));
endtask

// R5 and the first case of the second review: the shortest sweep period
task automatic test_sweep();
  path_spec_t  hot [$];
  path_spec_t  key_h;
  logic [31:0] base [BANKS];
  snapshot_t   snapshot;
  int          ticks_before;
  int          expected;

  power_on();
  write_seed(32'h0BAD_F00D);

  // sustained misses with a tick every 64 cycles
  axi_write(ADDR_CTRL, 32'h3);
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  sweep_model = 1'b1;
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_misses(k, k, 2000, 1'b1);
  trc_cycles(0, 400);
  figure_bank_updates("bank_updates_per_kcycle_sweep1", 1000);
  drain_slowly();

  // twelve ticks empty the table and the tracker
  ticks_before = ticks_seen;
  while (ticks_seen < ticks_before + 14)
    prof_cycles(16);
  wait_tick_then_stop();
  export_now(snapshot);
  for (int e = 0; e < 16; e++)
    if (snapshot[e].valid)
      check_fail($sformatf("sweep: tracker entry %0d still valid (count %0d) after 14 ticks", e,
                           snapshot[e].count));
  settle_all();
  table_model.clear();

  // bank pair 3 alone holds 2000, its gate closes, then five ticks
  key_h = hot_path(6, 1);
  hot = {key_h};
  write_enable(8'h08);
  push_loop(3, hot, 2000);
  drain_slowly();
  export_now(snapshot);
  check_counts("pair 3 alone", snapshot);
  prof_cycles(300);
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  ticks_before = ticks_seen;
  while (ticks_seen < ticks_before + 5)
    prof_cycles(4);
  axi_write(ADDR_SWEEP_PERIOD, 32'h0);
  prof_cycles(200);
  if (ticks_seen != ticks_before + 5)
    check_fail($sformatf("sweep: %0d ticks seen, five intended", ticks_seen - ticks_before));
  export_now(snapshot);
  check_counts("after five ticks", snapshot);
  expected = table_model.lookup(key_h.key);
  if (expected != (2000 >> (ticks_seen - ticks_before)))
    check_fail($sformatf("sweep model holds %0d", expected));

  // a touch shows the bank's own decayed count
  write_enable(8'h08);
  push_loop(3, hot, 3);
  drain_slowly();
  export_now(snapshot);
  check_counts("touch after decay", snapshot);

  // a second hot key, then sustained misses with the sweep on, then a touch:
  // the bank's lazily halved count against the model's eager halving
  key_h = hot_path(6, 1);
  hot = {key_h};
  write_enable(8'h08);
  push_loop(3, hot, 3000);
  drain_slowly();
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  write_enable(8'hF7);
  for (int k = 0; k < PARTITIONS; k++)
    if (k != 3)
      push_misses(k, k, 250, 1'b1);
  wait_all_lanes_done();
  prof_cycles(60);
  wait_tick_then_stop();
  write_enable(8'hFF);
  push_loop(3, hot, 5);
  drain_slowly();
  export_now(snapshot);
  check_counts("lazy halving", snapshot, 0);
  $display("sweep: hot key decayed to %0d over %0d ticks", table_model.lookup(key_h.key), ticks_seen);
  sweep_model = 1'b0;
  sweep_every_set();
endtask

// Stops the sweep just after a tick, so that no tick is left in flight
task automatic wait_tick_then_stop();
  int earlier = ticks_seen;
  while (ticks_seen == earlier)
    @(negedge pins.clk_prof);
  axi_write(ADDR_SWEEP_PERIOD, 32'h0);
  prof_cycles(100);
endtask

// Each reset alone in mid-traffic, at its minimum length, then fresh keys
task automatic reset_round(string kind, int k_a, int k_b);
  path_spec_t before_a [$];
  path_spec_t before_b [$];
  path_spec_t pool [$];
  path_spec_t after [$];
  logic [31:0] data;

  write_enable(8'h00);
  wait_drained(8'hFF);
  write_enable((8'h1 << k_a) | (8'h1 << k_b));

  // certain traffic
  before_a = {hot_path(-1, 1), hot_path(-1, 3)};
  before_b = {hot_path(-1, 2)};
  push_loop(k_a, before_a, 120, 20);
  push_loop(k_b, before_b, 150, 10);
  wait_lanes_done(k_a);
  wait_lanes_done(k_b);

  // uncertain traffic across the reset
  pool = {hot_path(-1, 1), hot_path(-1, 2)};
  model_on[k_a] = 1'b0;
  model_on[k_b] = 1'b0;
  push_uncertain(k_a, 200, pool);
  push_uncertain(k_b, 200, pool);
  trc_cycles(k_a, 40);
  case (kind)
    "prof": begin
      pulse_prof_reset();
      // access in the first cycle after the reset
      ready_percent = 100;
      axi_write(ADDR_SWEEP_PERIOD, 32'h0);
    end
    "cfg": begin
      pulse_cfg_reset();
      axi_write(ADDR_CTRL, 32'h1);
      expect_read(ADDR_CTRL, 32'h1);
      expect_read(ADDR_PART_ENABLE, 32'h0);
    end
    "trace": begin
      pulse_trace_reset(k_a);
    end
    "joint": begin
      pulse_joint_reset();
      axi_write(ADDR_CTRL, 32'h1);
    end
    "all": begin
      fork
        pulse_prof_reset();
        pulse_cfg_reset();
        pulse_trace_reset(k_a);
        pulse_trace_reset(k_b);
      join
      axi_write(ADDR_CTRL, 32'h1);
    end
  endcase
  wait_lanes_done(k_a);
  wait_lanes_done(k_b);
  if (kind == "cfg" || kind == "all") begin
    wait_drained(8'hFF);
    write_seed(hash_seed == 0 ? 32'h1234_5678 : hash_seed);
  end
  // The drain is the held keys' only update, so it must reach the tracker alone.
  drain_slowly();
  prof_cycles(100);
  model_on[k_a] = 1'b1;
  model_on[k_b] = 1'b1;
  if (kind == "trace" || kind == "all") begin
    cache[k_a].drops = 0;
    if (kind == "all")
      cache[k_b].drops = 0;
  end

  // fresh keys after the reset are counted exactly
  write_enable((8'h1 << k_a) | (8'h1 << k_b));
  after = {hot_path(-1, 1), hot_path(-1, 4)};
  push_loop(k_a, after, 150, 5);
  after = {hot_path(-1, 2)};
  push_loop(k_b, after, 100, 0);
  final_check({"reset ", kind}, (8'h1 << k_a) | (8'h1 << k_b));
  pulse_prof_reset();
  prof_cycles(40);
endtask

task automatic test_resets();
  power_on();
  write_seed(32'h1234_5678);
  reset_round("prof", 0, 5);
  reset_round("trace", 2, 6);
  reset_round("cfg", 1, 7);
  reset_round("all", 3, 4);
  // first-cycle lanes after the trace reset of a partition that keeps running
  check_counts("end", '0, 0);
  crossing_sweeps();
  seed_across_cfg_reset();
  seed_pulse_reset_sweep();
  seed_pulse_write_sweep();
  seed_trace_sweep(1'b0);
  seed_trace_sweep(1'b1);
endtask

// Review findings and the second review's cases
task automatic test_review();
  path_spec_t  hot [$];
  path_spec_t  same_set [$];
  logic [31:0] base [BANKS];
  logic [31:0] data;
  logic [31:0] period_before;
  snapshot_t   snapshot;
  int          phase_rises;
  int          total_exec;
  int          drops_total;
  int          drops_base;
  logic [31:0] cycles;
  logic [31:0] updates [BANKS];
  logic [31:0] idle [BANKS];

  power_on();
  write_seed(32'hC0FF_EE11);

  // R1: rst_prof_n while every partition gate is closed
  prof_cycles(200);
  pulse_prof_reset();
  prof_cycles(40);
  export_now(snapshot);
  for (int e = 0; e < 16; e++)
    if (snapshot[e].valid)
      check_fail($sformatf("R1: tracker entry %0d valid after reset", e));
  write_enable(8'h11);
  hot = {hot_path(-1, 1), hot_path(-1, 5)};
  push_loop(0, hot, 100);
  push_loop(4, hot, 60);
  final_check("R1");

  // second review case 5: one set takes four new paths after rst_prof_n
  same_set = {};
  for (int i = 0; i < 4; i++)
    same_set.push_back(fresh_path(2, 1, 1, 77));
  write_enable(8'h01);
  foreach (same_set[i])
    push_loop(0, '{same_set[i]}, 300 + 50 * i);
  final_check("set filled before reset");
  pulse_prof_reset();
  prof_cycles(40);
  same_set = {};
  for (int i = 0; i < 4; i++)
    same_set.push_back(fresh_path(2, 1, 1, 77));
  write_enable(8'h01);
  foreach (same_set[i])
    push_loop(0, '{same_set[i]}, 10 + 10 * i);
  final_check("case 5");
  pulse_prof_reset();
  prof_cycles(40);

  // second review case 2: two entries at 255 close in one cycle
  hot = {hot_path(-1, 1), hot_path(-1, 1)};
  write_enable(8'h02);
  push_loop(1, '{hot[0]}, 255);
  push_loop(1, '{hot[1]}, 255);
  push_cycle(1, '{hot[0], hot[0], hot[1], hot[1]}, 1'b0);
  wait_lanes_done(1);
  drain_slowly();
  export_now(snapshot);
  begin
    int found [2];
    found = '{-1, -1};
    for (int e = 0; e < 16; e++)
      for (int i = 0; i < 2; i++)
        if (snapshot[e].valid && snapshot[e].key == hot[i].key)
          found[i] = snapshot[e].count;
    if (!((found[0] == 257 && found[1] == 255) || (found[0] == 255 && found[1] == 257)))
      check_fail($sformatf("case 2: counts %0d and %0d, expected 257 and 255 in some order", found[0], found[1]));
  end
  check_drops("case 2", 8'h02);
  pulse_prof_reset();
  prof_cycles(40);

  // R3: partitions 0 to 3 send to bank 0, core 3 goes idle
  snap_base(base);
  drops_base = 0;
  for (int k = 0; k < 4; k++) begin
    axi_read(ADDR_DROPS + 12'(4 * k), data);
    drops_base += data[15:0];
  end
  for (int k = 0; k < 4; k++)
    drop_exact[k] = 1'b0;
  write_enable(8'h0F);
  for (int k = 0; k < 3; k++)
    push_misses(k, 0, 900, 1'b0);
  push_misses(3, 0, 300, 1'b0);
  drain_slowly();
  perf_snap(cycles, updates, idle);
  total_exec = 0;
  foreach (exec_count[key])
    total_exec += exec_count[key];
  drops_total = -drops_base;
  for (int k = 0; k < 4; k++) begin
    axi_read(ADDR_DROPS + 12'(4 * k), data);
    drops_total += data[15:0];
  end
  if (updates[0] - base[0] + drops_total != total_exec)
    check_fail($sformatf("R3: %0d updates plus %0d drops against %0d executions", updates[0] - base[0],
                         drops_total, total_exec));
  for (int b = 1; b < BANKS; b++)
    if (updates[b] != base[b])
      check_fail($sformatf("R3: bank %0d took %0d updates", b, updates[b] - base[b]));
  pulse_prof_reset();
  prof_cycles(40);

  // R6: two partitions on one bank
  snap_base(base);
  drops_base = 0;
  for (int k = 4; k < 6; k++) begin
    axi_read(ADDR_DROPS + 12'(4 * k), data);
    drops_base += data[15:0];
  end
  for (int k = 4; k < 6; k++)
    drop_exact[k] = 1'b0;
  write_enable(8'h30);
  push_misses(4, 2, 800, 1'b0);
  push_misses(5, 2, 800, 1'b0);
  drain_slowly();
  perf_snap(cycles, updates, idle);
  total_exec = 0;
  foreach (exec_count[key])
    total_exec += exec_count[key];
  drops_total = -drops_base;
  for (int k = 4; k < 6; k++) begin
    axi_read(ADDR_DROPS + 12'(4 * k), data);
    drops_total += data[15:0];
  end
  if (updates[2] - base[2] + drops_total != total_exec)
    check_fail($sformatf("R6: %0d updates plus %0d drops against %0d executions", updates[2] - base[2],
                         drops_total, total_exec));
  pulse_prof_reset();
  prof_cycles(40);

  // R7: bursts of three drops a cycle at a random trace phase, DROPS read while they happen
  trc_period[6] = 0.9 + 0.4 * real'($urandom_range(100)) / 100.0;
  write_enable(8'h40);
  for (int burst = 0; burst < 12; burst++) begin
    int cycles_burst = 1 + int'($urandom_range(2));
    for (int c = 0; c < cycles_burst; c++)
      push_cycle(6, '{fresh_path(-1, 1, 1), fresh_path(-1, 1, 1), fresh_path(-1, 1, 1), fresh_path(-1, 1, 1)}, 1'b0);
    for (int c = 0; c < int'($urandom_range(9)); c++)
      lane_queue[6].push_back('0);
    axi_read(ADDR_DROPS + 12'(4 * 6), data);
    if (data[15:0] != 0 && !(data[15:0] inside {drop_history[6]}))
      check_fail($sformatf("R7: DROPS_6 read %0d, a value the counter never held", data[15:0]));
  end
  wait_lanes_done(6);
  check_drops("R7", 8'h40);
  trc_period[6] = 0.833;
  write_enable(8'h00);
  pulse_prof_reset();
  prof_cycles(40);

  // second review case 4: rst_prof_n alone with a write arriving
  axi_read(ADDR_SWEEP_PERIOD, period_before);
  phase_rises = 0;
  fork
    begin
      @(negedge pins.clk_prof);
      pins.rst_prof_n = 1'b0;
      model_prof_reset();
      repeat (16) begin
        @(negedge pins.clk_prof);
        if (cfg_phase === 1'b1)
          phase_rises++;
      end
      pins.rst_prof_n = 1'b1;
    end
    begin
      prof_cycles(3);
      axi_write(ADDR_SWEEP_PERIOD, 32'h0000_0123);
    end
  join
  if (phase_rises < 7)
    check_fail($sformatf("case 4: cfg_phase high in %0d of 16 cycles of rst_prof_n", phase_rises));
  expect_read(ADDR_SWEEP_PERIOD, 32'h0000_0123, 32'h0000_FFFF);
  axi_write(ADDR_SWEEP_PERIOD, 32'h0);
  prof_cycles(40);

  // second review case 3: trace reset of partition 0 while it sends, eight times
  write_enable(8'h01);
  drop_exact[0] = 1'b0;
  for (int i = 0; i < 8; i++) begin
    push_misses(0, 0, 80, 1'b1);
    trc_cycles(0, 30 + i);
    lane_queue[0].delete();
    pulse_trace_reset(0);
    trc_cycles(0, 40);
    model_on[0] = 1'b1;
  end
  write_enable(8'h00);
  wait_drained(8'hFF);
  write_enable(8'h01);
  push_misses(0, 0, 1700, 1'b1);
  trc_cycles(0, 200);
  begin
    logic [31:0] cycles_a;
    logic [31:0] updates_a [BANKS];
    logic [31:0] idle_a [BANKS];
    int          rate;
    perf_snap(cycles_a, updates_a, idle_a);
    prof_cycles(1000);
    perf_snap(cycles, updates, idle);
    rate = int'(1000.0 * real'(updates[0] - updates_a[0]) / real'(cycles - cycles_a) + 0.5);
    $display("FIGURE partition0_records_per_kcycle_after_trace_resets %0d", rate);
    if (rate < 990)
      check_fail($sformatf("case 3: partition 0 delivers %0d records per 1000 cycles after eight trace resets", rate));
  end
  drop_exact[0] = 1'b1;
  drain_slowly();
endtask

// Register map, strobes, unmapped addresses, read beside a write, random ready
task automatic test_axil();
  logic [31:0] data;
  power_on();
  expect_read(ADDR_ID, 32'h4850_5001);
  expect_read(ADDR_CTRL, 32'h1);
  expect_read(ADDR_PART_ENABLE, 32'h0);
  expect_read(ADDR_HASH_SEED, 32'h0);
  expect_read(ADDR_SWEEP_PERIOD, 32'h0);
  for (int k = 0; k < PARTITIONS; k++)
    expect_read(ADDR_DROPS + 12'(4 * k), 32'h0);
  expect_read(12'h0FC, 32'h0);
  expect_read(12'h800, 32'h0);

  axi_random_ready = 1'b1;
  axi_write(ADDR_HASH_SEED, 32'hA5A5_A5A5);
  axi_write(ADDR_HASH_SEED, 32'h1234_5678, 4'b0101);
  expect_read(ADDR_HASH_SEED, 32'hA534_A578);
  axi_write(ADDR_SWEEP_PERIOD, 32'hFFFF_FFFF);
  expect_read(ADDR_SWEEP_PERIOD, 32'h0000_FFFF, 32'h0000_FFFF);
  axi_write(ADDR_SWEEP_PERIOD, 32'h0);
  axi_write(ADDR_ID, 32'h0);
  expect_read(ADDR_ID, 32'h4850_5001);
  axi_write(12'h0F0, 32'hFFFF_FFFF);
  expect_read(12'h0F0, 32'h0);
  axi_write(ADDR_HASH_SEED, 32'h0);
  hash_seed = 32'h0;
  axi_random_ready = 1'b0;

  // AXI during traffic, the seed set while drained
  write_seed(32'h7777_0001);
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_loop(k, '{hot_path(-1, 1 + k % 4)}, 300, 15);
  repeat (30)
    axi_read(ADDR_STATUS, data);
  expect_read(ADDR_PART_ENABLE, 32'hFF);
  final_check("axil traffic");

  // joint resets with a response waiting
  joint_axil_rounds();
endtask

// Export under back-pressure while the tracker updates, and a request while busy
task automatic test_export();
  snapshot_t snapshot;
  int        earlier;
  power_on();
  write_seed(32'h0000_BEEF);
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_loop(k, '{hot_path(-1, 1), hot_path(-1, 2)}, 500, 10);
  ready_percent = 40;
  repeat (6) begin
    export_now(snapshot);
    check_counts("export during traffic", snapshot, 0);
  end
  // second request while busy is ignored
  ready_percent = 10;
  earlier = snapshots.size();
  axi_write(ADDR_EXPORT, 32'h1);
  axi_write(ADDR_EXPORT, 32'h1);
  prof_cycles(1200);
  if (snapshots.size() != earlier + 1)
    check_fail($sformatf("export: %0d snapshots from a request made while busy", snapshots.size() - earlier));
  ready_percent = 100;
  final_check("export");

  // both clk_prof requests across rst_cfg_n alone
  export_across_cfg_reset();
  snap_across_cfg_reset();
endtask


// rst_prof_n and rst_cfg_n asserted and released together at their minimum length
task automatic pulse_joint_reset(int cycles = 16);
  int phase_high = 0;
  cfg_point();
  pins.rst_prof_n = 1'b0;
  pins.rst_cfg_n = 1'b0;
  model_prof_reset();
  model_cfg_reset();
  repeat (cycles) begin
    @(negedge pins.clk_prof);
    if (cfg_phase === 1'b1)
      phase_high++;
  end
  pins.rst_prof_n = 1'b1;
  pins.rst_cfg_n = 1'b1;
  if (phase_high > 4)
    check_fail($sformatf("joint reset: cfg_phase high in %0d of %0d cycles", phase_high, cycles));
  expect_read(ADDR_CTRL, 32'h0);
  expect_read(ADDR_PART_ENABLE, 32'h0);
  expect_read(ADDR_HASH_SEED, 32'h0);
endtask

function automatic void model_cfg_reset();
  for (int k = 0; k < PARTITIONS; k++)
    if (enable_mask[k])
      model_disable(k);
  enable_mask = 8'h00;
  hash_seed = '0;
  foreach (builder[k])
    builder[k].seed = '0;
endfunction

// Exact totals of fresh keys on one partition: UPDATES against the model's records
task automatic exact_traffic(string phase, int k, int keys, int repeats);
  path_spec_t  paths [$];
  logic [31:0] base [BANKS];
  write_enable(8'h00);
  wait_drained(8'hFF);
  prof_cycles(60);
  snap_base(base);
  model_on[k] = 1'b1;
  write_enable(8'h1 << k);
  for (int i = 0; i < keys; i++)
    paths.push_back(hot_path(-1, 1 + i % 4));
  push_loop(k, paths, repeats, 10);
  drain_slowly();
  check_updates(phase, base);
endtask

// Power-on from whatever state the flops hold, every reset at its minimum length
task automatic power_on_minimum();
  pins.rst_prof_n = 1'b0;
  pins.rst_cfg_n = 1'b0;
  pins.rst_trc_n = 8'h00;
  fork
    begin
      prof_cycles(16);
      pins.rst_prof_n = 1'b1;
      pins.rst_cfg_n = 1'b1;
    end
    begin
      trc_cycles(0, 16);
      pins.rst_trc_n = 8'hFF;
    end
  join
  prof_cycles(12);
  prof_ready = 1'b1;
  expect_read(ADDR_ID, 32'h4850_5001);
  expect_read(ADDR_CTRL, 32'h0);
  expect_read(ADDR_PART_ENABLE, 32'h0);
  axi_write(ADDR_CTRL, 32'h1);
endtask

// Random start state (the run's own arguments choose it), minimum resets alone and together
task automatic test_start();
  snapshot_t snapshot;
  power_on_minimum();
  export_now(snapshot);
  for (int e = 0; e < 16; e++)
    if (snapshot[e].valid)
      check_fail($sformatf("start: tracker entry %0d valid after power-on", e));
  write_seed(32'h2468_ACE1);
  exact_traffic("start: after power-on", 2, 6, 80);
  write_enable(8'h24);
  push_loop(2, '{hot_path(-1, 1), hot_path(-1, 3)}, 100, 0);
  push_loop(5, '{hot_path(-1, 2)}, 120, 0);
  final_check("start: two partitions", 8'h24);

  // each reset alone at its minimum length, then an access at once
  pulse_trace_reset(5);
  exact_traffic("start: after trace reset", 5, 5, 60);
  pulse_cfg_reset();
  axi_write(ADDR_CTRL, 32'h1);
  write_seed(32'h2468_ACE1);
  exact_traffic("start: after configuration reset", 2, 5, 60);
  pulse_prof_reset();
  exact_traffic("start: after profiler reset", 5, 5, 60);
  pulse_joint_reset();
  axi_write(ADDR_CTRL, 32'h1);
  write_seed(32'h2468_ACE1);
  exact_traffic("start: after joint reset", 2, 5, 60);
  write_enable(8'h04);
  push_loop(2, '{hot_path(-1, 2), hot_path(-1, 4)}, 90, 0);
  final_check("start: end", 8'h04);
endtask

// R2: each queue side reset alone at all 16 pointer offsets, clk_trcK running and stopped
task automatic r2_round(int k, bit prof_side, bit stopped, int offset);
  path_spec_t  keys [$];
  logic [31:0] start_updates [BANKS];
  logic [31:0] end_updates [BANKS];
  logic [31:0] cycles;
  logic [31:0] idle [BANKS];
  int          misses = 56;
  int          bound;
  int          records_start;

  // move both pointers on by the offset with a drain of that many entries
  write_enable(8'h1 << k);
  for (int i = 0; i < offset; i++)
    keys.push_back(fresh_path(-1, 1, 1));
  push_loop(k, keys, 1, 0);
  wait_lanes_done(k);
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  prof_cycles(40);

  // misses of bank k across the reset, counted only as a bound
  perf_snap(cycles, start_updates, idle);
  write_enable(8'h1 << k);
  drop_exact[k] = 1'b0;
  settle_all();
  records_start = table_model.made_least(k);
  push_misses(k, k, misses, 1'b1);
  trc_cycles(k, 50 + offset % 4);
  model_on[k] = 1'b0;
  settle_all();
  bound = table_model.made_most(k) - records_start;
  if (stopped)
    trc_stop[k] = 1'b1;
  if (prof_side) begin
    pulse_prof_reset();
    prof_cycles(stopped ? 120 : 4);
    trc_stop[k] = 1'b0;
  end else if (stopped) begin
    @(negedge pins.clk_prof);
    pins.rst_trc_n[k] = 1'b0;
    cache[k].lose_entries();
    cache[k].drops = 0;
    builder[k].clear();
    prof_cycles(60);
    trc_stop[k] = 1'b0;
    trc_cycles(k, 16);
    pins.rst_trc_n[k] = 1'b1;
  end else begin
    pulse_trace_reset(k);
  end
  lane_queue[k].delete();
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  prof_cycles(80);
  perf_snap(cycles, end_updates, idle);

  // A profiler reset keeps the cache, whose entries arrive with the drain.
  // Nothing may arrive twice, so every miss gives at most one update.
  if (prof_side)
    bound = misses;
  if (!prof_side && end_updates[k] - start_updates[k] > bound)
    check_fail($sformatf("R2 %s offset %0d%s: %0d updates from %0d records written", prof_side ? "profiler" : "trace",
                         offset, stopped ? " stopped" : "", end_updates[k] - start_updates[k], bound));
  if (prof_side && end_updates[k] > bound)
    check_fail($sformatf("R2 profiler offset %0d%s: %0d updates since the reset, at most %0d", offset,
                         stopped ? " stopped" : "", end_updates[k], bound));
  cache[k].reset();
  builder[k].clear();
  drop_exact[k] = 1'b1;
  exact_traffic($sformatf("R2 %s offset %0d%s", prof_side ? "profiler" : "trace", offset, stopped ? " stopped" : ""),
                k, 3, 20);
endtask

task automatic test_r2();
  power_on();
  write_seed(32'h5EED_0002);
  for (int side = 0; side < 2; side++)
    for (int stopped = 0; stopped < 2; stopped++)
      for (int offset = 0; offset < 16; offset++)
        r2_round(3, side[0], stopped[0], offset);
  write_enable(8'h08);
  push_loop(3, '{hot_path(-1, 1), hot_path(-1, 2)}, 100, 0);
  final_check("R2 end", 8'h00);
endtask

// Counterexample traces of the protocol models as directed tests
task automatic test_models();
  path_spec_t  same_set [$];
  path_spec_t  other_set [$];
  path_spec_t  interleaved [$];
  snapshot_t   snapshot;

  power_on();
  write_seed(32'h0D0E_0F10);

  // write pointer cleared in REQ: a trace reset while the read side streams,
  // clk_prof faster than clk_trc
  trc_period[1] = 1.3;
  for (int round = 0; round < 4; round++) begin
    write_enable(8'h02);
    model_on[1] = 1'b0;
    drop_exact[1] = 1'b0;
    push_misses(1, 1, 90, 1'b1);
    trc_cycles(1, 60 + 3 * round);
    pulse_trace_reset(1);
    lane_queue[1].delete();
    write_enable(8'h00);
    wait_drained(8'h02);
    cache[1].reset();
    drop_exact[1] = 1'b1;
    exact_traffic($sformatf("model trace %0d: trace reset while streaming", round), 1, 3, 30);
  end
  trc_period[1] = 0.833;

  // two handshake rounds: a second rst_prof_n a few cycles after the first
  // ends, clk_trc slower than clk_prof
  trc_period[2] = 1.9;
  for (int gap = 1; gap <= 6; gap++) begin
    write_enable(8'h04);
    model_on[2] = 1'b0;
    drop_exact[2] = 1'b0;
    push_misses(2, 2, 70, 1'b1);
    trc_cycles(2, 55);
    pulse_prof_reset();
    prof_cycles(gap);
    pulse_prof_reset();
    prof_cycles(20);
    lane_queue[2].delete();
    write_enable(8'h00);
    wait_drained(8'h04);
    cache[2].reset();
    drop_exact[2] = 1'b1;
    exact_traffic($sformatf("model trace: second profiler reset %0d cycles after the first", gap), 2, 3, 30);
  end
  trc_period[2] = 0.833;

  // a trace reset while the write side waits in ACK after a profiler reset
  trc_period[4] = 2.1;
  for (int delay = 0; delay < 8; delay++) begin
    write_enable(8'h10);
    model_on[4] = 1'b0;
    drop_exact[4] = 1'b0;
    push_misses(4, 4, 60, 1'b1);
    trc_cycles(4, 50);
    pulse_prof_reset();
    trc_cycles(4, delay);
    pulse_trace_reset(4);
    lane_queue[4].delete();
    write_enable(8'h00);
    wait_drained(8'h10);
    cache[4].reset();
    drop_exact[4] = 1'b1;
    exact_traffic($sformatf("model trace: trace reset %0d cycles into the profiler flush", delay), 4, 3, 30);
  end
  trc_period[4] = 0.833;

  // forwarding from the write that landed: two updates to one set two cycles
  // apart, from a drain that alternates two sets of one bank
  pulse_prof_reset();
  prof_cycles(40);
  for (int i = 0; i < 4; i++) begin
    same_set.push_back(fresh_path(6, 1, 1, 19));
    other_set.push_back(fresh_path(6, 1, 1, 20));
    interleaved.push_back(same_set[i]);
    interleaved.push_back(other_set[i]);
  end
  write_enable(8'h40);
  push_loop(6, interleaved, 30 , 0);
  final_check("model trace: one set every second cycle", 8'h40);
  write_enable(8'h40);
  push_loop(6, interleaved, 7, 0);
  final_check("model trace: one set every second cycle, again", 8'h40);

  // and an update followed by a walker settle of its set: after a tick every
  // set is owed a halving, and sparse updates walk across the sets
  axi_write(ADDR_CTRL, 32'h3);
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  sweep_model = 1'b1;
  wait_tick_then_stop();
  axi_write(ADDR_CTRL, 32'h1);
  sweep_model = 1'b0;
  write_enable(8'h40);
  for (int set = 0; set < 128; set += 9)
    push_loop(6, '{fresh_path(6, 1, 1, set)}, 1 + set % 5, 0);
  push_loop(6, interleaved, 3, 0);
  final_check("model trace: update then walker settle", 8'h40);
endtask

// Collisions in the combining cache and the banks
task automatic test_collisions();
  path_spec_t  fillers [$];
  path_spec_t  hot;
  path_spec_t  fresh;
  path_spec_t  set_keys [$];
  logic [31:0] base [BANKS];
  logic [31:0] cycles;
  logic [31:0] updates [BANKS];
  logic [31:0] idle [BANKS];
  logic [31:0] data;
  snapshot_t   snapshot;
  int          hot_count;
  int          total_exec;
  int          drops_total;

  power_on();
  write_seed(32'h0C01_1DE5);

  // a hit on the victim slot: with the cache full the victim is one of the two
  // lowest counts, so both are hit in the cycle that allocates a new key
  snap_base(base);
  write_enable(8'h01);
  for (int i = 0; i < CC_ENTRIES; i++)
    fillers.push_back(fresh_path(-1, 1, 1));
  for (int i = 0; i < CC_ENTRIES; i++)
    push_loop(0, '{fillers[i]}, (i < 2) ? 1 + i : 4 + i % 7, 0);
  trc_cycles(0, 4);
  fresh = fresh_path(-1, 1, 1);
  push_cycle(0, '{fillers[0], fillers[1], fresh}, 1'b0);
  wait_lanes_done(0);
  drain_slowly();
  check_updates("victim hit", base);
  check_drops("victim hit", 8'h01);
  pulse_prof_reset();
  prof_cycles(40);

  // a spill and an allocation in one cycle, with the victim invalid and valid
  hot = fresh_path(-1, 1, 1);
  write_enable(8'h02);
  push_loop(1, '{hot}, 254, 0);
  push_cycle(1, '{hot, hot, fresh_path(-1, 1, 1)}, 1'b0);
  wait_lanes_done(1);
  final_check("spill and allocation, victim free", 8'h02);
  pulse_prof_reset();
  prof_cycles(40);
  snap_base(base);
  fillers = {};
  hot = fresh_path(-1, 1, 1);
  write_enable(8'h02);
  push_loop(1, '{hot}, 250, 0);
  for (int i = 1; i < CC_ENTRIES; i++)
    push_loop(1, '{fresh_path(-1, 1, 1)}, 2, 0);
  push_cycle(1, '{hot, hot, hot, hot}, 1'b0);
  push_cycle(1, '{hot, hot, fresh_path(-1, 1, 1)}, 1'b0);
  wait_lanes_done(1);
  drain_slowly();
  check_updates("spill and allocation, victim valid", base);
  check_drops("spill and allocation, victim valid", 8'h02);
  pulse_prof_reset();
  prof_cycles(40);

  // back-to-back updates to one set: a drain of eight keys of one set, more
  // keys than ways
  for (int i = 0; i < 8; i++)
    set_keys.push_back(fresh_path(5, 1, 1, 33));
  write_enable(8'h20);
  foreach (set_keys[i])
    push_loop(5, '{set_keys[i]}, 20 + 13 * i, 0);
  final_check("back-to-back updates to one set", 8'h20);
  pulse_prof_reset();
  prof_cycles(40);

  // a sweep tick during updates: every update still retires
  snap_base(base);
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_misses(k, k, 2000, 1'b1);
  trc_cycles(0, 400);
  figure_bank_updates("bank_updates_per_kcycle_ticks", 1000);
  wait_all_lanes_done();
  axi_write(ADDR_SWEEP_PERIOD, 32'h0);
  write_enable(8'h00);
  wait_drained(8'hFF);
  prof_cycles(100);
  check_updates("tick during updates", base);
  pulse_prof_reset();
  prof_cycles(40);

  // second review case 2, second part: a spill while the queue is full. Eight
  // partitions flood bank 0, so partition 0's queue fills, while its hot key
  // spills into bank 1 alone.
  snap_base(base);
  drops_total = 0;
  for (int k = 0; k < PARTITIONS; k++) begin
    drop_exact[k] = 1'b0;
    axi_read(ADDR_DROPS + 12'(4 * k), data);
    drops_total -= data[15:0];
  end
  exec_count.delete();
  hot = fresh_path(1, 1, 1);
  write_enable(8'hFF);
  for (int k = 1; k < PARTITIONS; k++)
    push_misses(k, 0, 500, 1'b0);
  for (int c = 0; c < 500; c++) begin
    fresh = fresh_path(0, 1, 1);
    push_cycle(0, '{hot, hot, hot, fresh}, 1'b0);
  end
  drain_slowly();
  perf_snap(cycles, updates, idle);
  export_now(snapshot);
  hot_count = 0;
  for (int e = 0; e < 16; e++)
    if (snapshot[e].valid && snapshot[e].key == hot.key)
      hot_count = snapshot[e].count;
  for (int k = 0; k < PARTITIONS; k++) begin
    axi_read(ADDR_DROPS + 12'(4 * k), data);
    drops_total += data[15:0];
  end
  total_exec = 0;
  foreach (exec_count[key])
    total_exec += exec_count[key];
  if (updates[0] - base[0] + hot_count + drops_total != total_exec)
    check_fail($sformatf("spill with a full queue: %0d misses and %0d of the hot key counted, %0d dropped, %0d executed",
                         updates[0] - base[0], hot_count, drops_total, total_exec));
  $display("spill with a full queue: hot key %0d of 1500, %0d drops", hot_count, drops_total);
  for (int k = 0; k < PARTITIONS; k++)
    drop_exact[k] = 1'b1;
  lone_updates();
  for (int b = 0; b < BANKS; b += 2)
    ways_from_macros(b);
endtask

// Exact counts and starts of chosen keys in a snapshot
function automatic int exact_errors(string phase, snapshot_t snapshot, path_spec_t keys [$], int o, bit report);
  int found = 0;
  foreach (keys[i]) begin
    int place = -1;
    for (int e = 0; e < 16; e++)
      if (snapshot[e].valid && snapshot[e].key == keys[i].key)
        place = e;
    if (place < 0)
      found += failure(report, $sformatf("%s: key 0x%08h (model count %0d) missing from the export", phase,
                                         keys[i].key, table_model.lookup(keys[i].key, o)));
    else if (snapshot[place].count != table_model.lookup(keys[i].key, o))
      found += failure(report, $sformatf("%s: key 0x%08h count %0d, model %0d", phase, keys[i].key,
                                         snapshot[place].count, table_model.lookup(keys[i].key, o)));
    else if (snapshot[place].start !== keys[i].start)
      found += failure(report, $sformatf("%s: key 0x%08h start 0x%011h, sent 0x%011h", phase, keys[i].key,
                                         snapshot[place].start, keys[i].start));
  end
  if (report && found != 0)
    for (int e = 0; e < 16; e++)
      if (snapshot[e].valid)
        $display("  export entry %0d: key 0x%08h count %0d, model %0d", e, snapshot[e].key, snapshot[e].count,
                 table_model.lookup(snapshot[e].key, o));
  return found;
endfunction

task automatic check_exact(string phase, snapshot_t snapshot, path_spec_t keys [$]);
  int found [$];
  int closest;
  settle_all();
  foreach (table_model.outcomes[o])
    found.push_back(exact_errors(phase, snapshot, keys, o, 1'b0));
  closest = fit_outcomes(found);
  if (closest >= 0)
    void'(exact_errors(phase, snapshot, keys, closest, 1'b1));
endtask

// Every entry of one partition allocates, evicts a count of 3 and drains. The
// tracked keys fill one half of the cache at count 3, the other keys the other
// half at 6, and newcomers at 4 then evict exactly the tracked keys. The
// tracked keys come back hot, so that they lead the export.
task automatic entries_round(int k, bit upper);
  path_spec_t  tracked [$];
  path_spec_t  others [$];
  path_spec_t  fill [$];
  path_spec_t  path;
  logic [31:0] base [BANKS];
  snapshot_t   snapshot;
  int          hot_cycles;

  pulse_prof_reset();
  prof_cycles(40);
  snap_base(base);
  write_enable(8'h1 << k);
  for (int i = 0; i < 16; i++) begin
    tracked.push_back(fresh_path(-1, 1, 1));
    others.push_back(fresh_path(-1, 1, 1));
  end

  // fill
  fill = upper ? {others, tracked} : {tracked, others};
  foreach (fill[i]) begin
    path = fill[i];
    push_cycle(k, '{path, path, path}, 1'b0);
    if ((upper && i < 16) || (!upper && i >= 16))
      push_cycle(k, '{path, path, path}, 1'b0);
    lane_queue[k].push_back('0);
  end

  // newcomers evict the tracked keys
  for (int i = 0; i < 16; i++) begin
    path = fresh_path(-1, 1, 1);
    push_cycle(k, '{path, path, path, path}, 1'b0);
    lane_queue[k].push_back('0);
  end

  // Tracked keys return. In the upper half they pass 255 once, so every entry
  // also spills and keeps a remainder of 21.
  hot_cycles = upper ? 69 : 5;
  foreach (tracked[i]) begin
    path = tracked[i];
    for (int c = 0; c < hot_cycles; c++)
      push_cycle(k, '{path, path, path, path}, 1'b0);
    lane_queue[k].push_back('0);
  end
  wait_lanes_done(k);
  drain_slowly();

  // Drains of many keys can leave the tracker behind, so every key is touched
  // once more and drained alone. The tracked keys go last, into the upper half.
  write_enable(8'h1 << k);
  fill = {others, tracked};
  foreach (fill[i]) begin
    path = fill[i];
    push_cycle(k, '{path}, 1'b0);
    lane_queue[k].push_back('0);
  end
  wait_lanes_done(k);
  drain_slowly();
  export_now(snapshot);
  check_exact($sformatf("entries of partition %0d, %s half", k, upper ? "upper" : "lower"), snapshot, tracked);
  check_updates($sformatf("entries of partition %0d", k), base);
  check_drops($sformatf("entries of partition %0d", k), 8'h1 << k);
endtask

task automatic test_entries();
  power_on();
  write_seed(32'h3E17_4A05);
  for (int k = 0; k < PARTITIONS; k++) begin
    entries_round(k, 1'b0);
    entries_round(k, 1'b1);
  end
  drain_full_entries();
endtask

// Lazy halving in every bank: a touch after idle time, saturation of the owed
// count over 14 ticks, and the table cleared by rst_prof_n
task automatic contention_decay();
  path_spec_t decay [$];
  snapshot_t  snapshot;
  int         ticks_before;

  pulse_prof_reset();
  prof_cycles(40);
  for (int b = 0; b < BANKS; b++)
    decay.push_back(hot_path(b, 1));
  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    push_loop(b, '{decay[b]}, 2000 + 4 * b);
  drain_slowly();

  // the walker passes every set many times before the touch
  prof_cycles(600);
  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    push_loop(b, '{decay[b]}, 3);
  drain_slowly();
  export_now(snapshot);
  check_exact("decay: touch after idle", snapshot, decay);

  // 14 ticks with no touch, so every owed count saturates
  axi_write(ADDR_CTRL, 32'h3);
  sweep_model = 1'b1;
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  ticks_before = ticks_seen;
  while (ticks_seen < ticks_before + 14)
    prof_cycles(16);
  wait_tick_then_stop();
  axi_write(ADDR_CTRL, 32'h1);
  sweep_model = 1'b0;
  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    push_loop(b, '{decay[b]}, 5 + b);
  drain_slowly();
  export_now(snapshot);
  check_exact("decay: touch after 14 ticks", snapshot, decay);

  // rst_prof_n empties the table
  pulse_prof_reset();
  prof_cycles(40);
  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    push_loop(b, '{decay[b]}, 7 + b);
  drain_slowly();
  export_now(snapshot);
  check_exact("decay: touch after the profiler reset", snapshot, decay);
endtask

// All partitions drain into bank 3 together, so every ingress buffer fills and
// wraps. Between rounds, lanes offered to disabled partitions count nothing.
task automatic contention_ingress();
  path_spec_t  keys [$];
  path_spec_t  ignored [$];
  logic [31:0] base [BANKS];
  snapshot_t   snapshot;

  pulse_prof_reset();
  prof_cycles(40);
  snap_base(base);
  for (int i = 0; i < 2 * PARTITIONS; i++)
    keys.push_back(hot_path(3, 1));
  for (int round = 0; round < 14; round++) begin
    write_enable(8'hFF);
    for (int k = 0; k < PARTITIONS; k++) begin
      push_loop(k, '{keys[2 * k]}, 1 + int'($urandom_range(7)));
      push_loop(k, '{keys[2 * k + 1]}, 1 + int'($urandom_range(7)));
    end
    wait_all_lanes_done();
    write_enable(8'h00);
    wait_drained(8'hFF);
    if (round % 4 == 1) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        model_on[k] = 1'b0;
        ignored = {hot_path(-1, 1), hot_path(-1, 2)};
        push_loop(k, ignored, 20);
      end
      wait_all_lanes_done();
      prof_cycles(60);
      for (int k = 0; k < PARTITIONS; k++)
        model_on[k] = 1'b1;
    end
  end

  // one last update per key, each passing the chain alone
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_loop(k, '{keys[2 * k], keys[2 * k + 1]}, 1);
  drain_slowly();
  export_now(snapshot);
  check_exact("ingress rounds", snapshot, keys);
  check_updates("ingress rounds", base);
endtask

// A hot candidate from either bank of column c meets a stream of cold ones
// from the east and from its neighbour bank, and must reach the tracker.
task automatic contention_chain();
  path_spec_t hot;
  snapshot_t  snapshot;
  logic [7:0] flood;
  int         hot_bank;

  for (int column = 0; column < 3; column++)
    for (int side = 0; side < 2; side++) begin
      hot_bank = 2 * column + side;
      pulse_prof_reset();
      prof_cycles(40);
      flood = '0;
      for (int k = 0; k < PARTITIONS; k++)
        if (k / 2 > column || (k / 2 == column && k != hot_bank))
          flood[k] = 1'b1;
      write_enable(flood | (8'h1 << hot_bank));
      for (int k = 0; k < PARTITIONS; k++)
        if (flood[k])
          push_misses(k, k, 1200, 1'b1);
      hot = hot_path(hot_bank, 1);
      push_loop(hot_bank, '{hot}, 150 + 10 * hot_bank);
      wait_lanes_done(hot_bank);
      trc_cycles(hot_bank, 40);
      write_enable(flood);
      wait_drained(8'h1 << hot_bank);
      prof_cycles(40);
      export_now(snapshot);
      check_exact($sformatf("chain stage %0d, bank %0d against the stream", column, hot_bank), snapshot, '{hot});
      for (int k = 0; k < PARTITIONS; k++)
        if (flood[k])
          lane_queue[k].delete();
      wait_all_lanes_done();
      write_enable(8'h00);
      wait_drained(8'hFF);
    end
endtask

task automatic test_contention();
  power_on();
  write_seed(32'h6B1D_2C93);
  contention_decay();
  contention_ingress();
  contention_chain();
endtask

// Reset sweeps across the clock crossings

// One bank's UPDATES count, with the cycle count of the same snapshot
task automatic bank_updates(int b, output logic [31:0] cycles, output logic [31:0] updates);
  axi_write(ADDR_PERF_SNAP, 32'h1);
  prof_cycles(4);
  axi_read(ADDR_CYCLES_SNAP, cycles);
  axi_read(ADDR_UPDATES_SNAP + 12'(4 * b), updates);
endtask

task automatic wait_lanes_driven(int k);
  while (lane_queue[k].size() != 0)
    @(negedge pins.clk_trc[k]);
endtask

// Asserts one reset at its minimum length, starting at the next edge
task automatic sweep_reset(string kind, int k);
  case (kind)
    "trace": begin
      pins.rst_trc_n[k] = 1'b0;
      model_on[k] = 1'b0;
      cache[k].lose_entries();
      cache[k].drops = 0;
      builder[k].clear();
      trc_cycles(k, 16);
      pins.rst_trc_n[k] = 1'b1;
    end
    "prof": begin
      pins.rst_prof_n = 1'b0;
      model_prof_reset();
      prof_cycles(16);
      pins.rst_prof_n = 1'b1;
    end
    "cfg": begin
      pins.rst_cfg_n = 1'b0;
      model_cfg_reset();
      repeat (8)
        cfg_point();
      pins.rst_cfg_n = 1'b1;
    end
    default: check_fail({"unknown reset ", kind});
  endcase
endtask

// A miss stream from partition k into bank k must retire one record a
// cycle with exact totals, so no credit was lost or duplicated. With
// strobe_checked at 0 only the DROPS total is compared, so that a missing
// credit fails once under its phase rather than once for every dropped lane.
task automatic credit_check(string phase, int k, bit strobe_checked = 1'b1);
  logic [31:0] cycles_a;
  logic [31:0] cycles_b;
  logic [31:0] updates_a;
  logic [31:0] updates_b;
  logic [31:0] base [BANKS];
  int          rate;
  snap_base(base);
  model_on[k] = 1'b1;
  drop_exact[k] = strobe_checked;
  write_enable(8'h1 << k);
  push_misses(k, k, 700);
  trc_cycles(k, 150);
  bank_updates(k, cycles_a, updates_a);
  prof_cycles(300);
  bank_updates(k, cycles_b, updates_b);
  rate = int'(1000.0 * real'(updates_b - updates_a) / real'(cycles_b - cycles_a) + 0.5);
  if (rate < 990)
    check_fail($sformatf("%s: partition %0d then delivers %0d records per 1000 cycles", phase, k, rate));
  wait_lanes_done(k);
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  prof_cycles(40);
  check_updates(phase, base);
  check_drops(phase, 8'h1 << k);
  drop_exact[k] = 1'b1;
endtask

// The cache of partition k is full of single counts, so one fresh key
// evicts exactly one record. The reset starts a given number of cycles
// after that key is offered at the retire port.
task automatic crossing_round(string kind, int k, int offset);
  logic [31:0] cycles;
  logic [31:0] updates_first;
  logic [31:0] updates_then;
  logic [31:0] drops_before;
  logic [31:0] drops_after;
  string       phase;

  phase = $sformatf("%s reset %0d cycles into an eviction of partition %0d", kind, offset, k);
  write_enable(8'h1 << k);
  for (int i = 0; i < CC_ENTRIES; i++)
    push_cycle(k, '{fresh_path(k, 1, 1)}, 1'b0);
  wait_lanes_done(k);
  prof_cycles(20);
  bank_updates(k, cycles, updates_first);
  axi_read(ADDR_DROPS + 12'(4 * k), drops_before);

  drop_exact[k] = 1'b0;
  push_cycle(k, '{fresh_path(k, 1, 1)}, 1'b0);
  wait_lanes_driven(k);
  if (kind == "trace")
    trc_cycles(k, offset);
  else
    prof_cycles(offset);
  sweep_reset(kind, k);

  // the queue flush must finish and the cache must drain
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  prof_cycles(40);
  bank_updates(k, cycles, updates_then);
  axi_read(ADDR_DROPS + 12'(4 * k), drops_after);

  // A trace reset loses the cache and may lose the record in flight. A
  // profiler reset restarts UPDATES and keeps the cache, which then drains
  // either the new key or, when the flush turned the allocation into a drop,
  // the old victim.
  if (kind == "trace") begin
    if (updates_then - updates_first > 1)
      check_fail($sformatf("%s: %0d updates from one record", phase, updates_then - updates_first));
    if (drops_after != 0)
      check_fail($sformatf("%s: DROPS_%0d reads %0d after the trace reset", phase, k, drops_after));
  end else begin
    if (updates_then != CC_ENTRIES)
      check_fail($sformatf("%s: %0d updates after the reset, %0d entries drained", phase, updates_then, CC_ENTRIES));
    if (drops_after - drops_before > 1)
      check_fail($sformatf("%s: DROPS_%0d rose by %0d", phase, k, drops_after - drops_before));
  end
  cache[k].reset();
  cache[k].drops = int'(drops_after[15:0]);
  builder[k].clear();
  credit_check(phase, k);
endtask

// The drop-count handshake runs all the time, about 18 trace cycles a
// round, so a sweep over 40 trace cycles from one drop covers every step
// of at least one round.
task automatic handshake_round(string kind, int k, int offset);
  string phase;
  int    drops;

  phase = $sformatf("%s reset %0d cycles after a drop of partition %0d", kind, offset, k);
  write_enable(8'h1 << k);
  drop_exact[k] = 1'b0;
  push_cycle(k, '{fresh_path(k, 1, 1), fresh_path(k, 1, 1)}, 1'b0);
  wait_lanes_driven(k);
  case (kind)
    "trace": trc_cycles(k, offset);
    "prof": prof_cycles(offset);
    default: repeat (offset) cfg_point();
  endcase
  sweep_reset(kind, k);

  // back to work: configuration after rst_cfg_n, queue flush after the others
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  if (kind == "cfg") begin
    axi_write(ADDR_CTRL, 32'h1);
    write_seed(32'h1234_5678);
  end
  model_on[k] = 1'b1;
  drops = cache[k].drops;
  cache[k].reset();
  cache[k].drops = drops;
  write_enable(8'h1 << k);
  trc_cycles(k, 10);
  drop_exact[k] = 1'b1;

  // six more drops, then DROPS must show the counter
  for (int c = 0; c < 2; c++)
    push_cycle(k, '{fresh_path(k, 1, 1), fresh_path(k, 1, 1), fresh_path(k, 1, 1), fresh_path(k, 1, 1)}, 1'b0);
  wait_lanes_done(k);
  check_drops(phase, 8'h1 << k);
  write_enable(8'h00);
  wait_drained(8'h1 << k);
endtask

task automatic crossing_sweeps();
  pulse_prof_reset();
  prof_cycles(40);
  write_enable(8'h00);
  wait_drained(8'hFF);
  for (int offset = 0; offset < 28; offset++) begin
    crossing_round("trace", 6, offset);
    crossing_round("prof", 1, offset);
  end
  for (int offset = 0; offset < 40; offset++) begin
    handshake_round("trace", 2, offset);
    handshake_round("prof", 5, offset);
  end
  for (int offset = 0; offset < 20; offset++)
    handshake_round("cfg", 7, offset);
endtask

// Lazy halving in every set of every bank. Counts of 257 before a profiler
// reset leave a stale word in every set, which only an owed count of 12
// hides. Nine more after the reset and one tick leave 4 in every set.
task automatic sweep_every_set();
  path_spec_t set_key [BANKS][SETS];
  path_spec_t batch [$];
  snapshot_t  snapshot;
  path_spec_t saturated;

  pulse_prof_reset();
  prof_cycles(200);
  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    for (int s = 0; s < SETS; s++) begin
      set_key[b][s] = fresh_path(b, 1, 1, s);
      push_loop(b, '{set_key[b][s]}, 257);
    end
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);
  pulse_prof_reset();
  prof_cycles(200);

  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    for (int s = 0; s < SETS; s++)
      push_loop(b, '{set_key[b][s]}, 9);
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);
  prof_cycles(100);
  axi_write(ADDR_CTRL, 32'h3);
  sweep_model = 1'b1;
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  wait_tick_then_stop();
  axi_write(ADDR_CTRL, 32'h1);
  sweep_model = 1'b0;

  // Sixteen sets of one bank at a time. Each batch is touched once more
  // than the one before, so it displaces that batch from the tracker, and
  // drains on a slow trace clock to keep its candidates apart.
  for (int round = 0; round < BANKS * SETS / 16; round++) begin
    int b = round / (SETS / 16);
    int first = 16 * (round % (SETS / 16));
    batch = {};
    write_enable(8'h1 << b);
    for (int s = first; s < first + 16; s++) begin
      batch.push_back(set_key[b][s]);
      push_loop(b, '{set_key[b][s]}, round + 1);
    end
    wait_lanes_done(b);
    trc_period[b] = 7.0;
    trc_cycles(b, 2);
    write_enable(8'h00);
    wait_drained(8'h1 << b);
    trc_period[b] = 0.833;
    prof_cycles(20);
    export_now(snapshot);
    check_exact($sformatf("bank %0d, sets %0d to %0d after one tick", b, first, first + 15), snapshot, batch);
  end

  // a count that passes 4095 stops there
  saturated = set_key[0][0];
  write_enable(8'h01);
  push_loop(0, '{saturated}, 4100);
  drain_slowly();
  export_now(snapshot);
  check_exact("count at 4095", snapshot, '{saturated});

  owed_saturation(set_key);
endtask

// Misses of one bank, as push_misses gives them, in sets group_first to group_first + 15 only
function automatic void push_group_misses(int k, int bank, int cycles, int group_first);
  path_spec_t path;
  branch_t    stream [$];
  for (int c = 0; c < cycles; c++) begin
    do
      path = fresh_path(bank, 4, 4);
    while (key_set(path.key) < group_first || key_set(path.key) >= group_first + 16);
    path_branches(path, stream);
    mark_maybe(path, 1);
  end
  push_stream(k, stream, 0);
endfunction

// Partition b keeps bank b busy with misses into sixteen sets while the sweep
// gives twelve ticks. The other sets then owe twelve halvings at once, because
// a bank whose input is never empty leaves the walker no cycle to settle them.
task automatic busy_ticks(string phase, int group_first);
  logic [31:0] cycles_a;
  logic [31:0] cycles_b;
  logic [31:0] updates_a [BANKS];
  logic [31:0] updates_b [BANKS];
  logic [31:0] idle_a [BANKS];
  logic [31:0] idle_b [BANKS];
  int          ticks_before;

  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_group_misses(k, k, 2000, group_first);
  trc_cycles(0, 300);
  perf_snap(cycles_a, updates_a, idle_a);

  axi_write(ADDR_CTRL, 32'h3);
  sweep_model = 1'b1;
  ticks_before = ticks_seen;
  axi_write(ADDR_SWEEP_PERIOD, 32'h1);
  while (ticks_seen < ticks_before + 11)
    prof_cycles(4);
  wait_tick_then_stop();
  axi_write(ADDR_CTRL, 32'h1);
  sweep_model = 1'b0;
  if (ticks_seen != ticks_before + 12)
    check_fail($sformatf("%s: %0d ticks seen, twelve intended", phase, ticks_seen - ticks_before));

  perf_snap(cycles_b, updates_b, idle_b);
  for (int b = 0; b < BANKS; b++)
    if (idle_b[b] != idle_a[b])
      check_fail($sformatf("%s: bank %0d input went empty %0d times during the ticks", phase, b,
                           idle_b[b] - idle_a[b]));
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);
endtask

// One more execution count for a batch of keys of bank b, drained slowly so
// that each key reaches the tracker alone, then their exact counts
task automatic touch_batch(string phase, int b, path_spec_t batch [$], int repeats);
  snapshot_t snapshot;
  write_enable(8'h1 << b);
  foreach (batch[i])
    push_loop(b, '{batch[i]}, repeats);
  wait_lanes_done(b);
  trc_period[b] = 7.0;
  trc_cycles(b, 2);
  write_enable(8'h00);
  wait_drained(8'h1 << b);
  trc_period[b] = 0.833;
  prof_cycles(20);
  export_now(snapshot);
  check_exact(phase, snapshot, batch);
endtask

// Owed counts up to their limit of 12 in every set of every bank. Every set
// holds at least 257 before twelve ticks that no access interrupts, so it
// settles to 0, where an owed count that stopped at 8 would leave 1 or more.
// Sets 112 to 127 carry the first traffic and get their turn second.
task automatic owed_saturation(path_spec_t set_key [BANKS][SETS]);
  path_spec_t batch [$];

  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    for (int s = 0; s < SETS; s++)
      push_loop(b, '{set_key[b][s]}, 257);
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);

  busy_ticks("owed sets 0 to 111", 112);
  for (int b = 0; b < BANKS; b++)
    for (int first = 0; first < 112; first += 16) begin
      batch = {};
      for (int s = first; s < first + 16; s++)
        batch.push_back(set_key[b][s]);
      touch_batch($sformatf("bank %0d, sets %0d to %0d after twelve ticks", b, first, first + 15), b, batch,
                  2 + 7 * b + first / 16);
    end

  write_enable(8'hFF);
  for (int b = 0; b < BANKS; b++)
    for (int s = 112; s < SETS; s++)
      push_loop(b, '{set_key[b][s]}, 257);
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);

  busy_ticks("owed sets 112 to 127", 0);
  for (int b = 0; b < BANKS; b++) begin
    batch = {};
    for (int s = 112; s < SETS; s++)
      batch.push_back(set_key[b][s]);
    touch_batch($sformatf("bank %0d, sets 112 to 127 after twelve ticks", b), b, batch, 2 + b);
  end
endtask

// Every entry of every partition drains a count of 255. The drain goes in
// entry order, so sixteen full entries take the tracker whether they come
// first or last, against entries of count 1.
task automatic drain_full_entries();
  path_spec_t keys [PARTITIONS][$];
  path_spec_t full [PARTITIONS][$];
  snapshot_t  snapshot;

  for (int half = 0; half < CC_ENTRIES / 16; half++) begin
    pulse_prof_reset();
    prof_cycles(40);
    write_enable(8'hFF);
    for (int k = 0; k < PARTITIONS; k++) begin
      keys[k] = {};
      full[k] = {};
      for (int i = 0; i < CC_ENTRIES; i++) begin
        keys[k].push_back(fresh_path(k, 1, 1, i));
        push_cycle(k, '{keys[k][i]}, 1'b0);
      end
    end
    wait_all_lanes_done();

    // the model tells which key each entry holds
    for (int k = 0; k < PARTITIONS; k++)
      for (int e = 16 * half; e < 16 * half + 16; e++)
        foreach (keys[k][i])
          if (cache[k].valid[e] && keys[k][i].key == cache[k].key[e]) begin
            full[k].push_back(keys[k][i]);
            push_loop(k, '{keys[k][i]}, 254);
          end
    wait_all_lanes_done();

    // The tracker's replacement slot is one cycle old, so the drain runs
    // on a slow trace clock to keep its candidates apart.
    for (int k = 0; k < PARTITIONS; k++) begin
      pulse_prof_reset();
      prof_cycles(40);
      trc_period[k] = 7.0;
      trc_cycles(k, 2);
      write_enable(enable_mask & ~(8'h1 << k));
      wait_drained(8'h1 << k);
      trc_period[k] = 0.833;
      prof_cycles(40);
      export_now(snapshot);
      check_exact($sformatf("partition %0d, entries %0d to %0d drained at 255", k, 16 * half, 16 * half + 15),
                  snapshot, full[k]);
    end
  end
endtask

// Two sets of each of two banks hold four keys each. The touches then
// alternate between the two sets at one record a cycle, so that each read
// comes from the macros while the update ahead of it is still in flight.
task automatic ways_from_macros(int first_bank);
  path_spec_t ways [$];
  snapshot_t  snapshot;
  logic [7:0] mask;

  pulse_prof_reset();
  prof_cycles(200);
  mask = 8'h03 << first_bank;
  for (int b = first_bank; b < first_bank + 2; b++)
    for (int i = 0; i < 8; i++)
      ways.push_back(fresh_path(b, 1, 1, 90 + 2 * b + i / 4));
  write_enable(mask);
  for (int b = first_bank; b < first_bank + 2; b++)
    for (int i = 0; i < 8; i++)
      push_loop(b, '{ways[8 * (b - first_bank) + i]}, 10 + 3 * i);
  drain_slowly();

  // Every touch matches a tracked key, so the tracker takes the drain at
  // full speed. One partition drains at a time to keep the chain clear.
  write_enable(mask);
  for (int b = first_bank; b < first_bank + 2; b++)
    for (int w = 0; w < 4; w++)
      for (int set = 0; set < 2; set++)
        push_cycle(b, '{ways[8 * (b - first_bank) + 4 * set + w]}, 1'b0);
  wait_all_lanes_done();
  for (int b = first_bank; b < first_bank + 2; b++) begin
    write_enable(enable_mask & ~(8'h1 << b));
    wait_drained(8'h1 << b);
    prof_cycles(40);
  end
  export_now(snapshot);
  check_exact($sformatf("four ways in two sets of banks %0d and %0d", first_bank, first_bank + 1), snapshot, ways);
endtask

// One record into an otherwise idle bank pair must retire, be counted and
// reach the tracker while nothing else keeps the pair's clock running.
task automatic lone_updates();
  path_spec_t  lone [$];
  logic [31:0] cycles;
  logic [31:0] updates_first;
  logic [31:0] updates_then;
  snapshot_t   snapshot;

  pulse_prof_reset();
  prof_cycles(300);
  for (int b = 0; b < BANKS; b++) begin
    lone.push_back(fresh_path(b, 1, 1));
    bank_updates(b, cycles, updates_first);
    write_enable(8'h1 << b);
    push_loop(b, '{lone[b]}, 3 + b);
    wait_lanes_done(b);
    write_enable(8'h00);
    wait_drained(8'h1 << b);
    prof_cycles(100);
    bank_updates(b, cycles, updates_then);
    if (updates_then - updates_first != 1)
      check_fail($sformatf("lone update: bank %0d counted %0d updates", b, updates_then - updates_first));
    export_now(snapshot);
    check_exact($sformatf("lone update of bank %0d", b), snapshot, lone);
  end
endtask

// Every partition fills its cache with keys of bank 0, and all eight drain at
// once. Bank 0 takes one record a cycle, so the queues fill and every drain
// waits for slots from about its seventeenth entry on.
task automatic test_drain();
  logic [31:0] base [BANKS];

  power_on();
  write_seed(32'h5D21_0C3B);
  snap_base(base);
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    for (int i = 0; i < CC_ENTRIES; i++)
      push_cycle(k, '{fresh_path(0, 1, 1)}, 1'b0);
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);
  prof_cycles(200);
  check_updates("drain into full queues", base);
  check_drops("drain into full queues", 8'hFF);
endtask

// A full cache of partition 0 in which the victim rule must pick entry 4 or 5.
// Consecutive misses into an empty cache fill the entries in key order (the
// first two in either order). Entry 2 then holds 64, entry 4 holds 10,
// entries 5 to 7 hold 20 and the others 30 or 40, so the victim alternates
// between entries 4 and 5 and a hot newcomer must evict one of them.
task automatic test_victims();
  path_spec_t  keys [$];
  path_spec_t  newcomer;
  int          target [CC_ENTRIES];
  logic [31:0] base [BANKS];
  snapshot_t   snapshot;

  power_on();
  write_seed(32'h71C3_9E05);
  snap_base(base);
  write_enable(8'h01);
  for (int e = 0; e < CC_ENTRIES; e++) begin
    keys.push_back(fresh_path(-1, 1, 1));
    target[e] = (e == 2) ? 64 : (e == 4) ? 10 : (e < 4) ? 30 : (e < 8) ? 20 : 40;
  end

  // fill, then counts
  foreach (keys[e])
    push_cycle(0, '{keys[e]}, 1'b0);
  foreach (keys[e])
    for (int left = target[e] - 1; left > 0; left -= 4) begin
      path_spec_t group [$];
      for (int i = 0; i < ((left < 4) ? left : 4); i++)
        group.push_back(keys[e]);
      push_cycle(0, group, 1'b0);
    end
  repeat (8)
    lane_queue[0].push_back('0);

  // newcomer, 240 executions
  newcomer = fresh_path(-1, 1, 1);
  repeat (60)
    push_cycle(0, '{newcomer, newcomer, newcomer, newcomer}, 1'b0);
  wait_lanes_done(0);
  drain_slowly();
  export_now(snapshot);
  check_exact("victims", snapshot, '{newcomer});
  check_updates("victims", base);
  check_drops("victims", 8'h01);
endtask

// Two trace resets in a row (review item A1)

// Stops clk_trcK for about the given time, which moves its phase against clk_prof
task automatic shift_trace_phase(int k, real delay);
  @(posedge pins.clk_trc[k]);
  trc_stop[k] = 1'b1;
  @(negedge pins.clk_trc[k]);
  #(delay);
  trc_stop[k] = 1'b0;
  @(negedge pins.clk_trc[k]);
endtask

// Two trace resets of an idle, disabled partition, the second falling gap
// clk_trcK cycles after the first is released. STATUS shows the partition
// drained only once W is back in RUN with the queue empty.
task automatic twice_round(string sweep, int k, int gap);
  int errors_before = errors;
  pulse_trace_reset(k);
  trc_cycles(k, gap);
  pulse_trace_reset(k);
  wait_drained(8'h1 << k);
  if (errors != errors_before)
    check_fail($sformatf("%s: second trace reset %0d cycles after the first, the flush did not finish", sweep, gap));
endtask

// At one gap W returns from ACK to REQ after a single clk_trcK cycle in RUN,
// and R sees w_ack low alone only if one of its edges samples that cycle.
// With clk_prof as fast as clk_trcK one always does, because the top's copy
// of ev_flush holds the gate open for two edges after W leaves ACK. Each
// sweep therefore runs clk_prof slower than clk_trcK, and the trace clock's
// phase moves between sweeps. The longer gaps let the gate close first.
task automatic test_reset_twice();
  int    k = 3;
  real   prof_nominal;
  real   slow_periods [2] = '{1.9, 1.3};
  string sweep;
  string sweeps = "all";
  int    window_before;

  // +a1_sweeps=same runs only the sweep with both clocks at one period, in
  // which the window cannot be reached; the count must then fail the test.
  void'($value$plusargs("a1_sweeps=%s", sweeps));
  if (sweeps != "all" && sweeps != "same") begin
    check_fail($sformatf("A1: +a1_sweeps=%s is neither all nor same", sweeps));
    return;
  end

  power_on();
  write_seed(32'h0A1A_2B3C);
  exact_traffic("A1 before the resets", k, 3, 20);
  prof_nominal = prof_period;

  if (sweeps == "all")
    foreach (slow_periods[s])
      for (int step = 0; step < 6; step++) begin
        sweep = $sformatf("A1 with clk_prof at %0.1f ns, phase step %0d", slow_periods[s], step);
        window_before = a1_window_count();
        prof_period = slow_periods[s];
        shift_trace_phase(k, 0.1 + 0.3 * step);
        for (int gap = 0; gap < 28 && errors == 0; gap++)
          twice_round(sweep, k, gap);
        prof_period = prof_nominal;
        a1_window_report(sweep, window_before);
        exact_traffic(sweep, k, 3, 20);
        if (errors != 0)
          return;
      end

  // both clocks at one period
  sweep = "A1 with both clocks at one period";
  window_before = a1_window_count();
  for (int gap = 0; gap < 28 && errors == 0; gap++)
    twice_round(sweep, k, gap);
  a1_window_report(sweep, window_before);
  exact_traffic(sweep, k, 3, 20);
  write_enable(8'h1 << k);
  push_loop(k, '{hot_path(-1, 1), hot_path(-1, 3)}, 60, 5);
  final_check("A1 end", 8'h1 << k);

`ifdef HPP_COVER_A1
  if (a1_window_samples == 0)
    check_fail("A1: no sweep reached the window (read side in WAIT sampling w_ack low with w_req high)");
`else
  $display("- A1 window not counted: the bench was built without HPP_COVER_A1");
`endif
endtask

// read side samples in the A1 window so far, 0 in a build without the count
function automatic int a1_window_count();
`ifdef HPP_COVER_A1
  return a1_window_samples;
`else
  return 0;
`endif
endfunction

function automatic void a1_window_report(string sweep, int since);
`ifdef HPP_COVER_A1
  $display("- %s: read side in the A1 window at %0d edges", sweep, a1_window_samples - since);
`endif
endfunction

// Trace resets across an eviction's crossing (second review case 3)

// Partition k holds a full cache of single counts and then takes one fresh key
// a cycle, so that it sends one eviction record a cycle. rst_trcK_n falls
// offset clk_trcK cycles after the first fresh key is offered. The keys are
// only bounded, at one execution each, so a record added twice shows in the
// export as a count of 2.
task automatic crossing_reset_round(int k, real period, int offset);
  logic [31:0] cycles;
  logic [31:0] start_updates [BANKS];
  logic [31:0] end_updates [BANKS];
  logic [31:0] idle [BANKS];
  logic [31:0] drops;
  snapshot_t   snapshot;
  string       phase;
  int          written;

  phase = $sformatf("trace reset %0d cycles into the eviction stream of partition %0d, clk_trc at %0.3f ns", offset,
                    k, period);
  perf_snap(cycles, start_updates, idle);
  trc_period[k] = period;
  write_enable(8'h1 << k);
  model_on[k] = 1'b0;
  drop_exact[k] = 1'b0;
  for (int i = 0; i < CC_ENTRIES; i++)
    push_cycle(k, '{fresh_path(k, 1, 1)}, 1'b1);
  wait_lanes_done(k);

  // eviction stream and the reset
  push_misses(k, k, offset + 24, 1'b1);
  trc_cycles(k, offset);
  pulse_trace_reset(k);
  lane_queue[k].delete();
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  trc_period[k] = 0.833;
  prof_cycles(80);

  // A key's eviction is written five and a half clk_trcK cycles after the
  // key is offered, and W writes for the last time at the first edge after
  // the port falls, so at most offset - 4 records can have been written.
  written = (offset > 4) ? offset - 4 : 0;
  perf_snap(cycles, end_updates, idle);
  if (end_updates[k] - start_updates[k] > written)
    check_fail($sformatf("%s: %0d updates from at most %0d records written", phase, end_updates[k] - start_updates[k],
                         written));
  export_now(snapshot);
  check_counts(phase, snapshot, 0);
  axi_read(ADDR_DROPS + 12'(4 * k), drops);
  if (drops != 0)
    check_fail($sformatf("%s: DROPS_%0d reads %0d after the trace reset", phase, k, drops));

  cache[k].reset();
  cache[k].drops = 0;
  builder[k].clear();
  credit_check(phase, k, 1'b0);
endtask

// Offsets 0 to 23 take the first record from before its write into the queue
// to past its credit's return, and the records behind it through every other
// step. At 1.3 ns the trace clock moves against clk_prof from cycle to cycle.
task automatic test_reset_crossing();
  int  k = 0;
  real periods [2] = '{0.833, 1.3};

  power_on();
  write_seed(32'h53C0_0003);
  foreach (periods[p])
    for (int offset = 0; offset < 24 && errors == 0; offset++)
      crossing_reset_round(k, periods[p], offset);
  write_enable(8'h1 << k);
  push_loop(k, '{hot_path(-1, 2), hot_path(-1, 4)}, 80, 5);
  final_check("S3 end", 8'h1 << k);
endtask

// Resets of the configuration port

// The master's side of rst_cfg_n: AXI requires its valid outputs low during
// the reset, and the readies go low with them.
function automatic void cfg_reset_now();
  pins.rst_cfg_n = 1'b0;
  axil_awvalid = 1'b0;
  axil_wvalid = 1'b0;
  axil_arvalid = 1'b0;
  axil_bready = 1'b0;
  axil_rready = 1'b0;
  model_cfg_reset();
endfunction

function automatic void prof_reset_now();
  pins.rst_prof_n = 1'b0;
  model_prof_reset();
endfunction

// A write offered at once, whatever cfg_phase shows, and held until the
// monitor sees its handshake, with bready high. It must be accepted and
// answered exactly once. The valids rise just after the ports copy the pins,
// so that they never go high under rst_cfg_n.
task automatic early_write(string phase, logic [11:0] address, logic [31:0] data);
  int writes_before = axi_writes_taken;
  int responses_before = axi_responses_taken;
  int waited = 0;

  #0.002;
  axil_awaddr = address;
  axil_wdata = data;
  axil_wstrb = 4'hF;
  axil_awvalid = 1'b1;
  axil_wvalid = 1'b1;
  axil_bready = 1'b1;
  axil_rready = 1'b1;
  while (axi_writes_taken == writes_before && waited < 100) begin
    @(negedge pins.clk_prof);
    waited++;
  end
  axil_awvalid = 1'b0;
  axil_wvalid = 1'b0;
  if (axi_writes_taken == writes_before) begin
    check_fail($sformatf("%s: write to 0x%03h offered as rst_cfg_n rose not accepted in %0d clk_prof cycles", phase,
                         address, waited));
    return;
  end

  waited = 0;
  while (axi_responses_taken == responses_before && waited < 60) begin
    @(negedge pins.clk_prof);
    waited++;
  end
  if (axi_responses_taken == responses_before)
    check_fail($sformatf("%s: write to 0x%03h accepted, but no response in %0d clk_prof cycles", phase, address,
                         waited));
  prof_cycles(40);
  if (axi_writes_taken - writes_before != 1 || axi_responses_taken - responses_before != 1)
    check_fail($sformatf("%s: %0d write handshakes and %0d responses since rst_cfg_n rose, one of each expected", phase,
                         axi_writes_taken - writes_before, axi_responses_taken - responses_before));
endtask

// A write response, or read data, left waiting with the master's ready low
task automatic response_waiting(string phase, bit read_waits);
  int taken;
  int waited = 0;

  cfg_point();
  if (read_waits) begin
    taken = axi_reads_taken;
    axil_rready = 1'b0;
    axil_araddr = ADDR_ID;
    axil_arvalid = 1'b1;
    while (axi_reads_taken == taken && waited < 40) begin
      @(negedge pins.clk_prof);
      waited++;
    end
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < 60) begin
      @(negedge pins.clk_prof);
      waited++;
    end
  end else begin
    taken = axi_writes_taken;
    axil_bready = 1'b0;
    axil_awaddr = ADDR_SWEEP_PERIOD;
    axil_wdata = 32'h0;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (axi_writes_taken == taken && waited < 40) begin
      @(negedge pins.clk_prof);
      waited++;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (axil_bvalid !== 1'b1 && waited < 60) begin
      @(negedge pins.clk_prof);
      waited++;
    end
  end
  if (waited >= 60)
    check_fail($sformatf("%s: no %s left waiting", phase, read_waits ? "read data" : "write response"));
endtask

// A response waits with the master's ready low. rst_cfg_n falls skew_in
// clk_prof cycles before rst_prof_n (after it when negative), both stay low
// for hold cycles, and rst_cfg_n rises skew_out cycles before rst_prof_n
// (after it when negative). A HASH_SEED write is offered in the first
// clk_prof cycle after rst_cfg_n rises.
task automatic joint_axil_round(int round, bit read_waits, int skew_in, int hold, int skew_out);
  string       phase;
  logic [31:0] seed_value;
  logic [31:0] data;

  phase = $sformatf("joint reset %0d (%s waiting, rst_cfg_n falls %0d and rises %0d before rst_prof_n, %0d held)",
                    round, read_waits ? "read data" : "write response", skew_in, skew_out, hold);
  seed_value = {16'hC3A5, 16'(round + 1)};
  response_waiting(phase, read_waits);
  prof_cycles(round % 4);

  // assertion
  if (skew_in >= 0) begin
    cfg_reset_now();
    prof_cycles(skew_in);
    prof_reset_now();
  end else begin
    prof_reset_now();
    prof_cycles(-skew_in);
    cfg_reset_now();
  end
  prof_cycles(hold);

  // release, and the write at once
  fork
    begin
      if (skew_out < 0) begin
        pins.rst_prof_n = 1'b1;
        prof_cycles(-skew_out);
      end
      pins.rst_cfg_n = 1'b1;
      early_write(phase, ADDR_HASH_SEED, seed_value);
    end
    begin
      if (skew_out >= 0) begin
        prof_cycles(skew_out);
        pins.rst_prof_n = 1'b1;
      end
    end
  join

  hash_seed = seed_value;
  foreach (builder[k])
    builder[k].seed = seed_value;
  axi_read(ADDR_HASH_SEED, data);
  if (data !== seed_value)
    check_fail($sformatf("%s: HASH_SEED reads 0x%08h, 0x%08h written", phase, data, seed_value));
endtask

// Twenty joint resets. Each order of release meets each kind of waiting
// response once, the order of assertion moves through its seven cases, and
// the hold through 16 to 45 cycles.
task automatic joint_axil_rounds();
  int skews_out [10] = '{20, 13, 7, 3, 2, 1, 0, -1, -2, -3};
  int skews_in [7] = '{0, 1, 2, 3, -1, -2, -3};
  int errors_before;
  int failed = 0;
  axi_watch = 1'b1;
  for (int round = 0; round < 20; round++) begin
    errors_before = errors;
    joint_axil_round(round, (round / 10) % 2 == 1, skews_in[round % 7], 16 + (round * 7) % 30,
                     skews_out[round % 10]);
    if (errors != errors_before) begin
      failed++;
      $display("- joint reset %0d failed", round);
    end
  end
  $display("- joint resets: %0d of 20 failed", failed);
endtask

// exp_valid must stay low for a number of clk_prof cycles
task automatic link_quiet(string phase, int cycles);
  for (int c = 1; c <= cycles; c++) begin
    @(negedge pins.clk_prof);
    if (exp_valid !== 1'b0) begin
      check_fail($sformatf("%s: exp_valid %b in cycle %0d from the start of rst_cfg_n, with no EXPORT write", phase,
                           exp_valid, c));
      return;
    end
  end
endtask

// rst_cfg_n alone with the export link idle. No snapshot may start until the
// next EXPORT write, which then gives a correct one. The two rounds put one
// reset after an odd and one after an even number of writes.
task automatic export_across_cfg_reset();
  snapshot_t snapshot;
  int        earlier;
  string     phase;

  axi_watch = 1'b1;
  for (int round = 0; round < 2; round++) begin
    phase = $sformatf("rst_cfg_n alone after EXPORT, round %0d", round);
    export_now(snapshot);
    check_counts(phase, snapshot);
    prof_cycles(20);
    earlier = snapshots.size();
    fork
      pulse_cfg_reset();
      link_quiet(phase, 300);
    join
    if (snapshots.size() != earlier)
      check_fail($sformatf("%s: %0d snapshots with no EXPORT write", phase, snapshots.size() - earlier));
    axi_write(ADDR_CTRL, 32'h1);
  end
  export_now(snapshot);
  check_counts("first EXPORT after rst_cfg_n alone", snapshot);
endtask

// The snapshot registers, read without a PERF_SNAP write
task automatic read_snap(output logic [31:0] cycles, output logic [31:0] updates [BANKS],
                         output logic [31:0] idle [BANKS]);
  axi_read(ADDR_CYCLES_SNAP, cycles);
  for (int b = 0; b < BANKS; b++) begin
    axi_read(ADDR_UPDATES_SNAP + 12'(4 * b), updates[b]);
    axi_read(ADDR_IDLE_SNAP + 12'(4 * b), idle[b]);
  end
endtask

// rst_cfg_n alone after PERF_SNAP writes. The snapshot registers, which only
// rst_prof_n resets, keep their values, and the next write copies again.
task automatic snap_across_cfg_reset();
  logic [31:0] cycles_before;
  logic [31:0] cycles_after;
  logic [31:0] updates_before [BANKS];
  logic [31:0] updates_after [BANKS];
  logic [31:0] idle_before [BANKS];
  logic [31:0] idle_after [BANKS];
  string       phase;

  axi_watch = 1'b1;
  for (int round = 0; round < 2; round++) begin
    phase = $sformatf("rst_cfg_n alone after PERF_SNAP, round %0d", round);
    perf_snap(cycles_before, updates_before, idle_before);
    prof_cycles(20);
    pulse_cfg_reset();
    prof_cycles(60);
    read_snap(cycles_after, updates_after, idle_after);
    if (cycles_after !== cycles_before)
      check_fail($sformatf("%s: CYCLES_SNAP reads %0d, %0d before the reset", phase, cycles_after, cycles_before));
    for (int b = 0; b < BANKS; b++) begin
      if (updates_after[b] !== updates_before[b])
        check_fail($sformatf("%s: UPDATES_SNAP_%0d reads %0d, %0d before the reset", phase, b, updates_after[b],
                             updates_before[b]));
      if (idle_after[b] !== idle_before[b])
        check_fail($sformatf("%s: IDLE_SNAP_%0d reads %0d, %0d before the reset", phase, b, idle_after[b],
                             idle_before[b]));
    end
    axi_write(ADDR_CTRL, 32'h1);
  end
  perf_snap(cycles_after, updates_after, idle_after);
  if (cycles_after - cycles_before < 100)
    check_fail($sformatf("first PERF_SNAP after rst_cfg_n alone: CYCLES_SNAP moved by %0d",
                         cycles_after - cycles_before));
endtask

// rst_cfg_n alone under traffic. Each core runs one path of its own, in
// bank (core mod 4) under the programmed seed.
path_spec_t seed_paths [PARTITIONS];
int         seed_window [PARTITIONS][$];
int         seed_window_least [PARTITIONS];
int         seed_window_most [PARTITIONS];

// Two to four lanes of a one-branch path in each trace cycle, anywhere in the
// four, and the executions of each cycle
function automatic void push_spread(int k, path_spec_t path, int cycles, ref int executions [$]);
  branch_t    stream [$];
  bundle_t    lanes;
  logic [3:0] used;
  path_branches(path, stream);
  for (int c = 0; c < cycles; c++) begin
    do
      used = 4'($urandom());
    while ($countones(used) < 2);
    lanes = '0;
    for (int i = 0; i < LANES; i++)
      if (used[i])
        lanes[i] = stream[0];
    lane_queue[k].push_back(lanes);
    executions.push_back($countones(used));
  end
endfunction

// The model stops following core k before its last bundles go out. Checked
// between falling edges, where the lanes change.
task automatic model_off_at(int k, int left);
  while (lane_queue[k].size() > left)
    @(posedge pins.clk_trc[k]);
  model_on[k] = 1'b0;
endtask

// Each path's count is the model's, from the lanes before the window and the
// last touch, plus the lanes of the window's first n cycles, for some n from
// those driven before rst_cfg_n fell to those driven before it rose. No key
// but the eight may appear.
function automatic int seed_errors(string phase, snapshot_t snapshot, int o, bit report);
  int found = 0;
  for (int k = 0; k < PARTITIONS; k++) begin
    int place = -1;
    int certain = table_model.lookup(seed_paths[k].key, o);
    int prefix = 0;
    int least = 0;
    int most = 0;
    bit fits = 1'b0;
    for (int e = 0; e < 16; e++)
      if (snapshot[e].valid && snapshot[e].key == seed_paths[k].key)
        place = e;
    if (place < 0) begin
      found += failure(report, $sformatf("%s: core %0d's key 0x%08h missing from the export", phase, k,
                                         seed_paths[k].key));
      continue;
    end
    for (int c = 0; c <= seed_window_most[k]; c++) begin
      if (c == seed_window_least[k])
        least = prefix;
      if (c >= seed_window_least[k] && snapshot[place].count == certain + prefix)
        fits = 1'b1;
      most = prefix;
      if (c < seed_window[k].size())
        prefix += seed_window[k][c];
    end
    if (!fits)
      found += failure(report, $sformatf(
        "%s: core %0d's key 0x%08h count %0d, not %0d plus whole cycles of the window (%0d to %0d executions)", phase,
        k, seed_paths[k].key, snapshot[place].count, certain, least, most));
  end

  for (int e = 0; e < 16; e++) begin
    bit    known = 1'b0;
    string owner = "";
    if (!snapshot[e].valid)
      continue;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (snapshot[e].key == seed_paths[k].key)
        known = 1'b1;
      else if (snapshot[e].key == path_key(seed_paths[k].start, seed_paths[k].outcomes, 5'd1, 32'h0))
        owner = $sformatf(", core %0d's path under seed 0", k);
    end
    if (!known)
      found += failure(report, $sformatf("%s: exported key 0x%08h (count %0d) is no path's under the programmed seed%s",
                                         phase, snapshot[e].key, snapshot[e].count, owner));
  end
  return found;
endfunction

task automatic seed_across_cfg_reset();
  int          certain_cycles = 150;
  int          window_cycles = 60;
  int          executions [$];
  logic [31:0] seed_value = 32'h6D2E_19A6;
  logic [31:0] base [BANKS];
  logic [31:0] cycles;
  logic [31:0] updates [BANKS];
  logic [31:0] idle [BANKS];
  snapshot_t   snapshot;
  string       phase = "rst_cfg_n alone under traffic";
  int          found [$];
  int          closest;

  // The hash is linear, so a key under seed 0 is the key under the seed in
  // use XOR the key of an all-zero path under that seed. For this seed that
  // moves the bank by 6, from banks 0 to 3 into banks 4 to 7.
  if (key_bank(path_key('0, '0, 5'd0, seed_value)) != 3'd6)
    check_fail($sformatf("%s: seed 0x%08h does not move the bank by 6 from seed 0", phase, seed_value));

  // drained and disabled, the table empty, the seed written
  axi_watch = 1'b1;
  write_enable(8'h00);
  wait_drained(8'hFF);
  pulse_prof_reset();
  prof_cycles(40);
  axi_write(ADDR_CTRL, 32'h1);
  write_seed(seed_value);
  snap_base(base);
  for (int k = 0; k < PARTITIONS; k++) begin
    seed_paths[k] = hot_path(k % 4, 1);
    seed_window[k] = {};
    model_on[k] = 1'b1;
    drop_exact[k] = 1'b1;
  end
  write_enable(8'hFF);

  // lanes that the model counts, then the window that the reset falls in
  for (int k = 0; k < PARTITIONS; k++) begin
    executions = {};
    push_spread(k, seed_paths[k], certain_cycles, executions);
    push_spread(k, seed_paths[k], window_cycles, seed_window[k]);
  end
  fork
    begin
      for (int k = 0; k < PARTITIONS; k++) begin
        automatic int core = k;
        fork
          model_off_at(core, window_cycles);
        join_none
      end
      wait fork;
    end
  join
  trc_cycles(0, 4);

  // rst_cfg_n alone for 8 clk_cfg cycles, the lanes running on
  cfg_point();
  foreach (seed_window_least[k])
    seed_window_least[k] = window_cycles - lane_queue[k].size();
  pins.rst_cfg_n = 1'b0;
  model_cfg_reset();
  repeat (8)
    cfg_point();
  foreach (seed_window_most[k])
    seed_window_most[k] = window_cycles - lane_queue[k].size();
  pins.rst_cfg_n = 1'b1;
  wait_all_lanes_done();

  // drained, the seed written back, each path once more
  axi_write(ADDR_CTRL, 32'h1);
  wait_drained(8'hFF);
  write_seed(seed_value);
  for (int k = 0; k < PARTITIONS; k++)
    model_on[k] = 1'b1;
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_loop(k, '{seed_paths[k]}, 1);
  drain_slowly();
  export_now(snapshot);

  settle_all();
  foreach (table_model.outcomes[o])
    found.push_back(seed_errors(phase, snapshot, o, 1'b0));
  closest = fit_outcomes(found);
  if (closest >= 0)
    void'(seed_errors(phase, snapshot, closest, 1'b1));

  // Under the programmed seed no path of the test is in banks 4 to 7.
  perf_snap(cycles, updates, idle);
  for (int b = 4; b < BANKS; b++)
    if (updates[b] != base[b])
      check_fail($sformatf("%s: bank %0d retired %0d updates, which only the paths' keys under seed 0 address", phase,
                           b, updates[b] - base[b]));
  check_drops(phase, 8'hFF);
endtask

// Short enable pulses against the partitions' seed copy. Core K retires four
// lanes of one path in every trace cycle while its enable is up for a few
// clk_cfg cycles. The window must count under the seed that the partitions
// had when it opened, whatever K's clock.
localparam int PULSE_J = 2;
localparam int PULSE_K = 5;

real pulse_periods [11] = '{0.833, 1.3, 2.1, 2.3, 2.6, 3.0, 3.2, 4.5, 7.0, 10.0, 16.0};

// Writes back to back with bready high. Each is offered at once after the
// handshake of the one ahead, before that one's response is taken, so the
// writes land three clk_cfg cycles apart.
task automatic axi_write_run(logic [11:0] addresses [$], logic [31:0] values [$]);
  int offered = 0;
  int answered = 0;
  int points = 0;
  bit taken;

  cfg_point();
  axil_bready = 1'b1;
  axil_wstrb = 4'hF;
  axil_awaddr = addresses[0];
  axil_wdata = values[0];
  axil_awvalid = 1'b1;
  axil_wvalid = 1'b1;
  while (answered < addresses.size()) begin
    #0.05;
    taken = axil_awvalid === 1'b1 && axil_awready === 1'b1 && axil_wready === 1'b1;
    if (axil_bvalid === 1'b1) begin
      if (axil_bresp !== 2'b00)
        check_fail($sformatf("write response %b in a run of writes", axil_bresp));
      answered++;
    end
    cfg_point();
    if (taken) begin
      offered++;
      if (offered < addresses.size()) begin
        axil_awaddr = addresses[offered];
        axil_wdata = values[offered];
      end else begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
    end
    points++;
    if (points > 400) begin
      check_fail($sformatf("run of writes: %0d of %0d accepted, %0d answered", offered, addresses.size(), answered));
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      return;
    end
  end
  if (offered != addresses.size())
    check_fail($sformatf("run of writes: %0d responses for %0d writes accepted", answered, offered));
endtask

// One execution of a path on core k, drained alone
task automatic touch_alone(int k, path_spec_t path);
  write_enable(8'h1 << k);
  push_loop(k, '{path}, 1);
  write_enable(8'h00);
  wait_drained(8'h1 << k);
  prof_cycles(40);
endtask

// STATUS[K] can still read 1 until K's enable has passed the partition's
// synchronizer and the drop of st_drained has come back, so the poll starts
// only after that round trip.
task automatic wait_pulse_drained(int k);
  trc_cycles(k, 6);
  prof_cycles(8);
  wait_drained(8'hFF);
endtask

// Four lanes a cycle for longer than the pulse and the drain after it take
function automatic void pulse_stream(int k, path_spec_t path, real period);
  push_loop(k, '{path}, LANES * (int'(1500.0 / period) + 64));
endfunction

// disabled and drained, the table empty, the seed in the copy
task automatic pulse_start(logic [31:0] seed_value);
  write_enable(8'h00);
  wait_drained(8'hFF);
  pulse_prof_reset();
  prof_cycles(40);
  axi_write(ADDR_CTRL, 32'h1);
  write_seed(seed_value);
  model_on[PULSE_J] = 1'b0;
  model_on[PULSE_K] = 1'b0;
endtask

// After the window each key of K's path gets one execution alone, first
// under the seed that the copy now holds and then under the window's seed
// written back. K's key under the window's seed must hold that execution
// plus whole trace cycles of the window, at least one and at most the cycles
// driven, and its key under the later seed exactly its one execution. The
// keys of the other paths must hold held_count each, and no other key may
// appear.
task automatic check_pulse_window(string phase, snapshot_t snapshot, path_spec_t path, logic [31:0] later_seed,
                                  int driven, path_spec_t others [$], int held_count);
  key_t  later_key = path_key(path.start, path.outcomes, 5'(path.length), later_seed);
  int    window = -1;
  int    later = -1;
  string outcome;

  for (int e = 0; e < 16; e++) begin
    if (!snapshot[e].valid)
      continue;
    if (snapshot[e].key == path.key)
      window = snapshot[e].count - 1;
    else if (snapshot[e].key == later_key)
      later = snapshot[e].count - 1;
    else begin
      bit known = 1'b0;
      foreach (others[i])
        if (snapshot[e].key == others[i].key) begin
          known = 1'b1;
          if (snapshot[e].count != held_count)
            check_fail($sformatf("%s: key 0x%08h count %0d, %0d executed", phase, others[i].key, snapshot[e].count,
                                 held_count));
        end
      if (!known)
        check_fail($sformatf("%s: exported key 0x%08h (count %0d) is none of the test's keys", phase,
                             snapshot[e].key, snapshot[e].count));
    end
  end
  if (window < 0)
    check_fail($sformatf("%s: core %0d's key 0x%08h under the window's seed missing from the export", phase, PULSE_K,
                         path.key));
  if (later < 0)
    check_fail($sformatf("%s: core %0d's key 0x%08h under the later seed 0x%08h missing from the export", phase,
                         PULSE_K, later_key, later_seed));
  if (window < 0 || later < 0)
    return;

  if (window > 0 && later == 0)
    outcome = "right";
  else if (window == 0 && later > 0)
    outcome = "whole window under the later seed";
  else if (window > 0)
    outcome = "window split between the seeds";
  else
    outcome = "no lanes taken";
  $display("- %s: %0d executions under the window's seed, %0d under the later seed (%s)", phase, window, later,
           outcome);
  if (later != 0)
    check_fail($sformatf("%s: %0d of core %0d's executions in the window count under the later seed 0x%08h", phase,
                         later, PULSE_K, later_seed));
  if (window < LANES || window % LANES != 0 || window > LANES * driven)
    check_fail($sformatf("%s: %0d executions count under the window's seed, not 1 to %0d whole cycles of %0d",
                         phase, window, driven, LANES));
endtask

// Input of rst_cfg_n alone: J is enabled, takes three executions under S and
// its clock stops, so its cache keeps them. rst_cfg_n clears the registers,
// HASH_SEED among them, while the copy keeps S. PART_ENABLE = 1 << K, then
// CTRL.enable set and cleared back to back. J's clock restarts lead clk_prof
// cycles after the first of those writes is offered (before it, if negative),
// and the end of J's drain lets the copy take 0. The window counts under S.
task automatic pulse_after_reset(real period, int hold, int lead);
  int          j = PULSE_J;
  int          k = PULSE_K;
  logic [31:0] seed_value = 32'h3C5A_0E71;
  path_spec_t  path_j;
  path_spec_t  path_k;
  int          driven;
  string       phase;
  snapshot_t   snapshot;

  if (lead < 0)
    phase = $sformatf("pulse after rst_cfg_n, core %0d at %0.3f ns, core %0d restarted %0d cycles before the writes", k,
                      period, j, -lead);
  else
    phase = $sformatf("pulse after rst_cfg_n, core %0d at %0.3f ns, core %0d restarted %0d cycles into the writes", k,
                      period, j, lead);
  pulse_start(seed_value);
  path_j = hot_path(-1, 1);
  path_k = hot_path(-1, 1);

  // J holds its entry with its clock stopped
  write_enable(8'h1 << j);
  push_loop(j, '{path_j}, 3);
  wait_lanes_done(j);
  trc_stop[j] = 1'b1;
  prof_cycles(8);

  // rst_cfg_n alone
  cfg_point();
  pins.rst_cfg_n = 1'b0;
  model_cfg_reset();
  prof_cycles(hold);
  pins.rst_cfg_n = 1'b1;
  expect_read(ADDR_PART_ENABLE, 32'h0);
  expect_read(ADDR_CTRL, 32'h0);
  expect_read(ADDR_HASH_SEED, 32'h0);
  expect_read(ADDR_STATUS, 32'h0, 32'(8'h1 << j));

  // K offers lanes to a partition that PART_ENABLE alone names
  trc_period[k] = period;
  axi_write(ADDR_PART_ENABLE, 32'(8'h1 << k));
  pulse_stream(k, path_k, period);
  trc_cycles(k, 4);
  driven = lane_queue[k].size();

  // J's clock restarts around the CTRL pulse
  if (lead < 0) begin
    trc_stop[j] = 1'b0;
    prof_cycles(-lead);
  end
  fork
    begin
      if (lead >= 0) begin
        prof_cycles(lead);
        trc_stop[j] = 1'b0;
      end
    end
    axi_write_run('{ADDR_CTRL, ADDR_CTRL}, '{32'h1, 32'h0});
  join
  wait_pulse_drained(k);
  driven -= lane_queue[k].size();
  if (lane_queue[k].size() == 0)
    check_fail($sformatf("%s: core %0d's lanes ran out before the partitions drained", phase, k));
  lane_queue[k].delete();
  trc_period[k] = 0.833;

  // each key once more, alone
  axi_write(ADDR_PART_ENABLE, 32'h0);
  axi_write(ADDR_CTRL, 32'h1);
  touch_alone(k, path_k);
  write_seed(seed_value);
  touch_alone(k, path_k);
  touch_alone(j, path_j);
  export_now(snapshot);
  check_pulse_window(phase, snapshot, path_k, 32'h0, driven, '{path_j}, 4);
endtask

// Input of a HASH_SEED write while a partition is enabled. With J: J enabled
// and idle, HASH_SEED = S2, then PART_ENABLE = 1 << K and PART_ENABLE = 0
// back to back. Without J: PART_ENABLE = 1 << K, HASH_SEED = S2 and
// PART_ENABLE = 0 back to back. The writes start quarter fourths of K's trace
// cycle after one of its falling edges. The window counts under S1 either way.
task automatic pulse_across_write(real period, bit with_j, int quarter);
  int          j = PULSE_J;
  int          k = PULSE_K;
  logic [31:0] seed_first = 32'h71E2_4D09;
  logic [31:0] seed_later = 32'h0B96_C35A;
  path_spec_t  path_k;
  int          driven;
  string       phase;
  snapshot_t   snapshot;

  phase = $sformatf("pulse across a HASH_SEED write%s, core %0d at %0.3f ns, %0d/4 into its cycle",
                    with_j ? $sformatf(" with core %0d enabled", j) : "", k, period, quarter);
  pulse_start(seed_first);
  path_k = hot_path(-1, 1);
  if (with_j) begin
    write_enable(8'h1 << j);
    axi_write(ADDR_HASH_SEED, seed_later);
  end

  trc_period[k] = period;
  pulse_stream(k, path_k, period);
  trc_cycles(k, 4);
  #(period * quarter / 4.0);
  driven = lane_queue[k].size();
  if (with_j)
    axi_write_run('{ADDR_PART_ENABLE, ADDR_PART_ENABLE}, '{32'(8'h1 << k), 32'h0});
  else
    axi_write_run('{ADDR_PART_ENABLE, ADDR_HASH_SEED, ADDR_PART_ENABLE}, '{32'(8'h1 << k), seed_later, 32'h0});
  if (with_j)
    model_disable(j);
  enable_mask = 8'h00;
  wait_pulse_drained(k);
  driven -= lane_queue[k].size();
  if (lane_queue[k].size() == 0)
    check_fail($sformatf("%s: core %0d's lanes ran out before the partitions drained", phase, k));
  lane_queue[k].delete();
  trc_period[k] = 0.833;

  // each key once more, alone
  touch_alone(k, path_k);
  write_seed(seed_first);
  touch_alone(k, path_k);
  export_now(snapshot);
  check_pulse_window(phase, snapshot, path_k, seed_later, driven, '{}, 0);
endtask

// The model follows J and K again from an empty table
task automatic pulse_finish();
  foreach (trc_period[k])
    trc_period[k] = 0.833;
  foreach (model_on[k]) begin
    cache[k].reset();
    builder[k].clear();
    model_on[k] = 1'b1;
  end
  pulse_prof_reset();
  prof_cycles(40);
endtask

// J's clock restarts from 6 clk_prof cycles before the CTRL writes to 2 after
// them. Its drain takes about 12 ns at 0.833 ns, so it ends from about the
// rise of K's enable to after its fall. J's drain must not end before the
// first write lands, because the copy would then take 0 ahead of the window.
task automatic seed_pulse_reset_sweep();
  int leads [5] = '{-6, -4, -2, 0, 2};
  axi_watch = 1'b1;
  foreach (pulse_periods[p])
    foreach (leads[l])
      pulse_after_reset(pulse_periods[p], 16 + (p + l) % 8, leads[l]);
  pulse_finish();
endtask

task automatic seed_pulse_write_sweep();
  axi_watch = 1'b1;
  foreach (pulse_periods[p])
    for (int quarter = 0; quarter < 4; quarter++) begin
      pulse_across_write(pulse_periods[p], 1'b1, quarter);
      pulse_across_write(pulse_periods[p], 1'b0, quarter);
    end
  pulse_finish();
endtask

// The seed copy across rst_prof_n and rst_trcK_n. Core K retires four lanes
// of one path in every trace cycle under S1 while its enable is up. The
// profiler reset and K's trace reset meet in one of three orders, and
// CTRL = 0 is written a few of K's cycles around the trace reset's release.
// Whatever K takes after its reset counts under S1, because the window
// opened under S1. Executions that K takes in its reset or while the flush
// discards its queue are lost, so only a lower bound holds for S1.
real seed_reset_periods [8] = '{2.0, 2.5, 3.3, 4.1, 6.0, 8.3, 12.0, 16.4};
int  seed_reset_offsets [6] = '{-1, 0, 1, 2, 3, 4};

// Input of rst_cfg_n alone: J keeps entries under S1 with its clock stopped,
// so the copy holds S1 through the reset while HASH_SEED reads 0. K's
// window then opens under S1, J restarts and drains, and the copy still
// holds S1 because K is enabled.
task automatic trace_reset_cfg_start(int cfg_hold, output logic [31:0] later_seed);
  int         j = PULSE_J;
  int         k = PULSE_K;
  path_spec_t path_j;

  path_j = hot_path(-1, 1);
  write_enable(8'h1 << j);
  push_loop(j, '{path_j}, 3);
  wait_lanes_done(j);
  trc_stop[j] = 1'b1;
  prof_cycles(8);

  cfg_point();
  pins.rst_cfg_n = 1'b0;
  model_cfg_reset();
  prof_cycles(cfg_hold);
  pins.rst_cfg_n = 1'b1;
  expect_read(ADDR_HASH_SEED, 32'h0);
  expect_read(ADDR_STATUS, 32'h0, 32'(8'h1 << j));

  axi_write(ADDR_PART_ENABLE, 32'(8'h1 << k));
  axi_write(ADDR_CTRL, 32'h1);
  enable_mask = 8'h1 << k;
  later_seed = 32'h0;
endtask

// The resets meet in one of three orders:
// - ORDER_AFTER: rst_trcK_n within one of K's cycles after rst_prof_n rises,
//   both at their lengths, while the flush of K's queue is still open
// - ORDER_AFTER_JOINED: the same, but rst_prof_n is held until K's queue
//   write side has joined the flush
// - ORDER_INSIDE: rst_trcK_n once the write side has joined the flush, while
//   rst_prof_n is still asserted
// On slow clocks the last two hold rst_prof_n past its length.
//
// CTRL = 0 is aimed so that its handshake comes offset of K's cycles after
// rst_trcK_n rises. The offer leads by WRITE_LEAD, the usual time from offer
// to handshake, and the handshake actually seen is reported.
localparam real WRITE_LEAD = 5.5;

localparam int ORDER_AFTER        = 0;
localparam int ORDER_AFTER_JOINED = 1;
localparam int ORDER_INSIDE       = 2;

// Time from the fall of rst_prof_n until K's queue write side is surely in
// the flush's acknowledge state, taken from the clock periods because the
// bench must not look inside dut. The read side raises its flush at the
// second clk_prof edge after the fall, 1.5 cycles on, and the write side
// takes it through two flops on clk_trcK and acknowledges at the next edge,
// at most 3 of K's cycles later. We wait one more K cycle for an edge that
// meets the flush as it rises, and 2.5 more clk_prof cycles for the clock
// tree and flop delays of a netlist.
function automatic real flush_join_time(int k);
  return 4.0 * prof_period + 4.0 * trc_period[k];
endfunction

task automatic trace_reset_pair(int k, int order, int prof_hold, int trace_hold, int offset, string phase,
                                output int prof_length, output real write_cycles, output string write_side);
  real  joined;
  real  trace_release = 0.0;
  event trace_go;

  @(negedge pins.clk_prof);
  pins.rst_prof_n = 1'b0;
  model_prof_reset();
  joined = $realtime + flush_join_time(k);
  prof_length = 0;
  fork
    begin
      prof_cycles(prof_hold);
      prof_length = prof_hold;
      while ((order == ORDER_INSIDE && pins.rst_trc_n[k] !== 1'b0) ||
             (order == ORDER_AFTER_JOINED && $realtime < joined)) begin
        prof_cycles(1);
        prof_length++;
      end
      prof_cycles(1);
      prof_length++;
      pins.rst_prof_n = 1'b1;
      if (order != ORDER_INSIDE)
        ->trace_go;
    end
    begin
      if (order == ORDER_INSIDE)
        #(joined - $realtime);
      else
        @(trace_go);
      @(negedge pins.clk_trc[k]);

      // stimulus against the flush state, where the build can see it
`ifdef HPP_PROBES_SEED
      if (part5_read_flush !== 1'b1 && part5_write_acknowledge !== 1'b1)
        check_fail($sformatf("%s: core %0d's queue flush ended before rst_trc%0d_n", phase, k, k));
      if (order != ORDER_AFTER && part5_write_acknowledge !== 1'b1)
        check_fail($sformatf("%s: core %0d's queue write side had not joined the flush at rst_trc%0d_n", phase, k,
                             k));
      write_side = part5_write_acknowledge === 1'b1 ? "acknowledging" : "not yet acknowledging";
`else
      write_side = "not probed";
`endif

      pins.rst_trc_n[k] = 1'b0;
      cache[k].lose_entries();
      builder[k].clear();
      fork
        begin
          trc_cycles(k, trace_hold);
          pins.rst_trc_n[k] = 1'b1;
          trace_release = $realtime;
        end
        begin
          #((trace_hold + offset) * trc_period[k] - WRITE_LEAD);
          axi_write(ADDR_CTRL, 32'h0);
        end
      join
    end
  join
  write_cycles = (write_taken_time - trace_release) / trc_period[k];
endtask

// After the resets K's path gets one execution alone under the seed that
// the copy then holds, and one under S1 written back. The later seed's key
// must hold exactly its one execution. S1's key holds its one and whatever
// K took after its reset, at most the lanes driven since rst_prof_n fell.
// No other key may appear.
task automatic check_trace_reset(string phase, snapshot_t snapshot, path_spec_t path, logic [31:0] later_seed,
                                 int driven);
  key_t later_key = path_key(path.start, path.outcomes, 5'(path.length), later_seed);
  int   first = -1;
  int   later = -1;

  for (int e = 0; e < 16; e++) begin
    if (!snapshot[e].valid)
      continue;
    if (snapshot[e].key == path.key)
      first = snapshot[e].count - 1;
    else if (snapshot[e].key == later_key)
      later = snapshot[e].count - 1;
    else
      check_fail($sformatf("%s: exported key 0x%08h (count %0d) is none of the test's keys", phase, snapshot[e].key,
                           snapshot[e].count));
  end
  $display("- %s: %0d executions after the resets under S1, %0d under the later seed (%s)", phase, first, later,
           later == 0 && first >= 0 ? "right" : "wrong");
  if (first < 0)
    check_fail($sformatf("%s: core %0d's key 0x%08h under S1 missing from the export", phase, PULSE_K, path.key));
  else if (first > LANES * driven)
    check_fail($sformatf("%s: S1's key counts %0d executions of core %0d, more than the %0d driven", phase, first,
                         PULSE_K, LANES * driven));
  if (later < 0)
    check_fail($sformatf("%s: core %0d's key 0x%08h under the later seed 0x%08h missing from the export", phase,
                         PULSE_K, later_key, later_seed));
  else if (later != 0)
    check_fail($sformatf("%s: %0d of core %0d's executions after the resets count under the later seed 0x%08h",
                         phase, later, PULSE_K, later_seed));
endtask

// One point of either input. Without a write the copy holds S1 through
// rst_cfg_n (the input above) and the later seed is 0. With a write,
// HASH_SEED = S2 waits while K is enabled.
task automatic trace_reset_round(bit with_write, real period, int order, int offset, int prof_hold, int trace_hold,
                                 int cfg_hold);
  int          j = PULSE_J;
  int          k = PULSE_K;
  logic [31:0] seed_first = with_write ? 32'h71E2_4D09 : 32'h3C5A_0E71;
  logic [31:0] seed_later = 32'h0B96_C35A;
  path_spec_t  path_k;
  int          driven;
  int          prof_length;
  real         write_cycles;
  string       write_side;
  string       input_name;
  string       order_name [3] = '{"after rst_prof_n", "after rst_prof_n held to the join", "inside rst_prof_n"};
  string       phase;
  snapshot_t   snapshot;

  input_name = with_write ? "HASH_SEED written while enabled" : "HASH_SEED cleared by rst_cfg_n";
  phase = $sformatf("%s, core %0d at %0.1f ns, rst_trc%0d_n %0d cycles %s, CTRL = 0 aimed %0d cycles from its release",
                    input_name, k, period, k, trace_hold, order_name[order], offset);
  pulse_start(seed_first);
  path_k = hot_path(-1, 1);

  // K's window opens under S1
  if (with_write) begin
    axi_write(ADDR_PART_ENABLE, 32'(8'h1 << k));
    enable_mask = 8'h1 << k;
  end else begin
    trace_reset_cfg_start(cfg_hold, seed_later);
  end
  trc_period[k] = period;
  pulse_stream(k, path_k, period);
  trc_cycles(k, 8);
  if (with_write) begin
    axi_write(ADDR_HASH_SEED, seed_later);
  end else begin
    trc_stop[j] = 1'b0;
    wait_drained(8'h1 << j);
  end
  prof_cycles(8);

  // both resets, then CTRL = 0
  driven = lane_queue[k].size();
  trace_reset_pair(k, order, prof_hold, trace_hold, offset, phase, prof_length, write_cycles, write_side);
  phase = $sformatf("%s (rst_prof_n %0d cycles, queue write side %s, write taken %0.1f cycles from the release)",
                    phase, prof_length, write_side, write_cycles);
  enable_mask = 8'h00;
  wait_pulse_drained(k);
  driven -= lane_queue[k].size();
  if (lane_queue[k].size() == 0)
    check_fail($sformatf("%s: core %0d's lanes ran out before the partitions drained", phase, k));
  lane_queue[k].delete();
  trc_period[k] = 0.833;

  // each key once more, alone
  axi_write(ADDR_PART_ENABLE, 32'h0);
  axi_write(ADDR_CTRL, 32'h1);
  touch_alone(k, path_k);
  write_seed(seed_first);
  touch_alone(k, path_k);
  export_now(snapshot);
  check_trace_reset(phase, snapshot, path_k, seed_later, driven);
endtask

// Reset lengths step through their minimum and a little above: rst_prof_n
// 17 to 24 clk_prof cycles, rst_trcK_n 17 to 20 of K's cycles and rst_cfg_n
// 16 to 21 clk_prof cycles.
task automatic seed_trace_sweep(bit with_write, int period_step = 1, int offset_step = 1);
  axi_watch = 1'b1;
  for (int p = 0; p < $size(seed_reset_periods); p += period_step)
    for (int o = 0; o < $size(seed_reset_offsets); o += offset_step)
      for (int order = ORDER_AFTER; order <= ORDER_INSIDE; order++)
        trace_reset_round(with_write, seed_reset_periods[p], order, seed_reset_offsets[o],
                          17 + (p + 3 * o + order) % 8, 17 + (p + o + order) % 4, 16 + (p + o) % 6);
  pulse_finish();
endtask

// Power-on from whatever state the flops hold, through a joint reset. The
// trace resets rise after their 16 cycles, and rst_cfg_n and rst_prof_n after
// 18 to 25 clk_prof cycles, in an order that the seed chooses. A HASH_SEED
// write is offered in the first clk_prof cycle after rst_cfg_n rises.
task automatic power_on_joint();
  int          skews_out [8] = '{0, -3, 20, -1, 2, 7, -2, 13};
  int          skew_out;
  int          hold;
  int          cfg_rise;
  logic [31:0] seed_value = 32'h9E37_79B9;

  skew_out = skews_out[(seed + 7) % 8];
  hold = 18 + (seed * 5) % 8;
  cfg_rise = (skew_out < 0) ? hold - skew_out : hold;
  $display("- power-on: rst_cfg_n rises after %0d clk_prof cycles and rst_prof_n after %0d", cfg_rise,
           cfg_rise + skew_out);
  axi_watch = 1'b1;
  axil_bready = 1'b0;
  axil_rready = 1'b0;
  pins.rst_prof_n = 1'b0;
  pins.rst_cfg_n = 1'b0;
  pins.rst_trc_n = 8'h00;

  // The clears behind rst_cfg_n act on its falling edge in simulation, and a
  // port that is low from time 0 has none. rst_cfg_n therefore rises for
  // 0.1 ns before the first clock edge and falls again.
  #0.1;
  pins.rst_cfg_n = 1'b1;
  #0.1;
  pins.rst_cfg_n = 1'b0;
  fork
    begin
      // the last trace clock to start
      trc_cycles(PARTITIONS - 1, 16);
      pins.rst_trc_n = 8'hFF;
    end
    begin
      prof_cycles(hold);
      if (skew_out < 0) begin
        pins.rst_prof_n = 1'b1;
        prof_cycles(-skew_out);
      end
      pins.rst_cfg_n = 1'b1;
      early_write("power-on", ADDR_HASH_SEED, seed_value);
    end
    begin
      if (skew_out >= 0) begin
        prof_cycles(hold + skew_out);
        pins.rst_prof_n = 1'b1;
      end
    end
  join
  hash_seed = seed_value;
  foreach (builder[k])
    builder[k].seed = seed_value;
  prof_cycles(12);
  prof_ready = 1'b1;
  expect_read(ADDR_ID, 32'h4850_5001);
  expect_read(ADDR_HASH_SEED, seed_value);
  expect_read(ADDR_CTRL, 32'h0);
  expect_read(ADDR_PART_ENABLE, 32'h0);
  axi_write(ADDR_CTRL, 32'h1);
endtask

task automatic test_power_joint();
  snapshot_t snapshot;
  power_on_joint();
  export_now(snapshot);
  for (int e = 0; e < 16; e++)
    if (snapshot[e].valid)
      check_fail($sformatf("power-on: tracker entry %0d valid", e));
  write_seed(32'h9E37_79B9);
  exact_traffic("power-on through a joint reset", 6, 4, 40);
endtask



task automatic test_cfg_reset_export();
  power_on();
  axi_write(ADDR_CTRL, 32'h0);
  export_across_cfg_reset();
endtask

task automatic test_cfg_reset_snap();
  power_on();
  write_seed(32'h51A9_0C07);
  write_enable(8'hFF);
  for (int k = 0; k < PARTITIONS; k++)
    push_loop(k, '{hot_path(k, 1), hot_path(-1, 3)}, 60, 10);
  wait_all_lanes_done();
  write_enable(8'h00);
  wait_drained(8'hFF);
  snap_across_cfg_reset();
endtask

task automatic test_joint_reset_axil();
  power_on();
  joint_axil_rounds();
endtask

task automatic test_cfg_reset_seed();
  power_on();
  seed_across_cfg_reset();
endtask

task automatic test_seed_pulse_reset();
  power_on();
  seed_pulse_reset_sweep();
endtask

task automatic test_seed_pulse_write();
  power_on();
  seed_pulse_write_sweep();
endtask

task automatic test_seed_trace_reset();
  power_on();
  seed_trace_sweep(1'b0);
endtask

task automatic test_seed_trace_reset_write();
  power_on();
  seed_trace_sweep(1'b1);
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "sweep":    test_sweep();
    "resets":   test_resets();
    "review":   test_review();
    "axil":     test_axil();
    "export":   test_export();
    "start":    test_start();
    "r2":       test_r2();
    "models":   test_models();
    "collisions": test_collisions();
    "entries":  test_entries();
    "contention": test_contention();
    "drain":    test_drain();
    "victims":  test_victims();
    "reset_twice": test_reset_twice();
    "reset_crossing": test_reset_crossing();
    "cfg_reset_export": test_cfg_reset_export();
    "cfg_reset_snap": test_cfg_reset_snap();
    "joint_reset_axil": test_joint_reset_axil();
    "cfg_reset_seed": test_cfg_reset_seed();
    "seed_pulse_reset": test_seed_pulse_reset();
    "seed_pulse_write": test_seed_pulse_write();
    "seed_trace_reset": test_seed_trace_reset();
    "seed_trace_reset_write": test_seed_trace_reset_write();
    "power_joint": test_power_joint();
    default:    check_fail({"unknown test ", name});
  endcase
endtask
