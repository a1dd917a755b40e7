// Combining cache of the trace side. In one cycle the four lane keys are
// compared with every entry and with each other, and each hit entry adds its
// match count. The first missing key takes the victim slot chosen a cycle
// earlier, and the single queue write goes to the lowest spilling entry, else
// to the victim's eviction. With the enable off, the entries drain into the
// queue one per cycle, lowest first.
module part_comb_cache #(
  parameter int CC_ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable_in,
  input  logic [3:0]           lane_valid,
  input  logic [3:0][29:0]     lane_key,
  input  logic [3:0][41:0]     lane_start,
  input  logic                 slot_available,
  output logic                 write_valid,
  output logic [79:0]          write_record,
  output logic [2:0]           drop_amount,
  output logic                 cache_empty,
  output logic                 pipeline_enabled
);

  logic [CC_ENTRIES-1:0]       entry_valid;
  logic [CC_ENTRIES-1:0][29:0] entry_key;
  logic [CC_ENTRIES-1:0][41:0] entry_start;
  logic [CC_ENTRIES-1:0][7:0]  entry_count;
  logic [CC_ENTRIES-1:0][3:0]  match;
  logic [CC_ENTRIES-1:0][2:0]  hit_count;
  logic [CC_ENTRIES-1:0][2:0]  near_full_low;
  logic [CC_ENTRIES-1:0]       spill_request;
  logic [CC_ENTRIES-1:0]       spill_first;
  logic [CC_ENTRIES-1:0]       spill_grant;
  logic                        spill_any;
  logic                        spill_write;
  logic [CC_ENTRIES-1:0]       victim;
  logic                        allocate;
  logic [29:0]                 allocate_key;
  logic [41:0]                 allocate_start;
  logic [2:0]                  allocate_size;
  logic [CC_ENTRIES-1:0]       drain_first;
  logic                        drain_write;

  // enable aligned with the lanes
  logic [2:0] enable_stage;
  logic       drain_mode;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_stage <= '0;
    else
      enable_stage <= {enable_stage[1:0], enable_in};
  end

  assign drain_mode = ~enable_stage[2];
  assign pipeline_enabled = enable_in | (|enable_stage);
  assign cache_empty = ~|entry_valid;

  // lane groups
  logic [3:0][3:0] lane_equal;
  logic [3:0]      lane_lead;
  logic [3:0][2:0] group_size;

  always_comb begin
    lane_equal = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        lane_equal[first][second] = lane_valid[first] & lane_valid[second] & (lane_key[first] == lane_key[second]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_lead[lane] = lane_valid[lane];
      group_size[lane] = 3'd1;
      for (int other = 0; other < lane; other++)
        lane_lead[lane] = lane_lead[lane] & ~lane_equal[other][lane];
      for (int other = lane + 1; other < 4; other++)
        group_size[lane] = group_size[lane] + {2'b0, lane_equal[lane][other]};
    end
  end

  // entries
  for (genvar entry = 0; entry < CC_ENTRIES; entry++) begin : g_entry
    logic        valid;
    logic [29:0] key;
    logic [41:0] start;
    logic [7:0]  count;
    logic [3:0]  lane_match;
    logic [2:0]  hits;
    logic [2:0]  low_sum;
    logic [7:0]  hit_total;
    logic        allocate_here;
    logic        drain_here;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign lane_match[lane] = valid & lane_valid[lane] & (key == lane_key[lane]);
    end

    assign hits = {2'b0, lane_match[0]} + {2'b0, lane_match[1]} + {2'b0, lane_match[2]} + {2'b0, lane_match[3]};

    // A count of 252 or more spills when the low bits and the hits reach 4.
    assign low_sum = {1'b0, count[1:0]} + hits;
    assign spill_request[entry] = valid & (&count[7:2]) & low_sum[2];

    // The four sums come straight from the count flops, so only the select waits for the compares.
    always_comb begin
      case (hits)
        3'd1:    hit_total = count + 8'd1;
        3'd2:    hit_total = count + 8'd2;
        3'd3:    hit_total = count + 8'd3;
        3'd4:    hit_total = count + 8'd4;
        default: hit_total = count;
      endcase
    end

    assign allocate_here = allocate & victim[entry];
    assign drain_here = drain_write & drain_first[entry];

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else if (allocate_here)
        valid <= 1'b1;
      else if (drain_here)
        valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        key   <= allocate_key;
        start <= allocate_start;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here)
        count <= {5'b0, allocate_size};
      else if (spill_grant[entry])
        count <= {5'b0, low_sum - 3'd3};
      else if (spill_request[entry])
        count <= 8'd255;
      else
        count <= hit_total;
    end

    assign entry_valid[entry] = valid;
    assign entry_key[entry] = key;
    assign entry_start[entry] = start;
    assign entry_count[entry] = count;
    assign match[entry] = lane_match;
    assign hit_count[entry] = hits;
    assign near_full_low[entry] = {&count[7:2], count[1:0]};
  end

  // spill priority
  part_first_one #(
    .WIDTH (CC_ENTRIES)
  ) u_spill_first (
    .request (spill_request),
    .first   (spill_first),
    .any     (spill_any)
  );

  assign spill_write = spill_any & slot_available;
  assign spill_grant = spill_first & {CC_ENTRIES{slot_available}};

  // lane hits and misses
  logic [3:0]      lane_hit;
  logic [3:0]      lane_miss;
  logic [3:0]      first_miss;
  logic            miss_any;
  logic [2:0]      miss_count;
  logic [3:0][2:0] lane_near_full_low;

  always_comb begin
    lane_hit = '0;
    lane_near_full_low = '0;
    for (int entry = 0; entry < CC_ENTRIES; entry++) begin
      lane_hit = lane_hit | match[entry];
      for (int lane = 0; lane < 4; lane++)
        lane_near_full_low[lane] = lane_near_full_low[lane] | (near_full_low[entry] & {3{match[entry][lane]}});
    end
  end

  assign lane_miss = lane_valid & ~lane_hit;
  assign miss_count = {2'b0, lane_miss[0]} + {2'b0, lane_miss[1]} + {2'b0, lane_miss[2]} + {2'b0, lane_miss[3]};

  part_first_one #(
    .WIDTH (4)
  ) u_first_miss (
    .request (lane_miss),
    .first   (first_miss),
    .any     (miss_any)
  );

  always_comb begin
    allocate_key = '0;
    allocate_start = '0;
    allocate_size = '0;
    for (int lane = 0; lane < 4; lane++) begin
      allocate_key = allocate_key | (lane_key[lane] & {30{first_miss[lane]}});
      allocate_start = allocate_start | (lane_start[lane] & {42{first_miss[lane]}});
      allocate_size = allocate_size | (group_size[lane] & {3{first_miss[lane]}});
    end
  end

  // victim fields, selected from the registered one-hot early in the cycle
  logic        victim_valid;
  logic [29:0] victim_key;
  logic [41:0] victim_start;
  logic [7:0]  victim_count;
  logic [2:0]  victim_hits;

  always_comb begin
    victim_key = '0;
    victim_start = '0;
    victim_count = '0;
    victim_hits = '0;
    for (int entry = 0; entry < CC_ENTRIES; entry++) begin
      victim_key = victim_key | (entry_key[entry] & {30{victim[entry]}});
      victim_start = victim_start | (entry_start[entry] & {42{victim[entry]}});
      victim_count = victim_count | (entry_count[entry] & {8{victim[entry]}});
      victim_hits = victim_hits | (hit_count[entry] & {3{victim[entry]}});
    end
  end

  assign victim_valid = |(victim & entry_valid);

  // An allocation into a valid victim needs the queue write, which a spill takes first.
  logic evict_write;

  assign allocate = miss_any & (~victim_valid | (slot_available & ~spill_any));
  assign evict_write = allocate & victim_valid;

  // drain after disable
  logic drain_any;

  part_first_one #(
    .WIDTH (CC_ENTRIES)
  ) u_drain_first (
    .request (entry_valid),
    .first   (drain_first),
    .any     (drain_any)
  );

  assign drain_write = drain_mode & drain_any & slot_available;

  // next victim, from the state at cycle start
  logic [CC_ENTRIES-1:0]      invalid_candidate;
  logic [CC_ENTRIES-1:0]      invalid_first;
  logic                       invalid_any;
  logic [CC_ENTRIES-1:0][8:0] rank;
  logic [CC_ENTRIES-1:0]      lowest_count;
  logic [CC_ENTRIES-1:0]      victim_next;

  assign invalid_candidate = ~entry_valid & ~victim;

  part_first_one #(
    .WIDTH (CC_ENTRIES)
  ) u_invalid_first (
    .request (invalid_candidate),
    .first   (invalid_first),
    .any     (invalid_any)
  );

  // Invalid entries and the current victim rank last with a constant key, so
  // their unknown counts never reach the comparators.
  for (genvar entry = 0; entry < CC_ENTRIES; entry++) begin : g_rank
    assign rank[entry] = (entry_valid[entry] & ~victim[entry]) ? {1'b0, entry_count[entry]} : 9'h1ff;
  end

  part_min_select #(
    .WIDTH    (CC_ENTRIES),
    .KEY_BITS (9)
  ) u_lowest_count (
    .key    (rank),
    .lowest (lowest_count)
  );

  assign victim_next = invalid_any ? invalid_first : lowest_count;

  // T4 registers
  logic                  record_from_entry;
  logic                  record_spill;
  logic [CC_ENTRIES-1:0] entry_select;
  logic [41:0]           evict_start;
  logic [29:0]           evict_key;
  logic [7:0]            evict_count;
  logic [2:0]            evict_hits;
  logic [2:0]            missed;
  logic [2:0]            allocated;
  logic [3:0]            lead_hit;
  logic [3:0][2:0]       lead_near_full_low;
  logic [3:0][2:0]       lead_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim            <= {{(CC_ENTRIES - 1){1'b0}}, 1'b1};
      write_valid       <= 1'b0;
      record_from_entry <= 1'b0;
      record_spill      <= 1'b0;
      entry_select      <= '0;
      missed            <= '0;
      allocated         <= '0;
      lead_hit          <= '0;
    end else begin
      victim            <= victim_next;
      write_valid       <= spill_write | evict_write | drain_write;
      record_from_entry <= spill_write | drain_write;
      record_spill      <= spill_write;
      entry_select      <= spill_grant | (drain_first & {CC_ENTRIES{drain_write}});
      missed            <= miss_count;
      allocated         <= allocate ? allocate_size : 3'd0;
      lead_hit          <= lane_lead & lane_hit;
    end
  end

  always_ff @(posedge clk) begin
    evict_start        <= victim_start;
    evict_key          <= victim_key;
    evict_count        <= victim_count;
    evict_hits         <= victim_hits;
    lead_near_full_low <= lane_near_full_low;
    lead_size          <= group_size;
  end

  // T5 record: a spilling or draining entry still holds its key and start
  logic [41:0] selected_start;
  logic [29:0] selected_key;
  logic [7:0]  selected_count;
  logic [7:0]  entry_record_count;
  logic [7:0]  evict_total;

  always_comb begin
    selected_start = '0;
    selected_key = '0;
    selected_count = '0;
    for (int entry = 0; entry < CC_ENTRIES; entry++) begin
      selected_start = selected_start | (entry_start[entry] & {42{entry_select[entry]}});
      selected_key = selected_key | (entry_key[entry] & {30{entry_select[entry]}});
      selected_count = selected_count | (entry_count[entry] & {8{entry_select[entry]}});
    end
  end

  assign entry_record_count = record_spill ? 8'd255 : selected_count;
  assign evict_total = evict_count + {5'b0, evict_hits};
  assign write_record = record_from_entry ? {selected_start, selected_key, entry_record_count} : {evict_start, evict_key, evict_total};

  // T5 drop amount
  // A granted spill leaves exactly its excess in the entry, so the selected
  // count is subtracted from the sum of every spilling group's excess.
  logic [3:0][2:0] lane_excess;
  logic [2:0]      spill_excess;
  logic [2:0]      granted_excess;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] lane_low_sum;
      lane_low_sum = {1'b0, lead_near_full_low[lane][1:0]} + lead_size[lane];
      if (lead_hit[lane] & lead_near_full_low[lane][2] & lane_low_sum[2])
        lane_excess[lane] = lane_low_sum - 3'd3;
      else
        lane_excess[lane] = 3'd0;
    end
  end

  assign spill_excess = lane_excess[0] + lane_excess[1] + lane_excess[2] + lane_excess[3];
  assign granted_excess = record_spill ? selected_count[2:0] : 3'd0;
  assign drop_amount = missed - allocated + spill_excess - granted_excess;

endmodule
