-- Messages between the requesters and one bank slice, in any interleaving.
-- Requesters are combine engines 0 and 1, decoder port 0 and debug. A second
-- bank is kept only as a tag sink: a request placed there is granted when its
-- tag comes up, so that tag order across banks is exercised without that
-- bank's table or rows.
--
-- A pending table of 2 entries shows what 4 do. Every table decision reads
-- only the entry that matches the request's row and the full flag, and the
-- entries are interchangeable. With 2 entries the table reaches every mix that
-- 4 can (free, reserved, holding data, full with either kind or both, one
-- engine owning both entries), and a larger table only lets more rows be in
-- flight at once. With ROWS = ENTRIES a full table always holds the row of the
-- next combine read, so the wait of a combine read on a full table for a new
-- row needs ROWS = 3. Both sizes are run.
--
-- A grant is the advance of the reader's next tag. The word returned to an
-- engine and the write-back computed from it travel as one message, which
-- reaches the table after any delay.
--
-- Left out: first-transmission reads (the rules treat them as combine reads,
-- and the engine ignores their data), the round-robin order (any ready request
-- may be granted here), the second bank's table and the decoder hold.

const
  ROWS: 2;
  ENTRIES: 2;
  TAGS: 4;
  VALUES: 2;
  OUTSTANDING: 3;

type
  row_t: scalarset(ROWS);
  entry_t: 0..ENTRIES - 1;
  entry_find_t: 0..ENTRIES;
  tag_t: 0..TAGS - 1;
  value_t: 0..VALUES - 1;
  count_t: 0..OUTSTANDING;

  -- tagged readers: 0 and 1 are the combine engines, 2 is the decoder port
  reader_t: 0..2;
  engine_t: 0..1;

  entry_state_t: enum { FREE, RESERVED, HOLDING };
  debug_state_t: enum { DEBUG_IDLE, DEBUG_WAIT };
  reply_kind_t: enum { WRITE_GRANTED, READ_DATA };

  request_t: record
    valid: boolean;
    row: row_t;
    tag: tag_t;
  end;

  away_t: record
    valid: boolean;
    tag: tag_t;
  end;

  word_t: record
    row: row_t;
    value: value_t;
  end;

  word_queue_t: record
    count: 0..ENTRIES;
    slot: array[entry_t] of word_t;
  end;

  slot_t: record
    state: entry_state_t;
    row: row_t;
    owner: engine_t;
    value: value_t;
  end;

  debug_request_t: record
    valid: boolean;
    write: boolean;
    row: row_t;
  end;

  debug_reply_t: record
    valid: boolean;
    kind: reply_kind_t;
    value: value_t;
  end;

var
  request: array[reader_t] of request_t;
  away: array[reader_t] of away_t;
  issue_tag: array[reader_t] of tag_t;
  returns: array[engine_t] of word_queue_t;
  table: array[entry_t] of slot_t;
  memory: array[row_t] of value_t;
  latest: array[row_t] of value_t;
  debug_state: debug_state_t;
  debug_write: boolean;
  debug_request: debug_request_t;
  debug_reply: debug_reply_t;

-- table helpers

function find_entry(x: row_t): entry_find_t;
begin
  for i: entry_t do
    if table[i].state != FREE & table[i].row = x then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): entry_find_t;
begin
  for i: entry_t do
    if table[i].state = FREE then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function table_full(): boolean;
begin
  return free_entry() = ENTRIES;
end;

function outstanding(r: reader_t): count_t;
begin
  return issue_tag[r];
end;

-- compare stage

function read_ready(r: reader_t): boolean;
var
  i: entry_find_t;
begin
  if !request[r].valid | request[r].tag != 0 then
    return false;
  endif;
  i := find_entry(request[r].row);
  if i = ENTRIES then
    return !(r != 2 & table_full());
  endif;
  return table[i].state = HOLDING;
end;

function debug_ready(): boolean;
var
  i: entry_find_t;
begin
  if !debug_request.valid then
    return false;
  endif;
  i := find_entry(debug_request.row);
  if i = ENTRIES then
    return true;
  endif;
  return !debug_request.write & table[i].state = HOLDING;
end;

function any_read_ready(): boolean;
begin
  for r: reader_t do
    if read_ready(r) then
      return true;
    endif;
  endfor;
  return debug_ready();
end;

-- Tags are kept relative to the next tag of their reader, which is therefore
-- always 0, and a grant shifts them all down by one. Every tag compare is
-- modulo TAGS, so the shift hides no wrap case and removes copies of each state
-- that differ only by a tag offset.
procedure advance_tag(r: reader_t);
begin
  assert issue_tag[r] != 0 "grant without an outstanding read";
  issue_tag[r] := issue_tag[r] - 1;
  if request[r].valid then
    request[r].tag := (request[r].tag + TAGS - 1) % TAGS;
  endif;
  if away[r].valid then
    away[r].tag := (away[r].tag + TAGS - 1) % TAGS;
  endif;
end;

function drained(): boolean;
begin
  for r: reader_t do
    if request[r].valid | away[r].valid then
      return false;
    endif;
  endfor;
  for e: engine_t do
    if returns[e].count != 0 then
      return false;
    endif;
  endfor;
  for i: entry_t do
    if table[i].state != FREE then
      return false;
    endif;
  endfor;
  return debug_state = DEBUG_IDLE & !debug_reply.valid;
end;

startstate
begin
  for r: reader_t do
    request[r].valid := false;
    undefine request[r].row;
    undefine request[r].tag;
    away[r].valid := false;
    undefine away[r].tag;
    issue_tag[r] := 0;
  endfor;
  for e: engine_t do
    returns[e].count := 0;
    undefine returns[e].slot;
  endfor;
  for i: entry_t do
    table[i].state := FREE;
    undefine table[i].row;
    undefine table[i].owner;
    undefine table[i].value;
  endfor;
  for x: row_t do
    memory[x] := 0;
    latest[x] := 0;
  endfor;
  debug_state := DEBUG_IDLE;
  undefine debug_write;
  debug_request.valid := false;
  undefine debug_request.write;
  undefine debug_request.row;
  debug_reply.valid := false;
  undefine debug_reply.kind;
  undefine debug_reply.value;
end;

-- requesters issue

ruleset r: reader_t; x: row_t do
  rule "read request to this bank"
    !request[r].valid & outstanding(r) < OUTSTANDING
  ==>
  begin
    request[r].valid := true;
    request[r].row := x;
    request[r].tag := issue_tag[r];
    issue_tag[r] := (issue_tag[r] + 1) % TAGS;
  end;
endruleset;

ruleset r: reader_t do
  rule "read request to the other bank"
    !away[r].valid & outstanding(r) < OUTSTANDING
  ==>
  begin
    away[r].valid := true;
    away[r].tag := issue_tag[r];
    issue_tag[r] := (issue_tag[r] + 1) % TAGS;
  end;

  rule "other bank grants"
    away[r].valid & away[r].tag = 0
  ==>
  begin
    away[r].valid := false;
    undefine away[r].tag;
    advance_tag(r);
  end;
endruleset;

ruleset x: row_t; write: boolean do
  rule "debug request"
    debug_state = DEBUG_IDLE
  ==>
  begin
    debug_state := DEBUG_WAIT;
    debug_write := write;
    debug_request.valid := true;
    debug_request.write := write;
    debug_request.row := x;
  end;
endruleset;

-- bank grants

ruleset r: reader_t do
  rule "grant read"
    read_ready(r)
  ==>
  var
    i: entry_find_t;
    x: row_t;
    v: value_t;
  begin
    x := request[r].row;
    i := find_entry(x);
    if i = ENTRIES then
      v := memory[x];
    else
      v := table[i].value;
    endif;
    assert v = latest[x] "read misses an earlier read-modify-write";

    -- a combine read reserves a free entry or takes over the one holding data
    if r != 2 then
      if i = ENTRIES then
        i := free_entry();
      endif;
      table[i].state := RESERVED;
      table[i].row := x;
      table[i].owner := r;
      undefine table[i].value;
      latest[x] := (latest[x] + 1) % VALUES;
    endif;

    -- the engine gets the word, so a write-back is on its way
    if r != 2 then
      if returns[r].count = ENTRIES then
        error "engine has more words in flight than entries";
      endif;
      returns[r].slot[returns[r].count].row := x;
      returns[r].slot[returns[r].count].value := v;
      returns[r].count := returns[r].count + 1;
    endif;

    request[r].valid := false;
    undefine request[r].row;
    undefine request[r].tag;
    advance_tag(r);
  end;
endruleset;

rule "grant debug"
  debug_ready()
==>
var
  i: entry_find_t;
  x: row_t;
begin
  x := debug_request.row;
  i := find_entry(x);
  debug_reply.valid := true;
  if debug_request.write then
    latest[x] := (latest[x] + 1) % VALUES;
    memory[x] := latest[x];
    debug_reply.kind := WRITE_GRANTED;
    undefine debug_reply.value;
  else
    debug_reply.kind := READ_DATA;
    if i = ENTRIES then
      debug_reply.value := memory[x];
    else
      debug_reply.value := table[i].value;
    endif;
    assert debug_reply.value = latest[x] "debug read misses an earlier read-modify-write";
  endif;
  debug_request.valid := false;
  undefine debug_request.write;
  undefine debug_request.row;
end;

ruleset i: entry_t do
  rule "grant write-back"
    table[i].state = HOLDING & (table_full() | !any_read_ready())
  ==>
  begin
    assert table[i].value = latest[table[i].row] "write-back is not the newest value of its row";
    memory[table[i].row] := table[i].value;
    table[i].state := FREE;
    undefine table[i].row;
    undefine table[i].owner;
    undefine table[i].value;
  end;
endruleset;

-- engine writes back

ruleset e: engine_t do
  rule "write-back reaches the table"
    returns[e].count > 0
  ==>
  var
    i: entry_find_t;
  begin
    i := find_entry(returns[e].slot[0].row);
    if i = ENTRIES then
      error "write-back to a row without an entry";
    endif;
    if table[i].owner != e then
      error "write-back to an entry that another engine owns";
    endif;
    if table[i].state != RESERVED then
      error "write-back to an entry that already holds data";
    endif;

    -- the combine adds one to the abstract value
    table[i].state := HOLDING;
    table[i].value := (returns[e].slot[0].value + 1) % VALUES;
    for k: 0..ENTRIES - 2 do
      returns[e].slot[k] := returns[e].slot[k + 1];
    endfor;
    undefine returns[e].slot[ENTRIES - 1];
    returns[e].count := returns[e].count - 1;
  end;
endruleset;

rule "debug reply"
  debug_reply.valid
==>
begin
  if debug_state != DEBUG_WAIT then
    error "debug reply while debug is idle";
  endif;
  if debug_write != (debug_reply.kind = WRITE_GRANTED) then
    error "debug reply of the wrong kind";
  endif;
  debug_state := DEBUG_IDLE;
  undefine debug_write;
  debug_reply.valid := false;
  undefine debug_reply.kind;
  undefine debug_reply.value;
end;

-- properties

invariant "at most one entry per row"
  forall i: entry_t do
    forall j: entry_t do
      i = j | table[i].state = FREE | table[j].state = FREE | table[i].row != table[j].row
    end
  end;

liveness "every request is served" drained();
