-- Queue manager and pick pipeline

const
  TARGET_COUNT: 3;
  PHY_COUNT: 2;
  ROW_SIZE: 2;
  ROW_COUNT: 2;
  POOL_DEPTH: 2;
  WRITE_DEPTH: 2;
  LOOP_LENGTH: 4;

  -- Review fixes, each true in the design
  FIX_REUSE: true;
  FIX_INDEX: true;
  FIX_MERGE: true;
  FIX_SUMMARY: true;

type
  target_t: 0..TARGET_COUNT-1;
  slot_t: 0..ROW_SIZE-1;
  row_t: 0..ROW_COUNT-1;
  phy_t: 0..PHY_COUNT-1;
  index_t: scalarset(POOL_DEPTH);
  mask_t: 1..3;
  seq_t: 0..1;
  phase_t: 0..LOOP_LENGTH-1;
  count_t: 0..POOL_DEPTH+2;

  context_state_t: enum {
    X_NONE,
    X_LOADING,
    X_HEAD,
    X_WAIT,
    X_EOQ,
    X_DRY
  };

  connection_t: enum {
    C_IDLE,
    C_GRANTED,
    C_ENABLED,
    C_STOPPING,
    C_RELEASE,
    C_BACKOFF
  };

  word_t: record
    valid: boolean;
    index: index_t;
    mask: mask_t;
  end;

  entry_t: record
    index: index_t;
    mask: mask_t;
  end;

  frame_t: record
    target: target_t;
    seq: seq_t;
  end;

  transfer_t: record
    valid: boolean;
    phy: phy_t;
    frame: frame_t;
  end;

  offer_t: record
    valid: boolean;
    target: target_t;
    mask: mask_t;
  end;

  append_t: record
    valid: boolean;
    has_index: boolean;
    index: index_t;
    target: target_t;
    mask: mask_t;
    seq: seq_t;
    tail: index_t;
  end;

  held_t: record
    valid: boolean;
    target: target_t;
    late_valid: boolean;
    late: entry_t;
  end;

  context_t: record
    state: context_state_t;
    index: index_t;
    mask: mask_t;
    word: word_t;
  end;

  write_t: record
    target: target_t;
    set: boolean;
    mask: mask_t;
  end;

  pointer_t: record
    row: row_t;
    after: 0..ROW_SIZE;
  end;

  row_bits_t: array [slot_t] of array [phy_t] of boolean;
  view_t: array [target_t] of array [phy_t] of boolean;

  pick_t: record
    valid: boolean;
    row: row_t;
    bits: row_bits_t;
    set_after: array [phy_t] of boolean;
    clear_after: array [slot_t] of boolean;
    found: boolean;
    slot: slot_t;
  end;

  return_t: record
    valid: boolean;
    target: target_t;
  end;

var
  phase: phase_t;
  stopped: boolean;

  -- Ingress and pool
  offer: offer_t;
  append: append_t;
  free: array [index_t] of boolean;
  next: array [index_t] of word_t;

  -- Queue tables
  queue_valid: array [target_t] of boolean;
  tail: array [target_t] of index_t;
  head: array [target_t] of entry_t;
  held: array [phy_t] of held_t;
  context: array [phy_t] of context_t;
  grants: array [0..PHY_COUNT-1] of phy_t;
  grant_count: 0..PHY_COUNT;

  -- Dispatch pipeline
  read_data: transfer_t;
  output: transfer_t;

  -- Eligibility and pick loops
  eligible: array [target_t] of array [phy_t] of boolean;
  writes: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  summary: array [phy_t] of array [row_t] of boolean;
  pointer: array [phy_t] of pointer_t;
  pick: array [phy_t] of pick_t;

  -- Connection side and retry engine
  connection: array [phy_t] of connection_t;
  backoff: array [target_t] of boolean;
  eligibility_return: return_t;

  -- Checker state
  frame: array [index_t] of frame_t;
  live: array [index_t] of boolean;
  sent: array [target_t] of seq_t;

-- Address helpers

function row_of(t: target_t): row_t;
begin
  return t / ROW_SIZE;
end;

function slot_of(t: target_t): slot_t;
begin
  return t % ROW_SIZE;
end;

function exists_at(r: row_t; s: slot_t): boolean;
begin
  return r * ROW_SIZE + s < TARGET_COUNT;
end;

-- Vary the port mask of target 0 only: target 1 is on port 0, target 2 on port 1
function offer_allowed(t: target_t; m: mask_t): boolean;
begin
  return t = 0 ? m != 2 : m = t;
end;

function in_mask(m: mask_t; q: phy_t): boolean;
begin
  return q = 0 ? m % 2 = 1 : m >= 2;
end;

-- Eligibility with pending writes applied in order
function current_eligible(t: target_t; q: phy_t): boolean;
var
  value: boolean;
begin
  value := eligible[t][q];
  for w: 0..WRITE_DEPTH-1 do
    if w < write_count & writes[w].target = t then
      value := writes[w].set & in_mask(writes[w].mask, q);
    endif;
  endfor;
  return value;
end;

function row_any(r: row_t; q: phy_t): boolean;
begin
  return exists s: slot_t do
    exists_at(r, s) & current_eligible(r * ROW_SIZE + s, q)
  endexists;
end;

function holder(t: target_t): 0..PHY_COUNT;
begin
  for p: phy_t do
    if held[p].valid & held[p].target = t then
      return p;
    endif;
  endfor;
  return PHY_COUNT;
end;

function context_busy(p: phy_t): boolean;
begin
  return context[p].state = X_WAIT | context[p].state = X_EOQ |
         (read_data.valid & read_data.phy = p) |
         (output.valid & output.phy = p);
end;

function pending_frames(t: target_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: index_t do
    if live[i] & frame[i].target = t then
      n := n + 1;
    endif;
  endfor;
  if append.valid & !append.has_index then
    if append.target = t then
      n := n + 1;
    endif;
  endif;
  if read_data.valid & read_data.frame.target = t then
    n := n + 1;
  endif;
  if output.valid & output.frame.target = t then
    n := n + 1;
  endif;
  return n;
end;

-- Find the first queued descriptor of a target

function chain_start(t: target_t; var start: index_t): boolean;
var
  p: 0..PHY_COUNT;
begin
  p := holder(t);
  if p = PHY_COUNT then
    if queue_valid[t] then
      start := head[t].index;
      return true;
    endif;
    return false;
  endif;
  switch context[p].state
  case X_LOADING:
    start := head[t].index;
    return true;
  case X_HEAD:
    start := context[p].index;
    return true;
  case X_WAIT:
    if context[p].word.valid then
      start := context[p].word.index;
      return true;
    elsif held[p].late_valid then
      start := held[p].late.index;
      return true;
    endif;
    return false;
  case X_EOQ:
    if held[p].late_valid then
      start := held[p].late.index;
      return true;
    endif;
    return false;
  else
    return false;
  endswitch;
end;

-- Count the places that hold each index
function ownership_holds(): boolean;
var
  n: array [index_t] of count_t;
  cursor: index_t;
  walking: boolean;
  steps: 0..POOL_DEPTH+1;
begin
  for i: index_t do
    n[i] := free[i] ? 1 : 0;
  endfor;
  if append.valid & append.has_index then
    n[append.index] := n[append.index] + 1;
  endif;
  if FIX_REUSE then
    for p: phy_t do
      if context[p].state = X_WAIT | context[p].state = X_EOQ then
        n[context[p].index] := n[context[p].index] + 1;
      endif;
    endfor;
  endif;
  for t: target_t do
    walking := chain_start(t, cursor);
    steps := 0;
    while walking & steps <= POOL_DEPTH do
      if n[cursor] < POOL_DEPTH + 2 then
        n[cursor] := n[cursor] + 1;
      endif;
      steps := steps + 1;
      if next[cursor].valid then
        cursor := next[cursor].index;
      else
        walking := false;
      endif;
    endwhile;
  endfor;
  return forall i: index_t do n[i] = 1 endforall;
end;

procedure release_index(i: index_t);
begin
  free[i] := true;
  undefine next[i];
  next[i].valid := false;
  undefine frame[i];
  live[i] := false;
end;

-- Arbitration order matters only when two phys compete
function arbitration_matters(): boolean;
begin
  return forall p: phy_t do
           context[p].state = X_HEAD & connection[p] = C_ENABLED
         endforall |
         forall p: phy_t do
           connection[p] = C_RELEASE | connection[p] = C_BACKOFF
         endforall;
end;

-- Eligibility writes

procedure snoop_set(t: target_t; m: mask_t);
begin
  for q: phy_t do
    if pick[q].valid & phase != (q + LOOP_LENGTH - 1) % LOOP_LENGTH then
      if pick[q].row = row_of(t) then
        for x: phy_t do
          if in_mask(m, x) then
            pick[q].set_after[x] := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

procedure push_write(t: target_t; set: boolean; m: mask_t);
begin
  assert write_count < WRITE_DEPTH "eligibility write queue overflow";
  writes[write_count].target := t;
  writes[write_count].set := set;
  if set then
    writes[write_count].mask := m;
  else
    undefine writes[write_count].mask;
  endif;
  write_count := write_count + 1;
end;

procedure set_eligible(t: target_t; m: mask_t);
begin
  push_write(t, true, m);
  for q: phy_t do
    if in_mask(m, q) then
      summary[q][row_of(t)] := true;
    endif;
  endfor;
  snoop_set(t, m);
end;

procedure pop_write();
begin
  alias w: writes[0] do
  for q: phy_t do
    eligible[w.target][q] := w.set & in_mask(w.mask, q);
  endfor;
  endalias;
  for w: 0..WRITE_DEPTH-2 do
    if w + 1 < write_count then
      writes[w] := writes[w + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- Pick stages

procedure pick_find_row(p: phy_t);
begin
  undefine pick[p];
  pick[p].valid := false;
  for k: 0..ROW_COUNT-1 do
    if !pick[p].valid & summary[p][(pointer[p].row + k) % ROW_COUNT] then
      pick[p].valid := true;
      pick[p].row := (pointer[p].row + k) % ROW_COUNT;
    endif;
  endfor;
  if !pick[p].valid then
    undefine pick[p];
    pick[p].valid := false;
  endif;
end;

procedure pick_read_row(p: phy_t);
begin
  alias r: pick[p].row do
  for s: slot_t do
    for q: phy_t do
      if exists_at(r, s) then
        pick[p].bits[s][q] := FIX_MERGE ?
          current_eligible(r * ROW_SIZE + s, q) :
          eligible[r * ROW_SIZE + s][q];
        cover "row read merges a pending write"
          FIX_MERGE & pick[p].bits[s][q] != eligible[r * ROW_SIZE + s][q];
      else
        pick[p].bits[s][q] := false;
      endif;
    endfor;
    pick[p].clear_after[s] := false;
  endfor;
  for q: phy_t do
    pick[p].set_after[q] := false;
  endfor;
  endalias;
end;

procedure pick_find_target(p: phy_t);
var
  start: 0..ROW_SIZE;
begin
  start := pick[p].row = pointer[p].row ? pointer[p].after : 0;
  pick[p].found := false;
  for s: slot_t do
    if !pick[p].found & s >= start & pick[p].bits[s][p] then
      pick[p].found := true;
      pick[p].slot := s;
    endif;
  endfor;
end;

-- Decision stage steps

procedure decide_end_of_queue(p: phy_t);
var
  t: target_t;
begin
  t := held[p].target;
  alias x: context[p] do
  if FIX_REUSE then
    release_index(x.index);
  endif;
  if held[p].late_valid then
    cover "end of queue hands over a late successor" true;
    x.state := X_HEAD;
    x.index := held[p].late.index;
    x.mask := held[p].late.mask;
    undefine x.word;
    held[p].late_valid := false;
    undefine held[p].late;
  else
    queue_valid[t] := false;
    undefine tail[t];
    undefine x;
    x.state := X_DRY;
  endif;
  endalias;
end;

procedure decide_append(var head_port_used: boolean; decided_end: 0..PHY_COUNT);
var
  t: target_t;
  p: 0..PHY_COUNT;
begin
  alias a: append do
  t := a.target;
  p := holder(t);
  assert !queue_valid[t] | !isundefined(a.tail) "append lost its tail read";

  if p != PHY_COUNT then
    cover "append to a held target in the cycle its end of queue is decided"
      decided_end = p;
    if queue_valid[t] then
      cover "append links behind a descriptor whose end of queue is pending"
        context[p].state = X_EOQ;
      next[a.tail].valid := true;
      next[a.tail].index := a.index;
      next[a.tail].mask := a.mask;
      if !held[p].late_valid then
        held[p].late_valid := true;
        held[p].late.index := a.index;
        held[p].late.mask := a.mask;
      endif;
    else
      assert context[p].state = X_DRY "held target without frames is not dry";
      cover "append becomes the next head of a dry context" true;
      context[p].state := X_HEAD;
      context[p].index := a.index;
      context[p].mask := a.mask;
    endif;
  else
    if queue_valid[t] then
      next[a.tail].valid := true;
      next[a.tail].index := a.index;
      next[a.tail].mask := a.mask;
    else
      head[t].index := a.index;
      head[t].mask := a.mask;
      head_port_used := true;
      set_eligible(t, a.mask);
    endif;
  endif;

  tail[t] := a.index;
  queue_valid[t] := true;
  undefine a;
  a.valid := false;
  endalias;
end;

procedure decide_release(p: phy_t);
var
  t: target_t;
begin
  t := held[p].target;
  if context[p].state = X_HEAD then
    head[t].index := context[p].index;
    head[t].mask := context[p].mask;
    if connection[p] = C_RELEASE then
      cover "release requeues frames" true;
      set_eligible(t, context[p].mask);
    else
      backoff[t] := true;
    endif;
  else
    assert context[p].state = X_DRY & connection[p] = C_RELEASE
      "release of a context that is not settled";
  endif;
  undefine held[p];
  held[p].valid := false;
  held[p].late_valid := false;
  undefine context[p];
  context[p].state := X_NONE;
  connection[p] := C_IDLE;
end;

procedure decide_pick(p: phy_t);
var
  t: target_t;
  empty_after: boolean;
  raced: boolean;
begin
  alias k: pick[p] do
  if k.found then
    t := k.row * ROW_SIZE + k.slot;
    cover "pick dropped, target granted by another port since the read"
      k.clear_after[k.slot];
    if holder(t) = PHY_COUNT & !k.clear_after[k.slot] &
       connection[p] = C_IDLE & !held[p].valid & write_count < WRITE_DEPTH then

      -- Grant
      assert queue_valid[t] "grant of a target without frames";
      assert !backoff[t] "grant of a target in backoff";
      assert in_mask(head[t].mask, p) "grant on a port outside the head frame's mask";
      held[p].valid := true;
      held[p].target := t;
      held[p].late_valid := false;
      undefine held[p].late;
      context[p].state := X_LOADING;
      grants[grant_count] := p;
      grant_count := grant_count + 1;
      push_write(t, false, 1);
      for q: phy_t do
        if pick[q].valid & q != p & pick[q].row = k.row &
           phase != (q + LOOP_LENGTH - 1) % LOOP_LENGTH then
          pick[q].clear_after[k.slot] := true;
        endif;
      endfor;
      pointer[p].row := k.row;
      pointer[p].after := k.slot + 1;

      -- Clear the summary bits that this grant empties
      raced := exists s: slot_t do k.clear_after[s] endexists;
      for q: phy_t do
        empty_after := forall s: slot_t do s = k.slot | !k.bits[s][q] endforall;
        if FIX_SUMMARY & empty_after & !k.set_after[q] & summary[q][k.row] then
          cover "summary bit cleared at grant" true;
          summary[q][k.row] := false;
        endif;
        if summary[q][k.row] & !row_any(k.row, q) then
          cover "summary bit left stale by two decisions in one pick loop" true;
          assert raced | k.set_after[q]
            "summary exactness: a grant leaves a summary bit without a row bit";
        endif;
      endfor;
    endif;
  else

    -- Miss
    if !(exists s: slot_t do k.bits[s][p] endexists) then
      cover "summary clear cancelled by a set after the read" k.set_after[p];
      if !k.set_after[p] then
        summary[p][k.row] := false;
      endif;
    else
      cover "miss in the pointer row with targets below the pointer" true;
    endif;
    if k.row = pointer[p].row then
      pointer[p].row := (k.row + 1) % ROW_COUNT;
      pointer[p].after := 0;
    endif;
  endif;
  undefine k;
  k.valid := false;
  endalias;
end;

procedure decide_return();
begin
  alias e: eligibility_return do
  assert holder(e.target) = PHY_COUNT & queue_valid[e.target]
    "return of a held or empty target";
  cover "backed-off target returns to eligibility" true;
  set_eligible(e.target, head[e.target].mask);
  undefine e;
  e.valid := false;
  endalias;
end;

procedure load_grant();
var
  p: phy_t;
  t: target_t;
begin
  p := grants[0];
  t := held[p].target;
  assert context[p].state = X_LOADING & queue_valid[t] "grant queue out of step";
  context[p].state := X_HEAD;
  context[p].index := head[t].index;
  context[p].mask := head[t].mask;
  undefine head[t];
  connection[p] := C_GRANTED;
  for g: 0..PHY_COUNT-2 do
    if g + 1 < grant_count then
      grants[g] := grants[g + 1];
    endif;
  endfor;
  grant_count := grant_count - 1;
  undefine grants[grant_count];
end;

-- Allocate a free index, all of which look the same
procedure allocate(free_before: array [index_t] of boolean);
var
  done: boolean;
begin
  done := false;
  for i: index_t do
    if !done & free_before[i] then
      done := true;
      append.has_index := true;
      append.index := i;
      free[i] := false;
      frame[i].target := append.target;
      frame[i].seq := append.seq;
      live[i] := true;
      undefine next[i];
      next[i].valid := false;
    endif;
  endfor;
  assert done "allocation without a free index";
end;

-- Initial state

startstate "after initialization"
begin
  phase := 0;
  stopped := false;
  undefine offer;
  offer.valid := false;
  undefine append;
  append.valid := false;
  for i: index_t do
    free[i] := true;
    undefine next[i];
    next[i].valid := false;
    undefine frame[i];
    live[i] := false;
  endfor;
  for t: target_t do
    queue_valid[t] := false;
    undefine tail[t];
    undefine head[t];
    for q: phy_t do
      eligible[t][q] := false;
    endfor;
    backoff[t] := false;
    sent[t] := 0;
  endfor;
  for p: phy_t do
    undefine held[p];
    held[p].valid := false;
    held[p].late_valid := false;
    undefine context[p];
    context[p].state := X_NONE;
    connection[p] := C_IDLE;
    for r: row_t do
      summary[p][r] := false;
    endfor;
    pointer[p].row := ROW_COUNT - 1;
    pointer[p].after := ROW_SIZE;
    undefine pick[p];
    pick[p].valid := false;
  endfor;
  undefine grants;
  grant_count := 0;
  undefine read_data;
  read_data.valid := false;
  undefine output;
  output.valid := false;
  undefine writes;
  write_count := 0;
  undefine eligibility_return;
  eligibility_return.valid := false;
end;

-- Clock edge

ruleset ready: boolean; first: phy_t do
rule "clock"
  (ready | output.valid) & (first = 0 | arbitration_matters())
==>
var
  free_before: array [index_t] of boolean;
  next_before: array [index_t] of word_t;
  end_before: array [phy_t] of boolean;
  append_before: boolean;
  writes_before: 0..WRITE_DEPTH;
  head_port_used: boolean;
  decided_end: 0..PHY_COUNT;
  stall: boolean;
  released: boolean;
  p: phy_t;
  issued: boolean;
  t: target_t;
begin
  free_before := free;
  next_before := next;
  for q: phy_t do
    end_before[q] := context[q].state = X_EOQ;
  endfor;
  append_before := append.valid;
  writes_before := write_count;
  head_port_used := false;

  -- Transfer on the dispatch bus
  if output.valid & ready then
    t := output.frame.target;
    assert held[output.phy].valid & held[output.phy].target = t
      "frame dispatched for a phy that does not hold its target";
    assert output.frame.seq = sent[t] "frame dispatched out of order";
    sent[t] := 1 - sent[t];
    undefine output;
    output.valid := false;

    -- Restart the sequence of a target with nothing pending
    if pending_frames(t) = 0 then
      sent[t] := 0;
    endif;
  endif;

  -- Move read data into the output register
  if read_data.valid & !output.valid then
    output := read_data;
    undefine read_data;
    read_data.valid := false;
  endif;

  -- Chase next pointers read last cycle
  for q: phy_t do
    alias x: context[q] do
    if x.state = X_WAIT then
      if x.word.valid then
        if FIX_REUSE then
          release_index(x.index);
        endif;
        x.state := X_HEAD;
        x.index := x.word.index;
        x.mask := x.word.mask;
        undefine x.word;
      else
        x.state := X_EOQ;
        undefine x.mask;
        undefine x.word;
      endif;
    endif;
    endalias;
  endfor;

  -- Run pick stages 1 to 3
  for q: phy_t do
    if phase = (q + LOOP_LENGTH - 1) % LOOP_LENGTH then
      pick_find_row(q);
    elsif phase = q & pick[q].valid then
      pick_read_row(q);
    elsif phase = (q + 1) % LOOP_LENGTH & pick[q].valid then
      pick_find_target(q);
    endif;
  endfor;

  -- Issue one dispatch read
  issued := false;
  for k: phy_t do
    p := (first + k) % PHY_COUNT;
    if !issued & !read_data.valid & context[p].state = X_HEAD &
       connection[p] = C_ENABLED then
      issued := true;
      alias x: context[p] do
      assert live[x.index] & !free[x.index] "dispatch of a descriptor without a live frame";
      read_data.valid := true;
      read_data.phy := p;
      read_data.frame := frame[x.index];
      live[x.index] := false;
      x.state := X_WAIT;
      x.word := next_before[x.index];
      undefine x.mask;
      held[p].late_valid := false;
      undefine held[p].late;
      if !FIX_REUSE then
        release_index(x.index);
      endif;
      endalias;
    endif;
  endfor;

  -- Decision stage
  stall := false;
  if append_before & !append.has_index then
    if exists i: index_t do free_before[i] endexists then
      allocate(free_before);
    else
      stall := true;

      -- While the stage waits, only a chase past a linked descriptor frees an index
      assert exists q: phy_t do
        (connection[q] = C_GRANTED | connection[q] = C_ENABLED) &
        ((context[q].state = X_HEAD & next[context[q].index].valid) |
         (context[q].state = X_WAIT & context[q].word.valid))
      endexists
        "deadlock: the decision stage waits for an index that only a decision can free";
    endif;
  endif;

  if !stall then
    if writes_before > 0 then
      pop_write();
    endif;

    decided_end := PHY_COUNT;
    for q: phy_t do
      if decided_end = PHY_COUNT & end_before[q] then
        decided_end := q;
      endif;
    endfor;

    if append_before then
      decide_append(head_port_used, decided_end);
    endif;

    if decided_end != PHY_COUNT then
      decide_end_of_queue(decided_end);
    endif;

    released := false;
    for k: phy_t do
      p := (first + k) % PHY_COUNT;
      if !released & (connection[p] = C_RELEASE | connection[p] = C_BACKOFF) &
         !context_busy(p) &
         (context[p].state = X_DRY |
          (!head_port_used &
           (connection[p] = C_BACKOFF | write_count < WRITE_DEPTH))) then
        released := true;
        head_port_used := head_port_used | context[p].state = X_HEAD;
        decide_release(p);
      endif;
    endfor;

    for q: phy_t do
      if phase = (q + 2) % LOOP_LENGTH & pick[q].valid then
        decide_pick(q);
      endif;
    endfor;

    if eligibility_return.valid & write_count < WRITE_DEPTH then
      decide_return();
    endif;

    if grant_count > 0 & !head_port_used then
      load_grant();
    endif;
  else
    -- The write port still drains while the decision stage waits
    if writes_before > 0 then
      pop_write();
    endif;
    for q: phy_t do
      if phase = (q + 2) % LOOP_LENGTH & pick[q].valid then
        undefine pick[q];
        pick[q].valid := false;
      endif;
    endfor;
  endif;

  -- Accept a descriptor
  if offer.valid & !append_before & !append.valid &
     (!FIX_INDEX | exists i: index_t do free_before[i] endexists) then
    t := offer.target;
    append.seq := (sent[t] + pending_frames(t)) % 2;
    append.valid := true;
    append.target := t;
    append.mask := offer.mask;
    if queue_valid[t] then
      append.tail := tail[t];
    else
      undefine append.tail;
    endif;
    append.has_index := false;
    undefine append.index;
    if FIX_INDEX then
      allocate(free_before);
    endif;
    undefine offer;
    offer.valid := false;
  endif;
  cover "pool exhausted" forall i: index_t do !free[i] endforall;

  phase := (phase + 1) % LOOP_LENGTH;
end;
end;

-- Transport layer, connection side and retry engine

ruleset t: target_t; m: mask_t do
  -- Offer a descriptor only when the next edge accepts it
  rule "descriptor offered"
    offer_allowed(t, m) & !offer.valid & !stopped & !append.valid &
    (!FIX_INDEX | exists i: index_t do free[i] endexists)
  ==>
  begin
    offer.valid := true;
    offer.target := t;
    offer.mask := m;
  end;
end;

rule "input stops"
  !stopped
==>
begin
  stopped := true;
end;

ruleset p: phy_t do
  rule "connection opens or flushes"
    connection[p] = C_GRANTED
  ==>
  begin
    connection[p] := C_ENABLED;
  end;

  rule "OPEN rejected for backoff"
    connection[p] = C_GRANTED
  ==>
  begin
    connection[p] := C_BACKOFF;
  end;

  rule "connection closes"
    connection[p] = C_ENABLED
  ==>
  begin
    connection[p] := C_STOPPING;
  end;

  rule "release requested"
    connection[p] = C_STOPPING & !context_busy(p)
  ==>
  begin
    connection[p] := C_RELEASE;
  end;
end;

ruleset t: target_t do
  rule "backoff ends"
    backoff[t] & !eligibility_return.valid
  ==>
  begin
    eligibility_return.valid := true;
    eligibility_return.target := t;
    backoff[t] := false;
  end;
end;

-- Property helpers

procedure view_eligibility(var v: view_t);
begin
  v := eligible;
  for w: 0..WRITE_DEPTH-1 do
    if w < write_count then
      for q: phy_t do
        v[writes[w].target][q] := writes[w].set & in_mask(writes[w].mask, q);
      endfor;
    endif;
  endfor;
end;

function eligible_targets_idle(): boolean;
var
  v: view_t;
begin
  view_eligibility(v);
  return forall t: target_t do forall q: phy_t do
    !v[t][q] |
    (holder(t) = PHY_COUNT & queue_valid[t] & !backoff[t] &
     in_mask(head[t].mask, q))
  endforall endforall;
end;

function idle_targets_eligible(): boolean;
var
  v: view_t;
begin
  view_eligibility(v);
  return forall t: target_t do
    holder(t) != PHY_COUNT | !queue_valid[t] | backoff[t] |
    (eligibility_return.valid & eligibility_return.target = t) |
    forall q: phy_t do !in_mask(head[t].mask, q) | v[t][q] endforall
  endforall;
end;

function summary_consistent(): boolean;
var
  v: view_t;
begin
  view_eligibility(v);
  return forall t: target_t do forall q: phy_t do
    !v[t][q] | summary[q][row_of(t)]
  endforall endforall;
end;

-- Properties

invariant "ownership: each descriptor is free, appending, queued or dispatching, once"
  ownership_holds();

invariant "a target is held by at most one phy"
  forall p: phy_t do forall q: phy_t do
    p = q | !held[p].valid | !held[q].valid | held[p].target != held[q].target
  endforall endforall;

invariant "an eligible target is idle, queued and in its head frame's ports"
  eligible_targets_idle();

invariant "an idle queued target is eligible unless it waits for its backoff"
  idle_targets_eligible();

invariant "summary consistency: a summary bit is set wherever a row bit is set"
  summary_consistent();

liveness "every queued frame is dispatched when input stops"
  !stopped |
  (!offer.valid & !append.valid & !read_data.valid & !output.valid &
   forall i: index_t do free[i] endforall);
