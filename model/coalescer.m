-- Cycle model of the B-row coalescer, one rule firing per clock cycle.
-- Two partitions of one lane each. Lanes of one partition differ from lanes
-- of two partitions here only in sharing the transmitter, which the link
-- credit model covers.
--
-- Left out: the receive buffer and link credits (a beat reaches the lane's
-- B FIFO a fixed number of cycles after it enters the transmitter), the
-- issue spacing rule for the R channel (a lane inside its spacing waits as
-- a lane without B FIFO room does, and its B beat can wait behind its own
-- mask and A reads, so the bound on waiting holds only without it), the
-- second pointer beat of a row whose pointers straddle a beat, requests for
-- rows at or above B_ROWS (they take the errored-pointer path without a
-- read), and memory latency other than the fixed read pipeline.

const
  LANE_COUNT: 2;
  UP_DEPTH: 2;           -- request queue per lane, the up link credits
  LENGTH_DEPTH: 2;       -- rows a lane has in flight
  FETCHES: 4;            -- LANE_COUNT * LENGTH_DEPTH, never full
  READ_STAGES: 3;        -- read pipeline from AR to the R register
  TX_BEATS: 1;           -- transmitter queue
  TX_CYCLES: 2;          -- cycles a beat takes on the link
  BFIFO_DEPTH: 2;
  SLOTS: 2;              -- elements per beat
  B_ROWS: 2;
  ELEMENTS: 4;
  BEATS: 2;
  REQUESTS: 3;           -- B-row requests of a lane's job
  WAIT_BOUND: 3;         -- cycles a ready lane may go without a read

type
  Lane: 0..LANE_COUNT-1;
  Row: 0..B_ROWS-1;
  Element: 0..ELEMENTS-1;
  Beat: 0..BEATS-1;
  Slot: 0..SLOTS-1;
  Position: 0..ELEMENTS;
  Fetch: 0..FETCHES-1;
  Stage: 0..READ_STAGES-1;
  LaneSet: array[Lane] of boolean;

  FetchState: enum { NEED_POINTERS, POINTERS_PENDING, READY };
  FetchEntry: record
    valid: boolean;
    row: Row;
    state: FetchState;
    empty: boolean;
    started: boolean;
    dest: LaneSet;
    next: array[Lane] of Beat;   -- next beat of each destination
  end;

  ReadKind: enum { READ_POINTER, READ_DATA, READ_EMPTY };
  Read: record
    valid: boolean;
    kind: ReadKind;
    fetch: Fetch;        -- pointer
    row: Row;            -- data and empty
    beat: Beat;          -- data
    dest: LaneSet;
  end;

  TxBeat: record
    row: Row;
    beat: Beat;
    empty: boolean;      -- empty row, one last flit and no element
    dropped: boolean;    -- errored beat, elements dropped
  end;

  LaneState: record
    -- lane side
    requested: 0..REQUESTS;
    merged: 0..REQUESTS;
    taken: Position;
    received: 0..REQUESTS;
    row_count: Position;
    expect: Position;            -- next element of the row being received
    b_count: 0..BFIFO_DEPTH;
    length: array[0..LENGTH_DEPTH-1] of Position;
    length_count: 0..LENGTH_DEPTH;
    -- top side
    queue: array[0..UP_DEPTH-1] of Row;
    queue_count: 0..UP_DEPTH;
    b_credit: 0..BFIFO_DEPTH;
    fetches: array[0..LENGTH_DEPTH-1] of Fetch;
    fetch_count: 0..LENGTH_DEPTH;
    tx: array[0..TX_BEATS-1] of TxBeat;
    tx_count: 0..TX_BEATS;
    tx_busy: 0..TX_CYCLES;
    wait: 0..WAIT_BOUND + 1;
  end;

var
  lanes: array[Lane] of LaneState;
  fetch: array[Fetch] of FetchEntry;
  age: array[0..FETCHES-1] of Fetch;   -- live fetches, oldest first
  age_count: 0..FETCHES;
  pipe: array[Stage] of Read;           -- stage 0 is the R register
  dispatch_turn: Lane;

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

-- lane 0 asks for rows 1, 0, 1 and lane 1 for 0, 1, 1
function request_row(l: Lane; i: 0..REQUESTS-1): Row;
begin
  if l = 0 then
    if i = 1 then return 0; else return 1; endif;
  else
    if i = 0 then return 0; else return 1; endif;
  endif;
end;

-- FETCH TABLE

function age_of(f: Fetch): 0..FETCHES;
begin
  for i := 0 to FETCHES - 1 do
    if i < age_count then
      if age[i] = f then return i; endif;
    endif;
  end;
  return FETCHES;
end;

function lane_head(l: Lane; f: Fetch): boolean;
begin
  return lanes[l].fetch_count > 0 & lanes[l].fetches[0] = f;
end;

-- B FIFO space a destination needs for its next beat of the fetch. Before
-- the pointers return the first beat is taken as full.
function need(f: Fetch; l: Lane): 0..SLOTS;
begin
  if fetch[f].state != READY then return SLOTS; endif;
  if fetch[f].empty then return 0; endif;
  return beat_elements(fetch[f].row, fetch[f].next[l]);
end;

function first_need(f: Fetch): 0..SLOTS;
begin
  if fetch[f].state != READY then return SLOTS; endif;
  if fetch[f].empty then return 0; endif;
  return beat_elements(fetch[f].row, first_beat(fetch[f].row));
end;

-- a destination that takes this beat now
function ready_for(f: Fetch; l: Lane): boolean;
begin
  return fetch[f].dest[l] & lane_head(l, f) & lanes[l].b_credit >= need(f, l);
end;

procedure leave_fetch(f: Fetch; l: Lane);
begin
  assert lane_head(l, f) "fetch left out of lane order";
  for i := 0 to LENGTH_DEPTH - 2 do
    if i + 1 < lanes[l].fetch_count then lanes[l].fetches[i] := lanes[l].fetches[i + 1]; endif;
  end;
  lanes[l].fetch_count := lanes[l].fetch_count - 1;
  undefine lanes[l].fetches[lanes[l].fetch_count];
  fetch[f].dest[l] := false;
  undefine fetch[f].next[l];
end;

procedure retire_fetch(f: Fetch);
var k: 0..FETCHES;
begin
  k := age_of(f);
  for i := 0 to FETCHES - 2 do
    if i >= k & i + 1 < age_count then age[i] := age[i + 1]; endif;
  end;
  age_count := age_count - 1;
  undefine age[age_count];
  undefine fetch[f];
  fetch[f].valid := false;
end;

procedure clear_read(var r: Read);
begin
  undefine r;
  r.valid := false;
end;

-- ISSUE STAGE

-- Each destination whose next beat this is, which has the fetch at the head
-- of its order and room for the beat, takes it. A destination without room
-- stays in the fetch and gets its own read of the beat later, so a slow lane
-- never holds the others.
function issuable(f: Fetch): boolean;
begin
  if !fetch[f].valid then return false; endif;
  if fetch[f].state = NEED_POINTERS then return true; endif;
  if fetch[f].state = POINTERS_PENDING then return false; endif;
  return exists l: Lane do ready_for(f, l) end;
end;

procedure issue(f: Fetch; var issued: LaneSet);
var r: Read;
    b: Beat;
    chosen: boolean;
begin
  clear_read(r);
  r.valid := true;
  r.row := fetch[f].row;
  for l: Lane do r.dest[l] := false; end;

  if fetch[f].state = NEED_POINTERS then
    r.kind := READ_POINTER;
    r.fetch := f;
    undefine r.row;
    fetch[f].state := POINTERS_PENDING;
  else
    if fetch[f].empty then
      r.kind := READ_EMPTY;
      for l: Lane do
        if ready_for(f, l) then r.dest[l] := true; endif;
      end;
    else
      chosen := false;
      for l: Lane do
        if !chosen & ready_for(f, l) then
          chosen := true;
          b := fetch[f].next[l];
        endif;
      end;
      r.kind := READ_DATA;
      r.beat := b;
      for l: Lane do
        if ready_for(f, l) then
          if fetch[f].next[l] = b then r.dest[l] := true; endif;
        endif;
      end;
    endif;
    fetch[f].started := true;

    for l: Lane do
      if r.dest[l] then
        issued[l] := true;
        if r.kind = READ_DATA then
          lanes[l].b_credit := lanes[l].b_credit - beat_elements(r.row, b);
        endif;
        if r.kind = READ_EMPTY then
          leave_fetch(f, l);
        elsif b = last_beat(r.row) then
          leave_fetch(f, l);
        else
          fetch[f].next[l] := b + 1;
        endif;
      endif;
    end;
    if !(exists l: Lane do fetch[f].dest[l] end) then retire_fetch(f); endif;
  endif;
  pipe[READ_STAGES - 1] := r;
end;

-- CLOCK

-- One firing is one cycle. The booleans are the environment's choices:
-- a lane sends its next B-row request, a lane's merge takes a B element,
-- and the beat in the R register has an error response.
ruleset send0: boolean; send1: boolean; take0: boolean; take1: boolean;
        errored: boolean do
rule "cycle"
  (!errored | (pipe[0].valid & pipe[0].kind != READ_EMPTY)) &
  (!send0 | (lanes[0].requested < REQUESTS & lanes[0].requested - lanes[0].merged < LENGTH_DEPTH &
             lanes[0].queue_count < UP_DEPTH)) &
  (!send1 | (lanes[1].requested < REQUESTS & lanes[1].requested - lanes[1].merged < LENGTH_DEPTH &
             lanes[1].queue_count < UP_DEPTH)) &
  (!take0 | lanes[0].b_count > 0) &
  (!take1 | lanes[1].b_count > 0)
==>
var send: LaneSet;
    take: LaneSet;
    returned: array[Lane] of 0..SLOTS + 1;
    pointers: Fetch;
    pointers_back: boolean;
    pointers_errored: boolean;
    issued: LaneSet;
    ready: LaneSet;
    r: Read;
    tb: TxBeat;
    stall: boolean;
    found: boolean;
    f: Fetch;
    q: Row;
    l: Lane;
    n: 0..BEATS*SLOTS;
begin
  send[0] := send0;
  send[1] := send1;
  take[0] := take0;
  take[1] := take1;
  for k: Lane do
    returned[k] := 0;
    issued[k] := false;
  end;

  -- MERGE
  for k: Lane do
    if lanes[k].length_count > 0 & lanes[k].taken = lanes[k].length[0] then
      for i := 0 to LENGTH_DEPTH - 2 do
        if i + 1 < lanes[k].length_count then lanes[k].length[i] := lanes[k].length[i + 1]; endif;
      end;
      lanes[k].length_count := lanes[k].length_count - 1;
      undefine lanes[k].length[lanes[k].length_count];
      lanes[k].taken := 0;
      lanes[k].merged := lanes[k].merged + 1;
    elsif take[k] & (lanes[k].length_count = 0 | lanes[k].taken < lanes[k].length[0]) then
      lanes[k].b_count := lanes[k].b_count - 1;
      lanes[k].taken := lanes[k].taken + 1;
      returned[k] := returned[k] + 1;
    endif;
  end;

  -- TRANSMITTER AND RECEIVER
  for k: Lane do
    if lanes[k].tx_count > 0 then
      if lanes[k].tx_busy + 1 < TX_CYCLES then
        lanes[k].tx_busy := lanes[k].tx_busy + 1;
      else
        tb := lanes[k].tx[0];
        if lanes[k].received >= lanes[k].requested then error "beat for a row the lane did not request"; endif;
        if tb.row != request_row(k, lanes[k].received) then error "B row out of request order"; endif;
        if !tb.empty then
          for s: Slot do
            n := tb.beat * SLOTS + s;
            if in_row(tb.row, n) then
              if n != pointer(tb.row) + lanes[k].expect then error "B element out of order"; endif;
              lanes[k].expect := lanes[k].expect + 1;
              if !tb.dropped then
                if lanes[k].b_count >= BFIFO_DEPTH then error "B FIFO overflow"; endif;
                lanes[k].b_count := lanes[k].b_count + 1;
                lanes[k].row_count := lanes[k].row_count + 1;
              endif;
            endif;
          end;
        endif;
        if tb.empty | tb.beat = last_beat(tb.row) then
          if !tb.empty & lanes[k].expect != row_length(tb.row) then error "B row ends early"; endif;
          if lanes[k].length_count >= LENGTH_DEPTH then error "B length FIFO overflow"; endif;
          lanes[k].length[lanes[k].length_count] := lanes[k].row_count;
          lanes[k].length_count := lanes[k].length_count + 1;
          lanes[k].row_count := 0;
          lanes[k].expect := 0;
          lanes[k].received := lanes[k].received + 1;
        endif;
        for i := 0 to TX_BEATS - 1 do
          if i + 1 < lanes[k].tx_count then lanes[k].tx[i] := lanes[k].tx[i + 1]; endif;
        end;
        lanes[k].tx_count := lanes[k].tx_count - 1;
        undefine lanes[k].tx[lanes[k].tx_count];
        lanes[k].tx_busy := 0;
      endif;
    endif;
  end;

  -- R REGISTER
  stall := false;
  pointers_back := false;
  if pipe[0].valid then
    r := pipe[0];
    if r.kind = READ_POINTER then
      pointers_back := true;
      pointers := r.fetch;
      pointers_errored := errored;
    else
      stall := exists k: Lane do r.dest[k] & lanes[k].tx_count >= TX_BEATS end;
      if !stall then
        for k: Lane do
          if r.dest[k] then
            undefine tb;
            tb.row := r.row;
            tb.empty := r.kind = READ_EMPTY;
            tb.dropped := false;
            if r.kind = READ_DATA then
              tb.beat := r.beat;
              tb.dropped := errored;
              if errored then returned[k] := returned[k] + beat_elements(r.row, r.beat); endif;
            endif;
            lanes[k].tx[lanes[k].tx_count] := tb;
            lanes[k].tx_count := lanes[k].tx_count + 1;
          endif;
        end;
      endif;
    endif;
    if !stall then clear_read(pipe[0]); endif;
  endif;

  -- READ PIPELINE
  for i := 1 to READ_STAGES - 1 do
    if pipe[i].valid & !pipe[i - 1].valid then
      pipe[i - 1] := pipe[i];
      clear_read(pipe[i]);
    endif;
  end;

  -- ISSUE, oldest fetch first
  for k: Lane do
    ready[k] := false;
    if lanes[k].fetch_count > 0 then
      f := lanes[k].fetches[0];
      ready[k] := fetch[f].state = NEED_POINTERS |
                  (fetch[f].state = READY & lanes[k].b_credit >= need(f, k));
    endif;
  end;
  if !pipe[READ_STAGES - 1].valid then
    found := false;
    for i := 0 to FETCHES - 1 do
      if !found & i < age_count then
        if issuable(age[i]) then
          found := true;
          issue(age[i], issued);
        endif;
      endif;
    end;
  endif;

  -- DISPATCH, one head request a cycle, lanes in turn
  found := false;
  for j := 0 to LANE_COUNT - 1 do
    l := (dispatch_turn + j) % LANE_COUNT;
    if !found & lanes[l].queue_count > 0 then
      found := true;
      q := lanes[l].queue[0];
      dispatch_turn := (l + 1) % LANE_COUNT;
      assert lanes[l].fetch_count < LENGTH_DEPTH "lane fetch list overflow";

      -- join the youngest matching fetch that has not started
      undefine f;
      for i := 0 to FETCHES - 1 do
        if i < age_count then
          if fetch[age[i]].row = q & !fetch[age[i]].started & !fetch[age[i]].dest[l] &
             lanes[l].b_credit >= first_need(age[i]) &
             (forall k: Lane do !fetch[age[i]].dest[k] | lanes[k].b_credit >= first_need(age[i]) end) then
            f := age[i];
          endif;
        endif;
      end;

      if isundefined(f) then
        assert age_count < FETCHES "fetch table full";
        for g: Fetch do
          if !fetch[g].valid then f := g; endif;
        end;
        fetch[f].valid := true;
        fetch[f].row := q;
        fetch[f].state := NEED_POINTERS;
        fetch[f].empty := false;
        fetch[f].started := false;
        for k: Lane do fetch[f].dest[k] := false; end;
        age[age_count] := f;
        age_count := age_count + 1;
      endif;
      fetch[f].dest[l] := true;
      if fetch[f].state = READY & !fetch[f].empty then
        fetch[f].next[l] := first_beat(q);
      endif;
      lanes[l].fetches[lanes[l].fetch_count] := f;
      lanes[l].fetch_count := lanes[l].fetch_count + 1;

      for i := 0 to UP_DEPTH - 2 do
        if i + 1 < lanes[l].queue_count then lanes[l].queue[i] := lanes[l].queue[i + 1]; endif;
      end;
      lanes[l].queue_count := lanes[l].queue_count - 1;
      undefine lanes[l].queue[lanes[l].queue_count];
    endif;
  end;

  -- POINTERS, usable from the next cycle
  if pointers_back then
    f := pointers;
    fetch[f].state := READY;
    fetch[f].empty := pointers_errored | row_length(fetch[f].row) = 0;
    if !fetch[f].empty then
      for k: Lane do
        if fetch[f].dest[k] then fetch[f].next[k] := first_beat(fetch[f].row); endif;
      end;
    endif;
  endif;

  -- UP LINK REQUESTS
  for k: Lane do
    if send[k] then
      lanes[k].queue[lanes[k].queue_count] := request_row(k, lanes[k].requested);
      lanes[k].queue_count := lanes[k].queue_count + 1;
      lanes[k].requested := lanes[k].requested + 1;
    endif;
  end;

  -- CREDIT RETURNS, usable from the next cycle
  for k: Lane do
    assert lanes[k].b_credit + returned[k] <= BFIFO_DEPTH "B FIFO credit above its initial count";
    lanes[k].b_credit := lanes[k].b_credit + returned[k];
  end;

  -- WAIT ON OTHER LANES
  for k: Lane do
    if ready[k] & !issued[k] then
      lanes[k].wait := lanes[k].wait + 1;
    else
      lanes[k].wait := 0;
    endif;
  end;
end;
end;

-- JOB START AND END

procedure start_job();
begin
  undefine lanes;
  undefine fetch;
  undefine age;
  for k: Lane do
    lanes[k].requested := 0;
    lanes[k].merged := 0;
    lanes[k].taken := 0;
    lanes[k].received := 0;
    lanes[k].row_count := 0;
    lanes[k].expect := 0;
    lanes[k].b_count := 0;
    lanes[k].length_count := 0;
    lanes[k].queue_count := 0;
    lanes[k].b_credit := BFIFO_DEPTH;
    lanes[k].fetch_count := 0;
    lanes[k].tx_count := 0;
    lanes[k].tx_busy := 0;
    lanes[k].wait := 0;
  end;
  for g: Fetch do fetch[g].valid := false; end;
  age_count := 0;
  for i: Stage do clear_read(pipe[i]); end;
  dispatch_turn := 0;
end;

startstate "job start"
  start_job();
end;

function job_done(): boolean;
begin
  return forall k: Lane do lanes[k].merged = REQUESTS & lanes[k].tx_count = 0 end &
         age_count = 0 & forall i: Stage do !pipe[i].valid end;
end;

-- The finished job starts again, so a state with no way out is a deadlock.
rule "next job"
  job_done()
==>
begin
  start_job();
end;

-- CHECKS

invariant "a ready lane gets a read within the bound"
  forall k: Lane do lanes[k].wait <= WAIT_BOUND end;

-- space reserved by reads in the pipeline and beats in the transmitter
function b_in_flight(l: Lane): 0..ELEMENTS * 2;
var count: 0..ELEMENTS * 2;
begin
  count := 0;
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].kind = READ_DATA & pipe[i].dest[l] then
        count := count + beat_elements(pipe[i].row, pipe[i].beat);
      endif;
    endif;
  end;
  for i := 0 to TX_BEATS - 1 do
    if i < lanes[l].tx_count then
      if !lanes[l].tx[i].empty & !lanes[l].tx[i].dropped then
        count := count + beat_elements(lanes[l].tx[i].row, lanes[l].tx[i].beat);
      endif;
    endif;
  end;
  return count;
end;

invariant "B FIFO credits match reservations"
  forall k: Lane do lanes[k].b_credit + b_in_flight(k) + lanes[k].b_count = BFIFO_DEPTH end;

liveness "job always completes"
  job_done();

-- COLLISIONS REACHED

cover "fetch shared by both lanes"
  exists g: Fetch do fetch[g].valid & forall k: Lane do fetch[g].dest[k] end end;

cover "a destination left behind by a started fetch"
  exists g: Fetch do fetch[g].valid & fetch[g].started & fetch[g].state = READY & !fetch[g].empty &
    exists k: Lane do fetch[g].dest[k] & fetch[g].next[k] = first_beat(fetch[g].row) end end;

cover "R channel stopped by a full transmitter"
  pipe[0].valid & pipe[0].kind != READ_POINTER &
  exists k: Lane do pipe[0].dest[k] & lanes[k].tx_count = TX_BEATS end;

cover "errored B row"
  exists g: Fetch do fetch[g].valid & fetch[g].state = READY & fetch[g].empty &
    fetch[g].row = 1 end;
