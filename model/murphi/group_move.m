-- Group move message protocol

const
  STACKS: 2;
  GROUPS: 2;
  REQUESTS: 3;
  HOLD_LINES: 2;
  CREDITS: 1;
  TAGS: 2;
  RETIRING: 0;

  -- Design choices, each true in the specified design
  DRAIN_FULL: true;
  FLUSH_WAITS_DONE: true;
  REPLAY_WAITS: true;
  RECORD_BEFORE_WRITE: true;
  ABORT_RESENDS_FLUSH: true;

  -- Optional rules
  CORE_RESET: false;
  STACK_RESET: true;
  STACK_RESET_LOSES_LINES: false;

type
  Stack: 0..STACKS-1;
  Group: 0..GROUPS-1;
  Slot: scalarset(REQUESTS);
  Value: 0..1;
  Rank: 0..REQUESTS-1;
  HoldIndex: 0..HOLD_LINES-1;
  HoldCount: 0..HOLD_LINES;
  CreditCount: 0..CREDITS;
  ReplayCount: 0..HOLD_LINES+1;
  Progress: 0..GROUPS;

  Op: enum { READ, WRITE };
  Place: enum {
    FREE, HOLD_CHECK, HELD, DISPATCH, IN_BUFFER, COMMAND_FIFO, AT_STACK
  };
  FlushPlace: enum {
    NO_FLUSH, FLUSH_DISPATCH, FLUSH_IN_BUFFER, FLUSH_COMMAND_FIFO, FLUSH_AT_STACK, FLUSH_ABORTED
  };
  FlushReport: enum { NO_REPORT, REPORT_DONE, REPORT_ABORT };
  DrainAnswer: enum { NO_ANSWER, ANSWER_BUSY, ANSWER_CLEAR };
  Phase: enum {
    WALK_IDLE, WALK_SET_MOVING, WALK_DRAIN_TOP, WALK_DRAIN_WAIT,
    WALK_FLUSH_SEND, WALK_FLUSH_WAIT, WALK_FLUSH_DRAIN, WALK_RECORD, WALK_RECORD_WAIT,
    WALK_WRITE_ENTRY, WALK_REPLAY, WALK_NEXT_GROUP, WALK_END_WAIT
  };

  -- Line n is the only line of group n, so a line is named by its group
  Request: record
    place: Place;
    line: Group;
    op: Op;
    value: Value;
    rank: Rank;
    port: Stack;
    done: boolean;
    before_reset: boolean;
  end;

  Entry: record
    stack: Stack;
    moving: boolean;
  end;

  Line: record
    valid: boolean;
    dirty: boolean;
    value: Value;
  end;

var
  -- Requests and the top
  request: array [Slot] of Request;
  hold: array [HoldIndex] of Slot;
  hold_count: HoldCount;
  table: array [Group] of Entry;
  home: array [Group] of Stack;
  credit: array [Stack] of CreditCount;
  credit_held: array [Stack] of boolean;

  -- Walker and its messages
  flush: record
    place: FlushPlace;
    group: Group;
    port: Stack;
    done: boolean;
    before_reset: boolean;
  end;
  flush_report: FlushReport;

  walker: record
    phase: Phase;
    group: Group;
    retired: boolean;
    in_replay: boolean;
    replayed: ReplayCount;
  end;

  query_pending: boolean;
  query_group: Group;
  query_port: Stack;
  answer: DrainAnswer;

  start_event: boolean;
  record_request: boolean;
  record_group: Group;
  record_ack: boolean;
  end_request: boolean;
  end_ack: boolean;

  -- Register domain's copy of the walk
  register: record
    busy: boolean;
    next: Progress;
    retired: boolean;
  end;

  -- Stacks and far memory
  stack_in_reset: array [Stack] of boolean;
  cache: array [Stack] of array [Group] of Line;
  far: array [Group] of Value;

  -- Reference values
  -- Value of the last write that a stack executed, which reads must return
  committed: array [Group] of Value;
  -- Value of the last write accepted, so that every write changes its line
  last_write: array [Group] of Value;

-- Mapping

function mapped(g: Group; retired: boolean): Stack;
begin
  if retired & home[g] = RETIRING then
    return STACKS - 1 - RETIRING;
  endif;
  return home[g];
end;

function first_group(from: Progress): Progress;
begin
  for g: Group do
    if g >= from & home[g] = RETIRING then
      return g;
    endif;
  endfor;
  return GROUPS;
end;

-- Request bookkeeping

function pending(s: Slot): boolean;
begin
  return request[s].place != FREE & !(request[s].place = AT_STACK & request[s].done);
end;

function pending_count(l: Group): Rank;
var n: 0..REQUESTS;
begin
  n := 0;
  for s: Slot do
    if pending(s) & request[s].line = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(p: Place): boolean;
begin
  return p = HOLD_CHECK | p = HELD | p = DISPATCH | p = IN_BUFFER | p = COMMAND_FIFO;
end;

-- Close a request's rank and move younger ones to its line up
procedure retire_rank(s: Slot);
begin
  for t: Slot do
    if t != s & pending(t) & request[t].line = request[s].line then
      if request[t].rank > request[s].rank then
        request[t].rank := request[t].rank - 1;
      endif;
    endif;
  endfor;
  undefine request[s].rank;
end;

procedure free_slot(s: Slot);
begin
  undefine request[s];
  request[s].place := FREE;
end;

-- Drop a request that never reached the controller
procedure drop_request(s: Slot);
begin
  retire_rank(s);
  free_slot(s);
end;

procedure return_credit(p: Stack);
begin
  assert credit[p] < CREDITS "unexpected credit";
  credit[p] := credit[p] + 1;
end;

function command_fifo_full(p: Stack): boolean;
begin
  if flush.place = FLUSH_COMMAND_FIFO & flush.port = p then
    return true;
  endif;
  return exists s: Slot do request[s].place = COMMAND_FIFO & request[s].port = p end;
end;

function tags_used(p: Stack): 0..REQUESTS+1;
var n: 0..REQUESTS+1;
begin
  n := 0;
  for s: Slot do
    if request[s].place = AT_STACK & request[s].port = p then
      n := n + 1;
    endif;
  endfor;
  if flush.place = FLUSH_AT_STACK & flush.port = p then
    n := n + 1;
  endif;
  return n;
end;

function old_tags(p: Stack): boolean;
begin
  if flush.place = FLUSH_AT_STACK & flush.port = p & flush.before_reset then
    return true;
  endif;
  return exists s: Slot do
    request[s].place = AT_STACK & request[s].port = p & request[s].before_reset
  end;
end;

function buffer_count(p: Stack): 0..REQUESTS+1;
var n: 0..REQUESTS+1;
begin
  n := 0;
  for s: Slot do
    if (request[s].place = DISPATCH | request[s].place = IN_BUFFER) & request[s].port = p then
      n := n + 1;
    endif;
  endfor;
  if (flush.place = FLUSH_DISPATCH | flush.place = FLUSH_IN_BUFFER) & flush.port = p then
    n := n + 1;
  endif;
  return n;
end;

-- Drain views

function top_busy(g: Group): boolean;
begin
  return exists s: Slot do request[s].place = DISPATCH & request[s].line = g end;
end;

function port_busy(p: Stack; g: Group): boolean;
begin
  if DRAIN_FULL then
    if (flush.place = FLUSH_IN_BUFFER | flush.place = FLUSH_COMMAND_FIFO |
        flush.place = FLUSH_AT_STACK)
       & flush.port = p & flush.group = g & !flush.before_reset then
      return true;
    endif;
    return exists s: Slot do
      (request[s].place = IN_BUFFER | request[s].place = COMMAND_FIFO | request[s].place = AT_STACK)
      & request[s].port = p & request[s].line = g & !request[s].before_reset
    end;
  endif;

  -- Tracker alone
  if flush.place = FLUSH_AT_STACK & flush.port = p & flush.group = g & !flush.before_reset then
    return true;
  endif;
  return exists s: Slot do
    request[s].place = AT_STACK & request[s].port = p & request[s].line = g &
    !request[s].before_reset
  end;
end;

-- Hold buffer

procedure push_hold(s: Slot);
begin
  assert hold_count < HOLD_LINES "hold buffer overflow";
  hold[hold_count] := s;
  hold_count := hold_count + 1;
  request[s].place := HELD;
end;

procedure pop_hold();
begin
  for i: HoldIndex do
    if i + 1 < hold_count then
      hold[i] := hold[i + 1];
    endif;
  endfor;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

-- Walker

procedure start_group(g: Progress);
begin
  if g = GROUPS then
    end_request := true;
    walker.phase := WALK_END_WAIT;
    undefine walker.group;
  else
    walker.group := g;
    walker.phase := WALK_SET_MOVING;
  endif;
end;

procedure send_query(g: Group);
begin
  query_pending := true;
  query_group := g;
  query_port := table[g].stack;
  answer := NO_ANSWER;
end;

procedure land_group();
var g: Group;
begin
  g := walker.group;
  table[g].stack := mapped(g, true);
  table[g].moving := false;
  walker.in_replay := hold_count > 0;
  walker.replayed := 0;
end;

-- Fill the table from the register domain's copy of the walk
procedure fill_table();
begin
  for g: Group do
    table[g].moving := false;
    if register.retired | (register.busy & g < register.next) then
      table[g].stack := mapped(g, true);
    else
      table[g].stack := home[g];
    endif;
  endfor;
end;

-- Start

ruleset h: Stack do
startstate "home of group 1"
begin
  undefine request;
  for s: Slot do
    request[s].place := FREE;
  endfor;
  undefine hold;
  hold_count := 0;

  home[0] := RETIRING;
  home[1] := h;
  for g: Group do
    table[g].stack := home[g];
    table[g].moving := false;
  endfor;

  for p: Stack do
    credit[p] := CREDITS;
    credit_held[p] := false;
    stack_in_reset[p] := false;
  endfor;

  undefine flush;
  flush.place := NO_FLUSH;
  flush_report := NO_REPORT;

  undefine walker;
  walker.phase := WALK_IDLE;
  walker.retired := false;
  walker.in_replay := false;

  query_pending := false;
  undefine query_group;
  undefine query_port;
  answer := NO_ANSWER;

  start_event := false;
  record_request := false;
  undefine record_group;
  record_ack := false;
  end_request := false;
  end_ack := false;

  register.busy := false;
  register.next := 0;
  register.retired := false;

  undefine cache;
  for p: Stack do
    for g: Group do
      cache[p][g].valid := false;
    endfor;
  endfor;
  for g: Group do
    far[g] := 0;
    committed[g] := 0;
    last_write[g] := 0;
  endfor;
end;
endruleset;

-- Fabric requests

ruleset s: Slot; l: Group; o: Op do
rule "fabric request"
  request[s].place = FREE &
  !exists t: Slot do request[t].place = HOLD_CHECK end
==>
begin
  request[s].rank := pending_count(l);
  request[s].place := HOLD_CHECK;
  request[s].line := l;
  request[s].op := o;
  if o = WRITE then
    last_write[l] := 1 - last_write[l];
    request[s].value := last_write[l];
  endif;
end;
endruleset;

-- Hold check

ruleset s: Slot do
rule "park request"
  request[s].place = HOLD_CHECK &
  hold_count < HOLD_LINES &
  (table[request[s].line].moving |
   (!REPLAY_WAITS & walker.in_replay & walker.group = request[s].line))
==>
begin
  push_hold(s);
end;

rule "dispatch request"
  request[s].place = HOLD_CHECK &
  !table[request[s].line].moving &
  !(walker.in_replay & walker.group = request[s].line) &
  credit[table[request[s].line].stack] > 0
==>
var p: Stack;
begin
  p := table[request[s].line].stack;
  credit[p] := credit[p] - 1;
  request[s].place := DISPATCH;
  request[s].port := p;
  request[s].done := false;
  request[s].before_reset := false;
end;
endruleset;

-- Dispatch stages and partition

ruleset s: Slot do
rule "reach partition"
  request[s].place = DISPATCH
==>
begin
  request[s].place := IN_BUFFER;
end;

rule "enter command FIFO"
  request[s].place = IN_BUFFER &
  !stack_in_reset[request[s].port] &
  !command_fifo_full(request[s].port)
==>
begin
  request[s].place := COMMAND_FIFO;
  return_credit(request[s].port);
end;

rule "complete in stack reset"
  request[s].place = IN_BUFFER &
  stack_in_reset[request[s].port]
==>
begin
  return_credit(request[s].port);
  drop_request(s);
end;

rule "controller accepts command"
  request[s].place = COMMAND_FIFO &
  !stack_in_reset[request[s].port] &
  tags_used(request[s].port) < TAGS
==>
begin
  -- Check the order per line
  for t: Slot do
    if t != s & pending(t) & request[t].line = request[s].line then
      if request[t].rank < request[s].rank then
        assert request[t].place = AT_STACK "request overtook an older one to its line";
      endif;
    endif;
  endfor;
  request[s].place := AT_STACK;
end;

rule "controller executes command"
  request[s].place = AT_STACK &
  !request[s].done &
  !exists t: Slot do
    t != s & request[t].place = AT_STACK & !request[t].done &
    request[t].port = request[s].port & request[t].line = request[s].line &
    request[t].rank < request[s].rank
  end
==>
var p: Stack; l: Group; v: Value;
begin
  p := request[s].port;
  l := request[s].line;
  if request[s].op = WRITE then
    cache[p][l].valid := true;
    cache[p][l].dirty := true;
    cache[p][l].value := request[s].value;
    committed[l] := request[s].value;
  else
    if cache[p][l].valid then
      v := cache[p][l].value;
    else
      v := far[l];
    endif;
    assert v = committed[l] "read returned stale data";
  endif;
  retire_rank(s);
  request[s].done := true;
end;

rule "controller responds"
  request[s].place = AT_STACK &
  request[s].done
==>
begin
  free_slot(s);
end;
endruleset;

-- Flush path

rule "flush reaches partition"
  flush.place = FLUSH_DISPATCH
==>
begin
  flush.place := FLUSH_IN_BUFFER;
end;

rule "flush enters command FIFO"
  flush.place = FLUSH_IN_BUFFER &
  !stack_in_reset[flush.port] &
  !command_fifo_full(flush.port)
==>
begin
  flush.place := FLUSH_COMMAND_FIFO;
  return_credit(flush.port);
end;

rule "flush sent in stack reset"
  flush.place = FLUSH_IN_BUFFER &
  stack_in_reset[flush.port]
==>
begin
  return_credit(flush.port);
  flush.place := FLUSH_ABORTED;
end;

rule "controller accepts flush"
  flush.place = FLUSH_COMMAND_FIFO &
  !stack_in_reset[flush.port] &
  tags_used(flush.port) < TAGS
==>
begin
  flush.place := FLUSH_AT_STACK;
end;

rule "controller executes flush"
  flush.place = FLUSH_AT_STACK &
  !flush.done
==>
var p: Stack; g: Group;
begin
  p := flush.port;
  g := flush.group;

  -- Check that every earlier request to the group has finished
  for s: Slot do
    if request[s].place != FREE & request[s].place != HOLD_CHECK & request[s].place != HELD then
      if request[s].line = g & request[s].port = p then
        assert request[s].place = AT_STACK & request[s].done
          "flush ahead of a request to its group";
      endif;
    endif;
  endfor;

  if cache[p][g].valid & cache[p][g].dirty then
    far[g] := cache[p][g].value;
    cache[p][g].dirty := false;
  endif;
  flush.done := true;
end;

rule "controller responds to flush"
  flush.place = FLUSH_AT_STACK &
  flush.done
==>
begin
  if !flush.before_reset then
    assert flush_report = NO_REPORT "second flush report";
    flush_report := REPORT_DONE;
  endif;
  undefine flush;
  flush.place := NO_FLUSH;
end;

-- Credit grant after a core reset

ruleset p: Stack do
rule "partition grants credits"
  credit_held[p] &
  !old_tags(p)
==>
begin
  credit_held[p] := false;
  credit[p] := CREDITS;
end;
endruleset;

-- Drain query

rule "partition answers drain query"
  query_pending
==>
begin
  query_pending := false;
  if port_busy(query_port, query_group) then
    answer := ANSWER_BUSY;
  else
    answer := ANSWER_CLEAR;
  endif;
end;

-- Register domain

rule "retire command"
  !register.busy & !register.retired
==>
begin
  register.busy := true;
  register.next := 0;
  start_event := true;
end;

rule "register records group"
  record_request
==>
begin
  assert register.busy & register.next <= record_group "record out of order";
  register.next := record_group + 1;
  record_request := false;
  undefine record_group;
  record_ack := true;
end;

rule "register records walk end"
  end_request
==>
begin
  register.busy := false;
  register.retired := true;
  end_request := false;
  end_ack := true;
end;

-- Walker

rule "walker takes retire command"
  start_event
==>
begin
  assert walker.phase = WALK_IDLE "retire command while walking";
  start_event := false;
  start_group(first_group(0));
end;

rule "walker sets moving bit"
  walker.phase = WALK_SET_MOVING
==>
begin
  table[walker.group].moving := true;
  walker.phase := WALK_DRAIN_TOP;
end;

rule "walker queries drain"
  walker.phase = WALK_DRAIN_TOP &
  (!DRAIN_FULL | !top_busy(walker.group))
==>
begin
  send_query(walker.group);
  walker.phase := WALK_DRAIN_WAIT;
end;

rule "walker reads drain answer"
  answer != NO_ANSWER
==>
begin
  assert walker.phase = WALK_DRAIN_WAIT | walker.phase = WALK_FLUSH_DRAIN "unexpected drain answer";
  cover answer = ANSWER_BUSY & walker.phase = WALK_DRAIN_WAIT "drain answered busy";
  if answer = ANSWER_BUSY then
    if walker.phase = WALK_DRAIN_WAIT then
      walker.phase := WALK_DRAIN_TOP;
    else
      send_query(walker.group);
    endif;
  elsif walker.phase = WALK_DRAIN_WAIT then
    walker.phase := WALK_FLUSH_SEND;
  elsif RECORD_BEFORE_WRITE then
    walker.phase := WALK_RECORD;
  else
    walker.phase := WALK_WRITE_ENTRY;
  endif;
  answer := NO_ANSWER;
end;

rule "walker sends flush"
  walker.phase = WALK_FLUSH_SEND &
  credit[table[walker.group].stack] > 0
==>
var p: Stack;
begin
  p := table[walker.group].stack;
  credit[p] := credit[p] - 1;
  flush.place := FLUSH_DISPATCH;
  flush.group := walker.group;
  flush.port := p;
  flush.done := false;
  flush.before_reset := false;
  if FLUSH_WAITS_DONE then
    walker.phase := WALK_FLUSH_WAIT;
  else
    send_query(walker.group);
    walker.phase := WALK_FLUSH_DRAIN;
  endif;
end;

rule "walker takes flush report"
  flush_report != NO_REPORT
==>
begin
  if FLUSH_WAITS_DONE then
    assert walker.phase = WALK_FLUSH_WAIT "unexpected flush report";
    if flush_report = REPORT_DONE then
      if RECORD_BEFORE_WRITE then
        walker.phase := WALK_RECORD;
      else
        walker.phase := WALK_WRITE_ENTRY;
      endif;
    elsif ABORT_RESENDS_FLUSH then
      walker.phase := WALK_FLUSH_SEND;
    else
      walker.phase := WALK_RECORD;
    endif;
  endif;
  flush_report := NO_REPORT;
end;

rule "walker records group"
  walker.phase = WALK_RECORD
==>
begin
  record_request := true;
  record_group := walker.group;
  walker.phase := WALK_RECORD_WAIT;
end;

rule "walker takes record acknowledge"
  record_ack
==>
begin
  assert walker.phase = WALK_RECORD_WAIT "unexpected record acknowledge";
  record_ack := false;
  if RECORD_BEFORE_WRITE then
    walker.phase := WALK_WRITE_ENTRY;
  else
    walker.phase := WALK_REPLAY;
  endif;
end;

rule "walker writes entry"
  walker.phase = WALK_WRITE_ENTRY
==>
begin
  land_group();
  if RECORD_BEFORE_WRITE then
    walker.phase := WALK_REPLAY;
  else
    walker.phase := WALK_RECORD;
  endif;
end;

rule "walker replays request"
  walker.phase = WALK_REPLAY &
  hold_count > 0 &
  credit[table[walker.group].stack] > 0
==>
var s: Slot; p: Stack;
begin
  s := hold[0];
  p := table[walker.group].stack;
  assert request[s].line = walker.group "held request of another group";
  pop_hold();
  cover request[s].op = WRITE "held write replayed";
  credit[p] := credit[p] - 1;
  request[s].place := DISPATCH;
  request[s].port := p;
  request[s].done := false;
  request[s].before_reset := false;
  assert walker.replayed < HOLD_LINES "replay never ends";
  walker.replayed := walker.replayed + 1;
end;

rule "walker ends replay"
  walker.phase = WALK_REPLAY &
  hold_count = 0
==>
begin
  walker.in_replay := false;
  undefine walker.replayed;
  walker.phase := WALK_NEXT_GROUP;
end;

rule "walker starts next group"
  walker.phase = WALK_NEXT_GROUP
==>
begin
  start_group(first_group(walker.group + 1));
end;

rule "walker takes end acknowledge"
  end_ack
==>
begin
  assert walker.phase = WALK_END_WAIT "unexpected end acknowledge";
  end_ack := false;
  walker.retired := true;
  walker.phase := WALK_IDLE;
end;

-- Core reset while a group lands, taken as one step with its table fill

rule "core reset"
  CORE_RESET &
  (walker.phase = WALK_RECORD | walker.phase = WALK_RECORD_WAIT |
   walker.phase = WALK_WRITE_ENTRY | walker.phase = WALK_REPLAY)
==>
begin
  for s: Slot do
    if in_flight(request[s].place) then
      drop_request(s);
    elsif request[s].place = AT_STACK then
      request[s].before_reset := true;
    endif;
  endfor;
  undefine hold;
  hold_count := 0;

  if flush.place = FLUSH_AT_STACK then
    flush.before_reset := true;
  elsif flush.place != NO_FLUSH then
    undefine flush;
    flush.place := NO_FLUSH;
  endif;
  flush_report := NO_REPORT;

  for p: Stack do
    credit[p] := 0;
    credit_held[p] := true;
  endfor;

  query_pending := false;
  undefine query_group;
  undefine query_port;
  answer := NO_ANSWER;
  start_event := false;
  record_request := false;
  undefine record_group;
  record_ack := false;
  end_request := false;
  end_ack := false;

  -- Reload the walk from the register domain
  fill_table();
  undefine walker;
  walker.in_replay := false;
  walker.retired := register.retired;
  if register.busy then
    start_group(first_group(register.next));
  else
    walker.phase := WALK_IDLE;
  endif;
end;

-- Stack reset of the port that a flush goes to

ruleset p: Stack; kept: boolean do
rule "stack reset asserted"
  STACK_RESET &
  (kept | STACK_RESET_LOSES_LINES) &
  !stack_in_reset[p] &
  flush.place != NO_FLUSH & flush.port = p
==>
begin
  stack_in_reset[p] := true;

  -- Lose the stack's modified lines unless it keeps them
  if !kept then
    for g: Group do
      if cache[p][g].valid then
        if cache[p][g].dirty & table[g].stack = p then
          committed[g] := far[g];
        endif;
        undefine cache[p][g];
        cache[p][g].valid := false;
      endif;
    endfor;
  endif;

  for s: Slot do
    if (request[s].place = COMMAND_FIFO | request[s].place = AT_STACK) & request[s].port = p then
      if pending(s) then
        retire_rank(s);
      endif;
      free_slot(s);
    endif;
  endfor;
  if (flush.place = FLUSH_COMMAND_FIFO | flush.place = FLUSH_AT_STACK) & flush.port = p then
    if flush.place = FLUSH_AT_STACK & flush.before_reset then
      undefine flush;
      flush.place := NO_FLUSH;
    else
      flush.place := FLUSH_ABORTED;
      undefine flush.done;
      undefine flush.before_reset;
    endif;
  endif;
end;
endruleset;

ruleset p: Stack do
rule "stack reset released"
  stack_in_reset[p]
==>
begin
  stack_in_reset[p] := false;
  if flush.place = FLUSH_ABORTED & flush.port = p then
    assert flush_report = NO_REPORT "second flush report";
    flush_report := REPORT_ABORT;
    undefine flush;
    flush.place := NO_FLUSH;
  endif;
end;
endruleset;

-- Checks

invariant "latest data where the table points"
  forall g: Group do
    (cache[table[g].stack][g].valid & cache[table[g].stack][g].value = committed[g]) |
    (!cache[table[g].stack][g].valid & far[g] = committed[g])
  end;

invariant "credits cover the partition input buffer"
  forall p: Stack do credit[p] + buffer_count(p) <= CREDITS end;

invariant "hold buffer holds the moving group"
  hold_count = 0 |
  (walker.phase != WALK_IDLE & !isundefined(walker.group) &
   forall i: HoldIndex do i >= hold_count | request[hold[i]].line = walker.group end)
  ;

liveness "every request answered and the walk ended"
  walker.retired & walker.phase = WALK_IDLE &
  forall s: Slot do request[s].place = FREE end;

cover "hold buffer full" hold_count = HOLD_LINES;

cover "request waits at the hold check for a credit"
  exists s: Slot do
    request[s].place = HOLD_CHECK & !table[request[s].line].moving &
    credit[table[request[s].line].stack] = 0
  end;

cover "request waits at the hold check in replay"
  walker.in_replay & hold_count > 0 &
  exists s: Slot do request[s].place = HOLD_CHECK & request[s].line = walker.group end;

cover "input buffer waits on a full command FIFO"
  exists s: Slot do request[s].place = IN_BUFFER & command_fifo_full(request[s].port) end;

cover "command waits for a tag"
  exists s: Slot do request[s].place = COMMAND_FIFO & tags_used(request[s].port) = TAGS end;

cover "two responses pending on one port"
  exists s: Slot do exists t: Slot do
    s != t & request[s].place = AT_STACK & request[t].place = AT_STACK &
    request[s].done & request[t].done & request[s].port = request[t].port
  end end;

cover "flush aborted by a stack reset"
  !STACK_RESET | flush_report = REPORT_ABORT;

cover "old tag outstanding after a core reset"
  !CORE_RESET | exists p: Stack do credit_held[p] & old_tags(p) end;

cover "recorded group filled on its new stack"
  !CORE_RESET |
  (register.next = 1 & table[0].stack != RETIRING & exists p: Stack do credit_held[p] end);
