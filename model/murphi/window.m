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

-- Events and delays that a cut-down run may leave out
const
  FABRIC_RESETS:  true;
  PICTURE_STARTS: true;
  LATE_H:         true;

-- Start condition of releases 1.0 to 1.3: no refill request open
const
  RELEASED_START: false;

type
  lane_t:    scalarset(LANES);
  row_t:     scalarset(ROWS);
  slot_t:    0..SLOTS-1;
  column_t:  0..LAST;
  entry_t:   0..ENTRIES-1;
  count_t:   0..ENTRIES;
  depth_t:   0..CREDITS;
  place_t:   0..CREDITS-1;
  wait_t:    0..MAX_WAIT+1;

  -- Entries of a fetch that a picture start left running are old
  data_t: record
    old:    boolean;
    row:    row_t;
    column: column_t;
  end;

  phase_t: enum { IDLE, WAITING, ACCEPTED };

  -- A completed start loads the new field base; the window is invalidated
  -- two cycles later
  start_t: enum { NONE, PENDING, DONE };

  lane_r: record
    phase:   phase_t;
    row:     row_t;
    column:  column_t;
    br_next: boolean;
    held:    boolean;
    changes: wait_t;
  end;

  -- A stale slot is still fetching a column of a row that has been left
  state_t: enum { INVALID, FETCHING, STALE, VALID };

  slot_r: record
    state:  state_t;
    column: column_t;
    data:   array [entry_t] of data_t;
  end;

  -- A request that a start dropped keeps its slot fetching until the
  -- window is invalidated
  request_r: record
    open:    boolean;
    dropped: boolean;
    slot:    slot_t;
    column:  column_t;
    row:     row_t;
  end;

  -- The engine loads the field base when it takes a fetch, and a completed
  -- start loads the new one. A late fetch is one that the old window asked
  -- for and the engine took once the start had completed.
  engine_r: record
    busy:    boolean;
    slot:    slot_t;
    column:  column_t;
    row:     row_t;
    issued:  boolean;
    sent:    count_t;
    orphan:  boolean;
    late:    boolean;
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
  start:         start_t;
  served_first:  array [lane_t] of boolean;
  request:       request_r;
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
  return (slot[c % SLOTS].state = FETCHING | slot[c % SLOTS].state = VALID) &
         slot[c % SLOTS].column = c;
end;

function usable(c: column_t): boolean;
begin
  return slot[c % SLOTS].state = VALID & slot[c % SLOTS].column = c;
end;

function other_row(l: lane_t): boolean;
begin
  return !row_known | lane[l].row != current_row;
end;

-- Held lookups wait behind a row change, pin no slot and leave h alone
function active(l: lane_t): boolean;
begin
  return lane[l].phase = ACCEPTED | (lane[l].phase = WAITING & !lane[l].held);
end;

function change_wanted(): boolean;
begin
  return exists l: lane_t do lane[l].phase = WAITING & other_row(l) end;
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

function dropped(c: column_t): boolean;
begin
  return c < low_column() & !holds(c);
end;

procedure raise(l: lane_t);
begin
  if active(l) & top_column(l) > high then
    high := top_column(l);
  end;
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
  undefine served_first[l];
end;

-- Lookups active when another row is first wanted, the only ones served
-- before the row changes
procedure mark_served_first();
begin
  for l: lane_t do
    if active(l) then
      served_first[l] := true;
    end;
  end;
end;

procedure clear_request();
begin
  request.open := false;
  request.dropped := false;
  undefine request.slot;
  undefine request.column;
  undefine request.row;
end;

procedure clear_engine();
begin
  engine.busy := false;
  undefine engine.slot;
  undefine engine.column;
  undefine engine.row;
  undefine engine.issued;
  undefine engine.sent;
  undefine engine.orphan;
  undefine engine.late;
end;

procedure take_request();
begin
  if request.open & !engine.busy then
    engine.busy := true;
    engine.slot := request.slot;
    engine.column := request.column;
    engine.row := request.row;
    engine.issued := false;
    engine.sent := 0;
    engine.orphan := false;
    engine.late := start = DONE;
    clear_request();
  end;
end;

-- The engine takes an open request in the first cycle in which it is free
-- and the fabric is up. A fabric reset that begins while the engine is free
-- loses nothing, so with fabric resets in the run the take is a step of its
-- own, late by any time. Without them it is made at once, in the step that
-- frees the engine or opens the request.
procedure take_at_once();
begin
  if !FABRIC_RESETS then
    take_request();
  end;
end;

-- All the start waits for in this model
function lanes_idle(): boolean;
begin
  return forall l: lane_t do lane[l].phase = IDLE end;
end;

function start_can_complete(): boolean;
begin
  return start = PENDING & lanes_idle() & (!RELEASED_START | !request.open);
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
  start := NONE;
  clear_request();
  clear_engine();
  undefine queue;
  queued := 0;
end;

-- ----------------------------------------------------------------------------
-- Lookups
-- ----------------------------------------------------------------------------

ruleset l: lane_t; r: row_t; c: column_t; b: boolean do
  rule "request"
    lane[l].phase = IDLE & start = NONE & (!b | c < LAST)
  ==>
  var
    wanted: boolean;
  begin
    wanted := change_wanted();
    lane[l].held := !row_known | r != current_row | wanted;
    lane[l].phase := WAITING;
    lane[l].row := r;
    lane[l].column := c;
    lane[l].br_next := b;
    lane[l].changes := 0;
    if !LATE_H then
      raise(l);
    end;
    if !wanted & change_wanted() then
      mark_served_first();
    end;
  end;
end;

ruleset l: lane_t do
  -- The lanes' maximum moves h a few cycles after a lookup arrives, and
  -- always before its answer
  rule "raise h"
    active(l) & top_column(l) > high
  ==>
  begin
    raise(l);
  end;

  rule "accept"
    lane[l].phase = WAITING & !lane[l].held &
    usable(lane[l].column) & (!lane[l].br_next | usable(lane[l].column + 1))
  ==>
  begin
    lane[l].phase := ACCEPTED;
  end;

  rule "miss"
    lane[l].phase = WAITING & !lane[l].held &
    (dropped(lane[l].column) | (lane[l].br_next & dropped(lane[l].column + 1)))
  ==>
  begin
    clear_lane(l);
  end;

  rule "respond"
    lane[l].phase = ACCEPTED & top_column(l) <= high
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
          assert !slot[s].data[e].old &
                 slot[s].data[e].row = current_row &
                 slot[s].data[e].column = c
            "lookup reads data of another column, row or picture";
        end;
      end;
    end;
    clear_lane(l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Row change and picture start
-- ----------------------------------------------------------------------------

-- Any lane of another row may open it, which covers the round-robin choice
ruleset t: lane_t do
  rule "row change"
    lane[t].phase = WAITING & other_row(t) &
    !(exists l: lane_t do active(l) end)
  ==>
  begin
    for s: slot_t do
      if slot[s].state = VALID then
        clear_slot(s);
      elsif slot[s].state = FETCHING then
        slot[s].state := STALE;
        undefine slot[s].data;
      end;
    end;
    row_known := true;
    current_row := lane[t].row;
    high := top_column(t);
    for l: lane_t do
      if lane[l].phase = WAITING then
        if lane[l].changes < MAX_WAIT + 1 then
          lane[l].changes := lane[l].changes + 1;
        end;
        lane[l].held := lane[l].row != current_row;
        if !LATE_H then
          raise(l);
        end;
      end;
    end;
    undefine served_first;
    if change_wanted() then
      mark_served_first();
    end;
  end;
end;

rule "picture start request"
  PICTURE_STARTS & start = NONE
==>
begin
  start := PENDING;
end;

-- The cycle in which the engine takes a request is not idle, so a start
-- never completes in the step of a take: a fetch taken first is in flight
-- at the start, and a request not yet taken is dropped. Nothing is
-- requested again before the invalidation, as no lookup waits.
rule "start done"
  start_can_complete()
==>
begin
  start := DONE;
  if request.open then
    request.open := false;
    request.dropped := true;
  end;
end;

-- The fetch in flight finishes unreported, and the engine takes no new fetch
-- until its entries are written, so its slot can be given out at once
rule "picture start"
  start = DONE
==>
begin
  if engine.busy then
    engine.orphan := true;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  clear_request();
  for p: place_t do
    if p < queued then
      queue[p].data.old := true;
    end;
  end;
  row_known := false;
  undefine current_row;
  undefine high;
  start := NONE;
end;

-- ----------------------------------------------------------------------------
-- Fetch
-- ----------------------------------------------------------------------------

-- Prefetch stops ahead of a row change once no active lookup waits, and
-- during a picture start once no lookup waits
rule "fetch"
  row_known & !request.open & missing() >= 0 &
  releasable(missing() % SLOTS) &
  (!change_wanted() |
   (exists l: lane_t do lane[l].phase = WAITING & !lane[l].held end)) &
  (start = NONE | (exists l: lane_t do lane[l].phase = WAITING end))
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
         !(exists l: lane_t do active(l) & needs(l, slot[s].column) end)
    "slot released while a lookup needs its column";
  assert start != DONE
    "refill requested after the start completed";
  clear_slot(s);
  slot[s].state := FETCHING;
  slot[s].column := c;

  request.open := true;
  request.slot := s;
  request.column := c;
  request.row := current_row;
  take_at_once();
end;

-- ----------------------------------------------------------------------------
-- Engine and bank queue
-- ----------------------------------------------------------------------------

rule "take"
  FABRIC_RESETS & request.open & !engine.busy
==>
begin
  take_request();
end;

-- The fabric may hold the read addresses of a fetch for any time
rule "address issued"
  engine.busy & !engine.issued
==>
begin
  assert !engine.late
    "old-field fetch after the start";
  engine.issued := true;
end;

-- Each entry is read over AXI and sent to the bank in one step
rule "refill entry"
  engine.busy & engine.issued & engine.sent < ENTRIES & queued < CREDITS
==>
begin
  queue[queued].slot := engine.slot;
  queue[queued].entry := engine.sent;
  queue[queued].data.old := engine.orphan;
  queue[queued].data.row := engine.row;
  queue[queued].data.column := engine.column;
  queued := queued + 1;
  engine.sent := engine.sent + 1;
end;

-- A slot that is invalid or stale turns valid only through a new fetch,
-- which starts from undefined entries, so writes to it are not kept
rule "bank write"
  queued > 0
==>
begin
  if slot[queue[0].slot].state = FETCHING | slot[queue[0].slot].state = VALID then
    slot[queue[0].slot].data[queue[0].entry] := queue[0].data;
  end;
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
var
  s: slot_t;
begin
  s := engine.slot;
  if !engine.orphan then
    assert (slot[s].state = FETCHING | slot[s].state = STALE) &
           slot[s].column = engine.column
      "fetch_done for a slot that is not fetching that column";
    if slot[s].state = STALE then
      clear_slot(s);
    else
      slot[s].state := VALID;
    end;
  end;
  clear_engine();
  take_at_once();
end;

-- The reset loses a fetch whose data is still to come. While the fabric is
-- down the engine takes no request, which the take's own step covers.
rule "fabric reset"
  FABRIC_RESETS
==>
begin
  if engine.busy & engine.sent < ENTRIES then
    if !engine.orphan then
      assert (slot[engine.slot].state = FETCHING | slot[engine.slot].state = STALE) &
             slot[engine.slot].column = engine.column
        "fetch_abandon for a slot that is not fetching that column";
      clear_slot(engine.slot);
    end;
    clear_engine();
  end;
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

invariant "every fetching slot has exactly one fetch"
  forall s: slot_t do
    ((slot[s].state = FETCHING | slot[s].state = STALE) ->
       (((request.open | request.dropped) & request.slot = s &
         request.column = slot[s].column) !=
        (engine.busy & !engine.orphan & engine.slot = s & engine.column = slot[s].column))) &
    ((slot[s].state = INVALID | slot[s].state = VALID) ->
       !((request.open | request.dropped) & request.slot = s) &
       !(engine.busy & !engine.orphan & engine.slot = s))
  end;

invariant "a fetching slot belongs to the current row"
  (request.open & slot[request.slot].state = FETCHING ->
     row_known & request.row = current_row) &
  (engine.busy & !engine.orphan & slot[engine.slot].state = FETCHING ->
     row_known & engine.row = current_row);

invariant "no lookup joins the current row while another row waits"
  change_wanted() ->
    forall l: lane_t do
      active(l) -> !isundefined(served_first[l])
    end;

invariant "a waiting lookup sees a bounded number of row changes"
  forall l: lane_t do
    lane[l].phase = WAITING -> lane[l].changes <= MAX_WAIT
  end;

-- Interface specification 7.3: neither a request behind the fetch in flight
-- nor read addresses that the fabric holds keep a start from completing
invariant "a start with idle lanes can complete"
  start = PENDING & lanes_idle() -> start_can_complete();

invariant "a dropped request is only seen before the invalidation"
  request.dropped -> start = DONE;

-- Reached by a run with both events and the fixed start
function full_run(): boolean;
begin
  return PICTURE_STARTS & FABRIC_RESETS & !RELEASED_START;
end;

cover "a start can complete while the fabric keeps a request from the engine"
  !full_run() | (start = PENDING & lanes_idle() & request.open & !engine.busy);

cover "a start drops a request behind read addresses held"
  !full_run() | (request.dropped & engine.busy & !engine.orphan & !engine.issued);

cover "a start completes with a fetch in flight whose read addresses are held"
  !full_run() |
  (start = DONE & !request.dropped & engine.busy & !engine.orphan & !engine.issued);

-- Reaching a state with every lane idle answers each lookup on the way
liveness "every lookup is answered"
  forall l: lane_t do lane[l].phase = IDLE end;
