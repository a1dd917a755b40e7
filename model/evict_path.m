-- Eviction path of one partition, from the combining cache to the bank

const
  SLOTS: 2;
  PTR_RANGE: 4;
  RECORDS: 5;
  DEPTH: 2;
  RESETS: 2;

  -- 0: rules as checked, 1: write side clears its pointer in REQ, 2: read
  -- side states as first written, 3: FLUSH ends without w_ack, 4: partition
  -- gate enable without the ingress term, 5: crossing synchronizers reset
  -- by the receiving side, 6: write side reset forces REQ from ACK, 7: read
  -- side answers w_req in WAIT with a new flush, 8: WAIT ends only with
  -- w_req and w_ack both low
  VARIANT: 0;

type
  RecordId: 1..RECORDS;
  Serial: 1..RECORDS + 1;
  Pointer: 0..PTR_RANGE - 1;
  Slot: 0..SLOTS - 1;
  Entry: 0..DEPTH - 1;
  Credit: 0..DEPTH;
  WriteState: enum { W_RUN, W_REQ, W_ACK };
  ReadState: enum { R_RUN, R_FLUSH, R_WAIT };

var
  -- source and write side (clk_trc)
  next_record: Serial;
  trc_reset: boolean;
  write_state: WriteState;
  wptr: Pointer;
  rptr_sync: Pointer;
  r_flush_sync: boolean;
  queue: array [Slot] of RecordId;

  -- read side (gated clk_prof)
  prof_reset: boolean;
  read_state: ReadState;
  rptr: Pointer;
  wptr_sync: Pointer;
  w_req_sync: boolean;
  w_ack_sync: boolean;
  credits: Credit;
  credit_in: boolean;
  ev_valid: boolean;
  ev_record: RecordId;

  -- ingress buffer (same gated clock)
  ingress_in_valid: boolean;
  ingress_in_record: RecordId;
  ingress: array [Entry] of RecordId;
  ingress_count: Credit;
  credit_out: boolean;

  -- arbiter and bank (bank pair gated clock)
  bank_valid: boolean;
  bank_record: RecordId;

  -- activity logic (ungated clk_prof)
  top_wptr_sync: Pointer;
  top_flush_sync: boolean;

  resets_left: 0..RESETS;

  -- bookkeeping
  counted: array [RecordId] of boolean;
  lossable: array [RecordId] of boolean;

-- pointer codes
function gray(p: Pointer): Pointer;
begin
  return p ^ (p >> 1);
end;

function binary(g: Pointer): Pointer;
var b: Pointer;
var shift: Pointer;
begin
  b := g;
  shift := g >> 1;
  while shift != 0 do
    b := b ^ shift;
    shift := shift >> 1;
  end;
  return b;
end;

function occupancy(w: Pointer; r: Pointer): Pointer;
begin
  return (w + PTR_RANGE - r) % PTR_RANGE;
end;

-- gate enables, from the state before the edge
function part_enable(): boolean;
begin
  return prof_reset
       | top_wptr_sync != gray(rptr)
       | top_flush_sync
       | ev_valid
       | (ingress_in_valid & VARIANT != 4)
       | (ingress_count > 0 & VARIANT != 4)
       | credit_out
       | credit_in;
end;

function pair_enable(): boolean;
begin
  return prof_reset | ingress_count > 0 | bank_valid;
end;

-- where a record is
function copies(r: RecordId): 0..8;
var n: 0..8;
begin
  n := 0;
  for s: Slot do
    if !isundefined(queue[s]) then
      if queue[s] = r then n := n + 1; end;
    end;
  end;
  if ev_valid then
    if ev_record = r then n := n + 1; end;
  end;
  if ingress_in_valid then
    if ingress_in_record = r then n := n + 1; end;
  end;
  for e: Entry do
    if e < ingress_count then
      if ingress[e] = r then n := n + 1; end;
    end;
  end;
  if bank_valid then
    if bank_record = r then n := n + 1; end;
  end;
  return n;
end;

-- The write side empties the queue when it clears its pointer. Every
-- record still in a slot then is one that a reset may lose.
procedure clear_queue();
begin
  for s: Slot do
    if !isundefined(queue[s]) then
      lossable[queue[s]] := true;
      undefine queue[s];
    end;
  end;
  wptr := 0;
end;

procedure clear_past_queue();
begin
  if ev_valid then lossable[ev_record] := true; end;
  if ingress_in_valid then lossable[ingress_in_record] := true; end;
  for e: Entry do
    if e < ingress_count then lossable[ingress[e]] := true; end;
  end;
  if bank_valid then lossable[bank_record] := true; end;
  ev_valid := false;
  undefine ev_record;
  ingress_in_valid := false;
  undefine ingress_in_record;
  undefine ingress;
  ingress_count := 0;
  credit_out := false;
  credit_in := false;
  bank_valid := false;
  undefine bank_record;
end;

procedure count_record(r: RecordId);
begin
  assert !counted[r] "record counted twice";
  assert !lossable[r] "record counted after it was given up";
  for later: RecordId do
    if later > r then
      assert !counted[later] "records counted out of order";
    end;
  end;
  counted[r] := true;
end;

startstate "power-up"
begin
  next_record := 1;
  trc_reset := false;
  write_state := W_RUN;
  wptr := 0;
  rptr_sync := 0;
  r_flush_sync := false;
  undefine queue;

  prof_reset := false;
  read_state := R_RUN;
  rptr := 0;
  wptr_sync := 0;
  w_req_sync := false;
  w_ack_sync := false;
  credits := DEPTH;
  credit_in := false;
  ev_valid := false;
  undefine ev_record;

  ingress_in_valid := false;
  undefine ingress_in_record;
  undefine ingress;
  ingress_count := 0;
  credit_out := false;

  bank_valid := false;
  undefine bank_record;

  top_wptr_sync := 0;
  top_flush_sync := false;

  resets_left := RESETS;

  for r: RecordId do
    counted[r] := false;
    lossable[r] := false;
  end;
end;

-- resets arrive at any step
rule "assert rst_trc_n"
  resets_left > 0 & !trc_reset
==>
begin
  trc_reset := true;
  resets_left := resets_left - 1;
end;

rule "assert rst_prof_n"
  resets_left > 0 & !prof_reset
==>
begin
  prof_reset := true;
  resets_left := resets_left - 1;
end;

-- clk_trc edge
ruleset
  move_rptr: boolean;
  move_flush: boolean;
  write: boolean;
  release: boolean
do
  rule "clk_trc edge"
    (!write | (!trc_reset & write_state = W_RUN & next_record <= RECORDS))
    & (!release | trc_reset)
    & (VARIANT != 5 | !trc_reset | (!move_rptr & !move_flush))
  ==>
  var seen_rptr: Pointer;
  var seen_flush: boolean;
  var slot: Slot;
  begin
    seen_rptr := binary(rptr_sync);
    seen_flush := r_flush_sync;

    if trc_reset then
      -- own reset forces REQ unless already in ACK
      if VARIANT = 5 then
        rptr_sync := 0;
        r_flush_sync := false;
      end;
      if write_state = W_RUN | VARIANT = 6 then
        write_state := W_REQ;
      end;
      if write_state = W_REQ & VARIANT = 1 then clear_queue(); end;
      if release then trc_reset := false; end;
    else

    switch write_state
    case W_RUN:
      if seen_flush then
        write_state := W_ACK;
        clear_queue();
      elsif write then
        if occupancy(wptr, seen_rptr) < SLOTS then
          slot := wptr % SLOTS;
          if !isundefined(queue[slot]) then
            assert read_state = R_FLUSH | prof_reset "write over an unread record";
            lossable[queue[slot]] := true;
          end;
          queue[slot] := next_record;
          next_record := next_record + 1;
          wptr := (wptr + 1) % PTR_RANGE;
        end;
      end;
    case W_REQ:
      if VARIANT = 1 then clear_queue(); end;
      if seen_flush then
        write_state := W_ACK;
        clear_queue();
      end;
    case W_ACK:
      wptr := 0;
      if !seen_flush & seen_rptr = 0 then
        write_state := W_RUN;
      end;
    end;

    end;

    if move_rptr then rptr_sync := gray(rptr); end;
    if move_flush then r_flush_sync := read_state = R_FLUSH; end;
  end;
end;

-- clk_prof edge
ruleset
  move_wptr: boolean;
  move_req: boolean;
  move_ack: boolean;
  move_top_wptr: boolean;
  move_top_flush: boolean;
  release: boolean
do
  rule "clk_prof edge"
    (!release | prof_reset)
    & (!prof_reset | (!move_top_wptr & !move_top_flush))
    & (VARIANT != 5 | !prof_reset | (!move_wptr & !move_req & !move_ack))
  ==>
  var part_on: boolean;
  var pair_on: boolean;
  var grant: boolean;
  var head: RecordId;
  var seen_wptr: Pointer;
  var seen_req: boolean;
  var seen_ack: boolean;
  var send: boolean;
  var old_ev_valid: boolean;
  var old_ev_record: RecordId;
  var old_credit_out: boolean;
  var old_credit_in: boolean;
  var slot: Slot;
  begin
    -- every gate is open during reset
    if prof_reset then
      clear_past_queue();
      -- A reset in WAIT starts a new flush only after w_ack falls, so the
      -- two rounds of the handshake never overlap.
      if VARIANT = 2 | VARIANT = 7 | read_state = R_RUN | !w_ack_sync then
        read_state := R_FLUSH;
      end;
      rptr := 0;
      credits := DEPTH;
      -- The activity logic's copies of the write pointer and of ev_flush
      -- are reset with the rest of the clk_prof domain.
      top_wptr_sync := 0;
      top_flush_sync := false;
      if VARIANT = 5 then
        wptr_sync := 0;
        w_req_sync := false;
        w_ack_sync := false;
      end;
      if move_wptr then wptr_sync := gray(wptr); end;
      if move_req then w_req_sync := write_state = W_REQ; end;
      if move_ack then w_ack_sync := write_state = W_ACK; end;
      if release then prof_reset := false; end;
    else

    part_on := part_enable();
    pair_on := pair_enable();

    -- arbiter grant pops the head in the same cycle
    grant := pair_on & ingress_count > 0;
    if grant then head := ingress[0]; end;

    -- bank pair region
    if pair_on then
      if bank_valid then count_record(bank_record); end;
      bank_valid := grant;
      if grant then
        bank_record := head;
      else
        undefine bank_record;
      end;
    end;

    -- partition region: read side, credits and ingress
    if part_on then
      seen_wptr := binary(wptr_sync);
      seen_req := w_req_sync;
      seen_ack := w_ack_sync;
      old_ev_valid := ev_valid;
      if ev_valid then old_ev_record := ev_record; end;
      old_credit_out := credit_out;
      old_credit_in := credit_in;
      send := false;

      switch read_state
      case R_RUN:
        assert !seen_ack "w_ack seen while the read side runs";
        if seen_req then
          read_state := R_FLUSH;
          rptr := 0;
        elsif rptr != seen_wptr & credits > 0 then
          assert occupancy(seen_wptr, rptr) <= SLOTS "read pointer overtaken";
          slot := rptr % SLOTS;
          assert !isundefined(queue[slot]) "read of an empty slot";
          send := true;
          ev_record := queue[slot];
          undefine queue[slot];
          rptr := (rptr + 1) % PTR_RANGE;
        end;
      case R_FLUSH:
        rptr := 0;
        if (seen_ack | VARIANT = 3) & seen_wptr = 0 & (!seen_req | VARIANT = 2 | VARIANT = 7) then
          read_state := R_WAIT;
        end;
      case R_WAIT:
        if VARIANT = 7 & seen_req then
          read_state := R_FLUSH;
        elsif !seen_ack & (!seen_req | (VARIANT != 2 & VARIANT != 8)) then
          read_state := R_RUN;
        end;
      end;

      ev_valid := send;
      if !send then undefine ev_record; end;
      if send then credits := credits - 1; end;
      if old_credit_in then
        assert credits < DEPTH "credit above the ingress depth";
        credits := credits + 1;
      end;
      credit_in := old_credit_out;

      -- ingress buffer
      if grant then
        for e: Entry do
          if e + 1 < ingress_count then
            ingress[e] := ingress[e + 1];
          end;
        end;
        ingress_count := ingress_count - 1;
        undefine ingress[ingress_count];
      end;
      if ingress_in_valid then
        assert ingress_count < DEPTH "record sent to a full ingress buffer";
        ingress[ingress_count] := ingress_in_record;
        ingress_count := ingress_count + 1;
      end;
      credit_out := grant;
      ingress_in_valid := old_ev_valid;
      if old_ev_valid then
        ingress_in_record := old_ev_record;
      else
        undefine ingress_in_record;
      end;

      if move_wptr then wptr_sync := gray(wptr); end;
      if move_req then w_req_sync := write_state = W_REQ; end;
      if move_ack then w_ack_sync := write_state = W_ACK; end;
    else
      -- A grant while the partition's clock is stopped cannot pop.
      if grant then
        assert false "grant of an ingress head that cannot pop";
      end;
    end;

    -- activity logic on the ungated trunk
    if move_top_wptr then top_wptr_sync := gray(wptr); end;
    if move_top_flush then top_flush_sync := write_state != W_RUN; end;

    end;
  end;
end;

-- checks
invariant "every record counted once, in flight, or lost to a reset"
  forall r: RecordId do
    r < next_record
      -> (counted[r] ? 1 : 0) + copies(r) + (lossable[r] ? 1 : 0) = 1
  endforall;

invariant "credits conserved"
  prof_reset
  | credits + (ev_valid ? 1 : 0) + (ingress_in_valid ? 1 : 0) + ingress_count
      + (credit_out ? 1 : 0) + (credit_in ? 1 : 0) = DEPTH;

invariant "partition gate closed only with nothing past the queue"
  part_enable()
  | (!ev_valid & !ingress_in_valid & ingress_count = 0 & !credit_out & !credit_in);

invariant "bank pair gate closed only with nothing to grant or count"
  pair_enable() | (ingress_count = 0 & !bank_valid);

-- The read side may rest in WAIT with its gate closed. It finishes the
-- handshake on the first edges after the next write opens the gate.
liveness "the path can always drain"
  !prof_reset & !trc_reset
  & write_state = W_RUN & read_state != R_FLUSH
  & next_record = RECORDS + 1
  & rptr = wptr
  & !ev_valid & !ingress_in_valid & ingress_count = 0 & !bank_valid
  & !credit_out & !credit_in
  & credits = DEPTH
  & (forall r: RecordId do counted[r] | lossable[r] endforall);
