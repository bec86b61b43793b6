-- ----------------------------------------------------------------------------
-- bank.m : window-store ports of one bank, cycle by cycle
-- ----------------------------------------------------------------------------

-- Sizes and limits
const
  SLOTS:     2;
  CREDITS:   2;
  ENTRIES:   2;
  WAIT:      8;
  IGNORE:    4;
  AGE_LIMIT: 15;

type
  slot_t:   0..SLOTS-1;
  macro_t:  0..1;
  gen_t:    0..1;
  age_t:    0..AGE_LIMIT+1;
  depth_t:  0..CREDITS;
  place_t:  0..CREDITS-1;
  count_t:  0..ENTRIES;
  ignore_t: 0..IGNORE;
  read_n:   0..2*SLOTS-1;
  choice_t: 0..2*SLOTS*(2*SLOTS+1);
  start_t:  0..SLOTS;

  read_r: record
    slot:  slot_t;
    macro: macro_t;
  end;

  lookup_r: record
    valid:   boolean;
    a:       read_r;
    b_valid: boolean;
    b:       read_r;
  end;

  booked_r: record
    valid: boolean;
    b:     read_r;
  end;

  entry_r: record
    slot:  slot_t;
    macro: macro_t;
    age:   age_t;
  end;

  refill_r: record
    busy:        boolean;
    slot:        slot_t;
    pending:     count_t;
    outstanding: count_t;
  end;

var
  -- router
  pins:       lookup_r;
  owed:       boolean;
  ignore:     ignore_t;

  -- bank
  input:      lookup_r;
  booked:     booked_r;
  queue:      array [place_t] of entry_r;
  queued:     depth_t;
  wait_out:   boolean;
  credit_out: boolean;
  table:      array [macro_t] of array [slot_t] of gen_t;

  -- engine and window
  rf_pins:    entry_r;
  rf_valid:   boolean;
  credits:    depth_t;
  refill:     refill_r;
  valid:      array [slot_t] of boolean;
  gen:        array [slot_t] of gen_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- A pair whose C shares the first position's macro books the next edge
function same_macro_pair(l: lookup_r): boolean;
begin
  return l.valid & l.b_valid & l.b.macro = l.a.macro;
end;

function refers(l: lookup_r; s: slot_t): boolean;
begin
  return l.valid & (l.a.slot = s | (l.b_valid & l.b.slot = s));
end;

-- Router choice: 0 is no lookup, else a first read and an optional C read
function decode(c: choice_t): lookup_r;
var
  l: lookup_r;
  a: read_n;
  b: 0..2*SLOTS;
begin
  if c = 0 then
    l.valid := false;
    return l;
  end;
  a := (c - 1) / (2*SLOTS + 1);
  b := (c - 1) % (2*SLOTS + 1);
  l.valid := true;
  l.a.slot := a / 2;
  l.a.macro := a % 2;
  l.b_valid := b != 0;
  if b != 0 then
    l.b.slot := (b - 1) / 2;
    l.b.macro := (b - 1) % 2;
  end;
  return l;
end;

-- Router keeps the bank free at this edge
function kept(): boolean;
begin
  return same_macro_pair(pins) | (wait_out & ignore = 0) | owed;
end;

procedure check_read(r: read_r; var port: array [macro_t] of 0..3);
begin
  port[r.macro] := port[r.macro] + 1;
  assert valid[r.slot] "read of a slot that is not valid";
  assert !isundefined(table[r.macro][r.slot]) "read of an entry never written";
  assert table[r.macro][r.slot] = gen[r.slot] "read returns data of another refill";
end;

procedure clear_lookup(var l: lookup_r);
begin
  l.valid := false;
  undefine l.a;
  undefine l.b_valid;
  undefine l.b;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_lookup(pins);
  owed := false;
  ignore := 0;

  clear_lookup(input);
  booked.valid := false;
  undefine booked.b;
  undefine queue;
  queued := 0;
  wait_out := false;
  credit_out := false;
  undefine table;

  rf_valid := false;
  undefine rf_pins;
  credits := CREDITS;
  refill.busy := false;
  undefine refill.slot;
  undefine refill.pending;
  undefine refill.outstanding;

  for s: slot_t do
    valid[s] := false;
    gen[s] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Lookups go only to valid slots, and never to the slot the window releases
function allowed(l: lookup_r; start: start_t): boolean;
begin
  if !l.valid then
    return true;
  end;
  return !kept() &
         valid[l.a.slot] & (!l.b_valid | valid[l.b.slot]) &
         !(start > 0 & refers(l, start - 1));
end;

ruleset
  choice: choice_t;
  need_b: boolean;
  send:   boolean;
  start:  start_t
do
  rule "edge"
    (booked.valid | !need_b) &
    (!send | (refill.busy & refill.pending > 0 & credits > 0)) &
    allowed(decode(choice), start)
  ==>
  var
    used:      array [macro_t] of boolean;
    port:      array [macro_t] of 0..3;
    written:   boolean;
    found:     boolean;
    pick:      place_t;
    next_pins: lookup_r;
    s:         slot_t;
  begin

    -- Port use of this edge
    for m: macro_t do
      used[m] := false;
      port[m] := 0;
    end;
    assert !(booked.valid & input.valid) "lookup issued into a booked cycle";
    if input.valid then
      used[input.a.macro] := true;
      if input.b_valid & input.b.macro != input.a.macro then
        used[input.b.macro] := true;
      end;
    end;
    if booked.valid then
      used[booked.b.macro] := true;
    end;

    -- Lookup reads
    if input.valid then
      check_read(input.a, port);
      if input.b_valid & input.b.macro != input.a.macro then
        check_read(input.b, port);
      end;
    end;
    if booked.valid & need_b then
      check_read(booked.b, port);
    end;

    -- Refill write, oldest entry on a free macro
    written := false;
    found := false;
    for p: place_t do
      if !found & p < queued then
        if !used[queue[p].macro] then
          found := true;
          pick := p;
        end;
      end;
    end;
    if found then
      port[queue[pick].macro] := port[queue[pick].macro] + 1;
      table[queue[pick].macro][queue[pick].slot] := gen[queue[pick].slot];
      for p: place_t do
        if p >= pick & p + 1 < queued then
          queue[p] := queue[p + 1];
        end;
      end;
      undefine queue[queued - 1];
      queued := queued - 1;
      written := true;
    end;

    for m: macro_t do
      assert port[m] <= 1 "two accesses to one macro port in one cycle";
    end;

    -- Ageing and the wait flag
    for p: place_t do
      if p < queued & queue[p].age <= AGE_LIMIT then
        queue[p].age := queue[p].age + 1;
      end;
    end;
    if rf_valid then
      assert queued < CREDITS "refill entry without a credit";
      queue[queued] := rf_pins;
      queue[queued].age := 0;
      queued := queued + 1;
    end;

    -- Router: the free cycle may not fall on a booked cycle
    if (wait_out & ignore = 0) | owed then
      if same_macro_pair(pins) then
        owed := true;
      else
        owed := false;
        ignore := IGNORE;
      end;
    elsif ignore > 0 then
      ignore := ignore - 1;
    end;
    wait_out := exists p: place_t do p < queued & queue[p].age >= WAIT end;

    next_pins := decode(choice);

    -- Pipeline registers
    booked.valid := same_macro_pair(input);
    if booked.valid then
      booked.b := input.b;
    else
      undefine booked.b;
    end;
    input := pins;
    pins := next_pins;

    -- Engine: credits, entries and completion
    if credit_out then
      credits := credits + 1;
      refill.outstanding := refill.outstanding - 1;
    end;
    credit_out := written;

    rf_valid := false;
    undefine rf_pins;
    if send then
      rf_valid := true;
      rf_pins.slot := refill.slot;
      rf_pins.macro := (ENTRIES - refill.pending) % 2;
      undefine rf_pins.age;
      credits := credits - 1;
      refill.pending := refill.pending - 1;
      refill.outstanding := refill.outstanding + 1;
    end;

    if refill.busy & refill.pending = 0 & refill.outstanding = 0 then
      valid[refill.slot] := true;
      refill.busy := false;
      undefine refill.slot;
      undefine refill.pending;
      undefine refill.outstanding;
    end;

    -- Window: a slot is refilled only when no lookup in flight reads it
    if start > 0 & !refill.busy then
      s := start - 1;
      if !refers(pins, s) & !refers(input, s) & !(booked.valid & booked.b.slot = s) then
        valid[s] := false;
        gen[s] := 1 - gen[s];
        refill.busy := true;
        refill.slot := s;
        refill.pending := ENTRIES;
        refill.outstanding := 0;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "no refill entry waits past the limit"
  forall p: place_t do
    p < queued -> queue[p].age <= AGE_LIMIT
  end;

invariant "credits are conserved"
  credits + queued + (rf_valid ? 1 : 0) + (credit_out ? 1 : 0) = CREDITS;
