-- SIZES
const
  LINES: 3;                       -- lines per panel pair
  FILL_DEPTH: 2;                  -- fill buffer entries and credits
  BEATS: 2;                       -- SRAM reads per pair, first and last
  PAIR_IDS: 4;                    -- ghost pair numbers, modulo
  TO_L2_SLOTS: FILL_DEPTH + 2;    -- credits plus the two fill_ready edges

type
  bank_t: 0..1;
  pair_t: 0..PAIR_IDS-1;
  index_t: 0..LINES-1;
  beat_t: 0..BEATS;
  credit_t: 0..FILL_DEPTH;
  held_t: -FILL_DEPTH..FILL_DEPTH;
  line_slot_t: 0..FILL_DEPTH-1;
  l2_slot_t: 0..TO_L2_SLOTS-1;

  line_t: record
    index: index_t;
    last: boolean;                -- fill_last
    pair: pair_t;                 -- ghost
    epoch: boolean;               -- ghost, L2 reset epoch at send
  end;

  to_l2_t: enum { CREDIT, READY_LOW, READY_HIGH };

  -- ghost view of what a bank holds
  holding_t: enum { FREE, FILLING, HELD, READING };

  word_t: record
    live: boolean;
    pair: pair_t;
  end;

var
  -- L2
  l2_ready: boolean;              -- fill_ready as last seen by the L2
  l2_credits: credit_t;
  l2_pair: pair_t;
  l2_index: index_t;
  l2_epoch: boolean;

  -- link, both directions in order
  to_core: array[line_slot_t] of line_t;
  to_core_count: 0..FILL_DEPTH;
  to_l2: array[l2_slot_t] of to_l2_t;
  to_l2_count: 0..TO_L2_SLOTS;

  -- core domain
  in_reset: boolean;
  initial_credits: credit_t;      -- credits still to advertise after reset
  buffer: array[line_slot_t] of line_t;
  buffer_count: credit_t;
  full: array[bank_t] of boolean;
  fill_bank: bank_t;
  read_bank: bank_t;
  reading: boolean;
  beats_left: beat_t;

  -- link checks of the core
  held: held_t;                   -- credits the L2 holds, as the core counts them
  position: index_t;              -- place of the next line in its pair

  -- ghost state
  core_epoch: boolean;
  next_read_pair: pair_t;
  holding: array[bank_t] of holding_t;
  stored: array[bank_t] of array[index_t] of word_t;
  resets_allowed: boolean;

-- CHANNEL HELPERS
procedure send_to_l2(message: to_l2_t);
begin
  assert to_l2_count < TO_L2_SLOTS "credit path overflow";
  to_l2[to_l2_count] := message;
  to_l2_count := to_l2_count + 1;
end;

procedure drop_to_l2_head();
begin
  for i: l2_slot_t do
    if i + 1 < to_l2_count then
      to_l2[i] := to_l2[i + 1];
    end;
  end;
  to_l2_count := to_l2_count - 1;
  undefine to_l2[to_l2_count];
end;

procedure drop_to_core_head();
begin
  for i: line_slot_t do
    if i + 1 < to_core_count then
      to_core[i] := to_core[i + 1];
    end;
  end;
  to_core_count := to_core_count - 1;
  undefine to_core[to_core_count];
end;

function ready_low_pending(): boolean;
begin
  for i: l2_slot_t do
    if i < to_l2_count & to_l2[i] = READY_LOW then
      return true;
    end;
  end;
  return false;
end;

function credits_in_flight(): credit_t;
var count: credit_t;
begin
  count := 0;
  for i: l2_slot_t do
    if i < to_l2_count & to_l2[i] = CREDIT then
      count := count + 1;
    end;
  end;
  return count;
end;

-- CORE RESET STATE
procedure clear_core();
begin
  initial_credits := 0;
  held := 0;
  position := 0;
  undefine buffer;
  buffer_count := 0;
  full[0] := false;
  full[1] := false;
  fill_bank := 0;
  read_bank := 0;
  reading := false;
  undefine beats_left;
  next_read_pair := 0;
  for b: bank_t do
    holding[b] := FREE;
    for i: index_t do
      stored[b][i].live := false;
      undefine stored[b][i].pair;
    end;
  end;
end;

-- Power-on looks like a core reset that the L2 has already seen.
startstate "power on"
begin
  l2_ready := false;
  l2_credits := 0;
  l2_pair := 0;
  l2_index := 0;
  l2_epoch := false;
  undefine to_core;
  to_core_count := 0;
  undefine to_l2;
  to_l2_count := 0;
  in_reset := true;
  core_epoch := false;
  clear_core();
  resets_allowed := true;
end;

-- L2
rule "L2 sends a line"
  l2_ready & l2_credits > 0
==>
begin
  assert to_core_count < FILL_DEPTH "more lines in flight than credits";
  to_core[to_core_count].index := l2_index;
  to_core[to_core_count].last := l2_index = LINES - 1;
  to_core[to_core_count].pair := l2_pair;
  to_core[to_core_count].epoch := l2_epoch;
  to_core_count := to_core_count + 1;
  l2_credits := l2_credits - 1;
  if l2_index = LINES - 1 then
    l2_index := 0;
    l2_pair := (l2_pair + 1) % PAIR_IDS;
  else
    l2_index := l2_index + 1;
  end;
end;

rule "L2 takes a credit or a fill_ready edge"
  to_l2_count > 0
==>
begin
  switch to_l2[0]
  case CREDIT:
    assert l2_ready "credit while fill_ready is low";
    assert l2_credits < FILL_DEPTH "more credits than buffer entries";
    l2_credits := l2_credits + 1;
  case READY_LOW:
    assert l2_ready "fill_ready falls twice";
    l2_ready := false;
    l2_credits := 0;
    l2_index := 0;
    l2_pair := 0;
    l2_epoch := !l2_epoch;
  case READY_HIGH:
    assert !l2_ready "fill_ready rises twice";
    l2_ready := true;
  end;
  drop_to_l2_head();
end;

-- FILL BUFFER
rule "line arrives"
  to_core_count > 0
==>
begin
  if !in_reset then
    assert to_core[0].epoch = core_epoch "line sent before the reset accepted after it";
    assert buffer_count < FILL_DEPTH "line without a free entry";
    assert held > 0 "a line within its credits reported as an overrun";
    assert to_core[0].last = (position = LINES - 1) "a pair of the right length reported";
    held := held - 1;
    if to_core[0].last then
      position := 0;
    else
      position := position + 1;
    end;
    buffer[buffer_count] := to_core[0];
    buffer_count := buffer_count + 1;
  end;
  drop_to_core_head();
end;

rule "advertise a credit"
  !in_reset & initial_credits > 0
==>
begin
  initial_credits := initial_credits - 1;
  held := held + 1;
  send_to_l2(CREDIT);
end;

rule "pop into the fill bank"
  !in_reset & initial_credits = 0 & buffer_count > 0 & !full[fill_bank]
  & !(reading & read_bank = fill_bank)
==>
var head: line_t;
begin
  head := buffer[0];
  assert holding[fill_bank] = FREE | holding[fill_bank] = FILLING "bank written while full or read";
  stored[fill_bank][head.index].live := true;
  stored[fill_bank][head.index].pair := head.pair;

  for i: line_slot_t do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  held := held + 1;
  send_to_l2(CREDIT);

  if head.last then
    full[fill_bank] := true;
    holding[fill_bank] := HELD;
    fill_bank := 1 - fill_bank;
  else
    holding[fill_bank] := FILLING;
  end;
end;

-- SEQUENCER
rule "start a command"
  !in_reset & !reading & full[read_bank]
==>
begin
  assert holding[read_bank] = HELD "read of a bank that is not complete";
  for i: index_t do
    assert stored[read_bank][i].live "read before the line was written";
    assert stored[read_bank][i].pair = next_read_pair "line of another pair in the read bank";
  end;
  holding[read_bank] := READING;
  reading := true;
  beats_left := BEATS;
end;

rule "read beat"
  !in_reset & reading
==>
begin
  beats_left := beats_left - 1;
  if beats_left = 0 then
    full[read_bank] := false;
    holding[read_bank] := FREE;
    read_bank := 1 - read_bank;
    reading := false;
    undefine beats_left;
    next_read_pair := (next_read_pair + 1) % PAIR_IDS;
  end;
end;

-- CORE RESET
rule "core reset asserts"
  !in_reset & resets_allowed
==>
begin
  in_reset := true;
  core_epoch := !core_epoch;
  clear_core();
  send_to_l2(READY_LOW);
end;

-- The reset is held until the L2 has seen fill_ready low and every line it sent
-- before has reached the port.
rule "core reset ends"
  in_reset & !ready_low_pending() & to_core_count = 0
==>
begin
  in_reset := false;
  send_to_l2(READY_HIGH);
  initial_credits := FILL_DEPTH;
end;

-- Once resets stop, every state must still reach a read, so a stuck state
-- cannot hide behind a later reset.
rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- PROPERTIES
invariant "credits conserved"
  !in_reset ->
    l2_credits + credits_in_flight() + to_core_count + buffer_count + initial_credits = FILL_DEPTH;

invariant "core's credit count equals the L2's credits and what is in flight"
  !in_reset -> held = l2_credits + credits_in_flight() + to_core_count;

invariant "read bank held while read"
  reading -> full[read_bank];

liveness "reads go on"
  reading;
