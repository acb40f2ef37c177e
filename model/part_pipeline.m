-- SIZES
const
  LINES: 2;                     -- lines of the core, one chunk each after its fill
  CHUNK_IDS: 2;                 -- IDs a chunk, one scan word each
  IDS: 4;                       -- LINES * CHUNK_IDS
  QUEUE_DEPTH: 1;
  WAIT_DEPTH: 1;
  FILL_BUFFER: 2;               -- fills held for the fill write
  RESPONSE_GAP: 2;              -- core silent after an accept
  DRAIN_LIMIT: 32;              -- cycles to drain once inputs stop

-- Each switch at 0 restores the uncorrected rule and reproduces its
-- counterexample.
  FIX_SCAN_YIELDS: 1;           -- scanner skips a cycle in which a set reads the configuration
  FIX_ONE_RMW: 1;               -- no read-modify-write granted right after another

type
  line_t: 0..LINES-1;
  id_t: 0..IDS-1;
  word_t: 0..CHUNK_IDS-1;
  data_t: array[word_t] of boolean;
  op_t: enum { OP_SET, OP_CLEAR, OP_ACCEPT };

  msg_t: record
    op: op_t;
    id: id_t;
  end;

  line_state_t: enum { INVALID, FILL, VALID };

  line_rec: record
    state: line_state_t;
    chunk: line_t;
    data: data_t;
    summary_valid: boolean;     -- invalid after the removal of the best ID
    summary_some: boolean;      -- an enabled ID is pending
    summary_id: id_t;
    flagged: boolean;
    urgent: boolean;            -- flagged by the removal of its best ID
    has_missed: boolean;
    missed: msg_t;
  end;

  fill_rec: record
    line: line_t;
  end;

  access_t: enum { NONE, RMW, COPY };

  read_stage_rec: record        -- access granted in the previous cycle
    kind: access_t;
    line: line_t;
    msg: msg_t;
  end;

  write_stage_rec: record       -- completing write of a read-modify-write
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  scan_state_t: enum { IDLE, COPYING, SCANNING };

  offer_rec: record
    valid: boolean;
    id: id_t;
    epoch: boolean;
  end;

  requester_t: enum { REQ_MESSAGE, REQ_ACCEPT, REQ_SCAN };

var
  line: array[line_t] of line_rec;
  queue: array[0..QUEUE_DEPTH-1] of msg_t;
  queue_count: 0..QUEUE_DEPTH;
  wait: array[0..WAIT_DEPTH-1] of msg_t;
  wait_count: 0..WAIT_DEPTH;
  accept_valid: boolean;
  accept: msg_t;
  accept_ahead: 0..QUEUE_DEPTH;                 -- queue entries that arrived before it
  read_out: array[line_t] of boolean;           -- fill read outstanding
  fills: array[0..FILL_BUFFER-1] of fill_rec;
  fill_count: 0..FILL_BUFFER;
  read_stage: read_stage_rec;
  write_stage: write_stage_rec;
  round_robin: requester_t;

  scan_state: scan_state_t;
  scan_line: line_t;
  scan_word: word_t;
  scan_copy: data_t;
  scan_some: boolean;
  scan_best: id_t;

  epoch: boolean;
  resolver: offer_rec;
  part_offer: offer_rec;

  -- top: north-edge register, history, accept forwarding
  pins: offer_rec;
  history_1: offer_rec;
  history_2: offer_rec;
  blocked: boolean;
  blocked_epoch: boolean;
  forward_valid: boolean;
  forward_id: id_t;
  quiet_gap: 0..RESPONSE_GAP;

  ref: array[id_t] of boolean;                  -- pending set in arrival order
  taken: array[id_t] of boolean;                -- accepted, no later set since
  settled: 0..3;
  draining: boolean;                            -- inputs stopped
  drain_cycles: 0..DRAIN_LIMIT;

-- CONFIGURATION
-- ID 3 is disabled, and IDs 1 and 2 tie on priority.
function priority(x: id_t): 0..7;
begin
  switch x
    case 0: return 2;
    case 1: return 1;
    case 2: return 1;
    else return 0;
  end;
end;

function enabled(x: id_t): boolean;
begin
  return x != 3;
end;

function better(a: id_t; b: id_t): boolean;
begin
  return priority(a) < priority(b) | (priority(a) = priority(b) & a < b);
end;

function chunk_of(x: id_t): line_t;
begin
  return x / CHUNK_IDS;
end;

function word_of(x: id_t): word_t;
begin
  return x % CHUNK_IDS;
end;

-- LOOKUPS
function holds(v: line_t; c: line_t): boolean;
begin
  return line[v].state != INVALID & line[v].chunk = c;
end;

function cached(c: line_t): boolean;
begin
  return exists v: line_t do holds(v, c) end;
end;

function holder(c: line_t): line_t;
begin
  for v: line_t do
    if holds(v, c) then
      return v;
    end;
  end;
  error "holder of an uncached chunk";
end;

function waiting(c: line_t): boolean;
begin
  return exists i: 0..WAIT_DEPTH-1 do i < wait_count & chunk_of(wait[i].id) = c end;
end;

function in_flight(v: line_t): boolean;
begin
  return (read_stage.kind != NONE & read_stage.line = v)
       | (write_stage.valid & write_stage.line = v);
end;

function under_scan(v: line_t): boolean;
begin
  return scan_state != IDLE & scan_line = v;
end;

function line_best_some(v: line_t): boolean;
begin
  return exists w: word_t do line[v].data[w] & enabled(line[v].chunk * CHUNK_IDS + w) end;
end;

function line_best(v: line_t): id_t;
var
  best: id_t;
  some: boolean;
  x: id_t;
begin
  some := false;
  for w: word_t do
    x := line[v].chunk * CHUNK_IDS + w;
    if line[v].data[w] & enabled(x) & (!some | better(x, best)) then
      best := x;
      some := true;
    end;
  end;
  return best;
end;

function unapplied_id(x: id_t): boolean;
begin
  return (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].id = x end)
       | (exists i: 0..WAIT_DEPTH-1 do i < wait_count & wait[i].id = x end)
       | (accept_valid & accept.id = x)
       | (read_stage.kind = RMW & read_stage.msg.id = x)
       | (exists v: line_t do line[v].state = FILL & line[v].has_missed & line[v].missed.id = x end);
end;

function line_quiet(v: line_t): boolean;
begin
  return line[v].state = VALID & !line[v].flagged & !under_scan(v) & !in_flight(v)
       & !(exists w: word_t do unapplied_id(line[v].chunk * CHUNK_IDS + w) end);
end;

function all_quiet(): boolean;
begin
  return queue_count = 0 & wait_count = 0 & !accept_valid & fill_count = 0
       & read_stage.kind = NONE & !write_stage.valid & scan_state = IDLE & !forward_valid
       & (forall v: line_t do line[v].state = INVALID | (line[v].state = VALID & !line[v].flagged) end);
end;

-- ARBITRATION REQUESTS
-- A line with an access in flight takes no new access until its write is done.
function replay_ready(): boolean;
begin
  return wait_count > 0 & cached(chunk_of(wait[0].id))
       & line[holder(chunk_of(wait[0].id))].state = VALID
       & !in_flight(holder(chunk_of(wait[0].id)));
end;

function queue_ready(): boolean;
begin
  return queue_count > 0
       & !(accept_valid & accept_ahead = 0 & chunk_of(accept.id) = chunk_of(queue[0].id))
       & cached(chunk_of(queue[0].id)) & line[holder(chunk_of(queue[0].id))].state = VALID
       & !waiting(chunk_of(queue[0].id)) & !in_flight(holder(chunk_of(queue[0].id)));
end;

function message_ready(): boolean;
begin
  return replay_ready() | queue_ready();
end;

function accept_ready(): boolean;
begin
  return accept_valid & accept_ahead = 0 & cached(chunk_of(accept.id))
       & line[holder(chunk_of(accept.id))].state = VALID
       & !waiting(chunk_of(accept.id)) & !in_flight(holder(chunk_of(accept.id)));
end;

function scan_candidate(v: line_t): boolean;
begin
  return line[v].state = VALID & line[v].flagged & !in_flight(v);
end;

function scan_ready(): boolean;
begin
  return scan_state = IDLE & exists v: line_t do scan_candidate(v) end;
end;

function scan_pick(): line_t;
begin
  for v: line_t do
    if scan_candidate(v) & line[v].urgent then
      return v;
    end;
  end;
  for v: line_t do
    if scan_candidate(v) then
      return v;
    end;
  end;
  error "no line to scan";
end;

-- Two completing writes in a row would hold a fill write back by two cycles,
-- so a read-modify-write is not granted in the cycle after another.
function ready(r: requester_t): boolean;
begin
  switch r
    case REQ_MESSAGE: return message_ready() & (FIX_ONE_RMW = 0 | read_stage.kind != RMW);
    case REQ_ACCEPT: return accept_ready() & (FIX_ONE_RMW = 0 | read_stage.kind != RMW);
    else return scan_ready();
  end;
end;

function next_requester(r: requester_t): requester_t;
begin
  switch r
    case REQ_MESSAGE: return REQ_ACCEPT;
    case REQ_ACCEPT: return REQ_SCAN;
    else return REQ_MESSAGE;
  end;
end;

-- UPDATES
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

procedure wait_push(m: msg_t);
begin
  wait[wait_count] := m;
  wait_count := wait_count + 1;
end;

procedure flag(v: line_t; urgent: boolean);
begin
  line[v].flagged := true;
  line[v].urgent := line[v].urgent | urgent;
end;

-- summary and scanner effects of an applied message, in its data cycle
procedure summary_update(v: line_t; m: msg_t; var restart: boolean);
begin
  if m.op = OP_SET then
    if line[v].summary_valid & enabled(m.id)
       & (!line[v].summary_some | better(m.id, line[v].summary_id)) then
      line[v].summary_some := true;
      line[v].summary_id := m.id;
    end;
  else
    if line[v].summary_valid & line[v].summary_some & line[v].summary_id = m.id then
      line[v].summary_valid := false;
      undefine line[v].summary_some;
      undefine line[v].summary_id;
      flag(v, true);
    end;
  end;

  if scan_state = SCANNING & scan_line = v then
    scan_copy[word_of(m.id)] := (m.op = OP_SET);
    if m.op = OP_SET then
      if enabled(m.id) & (!scan_some | better(m.id, scan_best)) then
        scan_some := true;
        scan_best := m.id;
      end;
    elsif scan_some & scan_best = m.id then
      restart := true;
    end;
  end;
end;

procedure tie_summary(v: line_t);
begin
  line[v].summary_valid := true;
  line[v].summary_some := false;
  undefine line[v].summary_id;
end;

-- START
startstate
begin
  undefine line;
  for v: line_t do
    line[v].state := INVALID;
  end;
  undefine queue;
  queue_count := 0;
  undefine wait;
  wait_count := 0;
  accept_valid := false;
  undefine accept;
  accept_ahead := 0;
  for v: line_t do
    read_out[v] := false;
  end;
  undefine fills;
  fill_count := 0;
  undefine read_stage;
  read_stage.kind := NONE;
  undefine write_stage;
  write_stage.valid := false;
  round_robin := REQ_MESSAGE;
  scan_state := IDLE;
  undefine scan_line;
  undefine scan_word;
  undefine scan_copy;
  undefine scan_some;
  undefine scan_best;
  epoch := false;
  undefine resolver;
  resolver.valid := false;
  resolver.epoch := false;
  undefine part_offer;
  part_offer.valid := false;
  part_offer.epoch := false;
  undefine pins;
  pins.valid := false;
  undefine history_1;
  history_1.valid := false;
  undefine history_2;
  history_2.valid := false;
  blocked := false;
  undefine blocked_epoch;
  forward_valid := false;
  undefine forward_id;
  quiet_gap := 0;
  for x: id_t do
    ref[x] := false;
    taken[x] := false;
  end;
  settled := 0;
  draining := false;
  drain_cycles := 0;
end;

function next_fill(): 0..LINES;
begin
  for v: line_t do
    if read_out[v] then
      return v + 1;
    end;
  end;
  return 0;
end;

-- DEADLOCK
-- From any state the inputs may stop, with every read answered at once. The
-- pipeline must then settle within the limit.
rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

-- CYCLE
-- arrival: 0 none, 1..IDS set of ID arrival-1, IDS+1..2*IDS clear
ruleset arrival: 0..2*IDS; respond: boolean; fill_line: 0..LINES do
  rule "cycle"
    (arrival = 0 | queue_count < QUEUE_DEPTH)
    & (!respond | (history_2.valid & quiet_gap = 0))
    & (fill_line = 0 | read_out[fill_line - 1])
    & (!draining | (arrival = 0 & !respond & fill_line = next_fill()))
  ==>
  var
    m: msg_t;
    v: line_t;
    x: id_t;
    c: line_t;
    granted: requester_t;
    grant: boolean;
    set_config_read: boolean;
    restart: boolean;
    scan_done: boolean;
    accept_applied: boolean;
    best_some: boolean;
    best_id: id_t;
    next_resolver: offer_rec;
    next_pins: offer_rec;
    new_data: data_t;
    old_stage: read_stage_rec;
  begin
    restart := false;
    scan_done := false;
    accept_applied := false;
    set_config_read := false;
    grant := false;
    old_stage := read_stage;

    -- RESOLVER AND OFFER (from registers at the start of the cycle)
    best_some := false;
    next_resolver.valid := false;
    next_resolver.epoch := epoch;
    if forall v: line_t do line[v].state != VALID | line[v].summary_valid end then
      for v: line_t do
        if line[v].state = VALID & line[v].summary_some
           & (!best_some | better(line[v].summary_id, best_id)) then
          best_some := true;
          best_id := line[v].summary_id;
        end;
      end;
      if best_some then
        next_resolver.valid := true;
        next_resolver.id := best_id;
      end;
    end;

    -- TOP: north edge, pairing with the response
    next_pins := part_offer;
    if blocked & part_offer.epoch = blocked_epoch then
      undefine next_pins;
      next_pins.valid := false;
    elsif blocked then
      blocked := false;
      undefine blocked_epoch;
    end;
    if !next_pins.valid then
      undefine next_pins;
      next_pins.valid := false;
    end;

    -- PENDING SRAM PORT
    if write_stage.valid then
      line[write_stage.line].data := write_stage.data;
      undefine write_stage;
      write_stage.valid := false;
    elsif fill_count > 0 then
      v := fills[0].line;
      if line[v].state != FILL then
        error "fill data for a line that is not under fill";
      end;
      for w: word_t do
        line[v].data[w] := false;
      end;
      if line[v].has_missed then
        m := line[v].missed;
        line[v].data[word_of(m.id)] := (m.op = OP_SET);
        if m.op = OP_ACCEPT then
          accept_applied := true;
        end;
      end;
      line[v].state := VALID;
      line[v].has_missed := false;
      undefine line[v].missed;
      tie_summary(v);
      line[v].flagged := false;
      line[v].urgent := false;
      if exists w: word_t do line[v].data[w] end then
        flag(v, false);
      end;
      for i: 0..FILL_BUFFER-1 do
        if i < FILL_BUFFER-1 then
          fills[i] := fills[i+1];
        end;
      end;
      undefine fills[FILL_BUFFER-1];
      fill_count := fill_count - 1;
    else
      granted := round_robin;
      for k: 0..2 do
        if !grant & ready(granted) then
          grant := true;
        elsif !grant then
          granted := next_requester(granted);
        end;
      end;
    end;

    -- DATA CYCLE OF LAST CYCLE'S ACCESS
    undefine read_stage;
    read_stage.kind := NONE;
    if old_stage.kind = RMW then
      v := old_stage.line;
      m := old_stage.msg;
      new_data := line[v].data;
      new_data[word_of(m.id)] := (m.op = OP_SET);
      write_stage.valid := true;
      write_stage.line := v;
      write_stage.data := new_data;
      summary_update(v, m, restart);
      if m.op = OP_ACCEPT then
        accept_applied := true;
      end;
    elsif old_stage.kind = COPY then
      scan_copy := line[old_stage.line].data;
      scan_word := 0;
      scan_some := false;
      undefine scan_best;
      scan_state := SCANNING;
    end;

    -- GRANT
    if grant then
      round_robin := next_requester(granted);
      switch granted
        case REQ_MESSAGE:
          if replay_ready() then
            m := wait[0];
            wait_pop();
          else
            m := queue[0];
            queue_pop();
          end;
          read_stage.kind := RMW;
          read_stage.line := holder(chunk_of(m.id));
          read_stage.msg := m;
          set_config_read := (m.op = OP_SET);
        case REQ_ACCEPT:
          read_stage.kind := RMW;
          read_stage.line := holder(chunk_of(accept.id));
          read_stage.msg := accept;
          accept_valid := false;
          undefine accept;
        case REQ_SCAN:
          v := scan_pick();
          read_stage.kind := COPY;
          read_stage.line := v;
          scan_state := COPYING;
          scan_line := v;
          line[v].flagged := false;
      end;
    end;

    -- SCANNER
    -- The scan reads all four configuration SRAMs, so a set that reads its
    -- configuration byte in this cycle takes the cycle from it.
    if scan_state = SCANNING & old_stage.kind != COPY then
      if set_config_read & FIX_SCAN_YIELDS = 0 then
        error "scanner and set read the configuration SRAMs in one cycle";
      elsif !set_config_read then
        x := line[scan_line].chunk * CHUNK_IDS + scan_word;
        if scan_copy[scan_word] & enabled(x) & (!scan_some | better(x, scan_best)) then
          scan_some := true;
          scan_best := x;
        end;
        if scan_word = CHUNK_IDS - 1 then
          scan_done := true;
        else
          scan_word := scan_word + 1;
        end;
      end;
    end;
    if restart then
      scan_word := 0;
      scan_some := false;
      undefine scan_best;
      scan_done := false;
    end;
    if scan_done then
      v := scan_line;
      line[v].summary_valid := true;
      line[v].summary_some := scan_some;
      if scan_some then
        line[v].summary_id := scan_best;
      else
        undefine line[v].summary_id;
      end;
      if !line[v].flagged then
        line[v].urgent := false;
      end;
      scan_state := IDLE;
      undefine scan_line;
      undefine scan_word;
      undefine scan_copy;
      undefine scan_some;
      undefine scan_best;
    end;

    -- EPOCH
    if accept_applied then
      epoch := !epoch;
    end;

    -- PIPELINE REGISTERS OF THE OFFER
    part_offer := resolver;
    resolver := next_resolver;
    if !resolver.valid then
      undefine resolver.id;
    end;
    pins := next_pins;

    -- ACCEPT FORWARDED LAST CYCLE REACHES THE PARTITION
    if forward_valid then
      if accept_valid then
        error "accept arrives while the accept register is full";
      end;
      x := forward_id;
      accept_valid := true;
      accept.op := OP_ACCEPT;
      accept.id := x;
      accept_ahead := queue_count;
      ref[x] := false;
      forward_valid := false;
      undefine forward_id;
    end;

    -- ACCEPT AND MESSAGE TAG STAGE (no SRAM access)
    if accept_valid & !cached(chunk_of(accept.id)) then
      error "accept of an uncached chunk";
    end;
    if accept_valid & accept_ahead = 0
       & (line[holder(chunk_of(accept.id))].state = FILL | waiting(chunk_of(accept.id))) then
      if wait_count < WAIT_DEPTH then
        wait_push(accept);
        accept_valid := false;
        undefine accept;
      end;
    end;
    if queue_count > 0
       & !(accept_valid & accept_ahead = 0 & chunk_of(accept.id) = chunk_of(queue[0].id)) then
      m := queue[0];
      c := chunk_of(m.id);
      if (cached(c) & line[holder(c)].state = FILL) | waiting(c) then
        if wait_count < WAIT_DEPTH then
          wait_push(m);
          queue_pop();
        end;
      elsif !cached(c) then
        -- miss into an invalid line: lines never run short in this model
        for v: line_t do
          if !cached(c) & line[v].state = INVALID then
            undefine line[v];
            line[v].state := FILL;
            line[v].chunk := c;
            line[v].has_missed := true;
            line[v].missed := m;
            line[v].flagged := false;
            line[v].urgent := false;
            read_out[v] := true;
          end;
        end;
        queue_pop();
      end;
    end;

    -- FILL DATA ARRIVES
    if fill_line != 0 then
      if fill_count = FILL_BUFFER then
        error "fill data arrives with the fill buffer full";
      end;
      fills[fill_count].line := fill_line - 1;
      fill_count := fill_count + 1;
      read_out[fill_line - 1] := false;
    end;

    -- MESSAGE ARRIVES
    if arrival != 0 then
      m.op := (arrival <= IDS) ? OP_SET : OP_CLEAR;
      m.id := (arrival <= IDS) ? arrival - 1 : arrival - IDS - 1;
      queue[queue_count] := m;
      queue_count := queue_count + 1;
      ref[m.id] := (m.op = OP_SET);
      if m.op = OP_SET & !(forward_valid & forward_id = m.id) then
        taken[m.id] := false;
      end;
    end;

    -- CORE RESPONSE TO THE OFFER DRIVEN TWO CYCLES AGO
    if quiet_gap > 0 then
      quiet_gap := quiet_gap - 1;
    end;
    if respond then
      x := history_2.id;
      if taken[x] then
        error "ID accepted twice without a set between";
      end;
      taken[x] := true;
      forward_valid := true;
      forward_id := x;
      blocked := true;
      blocked_epoch := history_2.epoch;
      quiet_gap := RESPONSE_GAP;
    end;
    history_2 := history_1;
    history_1 := pins;

    -- SETTLING
    if all_quiet() then
      if settled < 3 then
        settled := settled + 1;
      end;
    else
      settled := 0;
    end;

    if draining & settled = 3 then
      draining := false;
      drain_cycles := 0;
    elsif draining then
      if drain_cycles = DRAIN_LIMIT then
        error "pipeline does not settle after inputs stop";
      end;
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;

-- CHECKS
invariant "line data equals the pending set"
  forall v: line_t do
    line[v].state != VALID | in_flight(v)
    | forall w: word_t do
        unapplied_id(line[v].chunk * CHUNK_IDS + w)
        | line[v].data[w] = ref[line[v].chunk * CHUNK_IDS + w]
      end
  end;

invariant "summary of a quiet line is its best ID"
  forall v: line_t do
    !line_quiet(v)
    | (line[v].summary_valid & line[v].summary_some = line_best_some(v)
       & (!line[v].summary_some | line[v].summary_id = line_best(v)))
  end;

invariant "settled offer is the best pending ID"
  settled < 3
  | (part_offer.valid = (exists v: line_t do line[v].state = VALID & line_best_some(v) end)
     & (!part_offer.valid
        | exists v: line_t do line[v].state = VALID & line_best_some(v) & line_best(v) = part_offer.id end)
     & forall v: line_t do
         line[v].state != VALID | !line_best_some(v)
         | line_best(v) = part_offer.id | better(part_offer.id, line_best(v))
       end);

invariant "offer carries the current epoch once settled"
  settled < 3 | part_offer.epoch = epoch;
