-- Remap pipeline against the walker

const
  GROUPS: 2;
  REQUESTS: 5;
  HOLD_LINES: 2;
  CREDITS: 2;
  RETIRING: 0;

  -- Design choices, each true in the specified design
  STALL_REGISTER: true;
  STALL_COMPARE: true;
  REPLAY_PRIORITY: true;
  REPLAY_END_AT_ACCEPT: true;
  REPLAY_FROM_LANDING: true;

  -- The kit macro's output is unknown after an idle edge
  IDLE_OUTPUT_UNKNOWN: true;

type
  Stack: 0..1;
  Group: 0..GROUPS-1;
  Slot: scalarset(REQUESTS);
  Rank: 0..REQUESTS-1;
  HoldIndex: 0..HOLD_LINES-1;
  HoldCount: 0..HOLD_LINES;
  CreditCount: 0..CREDITS;

  -- A place holds a request's first beat, and its second beat is one place behind
  Place: enum {
    FREE, INGRESS, HOLD_CHECK, HELD, CHECKED, REPLAY_READ, REPLAY,
    DISPATCH_1, DISPATCH_2, PORT_BUFFER, PORT_BUSY
  };
  Phase: enum {
    WALK_IDLE, WALK_SCAN_READ, WALK_MOVE_WRITE, WALK_DRAIN, WALK_FLUSH,
    WALK_LAND_READ, WALK_LAND_WRITE, WALK_REPLAY
  };

  Word: record
    stack: Stack;
    moving: boolean;
  end;

  -- Read data with the word it came from, which the checks alone use
  Entry: record
    known: boolean;
    word: Group;
    stack: Stack;
    moving: boolean;
  end;

  Request: record
    place: Place;
    group: Group;
    rank: Rank;
    port: Stack;
  end;

var
  request: array [Slot] of Request;

  -- Remap table and hold check
  home: array [Group] of Stack;
  table: array [Group] of Word;
  table_out: Entry;
  stall: Entry;
  first_cycle: boolean;

  -- Hold buffer and credits
  hold: array [HoldIndex] of Slot;
  hold_count: HoldCount;
  credit: array [Stack] of CreditCount;
  in_replay: boolean;

  -- Check state
  old_port_closed: array [Group] of boolean;
  request_read_last_edge: boolean;

  walker: record
    phase: Phase;
    group: Group;
    retired: boolean;
  end;

-- Helpers

function new_stack(g: Group): Stack;
begin
  if home[g] = RETIRING then
    return 1 - RETIRING;
  endif;
  return home[g];
end;

function pending_count(g: Group): Rank;
var n: 0..REQUESTS;
begin
  n := 0;
  for s: Slot do
    if request[s].place != FREE & request[s].place != PORT_BUFFER & request[s].place != PORT_BUSY then
      if request[s].group = g then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function at_port(s: Slot): boolean;
begin
  return request[s].place = PORT_BUFFER | request[s].place = PORT_BUSY;
end;

function in_top(s: Slot): boolean;
begin
  return request[s].place = CHECKED | request[s].place = DISPATCH_1 | request[s].place = DISPATCH_2;
end;

procedure set_unknown(var e: Entry);
begin
  undefine e;
  e.known := false;
end;

procedure set_entry(var e: Entry; g: Group; w: Word);
begin
  e.known := true;
  e.word := g;
  e.stack := w.stack;
  e.moving := w.moving;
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

procedure next_group();
begin
  if walker.group + 1 < GROUPS then
    walker.group := walker.group + 1;
    walker.phase := WALK_SCAN_READ;
  else
    walker.retired := true;
    walker.phase := WALK_IDLE;
    undefine walker.group;
  endif;
end;

-- Enter the partition and check the order per line
procedure enter_port(s: Slot);
var g: Group;
begin
  g := request[s].group;
  assert request[s].rank = 0 "request overtook an older one to its line";
  for t: Slot do
    if t != s & request[t].place != FREE then
      if request[t].group = g then
        if at_port(t) then
          assert request[t].port = request[s].port "line outstanding on two ports";
        elsif request[t].rank > 0 then
          request[t].rank := request[t].rank - 1;
        endif;
      endif;
    endif;
  endfor;
  assert !(old_port_closed[g] & request[s].port = RETIRING)
    "request reached the old port after the drain";
  undefine request[s].rank;
  request[s].place := PORT_BUFFER;
end;

-- One rising edge of clk_core
procedure clock(arrival: boolean; a: Slot; ag: Group);
var
  has_ingress, has_check, has_checked, has_replay_read, has_replay, has_first, has_second: boolean;
  ingress_slot, check_slot, checked_slot: Slot;
  replay_read_slot, replay_slot, first_slot, second_slot: Slot;
  checked_to_first, replay_to_first, table_read, check_leaves, ingress_free: boolean;
  walker_reads, walker_writes: boolean;
  access_word: Group;
  write_value: Word;
  issue: boolean;
  issue_port: Stack;
  entry: Entry;
  g: Group;
  blocked: boolean;
  park: boolean;
  send: boolean;
  after: Word;
  head: Slot;
begin
  -- Find the first beat in each place
  has_ingress := false; has_check := false; has_checked := false; has_replay_read := false;
  has_replay := false; has_first := false; has_second := false;
  for s: Slot do
    switch request[s].place
    case INGRESS: has_ingress := true; ingress_slot := s;
    case HOLD_CHECK: has_check := true; check_slot := s;
    case CHECKED: has_checked := true; checked_slot := s;
    case REPLAY_READ: has_replay_read := true; replay_read_slot := s;
    case REPLAY: has_replay := true; replay_slot := s;
    case DISPATCH_1: has_first := true; first_slot := s;
    case DISPATCH_2: has_second := true; second_slot := s;
    else
    endswitch;
  endfor;

  -- Arbitrate the first dispatch stage
  checked_to_first := false;
  replay_to_first := false;
  if !has_first then
    if REPLAY_PRIORITY then
      if has_replay then
        replay_to_first := true;
      elsif has_checked then
        checked_to_first := true;
      endif;
    else
      if has_checked then
        checked_to_first := true;
      elsif has_replay then
        replay_to_first := true;
      endif;
    endif;
  endif;

  cover has_replay & has_checked & !has_first
    "replay and hold check meet at the first dispatch stage";

  -- Table read for the request in ingress
  table_read := has_ingress & (!has_checked | checked_to_first);

  -- Walker access in a free cycle
  walker_reads := false;
  walker_writes := false;
  if !table_read & walker.phase != WALK_IDLE then
    access_word := walker.group;
    switch walker.phase
    case WALK_SCAN_READ, WALK_LAND_READ:
      walker_reads := true;
    case WALK_MOVE_WRITE:
      walker_writes := true;
      write_value.stack := table[access_word].stack;
      write_value.moving := true;
    case WALK_LAND_WRITE:
      walker_writes := true;
      write_value.stack := new_stack(access_word);
      write_value.moving := false;
    else
    endswitch;
  endif;

  -- Replay issue takes the credit ahead of the hold check
  issue := false;
  if walker.phase = WALK_REPLAY & hold_count > 0 &
     !has_replay_read & (!has_replay | replay_to_first) then
    issue_port := table[walker.group].stack;
    if credit[issue_port] > 0 then
      issue := true;
      credit[issue_port] := credit[issue_port] - 1;
    endif;
  endif;

  -- Hold check
  check_leaves := false;
  if has_check then
    g := request[check_slot].group;
    if first_cycle | !STALL_REGISTER then
      entry := table_out;
    else
      entry := stall;
    endif;
    if walker_writes & access_word = g & (first_cycle | STALL_COMPARE) then
      set_entry(entry, g, write_value);
    endif;
    assert entry.known "hold check used an unknown entry";
    cover !first_cycle & walker_writes & access_word = g "walker write to a stalled request's word";
    cover !first_cycle & walker_reads & access_word != g "walker read while a request stalls";
    cover !first_cycle & !walker_reads & !walker_writes "idle table edge while a request stalls";
    cover first_cycle & walker_writes & walker.phase = WALK_MOVE_WRITE & access_word = g
      "request meets the moving-bit write";
    cover walker_writes & walker.phase = WALK_LAND_WRITE & access_word = g & hold_count > 0
      "request meets the landing write";

    blocked := in_replay & walker.group = g;
    if REPLAY_FROM_LANDING & walker_writes & walker.phase = WALK_LAND_WRITE &
       access_word = g & hold_count > 0 then
      blocked := true;
    endif;

    park := entry.moving & hold_count < HOLD_LINES;
    send := !entry.moving & !blocked & credit[entry.stack] > 0;

    if park | send then
      -- Check the entry against the table after this edge
      after := table[g];
      if walker_writes & access_word = g then
        after := write_value;
      endif;
      assert entry.word = g & entry.stack = after.stack & entry.moving = after.moving
        "request dispatched on a stale entry";
      check_leaves := true;
      undefine stall;
      stall.known := false;
    elsif STALL_REGISTER then
      stall := entry;
    endif;
    first_cycle := false;
  endif;

  ingress_free := !has_ingress & (!has_check | check_leaves);

  -- Move the first beats from the back of the pipeline forward
  if has_second then
    enter_port(second_slot);
  endif;
  if has_first then
    request[first_slot].place := DISPATCH_2;
  endif;
  if replay_to_first then
    request[replay_slot].place := DISPATCH_1;
  endif;
  if checked_to_first then
    request[checked_slot].place := DISPATCH_1;
  endif;
  if has_replay_read then
    request[replay_read_slot].place := REPLAY;
  endif;

  if issue then
    head := hold[0];
    pop_hold();
    request[head].place := REPLAY_READ;
    request[head].port := issue_port;
  endif;

  if check_leaves then
    if park then
      hold[hold_count] := check_slot;
      hold_count := hold_count + 1;
      request[check_slot].place := HELD;
    else
      credit[entry.stack] := credit[entry.stack] - 1;
      request[check_slot].place := CHECKED;
      request[check_slot].port := entry.stack;
    endif;
  endif;

  -- Table port
  if table_read then
    request[ingress_slot].place := HOLD_CHECK;
    first_cycle := true;
    set_entry(table_out, request[ingress_slot].group, table[request[ingress_slot].group]);
  elsif walker_reads then
    set_entry(table_out, access_word, table[access_word]);
  elsif walker_writes then
    set_entry(table_out, access_word, table[access_word]);
    table[access_word] := write_value;
  elsif IDLE_OUTPUT_UNKNOWN then
    set_unknown(table_out);
  endif;
  assert !(table_read & request_read_last_edge) "request reads on consecutive edges";
  request_read_last_edge := table_read;

  -- Replay state
  if REPLAY_END_AT_ACCEPT then
    if replay_to_first & hold_count = 0 & !issue & !has_replay_read then
      in_replay := false;
    endif;
  else
    if issue & hold_count = 0 then
      in_replay := false;
    endif;
  endif;

  -- Walker
  switch walker.phase
  case WALK_SCAN_READ:
    if walker_reads then
      if table_out.stack = RETIRING then
        walker.phase := WALK_MOVE_WRITE;
      else
        next_group();
      endif;
    endif;
  case WALK_MOVE_WRITE:
    if walker_writes then
      walker.phase := WALK_DRAIN;
    endif;
  case WALK_DRAIN:
    if !exists s: Slot do
         request[s].place != FREE & request[s].group = walker.group &
         (in_top(s) | (at_port(s) & request[s].port = RETIRING))
       end then
      old_port_closed[walker.group] := true;
      walker.phase := WALK_FLUSH;
    endif;
  case WALK_LAND_READ:
    if walker_reads then
      walker.phase := WALK_LAND_WRITE;
    endif;
  case WALK_LAND_WRITE:
    if walker_writes then
      in_replay := hold_count > 0;
      walker.phase := WALK_REPLAY;
    endif;
  case WALK_REPLAY:
    if !in_replay & hold_count = 0 then
      next_group();
    endif;
  else
  endswitch;

  -- Fabric first beat
  if arrival & ingress_free then
    request[a].rank := pending_count(ag);
    request[a].place := INGRESS;
    request[a].group := ag;
  endif;
end;

-- Start

ruleset h: Stack do
startstate "home of group 1"
begin
  undefine request;
  for s: Slot do
    request[s].place := FREE;
  endfor;
  home[0] := RETIRING;
  home[1] := h;
  for g: Group do
    table[g].stack := home[g];
    table[g].moving := false;
    old_port_closed[g] := false;
  endfor;
  set_unknown(table_out);
  set_unknown(stall);
  first_cycle := false;
  request_read_last_edge := false;
  undefine hold;
  hold_count := 0;
  for p: Stack do
    credit[p] := CREDITS;
  endfor;
  in_replay := false;
  undefine walker;
  walker.phase := WALK_IDLE;
  walker.retired := false;
end;
endruleset;

-- Clock

rule "clock"
  true
==>
var no_slot: Slot;
begin
  clock(false, no_slot, 0);
end;

ruleset s: Slot; g: Group do
rule "clock with first beat"
  request[s].place = FREE
==>
begin
  clock(true, s, g);
end;
endruleset;

-- Events between edges

rule "retire command"
  walker.phase = WALK_IDLE & !walker.retired
==>
begin
  walker.group := 0;
  walker.phase := WALK_SCAN_READ;
end;

rule "flush done and group recorded"
  walker.phase = WALK_FLUSH
==>
begin
  walker.phase := WALK_LAND_READ;
end;

ruleset s: Slot do
rule "partition frees input buffer"
  request[s].place = PORT_BUFFER
==>
begin
  assert credit[request[s].port] < CREDITS "unexpected credit";
  credit[request[s].port] := credit[request[s].port] + 1;
  request[s].place := PORT_BUSY;
end;

rule "partition completes request"
  request[s].place = PORT_BUSY
==>
begin
  undefine request[s];
  request[s].place := FREE;
end;
endruleset;

-- Checks

invariant "second beat behind the first"
  !(exists s: Slot do request[s].place = INGRESS end &
    exists s: Slot do request[s].place = HOLD_CHECK end);

invariant "hold buffer holds the moving group"
  forall i: HoldIndex do
    i >= hold_count | (request[hold[i]].place = HELD & request[hold[i]].group = walker.group)
  end;

liveness "every request sent and the walk ended"
  walker.retired &
  forall s: Slot do request[s].place = FREE end;

cover "hold buffer full" hold_count = HOLD_LINES;

cover "request waits at the hold check in replay"
  in_replay & exists s: Slot do request[s].place = HOLD_CHECK & request[s].group = walker.group end;
