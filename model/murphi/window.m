-- ----------------------------------------------------------------------------
-- window.m : window, refill and lookup protocol
-- ----------------------------------------------------------------------------

-- Sizes
const
  LANES:    2;
  SLOTS:    4;
  LAST:     4;
  ROWS:     2;
  ENTRIES:  2;
  CREDITS:  1;
  MAX_WAIT: 2;

-- Events that a cut-down run may leave out
const
  FABRIC_RESETS:  true;
  PICTURE_STARTS: true;

type
  lane_t:   scalarset(LANES);
  slot_t:   0..SLOTS-1;
  column_t: 0..LAST;
  row_t:    0..ROWS-1;
  entry_t:  0..ENTRIES-1;
  count_t:  0..ENTRIES;
  depth_t:  0..CREDITS;
  place_t:  0..CREDITS-1;
  wait_t:   0..MAX_WAIT+1;

  epoch_t:  0..1;

  data_t: record
    epoch:  epoch_t;
    column: column_t;
  end;

  phase_t: enum { IDLE, WAITING, ACCEPTED };

  lane_r: record
    phase:   phase_t;
    row:     row_t;
    column:  column_t;
    br_next: boolean;
    held:    boolean;
    changes: wait_t;
  end;

  state_t: enum { INVALID, FETCHING, VALID };

  slot_r: record
    state:  state_t;
    column: column_t;
    data:   array [entry_t] of data_t;
  end;

  engine_r: record
    busy:     boolean;
    slot:     slot_t;
    column:   column_t;
    epoch:    epoch_t;
    sent:     count_t;
    orphan:   boolean;
  end;

  refill_r: record
    slot:  slot_t;
    entry: entry_t;
    data:  data_t;
  end;

var
  lane:          array [lane_t] of lane_r;
  slot:          array [slot_t] of slot_r;
  row_known:     boolean;
  current_row:   row_t;
  high:          column_t;
  change_wanted: boolean;
  epoch:         epoch_t;
  start_pending: boolean;
  fabric_up:     boolean;
  engine:        engine_r;
  queue:         array [place_t] of refill_r;
  queued:        depth_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function top_column(l: lane_t): column_t;
begin
  if lane[l].br_next then
    return lane[l].column + 1;
  end;
  return lane[l].column;
end;

function needs(l: lane_t; c: column_t): boolean;
begin
  return lane[l].column = c | (lane[l].br_next & lane[l].column + 1 = c);
end;

function holds(c: column_t): boolean;
begin
  return slot[c % SLOTS].state != INVALID & slot[c % SLOTS].column = c;
end;

function usable(c: column_t): boolean;
begin
  return slot[c % SLOTS].state = VALID & slot[c % SLOTS].column = c;
end;

-- Held lookups wait behind a row change and pin no slot
function active(l: lane_t): boolean;
begin
  return lane[l].phase = ACCEPTED | (lane[l].phase = WAITING & !lane[l].held);
end;

function in_use(c: column_t): boolean;
begin
  return exists l: lane_t do active(l) & needs(l, c) end;
end;

function low_column(): column_t;
begin
  if high = 0 then
    return 0;
  end;
  return high - 1;
end;

function high_column(): column_t;
begin
  if high + 2 > LAST then
    return LAST;
  end;
  return high + 2;
end;

-- Oldest window column that is neither valid nor fetching, or -1
function missing(): -1..LAST;
begin
  for c := low_column() to high_column() do
    if !holds(c) then
      return c;
    end;
  end;
  return -1;
end;

function releasable(s: slot_t): boolean;
begin
  return slot[s].state = INVALID | (slot[s].state = VALID & !in_use(slot[s].column));
end;

function stale(c: column_t): boolean;
begin
  return c < low_column() & !holds(c);
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := INVALID;
  undefine slot[s].column;
  undefine slot[s].data;
end;

procedure clear_lane(l: lane_t);
begin
  lane[l].phase := IDLE;
  undefine lane[l].row;
  undefine lane[l].column;
  undefine lane[l].br_next;
  undefine lane[l].held;
  undefine lane[l].changes;
end;

procedure clear_engine();
begin
  engine.busy := false;
  undefine engine.slot;
  undefine engine.column;
  undefine engine.epoch;
  undefine engine.sent;
  undefine engine.orphan;
end;

-- Held lookups of the current row become eligible, the rest wait for the
-- next change
procedure release_held();
begin
  change_wanted := false;
  for l: lane_t do
    if lane[l].phase = WAITING then
      if lane[l].row = current_row then
        lane[l].held := false;
        if top_column(l) > high then
          high := top_column(l);
        end;
      else
        change_wanted := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l: lane_t do
    clear_lane(l);
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  row_known := false;
  undefine current_row;
  undefine high;
  change_wanted := false;
  epoch := 0;
  start_pending := false;
  fabric_up := true;
  clear_engine();
  undefine queue;
  queued := 0;
end;

-- ----------------------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------------------

ruleset l: lane_t; r: row_t; c: column_t; b: boolean do
  rule "request"
    lane[l].phase = IDLE & !start_pending & (!b | c < LAST)
  ==>
  begin
    lane[l].phase := WAITING;
    lane[l].row := r;
    lane[l].column := c;
    lane[l].br_next := b;
    lane[l].changes := 0;

    if row_known & r = current_row & !change_wanted then
      lane[l].held := false;
      if top_column(l) > high then
        high := top_column(l);
      end;
    else
      lane[l].held := true;
      if !row_known | r != current_row then
        change_wanted := true;
      end;
    end;
  end;
end;

ruleset l: lane_t do
  rule "accept"
    lane[l].phase = WAITING & !lane[l].held &
    usable(lane[l].column) & (!lane[l].br_next | usable(lane[l].column + 1))
  ==>
  begin
    lane[l].phase := ACCEPTED;
  end;

  rule "miss"
    lane[l].phase = WAITING & !lane[l].held &
    (stale(lane[l].column) | (lane[l].br_next & stale(lane[l].column + 1)))
  ==>
  begin
    clear_lane(l);
  end;

  rule "respond"
    lane[l].phase = ACCEPTED
  ==>
  var
    s: slot_t;
  begin
    for c: column_t do
      if needs(l, c) then
        s := c % SLOTS;
        assert slot[s].state = VALID & slot[s].column = c
          "lookup reads a slot that does not hold its column";
        for e: entry_t do
          assert !isundefined(slot[s].data[e].column)
            "lookup reads an entry that was never written";
          assert slot[s].data[e].epoch = epoch & slot[s].data[e].column = c
            "lookup reads data of another column";
        end;
      end;
    end;
    clear_lane(l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Row change and picture start
-- ----------------------------------------------------------------------------

ruleset t: lane_t do
  rule "row change"
    change_wanted &
    lane[t].phase = WAITING & (!row_known | lane[t].row != current_row) &
    !(exists l: lane_t do active(l) end) &
    !engine.busy
  ==>
  begin
    for s: slot_t do
      clear_slot(s);
    end;
    epoch := 1 - epoch;
    row_known := true;
    current_row := lane[t].row;
    high := 0;
    for l: lane_t do
      if lane[l].phase = WAITING & lane[l].changes < MAX_WAIT + 1 then
        lane[l].changes := lane[l].changes + 1;
      end;
    end;
    release_held();
  end;
end;

rule "picture start request"
  PICTURE_STARTS & !start_pending
==>
begin
  start_pending := true;
end;

rule "picture start"
  start_pending &
  (forall l: lane_t do lane[l].phase = IDLE end)
==>
begin
  -- The fetch in flight finishes unreported, and the engine takes no new
  -- fetch until its entries are written
  if engine.busy then
    engine.orphan := true;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  epoch := 1 - epoch;
  row_known := false;
  undefine current_row;
  undefine high;
  change_wanted := false;
  start_pending := false;
end;

-- ----------------------------------------------------------------------------
-- Fetch
-- ----------------------------------------------------------------------------

rule "fetch"
  row_known & !engine.busy & fabric_up & missing() >= 0 &
  releasable(missing() % SLOTS)
==>
var
  c: column_t;
  s: slot_t;
begin
  c := missing();
  s := c % SLOTS;
  assert slot[s].state = INVALID | slot[s].column < low_column()
    "fetch displaces a window column";
  assert slot[s].state = INVALID |
         !(exists l: lane_t do
             (lane[l].phase = ACCEPTED | (lane[l].phase = WAITING & !lane[l].held)) &
             needs(l, slot[s].column)
           end)
    "slot released while a lookup needs its column";
  clear_slot(s);
  slot[s].state := FETCHING;
  slot[s].column := c;

  engine.busy := true;
  engine.slot := s;
  engine.column := c;
  engine.epoch := epoch;
  engine.sent := 0;
  engine.orphan := false;
end;

-- ----------------------------------------------------------------------------
-- Engine and bank queue
-- ----------------------------------------------------------------------------

-- Each entry is read over AXI and sent to the bank in one step
rule "refill entry"
  engine.busy & fabric_up & engine.sent < ENTRIES & queued < CREDITS
==>
begin
  queue[queued].slot := engine.slot;
  queue[queued].entry := engine.sent;
  queue[queued].data.epoch := engine.epoch;
  queue[queued].data.column := engine.column;
  queued := queued + 1;
  engine.sent := engine.sent + 1;
end;

rule "bank write"
  queued > 0
==>
begin
  slot[queue[0].slot].data[queue[0].entry] := queue[0].data;
  for p: place_t do
    if p + 1 < CREDITS then
      queue[p] := queue[p + 1];
    end;
  end;
  undefine queue[CREDITS - 1];
  queued := queued - 1;
end;

rule "fetch done"
  engine.busy & engine.sent = ENTRIES & queued = 0
==>
begin
  if !engine.orphan then
    assert slot[engine.slot].state = FETCHING & slot[engine.slot].column = engine.column
      "fetch_done for a slot that is not fetching that column";
    slot[engine.slot].state := VALID;
  end;
  clear_engine();
end;

rule "fabric reset"
  FABRIC_RESETS & fabric_up
==>
begin
  fabric_up := false;
  if engine.busy & engine.sent < ENTRIES & engine.orphan then
    clear_engine();
  elsif engine.busy & engine.sent < ENTRIES then
    assert slot[engine.slot].state = FETCHING & slot[engine.slot].column = engine.column
      "fetch_abandon for a slot that is not fetching that column";
    clear_slot(engine.slot);
    clear_engine();
  end;
end;

rule "fabric release"
  !fabric_up
==>
begin
  fabric_up := true;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "accepted lookups find their columns valid"
  forall l: lane_t do
    lane[l].phase = ACCEPTED ->
      (usable(lane[l].column) & (!lane[l].br_next | usable(lane[l].column + 1)))
  end;

invariant "no slot is valid while its entries are queued"
  forall p: place_t do
    p < queued -> slot[queue[p].slot].state != VALID
  end;

invariant "a fetch belongs to the current row and picture"
  (engine.busy & !engine.orphan) -> (row_known & engine.epoch = epoch);

invariant "a waiting lookup sees a bounded number of row changes"
  forall l: lane_t do
    lane[l].phase = WAITING -> lane[l].changes <= MAX_WAIT
  end;

ruleset l: lane_t do
  liveness "every lookup is answered"
    lane[l].phase = IDLE;
end;
