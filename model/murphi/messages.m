-- Connection message protocol

const
  PHY_COUNT: 2;
  TARGET_COUNT: 1;
  QUEUE_LIMIT: 1;
  EVENT_DEPTH: 3;
  PASS_COUNT: 8;
  BACKOFF_SHORT: 1;
  BACKOFF_LONG: 3;

  -- The link layer follows the CLOSED of a CANCEL with PHY_STATUS.
  STATUS_AFTER_CANCEL: true;

  -- A phy that sees PHY_STATUS down while its OPEN is unanswered sends CANCEL.
  CANCEL_AFTER_DOWN: true;

type
  phy_t: scalarset(PHY_COUNT);
  target_t: 0..TARGET_COUNT-1;
  frame_count_t: 0..QUEUE_LIMIT;
  pass_t: 0..PASS_COUNT-1;
  kind_t: 0..2;

  manager_state_t: enum {
    M_CANCEL,
    M_CANCEL_WAIT,
    M_IDLE,
    M_GRANTED,
    M_OPEN_WAIT,
    M_OPEN,
    M_DRAIN,
    M_CLOSE_WAIT,
    M_FLUSH,
    M_RELEASE
  };

  event_t: enum {
    E_ACCEPT,
    E_REJECT_RETRY,
    E_REJECT_PATHWAY,
    E_REJECT_FATAL,
    E_CLOSED,
    E_BREAK,
    E_UP,
    E_DOWN
  };

  link_state_t: enum { L_IDLE, L_OPENING, L_OPEN, L_CLOSING };

  manager_t: record
    state: manager_state_t;
    target: target_t;
    kind: kind_t;
    ready: boolean;
    cancel_due: boolean;
    busy: boolean;
    busy_sent: boolean;
  end;

  link_t: record
    up: boolean;
    state: link_state_t;
    target: target_t;
    events: array [0..EVENT_DEPTH-1] of event_t;
    event_count: 0..EVENT_DEPTH;
  end;

  target_state_t: record
    frames: frame_count_t;
    eligible: boolean;
    failed: boolean;
    backoff: boolean;
    expiry: pass_t;
  end;

var
  manager: array [phy_t] of manager_t;
  link: array [phy_t] of link_t;
  target: array [target_t] of target_state_t;
  core_init: boolean;
  link_reset: boolean;
  sweep_pass: pass_t;
  sweep_position: target_t;
  return_valid: boolean;
  return_target: target_t;
  quiet: boolean;

-- Queue side helpers

function holder_exists(t: target_t): boolean;
begin
  return exists p: phy_t do
    manager[p].state != M_CANCEL & manager[p].state != M_CANCEL_WAIT &
    manager[p].state != M_IDLE & manager[p].target = t
  endexists;
end;

function holds_target(p: phy_t): boolean;
begin
  return manager[p].state != M_CANCEL & manager[p].state != M_CANCEL_WAIT &
         manager[p].state != M_IDLE;
end;

function cancel_owed(p: phy_t): boolean;
begin
  return manager[p].state = M_CANCEL | manager[p].cancel_due;
end;

function expired(t: target_t): boolean;
begin
  return (sweep_pass + PASS_COUNT - target[t].expiry) % PASS_COUNT < PASS_COUNT / 2;
end;

-- Link side helpers

function in_flight(p: phy_t; e: event_t): boolean;
begin
  return exists i: 0..EVENT_DEPTH-1 do
    i < link[p].event_count & link[p].events[i] = e
  endexists;
end;

procedure push_event(p: phy_t; e: event_t);
begin
  assert link[p].event_count < EVENT_DEPTH "event FIFO overflow";
  if !link_reset then
    link[p].events[link[p].event_count] := e;
    link[p].event_count := link[p].event_count + 1;
  endif;
end;

procedure pop_event(p: phy_t);
begin
  for i: 0..EVENT_DEPTH-2 do
    if i + 1 < link[p].event_count then
      link[p].events[i] := link[p].events[i + 1];
    endif;
  endfor;
  link[p].event_count := link[p].event_count - 1;
  undefine link[p].events[link[p].event_count];
end;

procedure link_to_idle(p: phy_t);
begin
  link[p].state := L_IDLE;
  undefine link[p].target;
end;

-- Manager helpers

procedure release(p: phy_t; k: kind_t);
begin
  manager[p].state := M_RELEASE;
  manager[p].kind := k;
end;

procedure unhold(p: phy_t);
begin
  if manager[p].cancel_due then
    manager[p].state := M_CANCEL;
    manager[p].cancel_due := false;
  else
    manager[p].state := M_IDLE;
  endif;
  undefine manager[p].target;
  undefine manager[p].kind;
end;

-- Ignore an event that belongs to a connection or OPEN abandoned by a CANCEL
procedure ignore_before_cancel(p: phy_t; e: event_t);
begin
  cover "OPEN_ACCEPT ignored, CANCEL owed or sent" e = E_ACCEPT;
  cover "OPEN_REJECT ignored, CANCEL owed or sent"
    e = E_REJECT_RETRY | e = E_REJECT_PATHWAY | e = E_REJECT_FATAL;
  cover "BREAK ignored, CANCEL owed or sent" e = E_BREAK;
  cover "CLOSED ignored, CANCEL not yet sent" e = E_CLOSED;
end;

-- Ignore the CLOSED of a CANCEL whose place a target's close took
procedure ignore_second_closed(p: phy_t);
begin
  cover "second CLOSED ignored when idle" manager[p].state = M_IDLE;
  cover "second CLOSED ignored after grant"
    manager[p].state = M_GRANTED | manager[p].state = M_OPEN_WAIT |
    manager[p].state = M_FLUSH | manager[p].state = M_RELEASE;
end;

procedure unexpected(p: phy_t; e: event_t);
begin
  error "event not expected in this manager state";
end;

-- Event handling
procedure receive(p: phy_t; e: event_t);
begin
  alias m: manager[p] do

  -- Track the phy ready flag
  if e = E_UP then
    m.ready := true;
  elsif e = E_DOWN then
    m.ready := false;
  endif;

  switch m.state

  case M_CANCEL:
    if e != E_UP & e != E_DOWN then
      ignore_before_cancel(p, e);
    endif;

  case M_CANCEL_WAIT:
    if e = E_CLOSED then
      m.state := M_IDLE;
    elsif e != E_UP & e != E_DOWN then
      ignore_before_cancel(p, e);
    endif;

  case M_IDLE, M_GRANTED, M_FLUSH:
    if e = E_CLOSED then
      ignore_second_closed(p);
    elsif e != E_UP & e != E_DOWN then
      unexpected(p, e);
    endif;

  case M_RELEASE:
    if m.cancel_due then
      if e != E_UP & e != E_DOWN then
        ignore_before_cancel(p, e);
      endif;
    elsif e = E_CLOSED then
      ignore_second_closed(p);
    elsif e != E_UP & e != E_DOWN then
      unexpected(p, e);
    endif;

  case M_OPEN_WAIT:
    switch e
    case E_ACCEPT:
      m.state := M_OPEN;
    case E_REJECT_RETRY:
      release(p, 1);
    case E_REJECT_PATHWAY:
      release(p, 2);
    case E_REJECT_FATAL:
      target[m.target].failed := true;
      m.state := M_FLUSH;
    case E_DOWN:
      if CANCEL_AFTER_DOWN then
        m.cancel_due := true;
      endif;
      release(p, 0);
    case E_CLOSED:
      ignore_second_closed(p);
    case E_UP:
    else
      unexpected(p, e);
    endswitch;

  case M_OPEN, M_DRAIN, M_CLOSE_WAIT:
    switch e
    case E_CLOSED, E_BREAK, E_DOWN:
      release(p, 0);
    case E_UP:
    else
      unexpected(p, e);
    endswitch;

  endswitch;

  endalias;
end;

-- Initial state

startstate "reset"
begin
  for p: phy_t do
    manager[p].state := M_CANCEL;
    undefine manager[p].target;
    undefine manager[p].kind;
    manager[p].ready := false;
    manager[p].cancel_due := false;
    manager[p].busy := false;
    undefine manager[p].busy_sent;
    link[p].up := true;
    link[p].state := L_IDLE;
    undefine link[p].target;
    undefine link[p].events;
    link[p].event_count := 0;
  endfor;
  for t: target_t do
    target[t].frames := 0;
    target[t].eligible := false;
    target[t].failed := false;
    target[t].backoff := false;
    undefine target[t].expiry;
  endfor;
  core_init := true;
  link_reset := false;
  sweep_pass := 0;
  sweep_position := 0;
  return_valid := false;
  undefine return_target;
  quiet := false;
end;

-- Resets

rule "core reset"
  !quiet
==>
begin
  for p: phy_t do
    manager[p].state := M_CANCEL;
    undefine manager[p].target;
    undefine manager[p].kind;
    manager[p].ready := false;
    manager[p].cancel_due := false;
    manager[p].busy := false;
    undefine manager[p].busy_sent;
    undefine link[p].events;
    link[p].event_count := 0;
  endfor;
  for t: target_t do
    target[t].frames := 0;
    target[t].eligible := false;
    target[t].backoff := false;
    undefine target[t].expiry;
  endfor;
  core_init := true;
  sweep_pass := 0;
  sweep_position := 0;
  return_valid := false;
  undefine return_target;
end;

rule "core initialization ends"
  core_init
==>
begin
  core_init := false;
end;

rule "link reset starts"
  !quiet & !link_reset
==>
begin
  link_reset := true;
  for p: phy_t do
    undefine link[p].events;
    link[p].event_count := 0;
    manager[p].ready := false;
    if manager[p].state = M_RELEASE then
      manager[p].cancel_due := true;
    elsif holds_target(p) then
      manager[p].cancel_due := true;
      release(p, 0);
    else
      manager[p].state := M_CANCEL;
    endif;
  endfor;
end;

rule "link reset ends"
  link_reset
==>
begin
  link_reset := false;
end;

rule "input and resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- Queue side

ruleset t: target_t do
  rule "append"
    !quiet & !core_init & target[t].frames < QUEUE_LIMIT
  ==>
  begin
    if target[t].frames = 0 & !holder_exists(t) then
      assert !target[t].backoff "empty target in backoff";
      target[t].eligible := true;
    endif;
    target[t].frames := target[t].frames + 1;
  end;

  ruleset p: phy_t do
    rule "grant"
      !core_init & target[t].eligible &
      manager[p].state = M_IDLE & manager[p].ready
    ==>
    begin
      assert target[t].frames > 0 "grant of an empty target";
      target[t].eligible := false;
      manager[p].state := M_GRANTED;
      manager[p].target := t;
    end;
  end;

  rule "register write clears failed"
    !quiet & target[t].failed
  ==>
  begin
    target[t].failed := false;
  end;
end;

ruleset p: phy_t do
  alias m: manager[p] do

  rule "dispatch issue"
    (m.state = M_OPEN | m.state = M_FLUSH) & !m.busy &
    target[m.target].frames > 0
  ==>
  begin
    target[m.target].frames := target[m.target].frames - 1;
    m.busy := true;
    m.busy_sent := m.state = M_OPEN;
  end;

  rule "dispatch transfer"
    m.busy
  ==>
  begin
    m.busy := false;
    undefine m.busy_sent;
  end;

  rule "release taken"
    m.state = M_RELEASE & m.kind = 0 & !m.busy
  ==>
  begin
    if target[m.target].frames > 0 then
      target[m.target].eligible := true;
    endif;
    unhold(p);
  end;

  -- Connection manager

  -- Send CANCEL, which the link layer answers at once
  rule "send CANCEL"
    m.state = M_CANCEL & !core_init & !link_reset &
    link[p].event_count + 2 <= EVENT_DEPTH
  ==>
  begin
    m.state := M_CANCEL_WAIT;
    link_to_idle(p);
    push_event(p, E_CLOSED);
    if STATUS_AFTER_CANCEL then
      push_event(p, link[p].up ? E_UP : E_DOWN);
    endif;
  end;

  rule "read target state"
    m.state = M_GRANTED & !link_reset
  ==>
  begin
    if target[m.target].failed then
      m.state := M_FLUSH;
    elsif !m.ready then
      release(p, 0);
    else
      m.state := M_OPEN_WAIT;

      -- Send OPEN, which a link that is down ignores
      if link[p].up & link[p].state = L_IDLE then
        link[p].state := L_OPENING;
        link[p].target := m.target;
      endif;
    endif;
  end;

  rule "close condition"
    m.state = M_OPEN
  ==>
  begin
    m.state := M_DRAIN;
  end;

  rule "send CLOSE"
    m.state = M_DRAIN & !m.busy & !link_reset
  ==>
  begin
    m.state := M_CLOSE_WAIT;
    if link[p].state = L_OPEN then
      link[p].state := L_CLOSING;
    endif;
  end;

  rule "flush done"
    m.state = M_FLUSH & !m.busy & target[m.target].frames = 0
  ==>
  begin
    release(p, 0);
  end;

  rule "pop event"
    link[p].event_count > 0
  ==>
  begin
    receive(p, link[p].events[0]);
    pop_event(p);
  end;

  -- Link layer

  rule "link accepts OPEN"
    link[p].state = L_OPENING & link[p].event_count < EVENT_DEPTH
  ==>
  begin
    link[p].state := L_OPEN;
    push_event(p, E_ACCEPT);
  end;

  ruleset e: event_t do
    rule "link rejects OPEN"
      link[p].state = L_OPENING & link[p].event_count < EVENT_DEPTH &
      (e = E_REJECT_RETRY | e = E_REJECT_PATHWAY | e = E_REJECT_FATAL)
    ==>
    begin
      link_to_idle(p);
      push_event(p, e);
    end;

    rule "connection ends at link"
      (link[p].state = L_OPEN | link[p].state = L_CLOSING) &
      link[p].event_count < EVENT_DEPTH & (e = E_CLOSED | e = E_BREAK)
    ==>
    begin
      link_to_idle(p);
      push_event(p, e);
    end;
  end;

  rule "phy goes down"
    !quiet & link[p].up & link[p].event_count < EVENT_DEPTH
  ==>
  begin
    link[p].up := false;
    link_to_idle(p);
    push_event(p, E_DOWN);
  end;

  -- Let a phy come up after input stops, so that draining never waits on a dead link
  rule "phy comes up"
    !link[p].up & link[p].event_count < EVENT_DEPTH
  ==>
  begin
    link[p].up := true;
    push_event(p, E_UP);
  end;

  endalias;
end;

-- Retry engine

ruleset b: 0..1 do
  ruleset p: phy_t do
    rule "backoff entry"
      manager[p].state = M_RELEASE & manager[p].kind != 0 & !manager[p].busy
    ==>
    begin
      alias t: manager[p].target do
      assert target[t].frames > 0 "backoff of an empty target";
      target[t].backoff := true;
      target[t].expiry :=
        (sweep_pass + (b = 0 ? BACKOFF_SHORT : BACKOFF_LONG) + 1) % PASS_COUNT;
      assert !expired(t) "backoff expires at entry";
      endalias;
      unhold(p);
    end;
  end;
end;

rule "sweep visit"
  !core_init & !return_valid &
  exists t: target_t do target[t].backoff endexists
==>
begin
  alias t: sweep_position do
  if target[t].backoff & expired(t) then
    target[t].backoff := false;
    undefine target[t].expiry;
    return_valid := true;
    return_target := t;
  endif;
  endalias;
  if sweep_position = TARGET_COUNT - 1 then
    sweep_position := 0;
    sweep_pass := (sweep_pass + 1) % PASS_COUNT;
  else
    sweep_position := sweep_position + 1;
  endif;

  -- Restart an idle sweep at zero, since only differences of passes matter
  if !return_valid & forall t: target_t do !target[t].backoff endforall then
    sweep_pass := 0;
    sweep_position := 0;
  endif;
end;

rule "eligibility return taken"
  return_valid
==>
begin
  alias t: return_target do
  assert target[t].frames > 0 & !holder_exists(t) "return of a busy target";
  target[t].eligible := true;
  endalias;
  return_valid := false;
  undefine return_target;
end;

-- Properties

invariant "a target is held by at most one phy"
  forall p: phy_t do forall q: phy_t do
    p = q | !holds_target(p) | !holds_target(q) |
    manager[p].target != manager[q].target
  endforall endforall;

invariant "a connection is open only while its manager is open"
  forall p: phy_t do
    (link[p].state != L_OPEN & link[p].state != L_CLOSING) |
    cancel_owed(p) |
    ((manager[p].state = M_OPEN_WAIT | manager[p].state = M_OPEN |
      manager[p].state = M_DRAIN | manager[p].state = M_CLOSE_WAIT) &
     manager[p].target = link[p].target)
  endforall;

invariant "a manager sees its connection as the link does, up to events in flight"
  forall p: phy_t do
    (manager[p].state != M_OPEN_WAIT |
     (link[p].state = L_OPENING & link[p].target = manager[p].target) |
     in_flight(p, E_ACCEPT) | in_flight(p, E_REJECT_RETRY) |
     in_flight(p, E_REJECT_PATHWAY) | in_flight(p, E_REJECT_FATAL) |
     in_flight(p, E_DOWN)) &
    ((manager[p].state != M_OPEN & manager[p].state != M_DRAIN &
      manager[p].state != M_CLOSE_WAIT) |
     ((link[p].state = L_OPEN | link[p].state = L_CLOSING) &
      link[p].target = manager[p].target) |
     in_flight(p, E_CLOSED) | in_flight(p, E_BREAK) | in_flight(p, E_DOWN))
  endforall;

invariant "no OPEN is pending at the link of an idle manager"
  forall p: phy_t do
    link[p].state != L_OPENING | cancel_owed(p) |
    (manager[p].state = M_OPEN_WAIT & manager[p].target = link[p].target)
  endforall;

invariant "a target is connected on at most one phy"
  forall p: phy_t do forall q: phy_t do
    p = q | cancel_owed(p) | cancel_owed(q) |
    link[p].state = L_IDLE | link[q].state = L_IDLE |
    link[p].target != link[q].target
  endforall endforall;

invariant "frames are sent only on an open connection"
  forall p: phy_t do
    !manager[p].busy | !manager[p].busy_sent |
    manager[p].state = M_OPEN | manager[p].state = M_DRAIN |
    manager[p].state = M_RELEASE
  endforall;

invariant "an eligible target is idle and has frames"
  forall t: target_t do
    !target[t].eligible |
    (target[t].frames > 0 & !holder_exists(t) & !target[t].backoff)
  endforall;

liveness "every target in backoff returns to eligibility"
  !quiet | (forall t: target_t do !target[t].backoff endforall & !return_valid);

liveness "every queued frame leaves when input stops"
  !quiet |
  (!core_init &
   forall t: target_t do target[t].frames = 0 endforall &
   forall p: phy_t do manager[p].state = M_IDLE & manager[p].ready endforall);
