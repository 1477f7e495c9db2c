-- Fan-view ring: fan-row writes and reports, the rebinning unit's ready rule, overwrite guard and gathers

const
  VIEWS: 2;
  RING: 4;
  PAGE_VIEWS: 2;
  TILES: 2;
  DET_ROWS: 2;
  ROTATIONS: 3;
  FIRST_CENTRE: 1;
  LINK_FAULTS: 1;
  ROW_XING: 1;
  REPORT_XING: 1;
  -- timing assumption: fan views the link can begin, silent ones included,
  -- while one detector row is gathered
  OVERTAKE: 1;
  -- planted bugs for the bad target: 1 guard without its one-view margin,
  -- 2 a view counts as written when its first detector row is reported,
  -- 3 a report is passed while the row's last burst is still running,
  -- 4 no guard check before the last detector row of an entry,
  -- 5 guard against the newest reported view instead of the writer,
  -- 6 reported rows counted across views, 7 a drop is seen only by a unit
  -- already producing that rotation, 8 a note that meets a full report
  -- crossing is lost, 9 a rotation is not dropped when the writer takes a
  -- row two rotations ahead of it
  BUG: 0;

  FAN_VIEWS: 2*VIEWS;
  POSITIONS: ROTATIONS*FAN_VIEWS;
  GROUPS: RING/PAGE_VIEWS;
  RUNS: 4;
  OFFSET_MIN: -1;
  OFFSET_MAX: 1;
  OWED: ROW_XING+REPORT_XING+1;

type
  pos_t: -1..POSITIONS-1;
  rot_t: 0..ROTATIONS-1;
  view_t: 0..FAN_VIEWS-1;
  drow_t: 0..DET_ROWS-1;
  tile_t: 0..TILES-1;
  slot_t: 0..RING-1;
  group_t: 0..GROUPS-1;
  column_t: 0..PAGE_VIEWS-1;
  run_t: 0..RUNS-1;
  entry_t: 0..VIEWS-1;
  offset_t: OFFSET_MIN..OFFSET_MAX;
  phase_t: enum { WAITING, CHECKING, GATHERING };

  row_t: record
    pos: pos_t;
    drow: drow_t;
  end;

  row_queue_t: record
    count: 0..OWED;
    item: array [0..OWED-1] of row_t;
  end;

  -- one page of one detector row, with the view each column must hold
  request_t: record
    drow: drow_t;
    tile: tile_t;
    group: group_t;
    want: array [column_t] of pos_t;
  end;

  request_queue_t: record
    count: 0..RUNS;
    item: array [0..RUNS-1] of request_t;
  end;

var
  -- link and fan-row writer, processing side
  link_rot: 0..ROTATIONS;
  link_view: view_t;
  link_row: drow_t;
  link_silent: boolean;
  faults_left: 0..LINK_FAULTS;
  dropped: array [rot_t] of boolean;
  lapped: array [rot_t] of boolean;
  writer_pos: pos_t;
  row_xing: row_queue_t;

  -- memory side: one fan row staged at a time, one access at a time
  staged: boolean;
  stage_row: row_t;
  stage_bursts: 0..TILES;
  busy: boolean;
  burst_row: row_t;
  burst_tile: tile_t;
  gathers: request_queue_t;
  report_xing: row_queue_t;

  -- rebinning unit
  unit_rot: 0..ROTATIONS;
  unit_entry: entry_t;
  unit_row: drow_t;
  phase: phase_t;
  outstanding: 0..RUNS;
  written: pos_t;
  counted_pos: pos_t;
  counted_rows: 0..DET_ROWS;

  -- ghost: the view in each tile of the ring, the newest report of each
  -- slot and detector row taken by the unit, reports owed in order, and
  -- the views begun since the current row's guard check
  content: array [drow_t] of array [tile_t] of array [slot_t] of pos_t;
  reported: array [drow_t] of array [slot_t] of pos_t;
  owed: row_queue_t;
  window_open: boolean;
  window_views: 0..OVERTAKE;

-- geometry

function run_offset(r: run_t): offset_t;
begin
  switch r
  case 0: return -1;
  case 1, 2: return 0;
  else return 1;
  end;
end;

function run_tile(r: run_t): tile_t;
begin
  return r < 2 ? 0 : 1;
end;

function centre(e: entry_t): view_t;
begin
  return e + FIRST_CENTRE;
end;

function base(r: 0..ROTATIONS): 0..POSITIONS;
begin
  return FAN_VIEWS * r;
end;

-- queues

procedure row_push(var q: row_queue_t; r: row_t; limit: 0..OWED);
begin
  assert q.count < limit "row queue overflow";
  q.item[q.count] := r;
  q.count := q.count + 1;
end;

procedure row_pop(var q: row_queue_t);
begin
  for i: 0..OWED-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure row_clear(var q: row_queue_t);
begin
  q.count := 0;
  undefine q.item;
end;

procedure request_pop(var q: request_queue_t);
begin
  for i: 0..RUNS-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

-- start and restart

procedure start();
begin
  link_rot := 0;
  link_view := 0;
  link_row := 0;
  link_silent := false;
  faults_left := LINK_FAULTS;
  for r: rot_t do
    dropped[r] := false;
    lapped[r] := false;
  end;
  writer_pos := -1;
  row_clear(row_xing);
  staged := false;
  undefine stage_row;
  undefine stage_bursts;
  busy := false;
  undefine burst_row;
  undefine burst_tile;
  gathers.count := 0;
  undefine gathers.item;
  row_clear(report_xing);
  unit_rot := 0;
  unit_entry := 0;
  undefine unit_row;
  phase := WAITING;
  outstanding := 0;
  written := -1;
  counted_pos := -1;
  counted_rows := 0;
  for d: drow_t do
    for s: slot_t do
      for t: tile_t do
        content[d][t][s] := -1;
      end;
      reported[d][s] := -1;
    end;
  end;
  row_clear(owed);
  window_open := false;
  window_views := 0;
end;

startstate
begin
  for r: run_t do
    assert run_offset(r) >= OFFSET_MIN & run_offset(r) <= OFFSET_MAX "run outside the window";
  end;
  assert centre(0) + OFFSET_MIN >= 0 & centre(VIEWS-1) + OFFSET_MAX < FAN_VIEWS "window outside the rotation";
  start();
end;

-- link: rows of a rotation in order, a fault drops the rest of it, and the
-- views it would have sent still pass in time before the next index pulse

procedure link_advance();
begin
  if link_row < DET_ROWS-1 & !link_silent then
    link_row := link_row + 1;
  else
    link_row := 0;
    if link_view < FAN_VIEWS-1 then
      link_view := link_view + 1;
    else
      link_rot := link_rot + 1;
      link_view := 0;
      link_silent := false;
      if link_rot = ROTATIONS then
        undefine link_view;
        undefine link_row;
      end;
    end;
  end;
end;

function link_may_begin_view(): boolean;
begin
  return !window_open | window_views < OVERTAKE;
end;

function given_up(): boolean;
begin
  return dropped[unit_rot] | lapped[unit_rot];
end;

rule "fan-row writer takes a row"
  link_rot < ROTATIONS & !link_silent & row_xing.count < ROW_XING &
  (link_row > 0 | link_may_begin_view())
==>
var row: row_t;
begin
  row.pos := base(link_rot) + link_view;
  row.drow := link_row;
  if link_row = 0 & window_open then
    window_views := window_views + 1;
  end;
  -- a dropped rotation passes in silence and leaves the writer's position
  -- behind, so the guard alone cannot protect a unit a rotation late
  if unit_rot + 2 <= link_rot & BUG != 9 then
    lapped[unit_rot] := true;
  end;
  writer_pos := row.pos;
  row_push(row_xing, row, ROW_XING);
  assert owed.count < OWED "report lost";
  row_push(owed, row, OWED);
  link_advance();
end;

rule "link passes a view in silence"
  link_rot < ROTATIONS & link_silent & link_may_begin_view()
==>
begin
  if window_open then
    window_views := window_views + 1;
  end;
  link_advance();
end;

rule "link fault"
  link_rot < ROTATIONS & !link_silent & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  -- a rotation the unit has already left is only counted (FAN_LATE_ERRORS)
  if unit_rot <= link_rot & (BUG != 7 | unit_rot = link_rot) then
    dropped[link_rot] := true;
  end;
  -- the view in progress has begun, so silence starts with the next one
  link_silent := true;
  if link_row > 0 then
    link_advance();
  end;
end;

-- memory side: staging, bursts and the report note

rule "stage takes a fan row"
  !staged & row_xing.count > 0
==>
begin
  staged := true;
  stage_row := row_xing.item[0];
  stage_bursts := 0;
  row_pop(row_xing);
end;

rule "arbiter grants a fan-row burst"
  !busy & staged & stage_bursts < TILES
==>
begin
  busy := true;
  burst_row := stage_row;
  burst_tile := stage_bursts;
  stage_bursts := stage_bursts + 1;
end;

rule "burst ends with its PRECHARGE"
  busy
==>
var s: slot_t;
begin
  s := burst_row.pos % RING;
  assert content[burst_row.drow][burst_tile][s] < burst_row.pos "ring slot written out of order";
  content[burst_row.drow][burst_tile][s] := burst_row.pos;
  busy := false;
  undefine burst_row;
  undefine burst_tile;
end;

rule "report note is passed"
  staged & stage_bursts = TILES & (!busy | BUG = 3) &
  (report_xing.count < REPORT_XING | BUG = 8)
==>
var s: slot_t;
begin
  s := stage_row.pos % RING;
  for t: tile_t do
    assert content[stage_row.drow][t][s] = stage_row.pos "report before the fan row is in SDRAM";
  end;
  if report_xing.count < REPORT_XING then
    row_push(report_xing, stage_row, REPORT_XING);
  end;
  staged := false;
  undefine stage_row;
  undefine stage_bursts;
end;

-- gathers go only when no fan-row burst is waiting, and read in the step
-- that grants them because one access runs at a time

procedure next_rotation();
begin
  unit_rot := unit_rot + 1;
  phase := WAITING;
  undefine unit_row;
  if unit_rot = ROTATIONS then
    undefine unit_entry;
  else
    unit_entry := 0;
  end;
end;

procedure row_done();
begin
  if unit_row < DET_ROWS-1 then
    unit_row := unit_row + 1;
    phase := CHECKING;
  elsif unit_entry < VIEWS-1 then
    unit_entry := unit_entry + 1;
    undefine unit_row;
    phase := WAITING;
  else
    next_rotation();
  end;
end;

rule "arbiter grants a gather"
  !busy & !(staged & stage_bursts < TILES) & gathers.count > 0
==>
var request: request_t; s: slot_t;
begin
  assert phase = GATHERING & outstanding > 0 "gather words with no row open";
  request := gathers.item[0];
  request_pop(gathers);
  for c: column_t do
    if request.want[c] >= 0 then
      s := request.group * PAGE_VIEWS + c;
      -- a lapped rotation's last row may be overwritten, and is thrown away
      assert reported[request.drow][s] = request.want[c] | lapped[unit_rot] "view gathered before its row is reported";
      assert content[request.drow][request.tile][s] = request.want[c] | lapped[unit_rot] "gather reads another view";
    end;
  end;
  outstanding := outstanding - 1;
  if outstanding = 0 then
    window_open := false;
    window_views := 0;
    row_done();
  end;
end;

-- rebinning unit: reports, ready rule, guard, requests

rule "rebinning unit takes a report"
  report_xing.count > 0
==>
var row: row_t;
begin
  row := report_xing.item[0];
  row_pop(report_xing);
  assert owed.count > 0 "report with no row behind it";
  assert owed.item[0].pos = row.pos & owed.item[0].drow = row.drow "reports out of order";
  row_pop(owed);
  assert row.pos >= counted_pos "report of an older view";
  reported[row.drow][row.pos % RING] := row.pos;

  if BUG = 6 then
    counted_pos := row.pos;
    counted_rows := counted_rows + 1;
    if counted_rows = DET_ROWS then
      written := row.pos;
      counted_rows := 0;
    end;
  else
    -- a partial view of a dropped rotation is left behind uncounted
    if row.pos != counted_pos then
      counted_pos := row.pos;
      counted_rows := 0;
    end;
    counted_rows := counted_rows + 1;
    if counted_rows = DET_ROWS | (BUG = 2 & row.drow = 0) then
      written := row.pos;
    end;
  end;
end;

rule "rebinning unit starts an entry"
  unit_rot < ROTATIONS & phase = WAITING & !given_up() &
  written >= base(unit_rot) + centre(unit_entry) + OFFSET_MAX
==>
begin
  phase := CHECKING;
  unit_row := 0;
end;

rule "rebinning unit discards a dropped rotation"
  unit_rot < ROTATIONS & phase != GATHERING & given_up()
==>
begin
  next_rotation();
end;

rule "rebinning unit checks a row"
  unit_rot < ROTATIONS & phase = CHECKING & !given_up()
==>
var oldest: pos_t; reference: pos_t; margin: 0..1; slot: slot_t; page: request_t; count: 0..RUNS;
begin
  oldest := base(unit_rot) + centre(unit_entry) + OFFSET_MIN;
  reference := BUG = 5 ? counted_pos : writer_pos;
  margin := BUG = 1 ? 0 : 1;
  if oldest + RING > reference + margin | (BUG = 4 & unit_row = DET_ROWS-1) then
    assert gathers.count = 0 "requests of another row still queued";

    -- runs in one page go out as one request
    count := 0;
    for r: run_t do
      slot := (oldest - OFFSET_MIN + run_offset(r)) % RING;
      if count > 0 &
         page.tile = run_tile(r) & page.group = slot / PAGE_VIEWS then
        page.want[slot % PAGE_VIEWS] := oldest - OFFSET_MIN + run_offset(r);
      else
        if count > 0 then
          gathers.item[count - 1] := page;
        end;
        count := count + 1;
        page.drow := unit_row;
        page.tile := run_tile(r);
        page.group := slot / PAGE_VIEWS;
        for c: column_t do
          page.want[c] := -1;
        end;
        page.want[slot % PAGE_VIEWS] := oldest - OFFSET_MIN + run_offset(r);
      end;
    end;
    gathers.item[count - 1] := page;
    gathers.count := count;
    outstanding := count;
    phase := GATHERING;
    window_open := true;
    window_views := 0;
  else
    -- RING_OVERWRITES, the rotation is dropped
    next_rotation();
  end;
end;

-- restart once everything has drained, so that a state with nothing to do
-- is a deadlock

rule "all rotations finished"
  unit_rot = ROTATIONS & link_rot = ROTATIONS & row_xing.count = 0 & !staged &
  !busy & report_xing.count = 0 & gathers.count = 0
==>
begin
  assert owed.count = 0 "report lost";
  start();
end;
