-- SIZES
const
  ROWS: 8;                        -- rows per operand in a panel
  LINES: 2 * ROWS;                -- lines per panel pair
  K_2X2: ROWS / 2;
  K_3X3: ROWS / 3;
  FILL_DEPTH: 8;
  L2_DELAY: 4;                    -- longest wait from credit sample to line on the port
  PAIR_IDS: 4;                    -- ghost pair numbers, modulo
  QUEUE_DEPTH: 2;

type
  bank_t: 0..1;
  pair_t: 0..PAIR_IDS-1;
  line_t: 0..LINES*PAIR_IDS-1;    -- ghost line number, pair * LINES + index
  beat_t: 0..9*K_3X3;
  order_t: enum { ORDER_2X2, ORDER_3X3 };
  entries_t: 0..FILL_DEPTH;
  age_t: 0..L2_DELAY-2;

  link_stage_t: record
    valid: boolean;
    line: line_t;
  end;

  pop_stage_t: record
    valid: boolean;
    bank: bank_t;
    line: line_t;
  end;

  read_stage_t: record
    valid: boolean;
    bank: bank_t;
    fetch: boolean;
    pair: pair_t;                 -- ghost
  end;

  contents_t: record
    pair: pair_t;
    written: 0..LINES;
  end;

var
  -- L2
  held: array[age_t] of boolean;  -- credits sampled, by age in cycles
  held_long: entries_t;           -- credits held L2_DELAY-1 cycles or more
  next_send: line_t;

  -- fill path: port, input register, rotation register
  port: link_stage_t;
  fill_input: link_stage_t;
  rotated: link_stage_t;

  -- fill control in the top
  fill_credit: boolean;
  initial_left: entries_t;
  unpopped: 0..FILL_DEPTH+1;
  next_pop: line_t;
  pop: pop_stage_t;               -- pop register, edge 0
  slice_pop: pop_stage_t;         -- slice input register, edge 1

  -- slice fill buffer
  buffer_head: line_t;
  buffer_used: entries_t;

  -- bank swap
  full: array[bank_t] of boolean;
  fill_bank: bank_t;
  read_bank: bank_t;

  -- command queue
  queue: array[0..QUEUE_DEPTH-1] of order_t;
  queue_count: 0..QUEUE_DEPTH;

  -- sequencer
  active: boolean;
  order: order_t;
  beat: beat_t;                   -- next beat to issue
  seq_bank: bank_t;
  released: boolean;
  seq_pair: pair_t;
  next_pair: pair_t;
  issue: read_stage_t;            -- seq output registers, edge 0
  slice_read: read_stage_t;       -- slice input register, edge 1

  -- ghost state
  contents: array[bank_t] of contents_t;
  full_rate: boolean;             -- L2 within its delay and commands always offered
  started: boolean;

-- TILE ORDER TABLES
function beats(o: order_t): beat_t;
begin
  if o = ORDER_2X2 then
    return 4 * K_2X2;
  end;
  return 9 * K_3X3;
end;

function fetches(o: order_t; b: beat_t): boolean;
begin
  if o = ORDER_2X2 then
    return b % 4 < 2;
  end;
  return b % 9 < 3;
end;

function last_read(o: order_t): beat_t;
begin
  if o = ORDER_2X2 then
    return 4 * K_2X2 - 3;
  end;
  return 9 * (K_3X3 - 1) + 2;
end;

-- L2 HELPERS
function credits_held(): 0..FILL_DEPTH+L2_DELAY;
var count: 0..FILL_DEPTH+L2_DELAY;
begin
  count := held_long;
  for a: age_t do
    if held[a] then
      count := count + 1;
    end;
  end;
  return count;
end;

function must_send(): boolean;
begin
  return held_long > 0;
end;

-- one clock edge
procedure edge(send: boolean; offer: boolean; offered: order_t);
var
  line_ready: boolean;
  do_pop: boolean;
  pop_last: boolean;
  write_line: line_t;
  new_issue: read_stage_t;
  release: boolean;
  take: boolean;
  accept: boolean;
  pair_of: pair_t;
  index_of: 0..LINES-1;
  release_bank: bank_t;
  sent: boolean;
  credit_seen: boolean;
begin
  credit_seen := fill_credit;

  -- SRAM PORT
  if slice_pop.valid then
    assert buffer_used > 0 "pop of an empty fill buffer entry";
    assert slice_pop.line = buffer_head "pop writes another line than the head";
    write_line := buffer_head;
    pair_of := write_line / LINES;
    index_of := write_line % LINES;
    if slice_read.valid & slice_read.fetch then
      assert slice_read.bank != slice_pop.bank "read and write meet on one macro";
    end;
    if index_of = 0 then
      contents[slice_pop.bank].pair := pair_of;
      contents[slice_pop.bank].written := 1;
    else
      assert contents[slice_pop.bank].pair = pair_of & contents[slice_pop.bank].written = index_of
        "line of a pair lands in another bank";
      contents[slice_pop.bank].written := index_of + 1;
    end;
  end;
  if slice_read.valid & slice_read.fetch then
    assert contents[slice_read.bank].pair = slice_read.pair & contents[slice_read.bank].written = LINES
      "read reaches the SRAM before the last write of its pair";
  end;

  -- POP SCHEDULER
  -- No pop while the initial credits go out, because fill_credit carries one
  -- credit a cycle and an owed credit would cost a bubble later.
  line_ready := unpopped > 0 | rotated.valid;
  do_pop := line_ready & initial_left = 0 & !full[fill_bank]
            & !(active & seq_bank = fill_bank & !released);
  pop_last := do_pop & next_pop % LINES = LINES - 1;

  -- SEQUENCER
  undefine new_issue;
  new_issue.valid := false;
  release := false;
  take := false;
  if active then
    new_issue.valid := true;
    new_issue.bank := seq_bank;
    new_issue.fetch := fetches(order, beat);
    new_issue.pair := seq_pair;
    release := beat = last_read(order);
    release_bank := seq_bank;
  elsif queue_count > 0 & full[read_bank] then
    take := true;
    new_issue.valid := true;
    new_issue.bank := read_bank;
    new_issue.fetch := fetches(queue[0], 0);
    new_issue.pair := next_pair;
    release := last_read(queue[0]) = 0;
    release_bank := read_bank;
  end;

  -- a write in flight must not overtake a read of the bank's old pair
  if pop.valid & new_issue.valid & new_issue.fetch & new_issue.bank = pop.bank then
    assert new_issue.pair = pop.line / LINES "read issued behind a write of the next pair";
  end;
  if slice_pop.valid then
    if issue.valid & issue.fetch & issue.bank = slice_pop.bank then
      assert issue.pair = slice_pop.line / LINES "write overtakes a read of the old pair";
    end;
    if new_issue.valid & new_issue.fetch & new_issue.bank = slice_pop.bank then
      assert new_issue.pair = slice_pop.line / LINES "write overtakes a read of the old pair";
    end;
  end;

  -- COMMAND QUEUE
  accept := offer & queue_count < QUEUE_DEPTH;

  -- REGISTER UPDATE
  -- slice fill buffer: pushed from the rotation register, head freed by the write
  if slice_pop.valid then
    buffer_head := (buffer_head + 1) % (LINES * PAIR_IDS);
    buffer_used := buffer_used - 1;
  end;
  if rotated.valid then
    assert buffer_used < FILL_DEPTH "fill buffer overflow";
    buffer_used := buffer_used + 1;
  end;

  -- read pipeline
  slice_read := issue;
  issue := new_issue;
  if issue.valid then
    started := true;
  end;

  -- pop pipeline
  slice_pop := pop;
  if do_pop then
    pop.valid := true;
    pop.bank := fill_bank;
    pop.line := next_pop;
    next_pop := (next_pop + 1) % (LINES * PAIR_IDS);
  else
    undefine pop;
    pop.valid := false;
  end;
  unpopped := unpopped + (rotated.valid ? 1 : 0) - (do_pop ? 1 : 0);

  -- credit output
  assert !(do_pop & initial_left > 0) "two credits in one cycle";
  fill_credit := do_pop | initial_left > 0;
  if initial_left > 0 then
    initial_left := initial_left - 1;
  end;

  -- bank flags
  if pop_last then
    assert !(release & release_bank = fill_bank) "full set and cleared in one cycle";
    full[fill_bank] := true;
    fill_bank := 1 - fill_bank;
  end;
  if release then
    full[release_bank] := false;
    read_bank := 1 - read_bank;
  end;

  -- sequencer state
  if active then
    if release then
      released := true;
    end;
    if beat + 1 = beats(order) then
      active := false;
      undefine order;
      undefine beat;
      undefine seq_bank;
      undefine released;
      undefine seq_pair;
    else
      beat := beat + 1;
    end;
  elsif take then
    active := beats(queue[0]) > 1;
    order := queue[0];
    beat := 1;
    seq_bank := read_bank;
    released := release;
    seq_pair := next_pair;
    next_pair := (next_pair + 1) % PAIR_IDS;
    if !active then
      undefine order;
      undefine beat;
      undefine seq_bank;
      undefine released;
      undefine seq_pair;
    end;
  end;

  -- queue
  if take then
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if accept then
    queue[queue_count] := offered;
    queue_count := queue_count + 1;
  end;

  -- fill path registers
  rotated := fill_input;
  fill_input := port;

  -- L2: sends on its oldest credit, which may be the one sampled at this edge,
  -- then ages its credits
  sent := false;
  if send then
    if held_long > 0 then
      held_long := held_long - 1;
      sent := true;
    else
      for a := L2_DELAY-2 to 0 by -1 do
        if !sent & held[a] then
          held[a] := false;
          sent := true;
        end;
      end;
    end;
    if !sent then
      credit_seen := false;
    end;
    port.valid := true;
    port.line := next_send;
    next_send := (next_send + 1) % (LINES * PAIR_IDS);
  else
    undefine port;
    port.valid := false;
  end;
  if held[L2_DELAY-2] then
    held_long := held_long + 1;
  end;
  for a := L2_DELAY-2 to 1 by -1 do
    held[a] := held[a-1];
  end;
  held[0] := credit_seen;
  assert credits_held() <= FILL_DEPTH "L2 holds more credits than buffer entries";
end;

-- START STATES
ruleset rate: boolean do
  startstate "fill_ready rises"
  begin
    for a: age_t do
      held[a] := false;
    end;
    held_long := 0;
    next_send := 0;
    undefine port;
    port.valid := false;
    undefine fill_input;
    fill_input.valid := false;
    undefine rotated;
    rotated.valid := false;
    fill_credit := false;
    initial_left := FILL_DEPTH;
    unpopped := 0;
    next_pop := 0;
    undefine pop;
    pop.valid := false;
    undefine slice_pop;
    slice_pop.valid := false;
    buffer_head := 0;
    buffer_used := 0;
    full[0] := false;
    full[1] := false;
    fill_bank := 0;
    read_bank := 0;
    undefine queue;
    queue_count := 0;
    active := false;
    undefine order;
    undefine beat;
    undefine seq_bank;
    undefine released;
    undefine seq_pair;
    next_pair := 0;
    undefine issue;
    issue.valid := false;
    undefine slice_read;
    slice_read.valid := false;
    undefine contents;
    full_rate := rate;
    started := false;
  end;
end;

-- CLOCK EDGE
ruleset send: boolean; offer: boolean; offered: order_t do
  rule "edge"
    (send -> credits_held() > 0 | fill_credit)
    & (must_send() & full_rate -> send)
    & (full_rate -> offer = (queue_count < QUEUE_DEPTH))
    & (offer -> queue_count < QUEUE_DEPTH)
    & (!offer -> offered = ORDER_2X2)
  ==>
  begin
    edge(send, offer, offered);
  end;
end;

-- PROPERTIES
function lines_on_link(): 0..3;
begin
  return (port.valid ? 1 : 0) + (fill_input.valid ? 1 : 0) + (rotated.valid ? 1 : 0);
end;

invariant "credits conserved"
  credits_held() + (fill_credit ? 1 : 0) + initial_left + lines_on_link() + unpopped = FILL_DEPTH;

invariant "every cycle a beat at full link rate"
  full_rate & started -> issue.valid;

liveness "reads go on"
  issue.valid;
