const
  SIDE: 0;                     -- 0 pointer path, 1 bitmap path and advance loop
  RANKS: 2;                    -- rank r lives in pointer macro r
  SLOTS: 4;                    -- window, all in one bank
  MACROS: 2;                   -- bitmap macro = slot mod MACROS
  ROWS: 2;                     -- bitmap row = slot / MACROS
  SEQS: 8;                     -- sequence numbers wrap at SEQS
  BANK_DEPTH: 3;               -- header buffer entries (credits)

  -- Switches for the failing runs. Every one is true in the checked model.
  FORWARD_H3: true;            -- H3 takes the header one stage ahead (in H4)
  FORWARD_H2: true;            -- H2 takes the pointer write of this cycle (H4)
  FORWARD_H2_PREVIOUS: true;   -- H2 takes the pointer write of the previous cycle
  FORWARD_B3: true;            -- B2 takes the B3 stage's bitmap write
  FORWARD_B4: true;            -- B2 takes the B4 register (previous cycle's write)
  A0_AFTER_A5: true;           -- A0 selects a group no earlier than the cycle after its A5

type
  rank_t: 0..RANKS-1;
  lane_t: 0..1;
  slot_t: 0..SLOTS-1;
  macro_t: 0..MACROS-1;
  row_t: 0..ROWS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..SLOTS;
  bits_t: array[rank_t] of boolean;
  slots_t: array[slot_t] of boolean;

  header_t: record             -- H1 to H4
    valid: boolean;
    rank: rank_t;
    seq: seq_t;
    word: seq_t;               -- H2, H3: pointer macro read data
    base: seq_t;               -- H3: base read at H2
    accept: boolean;           -- H4
  end;

  write_t: record              -- pointer write of the previous cycle
    valid: boolean;
    rank: rank_t;
    value: seq_t;
  end;

  entry_t: record              -- accepted header on its way to a bitmap pipe
    valid: boolean;
    slot: slot_t;
    rank: rank_t;
    seq: seq_t;                -- ghost
  end;

  stage_t: record              -- B1 to B4
    valid: boolean;
    row: row_t;
    bits: bits_t;              -- B1, B2: ranks to set
    word: bits_t;              -- B2: read data; B3, B4: word written
    complete: boolean;         -- B3
    seq: seq_t;                -- ghost
  end;

  pipe_t: record
    b1: stage_t;
    b2: stage_t;
    b3: stage_t;
    b4: stage_t;
  end;

var
  -- BOTH SIDES
  base: seq_t;
  reference_highest: array[rank_t] of seq_t;   -- ghost: highest-seen after every older check

  -- POINTER PATH
  h1: array[lane_t] of header_t;
  h2: array[lane_t] of header_t;
  h3: array[lane_t] of header_t;
  h4: array[lane_t] of header_t;
  written: array[lane_t] of write_t;
  pointer: array[rank_t] of seq_t;
  priority: lane_t;            -- lane that wins the next pointer macro conflict

  -- BITMAP PATH: TOP
  checked_base: seq_t;         -- base that the headers now at H4 were checked against
  credits: 0..BANK_DEPTH;
  link: array[lane_t] of entry_t;
  pending: boolean;
  advance: 0..5;               -- 0 idle, else the loop is in A1 to A5
  link_advance: boolean;       -- A1 at the bank port
  top_done: slots_t;           -- A3 input register
  top_done_seq: array[slot_t] of seq_t;        -- ghost
  advance_count: count_t;      -- A4 result
  link_clear: boolean;         -- release clear at the bank port
  link_clear_slots: slots_t;
  link_clear_first: seq_t;     -- ghost: first released sequence

  -- BITMAP PATH: BANK
  ingress: array[lane_t] of entry_t;
  ingress_advance: boolean;
  ingress_clear: boolean;
  ingress_clear_slots: slots_t;
  ingress_clear_first: seq_t;  -- ghost
  buffer_count: 0..BANK_DEPTH;
  buffer: array[0..BANK_DEPTH-1] of entry_t;
  credit_return: 0..2;
  pipe: array[macro_t] of pipe_t;
  bitmap: array[macro_t] of array[row_t] of bits_t;
  done: slots_t;
  done_seq: array[slot_t] of seq_t;            -- ghost: sequence whose completion set the bit
  done_out: boolean;           -- A2 output register
  done_out_slots: slots_t;
  done_out_seq: array[slot_t] of seq_t;        -- ghost
  event: boolean;
  reference_bits: array[slot_t] of bits_t;     -- ghost: word after every older merge

-- SEQUENCE ARITHMETIC

function plus(a: seq_t; b: 0..SEQS) : seq_t;
begin
  return (a + b) % SEQS;
end;

function minus(a: seq_t; b: seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function macro_of(s: slot_t) : macro_t;
begin
  return s % MACROS;
end;

function row_of(s: slot_t) : row_t;
begin
  return s / MACROS;
end;

function slot_at(m: macro_t; r: row_t) : slot_t;
begin
  return r * MACROS + m;
end;

function no_bits() : bits_t;
var b: bits_t;
begin
  for r: rank_t do
    b[r] := false;
  end;
  return b;
end;

-- EMPTY REGISTERS
-- Idle fields are undefined so that a bubble has exactly one state.

procedure clear_header(var h: header_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- INITIAL STATE
-- The group is open at base 0 with both ranks expected and nothing in flight.

startstate "group open"
begin
  base := 0;
  for r: rank_t do
    reference_highest[r] := SEQS - 1;
    pointer[r] := SEQS - 1;
  end;

  for l: lane_t do
    clear_header(h1[l]);
    clear_header(h2[l]);
    clear_header(h3[l]);
    clear_header(h4[l]);
    clear_write(written[l]);
    clear_entry(link[l]);
    clear_entry(ingress[l]);
  end;
  priority := 0;

  checked_base := 0;
  credits := BANK_DEPTH;
  pending := false;
  advance := 0;
  link_advance := false;
  undefine top_done;
  undefine top_done_seq;
  undefine advance_count;
  link_clear := false;
  undefine link_clear_slots;
  undefine link_clear_first;

  ingress_advance := false;
  ingress_clear := false;
  undefine ingress_clear_slots;
  undefine ingress_clear_first;
  buffer_count := 0;
  undefine buffer;
  credit_return := 0;
  for m: macro_t do
    clear_stage(pipe[m].b1);
    clear_stage(pipe[m].b2);
    clear_stage(pipe[m].b3);
    clear_stage(pipe[m].b4);
    for r: row_t do
      bitmap[m][r] := no_bits();
    end;
  end;
  for s: slot_t do
    done[s] := false;
    reference_bits[s] := no_bits();
  end;
  undefine done_seq;
  done_out := false;
  undefine done_out_slots;
  undefine done_out_seq;
  event := false;
end;

-- POINTER PATH CYCLE
-- Both lanes carry rank 0, so they meet on one pointer macro and forward to
-- each other. Other ranks only add rows that never interact. A new header
-- asks for the rank's next sequence or the one after it, judged against the
-- checks already made, so headers in flight form repeats, in-order pairs and
-- skips. Credit stalls look like idle inputs. The advance loop is replaced
-- by a base that may pass every sequence the rank has checked in.

ruleset choice0: 0..2; choice1: 0..2; move: boolean do
rule "pointer cycle"
  SIDE = 0 & (!move | reference_highest[0] != minus(base, 1))
==>
var
  issue: array[lane_t] of boolean;
  accept: array[lane_t] of boolean;
  newest: seq_t;
  found: boolean;
  next_base: seq_t;
  rank: rank_t;
begin
  -- BASE
  -- An A5 write in this cycle reaches H2 through the bypass.
  next_base := base;
  if move then
    next_base := plus(reference_highest[0], 1);
  end;

  -- H1 ISSUE
  -- Two lanes on one pointer macro take turns.
  issue[0] := h1[0].valid;
  issue[1] := h1[1].valid;
  if issue[0] & issue[1] & h1[0].rank = h1[1].rank then
    issue[1 - priority] := false;
    priority := 1 - priority;
  end;

  -- H3 CHECK
  -- The H2 value is current unless the header one stage ahead was accepted
  -- for the same rank.
  for l: lane_t do
    accept[l] := false;
    if h3[l].valid then
      rank := h3[l].rank;
      newest := h3[l].word;
      for k: lane_t do
        if FORWARD_H3 & h4[k].valid & h4[k].accept & h4[k].rank = rank then
          newest := h4[k].seq;
        end;
      end;
      assert newest = reference_highest[rank] "pointer read misses an older write";

      accept[l] := minus(h3[l].seq, newest) = 1 & minus(h3[l].seq, h3[l].base) < SLOTS;
      if accept[l] then
        reference_highest[rank] := h3[l].seq;
      end;
    end;
  end;

  -- H2 FORWARDING
  -- The macro word misses the writes at and after its read edge. H2 takes
  -- this cycle's H4 write, else the previous cycle's write. The base read
  -- takes an A5 write of the same cycle.
  for l: lane_t do
    if h2[l].valid then
      rank := h2[l].rank;
      found := false;
      for k: lane_t do
        if FORWARD_H2 & h4[k].valid & h4[k].accept & h4[k].rank = rank then
          h2[l].word := h4[k].seq;
          found := true;
        end;
      end;
      for k: lane_t do
        if !found & FORWARD_H2_PREVIOUS & written[k].valid & written[k].rank = rank then
          h2[l].word := written[k].value;
        end;
      end;
      h2[l].base := next_base;
    end;
  end;

  -- H4 COMMIT
  for l: lane_t do
    clear_write(written[l]);
    if h4[l].valid & h4[l].accept then
      written[l].valid := true;
      written[l].rank := h4[l].rank;
      written[l].value := h4[l].seq;
    end;
  end;

  for l: lane_t do
    clear_header(h4[l]);
    if h3[l].valid then
      h4[l].valid := true;
      h4[l].rank := h3[l].rank;
      h4[l].seq := h3[l].seq;
      h4[l].accept := accept[l];
    end;
  end;
  h3 := h2;

  -- H1 READ
  -- The macro samples the address at this edge and returns the old word
  -- when H4 writes the same row at the same edge.
  for l: lane_t do
    clear_header(h2[l]);
    if issue[l] then
      h2[l] := h1[l];
      h2[l].word := pointer[h1[l].rank];
    end;
  end;

  -- POINTER WRITE
  for l: lane_t do
    if written[l].valid then
      pointer[written[l].rank] := written[l].value;
    end;
  end;

  -- H1 LOAD
  for l: lane_t do
    if issue[l] then
      clear_header(h1[l]);
    end;
  end;
  if !h1[0].valid & choice0 != 0 then
    h1[0].valid := true;
    h1[0].rank := 0;
    h1[0].seq := plus(reference_highest[0], choice0);
  end;
  if !h1[1].valid & choice1 != 0 then
    h1[1].valid := true;
    h1[1].rank := 0;
    h1[1].seq := plus(reference_highest[0], choice1);
  end;

  base := next_base;
end;
end;

-- BITMAP PATH CYCLE
-- The top is replaced by the accepted headers that it sends. Each rank sends
-- its next sequence when it lies inside the window that a header now at H4
-- was checked against (the base of the previous cycle) and a credit is free.
-- Choice 3 puts rank 0 on lane 0 and rank 1 on lane 1, and choice 4 swaps them.

function sends(choice: 0..4; r: rank_t) : boolean;
begin
  return choice >= 3 | choice = r + 1;
end;

ruleset choice: 0..4 do
rule "bitmap cycle"
  SIDE = 1
  & forall r: rank_t do
      !sends(choice, r) | minus(plus(reference_highest[r], 1), checked_base) < SLOTS
    end
  & (choice = 0 | credits >= 1)
  & (choice < 3 | credits >= 2)
==>
var
  next_base: seq_t;
  start_loop: boolean;
  new_clear: boolean;
  new_clear_slots: slots_t;
  count: count_t;
  stop: boolean;
  s: slot_t;
  set: slots_t;
  set_seq: array[slot_t] of seq_t;
  clear_now: slots_t;
  source: bits_t;
  merged: bits_t;
  complete: boolean;
  first: entry_t;
  other: 0..BANK_DEPTH-1;
  issued: 0..2;
  sent: 0..2;
  lane: lane_t;
begin
  -- ADVANCE LOOP
  -- A0 selects the group, A1 is the bank ingress, A2 reads the done bits,
  -- A3 is the top input register, A4 counts from the base and A5 writes it.
  next_base := base;
  new_clear := false;
  undefine new_clear_slots;
  start_loop := false;
  if advance = 0 then
    start_loop := pending;
    if start_loop then
      advance := 1;
    end;
  elsif advance = 3 then
    top_done := done_out_slots;
    top_done_seq := done_out_seq;
    advance := 4;
  elsif advance = 4 then
    count := 0;
    stop := false;
    for i := 0 to SLOTS - 1 do
      s := plus(base, i) % SLOTS;
      if !stop & top_done[s] then
        assert top_done_seq[s] = plus(base, i) "released slot belongs to another sequence";
        count := count + 1;
      else
        stop := true;
      end;
    end;
    undefine top_done;
    undefine top_done_seq;
    advance_count := count;
    advance := 5;
  elsif advance = 5 then
    if advance_count > 0 then
      next_base := plus(base, advance_count);
      new_clear := true;
      for t: slot_t do
        new_clear_slots[t] := minus(t, base % SLOTS) % SLOTS < advance_count;
      end;
    end;
    undefine advance_count;
    advance := 0;
    if !A0_AFTER_A5 & pending then
      start_loop := true;
      advance := 1;
    end;
  else
    advance := advance + 1;
  end;

  -- DONE BITS
  -- B3 sets the done bit of a completed slot, and the release clear in the
  -- ingress register clears its slots. A2 reads the bits before either.
  if ingress_advance then
    done_out := true;
    done_out_slots := done;
    done_out_seq := done_seq;
  else
    done_out := false;
    undefine done_out_slots;
    undefine done_out_seq;
  end;

  for t: slot_t do
    set[t] := false;
    undefine set_seq[t];
    clear_now[t] := ingress_clear & ingress_clear_slots[t];
  end;
  for m: macro_t do
    if pipe[m].b3.valid & pipe[m].b3.complete then
      s := slot_at(m, pipe[m].b3.row);
      set[s] := true;
      set_seq[s] := pipe[m].b3.seq;
    end;
  end;

  for t: slot_t do
    if set[t] then
      assert !done[t] | clear_now[t] "done bit set while the previous use is still done";
    elsif clear_now[t] then
      assert done[t] "release clear of a slot that is not done";
      assert done_seq[t] = plus(ingress_clear_first, minus(t, ingress_clear_first % SLOTS) % SLOTS)
        "release clear hits another use of the slot";
    end;

    if set[t] then
      done[t] := true;
      done_seq[t] := set_seq[t];
    elsif clear_now[t] then
      done[t] := false;
      undefine done_seq[t];
    end;
  end;

  -- DONE EVENT
  -- An event that arrives in the cycle of A0 leaves the group pending.
  if start_loop then
    pending := event;
  else
    pending := pending | event;
  end;
  event := exists t: slot_t do set[t] end;

  -- BITMAP PIPES
  -- B1 reads at its edge and misses the B3 write of the same edge, so B2
  -- takes the newest word from B3, then B4, then the macro.
  for m: macro_t do
    alias p: pipe[m] do
      complete := false;
      if p.b2.valid then
        source := p.b2.word;
        if FORWARD_B3 & p.b3.valid & p.b3.row = p.b2.row then
          source := p.b3.word;
        elsif FORWARD_B4 & p.b4.valid & p.b4.row = p.b2.row then
          source := p.b4.word;
        end;
        s := slot_at(m, p.b2.row);
        for r: rank_t do
          merged[r] := source[r] | p.b2.bits[r];
          reference_bits[s][r] := reference_bits[s][r] | p.b2.bits[r];
        end;
        assert merged = reference_bits[s] "bitmap read misses an older write";
        complete := forall r: rank_t do merged[r] end;
        if complete then
          reference_bits[s] := no_bits();
        end;
      end;

      p.b4 := p.b3;
      if p.b4.valid then
        undefine p.b4.bits;
        undefine p.b4.complete;
        undefine p.b4.seq;
      end;

      clear_stage(p.b3);
      if p.b2.valid then
        p.b3.valid := true;
        p.b3.row := p.b2.row;
        p.b3.complete := complete;
        p.b3.seq := p.b2.seq;
        if complete then
          p.b3.word := no_bits();
        else
          p.b3.word := merged;
        end;
      end;

      p.b2 := p.b1;
      if p.b1.valid then
        p.b2.word := bitmap[m][p.b1.row];
      end;
      clear_stage(p.b1);

      if p.b4.valid then
        bitmap[m][p.b4.row] := p.b4.word;
      end;
    end;
  end;

  -- B0 ISSUE
  -- The oldest entry issues, and with it the oldest other entry that targets
  -- the other macro or the same word. Each issued entry returns a credit.
  issued := 0;
  if buffer_count > 0 then
    first := buffer[0];
    issued := 1;
    other := 0;
    for i := BANK_DEPTH - 1 to 1 by -1 do
      if i < buffer_count then
        if buffer[i].slot = first.slot | macro_of(buffer[i].slot) != macro_of(first.slot) then
          other := i;
        end;
      end;
    end;

    alias b1: pipe[macro_of(first.slot)].b1 do
      b1.valid := true;
      b1.row := row_of(first.slot);
      b1.bits := no_bits();
      b1.bits[first.rank] := true;
      b1.seq := first.seq;
      if other != 0 & buffer[other].slot = first.slot then
        b1.bits[buffer[other].rank] := true;
      end;
    end;
    if other != 0 & buffer[other].slot != first.slot then
      alias b1: pipe[macro_of(buffer[other].slot)].b1 do
        b1.valid := true;
        b1.row := row_of(buffer[other].slot);
        b1.bits := no_bits();
        b1.bits[buffer[other].rank] := true;
        b1.seq := buffer[other].seq;
      end;
    end;

    if other != 0 then
      issued := 2;
      for i := 1 to BANK_DEPTH - 1 do
        if i >= other & i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
    end;
    for i := 0 to BANK_DEPTH - 1 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
  end;
  buffer_count := buffer_count - issued;
  for i := 0 to BANK_DEPTH - 1 do
    if i >= buffer_count then
      undefine buffer[i];
    end;
  end;
  for l: lane_t do
    if ingress[l].valid then
      assert buffer_count < BANK_DEPTH "header buffer overflow";
      buffer[buffer_count] := ingress[l];
      buffer_count := buffer_count + 1;
    end;
  end;

  -- BANK INGRESS
  ingress := link;
  ingress_advance := link_advance;
  ingress_clear := link_clear;
  ingress_clear_slots := link_clear_slots;
  if link_clear then
    ingress_clear_first := link_clear_first;
  else
    undefine ingress_clear_first;
  end;

  -- BANK LINK
  link_advance := start_loop;
  link_clear := new_clear;
  link_clear_slots := new_clear_slots;
  if new_clear then
    link_clear_first := base;
  else
    undefine link_clear_first;
  end;

  sent := 0;
  for l: lane_t do
    clear_entry(link[l]);
  end;
  for r: rank_t do
    if sends(choice, r) then
      if choice = 4 then
        lane := 1 - r;
      else
        lane := r;
      end;
      reference_highest[r] := plus(reference_highest[r], 1);
      link[lane].valid := true;
      link[lane].slot := reference_highest[r] % SLOTS;
      link[lane].rank := r;
      link[lane].seq := reference_highest[r];
      sent := sent + 1;
    end;
  end;

  -- CREDITS AND BASE
  credits := credits - sent + credit_return;
  credit_return := issued;
  checked_base := base;
  base := next_base;
end;
end;

-- INVARIANTS

invariant "highest-seen within the window"
  forall r: rank_t do
    SIDE = 0 & r != 0 | minus(plus(reference_highest[r], 1), base) <= SLOTS
  end;

-- The release clear lands at least six cycles before any header checked
-- against the moved base can complete the slot again.
invariant "no done set meets a release clear"
  forall m: macro_t do
    !(pipe[m].b3.valid & pipe[m].b3.complete & ingress_clear
      & ingress_clear_slots[slot_at(m, pipe[m].b3.row)])
  end;

-- PROGRESS

liveness "base keeps moving"
  SIDE = 0 | advance = 5 & advance_count > 0;

-- COVERAGE
-- Each cover holds on the side that is not checked.

cover "pointer row issued one cycle apart, H3 forwards"
  SIDE != 0
  | exists l: lane_t do exists k: lane_t do
      h3[l].valid & h4[k].valid & h4[k].accept & h4[k].rank = h3[l].rank
    end end;

cover "pointer row issued two cycles apart, H2 forwards the H4 write"
  SIDE != 0
  | exists l: lane_t do exists k: lane_t do
      h2[l].valid & h4[k].valid & h4[k].accept & h4[k].rank = h2[l].rank
    end end;

cover "pointer row issued three cycles apart, H2 forwards the previous write"
  SIDE != 0
  | exists l: lane_t do exists k: lane_t do
      h2[l].valid & written[k].valid & written[k].rank = h2[l].rank
      & forall j: lane_t do !(h4[j].valid & h4[j].accept & h4[j].rank = h2[l].rank) end
    end end;

cover "pointer forwarded across the lanes"
  SIDE != 0
  | exists l: lane_t do
      h3[l].valid & h4[1 - l].valid & h4[1 - l].accept & h4[1 - l].rank = h3[l].rank
    end;

cover "bitmap row issued one cycle apart, B3 forwards"
  SIDE != 1
  | exists m: macro_t do pipe[m].b2.valid & pipe[m].b3.valid & pipe[m].b3.row = pipe[m].b2.row end;

cover "bitmap row issued two cycles apart, B4 forwards"
  SIDE != 1
  | exists m: macro_t do
      pipe[m].b2.valid & pipe[m].b4.valid & pipe[m].b4.row = pipe[m].b2.row
      & !(pipe[m].b3.valid & pipe[m].b3.row = pipe[m].b2.row)
    end;

cover "bitmap row issued three cycles apart, macro word current"
  SIDE != 1
  | exists m: macro_t do
      pipe[m].b1.valid & pipe[m].b4.valid & pipe[m].b4.row = pipe[m].b1.row
      & !(pipe[m].b2.valid & pipe[m].b2.row = pipe[m].b1.row)
      & !(pipe[m].b3.valid & pipe[m].b3.row = pipe[m].b1.row)
    end;

cover "two headers merged into one word"
  SIDE != 1
  | exists m: macro_t do pipe[m].b1.valid & forall r: rank_t do pipe[m].b1.bits[r] end end;

cover "both macros issued in one cycle"
  SIDE != 1
  | forall m: macro_t do pipe[m].b1.valid end;

cover "whole window released at once"
  SIDE != 1 | advance = 5 & advance_count = SLOTS;
