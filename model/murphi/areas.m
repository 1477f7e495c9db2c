-- Slice-area ownership: link and front end, sequencer, row writer, memory, backprojector

const
  DET_ROWS: 2;
  VIEWS: 1;
  AREAS: 5;
  SLOTS: 3;
  RING: 1;
  ROT_IDS: 3;
  PIPE_DEPTH: 3;
  XING_DEPTH: 1;
  REPORT_DEPTH: 1;
  MEM_RESETS: 1;
  LINK_FAULTS: 1;
  -- planted bugs for the bad target: 1 lost rows keep the rotation good,
  -- 2 a link error drops the newest rotation even when it is fully received
  BUG: 0;

type
  area_t: 0..AREAS-1;
  slot_t: 0..SLOTS-1;
  ring_t: 0..RING-1;
  rot_t: 0..ROT_IDS-1;
  view_t: 0..VIEWS-1;
  drow_t: 0..DET_ROWS-1;
  epoch_t: 0..1;
  rows_t: 0..DET_ROWS*VIEWS;

  row_t: record
    slot: slot_t;
    epoch: epoch_t;
    area: area_t;
    view: view_t;
    rot: rot_t;
    corrupt: boolean;
  end;

  slot_state_t: enum { FREE, FILL, RECV, READY, ISSUED };

  rotation_t: record
    state: slot_state_t;
    bad: boolean;
    rot: rot_t;
    pending: rows_t;
    posted: rows_t;
    written: rows_t;
    next_row: 0..DET_ROWS;
  end;

  area_rec_t: record
    free: boolean;
    owner: slot_t;
    drow: drow_t;
    commanded: boolean;
  end;

  page_t: record
    valid: boolean;
    rot: rot_t;
    corrupt: boolean;
  end;

  -- RING_LOST: held when the memory reset came, image lost with the
  -- backprojector; RING_NET_OLD: announced before it, still with the network
  ring_state_t: enum { RING_FREE, RING_BP, RING_NET, RING_LOST, RING_NET_OLD };

  command_t: record
    area: area_t;
    rot: rot_t;
    ring: ring_t;
    drow: drow_t;
  end;

  report_t: record
    slot: slot_t;
    epoch: epoch_t;
  end;

var
  -- link position: the next frame to send
  link_rot: rot_t;
  link_view: view_t;
  link_drow: drow_t;
  link_at_end: boolean;
  link_indexed: boolean;
  link_kept: boolean;
  link_slot: slot_t;
  link_good: boolean;
  link_last: boolean;

  -- sequencer
  rotation: array [slot_t] of rotation_t;
  area: array [area_t] of area_rec_t;
  fill_valid: boolean;
  fill: slot_t;
  fill_view: view_t;
  fill_drow: drow_t;
  gen: epoch_t;
  ready_queue: array [0..SLOTS-1] of slot_t;
  ready_count: 0..SLOTS;
  ring: array [ring_t] of ring_state_t;
  command_valid: boolean;
  command: command_t;

  -- front end pairing and filter
  front_valid: boolean;
  front_row: row_t;
  pipe: array [0..PIPE_DEPTH-1] of row_t;
  pipe_count: 0..PIPE_DEPTH;

  -- row crossing, memory and reports
  port_open: boolean;
  mem_resets_left: 0..MEM_RESETS;
  link_faults_left: 0..LINK_FAULTS;
  xing: array [0..XING_DEPTH-1] of row_t;
  xing_count: 0..XING_DEPTH;
  reports: array [0..REPORT_DEPTH-1] of report_t;
  report_count: 0..REPORT_DEPTH;
  page: array [area_t] of array [view_t] of page_t;

  -- backprojector
  bp_busy: boolean;
  bp_command: command_t;

  -- ghost state for the checks
  clean: array [rot_t] of boolean;
  older: array [slot_t] of array [slot_t] of boolean;

-- helpers

function rotation_live(r: rot_t): boolean;
begin
  return exists s: slot_t do rotation[s].state != FREE & rotation[s].rot = r end;
end;

-- Rotation numbers are 16 bits on the link and only ROT_IDS here, so the link
-- never moves into a number that a live rotation still holds.
function link_may_advance(): boolean;
begin
  return !(link_view = VIEWS-1 & link_drow = DET_ROWS-1 &
           rotation_live((link_rot + 1) % ROT_IDS));
end;

function owns_area(s: slot_t): boolean;
begin
  for a: area_t do
    if !area[a].free & area[a].owner = s then
      return true;
    end;
  end;
  return false;
end;

function area_of(s: slot_t; d: drow_t): area_t;
begin
  for a: area_t do
    if !area[a].free & area[a].owner = s & area[a].drow = d then
      return a;
    end;
  end;
  error "no area for this slot and detector row";
end;

function free_areas(): 0..AREAS;
var n: 0..AREAS;
begin
  n := 0;
  for a: area_t do
    if area[a].free then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_area(a: area_t);
begin
  -- the memory keeps what it holds, but nothing reads a free area, so the
  -- model forgets it to keep the state space small
  for v: view_t do
    undefine page[a][v];
    page[a][v].valid := false;
  end;
  area[a].free := true;
  undefine area[a].owner;
  undefine area[a].drow;
  area[a].commanded := false;
end;

procedure mark_bad(s: slot_t);
begin
  assert !clean[rotation[s].rot] "good rotation dropped";
  rotation[s].bad := true;
  if fill_valid & fill = s then
    fill_valid := false;
    undefine fill;
    undefine fill_view;
    undefine fill_drow;
  end;
  for a: area_t do
    if !area[a].free & area[a].owner = s & !area[a].commanded then
      free_area(a);
    end;
  end;
end;

-- A rotation becomes ready in the same step as the report that completes it,
-- so rotations enter the ready queue in the order their last rows were written.
procedure check_ready(s: slot_t);
begin
  if rotation[s].state = RECV & !rotation[s].bad &
     ((BUG = 1 & rotation[s].pending = 0 & rotation[s].posted = 0) |
      (BUG != 1 & rotation[s].written = DET_ROWS * VIEWS)) then
    assert clean[rotation[s].rot] "rotation ready with a row missing, bad or lost";
    rotation[s].state := READY;
    ready_queue[ready_count] := s;
    ready_count := ready_count + 1;
  end;
end;

procedure pipe_push(r: row_t);
begin
  assert pipe_count < PIPE_DEPTH "filter overflow";
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
end;

procedure flush_front();
begin
  if front_valid then
    pipe_push(front_row);
    front_valid := false;
    undefine front_row;
  end;
end;

procedure advance_link();
begin
  if link_drow = DET_ROWS-1 then
    link_drow := 0;
    if link_view = VIEWS-1 then
      link_view := 0;
      if !rotation_live(link_rot) then
        clean[link_rot] := false;
      end;
      link_rot := (link_rot + 1) % ROT_IDS;
      link_indexed := false;
    else
      link_view := link_view + 1;
    end;
  else
    link_drow := link_drow + 1;
  end;
end;

procedure check_pages(c: command_t);
begin
  for v: view_t do
    assert page[c.area][v].valid "page read before it was written";
    assert page[c.area][v].rot = c.rot "page holds another rotation";
    assert !page[c.area][v].corrupt "page of a bad row backprojected";
  end;
end;

-- start: everything idle, memory holds nothing

startstate
begin
  link_rot := 0;
  link_view := 0;
  link_drow := 0;
  link_at_end := false;
  link_indexed := false;
  undefine link_kept;
  undefine link_slot;
  undefine link_good;
  undefine link_last;
  for s: slot_t do
    undefine rotation[s];
    rotation[s].state := FREE;
  end;
  for a: area_t do
    undefine area[a];
    area[a].free := true;
    area[a].commanded := false;
  end;
  fill_valid := false;
  undefine fill;
  undefine fill_view;
  undefine fill_drow;
  gen := 0;
  undefine ready_queue;
  ready_count := 0;
  for j: ring_t do
    ring[j] := RING_FREE;
  end;
  command_valid := false;
  undefine command;
  front_valid := false;
  undefine front_row;
  undefine pipe;
  pipe_count := 0;
  port_open := true;
  mem_resets_left := MEM_RESETS;
  link_faults_left := LINK_FAULTS;
  undefine xing;
  xing_count := 0;
  undefine reports;
  report_count := 0;
  for a: area_t do
    for v: view_t do
      undefine page[a][v];
      page[a][v].valid := false;
    end;
  end;
  bp_busy := false;
  undefine bp_command;
  for r: rot_t do
    clean[r] := false;
  end;
  for s: slot_t do
    for t: slot_t do
      older[s][t] := false;
    end;
  end;
end;

-- link and header decision

ruleset good: boolean do
rule "link sends a header"
  !link_at_end & pipe_count + 2 <= PIPE_DEPTH & link_may_advance() &
  (good | link_faults_left > 0) &
  !(link_view = 0 & link_drow = 0 & rotation_live(link_rot))
==>
var
  index: boolean;
  accept: boolean;
  s: slot_t;
  found: boolean;
  r: row_t;
  d: drow_t;
  done: boolean;
begin
  if !good then
    link_faults_left := link_faults_left - 1;
  end;
  index := link_view = 0 & link_drow = 0;
  if index then
    clean[link_rot] := true;
    link_indexed := true;
  end;
  accept := false;

  if index then
    -- a new index pulse ends an incomplete filling rotation
    if fill_valid then
      mark_bad(fill);
    end;
    found := false;
    for t: slot_t do
      if !found & rotation[t].state = FREE then
        s := t;
        found := true;
      end;
    end;
    if found & free_areas() >= DET_ROWS then
      rotation[s].state := FILL;
      rotation[s].bad := false;
      rotation[s].rot := link_rot;
      for t: slot_t do
        older[t][s] := rotation[t].state != FREE & t != s;
        older[s][t] := false;
      end;
      rotation[s].pending := 0;
      rotation[s].posted := 0;
      rotation[s].written := 0;
      rotation[s].next_row := 0;
      d := 0;
      done := false;
      for a: area_t do
        if area[a].free & !done then
          area[a].free := false;
          area[a].owner := s;
          area[a].drow := d;
          area[a].commanded := false;
          for v: view_t do
            undefine page[a][v];
            page[a][v].valid := false;
          end;
          if d = DET_ROWS-1 then
            done := true;
          else
            d := d + 1;
          end;
        end;
      end;
      fill_valid := true;
      fill := s;
      fill_view := 0;
      fill_drow := 0;
    end;
    -- overrun otherwise: the rotation is not admitted
  end;

  if fill_valid then
    if rotation[fill].rot = link_rot & fill_view = link_view & fill_drow = link_drow then
      accept := true;
      s := fill;
      if link_drow = DET_ROWS-1 then
        fill_drow := 0;
        if link_view < VIEWS-1 then
          fill_view := link_view + 1;
        end;
      else
        fill_drow := link_drow + 1;
      end;
    else
      -- missing or repeated row
      mark_bad(fill);
    end;
  end;

  -- front end pairing
  if accept then
    r.slot := s;
    r.epoch := gen;
    r.area := area_of(s, link_drow);
    r.view := link_view;
    r.rot := link_rot;
    r.corrupt := !good;
    rotation[s].pending := rotation[s].pending + 1;
    if front_valid & front_row.slot != s then
      flush_front();
    end;
    if front_valid then
      flush_front();
      pipe_push(r);
    else
      front_valid := true;
      front_row := r;
    end;
    link_slot := s;
  else
    flush_front();
    undefine link_slot;
  end;

  link_kept := accept;
  link_good := good;
  link_last := link_view = VIEWS-1 & link_drow = DET_ROWS-1;
  link_at_end := true;
end;
end;

rule "link sends the end word"
  link_at_end
==>
var s: slot_t;
begin
  if !link_good & link_indexed then
    clean[link_rot] := false;
  end;
  if link_kept then
    s := link_slot;
    if !link_good then
      if !rotation[s].bad then
        mark_bad(s);
      end;
    elsif link_last & !rotation[s].bad then
      assert fill_valid & fill = s "end word for a rotation that is not filling";
      rotation[s].state := RECV;
      fill_valid := false;
      undefine fill;
      undefine fill_view;
      undefine fill_drow;
      check_ready(s);
    end;
  end;
  advance_link();
  link_at_end := false;
  undefine link_kept;
  undefine link_slot;
  undefine link_good;
  undefine link_last;
end;

rule "link drops a row"
  !link_at_end & link_may_advance() & link_faults_left > 0
==>
begin
  link_faults_left := link_faults_left - 1;
  if link_indexed then
    clean[link_rot] := false;
  end;
  advance_link();
end;

rule "link loses word lock"
  !link_at_end & pipe_count + 1 <= PIPE_DEPTH & link_faults_left > 0
==>
begin
  link_faults_left := link_faults_left - 1;
  -- only a rotation that is still being received is hit
  if link_indexed & !(link_view = 0 & link_drow = 0) then
    clean[link_rot] := false;
  end;
  if BUG = 2 & !fill_valid then
    for s: slot_t do
      if rotation[s].state = RECV & !rotation[s].bad then
        mark_bad(s);
      end;
    end;
  end;
  if fill_valid then
    mark_bad(fill);
  end;
  flush_front();
end;

-- row writer at the filter output

rule "row writer takes a row"
  pipe_count > 0
==>
var r: row_t; s: slot_t;
begin
  r := pipe[0];
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  s := r.slot;
  assert rotation[s].state != FREE "row for a retired rotation";
  rotation[s].pending := rotation[s].pending - 1;
  if r.epoch != gen | rotation[s].bad then
    -- stale or dropped: never written
  elsif !port_open | xing_count = XING_DEPTH then
    -- the whole row does not fit: lost after the link
    clean[r.rot] := false;
    if BUG != 1 then
      mark_bad(s);
    end;
    check_ready(s);
  else
    xing[xing_count] := r;
    xing_count := xing_count + 1;
    rotation[s].posted := rotation[s].posted + 1;
  end;
end;

-- memory side: write and report

rule "memory writes a row"
  port_open & xing_count > 0 & report_count < REPORT_DEPTH
==>
var r: row_t;
begin
  r := xing[0];
  for i: 0..XING_DEPTH-1 do
    if i + 1 < xing_count then
      xing[i] := xing[i+1];
    end;
  end;
  xing_count := xing_count - 1;
  undefine xing[xing_count];
  if !area[r.area].free then
    page[r.area][r.view].valid := true;
    page[r.area][r.view].rot := r.rot;
    page[r.area][r.view].corrupt := r.corrupt;
  end;
  reports[report_count].slot := r.slot;
  reports[report_count].epoch := r.epoch;
  report_count := report_count + 1;
end;

rule "sequencer takes a write report"
  report_count > 0
==>
var p: report_t;
begin
  p := reports[0];
  for i: 0..REPORT_DEPTH-1 do
    if i + 1 < report_count then
      reports[i] := reports[i+1];
    end;
  end;
  report_count := report_count - 1;
  undefine reports[report_count];
  if p.epoch = gen then
    assert rotation[p.slot].state != FREE & rotation[p.slot].posted > 0 "unexpected write report";
    rotation[p.slot].posted := rotation[p.slot].posted - 1;
    rotation[p.slot].written := rotation[p.slot].written + 1;
    check_ready(p.slot);
  end;
end;

rule "memory reset"
  mem_resets_left > 0
==>
begin
  mem_resets_left := mem_resets_left - 1;
  port_open := false;
  gen := (gen + 1) % 2;
  xing_count := 0;
  undefine xing;
  report_count := 0;
  undefine reports;
  for a: area_t do
    for v: view_t do
      undefine page[a][v];
      page[a][v].valid := false;
    end;
  end;
  -- the backprojector is held in reset and forgets its slice, and a
  -- command not yet taken is withdrawn
  for j: ring_t do
    if ring[j] = RING_BP then
      ring[j] := RING_LOST;
    elsif ring[j] = RING_NET then
      ring[j] := RING_NET_OLD;
    end;
  end;
  if command_valid then
    command_valid := false;
    undefine command;
  end;
  if bp_busy then
    bp_busy := false;
    undefine bp_command;
  end;
  for a: area_t do
    area[a].commanded := false;
  end;
  for r: rot_t do
    clean[r] := false;
  end;
  for s: slot_t do
    if rotation[s].state != FREE then
      rotation[s].posted := 0;
      if !rotation[s].bad then
        mark_bad(s);
      end;
    end;
  end;
  for a: area_t do
    if !area[a].free & !area[a].commanded then
      if rotation[area[a].owner].bad then
        free_area(a);
      end;
    end;
  end;
end;

rule "memory port reopens"
  !port_open
==>
begin
  port_open := true;
end;

-- readiness, slice commands and release

ruleset s: slot_t do
rule "rotation retires"
  rotation[s].state != FREE & rotation[s].state != READY &
  (rotation[s].bad | rotation[s].state = ISSUED) &
  rotation[s].pending = 0 & rotation[s].posted = 0 &
  !owns_area(s) & !(fill_valid & fill = s) &
  !(link_at_end & link_kept & link_slot = s)
==>
begin
  if !(rotation[s].rot = link_rot & link_indexed) then
    clean[rotation[s].rot] := false;
  end;
  for t: slot_t do
    older[s][t] := false;
    older[t][s] := false;
  end;
  undefine rotation[s];
  rotation[s].state := FREE;
end;
end;

procedure pop_ready();
begin
  for i: 0..SLOTS-2 do
    if i + 1 < ready_count then
      ready_queue[i] := ready_queue[i+1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready_queue[ready_count];
end;

rule "dropped rotation leaves the ready queue"
  ready_count > 0 & rotation[ready_queue[0]].bad
==>
begin
  rotation[ready_queue[0]].state := ISSUED;
  pop_ready();
end;

ruleset j: ring_t do
rule "sequencer commands a slice"
  ready_count > 0 & !rotation[ready_queue[0]].bad & !command_valid & ring[j] = RING_FREE
==>
var s: slot_t; d: drow_t; a: area_t;
begin
  s := ready_queue[0];
  d := rotation[s].next_row;
  a := area_of(s, d);
  assert !area[a].commanded "area commanded twice";

  -- order: every older good rotation has been commanded in full
  for t: slot_t do
    if older[t][s] & rotation[t].state != FREE then
      assert rotation[t].bad | rotation[t].state = ISSUED "rotations out of order";
    end;
  end;

  area[a].commanded := true;
  ring[j] := RING_BP;
  command_valid := true;
  command.area := a;
  command.rot := rotation[s].rot;
  command.ring := j;
  command.drow := d;
  if d = DET_ROWS-1 then
    rotation[s].next_row := DET_ROWS;
    rotation[s].state := ISSUED;
    pop_ready();
  else
    rotation[s].next_row := d + 1;
  end;
end;

rule "network releases an image slot"
  ring[j] = RING_NET | ring[j] = RING_NET_OLD
==>
begin
  ring[j] := RING_FREE;
end;

-- The sequencer frees the slots it still holds from before a memory reset a
-- fixed time after the memory side reopens. That time must cover the
-- network's release of every image announced before the reset.
rule "release guard expires"
  port_open & ring[j] = RING_LOST &
  !exists k: ring_t do ring[k] = RING_NET_OLD end
==>
begin
  ring[j] := RING_FREE;
end;
end;

-- backprojector

rule "backprojector takes a command"
  command_valid & !bp_busy
==>
begin
  check_pages(command);
  bp_busy := true;
  bp_command := command;
  command_valid := false;
  undefine command;
end;

rule "backprojector finishes a slice"
  bp_busy
==>
var a: area_t;
begin
  check_pages(bp_command);
  assert ring[bp_command.ring] = RING_BP "image slot not held";
  ring[bp_command.ring] := RING_NET;
  a := bp_command.area;
  assert !area[a].free & area[a].commanded "unexpected area done";
  free_area(a);
  bp_busy := false;
  undefine bp_command;
end;

-- checks

invariant "area owned by a retired rotation"
  forall a: area_t do
    !area[a].free -> rotation[area[a].owner].state != FREE
  end;

invariant "detector row given two areas"
  forall a: area_t do forall b: area_t do
    (a != b & !area[a].free & !area[b].free) ->
      !(area[a].owner = area[b].owner & area[a].drow = area[b].drow)
  end end;

invariant "good rotation without all its areas"
  forall s: slot_t do
    (rotation[s].state != FREE & !rotation[s].bad & rotation[s].state != ISSUED) ->
      forall d: drow_t do
        d >= rotation[s].next_row -> exists a: area_t do
          !area[a].free & area[a].owner = s & area[a].drow = d
        end
      end
  end;

invariant "dropped rotation keeps an idle area"
  forall a: area_t do
    (!area[a].free & rotation[area[a].owner].bad) -> area[a].commanded
  end;

-- Leaks are checked by exact accounting: every count the sequencer keeps
-- equals what is really in flight, so a rotation whose work is gone always
-- reaches its retire rule, and every held area or image slot has a holder.

function rows_held(s: slot_t): 0..DET_ROWS*VIEWS;
var n: 0..DET_ROWS*VIEWS;
begin
  n := 0;
  if front_valid then
    if front_row.slot = s then
      n := n + 1;
    end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function rows_posted(s: slot_t): 0..DET_ROWS*VIEWS;
var n: 0..DET_ROWS*VIEWS;
begin
  n := 0;
  for i: 0..XING_DEPTH-1 do
    if i < xing_count then
      if xing[i].slot = s & xing[i].epoch = gen then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..REPORT_DEPTH-1 do
    if i < report_count then
      if reports[i].slot = s & reports[i].epoch = gen then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "pending count differs from rows in the front end and filter"
  forall s: slot_t do
    rotation[s].state != FREE -> rotation[s].pending = rows_held(s)
  end;

invariant "posted count differs from rows in the crossing and reports"
  forall s: slot_t do
    rotation[s].state != FREE -> rotation[s].posted = rows_posted(s)
  end;

invariant "commanded area without a command"
  forall a: area_t do
    area[a].commanded ->
      ((command_valid & command.area = a) | (bp_busy & bp_command.area = a))
  end;

invariant "image slot held by nobody"
  forall j: ring_t do
    ring[j] = RING_BP ->
      ((command_valid & command.ring = j) | (bp_busy & bp_command.ring = j))
  end;

invariant "retired rotation still queued"
  forall i: 0..SLOTS-1 do
    i < ready_count -> rotation[ready_queue[i]].state = READY
  end;
