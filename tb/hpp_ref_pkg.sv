// Reference model of the profiler, written from the specification
package hpp_ref_pkg;

  // hpp_part's default, which the hardened partition keeps
  localparam int CC_ENTRIES  = 32;
  localparam int LANES       = 4;
  localparam int PARTITIONS  = 8;
  localparam int BANKS       = 8;
  localparam int SETS        = 128;
  localparam int WAYS        = 4;
  localparam int COUNT_MAX   = 4095;
  localparam int DROPS_MAX   = 65535;

  // key = {bank, set, tag}, the index above the tag
  typedef logic [29:0] key_t;

  typedef struct packed {
    logic        valid;
    logic [41:0] pc;
    logic        taken;
    logic        backward;
  } branch_t;

  typedef branch_t [LANES-1:0] bundle_t;

  typedef struct packed {
    logic        valid;
    logic [41:0] start;
    logic [15:0] outcomes;
    logic [4:0]  length;
    key_t        key;
  } path_t;

  typedef struct packed {
    logic [41:0] start;
    key_t        key;
    int          count;
  } record_t;

  function automatic logic [2:0] key_bank(key_t key);
    return key[29:27];
  endfunction

  function automatic logic [6:0] key_set(key_t key);
    return key[26:20];
  endfunction

  function automatic logic [19:0] key_tag(key_t key);
    return key[19:0];
  endfunction

  // part_hash
  function automatic key_t path_key(logic [41:0] start, logic [15:0] outcomes, logic [4:0] length,
                                    logic [31:0] seed);
    logic [63:0] x;
    logic [63:0] y;
    logic [31:0] high;
    logic [31:0] z;
    x = {start, outcomes, 1'b0, length} ^ {seed, seed};
    y = x ^ {x[46:0], x[63:47]} ^ {x[22:0], x[63:23]};
    high = y[63:32];
    z = y[31:0] ^ {high[24:0], high[31:25]};
    return {z[9:0], z[29:10]};
  endfunction

  function automatic logic [79:0] record_bits(record_t record);
    return {record.start, record.key, record.count[7:0]};
  endfunction

  // Signature builder of one partition
  class sig_builder;
    logic [41:0] start;
    logic [15:0] outcomes;
    int          length;
    logic [31:0] seed;

    function new();
      clear();
      seed = '0;
    endfunction

    function void clear();
      start = '0;
      outcomes = '0;
      length = 0;
    endfunction

    function bit open();
      return length != 0;
    endfunction

    // One trace cycle. Lane i of the result holds the path that closed at lane i.
    function void step(bundle_t lanes, output path_t closed [LANES]);
      for (int i = 0; i < LANES; i++) begin
        closed[i] = '0;
        if (lanes[i].valid) begin
          if (length == 0)
            start = lanes[i].pc;
          outcomes[length] = lanes[i].taken;
          length++;
          if ((lanes[i].taken && lanes[i].backward) || length == 16) begin
            closed[i].valid = 1;
            closed[i].start = start;
            closed[i].outcomes = outcomes;
            closed[i].length = 5'(length);
            closed[i].key = path_key(start, outcomes, 5'(length), seed);
            clear();
          end
        end
      end
    endfunction
  endclass

  // Combining cache of one partition, one trace cycle per update
  class comb_cache;
    bit          valid [CC_ENTRIES];
    key_t        key [CC_ENTRIES];
    logic [41:0] start [CC_ENTRIES];
    int          count [CC_ENTRIES];
    int          victim;
    int          drops;

    function new();
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < CC_ENTRIES; e++) begin
        valid[e] = 0;
        key[e] = '0;
        start[e] = '0;
        count[e] = 0;
      end
      victim = 0;
      drops = 0;
    endfunction

    function int occupancy();
      int total = 0;
      foreach (valid[e])
        if (valid[e])
          total++;
      return total;
    endfunction

    function int find(key_t wanted);
      foreach (valid[e])
        if (valid[e] && key[e] == wanted)
          return e;
      return -1;
    endfunction

    function void add_drops(int amount);
      drops = (drops + amount > DROPS_MAX) ? DROPS_MAX : drops + amount;
    endfunction

    // Returns the executions dropped in this cycle. slot_free says whether the queue
    // has a slot for the cycle's single write.
    function int update(path_t closed [LANES], bit slot_free, ref record_t records [$]);
      key_t  group_key [LANES];
      int    group_size [LANES];
      int    group_lane [LANES];
      int    groups = 0;
      int    hit_entry [LANES];
      int    wanted [CC_ENTRIES];
      bit    hit_any [CC_ENTRIES];
      int    dropped = 0;
      int    spill_entry = -1;
      bit    write_free;
      int    next_victim;
      int    lowest;
      int    first_miss = -1;

      // victim for the next cycle, from this cycle's starting state
      next_victim = -1;
      foreach (valid[e])
        if (!valid[e] && e != victim && next_victim < 0)
          next_victim = e;
      if (next_victim < 0) begin
        lowest = 1 << 30;
        foreach (valid[e])
          if (e != victim && count[e] < lowest) begin
            lowest = count[e];
            next_victim = e;
          end
      end

      // key groups in lane order
      for (int i = 0; i < LANES; i++) begin
        int found = -1;
        if (!closed[i].valid)
          continue;
        for (int g = 0; g < groups; g++)
          if (group_key[g] == closed[i].key)
            found = g;
        if (found >= 0) begin
          group_size[found]++;
        end else begin
          group_key[groups] = closed[i].key;
          group_size[groups] = 1;
          group_lane[groups] = i;
          groups++;
        end
      end

      // hits
      foreach (valid[e]) begin
        wanted[e] = count[e];
        hit_any[e] = 0;
      end
      for (int g = 0; g < groups; g++) begin
        hit_entry[g] = find(group_key[g]);
        if (hit_entry[g] >= 0) begin
          wanted[hit_entry[g]] = count[hit_entry[g]] + group_size[g];
          hit_any[hit_entry[g]] = 1;
        end else if (first_miss < 0) begin
          first_miss = g;
        end else begin
          dropped += group_size[g];
        end
      end

      // spills take the write first, lowest entry number
      write_free = slot_free;
      foreach (valid[e]) begin
        if (!hit_any[e])
          continue;
        if (wanted[e] <= 255) begin
          count[e] = wanted[e];
        end else if (write_free) begin
          records.push_back('{start: start[e], key: key[e], count: 255});
          count[e] = wanted[e] - 255;
          write_free = 0;
          spill_entry = e;
        end else begin
          dropped += wanted[e] - 255;
          count[e] = 255;
        end
      end

      // allocation of the first miss group
      if (first_miss >= 0) begin
        int g = first_miss;
        if (!valid[victim]) begin
          valid[victim] = 1;
          key[victim] = group_key[g];
          start[victim] = closed[group_lane[g]].start;
          count[victim] = group_size[g];
        end else if (write_free) begin
          records.push_back('{start: start[victim], key: key[victim], count: count[victim]});
          key[victim] = group_key[g];
          start[victim] = closed[group_lane[g]].start;
          count[victim] = group_size[g];
          write_free = 0;
        end else begin
          dropped += group_size[g];
        end
      end

      victim = next_victim;
      add_drops(dropped);
      return dropped;
    endfunction

    // Disabled: every valid entry leaves, lowest number first
    function void drain(ref record_t records [$]);
      foreach (valid[e])
        if (valid[e]) begin
          records.push_back('{start: start[e], key: key[e], count: count[e]});
          valid[e] = 0;
        end
    endfunction

    // Trace reset: entries are lost, not evicted
    function void lose_entries();
      foreach (valid[e])
        valid[e] = 0;
    endfunction
  endclass

  // Count table of all eight banks, halved eagerly at each tick (lazy halving must match it)
  class count_table;
    logic [19:0] tag [BANKS][SETS][WAYS];
    int          count [BANKS][SETS][WAYS];
    int          updates [BANKS];

    function new();
      clear();
      foreach (updates[b])
        updates[b] = 0;
    endfunction

    function void clear();
      foreach (count[b, s, w]) begin
        count[b][s][w] = 0;
        tag[b][s][w] = '0;
      end
    endfunction

    function void tick();
      foreach (count[b, s, w])
        count[b][s][w] = count[b][s][w] >> 1;
    endfunction

    function int update(record_t record);
      int b = key_bank(record.key);
      int s = key_set(record.key);
      int way = -1;
      int lowest = 1 << 30;
      updates[b]++;
      for (int w = 0; w < WAYS; w++)
        if (count[b][s][w] != 0 && tag[b][s][w] == key_tag(record.key))
          way = w;
      if (way >= 0) begin
        count[b][s][way] = (count[b][s][way] + record.count > COUNT_MAX) ? COUNT_MAX
                         : count[b][s][way] + record.count;
        return count[b][s][way];
      end
      for (int w = 0; w < WAYS; w++)
        if (count[b][s][w] < lowest) begin
          lowest = count[b][s][w];
          way = w;
        end
      tag[b][s][way] = key_tag(record.key);
      count[b][s][way] = record.count;
      return record.count;
    endfunction

    function int lookup(key_t key);
      int b = key_bank(key);
      int s = key_set(key);
      for (int w = 0; w < WAYS; w++)
        if (count[b][s][w] != 0 && tag[b][s][w] == key_tag(key))
          return count[b][s][w];
      return 0;
    endfunction
  endclass

endpackage
