-- One bank's arbiter, cycle by cycle, with the priority classes and the
-- round-robin pointer of the RTL. Reads go ahead of write-backs unless the
-- table is full, then the requesters above the last grant, then the lower
-- index. The released pointer moves past every grant, write-backs included.
-- With CLASS_POINTER set a grant moves the pointer of its own class only, so
-- the reads keep their turn across write-back grants, as in hsb_feco. The
-- pending table has the 4 entries of the RTL, and an entry holds its data 5
-- cycles after the grant that reserved it.
--
-- Only the watched read is kept as a request. The order among the raised
-- requests is total, so a request that loses changes nothing in the bank, and
-- a read that waited gives the same grants as one loaded just before its
-- grant. A cycle therefore grants the watched read, a write-back, or another
-- read that is eligible on the table and beats both. The debug requester may
-- come back in the next cycle, which the register port cannot do.
--
-- Rows are not kept. A request holds the entry that its row hits, or none. A
-- watched read whose row is taken into a new entry by the other engine would
-- stop being eligible, which ends its wait as a later load would, so it is
-- left without a hit.
--
-- A watched read counts the grants lost while it stays eligible. With
-- WHOLE_WAIT set it is a read of a row that gets no entry before its grant,
-- and it counts the grants lost in every cycle from its load to its grant in
-- which it is eligible, which for a combine read are the cycles in which the
-- table has room. A read with a hit is left out then, because a row that the
-- engines keep taking over can hold it off under any pointer.
--
-- A watched write-back is the request of its engine while any of the engine's
-- entries holds data. Its wait counts the grants lost while the table is full.
-- With room in the table the reads go first and its data is forwarded, so
-- those cycles are not counted.
--
-- With LOOP set the bound is not checked. The model then looks for a cycle of
-- states through which the watched requester waits, loses a counted grant and
-- is never granted.

const
  ENTRIES: 4;
  LATENCY: 5;
  WATCHED: 0;
  BOUND: 5;
  LOOP: false;
  CLASS_POINTER: false;
  WHOLE_WAIT: false;

type
  requester_t: 0..6;
  choice_t: 0..7;
  engine_t: 0..1;
  entry_t: 0..ENTRIES - 1;
  entry_find_t: 0..ENTRIES;
  remaining_t: 1..LATENCY - 1;
  count_t: 0..BOUND + 1;

  entry_state_t: enum { FREE, RESERVED, HOLDING };

  read_t: record
    valid: boolean;
    hit: entry_find_t;
  end;

  slot_t: record
    state: entry_state_t;
    owner: engine_t;
    remaining: remaining_t;
  end;

  bank_t: record
    watched: read_t;
    table: array[entry_t] of slot_t;
    last: requester_t;
    last_write_back: requester_t;
  end;

var
  b: bank_t;
  waited: count_t;
  marked: boolean;
  cycled: boolean;
  mark: bank_t;

-- requester numbering of the RTL: CR0, CR1, WB0, WB1, DR0, DR1, DBG

function is_combine(q: choice_t): boolean;
begin
  return q < 2;
end;

function is_write_back(q: choice_t): boolean;
begin
  return q = 2 | q = 3;
end;

-- table

function free_slot(var s: bank_t): entry_find_t;
begin
  for i: entry_t do
    if s.table[i].state = FREE then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function full(var s: bank_t): boolean;
begin
  return free_slot(s) = ENTRIES;
end;

function write_back_entry(var s: bank_t; e: engine_t): entry_find_t;
begin
  for i: entry_t do
    if s.table[i].state = HOLDING & s.table[i].owner = e then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function holding(var s: bank_t; i: entry_find_t): boolean;
begin
  return i != ENTRIES & s.table[i].state = HOLDING;
end;

-- a read with this hit is raised to the arbiter
function eligible(var s: bank_t; q: choice_t; hit: entry_find_t): boolean;
begin
  if hit != ENTRIES then
    return holding(s, hit);
  endif;
  return !is_combine(q) | !full(s);
end;

function watched_eligible(var s: bank_t): boolean;
begin
  if is_write_back(WATCHED) then
    return write_back_entry(s, WATCHED - 2) != ENTRIES;
  endif;
  return s.watched.valid & eligible(s, WATCHED, s.watched.hit);
end;

-- the wait goes on
function watched_waiting(var s: bank_t): boolean;
begin
  if !is_write_back(WATCHED) & WHOLE_WAIT then
    return s.watched.valid;
  endif;
  return watched_eligible(s);
end;

-- a grant lost in this cycle counts
function watched_counted(var s: bank_t): boolean;
begin
  if is_write_back(WATCHED) then
    return full(s);
  endif;
  return watched_eligible(s);
end;

-- arbiter

function preferred(var s: bank_t; q: requester_t): boolean;
begin
  return is_write_back(q) = full(s);
end;

function above(var s: bank_t; q: requester_t): boolean;
begin
  if CLASS_POINTER & is_write_back(q) then
    return q > s.last_write_back;
  endif;
  return q > s.last;
end;

function beats(var s: bank_t; i: requester_t; j: requester_t): boolean;
begin
  if preferred(s, j) != preferred(s, i) then
    return preferred(s, j);
  endif;
  if above(s, j) != above(s, i) then
    return above(s, j);
  endif;
  return j < i;
end;

-- the watched read and the write-backs, plus the other read if there is one
function requesting(var s: bank_t; other: choice_t; q: requester_t): boolean;
begin
  if q = other then
    return true;
  endif;
  if q = WATCHED then
    return watched_eligible(s);
  endif;
  if is_write_back(q) then
    return write_back_entry(s, q - 2) != ENTRIES;
  endif;
  return false;
end;

function winner(var s: bank_t; other: choice_t): choice_t;
var
  beaten: boolean;
begin
  for i: requester_t do
    if requesting(s, other, i) then
      beaten := false;
      for j: requester_t do
        if requesting(s, other, j) & beats(s, i, j) then
          beaten := true;
        endif;
      endfor;
      if !beaten then
        return i;
      endif;
    endif;
  endfor;
  return 7;
end;

-- a decoder or debug read changes no entry, so it is offered without a hit
function other_allowed(var s: bank_t; other: choice_t; hit: entry_find_t): boolean;
begin
  if other = 7 then
    return hit = ENTRIES;
  endif;
  if other = WATCHED | is_write_back(other) then
    return false;
  endif;
  if !is_combine(other) & hit != ENTRIES then
    return false;
  endif;
  return eligible(s, other, hit) & winner(s, other) = other;
end;

-- one cycle

procedure clock(var s: bank_t; other: choice_t; other_hit: entry_find_t);
var
  g: choice_t;
  i: entry_find_t;
begin
  g := winner(s, other);

  -- wait of the watched requester
  if watched_waiting(s) & g != WATCHED then
    if watched_counted(s) then
      if waited <= BOUND then
        waited := waited + 1;
      endif;
      if marked then
        cycled := true;
      endif;
    endif;
  else
    waited := 0;
    marked := false;
    cycled := false;
    undefine mark;
  endif;

  -- write-back data reaches its entry
  for k: entry_t do
    if s.table[k].state = RESERVED then
      if s.table[k].remaining = 1 then
        s.table[k].state := HOLDING;
        undefine s.table[k].remaining;
      else
        s.table[k].remaining := s.table[k].remaining - 1;
      endif;
    endif;
  endfor;

  if g = 7 then
    return;
  endif;

  -- grant
  if is_write_back(g) then
    i := write_back_entry(s, g - 2);
    s.table[i].state := FREE;
    undefine s.table[i].owner;
    if s.watched.valid & s.watched.hit = i then
      s.watched.hit := ENTRIES;
    endif;
  elsif is_combine(g) then
    -- reserve a free entry or take over the one holding data
    if g = WATCHED then
      i := s.watched.hit;
    else
      i := other_hit;
    endif;
    if i = ENTRIES then
      i := free_slot(s);
    endif;
    s.table[i].state := RESERVED;
    s.table[i].owner := g;
    s.table[i].remaining := LATENCY - 1;
  endif;
  if g = WATCHED then
    s.watched.valid := false;
    undefine s.watched.hit;
  endif;
  if CLASS_POINTER & is_write_back(g) then
    s.last_write_back := g;
  else
    s.last := g;
  endif;
end;

function same_bank(var s: bank_t; var t: bank_t): boolean;
begin
  if s.last != t.last | s.last_write_back != t.last_write_back | s.watched.valid != t.watched.valid then
    return false;
  endif;
  if s.watched.valid & s.watched.hit != t.watched.hit then
    return false;
  endif;
  for k: entry_t do
    if s.table[k].state != t.table[k].state then
      return false;
    endif;
    if s.table[k].state != FREE & s.table[k].owner != t.table[k].owner then
      return false;
    endif;
    if s.table[k].state = RESERVED & s.table[k].remaining != t.table[k].remaining then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  b.watched.valid := false;
  undefine b.watched.hit;
  for k: entry_t do
    b.table[k].state := FREE;
    undefine b.table[k].owner;
    undefine b.table[k].remaining;
  endfor;

  -- the pointer resets to nothing above the last grant, as after DBG
  b.last := 6;
  b.last_write_back := 6;
  waited := 0;
  marked := false;
  cycled := false;
  undefine mark;
end;

ruleset other: choice_t; other_hit: entry_find_t do
  rule "clock"
    other_allowed(b, other, other_hit)
  ==>
  begin
    clock(b, other, other_hit);
  end;
endruleset;

ruleset hit: entry_find_t do
  rule "watched read"
    !is_write_back(WATCHED) & !b.watched.valid &
    (hit = ENTRIES | !WHOLE_WAIT & b.table[hit].state != FREE)
  ==>
  begin
    b.watched.valid := true;
    b.watched.hit := hit;
  end;
endruleset;

-- the state is kept once the watched read has lost more than BOUND grants
rule "mark"
  LOOP & !marked & waited > BOUND
==>
begin
  mark := b;
  marked := true;
  cycled := false;
end;

-- properties

invariant "an eligible read waits at most BOUND grants"
  LOOP | is_write_back(WATCHED) | waited <= BOUND;

invariant "an urgent write-back waits at most BOUND grants"
  LOOP | !is_write_back(WATCHED) | waited <= BOUND;

invariant "a read that stays eligible is granted"
  is_write_back(WATCHED) | !(marked & cycled & same_bank(b, mark));

invariant "an urgent write-back is granted"
  !is_write_back(WATCHED) | !(marked & cycled & same_bank(b, mark));
