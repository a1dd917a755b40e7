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
  // thread's random state and change the testbench's stimulus. phases holds
  // bit 0 or 1 for the phase that the world started as, or both once two
  // worlds have merged.
  typedef struct {
    bit [1:0]    phases;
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

  // One content of the count table that the caches' phases allow. phases
  // holds, for each partition, the phases of its worlds that lead to it.
  typedef struct {
    logic [19:0] tag [BANKS][SETS][WAYS];
    int          count [BANKS][SETS][WAYS];
    int          last_count [key_t];
    int          made [BANKS];
    bit [1:0]    phases [PARTITIONS];
  } outcome_t;

  // Count table of all eight banks, halved eagerly at each tick (lazy halving
  // must match it). There is one outcome while the phases of every partition
  // agree on the records, and more once a partition's phases have made
  // different records. last_count is the bank count after each key's last
  // update, and made counts each bank's records since restart_made.
  class count_table;
    // both phases of six partitions at once
    localparam int OUTCOMES_MAX = 64;

    outcome_t outcomes [$];
    bit       pruned;
    bit       overflow;

    function new();
      outcome_t first;
      for (int k = 0; k < PARTITIONS; k++)
        first.phases[k] = 2'b11;
      outcomes.push_back(first);
      pruned = 0;
      overflow = 0;
      clear();
      forget();
    endfunction

    function void clear();
      foreach (outcomes[o])
        for (int b = 0; b < BANKS; b++)
          for (int s = 0; s < SETS; s++)
            for (int w = 0; w < WAYS; w++) begin
              outcomes[o].count[b][s][w] = 0;
              outcomes[o].tag[b][s][w] = '0;
            end
    endfunction

    function void forget();
      foreach (outcomes[o])
        outcomes[o].last_count.delete();
      restart_made();
    endfunction

    function void restart_made();
      foreach (outcomes[o])
        for (int b = 0; b < BANKS; b++)
          outcomes[o].made[b] = 0;
    endfunction

    function void tick();
      foreach (outcomes[o])
        for (int b = 0; b < BANKS; b++)
          for (int s = 0; s < SETS; s++)
            for (int w = 0; w < WAYS; w++)
              outcomes[o].count[b][s][w] = outcomes[o].count[b][s][w] >> 1;
    endfunction

    function void add(int o, record_t record);
      int b = key_bank(record.key);
      int s = key_set(record.key);
      int way = -1;
      int lowest = 1 << 30;
      outcomes[o].made[b]++;
      for (int w = 0; w < WAYS; w++)
        if (outcomes[o].count[b][s][w] != 0 && outcomes[o].tag[b][s][w] == key_tag(record.key))
          way = w;
      if (way >= 0) begin
        outcomes[o].count[b][s][way] = (outcomes[o].count[b][s][way] + record.count > COUNT_MAX) ? COUNT_MAX
                                     : outcomes[o].count[b][s][way] + record.count;
      end else begin
        for (int w = 0; w < WAYS; w++)
          if (outcomes[o].count[b][s][w] < lowest) begin
            lowest = outcomes[o].count[b][s][w];
            way = w;
          end
        outcomes[o].tag[b][s][way] = key_tag(record.key);
        outcomes[o].count[b][s][way] = record.count;
      end
      outcomes[o].last_count[record.key] = outcomes[o].count[b][s][way];
    endfunction

    // A record of partition part, made by the worlds of the given phases
    function void update(record_t record, int part, bit [1:0] phases = 2'b11);
      foreach (outcomes[o])
        if ((outcomes[o].phases[part] & phases) != 0)
          add(o, record);
    endfunction

    function int lookup(key_t key, int o = 0);
      int b = key_bank(key);
      int s = key_set(key);
      for (int w = 0; w < WAYS; w++)
        if (outcomes[o].count[b][s][w] != 0 && outcomes[o].tag[b][s][w] == key_tag(key))
          return outcomes[o].count[b][s][w];
      return 0;
    endfunction

    // 0 for a key never updated
    function int last_count(key_t key, int o = 0);
      return outcomes[o].last_count.exists(key) ? outcomes[o].last_count[key] : 0;
    endfunction

    function int made(int bank, int o = 0);
      return outcomes[o].made[bank];
    endfunction

    function int made_least(int bank);
      int least = outcomes[0].made[bank];
      foreach (outcomes[o])
        if (outcomes[o].made[bank] < least)
          least = outcomes[o].made[bank];
      return least;
    endfunction

    function int made_most(int bank);
      int most = outcomes[0].made[bank];
      foreach (outcomes[o])
        if (outcomes[o].made[bank] > most)
          most = outcomes[o].made[bank];
      return most;
    endfunction

    // phases of partition part that some outcome allows
    function bit [1:0] owned(int part);
      bit [1:0] phases = 2'b00;
      foreach (outcomes[o])
        phases |= outcomes[o].phases[part];
      return phases;
    endfunction

    // The phases of partition part outside live are gone.
    function void keep(int part, bit [1:0] live);
      for (int o = outcomes.size() - 1; o >= 0; o--) begin
        outcomes[o].phases[part] &= live;
        if (outcomes[o].phases[part] == 2'b00) begin
          outcomes.delete(o);
          pruned = 1;
        end
      end
    endfunction

    function void select(bit fits [$]);
      for (int o = outcomes.size() - 1; o >= 0; o--)
        if (!fits[o]) begin
          outcomes.delete(o);
          pruned = 1;
        end
    endfunction

    // One copy of each outcome for each group of partition part's phases
    function void split(int part, bit [1:0] groups [$]);
      outcome_t grown [$];
      outcome_t copy;
      foreach (outcomes[o])
        foreach (groups[g])
          if ((outcomes[o].phases[part] & groups[g]) != 0) begin
            copy = outcomes[o];
            copy.phases[part] &= groups[g];
            grown.push_back(copy);
          end
      outcomes = grown;
      if (outcomes.size() > OUTCOMES_MAX)
        overflow = 1;
    endfunction

    // Once partition part is reset, its new phases tell nothing of the outcomes.
    function void untie(int part);
      foreach (outcomes[o])
        outcomes[o].phases[part] = 2'b11;
      join_same();
    endfunction

    // Two outcomes with the same table, whose phases differ in one partition
    // at most, are one outcome.
    function void join_same();
      bit joined = 1;
      while (joined) begin
        joined = 0;
        for (int o = outcomes.size() - 1; o > 0 && !joined; o--)
          for (int p = 0; p < o && !joined; p++)
            if (same_table(p, o)) begin
              for (int k = 0; k < PARTITIONS; k++)
                outcomes[p].phases[k] |= outcomes[o].phases[k];
              outcomes.delete(o);
              joined = 1;
            end
      end
    endfunction

    function bit same_table(int one, int other);
      int differ = 0;
      for (int k = 0; k < PARTITIONS; k++)
        if (outcomes[one].phases[k] != outcomes[other].phases[k])
          differ++;
      if (differ > 1 || outcomes[one].last_count.size() != outcomes[other].last_count.size())
        return 0;
      for (int b = 0; b < BANKS; b++)
        if (outcomes[one].made[b] != outcomes[other].made[b])
          return 0;
      foreach (outcomes[one].last_count[key])
        if (!outcomes[other].last_count.exists(key) || outcomes[other].last_count[key] != outcomes[one].last_count[key])
          return 0;
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            if (outcomes[one].count[b][s][w] != outcomes[other].count[b][s][w]
                || (outcomes[one].count[b][s][w] != 0 && outcomes[one].tag[b][s][w] != outcomes[other].tag[b][s][w]))
              return 0;
      return 1;
    endfunction
  endclass

  // Combining cache of one partition. The victim after a reset, and so the
  // entry that each key takes, is left open. After each reset the model
  // therefore follows both phases (next victim 0 or 1) as two worlds, and
  // drops a world once the partition's own eviction records, a checked drop
  // strobe, its DROPS value or the count table disagree with it. A record
  // reaches the count table when every live world has made it. Records that
  // the worlds still differ on when the table is read go to the table's
  // outcomes of their own world (settle). The fields below show the first
  // live world.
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
    count_table  bank_table;
    int          part;
    // drop totals that the last update reached, one for each world that dropped
    int          reached [$];

    function new();
      world_t first;
      first.drops = 0;
      worlds.push_back(first);
      reset();
    endfunction

    function void reset();
      lose_phases();
      world_clear(worlds[0]);
      worlds[0].drops = 0;
      open_phase();
      show();
    endfunction

    // Trace reset: entries are lost, not evicted. Records held so far go
    // out as usual.
    function void lose_entries();
      lose_phases();
      foreach (worlds[0].valid[e])
        worlds[0].valid[e] = 0;
      open_phase();
      show();
    endfunction

    // Before a reset the worlds fold into the first one, which accepts a
    // strobe still to be seen if any world did. Their records go to the
    // table first, whose outcomes then stop following this partition.
    function void lose_phases();
      if (bank_table != null) begin
        settle();
        bank_table.untie(part);
      end
      for (int w = 1; w < worlds.size(); w++)
        foreach (worlds[w].strobes[c])
          if (c < worlds[0].strobes.size())
            worlds[0].strobes[c] |= worlds[w].strobes[c];
      worlds = worlds[0:0];
      worlds[0].phases = 2'b01;
    endfunction

    // With the cache empty, the other phase has the other next victim.
    function void open_phase();
      world_t other = worlds[0];
      other.victim = (worlds[0].victim == 0) ? 1 : 0;
      other.phases = 2'b10;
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

    function bit [1:0] live();
      bit [1:0] phases = 2'b00;
      foreach (worlds[w])
        phases |= worlds[w].phases;
      return phases;
    endfunction

    // after worlds were dropped
    function void tell_table();
      if (bank_table != null)
        bank_table.keep(part, live());
      merge();
      show();
    endfunction

    // Worlds that agree on everything but the strobes still to be seen are
    // one world that accepts either strobe where they differ.
    function void merge();
      if (worlds.size() == 2 && world_same(worlds[0], worlds[1])) begin
        foreach (worlds[0].strobes[c])
          worlds[0].strobes[c] |= worlds[1].strobes[c];
        worlds[0].phases |= worlds[1].phases;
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
    function void hand_over();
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
          bank_table.update(record, part);
          foreach (worlds[w])
            worlds[w].held.delete(place[w]);
          moved = 1;
          break;
        end
      end
    endfunction

    function bit holding();
      foreach (worlds[w])
        if (worlds[w].held.size() != 0)
          return 1;
      return 0;
    endfunction

    // Before the table is read, records that the worlds still differ on go
    // to the outcomes of the world that made them, one copy of the table's
    // outcomes for each world.
    function void settle();
      bit [1:0] groups [$];
      hand_over();
      if (!holding())
        return;
      foreach (worlds[w])
        groups.push_back(worlds[w].phases);
      bank_table.split(part, groups);
      foreach (worlds[w]) begin
        foreach (worlds[w].held[r])
          bank_table.update(worlds[w].held[r], part, worlds[w].phases);
        worlds[w].held.delete();
      end
      bank_table.join_same();
      merge();
      show();
    endfunction

    // One trace cycle. Returns the first world's drops in this cycle.
    function int update(path_t closed [LANES], bit slot_free);
      int dropped = 0;
      take_drops();
      reached.delete();
      for (int w = worlds.size() - 1; w >= 0; w--) begin
        dropped = world_update(worlds[w], closed, slot_free);
        if (dropped != 0)
          reached.push_back(worlds[w].drops);
        while (worlds[w].sent.size() > SENT_MAX)
          void'(worlds[w].sent.pop_front());
      end
      merge();
      hand_over();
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
      tell_table();
      return any || !checked;
    endfunction

    // A value read from the partition's DROPS register. A world with another
    // total is dropped. Returns 0 if no world has this total.
    function bit observe_total(int value);
      bit any = 0;
      take_drops();
      foreach (worlds[w])
        any |= (worlds[w].drops == value);
      if (!any)
        return 0;
      for (int w = worlds.size() - 1; w >= 0; w--)
        if (worlds[w].drops != value)
          worlds.delete(w);
      tell_table();
      return 1;
    endfunction

    // drop totals of the live worlds, for messages
    function string drop_totals();
      string text = $sformatf("%0d", worlds[0].drops);
      for (int w = 1; w < worlds.size(); w++)
        if (worlds[w].drops != worlds[0].drops)
          text = {text, $sformatf(" or %0d", worlds[w].drops)};
      return text;
    endfunction

    // Worlds of phases that no outcome of the table allows are dropped.
    function void keep(bit [1:0] phases);
      bit any = 0;
      foreach (worlds[w])
        any |= (worlds[w].phases & phases) != 0;
      if (!any)
        return;
      for (int w = worlds.size() - 1; w >= 0; w--)
        if ((worlds[w].phases & phases) == 0)
          worlds.delete(w);
      tell_table();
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
      tell_table();
    endfunction

    // The largest count that any world holds for each cached key
    function void entry_counts(ref int counts [key_t]);
      int most [key_t];
      foreach (worlds[w])
        foreach (worlds[w].valid[e])
          if (worlds[w].valid[e] && (!most.exists(worlds[w].key[e]) || worlds[w].count[e] > most[worlds[w].key[e]]))
            most[worlds[w].key[e]] = worlds[w].count[e];
      foreach (most[cached])
        counts[cached] = most[cached];
    endfunction

    // Disabled: every valid entry leaves, lowest number first
    function void drain();
      take_drops();
      foreach (worlds[w])
        world_drain(worlds[w]);
      merge();
      hand_over();
      show();
    endfunction
  endclass

endpackage
