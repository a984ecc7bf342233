-- Two partitions of one lane each. A lane's credits, receive buffer and
-- stores are its own, so two lanes of one partition collide only on the
-- transmitter queue and the up link credits. make model therefore also runs
-- this model with PARTS 1 and LANES_PER 2. Two partitions of two lanes
-- ran past ten minutes.
--
-- Left out: link and credit wire delays (a flit or a credit pulse takes
-- effect in the step that sends it), pointer fetch and AXI errors (the
-- coalescer model has them), mask tiles and A segments of more than one
-- flit, result rows of more than one flit, and the AXI write channel.

const
  PARTS: 2;
  LANES_PER: 1;
  LANE_COUNT: 2;         -- PARTS * LANES_PER

  RX_FLITS: 2;           -- receive buffer and its credits
  BFIFO_DEPTH: 2;        -- B FIFO elements and its credits
  LIST_BUFFERS: 2;       -- mask and A buffers, and their credits
  UP_CREDITS: 2;         -- per partition and class
  LENGTH_DEPTH: 2;       -- B-row length FIFO, bounds rows in flight
  TX_BEATS: 2;           -- transmitter beat queue
  READS: 2;              -- outstanding reads
  FETCHES: 2;            -- coalescer fetch table
  SEGMENTS: 3;           -- A segments of a lane's row, one element each
  SLOTS: 2;              -- elements per beat, one per flit
  B_ROWS: 2;
  ELEMENTS: 4;           -- B element array
  BEATS: 2;              -- B element beats

type
  Part: 0..PARTS-1;
  Lane: 0..LANE_COUNT-1;
  Row: 0..B_ROWS-1;
  Element: 0..ELEMENTS-1;
  Beat: 0..BEATS-1;
  Slot: 0..SLOTS-1;
  Segment: 0..SEGMENTS-1;
  Position: 0..ELEMENTS;
  Fetch: 0..FETCHES-1;

  ReadKind: enum { READ_MASK, READ_A, READ_B, READ_EMPTY };
  LaneSet: array[Lane] of boolean;

  -- an issued read and the beat it returns
  Read: record
    kind: ReadKind;
    lane: Lane;          -- mask and A
    segment: Segment;    -- A
    row: Row;            -- B and empty
    beat: Beat;          -- B
    dest: LaneSet;
  end;

  FlitKind: enum { FLIT_MASK_LAST, FLIT_A, FLIT_A_LAST, FLIT_B };
  Flit: record
    kind: FlitKind;
    valid: boolean;
    element: Element;    -- B
    column: Row;         -- A
    last: boolean;
  end;

  BufferState: enum { FREE, FULL };
  ABuffer: record
    state: BufferState;
    column: Row;
    last: boolean;
  end;

  Request: record
    lane: Lane;
    row: Row;
  end;

  FetchEntry: record
    valid: boolean;
    row: Row;
    next: array[Lane] of Beat;   -- next beat of each destination
    started: boolean;
    dest: LaneSet;
  end;

  LaneState: record
    -- receiver
    rx: array[0..RX_FLITS-1] of Flit;
    rx_count: 0..RX_FLITS;
    received: 0..SEGMENTS;       -- B rows completed at the receiver
    row_count: Position;         -- elements of the current B row so far
    -- stores
    mask: array[0..LIST_BUFFERS-1] of BufferState;
    mask_write: 0..LIST_BUFFERS-1;
    a: array[0..LIST_BUFFERS-1] of ABuffer;
    a_write: 0..LIST_BUFFERS-1;
    a_read: 0..LIST_BUFFERS-1;
    bfifo: array[0..BFIFO_DEPTH-1] of Element;
    b_count: 0..BFIFO_DEPTH;
    length: array[0..LENGTH_DEPTH-1] of Position;
    length_count: 0..LENGTH_DEPTH;
    -- walker and merge
    walked: 0..SEGMENTS;         -- B rows requested
    walk_done: boolean;
    merged: 0..SEGMENTS;         -- passes finished
    taken: Position;             -- elements taken in this pass
    lane_done: boolean;
  end;

  TopLane: record
    rx_credit: 0..RX_FLITS;
    b_credit: 0..BFIFO_DEPTH;
    mask_credit: 0..LIST_BUFFERS;
    a_credit: 0..LIST_BUFFERS;
    mask_issued: boolean;
    segments_issued: 0..SEGMENTS;
    fetches: array[0..LENGTH_DEPTH-1] of Fetch;  -- this lane's fetches in order
    fetch_count: 0..LENGTH_DEPTH;
    results: 0..1;
  end;

  TopPart: record
    tx: array[0..TX_BEATS-1] of Read;
    tx_count: 0..TX_BEATS;
    tx_slot: 0..SLOTS;           -- next slot of the head beat
    up_credit_request: 0..UP_CREDITS;
    up_credit_result: 0..UP_CREDITS;
    requests: array[0..UP_CREDITS-1] of Request;
    request_count: 0..UP_CREDITS;
    result_lanes: array[0..UP_CREDITS-1] of Lane;
    result_count: 0..UP_CREDITS;
  end;

var
  lanes: array[Lane] of LaneState;
  top: array[Lane] of TopLane;
  parts: array[Part] of TopPart;
  reads: array[0..READS-1] of Read;
  read_count: 0..READS;
  fetch: array[Fetch] of FetchEntry;

-- JOB TABLES

-- row pointers: row 0 is empty, row 1 holds elements 1 to 3
function pointer(r: 0..B_ROWS): Position;
begin
  if r = 0 then return 1; endif;
  if r = 1 then return 1; endif;
  return 4;
end;

function row_length(r: Row): Position;
begin
  return pointer(r + 1) - pointer(r);
end;

function first_beat(r: Row): Beat;
begin
  return pointer(r) / SLOTS;
end;

function last_beat(r: Row): Beat;
begin
  return (pointer(r + 1) - 1) / SLOTS;
end;

function in_row(r: Row; n: 0..BEATS*SLOTS): boolean;
begin
  return n >= pointer(r) & n < pointer(r + 1);
end;

function beat_elements(r: Row; b: Beat): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if in_row(r, b * SLOTS + s) then count := count + 1; endif;
  end;
  return count;
end;

-- A rows: lane 0 asks for rows 1, 0, 0 and lane 1 for 0, 1, 1
function a_column(l: Lane; s: Segment): Row;
begin
  if l % 2 = 0 then
    if s = 0 then return 1; else return 0; endif;
  else
    if s = 0 then return 0; else return 1; endif;
  endif;
end;

function part_of(l: Lane): Part;
begin
  return l / LANES_PER;
end;

-- QUEUE HELPERS

procedure pop_read();
begin
  for i := 0 to READS - 2 do
    if i + 1 < read_count then reads[i] := reads[i + 1]; endif;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

procedure push_read(r: Read);
begin
  assert read_count < READS "read queue overflow";
  reads[read_count] := r;
  read_count := read_count + 1;
end;

procedure clear_read(var r: Read);
begin
  undefine r;
  for l: Lane do r.dest[l] := false; end;
end;

procedure pop_tx(p: Part);
begin
  for i := 0 to TX_BEATS - 2 do
    if i + 1 < parts[p].tx_count then parts[p].tx[i] := parts[p].tx[i + 1]; endif;
  end;
  parts[p].tx_count := parts[p].tx_count - 1;
  undefine parts[p].tx[parts[p].tx_count];
  parts[p].tx_slot := 0;
end;

procedure pop_rx(l: Lane);
begin
  for i := 0 to RX_FLITS - 2 do
    if i + 1 < lanes[l].rx_count then lanes[l].rx[i] := lanes[l].rx[i + 1]; endif;
  end;
  lanes[l].rx_count := lanes[l].rx_count - 1;
  undefine lanes[l].rx[lanes[l].rx_count];
end;

-- the lane's oldest fetch is at the head of its list
function lane_head(l: Lane; f: Fetch): boolean;
begin
  return top[l].fetch_count > 0 & top[l].fetches[0] = f;
end;

-- a destination that takes the fetch's next beat now
function ready_for(f: Fetch; l: Lane): boolean;
begin
  return fetch[f].dest[l] & lane_head(l, f) &
         top[l].b_credit >= beat_elements(fetch[f].row, fetch[f].next[l]);
end;

procedure leave_fetch(f: Fetch; l: Lane);
begin
  assert lane_head(l, f) "fetch left out of lane order";
  for i := 0 to LENGTH_DEPTH - 2 do
    if i + 1 < top[l].fetch_count then top[l].fetches[i] := top[l].fetches[i + 1]; endif;
  end;
  top[l].fetch_count := top[l].fetch_count - 1;
  undefine top[l].fetches[top[l].fetch_count];
  fetch[f].dest[l] := false;
  undefine fetch[f].next[l];
  if !(exists k: Lane do fetch[f].dest[k] end) then
    undefine fetch[f];
    fetch[f].valid := false;
  endif;
end;

-- CREDIT ACCOUNTING

-- B FIFO space reserved by reads, beats and flits still on their way
function b_in_flight(l: Lane): 0..ELEMENTS * 4;
var count: 0..ELEMENTS * 4;
begin
  count := 0;
  for i := 0 to READS - 1 do
    if i < read_count then
      if reads[i].kind = READ_B & reads[i].dest[l] then
        count := count + beat_elements(reads[i].row, reads[i].beat);
      endif;
    endif;
  end;
  for i := 0 to TX_BEATS - 1 do
    if i < parts[part_of(l)].tx_count then
      if parts[part_of(l)].tx[i].kind = READ_B & parts[part_of(l)].tx[i].dest[l] then
        count := count + beat_elements(parts[part_of(l)].tx[i].row, parts[part_of(l)].tx[i].beat);
      endif;
    endif;
  end;
  for i := 0 to RX_FLITS - 1 do
    if i < lanes[l].rx_count then
      if lanes[l].rx[i].kind = FLIT_B & lanes[l].rx[i].valid then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

-- the head beat's flits already sent to this lane
function b_sent(l: Lane): 0..SLOTS;
var count: 0..SLOTS;
    p: Part;
begin
  count := 0;
  p := part_of(l);
  if parts[p].tx_count > 0 then
    if parts[p].tx[0].kind = READ_B & parts[p].tx[0].dest[l] &
       forall k: Lane do k >= l | !parts[p].tx[0].dest[k] end then
      for s: Slot do
        if s < parts[p].tx_slot & in_row(parts[p].tx[0].row, parts[p].tx[0].beat * SLOTS + s) then
          count := count + 1;
        endif;
      end;
    endif;
  endif;
  return count;
end;

-- list chunks held by the top, the link or the receiver
function chunks_in_flight(l: Lane; k: ReadKind): 0..READS + TX_BEATS + RX_FLITS;
var count: 0..READS + TX_BEATS + RX_FLITS;
begin
  count := 0;
  for i := 0 to READS - 1 do
    if i < read_count then
      if reads[i].kind = k & reads[i].lane = l then count := count + 1; endif;
    endif;
  end;
  for i := 0 to TX_BEATS - 1 do
    if i < parts[part_of(l)].tx_count then
      if parts[part_of(l)].tx[i].kind = k & parts[part_of(l)].tx[i].dest[l] then
        count := count + 1;
      endif;
    endif;
  end;
  for i := 0 to RX_FLITS - 1 do
    if i < lanes[l].rx_count then
      if (k = READ_MASK & lanes[l].rx[i].kind = FLIT_MASK_LAST) |
         (k = READ_A & (lanes[l].rx[i].kind = FLIT_A | lanes[l].rx[i].kind = FLIT_A_LAST)) then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function mask_held(l: Lane): 0..LIST_BUFFERS;
var count: 0..LIST_BUFFERS;
begin
  count := 0;
  for i := 0 to LIST_BUFFERS - 1 do
    if lanes[l].mask[i] = FULL then count := count + 1; endif;
  end;
  return count;
end;

function a_held(l: Lane): 0..LIST_BUFFERS;
var count: 0..LIST_BUFFERS;
begin
  count := 0;
  for i := 0 to LIST_BUFFERS - 1 do
    if lanes[l].a[i].state = FULL then count := count + 1; endif;
  end;
  return count;
end;

procedure return_credit_rx(l: Lane);
begin
  assert top[l].rx_credit < RX_FLITS "receive credit above its initial count";
  top[l].rx_credit := top[l].rx_credit + 1;
end;

procedure return_credit_b(l: Lane);
begin
  assert top[l].b_credit < BFIFO_DEPTH "B FIFO credit above its initial count";
  top[l].b_credit := top[l].b_credit + 1;
end;

-- JOB SEQUENCER

ruleset l: Lane do
  rule "issue mask tile"
    !top[l].mask_issued & top[l].mask_credit > 0 & read_count < READS
  ==>
  var r: Read;
  begin
    clear_read(r);
    r.kind := READ_MASK;
    r.lane := l;
    r.dest[l] := true;
    top[l].mask_credit := top[l].mask_credit - 1;
    top[l].mask_issued := true;
    push_read(r);
  end;

  rule "issue A segment"
    top[l].mask_issued & top[l].segments_issued < SEGMENTS &
    top[l].a_credit > 0 & read_count < READS
  ==>
  var r: Read;
  begin
    clear_read(r);
    r.kind := READ_A;
    r.lane := l;
    r.segment := top[l].segments_issued;
    r.dest[l] := true;
    top[l].a_credit := top[l].a_credit - 1;
    top[l].segments_issued := top[l].segments_issued + 1;
    push_read(r);
  end;
end;

-- B-ROW COALESCER

-- A request may take a fetch of its own even where it could join one, so
-- both outcomes of the join rule are explored.
ruleset p: Part do
  -- the head request creates a fetch of its own
  rule "request to new fetch"
    parts[p].request_count > 0 & exists f: Fetch do !fetch[f].valid end
  ==>
  var q: Request;
      free: Fetch;
  begin
    q := parts[p].requests[0];
    assert top[q.lane].fetch_count < LENGTH_DEPTH "lane fetch list overflow";
    for f: Fetch do
      if !fetch[f].valid then free := f; endif;
    end;
    fetch[free].valid := true;
    fetch[free].row := q.row;
    fetch[free].started := false;
    for l: Lane do fetch[free].dest[l] := false; end;
    fetch[free].dest[q.lane] := true;
    fetch[free].next[q.lane] := first_beat(q.row);
    top[q.lane].fetches[top[q.lane].fetch_count] := free;
    top[q.lane].fetch_count := top[q.lane].fetch_count + 1;

    for i := 0 to UP_CREDITS - 2 do
      if i + 1 < parts[p].request_count then parts[p].requests[i] := parts[p].requests[i + 1]; endif;
    end;
    parts[p].request_count := parts[p].request_count - 1;
    undefine parts[p].requests[parts[p].request_count];
    parts[p].up_credit_request := parts[p].up_credit_request + 1;
  end;

end;

-- the head request joins a fetch of the same row that has not started
ruleset p: Part; f: Fetch do
    rule "request joins fetch"
      parts[p].request_count > 0 &
      fetch[f].valid & !fetch[f].started &
      fetch[f].row = parts[p].requests[0].row &
      !fetch[f].dest[parts[p].requests[0].lane] &
      top[parts[p].requests[0].lane].b_credit >= beat_elements(fetch[f].row, first_beat(fetch[f].row)) &
      forall l: Lane do
        !fetch[f].dest[l] | top[l].b_credit >= beat_elements(fetch[f].row, first_beat(fetch[f].row))
      end
    ==>
    var q: Request;
    begin
      q := parts[p].requests[0];
      assert top[q.lane].fetch_count < LENGTH_DEPTH "lane fetch list overflow";
      fetch[f].dest[q.lane] := true;
      fetch[f].next[q.lane] := first_beat(fetch[f].row);
      top[q.lane].fetches[top[q.lane].fetch_count] := f;
      top[q.lane].fetch_count := top[q.lane].fetch_count + 1;

      for i := 0 to UP_CREDITS - 2 do
        if i + 1 < parts[p].request_count then parts[p].requests[i] := parts[p].requests[i + 1]; endif;
      end;
      parts[p].request_count := parts[p].request_count - 1;
      undefine parts[p].requests[parts[p].request_count];
      parts[p].up_credit_request := parts[p].up_credit_request + 1;
    end;
end;

-- READ ISSUE

-- A beat is read for every destination that has the fetch at the head of
-- its order, room for the beat and this beat next. A destination without
-- room stays in the fetch and gets its own read of the beat later, so a
-- slow lane never holds the others.
ruleset f: Fetch; leader: Lane do
  rule "issue B beat"
    fetch[f].valid & read_count < READS & ready_for(f, leader)
  ==>
  var r: Read;
      b: Beat;
  begin
    clear_read(r);
    r.row := fetch[f].row;
    b := fetch[f].next[leader];
    for l: Lane do
      if ready_for(f, l) then
        if fetch[f].next[l] = b then r.dest[l] := true; endif;
      endif;
    end;
    if row_length(r.row) = 0 then
      r.kind := READ_EMPTY;
    else
      r.kind := READ_B;
      r.beat := b;
    endif;
    push_read(r);
    fetch[f].started := true;

    for l: Lane do
      if r.dest[l] then
        top[l].b_credit := top[l].b_credit - beat_elements(r.row, b);
        if b = last_beat(r.row) then
          leave_fetch(f, l);
        else
          fetch[f].next[l] := b + 1;
        endif;
      endif;
    end;
  end;
end;

-- R CHANNEL

-- Beats return in issue order, and one is routed to every destination
-- transmitter at once. An empty row has no read and passes in its place.
rule "route beat"
  read_count > 0 &
  forall p: Part do
    parts[p].tx_count < TX_BEATS |
    !(exists l: Lane do reads[0].dest[l] & part_of(l) = p end)
  end
==>
var r: Read;
begin
  for p: Part do
    if exists l: Lane do reads[0].dest[l] & part_of(l) = p end then
      r := reads[0];
      for l: Lane do
        if part_of(l) != p then r.dest[l] := false; endif;
      end;
      parts[p].tx[parts[p].tx_count] := r;
      parts[p].tx_count := parts[p].tx_count + 1;
    endif;
  end;
  pop_read();
end;

-- DOWN LINK TRANSMITTER

function next_slot(r: Read; from: 0..SLOTS): 0..SLOTS;
begin
  for s: Slot do
    if s >= from & in_row(r.row, r.beat * SLOTS + s) then return s; endif;
  end;
  return SLOTS;
end;

-- The head beat goes to its lowest destination lane first. A flit with no
-- valid element is not sent unless it is the last of an empty row.
ruleset p: Part do
  rule "send flit"
    parts[p].tx_count > 0 &
    (exists l: Lane do parts[p].tx[0].dest[l] & top[l].rx_credit > 0 &
      forall k: Lane do k >= l | !parts[p].tx[0].dest[k] end end)
  ==>
  var b: Read;
      l: Lane;
      fl: Flit;
      s: 0..SLOTS;
      lane_finished: boolean;
  begin
    b := parts[p].tx[0];
    for k: Lane do
      if b.dest[k] & part_of(k) = p then
        if isundefined(l) then l := k; endif;
      endif;
    end;
    undefine fl;
    lane_finished := true;
    switch b.kind
      case READ_MASK:
        fl.kind := FLIT_MASK_LAST;
        fl.valid := false;
        fl.last := true;
      case READ_A:
        if b.segment = SEGMENTS - 1 then fl.kind := FLIT_A_LAST; else fl.kind := FLIT_A; endif;
        fl.valid := true;
        fl.column := a_column(b.lane, b.segment);
        fl.last := true;
      case READ_EMPTY:
        fl.kind := FLIT_B;
        fl.valid := false;
        fl.last := true;
      case READ_B:
        s := next_slot(b, parts[p].tx_slot);
        assert s < SLOTS "B beat without an element";
        fl.kind := FLIT_B;
        fl.valid := true;
        fl.element := b.beat * SLOTS + s;
        fl.last := fl.element = pointer(b.row + 1) - 1;
        lane_finished := next_slot(b, s + 1) = SLOTS;
        if lane_finished then
          parts[p].tx_slot := 0;
        else
          parts[p].tx_slot := s + 1;
        endif;
    endswitch;

    top[l].rx_credit := top[l].rx_credit - 1;
    if lanes[l].rx_count >= RX_FLITS then error "receive buffer overflow"; endif;
    lanes[l].rx[lanes[l].rx_count] := fl;
    lanes[l].rx_count := lanes[l].rx_count + 1;

    if lane_finished then
      parts[p].tx[0].dest[l] := false;
      if !(exists k: Lane do parts[p].tx[0].dest[k] end) then pop_tx(p); endif;
    endif;
  end;
end;

-- RECEIVER

ruleset l: Lane do
  rule "store flit"
    lanes[l].rx_count > 0
  ==>
  var fl: Flit;
      w: 0..LIST_BUFFERS-1;
      r: Row;
  begin
    fl := lanes[l].rx[0];
    switch fl.kind
      case FLIT_MASK_LAST:
        w := lanes[l].mask_write;
        if lanes[l].mask[w] != FREE then error "mask buffer written while in use"; endif;
        lanes[l].mask[w] := FULL;
        lanes[l].mask_write := (w + 1) % LIST_BUFFERS;

      case FLIT_A, FLIT_A_LAST:
        w := lanes[l].a_write;
        if lanes[l].a[w].state != FREE then error "A buffer written while in use"; endif;
        lanes[l].a[w].state := FULL;
        lanes[l].a[w].column := fl.column;
        lanes[l].a[w].last := fl.kind = FLIT_A_LAST;
        lanes[l].a_write := (w + 1) % LIST_BUFFERS;

      case FLIT_B:
        if lanes[l].received >= lanes[l].walked then error "B flit for a row not requested"; endif;
        r := a_column(l, lanes[l].received);
        if fl.valid then
          if pointer(r) + lanes[l].row_count != fl.element then error "B element out of order or from another row"; endif;
          if lanes[l].b_count >= BFIFO_DEPTH then error "B FIFO overflow"; endif;
          lanes[l].bfifo[lanes[l].b_count] := fl.element;
          lanes[l].b_count := lanes[l].b_count + 1;
          lanes[l].row_count := lanes[l].row_count + 1;
        endif;
        if fl.last then
          if lanes[l].row_count != row_length(r) then error "B row ends early"; endif;
          if lanes[l].length_count >= LENGTH_DEPTH then error "B length FIFO overflow"; endif;
          lanes[l].length[lanes[l].length_count] := lanes[l].row_count;
          lanes[l].length_count := lanes[l].length_count + 1;
          lanes[l].row_count := 0;
          lanes[l].received := lanes[l].received + 1;
        endif;
    endswitch;
    pop_rx(l);
    return_credit_rx(l);
  end;
end;

-- LANE

ruleset l: Lane do
  -- The walker asks for one B row per A element while the length FIFO
  -- has a place for it, and frees the A buffer after its last element.
  rule "walk A element"
    !lanes[l].walk_done & lanes[l].a[lanes[l].a_read].state = FULL &
    lanes[l].walked - lanes[l].merged < LENGTH_DEPTH &
    parts[part_of(l)].up_credit_request > 0
  ==>
  var p: Part;
      k: 0..LIST_BUFFERS-1;
  begin
    p := part_of(l);
    k := lanes[l].a_read;
    if lanes[l].a[k].column != a_column(l, lanes[l].walked) then error "A segment out of order"; endif;
    parts[p].up_credit_request := parts[p].up_credit_request - 1;
    if parts[p].request_count >= UP_CREDITS then error "up request buffer overflow"; endif;
    parts[p].requests[parts[p].request_count].lane := l;
    parts[p].requests[parts[p].request_count].row := lanes[l].a[k].column;
    parts[p].request_count := parts[p].request_count + 1;
    lanes[l].walked := lanes[l].walked + 1;

    lanes[l].walk_done := lanes[l].a[k].last;
    undefine lanes[l].a[k];
    lanes[l].a[k].state := FREE;
    lanes[l].a_read := (k + 1) % LIST_BUFFERS;
    assert top[l].a_credit < LIST_BUFFERS "A credit above its initial count";
    top[l].a_credit := top[l].a_credit + 1;
  end;

  -- An element belongs to the current pass unless that pass's length has
  -- arrived and is used up.
  rule "merge takes B element"
    lanes[l].mask[0] = FULL & lanes[l].merged < lanes[l].walked & lanes[l].b_count > 0 &
    (lanes[l].length_count = 0 | lanes[l].taken < lanes[l].length[0])
  ==>
  var r: Row;
  begin
    r := a_column(l, lanes[l].merged);
    if lanes[l].bfifo[0] != pointer(r) + lanes[l].taken then error "merge took a wrong B element"; endif;
    for i := 0 to BFIFO_DEPTH - 2 do
      if i + 1 < lanes[l].b_count then lanes[l].bfifo[i] := lanes[l].bfifo[i + 1]; endif;
    end;
    lanes[l].b_count := lanes[l].b_count - 1;
    undefine lanes[l].bfifo[lanes[l].b_count];
    lanes[l].taken := lanes[l].taken + 1;
    return_credit_b(l);
  end;

  rule "merge ends pass"
    lanes[l].mask[0] = FULL & lanes[l].merged < lanes[l].walked &
    lanes[l].length_count > 0 & lanes[l].taken = lanes[l].length[0]
  ==>
  begin
    for i := 0 to LENGTH_DEPTH - 2 do
      if i + 1 < lanes[l].length_count then lanes[l].length[i] := lanes[l].length[i + 1]; endif;
    end;
    lanes[l].length_count := lanes[l].length_count - 1;
    undefine lanes[l].length[lanes[l].length_count];
    lanes[l].taken := 0;
    lanes[l].merged := lanes[l].merged + 1;
  end;

  -- The last pass of the tile sends the result row up and frees the mask.
  rule "send result row"
    !lanes[l].lane_done & lanes[l].walk_done & lanes[l].merged = lanes[l].walked &
    parts[part_of(l)].up_credit_result > 0
  ==>
  var p: Part;
  begin
    p := part_of(l);
    parts[p].up_credit_result := parts[p].up_credit_result - 1;
    if parts[p].result_count >= UP_CREDITS then error "up result buffer overflow"; endif;
    parts[p].result_lanes[parts[p].result_count] := l;
    parts[p].result_count := parts[p].result_count + 1;
    if lanes[l].mask[0] != FULL then error "result without a mask tile"; endif;
    lanes[l].mask[0] := FREE;
    assert top[l].mask_credit < LIST_BUFFERS "mask credit above its initial count";
    top[l].mask_credit := top[l].mask_credit + 1;
    lanes[l].lane_done := true;
  end;
end;

-- RESULT WRITER

ruleset p: Part do
  rule "write result"
    parts[p].result_count > 0
  ==>
  var l: Lane;
  begin
    l := parts[p].result_lanes[0];
    if top[l].results != 0 then error "second result row for a lane"; endif;
    top[l].results := 1;
    for i := 0 to UP_CREDITS - 2 do
      if i + 1 < parts[p].result_count then parts[p].result_lanes[i] := parts[p].result_lanes[i + 1]; endif;
    end;
    parts[p].result_count := parts[p].result_count - 1;
    undefine parts[p].result_lanes[parts[p].result_count];
    assert parts[p].up_credit_result < UP_CREDITS "result credit above its initial count";
    parts[p].up_credit_result := parts[p].up_credit_result + 1;
  end;
end;

-- JOB START AND END

procedure start_job();
begin
  undefine lanes;
  undefine top;
  undefine parts;
  undefine reads;
  undefine fetch;
  for l: Lane do
    lanes[l].rx_count := 0;
    lanes[l].received := 0;
    lanes[l].row_count := 0;
    for i := 0 to LIST_BUFFERS - 1 do
      lanes[l].mask[i] := FREE;
      lanes[l].a[i].state := FREE;
    end;
    lanes[l].mask_write := 0;
    lanes[l].a_write := 0;
    lanes[l].a_read := 0;
    lanes[l].b_count := 0;
    lanes[l].length_count := 0;
    lanes[l].walked := 0;
    lanes[l].walk_done := false;
    lanes[l].merged := 0;
    lanes[l].taken := 0;
    lanes[l].lane_done := false;

    top[l].rx_credit := RX_FLITS;
    top[l].b_credit := BFIFO_DEPTH;
    top[l].mask_credit := LIST_BUFFERS;
    top[l].a_credit := LIST_BUFFERS;
    top[l].mask_issued := false;
    top[l].segments_issued := 0;
    top[l].fetch_count := 0;
    top[l].results := 0;
  end;
  for p: Part do
    parts[p].tx_count := 0;
    parts[p].tx_slot := 0;
    parts[p].up_credit_request := UP_CREDITS;
    parts[p].up_credit_result := UP_CREDITS;
    parts[p].request_count := 0;
    parts[p].result_count := 0;
  end;
  read_count := 0;
  for f: Fetch do fetch[f].valid := false; end;
end;

startstate "job start"
  start_job();
end;

function job_done(): boolean;
begin
  return forall l: Lane do top[l].results = 1 end &
         read_count = 0 & (forall f: Fetch do !fetch[f].valid end) &
         (forall p: Part do parts[p].tx_count = 0 & parts[p].request_count = 0 &
                            parts[p].result_count = 0 end) &
         forall l: Lane do lanes[l].rx_count = 0 end;
end;

-- The finished job starts again, so a state with no way out is a deadlock.
rule "next job"
  job_done()
==>
begin
  start_job();
end;

-- CHECKS

invariant "receive credits match the buffer"
  forall l: Lane do top[l].rx_credit + lanes[l].rx_count = RX_FLITS end;

invariant "B FIFO credits match reservations"
  forall l: Lane do
    top[l].b_credit + b_in_flight(l) - b_sent(l) + lanes[l].b_count = BFIFO_DEPTH
  end;

invariant "mask credits match the buffers"
  forall l: Lane do
    top[l].mask_credit + chunks_in_flight(l, READ_MASK) + mask_held(l) = LIST_BUFFERS
  end;

invariant "A credits match the buffers"
  forall l: Lane do
    top[l].a_credit + chunks_in_flight(l, READ_A) + a_held(l) = LIST_BUFFERS
  end;

invariant "up credits match the buffers"
  forall p: Part do
    parts[p].up_credit_request + parts[p].request_count = UP_CREDITS &
    parts[p].up_credit_result + parts[p].result_count = UP_CREDITS
  end;

invariant "length FIFO within rows in flight"
  forall l: Lane do
    lanes[l].length_count <= lanes[l].walked - lanes[l].merged &
    lanes[l].received <= lanes[l].walked
  end;

liveness "job always completes"
  job_done();

-- COLLISIONS REACHED

cover "beat shared by both lanes"
  exists f: Fetch do fetch[f].valid & forall l: Lane do fetch[f].dest[l] end end;

cover "B read waits for B FIFO space"
  exists f: Fetch do fetch[f].valid &
    exists l: Lane do fetch[f].dest[l] & lane_head(l, f) &
      top[l].b_credit < beat_elements(fetch[f].row, fetch[f].next[l]) end end;

cover "a destination left behind by a started fetch"
  exists f: Fetch do fetch[f].valid & fetch[f].started &
    exists l: Lane do fetch[f].dest[l] & fetch[f].next[l] = first_beat(fetch[f].row) end end;

cover "R channel stopped by a full transmitter"
  read_count > 0 & exists p: Part do parts[p].tx_count = TX_BEATS &
    exists l: Lane do reads[0].dest[l] & part_of(l) = p end end;

cover "transmitter waits for receive credit"
  exists p: Part do parts[p].tx_count > 0 &
    exists l: Lane do parts[p].tx[0].dest[l] & top[l].rx_credit = 0 end end;

cover "empty row and B elements queued together"
  exists l: Lane do lanes[l].length_count > 0 & lanes[l].b_count > 0 end;

cover "A segment waits for A credit"
  exists l: Lane do top[l].mask_issued & top[l].segments_issued < SEGMENTS &
    top[l].a_credit = 0 end;

cover "B length FIFO full"
  exists l: Lane do lanes[l].length_count = LENGTH_DEPTH end;

cover "request waits for a fetch entry"
  exists p: Part do parts[p].request_count > 0 & forall f: Fetch do fetch[f].valid end end;
