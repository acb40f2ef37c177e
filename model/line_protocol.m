-- SIZES
const
  LINES: 1;
  CHUNKS: 2;
  BITS: 1;
  QUEUE_DEPTH: 2;
  WAIT_DEPTH: 2;
  WB_DEPTH: 1;                  -- writeback buffers
  WRITE_SLOTS: 2;

-- Each switch at 0 restores the uncorrected rule and reproduces its
-- counterexample.
  FIX_WB_QUEUED: 1;             -- a fill waits for a queued writeback of its chunk
  FIX_SPILL_ON_FILL: 1;         -- every fill of a chunk clears its spill bit
  FIX_WAIT_VICTIM: 1;           -- a line with waiting messages is no victim
  FIX_ACCEPT_WAIT: 1;           -- an accept to a line under fill joins the wait buffer

type
  line_t: scalarset(LINES);
  chunk_t: scalarset(CHUNKS);
  bit_t: 0..BITS-1;
  data_t: array[bit_t] of boolean;
  op_t: enum { OP_SET, OP_CLEAR, OP_ACCEPT };

  msg_t: record
    op: op_t;
    chunk: chunk_t;
    bit: bit_t;
    line: line_t;               -- wait buffer only
  end;

  line_state_t: enum { INVALID, FILL_WAIT, FILL_READ, VALID };

  line_rec: record
    state: line_state_t;
    chunk: chunk_t;
    dirty: boolean;
    data: data_t;
    has_missed: boolean;        -- a message or accept rides on the fill
    missed: msg_t;
  end;

  read_rec: record               -- AXI read, ID = fill slot = line
    valid: boolean;
    chunk: chunk_t;
    served: boolean;
    data: data_t;
  end;

  wbuf_rec: record
    chunk: chunk_t;
    data: data_t;
  end;

  write_state_t: enum { W_FREE, W_ISSUED, W_LANDED };

  write_rec: record              -- AXI write, ID = write slot
    state: write_state_t;
    chunk: chunk_t;
    data: data_t;
  end;

  phase_t: enum { AWAKE, DRAIN, HOLD, ASLEEP };

var
  mem: array[chunk_t] of data_t;
  line: array[line_t] of line_rec;
  reads: array[line_t] of read_rec;
  writes: array[0..WRITE_SLOTS-1] of write_rec;
  wbuf: array[0..WB_DEPTH-1] of wbuf_rec;
  wbuf_count: 0..WB_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of msg_t;
  queue_count: 0..QUEUE_DEPTH;
  wait: array[0..WAIT_DEPTH-1] of msg_t;
  wait_count: 0..WAIT_DEPTH;
  accept_valid: boolean;
  accept: msg_t;
  accept_ahead: 0..QUEUE_DEPTH;     -- queue entries that arrived before the accept
  spilled: array[chunk_t] of boolean;
  flush_wt: boolean;
  phase: phase_t;

  ref: array[chunk_t] of data_t;     -- pending set in arrival order at the pins

-- LOOKUPS
function holder(c: chunk_t): line_t;
begin
  for v: line_t do
    if line[v].state != INVALID & line[v].chunk = c then
      return v;
    end;
  end;
  error "holder of an uncached chunk";
end;

function cached(c: chunk_t): boolean;
begin
  return exists v: line_t do line[v].state != INVALID & line[v].chunk = c end;
end;

function valid_line(c: chunk_t): boolean;
begin
  return exists v: line_t do line[v].state = VALID & line[v].chunk = c end;
end;

function filling(c: chunk_t): boolean;
begin
  return exists v: line_t do
    (line[v].state = FILL_WAIT | line[v].state = FILL_READ) & line[v].chunk = c
  end;
end;

function waiting(c: chunk_t): boolean;
begin
  return exists i: 0..WAIT_DEPTH-1 do i < wait_count & wait[i].chunk = c end;
end;

function waiting_on_line(v: line_t): boolean;
begin
  return exists i: 0..WAIT_DEPTH-1 do i < wait_count & wait[i].line = v end;
end;

function write_busy(c: chunk_t): boolean;
begin
  return exists s: 0..WRITE_SLOTS-1 do writes[s].state != W_FREE & writes[s].chunk = c end;
end;

function queued_writeback(c: chunk_t): boolean;
begin
  return exists i: 0..WB_DEPTH-1 do i < wbuf_count & wbuf[i].chunk = c end;
end;

function any_bit(d: data_t): boolean;
begin
  return exists b: bit_t do d[b] end;
end;

function has_invalid_line(): boolean;
begin
  return exists v: line_t do line[v].state = INVALID end;
end;

-- value below the cache: newest queued writeback, write in flight, memory
function backing(c: chunk_t; b: bit_t): boolean;
var
  d: boolean;
  found: boolean;
begin
  found := false;
  for i: 0..WB_DEPTH-1 do
    if i < wbuf_count & wbuf[i].chunk = c then
      d := wbuf[i].data[b];
      found := true;
    end;
  end;
  if found then
    return d;
  end;
  for s: 0..WRITE_SLOTS-1 do
    if writes[s].state = W_ISSUED & writes[s].chunk = c then
      return writes[s].data[b];
    end;
  end;
  return mem[c][b];
end;

-- current value of a chunk, taken from its one owner
function value(c: chunk_t; b: bit_t): boolean;
begin
  for v: line_t do
    if line[v].state = VALID & line[v].chunk = c then
      return line[v].data[b];
    end;
  end;
  return backing(c, b);
end;

function pending(c: chunk_t): boolean;
begin
  return exists b: bit_t do value(c, b) end;
end;

function agrees(c: chunk_t): boolean;
begin
  return forall b: bit_t do value(c, b) = ref[c][b] end;
end;

-- a message or accept of the chunk that is not yet applied
function unapplied(c: chunk_t): boolean;
begin
  return (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].chunk = c end)
       | waiting(c)
       | (accept_valid & accept.chunk = c)
       | (exists v: line_t do line[v].state != INVALID & line[v].state != VALID
                              & line[v].has_missed & line[v].missed.chunk = c end);
end;

function accept_unapplied(): boolean;
begin
  return accept_valid
       | (exists i: 0..WAIT_DEPTH-1 do i < wait_count & wait[i].op = OP_ACCEPT end)
       | (exists v: line_t do line[v].state != INVALID & line[v].state != VALID
                              & line[v].has_missed & line[v].missed.op = OP_ACCEPT end);
end;

function flush_clean(): boolean;
begin
  return (forall v: line_t do
            line[v].state = INVALID | (line[v].state = VALID & !line[v].dirty) end)
       & (forall s: 0..WRITE_SLOTS-1 do writes[s].state = W_FREE end)
       & wbuf_count = 0 & queue_count = 0 & wait_count = 0 & !accept_valid;
end;

function quiet(): boolean;
begin
  return queue_count = 0 & wait_count = 0 & !accept_valid & wbuf_count = 0
       & (forall v: line_t do line[v].state = INVALID | line[v].state = VALID end)
       & (forall s: 0..WRITE_SLOTS-1 do writes[s].state = W_FREE end);
end;

function victim_ok(v: line_t): boolean;
begin
  if line[v].state = FILL_WAIT | line[v].state = FILL_READ then
    return false;
  end;
  if line[v].state = VALID & has_invalid_line() then
    return false;
  end;
  if line[v].state = VALID & line[v].dirty & wbuf_count = WB_DEPTH then
    return false;
  end;
  if FIX_WAIT_VICTIM = 1 & waiting_on_line(v) then
    return false;
  end;
  return true;
end;

-- ACTIONS
procedure apply_op(var d: data_t; m: msg_t);
begin
  d[m.bit] := (m.op = OP_SET);
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  if accept_valid & accept_ahead > 0 then
    accept_ahead := accept_ahead - 1;
  end;
end;

procedure wait_push(m: msg_t; v: line_t);
begin
  assert wait_count < WAIT_DEPTH "wait buffer overflow";
  wait[wait_count] := m;
  wait[wait_count].line := v;
  wait_count := wait_count + 1;
end;

procedure wait_pop();
begin
  for i: 0..WAIT_DEPTH-1 do
    if i < WAIT_DEPTH-1 then
      wait[i] := wait[i+1];
    end;
  end;
  undefine wait[WAIT_DEPTH-1];
  wait_count := wait_count - 1;
end;

procedure hit(m: msg_t);
var v: line_t;
begin
  v := holder(m.chunk);
  if line[v].state != VALID then
    error "message applied to a line that is not valid";
  end;
  apply_op(line[v].data, m);
  line[v].dirty := true;
end;

-- take line v for chunk c, writing back and spilling what it held
procedure evict_and_fill(v: line_t; c: chunk_t; carries: boolean; m: msg_t);
begin
  if line[v].state = VALID then
    if line[v].dirty then
      wbuf[wbuf_count].chunk := line[v].chunk;
      wbuf[wbuf_count].data := line[v].data;
      wbuf_count := wbuf_count + 1;
    end;
    if any_bit(line[v].data) then
      spilled[line[v].chunk] := true;
    end;
  end;

  undefine line[v];
  line[v].state := FILL_WAIT;
  line[v].chunk := c;
  line[v].dirty := false;
  line[v].has_missed := carries;
  if carries then
    line[v].missed := m;
    undefine line[v].missed.line;
  end;
  if FIX_SPILL_ON_FILL = 1 then
    spilled[c] := false;
  end;
end;

-- START
startstate
begin
  undefine line;
  for v: line_t do
    line[v].state := INVALID;
  end;
  undefine reads;
  for v: line_t do
    reads[v].valid := false;
  end;
  undefine writes;
  for s: 0..WRITE_SLOTS-1 do
    writes[s].state := W_FREE;
  end;
  undefine wbuf;
  wbuf_count := 0;
  undefine queue;
  queue_count := 0;
  undefine wait;
  wait_count := 0;
  accept_valid := false;
  undefine accept;
  accept_ahead := 0;
  for c: chunk_t do
    spilled[c] := false;
    for b: bit_t do
      mem[c][b] := false;
      ref[c][b] := false;
    end;
  end;
  flush_wt := false;
  phase := AWAKE;
end;

-- MESSAGE ARRIVAL
ruleset op: op_t; c: chunk_t; b: bit_t do
  rule "message arrives"
    op != OP_ACCEPT & queue_count < QUEUE_DEPTH & phase != HOLD
  ==>
  begin
    queue[queue_count].op := op;
    queue[queue_count].chunk := c;
    queue[queue_count].bit := b;
    queue_count := queue_count + 1;
    ref[c][b] := (op = OP_SET);
  end;
end;

-- ACCEPT ARRIVAL
-- The top sends the next accept of a core only after the epoch flips, that
-- is after the previous accept was applied.
ruleset c: chunk_t; b: bit_t do
  rule "accept arrives"
    !accept_unapplied() & (phase = AWAKE | phase = DRAIN) & ref[c][b]
  ==>
  begin
    accept_valid := true;
    accept.op := OP_ACCEPT;
    accept.chunk := c;
    accept.bit := b;
    accept_ahead := queue_count;
    ref[c][b] := false;
  end;
end;

-- QUEUE HEAD
-- The accept waits for the queue entries that arrived before it, and a later
-- message to its line waits for the accept.
rule "queue head waits for its line"
  queue_count > 0 & !(accept_valid & accept_ahead = 0 & accept.chunk = queue[0].chunk)
  & (filling(queue[0].chunk) | waiting(queue[0].chunk)) & wait_count < WAIT_DEPTH
==>
begin
  wait_push(queue[0], holder(queue[0].chunk));
  queue_pop();
end;

rule "queue head hits"
  queue_count > 0 & !(accept_valid & accept_ahead = 0 & accept.chunk = queue[0].chunk)
  & valid_line(queue[0].chunk) & !waiting(queue[0].chunk)
==>
begin
  hit(queue[0]);
  queue_pop();
end;

ruleset v: line_t do
  rule "queue head misses"
    queue_count > 0 & !(accept_valid & accept_ahead = 0 & accept.chunk = queue[0].chunk)
    & !cached(queue[0].chunk) & !waiting(queue[0].chunk) & victim_ok(v)
  ==>
  begin
    evict_and_fill(v, queue[0].chunk, true, queue[0]);
    queue_pop();
  end;
end;

-- ACCEPT
rule "accept hits"
  accept_valid & accept_ahead = 0 & valid_line(accept.chunk) & !waiting(accept.chunk)
==>
begin
  hit(accept);
  accept_valid := false;
  undefine accept;
end;

-- An accept to a line under fill, or with messages still to replay, queues
-- behind them in the wait buffer.
rule "accept to a line under fill"
  accept_valid & accept_ahead = 0 & (filling(accept.chunk) | waiting(accept.chunk))
==>
begin
  if !cached(accept.chunk) then
    error "wait buffer holds messages of an evicted chunk";
  end;
  if FIX_ACCEPT_WAIT = 0 then
    error "accept to a line under fill: no action defined";
  end;
  if wait_count < WAIT_DEPTH then
    wait_push(accept, holder(accept.chunk));
    accept_valid := false;
    undefine accept;
  end;
end;

ruleset v: line_t do
  rule "accept misses"
    accept_valid & accept_ahead = 0 & !cached(accept.chunk) & !waiting(accept.chunk) & victim_ok(v)
  ==>
  begin
    evict_and_fill(v, accept.chunk, true, accept);
    accept_valid := false;
    undefine accept;
  end;
end;

-- WAIT BUFFER REPLAY
rule "replay"
  wait_count > 0 & line[wait[0].line].state = VALID
==>
begin
  if line[wait[0].line].chunk != wait[0].chunk then
    error "replay to a line that holds another chunk";
  end;
  hit(wait[0]);
  wait_pop();
end;

-- FILL-BACK OF SPILLED CHUNKS
-- Displacement is covered as well, since any permitted victim may be taken.
ruleset c: chunk_t; v: line_t do
  rule "fill back"
    spilled[c] & !flush_wt & victim_ok(v)
    & (FIX_SPILL_ON_FILL = 0 | !cached(c))
  ==>
  var none: msg_t;
  begin
    undefine none;
    evict_and_fill(v, c, false, none);
    spilled[c] := false;
  end;
end;

-- FILL READ
ruleset v: line_t do
  rule "fill read issued"
    line[v].state = FILL_WAIT & !write_busy(line[v].chunk)
    & (FIX_WB_QUEUED = 0 | !queued_writeback(line[v].chunk))
  ==>
  begin
    assert !reads[v].valid "fill slot in use";
    reads[v].valid := true;
    reads[v].chunk := line[v].chunk;
    reads[v].served := false;
    line[v].state := FILL_READ;
  end;

  rule "memory serves read"
    reads[v].valid & !reads[v].served
  ==>
  begin
    reads[v].served := true;
    reads[v].data := mem[reads[v].chunk];
  end;

  rule "fill data returns"
    reads[v].valid & reads[v].served
  ==>
  begin
    if line[v].state != FILL_READ | line[v].chunk != reads[v].chunk then
      error "fill data for a line not under that fill";
    end;
    line[v].data := reads[v].data;
    if line[v].has_missed then
      apply_op(line[v].data, line[v].missed);
      line[v].dirty := true;
    end;
    line[v].state := VALID;
    line[v].has_missed := false;
    undefine line[v].missed;
    undefine reads[v];
    reads[v].valid := false;
  end;
end;

-- WRITE-THROUGH AND FLUSH WALK
ruleset v: line_t do
  rule "write-through of a dirty line"
    flush_wt & line[v].state = VALID & line[v].dirty & wbuf_count < WB_DEPTH
    & !write_busy(line[v].chunk) & !queued_writeback(line[v].chunk)
  ==>
  begin
    wbuf[wbuf_count].chunk := line[v].chunk;
    wbuf[wbuf_count].data := line[v].data;
    wbuf_count := wbuf_count + 1;
    line[v].dirty := false;
  end;
end;

-- WRITES
-- One write of a chunk outstanding, so the buffer head waits for the response
-- of an earlier write of its chunk.
ruleset s: 0..WRITE_SLOTS-1 do
  rule "writeback issued"
    wbuf_count > 0 & writes[s].state = W_FREE & !write_busy(wbuf[0].chunk)
  ==>
  begin
    writes[s].state := W_ISSUED;
    writes[s].chunk := wbuf[0].chunk;
    writes[s].data := wbuf[0].data;
    for i: 0..WB_DEPTH-1 do
      if i < WB_DEPTH-1 then
        wbuf[i] := wbuf[i+1];
      end;
    end;
    undefine wbuf[WB_DEPTH-1];
    wbuf_count := wbuf_count - 1;
  end;

  rule "memory takes write"
    writes[s].state = W_ISSUED
  ==>
  begin
    mem[writes[s].chunk] := writes[s].data;
    writes[s].state := W_LANDED;
    undefine writes[s].data;
  end;

  rule "write response"
    writes[s].state = W_LANDED
  ==>
  begin
    undefine writes[s];
    writes[s].state := W_FREE;
  end;
end;

-- FLUSH SEQUENCER
rule "sleep"
  phase = AWAKE
==>
begin
  phase := DRAIN;
  flush_wt := true;
end;

-- The eight cycles after the flush starts, in which messages and accepts
-- already on their way still arrive.
rule "in-flight messages arrived"
  phase = DRAIN
==>
begin
  phase := HOLD;
end;

rule "flush complete"
  phase = HOLD & flush_clean()
==>
begin
  for c: chunk_t do
    if exists b: bit_t do mem[c][b] != ref[c][b] end then
      error "memory differs from the pending set after a flush";
    end;
  end;
  phase := ASLEEP;
end;

rule "wake"
  phase = ASLEEP
==>
begin
  phase := AWAKE;
  flush_wt := false;
end;

-- CHECKS
invariant "one owner a chunk"
  forall v: line_t do forall w: line_t do
    v = w | line[v].state = INVALID | line[w].state = INVALID | line[v].chunk != line[w].chunk
  end end;

invariant "one write a chunk outstanding"
  forall s: 0..WRITE_SLOTS-1 do forall t: 0..WRITE_SLOTS-1 do
    s = t | writes[s].state = W_FREE | writes[t].state = W_FREE | writes[s].chunk != writes[t].chunk
  end end;

invariant "no read of a chunk under write"
  forall v: line_t do
    !reads[v].valid | (!write_busy(reads[v].chunk) & !queued_writeback(reads[v].chunk))
  end;

invariant "clean line equals memory"
  forall v: line_t do
    line[v].state != VALID | line[v].dirty
    | forall b: bit_t do line[v].data[b] = backing(line[v].chunk, b) end
  end;

invariant "pending set equals memory plus cache"
  forall c: chunk_t do
    unapplied(c) | agrees(c)
  end;

invariant "pending chunk out of cache is spilled"
  forall c: chunk_t do
    cached(c) | !pending(c) | spilled[c]
  end;

liveness "traffic drains and a flush completes"
  quiet() & phase != DRAIN & phase != HOLD;
