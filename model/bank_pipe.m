-- One count bank, cycle by cycle, against an atomic reference table

const
  SETS: 2;
  WAYS: 1;
  TAGS: 2;
  COUNT_MAX: 3;
  OWED_MAX: 2;
  LARGE_AMOUNT: 2;

  -- 0: pipeline as checked, 1: no forwarding from the write that lands at
  -- the read edge, 2: a tick in the clearing cycle is lost, 3: reset clears
  -- the owed counts instead of setting them to the maximum
  VARIANT: 0;

type
  SetIndex: scalarset(SETS);
  WayIndex: 0..WAYS - 1;
  Tag: scalarset(TAGS);
  Count: 0..COUNT_MAX;
  Owed: 0..OWED_MAX;
  AmountChoice: 0..1;

  -- a count of zero marks an empty way, whose tag is left undefined
  Way: record
    tag: Tag;
    count: Count;
  end;
  Line: array [WayIndex] of Way;

  Operation: record
    valid: boolean;
    settle: boolean;
    set: SetIndex;
    tag: Tag;
    amount: Count;
  end;

  Write: record
    valid: boolean;
    set: SetIndex;
    data: Line;
  end;

var
  sram: array [SetIndex] of Line;
  owed: array [SetIndex] of Owed;

  -- B0 input register, B1 read address, B2 compare and add, B3 write
  b0: Operation;
  b1: Operation;
  b2: Operation;
  read_data: Line;
  b3: Write;
  landed: Write;

  reference: array [SetIndex] of Line;

-- table arithmetic
procedure halve(var line: Line; shift: Owed);
var c: Count;
begin
  for w: WayIndex do
    if line[w].count != 0 then
      c := line[w].count >> shift;
      line[w].count := c;
      if c = 0 then undefine line[w].tag; end;
    end;
  end;
end;

procedure update(var line: Line; tag: Tag; amount: Count);
var hit: boolean;
var victim: WayIndex;
begin
  hit := false;
  for w: WayIndex do
    if !hit & line[w].count != 0 then
      if line[w].tag = tag then
        hit := true;
        if line[w].count + amount > COUNT_MAX then
          line[w].count := COUNT_MAX;
        else
          line[w].count := line[w].count + amount;
        end;
      end;
    end;
  end;
  if !hit then
    victim := 0;
    for w: WayIndex do
      if line[w].count < line[victim].count then victim := w; end;
    end;
    line[victim].tag := tag;
    line[victim].count := amount;
  end;
end;

function same_line(a: Line; b: Line): boolean;
begin
  for w: WayIndex do
    if a[w].count != b[w].count then return false; end;
    if a[w].count != 0 then
      if a[w].tag != b[w].tag then return false; end;
    end;
  end;
  return true;
end;

-- what a read of the set would see once the write in B3 lands
function view_matches(s: SetIndex): boolean;
var line: Line;
begin
  if b3.valid & b3.set = s then
    line := b3.data;
  else
    line := sram[s];
  end;
  halve(line, owed[s]);
  return same_line(line, reference[s]);
end;

procedure clear_pipeline();
begin
  b0.valid := false;
  b1.valid := false;
  b2.valid := false;
  undefine b0.settle; undefine b0.set; undefine b0.tag; undefine b0.amount;
  undefine b1.settle; undefine b1.set; undefine b1.tag; undefine b1.amount;
  undefine b2.settle; undefine b2.set; undefine b2.tag; undefine b2.amount;
  undefine read_data;
  b3.valid := false;
  undefine b3.set;
  undefine b3.data;
  landed.valid := false;
  undefine landed.set;
  undefine landed.data;
end;

-- Power-up leaves any word in the macros. The reset sets every owed
-- count to the maximum, so full counts must read as empty.
ruleset first: Tag; second: Tag do
  startstate "power-up"
    for s: SetIndex do
      for w: WayIndex do
        sram[s][w].tag := (w = 0) ? first : second;
        sram[s][w].count := COUNT_MAX;
        undefine reference[s][w].tag;
        reference[s][w].count := 0;
      end;
      owed[s] := OWED_MAX;
    end;
    clear_pipeline();
  end;
end;

rule "rst_prof_n"
  true
==>
begin
  for s: SetIndex do
    owed[s] := (VARIANT = 3) ? 0 : OWED_MAX;
    for w: WayIndex do
      undefine reference[s][w].tag;
      reference[s][w].count := 0;
    end;
  end;
  clear_pipeline();
end;

ruleset
  arrives: boolean;
  set: SetIndex;
  tag: Tag;
  amount: AmountChoice;
  tick: boolean
do
  -- Without an update the walker settles some owed set. Any order covers
  -- the round robin of the design.
  rule "clk_prof edge"
    arrives | owed[set] != 0 | (forall other: SetIndex do owed[other] = 0 endforall)
  ==>
  var line: Line;
  var sample: Line;
  begin
    -- B1: the macro returns the word as it was before this edge's write.
    -- The sample is dropped when a write that B2 forwards covers it.
    undefine sample;
    if b1.valid then
      if !((b2.valid & b2.set = b1.set)
           | (b3.valid & b3.set = b1.set & VARIANT != 1)) then
        sample := sram[b1.set];
      end;
    end;

    -- B2: forward from the youngest older write, shift, compare and add
    if b2.valid then
      if b3.valid & b3.set = b2.set then
        line := b3.data;
      elsif landed.valid & landed.set = b2.set & VARIANT != 1 then
        line := landed.data;
      else
        line := read_data;
      end;
      halve(line, owed[b2.set]);
      if !b2.settle then
        update(line, b2.tag, b2.amount);
        update(reference[b2.set], b2.tag, b2.amount);
      end;
      assert same_line(line, reference[b2.set]) "B2 result differs from the reference";
    end;

    -- B3: the write lands at this edge
    if b3.valid then
      sram[b3.set] := b3.data;
    end;
    -- keep the landed write only while the next B2 can use it
    landed := b3;
    if landed.valid then
      if !(b1.valid & b1.set = landed.set) then
        landed.valid := false;
        undefine landed.set;
        undefine landed.data;
      end;
    end;
    b3.valid := b2.valid;
    if b2.valid then
      b3.set := b2.set;
      b3.data := line;
    else
      undefine b3.set;
      undefine b3.data;
    end;

    -- B0: a new update, or else the walker settles an owed set
    b2 := b1;
    read_data := sample;
    b1 := b0;
    if arrives then
      b0.valid := true;
      b0.settle := false;
      b0.set := set;
      b0.tag := tag;
      b0.amount := (amount = 0) ? 1 : LARGE_AMOUNT;
    elsif owed[set] != 0 then
      b0.valid := true;
      b0.settle := true;
      b0.set := set;
      undefine b0.tag;
      undefine b0.amount;
    else
      b0.valid := false;
      undefine b0.settle; undefine b0.set; undefine b0.tag; undefine b0.amount;
    end;

    -- owed halvings, with B2 clearing its own set
    for s: SetIndex do
      if b3.valid & b3.set = s then
        owed[s] := (tick & VARIANT != 2) ? 1 : 0;
      elsif tick & owed[s] < OWED_MAX then
        owed[s] := owed[s] + 1;
      end;
    end;
    if tick then
      for s: SetIndex do
        halve(reference[s], 1);
      end;
    end;
  end;
end;

-- checks
invariant "table equals the reference after owed halvings"
  forall s: SetIndex do
    view_matches(s)
  endforall;
