-- Bank pipeline, one rule firing per core clock cycle. Two banks of two rows,
-- a pending table of 2 entries per bank and combine engines 0 and 1. Stages
-- follow the grant at cycle 3: capture (4), return (5), combine (6) and
-- write-back data into the entry (end of 7).
--
-- A bank keeps two request registers per engine: the head, which alone is
-- arbitrated, and a queued read behind it in tag order. The queued read moves
-- up when the head is granted, and a new read takes the head if it is free in
-- that cycle, else the queue. The engine counts the reads that it has issued
-- to each bank and not yet seen granted. It sees a grant in the cycle after
-- the grant, once its next-tag counter has advanced, and issues to a bank
-- while that count is below 2, or at 2 in a cycle in which it sees a grant
-- from that bank.
--
-- Cut down to stay under ten minutes. At the end of every cycle at most
-- WAITING reads of the two engines wait in the banks, of the 8 that their
-- request registers can hold. With 4 the run had passed 10 million states
-- after 16 minutes. With 3 an engine can still hold a head and a queued read
-- in one bank and a read in the other, and meet a bank in which both of its
-- registers are held, so its count decides the issue. Four or more waiting
-- reads are left out, such as queued reads of both engines at once or of one
-- engine in both banks. The SRAM access and the capture register are one stage
-- here, so an entry waits 3 cycles for its data instead of 4. No rule depends
-- on that latency. Also left out: the decoder ports and the debug requester
-- (the message model covers their waits and forwarding), the decoder hold on
-- earlier LLR beats, first-transmission reads, and the address stage, which is
-- a pure delay between issue and the request register.
--
-- Values are kept modulo 2 and relative to the newest value of their row,
-- which is therefore always 0. A granted read-modify-write moves the older
-- copies one step down. A lost or stale update shows at the next read of its
-- row. The words in flight carry no value: a write-back gives its entry the
-- newest value, and any read or second read-modify-write granted before that
-- fails the check at its own grant.
--
-- Rumur's liveness pass had not finished after ten minutes here, so deadlock
-- is checked as an invariant instead. Without new requests every grant lowers
-- the work count (two for each read held in a bank, one for each entry in
-- use) and nothing raises it. Every reachable state must drain or see that
-- count fall within PROGRESS cycles without new requests. Its idle successors
-- are reachable states and meet the same check, so the pipeline drains.
--
-- A write-back grant leaves the read pointer where it is. In the first
-- TURN_BANKS banks the two engines' write-backs take turns, each offering its
-- lowest entry with data, as the write-back bits of the RTL's pointer do in
-- hsb_feco. The other banks write the lowest entry that holds data first.

const
  BANKS: 2;
  ROWS: 2;
  ENTRIES: 2;
  READS: 2;
  OUTSTANDING: READS * BANKS;
  WAITING: 3;
  VALUES: 2;
  PROGRESS: 8;
  TURN_BANKS: 0;

type
  bank_t: 0..BANKS - 1;
  row_t: scalarset(ROWS);
  entry_t: 0..ENTRIES - 1;
  entry_find_t: 0..ENTRIES;
  tag_t: 0..OUTSTANDING - 1;
  issue_t: 0..OUTSTANDING;
  count_t: 0..3;
  value_t: 0..VALUES - 1;
  engine_t: 0..1;
  choice_t: 0..BANKS;
  work_t: 0..2 * READS * BANKS * 2 + BANKS * ENTRIES;
  winner_t: array[bank_t] of 0..2;
  write_back_t: array[bank_t] of entry_find_t;

  entry_state_t: enum { FREE, RESERVED, HOLDING };

  request_t: record
    valid: boolean;
    row: row_t;
    tag: tag_t;
  end;

  slot_t: record
    state: entry_state_t;
    row: row_t;
    owner: engine_t;
    value: value_t;
  end;

  stage_t: record
    valid: boolean;
    engine: engine_t;
    bank: bank_t;
    row: row_t;
  end;

  pipeline_t: record
    head: array[bank_t] of array[engine_t] of request_t;
    queue: array[bank_t] of array[engine_t] of request_t;
    issue_tag: array[engine_t] of issue_t;
    bank_reads: array[engine_t] of array[bank_t] of count_t;
    seen_bank: array[engine_t] of choice_t;
    table: array[bank_t] of array[entry_t] of slot_t;
    pointer: array[bank_t] of engine_t;
    write_back_pointer: array[bank_t] of engine_t;
    memory: array[bank_t] of array[row_t] of value_t;
    capture: array[bank_t] of stage_t;
    returned: array[engine_t] of stage_t;
    combined: array[engine_t] of stage_t;
  end;

var
  p: pipeline_t;

-- table helpers

function find_entry(var s: pipeline_t; b: bank_t; x: row_t): entry_find_t;
begin
  for i: entry_t do
    if s.table[b][i].state != FREE & s.table[b][i].row = x then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function first_entry(var s: pipeline_t; b: bank_t; state: entry_state_t): entry_find_t;
begin
  for i: entry_t do
    if s.table[b][i].state = state then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function write_back_choice(var s: pipeline_t; b: bank_t): entry_find_t;
var
  e: engine_t;
begin
  if b >= TURN_BANKS then
    return first_entry(s, b, HOLDING);
  endif;
  for k: 0..1 do
    e := (s.write_back_pointer[b] + k) % 2;
    for i: entry_t do
      if s.table[b][i].state = HOLDING & s.table[b][i].owner = e then
        return i;
      endif;
    endfor;
  endfor;
  return ENTRIES;
end;

-- tags are relative to the engine's next tag, which is therefore always 0
function read_ready(var s: pipeline_t; b: bank_t; r: request_t): boolean;
var
  i: entry_find_t;
begin
  if !r.valid | r.tag != 0 then
    return false;
  endif;
  i := find_entry(s, b, r.row);
  if i = ENTRIES then
    return first_entry(s, b, FREE) != ENTRIES;
  endif;
  return s.table[b][i].state = HOLDING;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.row;
  undefine r.tag;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.engine;
  undefine stage.bank;
  undefine stage.row;
end;

function held(var s: pipeline_t; b: bank_t; e: engine_t): count_t;
begin
  if s.queue[b][e].valid then
    return 2;
  elsif s.head[b][e].valid then
    return 1;
  endif;
  return 0;
end;

-- the engine's issue check, on its count and the grant that it sees
function may_issue(var s: pipeline_t; e: engine_t; b: bank_t): boolean;
begin
  return s.bank_reads[e][b] != READS | s.seen_bank[e] = b;
end;

function drained(var s: pipeline_t): boolean;
begin
  for b: bank_t do
    for e: engine_t do
      if s.head[b][e].valid | s.queue[b][e].valid | s.bank_reads[e][b] != 0 then
        return false;
      endif;
    endfor;
    for i: entry_t do
      if s.table[b][i].state != FREE then
        return false;
      endif;
    endfor;
    if s.capture[b].valid then
      return false;
    endif;
  endfor;
  for e: engine_t do
    if s.returned[e].valid | s.combined[e].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- arbitration and compare, on the state at the start of the cycle
procedure arbitrate(var s: pipeline_t; var winner: winner_t; var write_back: write_back_t);
var
  e: engine_t;
begin
  for b: bank_t do
    winner[b] := 2;
    write_back[b] := ENTRIES;
    if first_entry(s, b, FREE) = ENTRIES & first_entry(s, b, HOLDING) != ENTRIES then
      write_back[b] := write_back_choice(s, b);
    else
      for k: 0..1 do
        e := (s.pointer[b] + k) % 2;
        if winner[b] = 2 & read_ready(s, b, s.head[b][e]) then
          winner[b] := e;
        endif;
      endfor;
      if winner[b] = 2 then
        write_back[b] := write_back_choice(s, b);
      endif;
    endif;
  endfor;
end;

-- reads of both engines that wait at the end of the cycle
function within_cut(var s: pipeline_t; issues: 0..2): boolean;
var
  winner: winner_t;
  write_back: write_back_t;
  waiting: 0..2 * OUTSTANDING + 2;
begin
  waiting := s.issue_tag[0] + s.issue_tag[1] + issues;
  if waiting <= WAITING then
    return true;
  endif;
  arbitrate(s, winner, write_back);
  for b: bank_t do
    if winner[b] != 2 then
      waiting := waiting - 1;
    endif;
  endfor;
  return waiting <= WAITING;
end;

-- one clock cycle; bank BANKS means no new request from that engine

procedure clock(var s: pipeline_t; bank0: choice_t; row0: row_t; bank1: choice_t; row1: row_t);
var
  choice: array[engine_t] of choice_t;
  choice_row: array[engine_t] of row_t;
  granted: array[engine_t] of choice_t;
  winner: winner_t;
  write_back: write_back_t;
  next_capture: array[bank_t] of stage_t;
  next_returned: array[engine_t] of stage_t;
  arrival: request_t;
  i: entry_find_t;
  x: row_t;
  v: value_t;
  e: engine_t;
  b: bank_t;
begin
  choice[0] := bank0;
  choice[1] := bank1;
  choice_row[0] := row0;
  choice_row[1] := row1;

  arbitrate(s, winner, write_back);
  for e0: engine_t do
    granted[e0] := BANKS;
  endfor;
  for b0: bank_t do
    if winner[b0] != 2 then
      assert granted[winner[b0]] = BANKS "two banks grant one engine in a cycle";
      granted[winner[b0]] := b0;
    endif;
  endfor;

  -- return path
  for e0: engine_t do
    clear_stage(next_returned[e0]);
    for b0: bank_t do
      if s.capture[b0].valid & s.capture[b0].engine = e0 then
        assert !next_returned[e0].valid "two words return to one engine in a cycle";
        next_returned[e0] := s.capture[b0];
      endif;
    endfor;
  endfor;

  -- write-back data reaches its entry at the end of cycle 7
  for e0: engine_t do
    if s.combined[e0].valid then
      b := s.combined[e0].bank;
      i := find_entry(s, b, s.combined[e0].row);
      if i = ENTRIES then
        error "write-back to a row without an entry";
      endif;
      if s.table[b][i].owner != e0 then
        error "write-back to an entry that another engine owns";
      endif;
      if s.table[b][i].state != RESERVED then
        error "write-back to an entry that already holds data";
      endif;
      s.table[b][i].state := HOLDING;
      s.table[b][i].value := 0;
    endif;
  endfor;

  for e0: engine_t do
    s.combined[e0] := s.returned[e0];
    s.returned[e0] := next_returned[e0];
  endfor;

  -- grants
  for b0: bank_t do
    clear_stage(next_capture[b0]);
    if winner[b0] != 2 then
      e := winner[b0];
      assert s.head[b0][e].tag = 0 "a read is granted out of issue order";
      x := s.head[b0][e].row;
      i := find_entry(s, b0, x);
      if i = ENTRIES then
        v := s.memory[b0][x];
        i := first_entry(s, b0, FREE);
      else
        v := s.table[b0][i].value;
      endif;
      assert v = 0 "read misses an earlier read-modify-write";

      -- reserve a free entry or take over the one holding data
      s.table[b0][i].state := RESERVED;
      s.table[b0][i].row := x;
      s.table[b0][i].owner := e;
      undefine s.table[b0][i].value;
      s.memory[b0][x] := (s.memory[b0][x] + VALUES - 1) % VALUES;

      next_capture[b0].valid := true;
      next_capture[b0].engine := e;
      next_capture[b0].bank := b0;
      next_capture[b0].row := x;
      clear_request(s.head[b0][e]);
      s.pointer[b0] := (e + 1) % 2;
    elsif write_back[b0] != ENTRIES then
      i := write_back[b0];
      assert s.table[b0][i].value = 0 "write-back is not the newest value of its row";
      s.memory[b0][s.table[b0][i].row] := s.table[b0][i].value;
      if b0 < TURN_BANKS then
        s.write_back_pointer[b0] := (s.table[b0][i].owner + 1) % 2;
      endif;
      s.table[b0][i].state := FREE;
      undefine s.table[b0][i].row;
      undefine s.table[b0][i].owner;
      undefine s.table[b0][i].value;
    endif;
    s.capture[b0] := next_capture[b0];
  endfor;

  -- engine counts, two bits wide as in the RTL
  for e0: engine_t do
    for b0: bank_t do
      if choice[e0] = b0 & s.seen_bank[e0] != b0 then
        s.bank_reads[e0][b0] := (s.bank_reads[e0][b0] + 1) % 4;
      elsif choice[e0] != b0 & s.seen_bank[e0] = b0 then
        s.bank_reads[e0][b0] := (s.bank_reads[e0][b0] + 3) % 4;
      endif;
    endfor;
    s.seen_bank[e0] := granted[e0];
  endfor;

  -- the shared next-tag counters advance with the grants
  for e0: engine_t do
    if granted[e0] != BANKS then
      s.issue_tag[e0] := s.issue_tag[e0] - 1;
      for b0: bank_t do
        if s.head[b0][e0].valid then
          s.head[b0][e0].tag := s.head[b0][e0].tag - 1;
        endif;
        if s.queue[b0][e0].valid then
          s.queue[b0][e0].tag := s.queue[b0][e0].tag - 1;
        endif;
      endfor;
    endif;
  endfor;

  -- request registers
  for e0: engine_t do
    for b0: bank_t do
      if !s.head[b0][e0].valid & s.queue[b0][e0].valid then
        s.head[b0][e0] := s.queue[b0][e0];
        clear_request(s.queue[b0][e0]);
      endif;
    endfor;

    if choice[e0] != BANKS then
      b := choice[e0];
      arrival.valid := true;
      arrival.row := choice_row[e0];
      arrival.tag := s.issue_tag[e0];
      if !s.head[b][e0].valid then
        s.head[b][e0] := arrival;
      elsif !s.queue[b][e0].valid then
        s.queue[b][e0] := arrival;
      else
        error "a third read reaches a bank";
      endif;
      s.issue_tag[e0] := s.issue_tag[e0] + 1;
    endif;
  endfor;
end;

-- a cycle with no new requests; the row argument is unused then
procedure idle_clock(var s: pipeline_t);
var
  done: boolean;
begin
  done := false;
  for x: row_t do
    if !done then
      done := true;
      clock(s, BANKS, x, BANKS, x);
    endif;
  endfor;
end;

-- a read grant gives up a held read for at most one new entry
function work(var s: pipeline_t): work_t;
var
  n: work_t;
begin
  n := 0;
  for b: bank_t do
    for e: engine_t do
      n := n + 2 * held(s, b, e);
    endfor;
    for i: entry_t do
      if s.table[b][i].state != FREE then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- run on a copy
function progresses(s: pipeline_t): boolean;
var
  t: pipeline_t;
  start: work_t;
  cycles: 0..PROGRESS;
begin
  t := s;
  start := work(t);
  cycles := 0;
  while !drained(t) & work(t) = start & cycles < PROGRESS do
    idle_clock(t);
    cycles := cycles + 1;
  endwhile;
  return drained(t) | work(t) < start;
end;

startstate
begin
  for b: bank_t do
    for e: engine_t do
      clear_request(p.head[b][e]);
      clear_request(p.queue[b][e]);
      p.bank_reads[e][b] := 0;
    endfor;
    for i: entry_t do
      p.table[b][i].state := FREE;
      undefine p.table[b][i].row;
      undefine p.table[b][i].owner;
      undefine p.table[b][i].value;
    endfor;
    p.pointer[b] := 0;
    p.write_back_pointer[b] := 0;
    for x: row_t do
      p.memory[b][x] := 0;
    endfor;
    clear_stage(p.capture[b]);
  endfor;
  for e: engine_t do
    p.issue_tag[e] := 0;
    p.seen_bank[e] := BANKS;
    clear_stage(p.returned[e]);
    clear_stage(p.combined[e]);
  endfor;
end;

-- Each distinct cycle fires once, with no row for an engine that issues
-- nothing, because the invariants and the progress check run on every
-- successor, seen or not.
ruleset bank0: bank_t; row0: row_t; bank1: bank_t; row1: row_t do
  rule "both engines issue"
    may_issue(p, 0, bank0) & may_issue(p, 1, bank1) & within_cut(p, 2)
  ==>
  begin
    clock(p, bank0, row0, bank1, row1);
  end;
endruleset;

ruleset bank0: bank_t; row0: row_t do
  rule "engine 0 issues"
    may_issue(p, 0, bank0) & within_cut(p, 1)
  ==>
  begin
    clock(p, bank0, row0, BANKS, row0);
  end;
endruleset;

ruleset bank1: bank_t; row1: row_t do
  rule "engine 1 issues"
    may_issue(p, 1, bank1) & within_cut(p, 1)
  ==>
  begin
    clock(p, BANKS, row1, bank1, row1);
  end;
endruleset;

rule "no new request"
begin
  idle_clock(p);
end;

-- properties

invariant "at most one entry per row"
  forall b: bank_t do
    forall i: entry_t do
      forall j: entry_t do
        i = j | p.table[b][i].state = FREE | p.table[b][j].state = FREE | p.table[b][i].row != p.table[b][j].row
      end
    end
  end;

invariant "an engine has at most two requests per bank"
  forall e: engine_t do
    forall b: bank_t do
      p.bank_reads[e][b] <= READS
    end
  end;

-- a grant not yet seen is still counted
invariant "the engine's count is its requests in the bank and its unseen grant"
  forall e: engine_t do
    forall b: bank_t do
      p.bank_reads[e][b] = held(p, b, e) + (p.seen_bank[e] = b ? 1 : 0)
    end
  end;

invariant "a queued read follows its head in tag order"
  forall b: bank_t do
    forall e: engine_t do
      !p.queue[b][e].valid | (p.head[b][e].valid & p.queue[b][e].tag > p.head[b][e].tag)
    end
  end;

-- Every idle successor is a reachable state and is checked in turn, so the
-- count falls to 0 and the pipeline drains.
invariant "every request is served once traffic stops"
  progresses(p);
