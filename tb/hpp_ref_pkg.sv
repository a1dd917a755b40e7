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

  // One phase of a partition's combining cache. Worlds are structs, not
  // objects, because creating an object would draw from the calling
  // thread's random state and change the testbench's stimulus.
  typedef struct {
    bit          valid [CC_ENTRIES];
    key_t        key [CC_ENTRIES];
    logic [41:0] start [CC_ENTRIES];
    int          count [CC_ENTRIES];
    int          victim;
    int          drops;
    record_t     held [$];
    logic [79:0] sent [$];
    bit [1:0]    strobes [$];
  } world_t;

  function automatic void world_clear(ref world_t world);
    for (int e = 0; e < CC_ENTRIES; e++) begin
      world.valid[e] = 0;
      world.key[e] = '0;
      world.start[e] = '0;
      world.count[e] = 0;
    end
    world.victim = 0;
  endfunction

  function automatic bit world_same(world_t one, world_t other);
    if (one.victim != other.victim || one.drops != other.drops || one.held.size() != other.held.size())
      return 0;
    foreach (one.held[r])
      if (one.held[r] != other.held[r])
        return 0;
    if (one.sent.size() != other.sent.size())
      return 0;
    foreach (one.sent[r])
      if (one.sent[r] != other.sent[r])
        return 0;
    foreach (one.valid[e])
      if (one.valid[e] != other.valid[e] || (one.valid[e] && (one.key[e] != other.key[e]
                                                              || one.start[e] != other.start[e]
                                                              || one.count[e] != other.count[e])))
        return 0;
    return 1;
  endfunction

  function automatic int world_find(world_t world, key_t wanted);
    foreach (world.valid[e])
      if (world.valid[e] && world.key[e] == wanted)
        return e;
    return -1;
  endfunction

  // Returns the executions dropped in this cycle and adds its record, if
  // any, to world.held. slot_free says whether the queue has a slot for the
  // cycle's single write.
  function automatic int world_update(ref world_t world, input path_t closed [LANES], input bit slot_free);
    key_t  group_key [LANES];
    int    group_size [LANES];
    int    group_lane [LANES];
    int    groups = 0;
    int    hit_entry [LANES];
    int    wanted [CC_ENTRIES];
    bit    hit_any [CC_ENTRIES];
    int    dropped = 0;
    bit    write_free;
    int    next_victim;
    int    lowest;
    int    first_miss = -1;

    // victim for the next cycle, from this cycle's starting state
    next_victim = -1;
    foreach (world.valid[e])
      if (!world.valid[e] && e != world.victim && next_victim < 0)
        next_victim = e;
    if (next_victim < 0) begin
      lowest = 1 << 30;
      foreach (world.valid[e])
        if (e != world.victim && world.count[e] < lowest) begin
          lowest = world.count[e];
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
    foreach (world.valid[e]) begin
      wanted[e] = world.count[e];
      hit_any[e] = 0;
    end
    for (int g = 0; g < groups; g++) begin
      hit_entry[g] = world_find(world, group_key[g]);
      if (hit_entry[g] >= 0) begin
        wanted[hit_entry[g]] = world.count[hit_entry[g]] + group_size[g];
        hit_any[hit_entry[g]] = 1;
      end else if (first_miss < 0) begin
        first_miss = g;
      end else begin
        dropped += group_size[g];
      end
    end

    // spills take the write first, lowest entry number
    write_free = slot_free;
    foreach (world.valid[e]) begin
      if (!hit_any[e])
        continue;
      if (wanted[e] <= 255) begin
        world.count[e] = wanted[e];
      end else if (write_free) begin
        world.held.push_back('{start: world.start[e], key: world.key[e], count: 255});
        world.sent.push_back(record_bits(world.held[$]));
        world.count[e] = wanted[e] - 255;
        write_free = 0;
      end else begin
        dropped += wanted[e] - 255;
        world.count[e] = 255;
      end
    end

    // allocation of the first miss group
    if (first_miss >= 0) begin
      int g = first_miss;
      if (!world.valid[world.victim]) begin
        world.valid[world.victim] = 1;
        world.key[world.victim] = group_key[g];
        world.start[world.victim] = closed[group_lane[g]].start;
        world.count[world.victim] = group_size[g];
      end else if (write_free) begin
        world.held.push_back('{start: world.start[world.victim], key: world.key[world.victim], count: world.count[world.victim]});
        world.sent.push_back(record_bits(world.held[$]));
        world.key[world.victim] = group_key[g];
        world.start[world.victim] = closed[group_lane[g]].start;
        world.count[world.victim] = group_size[g];
        write_free = 0;
      end else begin
        dropped += group_size[g];
      end
    end

    world.victim = next_victim;
    world.drops = (world.drops + dropped > DROPS_MAX) ? DROPS_MAX : world.drops + dropped;
    world.strobes.push_back((dropped != 0) ? 2'b10 : 2'b01);
    return dropped;
  endfunction

  // Disabled: every valid entry leaves, lowest number first
  function automatic void world_drain(ref world_t world);
    foreach (world.valid[e])
      if (world.valid[e]) begin
        world.held.push_back('{start: world.start[e], key: world.key[e], count: world.count[e]});
        world.sent.push_back(record_bits(world.held[$]));
        world.valid[e] = 0;
      end
  endfunction

  // Combining cache of one partition. The victim after a reset, and so the
  // entry that each key takes, is left open. After each reset the model
  // therefore follows both phases (next victim 0 or 1) as two worlds, and
  // drops a world once the partition's own eviction records or a checked drop
  // strobe disagree with it. A record reaches the count table when every
  // live world has made it. The fields below show the first live world.
  class comb_cache;
    // more than the queue, ingress and port registers can hold
    localparam int SENT_MAX = 64;

    bit          valid [CC_ENTRIES];
    key_t        key [CC_ENTRIES];
    logic [41:0] start [CC_ENTRIES];
    int          count [CC_ENTRIES];
    int          victim;
    int          drops;

    world_t      worlds [$];
    int          shown_drops;

    function new();
      world_t first;
      first.drops = 0;
      worlds.push_back(first);
      reset();
    endfunction

    // also settles open worlds on the first, like lose_entries
    function void reset();
      worlds = worlds[0:0];
      world_clear(worlds[0]);
      worlds[0].drops = 0;
      open_phase();
      show();
    endfunction

    // Trace reset: entries are lost, not evicted. Worlds still open here
    // are settled on the first, and its held records go out as usual.
    function void lose_entries();
      worlds = worlds[0:0];
      foreach (worlds[0].valid[e])
        worlds[0].valid[e] = 0;
      open_phase();
      show();
    endfunction

    // With the cache empty, the other phase has the other next victim.
    function void open_phase();
      world_t other = worlds[0];
      other.victim = (worlds[0].victim == 0) ? 1 : 0;
      worlds.push_back(other);
    endfunction

    function int occupancy();
      int total = 0;
      foreach (valid[e])
        if (valid[e])
          total++;
      return total;
    endfunction

    // A drop count written by the testbench applies to every world.
    function void take_drops();
      if (drops != shown_drops)
        foreach (worlds[w])
          worlds[w].drops = drops;
    endfunction

    function void show();
      valid = worlds[0].valid;
      key = worlds[0].key;
      start = worlds[0].start;
      count = worlds[0].count;
      victim = worlds[0].victim;
      drops = worlds[0].drops;
      shown_drops = drops;
    endfunction

    // Worlds that agree on everything but the strobes still to be seen are
    // one world that accepts either strobe where they differ.
    function void merge();
      if (worlds.size() == 2 && world_same(worlds[0], worlds[1])) begin
        foreach (worlds[0].strobes[c])
          worlds[0].strobes[c] |= worlds[1].strobes[c];
        worlds.delete(1);
      end
    endfunction

    // Position of record in a world's held records, if it is the first one
    // there with its key, else -1
    function int first_of_key(int w, record_t record);
      foreach (worlds[w].held[r])
        if (worlds[w].held[r].key == record.key)
          return (worlds[w].held[r] == record) ? r : -1;
      return -1;
    endfunction

    // Records that every world has made go to the table. Records of one key
    // keep their order, and records of different keys may pass each other.
    function void hand_over(ref record_t records [$]);
      bit moved = 1;
      while (moved) begin
        moved = 0;
        foreach (worlds[0].held[r]) begin
          record_t record = worlds[0].held[r];
          int      place [$];
          foreach (worlds[w])
            place.push_back(first_of_key(w, record));
          if (place[0] != r || -1 inside {place})
            continue;
          records.push_back(record);
          foreach (worlds[w])
            worlds[w].held.delete(place[w]);
          moved = 1;
          break;
        end
      end
    endfunction

    // One trace cycle. Returns the first world's drops in this cycle.
    function int update(path_t closed [LANES], bit slot_free, ref record_t records [$]);
      int dropped = 0;
      take_drops();
      for (int w = worlds.size() - 1; w >= 0; w--) begin
        dropped = world_update(worlds[w], closed, slot_free);
        while (worlds[w].sent.size() > SENT_MAX)
          void'(worlds[w].sent.pop_front());
      end
      merge();
      hand_over(records);
      show();
      return dropped;
    endfunction

    // The drop strobe of the oldest update not yet seen. A checked strobe
    // drops a world that disagrees with it. Returns 0 if no world agrees.
    function bit observe_drop(bit strobe, bit checked);
      bit agree [$];
      bit any = 0;
      take_drops();
      foreach (worlds[w]) begin
        bit [1:0] accepted = (worlds[w].strobes.size() != 0) ? worlds[w].strobes.pop_front() : 2'b11;
        agree.push_back(accepted[strobe]);
        any |= accepted[strobe];
      end
      if (checked && any)
        for (int w = worlds.size() - 1; w >= 0; w--)
          if (!agree[w])
            worlds.delete(w);
      merge();
      show();
      return any || !checked;
    endfunction

    // A record seen at the partition's eviction port. Records that a world
    // made before it were lost in a reset. A world that never made the record
    // is dropped, unless no world made it.
    function void observe_record(logic [79:0] bits);
      int place [$];
      bit made = 0;
      take_drops();
      foreach (worlds[w]) begin
        int found [$] = worlds[w].sent.find_first_index(sent_bits) with (sent_bits == bits);
        place.push_back((found.size() != 0) ? found[0] : -1);
        made |= (found.size() != 0);
      end
      if (!made)
        return;
      for (int w = worlds.size() - 1; w >= 0; w--)
        if (place[w] < 0)
          worlds.delete(w);
        else
          worlds[w].sent = worlds[w].sent[place[w] + 1:$];
      merge();
      show();
    endfunction

    // Disabled: every valid entry leaves, lowest number first
    function void drain(ref record_t records [$]);
      take_drops();
      foreach (worlds[w])
        world_drain(worlds[w]);
      merge();
      hand_over(records);
      show();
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
