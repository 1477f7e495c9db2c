-- Memory unit ordering: row reports, image ENDs, segment responses and resets

const
  XING: 2;
  DESC: 3;
  RSP: 2;
  WORDS: 2;
  SEQS: 2;
  GENS: 2;
  RESETS: 1;
  -- the row writer always runs, beside the packer or the loader
  IMAGES: 1;
  SEGMENTS: 0;
  -- planted bug for the bad target: 1 a report or END is passed while the
  -- controller is still carrying out the burst in front of it
  BUG: 0;

type
  gen_t: 0..GENS-1;
  seq_t: 0..SEQS-1;
  index_t: 0..WORDS-1;
  writer_t: enum { ROW, IMAGE };
  kind_t: enum { START, DATA, LAST, IMAGE_END };

  -- a write stream entry, whose words carry their own place as a ghost
  entry_t: record
    kind: kind_t;
    gen: gen_t;
    seq: seq_t;
    index: index_t;
  end;

  entry_queue_t: record
    count: 0..XING;
    item: array [0..XING-1] of entry_t;
  end;

  tag_t: record
    gen: gen_t;
    seq: seq_t;
  end;

  tag_queue_t: record
    count: 0..2*SEQS;
    item: array [0..2*SEQS-1] of tag_t;
  end;

  -- a staged burst of one word, or a note (row report or image END)
  desc_t: record
    note: boolean;
    gen: gen_t;
    seq: seq_t;
    index: index_t;
    word: entry_t;
  end;

  stage_t: record
    started: boolean;
    gen: gen_t;
    seq: seq_t;
    index: index_t;
    count: 0..DESC;
    desc: array [0..DESC-1] of desc_t;
  end;

  response_t: record
    kind: kind_t;
    gen: gen_t;
    seq: seq_t;
    index: index_t;
  end;

  response_queue_t: record
    count: 0..RSP;
    item: array [0..RSP-1] of response_t;
  end;

  tag_xing_t: record
    count: 0..XING;
    item: array [0..XING-1] of tag_t;
  end;

var
  -- crossings, each reset as one unit
  port_open: boolean;
  write_xing: array [writer_t] of entry_queue_t;
  report_xing: tag_xing_t;
  request_xing: tag_xing_t;
  response_xing: response_queue_t;

  -- processing side
  gen: gen_t;
  row_busy: boolean;
  row_gen: gen_t;
  row_seq: seq_t;
  row_next: index_t;
  rows_posted: 0..SEQS;
  row_oldest: seq_t;
  packer_busy: boolean;
  packer_seq: seq_t;
  packer_step: 0..2*WORDS;
  images_posted: 0..SEQS;
  image_oldest: seq_t;
  loader_posted: 0..SEQS;
  loader_oldest: seq_t;
  loader_in_response: boolean;
  loader_index: index_t;

  -- memory side
  mem_held: boolean;
  stage: array [writer_t] of stage_t;
  busy: boolean;
  access_writer: writer_t;
  access: desc_t;
  dma_busy: boolean;
  dma_gen: gen_t;
  dma_seq: seq_t;
  dma_index: index_t;
  response_buffer: response_queue_t;

  -- resets
  resets_left: 0..RESETS;
  memory_reset_seen: boolean;

  -- ghost: SDRAM contents of each row and image, and what the unit owes
  -- at its ports in order
  row_written: array [gen_t] of array [seq_t] of array [index_t] of boolean;
  image_written: array [gen_t] of array [seq_t] of array [index_t] of boolean;
  rows_owed: tag_queue_t;
  images_owed: tag_queue_t;
  responses_owed: tag_queue_t;
  owed_started: boolean;
  owed_index: index_t;

-- queues

procedure entry_push(var q: entry_queue_t; e: entry_t);
begin
  assert q.count < XING "entry queue overflow";
  q.item[q.count] := e;
  q.count := q.count + 1;
end;

procedure entry_pop(var q: entry_queue_t);
begin
  for i: 0..XING-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure entry_clear(var q: entry_queue_t);
begin
  q.count := 0;
  undefine q.item;
end;

procedure xing_push(var q: tag_xing_t; t: tag_t);
begin
  assert q.count < XING "crossing overflow";
  q.item[q.count] := t;
  q.count := q.count + 1;
end;

procedure xing_pop(var q: tag_xing_t);
begin
  for i: 0..XING-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure xing_clear(var q: tag_xing_t);
begin
  q.count := 0;
  undefine q.item;
end;

procedure response_push(var q: response_queue_t; r: response_t);
begin
  assert q.count < RSP "response queue overflow";
  q.item[q.count] := r;
  q.count := q.count + 1;
end;

procedure response_pop(var q: response_queue_t);
begin
  for i: 0..RSP-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure response_clear(var q: response_queue_t);
begin
  q.count := 0;
  undefine q.item;
end;

procedure tag_push(var q: tag_queue_t; g: gen_t; s: seq_t);
begin
  assert q.count < 2*SEQS "ghost queue overflow";
  q.item[q.count].gen := g;
  q.item[q.count].seq := s;
  q.count := q.count + 1;
end;

procedure tag_pop(var q: tag_queue_t);
begin
  for i: 0..2*SEQS-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure tag_clear(var q: tag_queue_t);
begin
  q.count := 0;
  undefine q.item;
end;

procedure desc_push(var s: stage_t; d: desc_t);
begin
  assert s.count < DESC "descriptor queue overflow";
  s.desc[s.count] := d;
  s.count := s.count + 1;
end;

procedure desc_pop(var s: stage_t);
begin
  for i: 0..DESC-2 do
    if i + 1 < s.count then
      s.desc[i] := s.desc[i + 1];
    end;
  end;
  s.count := s.count - 1;
  undefine s.desc[s.count];
end;

procedure stage_clear(var s: stage_t);
begin
  s.started := false;
  undefine s.gen;
  undefine s.seq;
  undefine s.index;
  s.count := 0;
  undefine s.desc;
end;

-- resets

procedure close_crossings();
begin
  port_open := false;
  for w: writer_t do
    entry_clear(write_xing[w]);
  end;
  xing_clear(report_xing);
  xing_clear(request_xing);
  response_clear(response_xing);
  gen := (gen + 1) % GENS;
  rows_posted := 0;
  row_oldest := 0;
  images_posted := 0;
  image_oldest := 0;
  packer_busy := false;
  undefine packer_seq;
  packer_step := 0;
  loader_posted := 0;
  loader_oldest := 0;
  loader_in_response := false;
  undefine loader_index;
end;

startstate
begin
  port_open := true;
  for w: writer_t do
    entry_clear(write_xing[w]);
    stage_clear(stage[w]);
  end;
  xing_clear(report_xing);
  xing_clear(request_xing);
  response_clear(response_xing);
  gen := 0;
  row_busy := false;
  undefine row_gen;
  undefine row_seq;
  undefine row_next;
  rows_posted := 0;
  row_oldest := 0;
  packer_busy := false;
  undefine packer_seq;
  packer_step := 0;
  images_posted := 0;
  image_oldest := 0;
  loader_posted := 0;
  loader_oldest := 0;
  loader_in_response := false;
  undefine loader_index;
  mem_held := false;
  busy := false;
  undefine access_writer;
  undefine access;
  dma_busy := false;
  undefine dma_gen;
  undefine dma_seq;
  undefine dma_index;
  response_clear(response_buffer);
  resets_left := RESETS;
  memory_reset_seen := false;
  for g: gen_t do for s: seq_t do for i: index_t do
    row_written[g][s][i] := false;
    image_written[g][s][i] := false;
  end end end;
  tag_clear(rows_owed);
  tag_clear(images_owed);
  tag_clear(responses_owed);
  owed_started := false;
  undefine owed_index;
end;

-- row writer and sequencer

rule "row writer sends a START"
  port_open & !row_busy & rows_posted < SEQS & write_xing[ROW].count < XING
==>
var e: entry_t;
begin
  row_busy := true;
  row_gen := gen;
  row_seq := (row_oldest + rows_posted) % SEQS;
  row_next := 0;
  rows_posted := rows_posted + 1;
  for i: index_t do
    row_written[row_gen][row_seq][i] := false;
  end;
  e.kind := START;
  e.gen := row_gen;
  e.seq := row_seq;
  undefine e.index;
  entry_push(write_xing[ROW], e);
end;

-- a row cut by a memory reset keeps going after the port reopens, which is
-- the harder case for the memory side
rule "row writer sends a word"
  port_open & row_busy & write_xing[ROW].count < XING
==>
var e: entry_t;
begin
  e.kind := row_next = WORDS-1 ? LAST : DATA;
  e.gen := row_gen;
  e.seq := row_seq;
  e.index := row_next;
  entry_push(write_xing[ROW], e);
  if row_next = WORDS-1 then
    row_busy := false;
      undefine row_gen;
    undefine row_seq;
    undefine row_next;
  else
    row_next := row_next + 1;
  end;
end;

rule "sequencer takes a report"
  port_open & report_xing.count > 0
==>
var t: tag_t;
begin
  t := report_xing.item[0];
  xing_pop(report_xing);
  if t.gen = gen then
    assert rows_posted > 0 "report for a row never sent";
    assert t.seq = row_oldest "reports out of order";
    row_oldest := (row_oldest + 1) % SEQS;
    rows_posted := rows_posted - 1;
  else
    -- ignored by its generation, and only a processing reset may leave one
    assert !memory_reset_seen "report from before a memory reset";
  end;
end;

-- packer: one-word bursts, each with its START, then the END

rule "packer sends an entry"
  IMAGES = 1 & port_open & write_xing[IMAGE].count < XING &
  (packer_busy | images_posted < SEQS)
==>
var e: entry_t;
begin
  if !packer_busy then
    packer_busy := true;
    packer_seq := (image_oldest + images_posted) % SEQS;
    packer_step := 0;
    images_posted := images_posted + 1;
    for i: index_t do
      image_written[gen][packer_seq][i] := false;
    end;
  end;
  e.gen := gen;
  e.seq := packer_seq;
  if packer_step = 2*WORDS then
    e.kind := IMAGE_END;
    undefine e.index;
    packer_busy := false;
    undefine packer_seq;
    packer_step := 0;
  else
    e.kind := packer_step % 2 = 0 ? START : LAST;
    e.index := packer_step / 2;
    packer_step := packer_step + 1;
  end;
  entry_push(write_xing[IMAGE], e);
end;

-- loader

rule "loader sends a segment request"
  SEGMENTS = 1 & port_open & loader_posted < SEQS & request_xing.count < XING
==>
var t: tag_t;
begin
  t.gen := gen;
  t.seq := (loader_oldest + loader_posted) % SEQS;
  loader_posted := loader_posted + 1;
  xing_push(request_xing, t);
end;

rule "loader takes a response entry"
  port_open & response_xing.count > 0
==>
var r: response_t;
begin
  r := response_xing.item[0];
  response_pop(response_xing);
  if r.gen != gen then
    -- dropped by its generation, and only a processing reset may leave one
    assert !memory_reset_seen "response from before a memory reset";
    assert !loader_in_response "stale entry inside a response";
  elsif !loader_in_response then
    assert r.kind = START "response word without its START";
    assert loader_posted > 0 "response without a request";
    assert r.seq = loader_oldest "responses out of order";
    loader_in_response := true;
    loader_index := 0;
  else
    assert r.kind != START "START inside a response";
    assert r.seq = loader_oldest & r.index = loader_index "response words out of order";
    assert (r.kind = LAST) = (r.index = WORDS-1) "LAST on the wrong word";
    if r.kind = LAST then
      loader_in_response := false;
      undefine loader_index;
      loader_oldest := (loader_oldest + 1) % SEQS;
      loader_posted := loader_posted - 1;
    else
      loader_index := loader_index + 1;
    end;
  end;
end;

-- write staging, as mem_wr_stage: room is kept for a burst and a note

ruleset w: writer_t do
rule "stage takes an entry"
  port_open & !mem_held & write_xing[w].count > 0 & stage[w].count + 2 <= DESC
==>
var e: entry_t; d: desc_t;
begin
  e := write_xing[w].item[0];
  entry_pop(write_xing[w]);
  switch e.kind
  case START:
    stage[w].started := true;
    stage[w].gen := e.gen;
    stage[w].seq := e.seq;
    if w = ROW then
      stage[w].index := 0;
    else
      stage[w].index := e.index;
    end;
  case DATA, LAST:
    -- a word without a START is dropped
    if stage[w].started then
      d.note := false;
      d.gen := stage[w].gen;
      d.seq := stage[w].seq;
      d.index := stage[w].index;
      d.word := e;
      desc_push(stage[w], d);
      if e.kind = LAST then
        if w = ROW then
          d.note := true;
          undefine d.index;
          undefine d.word;
          desc_push(stage[w], d);
          tag_push(rows_owed, d.gen, d.seq);
        end;
        stage[w].started := false;
        undefine stage[w].gen;
        undefine stage[w].seq;
        undefine stage[w].index;
      else
        stage[w].index := stage[w].index + 1;
      end;
    end;
  case IMAGE_END:
    assert w = IMAGE "END on the row stream";
    stage[w].started := false;
    undefine stage[w].gen;
    undefine stage[w].seq;
    undefine stage[w].index;
    d.note := true;
    d.gen := e.gen;
    d.seq := e.seq;
    undefine d.index;
    undefine d.word;
    desc_push(stage[w], d);
    tag_push(images_owed, e.gen, e.seq);
  end;
end;

-- arbiter and controller: the order between clients is free

rule "controller takes a burst"
  !mem_held & !busy & stage[w].count > 0 & !stage[w].desc[0].note
==>
begin
  busy := true;
  access_writer := w;
  access := stage[w].desc[0];
  desc_pop(stage[w]);
end;

rule "note is passed on"
  !mem_held & stage[w].count > 0 & stage[w].desc[0].note &
  (!busy | BUG = 1) &
  (w = IMAGE | !port_open | report_xing.count < XING)
==>
var d: desc_t; t: tag_t;
begin
  d := stage[w].desc[0];
  desc_pop(stage[w]);
  if w = ROW then
    assert rows_owed.count > 0 "report with no row behind it";
    assert rows_owed.item[0].gen = d.gen & rows_owed.item[0].seq = d.seq "reports out of order at the port";
    tag_pop(rows_owed);
    for i: index_t do
      assert row_written[d.gen][d.seq][i] "report before the row is in SDRAM";
    end;
    -- rep_valid has no ready, and a closed crossing loses it
    if port_open then
      t.gen := d.gen;
      t.seq := d.seq;
      xing_push(report_xing, t);
    end;
  else
    assert images_owed.count > 0 "END with no image behind it";
    assert images_owed.item[0].gen = d.gen & images_owed.item[0].seq = d.seq "ENDs out of order at the port";
    tag_pop(images_owed);
    for i: index_t do
      assert image_written[d.gen][d.seq][i] "END before the image is in SDRAM";
    end;
    -- imgdone stays on mem_clk and goes straight to the network unit
    if d.gen = gen then
      assert images_posted > 0 & d.seq = image_oldest "END for an image not expected";
      image_oldest := (image_oldest + 1) % SEQS;
      images_posted := images_posted - 1;
    else
      assert !memory_reset_seen "END from before a memory reset";
    end;
  end;
end;
end;

rule "controller writes the burst"
  !mem_held & busy
==>
begin
  assert access.word.gen = access.gen & access.word.seq = access.seq &
         access.word.index = access.index "word written to the wrong place";
  if access_writer = ROW then
    row_written[access.gen][access.seq][access.index] := true;
  else
    image_written[access.gen][access.seq][access.index] := true;
  end;
  busy := false;
  undefine access_writer;
  undefine access;
end;

-- segment DMA: one request at a time, one word per access, a START ahead of
-- the first, and only when the response buffer has room for what it returns

rule "segment DMA takes a request"
  port_open & !mem_held & !dma_busy & request_xing.count > 0
==>
begin
  dma_busy := true;
  dma_gen := request_xing.item[0].gen;
  dma_seq := request_xing.item[0].seq;
  dma_index := 0;
  xing_pop(request_xing);
  tag_push(responses_owed, dma_gen, dma_seq);
end;

rule "controller reads a segment word"
  !mem_held & !busy & dma_busy &
  response_buffer.count + (dma_index = 0 ? 2 : 1) <= RSP
==>
var r: response_t;
begin
  r.gen := dma_gen;
  r.seq := dma_seq;
  if dma_index = 0 then
    r.kind := START;
    undefine r.index;
    response_push(response_buffer, r);
  end;
  r.kind := dma_index = WORDS-1 ? LAST : DATA;
  r.index := dma_index;
  response_push(response_buffer, r);
  if dma_index = WORDS-1 then
    dma_busy := false;
    undefine dma_gen;
    undefine dma_seq;
    undefine dma_index;
  else
    dma_index := dma_index + 1;
  end;
end;

rule "response entry leaves the unit"
  port_open & !mem_held & response_buffer.count > 0 & response_xing.count < RSP
==>
var r: response_t;
begin
  r := response_buffer.item[0];
  response_pop(response_buffer);
  assert responses_owed.count > 0 "response with no request behind it";
  assert r.gen = responses_owed.item[0].gen & r.seq = responses_owed.item[0].seq
         "responses out of order at the port";
  if !owed_started then
    assert r.kind = START "response does not begin with its START";
    owed_started := true;
    owed_index := 0;
  else
    assert r.kind != START "START inside a response at the port";
    assert r.index = owed_index "response words out of order at the port";
    if r.kind = LAST then
      owed_started := false;
      undefine owed_index;
      tag_pop(responses_owed);
    else
      owed_index := owed_index + 1;
    end;
  end;
  response_push(response_xing, r);
end;

-- resets, each once at any point

rule "memory reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  memory_reset_seen := true;
  mem_held := true;
  for w: writer_t do
    stage_clear(stage[w]);
  end;
  -- a burst cut off runs on with DQM high and writes nothing more
  busy := false;
  undefine access_writer;
  undefine access;
  dma_busy := false;
  undefine dma_gen;
  undefine dma_seq;
  undefine dma_index;
  response_clear(response_buffer);
  tag_clear(rows_owed);
  tag_clear(images_owed);
  tag_clear(responses_owed);
  owed_started := false;
  undefine owed_index;
  close_crossings();
end;

rule "processing reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  row_busy := false;
  undefine row_gen;
  undefine row_seq;
  undefine row_next;
  close_crossings();
end;

rule "crossings reopen"
  !port_open
==>
begin
  port_open := true;
  mem_held := false;
end;

-- progress: from every state the clients can be brought to rest with
-- nothing owed, which a stuck credit or a lost note would prevent

liveness "a posted row is never reported"
  rows_posted = 0 & rows_owed.count = 0;

liveness "an image END is never passed on"
  images_posted = 0 & images_owed.count = 0;

liveness "a segment request is never answered"
  loader_posted = 0 & responses_owed.count = 0;
