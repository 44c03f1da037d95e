const
  RANKS: 2;                    -- rank r sends on lane r
  SLOTS: 2;                    -- window size
  BANKS: 2;                    -- slot s lives in bank s mod BANKS
  SEQS: 8;                     -- sequence numbers wrap at SEQS
  STALE_FROM: 4;               -- stale when (seq - highest) mod SEQS >= STALE_FROM
  LANE_DEPTH: 1;               -- H0 and H1
  BANK_DEPTH: 1;               -- header buffer entries (credits) per bank
  RELEASE_DEPTH: 1;            -- release queue entries
  OPENS: 2;                    -- opens the host sends in one run

  -- Switches for the failing runs. Every one is true in the checked model.
  DRAIN_PIPES: true;           -- the open waits DRAIN_WAIT for the bitmap pipes and done events
  DRAIN_RELEASES: true;        -- the open waits for an empty completion port
  CLEAR_BEFORE_NEWER: true;    -- a release clear reaches the done bits before any header checked after it
  FENCE_BEFORE_OPEN: true;     -- the host sends the open once no header of the old window is in a lane
  READ_AFTER_CLEAR: true;      -- the done read of a loop comes after the previous loop's release clear

type
  rank_t: scalarset(RANKS);
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  seq_t: 0..SEQS-1;
  epoch_t: 0..OPENS;
  lane_count_t: 0..LANE_DEPTH;
  mask_t: array[rank_t] of boolean;

  packet_kind_t: enum { DATA, OPEN };

  packet_t: record
    kind: packet_kind_t;
    rank: rank_t;              -- data
    seq: seq_t;                -- data sequence, open start
    mask: mask_t;              -- open
    epoch: epoch_t;            -- data, ghost: window the sender meant
  end;

  lane_queue_t: record
    count: lane_count_t;
    entry: array[0..LANE_DEPTH-1] of packet_t;
  end;

  accept_t: record
    slot: slot_t;
    rank: rank_t;
    mask: mask_t;
    behind_clear: boolean;     -- checked while a release clear was on its way to this bank
    seq: seq_t;                -- ghost
    epoch: epoch_t;            -- ghost
  end;

  bank_state_t: record
    count: 0..BANK_DEPTH;
    buffer: array[0..BANK_DEPTH-1] of accept_t;
    pipe_valid: boolean;       -- B1 to B3, credit already returned
    pipe: accept_t;
    event: boolean;            -- done event on its way to the advance unit
    clear_valid: boolean;      -- release clear on its way to the done bits
    clear_slots: array[slot_t] of boolean;
    group_clear: boolean;      -- open's group clear on its way
  end;

  slot_state_t: record
    bits: mask_t;
    done: boolean;
    seq: seq_t;                -- ghost: sequence that owns the slot
    epoch: epoch_t;            -- ghost
  end;

  advance_stage_t: enum { ADVANCE_IDLE, ADVANCE_LOOP };

  release_entry_t: record
    first: seq_t;
    count: 1..SLOTS;
    epoch: epoch_t;            -- ghost
  end;

  open_phase_t: enum { OPEN_NONE, OPEN_DRAIN, OPEN_CLEAR };

  sender_t: record
    active: boolean;
    epoch: epoch_t;
    base: seq_t;               -- lowest sequence not yet seen released
    sent: 0..SLOTS;            -- sequences sent from base on
    next: 0..SLOTS;            -- next one to send, from base
  end;

var
  lane: array[rank_t] of lane_queue_t;

  base: seq_t;
  highest: array[rank_t] of seq_t;
  mask: mask_t;
  epoch: epoch_t;              -- ghost: windows opened so far

  open_phase: open_phase_t;
  open_lane: rank_t;

  bank: array[bank_t] of bank_state_t;
  slot: array[slot_t] of slot_state_t;

  pending: boolean;
  advance_stage: advance_stage_t;
  advance_done: array[slot_t] of boolean;
  advance_seq: array[slot_t] of seq_t;         -- ghost
  advance_epoch: array[slot_t] of epoch_t;     -- ghost

  release_count: 0..RELEASE_DEPTH;
  release_reserved: boolean;
  release: array[0..RELEASE_DEPTH-1] of release_entry_t;

  host_opens: 0..OPENS;
  host_open_sent: boolean;
  host_epoch: epoch_t;
  host_next: seq_t;

  sender: array[rank_t] of sender_t;

-- SEQUENCE ARITHMETIC

function plus(a: seq_t; b: 0..SEQS) : seq_t;
begin
  return (a + b) % SEQS;
end;

function minus(a: seq_t; b: seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function bank_of(s: seq_t) : bank_t;
begin
  return s % BANKS;
end;

function slot_of(s: seq_t) : slot_t;
begin
  return s % SLOTS;
end;

-- LANES

procedure lane_push(l: rank_t; p: packet_t);
begin
  assert lane[l].count < LANE_DEPTH "lane overflow";
  lane[l].entry[lane[l].count] := p;
  lane[l].count := lane[l].count + 1;
end;

procedure lane_pop(l: rank_t);
begin
  for i := 0 to LANE_DEPTH - 1 do
    if i + 1 < lane[l].count then
      lane[l].entry[i] := lane[l].entry[i + 1];
    end;
  end;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].entry[lane[l].count];
end;

-- BANKS

procedure bank_pop(b: bank_t);
begin
  for i := 0 to BANK_DEPTH - 1 do
    if i + 1 < bank[b].count then
      bank[b].buffer[i] := bank[b].buffer[i + 1];
    end;
  end;
  bank[b].count := bank[b].count - 1;
  undefine bank[b].buffer[bank[b].count];
end;

procedure slot_empty(s: slot_t);
begin
  for r: rank_t do
    slot[s].bits[r] := false;
  end;
  slot[s].done := false;
  undefine slot[s].seq;
  undefine slot[s].epoch;
end;

-- SENDER STATE

procedure sender_stop(r: rank_t);
begin
  sender[r].active := false;
  undefine sender[r].epoch;
  undefine sender[r].base;
  undefine sender[r].sent;
  undefine sender[r].next;
end;

procedure send(r: rank_t; s: seq_t);
var p: packet_t;
begin
  undefine p;
  p.kind := DATA;
  p.rank := r;
  p.seq := s;
  p.epoch := sender[r].epoch;
  lane_push(r, p);
end;

-- INITIAL STATE
-- Every group leaves the reset sweep closed: mask 0, base 0, highest 0 - 1.

startstate "reset swept"
begin
  for l: rank_t do
    lane[l].count := 0;
    undefine lane[l].entry;
  end;

  base := 0;
  for r: rank_t do
    highest[r] := SEQS - 1;
    mask[r] := false;
  end;
  epoch := 0;

  open_phase := OPEN_NONE;
  undefine open_lane;

  for b: bank_t do
    bank[b].count := 0;
    undefine bank[b].buffer;
    bank[b].pipe_valid := false;
    undefine bank[b].pipe;
    bank[b].event := false;
    bank[b].clear_valid := false;
    undefine bank[b].clear_slots;
    bank[b].group_clear := false;
  end;
  for s: slot_t do
    slot_empty(s);
  end;

  pending := false;
  advance_stage := ADVANCE_IDLE;
  undefine advance_done;
  undefine advance_seq;
  undefine advance_epoch;

  release_count := 0;
  release_reserved := false;
  undefine release;

  host_opens := 0;
  host_open_sent := false;
  host_epoch := 0;
  host_next := 0;

  for r: rank_t do
    sender_stop(r);
  end;
end;

-- SENDERS
-- A sender keeps at most SLOTS sequences beyond the last release it has seen.
-- After a timeout it goes back to the oldest of them and sends them again in
-- order, which covers drops, lost headers and needless duplicates alike.

ruleset r: rank_t do

  rule "header"
    sender[r].active & sender[r].next < SLOTS & lane[r].count < LANE_DEPTH
  ==>
  begin
    send(r, plus(sender[r].base, sender[r].next));
    sender[r].next := sender[r].next + 1;
    if sender[r].sent < sender[r].next then
      sender[r].sent := sender[r].next;
    end;
  end;

  rule "header lost"
    sender[r].active & sender[r].next < SLOTS
  ==>
  begin
    sender[r].next := sender[r].next + 1;
    if sender[r].sent < sender[r].next then
      sender[r].sent := sender[r].next;
    end;
  end;

  rule "timeout"
    sender[r].active & sender[r].next > 0
  ==>
  begin
    sender[r].next := 0;
  end;

end;

-- HOST OPEN
-- The host stops the ranks of the group and, with the fence, waits until no
-- header of theirs is left in a lane (a counter read on each lane in the
-- engine). It then sends the open on either lane.

ruleset l: rank_t do
  rule "open sent"
    host_opens < OPENS & !host_open_sent & lane[l].count < LANE_DEPTH
    & (!FENCE_BEFORE_OPEN | forall m: rank_t do lane[m].count = 0 end)
  ==>
  var p: packet_t;
  begin
    undefine p;
    p.kind := OPEN;
    p.seq := host_next;
    for r: rank_t do
      p.mask[r] := true;
    end;
    lane_push(l, p);

    for r: rank_t do
      sender_stop(r);
    end;
    host_opens := host_opens + 1;
    host_open_sent := true;
  end;
end;

-- HEADER CHECK
-- H1 to H4 in one step. The pipeline model shows that the check sees the
-- newest highest-seen value, so the lanes are atomic here and interleave freely.

ruleset l: rank_t do

  rule "check"
    lane[l].count > 0 & lane[l].entry[0].kind = DATA & open_phase = OPEN_NONE
    & bank[bank_of(lane[l].entry[0].seq)].count < BANK_DEPTH
  ==>
  var p: packet_t;
      d: seq_t;
      w: seq_t;
      a: accept_t;
      b: bank_t;
  begin
    p := lane[l].entry[0];
    lane_pop(l);
    d := minus(p.seq, highest[p.rank]);
    w := minus(p.seq, base);

    -- Serial arithmetic is exact only while every current header lies
    -- within SLOTS of its rank's highest-seen value.
    if p.epoch = epoch then
      assert d <= SLOTS | d >= SEQS - SLOTS + 1 "sequence distance beyond the serial range";
    end;

    if !mask[p.rank] | d = 0 | d >= STALE_FROM then
      -- stale
      if p.epoch = epoch & mask[p.rank] then
        assert d = 0 | d >= SEQS - SLOTS + 1 "current header counted stale";
      end;
    elsif d >= 2 | w >= SLOTS then
      -- out of window
    else
      assert p.epoch = epoch "header of a closed window accepted";
      highest[p.rank] := p.seq;
      b := bank_of(p.seq);
      a.slot := slot_of(p.seq);
      a.rank := p.rank;
      a.mask := mask;
      a.behind_clear := bank[b].clear_valid;
      a.seq := p.seq;
      a.epoch := p.epoch;
      bank[b].buffer[bank[b].count] := a;
      bank[b].count := bank[b].count + 1;
    end;
  end;

  rule "open at issue"
    lane[l].count > 0 & lane[l].entry[0].kind = OPEN & open_phase = OPEN_NONE
  ==>
  begin
    open_phase := OPEN_DRAIN;
    open_lane := l;
  end;

end;

-- BANK
-- B0 issues the oldest entry and returns its credit. B3 writes the merged
-- word, or 0 with the done bit when the slot completes.

ruleset b: bank_t do

  rule "bank issue"
    bank[b].count > 0 & !bank[b].pipe_valid
    & (!bank[b].buffer[0].behind_clear | !CLEAR_BEFORE_NEWER)
  ==>
  begin
    bank[b].pipe := bank[b].buffer[0];
    bank[b].pipe_valid := true;
    bank_pop(b);
  end;

  rule "bank write"
    bank[b].pipe_valid
  ==>
  var a: accept_t;
      complete: boolean;
  begin
    a := bank[b].pipe;
    bank[b].pipe_valid := false;
    undefine bank[b].pipe;

    assert !slot[a.slot].done "header for a slot whose done bit is still set";
    if exists r: rank_t do slot[a.slot].bits[r] end then
      assert slot[a.slot].seq = a.seq & slot[a.slot].epoch = a.epoch "slot holds bits of another sequence";
    end;
    assert a.epoch = epoch "header of a closed window written";
    assert minus(a.seq, base) < SLOTS "written outside the window";

    slot[a.slot].bits[a.rank] := true;
    slot[a.slot].seq := a.seq;
    slot[a.slot].epoch := a.epoch;
    complete := forall r: rank_t do slot[a.slot].bits[r] | !a.mask[r] end;
    if complete then
      for r: rank_t do
        slot[a.slot].bits[r] := false;
      end;
      slot[a.slot].done := true;
      bank[b].event := true;
    end;
  end;

  rule "done event"
    bank[b].event
  ==>
  begin
    bank[b].event := false;
    pending := true;
  end;

  rule "release clear"
    bank[b].clear_valid
  ==>
  begin
    for s: slot_t do
      if bank[b].clear_slots[s] then
        assert slot[s].done "release clear of a slot that is not done";
        slot[s].done := false;
        undefine slot[s].seq;
        undefine slot[s].epoch;
      end;
    end;
    bank[b].clear_valid := false;
    undefine bank[b].clear_slots;
    for i := 0 to BANK_DEPTH - 1 do
      if i < bank[b].count then
        bank[b].buffer[i].behind_clear := false;
      end;
    end;
    if bank[b].pipe_valid then
      bank[b].pipe.behind_clear := false;
    end;
  end;

  rule "group clear"
    bank[b].group_clear
  ==>
  begin
    assert bank[b].count = 0 & !bank[b].pipe_valid "group clear while the bank holds a header";
    for s: slot_t do
      if bank_of(s) = b then
        slot_empty(s);
      end;
    end;
    bank[b].group_clear := false;
  end;

end;

-- ADVANCE LOOP
-- A0 to A3 reserve a release entry and read the done bits. A4 and A5 count
-- from the base, move it, clear the released slots and queue the release.

-- The previous loop's release clear goes through the same bank ingress one
-- cycle or more ahead of this read, so the read never sees a released slot.
rule "advance read"
  advance_stage = ADVANCE_IDLE & pending & release_count + 1 <= RELEASE_DEPTH
  & (forall b: bank_t do !bank[b].clear_valid end | !READ_AFTER_CLEAR)
==>
begin
  pending := false;
  release_reserved := true;
  for s: slot_t do
    advance_done[s] := slot[s].done;
    if slot[s].done then
      advance_seq[s] := slot[s].seq;
      advance_epoch[s] := slot[s].epoch;
    else
      undefine advance_seq[s];
      undefine advance_epoch[s];
    end;
  end;
  advance_stage := ADVANCE_LOOP;
end;

-- The loop is six cycles and a release clear reaches the done bits within
-- two, so A5 never finds the previous clear still on its way.
rule "advance commit"
  advance_stage = ADVANCE_LOOP & forall b: bank_t do !bank[b].clear_valid end
==>
var count: 0..SLOTS;
    stop: boolean;
    s: slot_t;
    e: release_entry_t;
begin
  count := 0;
  stop := false;
  for i := 0 to SLOTS - 1 do
    s := slot_of(plus(base, i));
    if !stop & advance_done[s] then
      assert advance_seq[s] = plus(base, i) & advance_epoch[s] = epoch "released slot belongs to another sequence";
      count := count + 1;
    else
      stop := true;
    end;
  end;

  if count > 0 then
    for b: bank_t do
      for t: slot_t do
        bank[b].clear_slots[t] := false;
      end;
    end;
    for i := 0 to SLOTS - 1 do
      if i < count then
        s := slot_of(plus(base, i));
        bank[bank_of(s)].clear_slots[s] := true;
        bank[bank_of(s)].clear_valid := true;
      end;
    end;
    for b: bank_t do
      if !bank[b].clear_valid then
        undefine bank[b].clear_slots;
      end;
    end;

    e.first := base;
    e.count := count;
    e.epoch := epoch;
    release[release_count] := e;
    release_count := release_count + 1;
    base := plus(base, count);
  end;

  release_reserved := false;
  advance_stage := ADVANCE_IDLE;
  undefine advance_done;
  undefine advance_seq;
  undefine advance_epoch;
end;

-- COMPLETION PORT
-- One release record leaves per step. The host hands it to every rank.

rule "release record"
  release_count > 0
==>
var s: seq_t;
begin
  s := release[0].first;
  assert release[0].epoch = epoch "release record leaves after an open changed the window";
  assert release[0].epoch = host_epoch "release of a window the host has closed";
  assert s = host_next "release out of order";
  assert minus(base, s) >= 1 & minus(base, s) <= SLOTS "release seen before the base moved";
  host_next := plus(s, 1);

  for r: rank_t do
    if sender[r].active then
      assert sender[r].epoch = release[0].epoch "release for another window";
      assert sender[r].base = s "release of a sequence the rank does not wait for";
      assert sender[r].sent > 0 "release of a sequence the rank never sent";
      sender[r].base := plus(s, 1);
      sender[r].sent := sender[r].sent - 1;
      if sender[r].next > 0 then
        sender[r].next := sender[r].next - 1;
      end;
    end;
  end;

  if release[0].count = 1 then
    for i := 0 to RELEASE_DEPTH - 1 do
      if i + 1 < release_count then
        release[i] := release[i + 1];
      end;
    end;
    release_count := release_count - 1;
    undefine release[release_count];
  else
    release[0].first := plus(s, 1);
    release[0].count := release[0].count - 1;
  end;
end;

-- OPEN
-- Issue stops on both lanes while the open runs. Its writes wait until the
-- lanes, banks, advance loop and completion port hold nothing of the group.

rule "open writes"
  open_phase = OPEN_DRAIN
  & forall b: bank_t do
      bank[b].count = 0 & !bank[b].clear_valid
      & ((!bank[b].pipe_valid & !bank[b].event) | !DRAIN_PIPES)
    end
  & ((!pending & advance_stage = ADVANCE_IDLE) | !DRAIN_PIPES)
  & ((release_count = 0 & !release_reserved) | !DRAIN_RELEASES)
==>
var p: packet_t;
begin
  p := lane[open_lane].entry[0];
  mask := p.mask;
  base := p.seq;
  for r: rank_t do
    highest[r] := minus(p.seq, 1);
  end;
  epoch := epoch + 1;
  for b: bank_t do
    bank[b].group_clear := true;
  end;
  open_phase := OPEN_CLEAR;
end;

rule "open retires"
  open_phase = OPEN_CLEAR & forall b: bank_t do !bank[b].group_clear end
==>
var p: packet_t;
begin
  p := lane[open_lane].entry[0];
  lane_pop(open_lane);
  open_phase := OPEN_NONE;
  undefine open_lane;

  -- The ranks start on the new window once it is in force.
  host_open_sent := false;
  host_epoch := epoch;
  host_next := p.seq;
  for r: rank_t do
    if p.mask[r] then
      sender[r].active := true;
      sender[r].epoch := epoch;
      sender[r].base := p.seq;
      sender[r].sent := 0;
      sender[r].next := 0;
    end;
  end;
end;

-- INVARIANTS

invariant "highest-seen within the window"
  open_phase != OPEN_NONE
  | forall r: rank_t do
      !mask[r] | minus(plus(highest[r], 1), base) <= SLOTS
    end;

invariant "done slots belong to the window"
  open_phase = OPEN_CLEAR
  | forall s: slot_t do
    !slot[s].done
    | (bank[bank_of(s)].clear_valid & bank[bank_of(s)].clear_slots[s])
    | (slot[s].epoch = epoch & minus(slot[s].seq, base) < SLOTS)
  end;

-- PROGRESS
-- Once the last open is in force, every sequence a rank sent can still be released.

liveness "releases continue"
  host_opens = OPENS & open_phase = OPEN_NONE & release_count > 0;
