-- Lookup pipeline and table operations, one rule per clock edge

const
  BANKS: 2;
  SLOTS: 2;
  PLACES: BANKS * SLOTS;
  VALUES: 3;
  OPS: 8;

  -- The slice spaces operations by 32 edges. Any spacing of 8 or more keeps
  -- one operation in flight, and requests fill every other edge, so the
  -- model uses 8 to keep the state count small.
  SPACING: 8;

  -- Edges from loading op_start to the earliest view switch, at the commit
  -- and at the end of the settle. A wait of 2 loads the view with the
  -- operation's hole in U0. The engine may wait longer by any amount, so
  -- every wait from these values up is checked.
  STAGED_WAIT: 2;
  CURRENT_WAIT: 2;

  FREE: 0;
  DELETED: 1;
  ADDED: 2;
  LIVE: 3;

  VIEW_CURRENT: 1;
  VIEW_STAGED: 2;

type
  key_t: scalarset(2);
  place_t: 0..PLACES-1;
  value_t: 0..VALUES-1;
  state_t: 0..3;
  view_t: 1..2;
  epoch_t: 0..1;
  count_t: 0..SPACING;
  index_t: 0..OPS;

  entry_t: record
    state: state_t;
    key: key_t;
    value: value_t;
  end;

  binding_t: record
    present: boolean;
    value: value_t;
  end;

  generation_t: array[key_t] of binding_t;

  op_kind_t: enum { LOOKUP, READ, WRITE };

  op_t: record
    kind: op_kind_t;
    place: place_t;
    entry: entry_t;
  end;

  -- one pipeline register
  stage_kind_t: enum { REQUEST, HOLE, OPERATION };

  stage_t: record
    kind: stage_kind_t;
    view: view_t;
    epoch: epoch_t;
  end;

  phase_t: enum { IDLE, BATCH, COMMIT_WAIT, SETTLE, SETTLE_WAIT };

var
  table: array[place_t] of entry_t;

  -- pipeline
  ready: boolean;
  u0: stage_kind_t;
  u1: stage_t;
  u2: stage_t;
  t0: stage_t;
  t1: stage_t;
  flight: op_t;

  -- engine
  view: view_t;
  epoch: epoch_t;
  op_start: boolean;
  since: count_t;
  phase: phase_t;
  ops: array[index_t] of op_t;
  op_count: index_t;
  op_next: index_t;

  -- generation of the current rule set
  rules_current: epoch_t;

  -- generations as the configuration defines them
  generation: array[epoch_t] of generation_t;
  staged: generation_t;

function visible(state: state_t; view: view_t): boolean;
begin
  if view = VIEW_CURRENT then
    return state % 2 = 1;
  else
    return state >= 2;
  endif;
end;

-- The engine's own record of the table: the table with the operation in
-- flight already applied.
function shadow(place: place_t): entry_t;
begin
  if !isundefined(flight.kind) & flight.kind = WRITE & flight.place = place then
    return flight.entry;
  endif;
  return table[place];
end;

function shadow_state(place: place_t): state_t;
var
  entry: entry_t;
begin
  entry := shadow(place);
  return entry.state;
end;

function shadow_key(place: place_t): key_t;
var
  entry: entry_t;
begin
  entry := shadow(place);
  return entry.key;
end;

function shadow_value(place: place_t): value_t;
var
  entry: entry_t;
begin
  entry := shadow(place);
  return entry.value;
end;

function holds(place: place_t; key: key_t; view: view_t): boolean;
var
  entry: entry_t;
begin
  entry := shadow(place);
  return entry.state != FREE & entry.key = key & visible(entry.state, view);
end;

function may_switch(wait: count_t): boolean;
begin
  return since + 1 >= wait;
end;

function fresh_value(key: key_t): value_t;
begin
  for value: value_t do
    if !(generation[epoch][key].present & generation[epoch][key].value = value)
       & !(staged[key].present & staged[key].value = value) then
      return value;
    endif;
  endfor;
  error "no fresh value";
end;

procedure push(kind: op_kind_t; place: place_t; state: state_t; key: key_t; value: value_t);
begin
  ops[op_count].kind := kind;
  ops[op_count].place := place;
  if kind = WRITE then
    ops[op_count].entry.state := state;
    if state != FREE then
      ops[op_count].entry.key := key;
      ops[op_count].entry.value := value;
    endif;
  endif;
  op_count := op_count + 1;
end;

procedure push_write(place: place_t; entry: entry_t);
begin
  ops[op_count].kind := WRITE;
  ops[op_count].place := place;
  ops[op_count].entry := entry;
  op_count := op_count + 1;
end;

procedure push_lookup();
begin
  ops[op_count].kind := LOOKUP;
  op_count := op_count + 1;
end;

procedure clear_ops();
begin
  undefine ops;
  op_count := 0;
  op_next := 0;
end;

-- request check at the SRAM access

procedure check_request(stage: stage_t);
var
  entry: entry_t;
  found: boolean;
begin
  cover "request of the old generation after the switch" stage.epoch != epoch;
  cover "staged view request while 01 remains"
    stage.view = VIEW_STAGED & exists place: place_t do table[place].state = DELETED endexists;
  for key: key_t do
    found := false;
    for place: place_t do
      entry := table[place];
      if entry.state != FREE & entry.key = key & visible(entry.state, stage.view) then
        assert generation[stage.epoch][key].present "request hits a binding outside its generation";
        assert entry.value = generation[stage.epoch][key].value "request reads data of another generation";
        cover "request hits both copies of a move" found;
        found := true;
      endif;
    endfor;
    if generation[stage.epoch][key].present then
      assert found "request misses a binding of its generation";
    endif;
  endfor;
end;

-- one clock edge

procedure advance_pipeline();
begin
  -- T2: SRAM access by the register in T1
  if t1.kind = REQUEST then
    check_request(t1);
  elsif t1.kind = OPERATION then
    if flight.kind = WRITE then
      table[flight.place] := flight.entry;
    endif;
    undefine flight;
  endif;

  t1 := t0;

  -- T0: the hole takes the held operation
  if u2.kind = HOLE then
    t0.kind := OPERATION;
    undefine t0.view;
    undefine t0.epoch;
  else
    t0 := u2;
  endif;

  u2 := u1;

  -- U0 to U1: view stamp and rule match
  u1.kind := u0;
  if u0 = REQUEST & view = VIEW_CURRENT then
    assert rules_current = epoch "request mapped by rules of another generation";
  endif;
  if u0 = REQUEST then
    u1.view := view;
    u1.epoch := epoch;
  else
    undefine u1.view;
    undefine u1.epoch;
  endif;

  if ready then
    u0 := REQUEST;
  else
    u0 := HOLE;
  endif;

  ready := !op_start;
  op_start := false;
  if since < SPACING then
    since := since + 1;
  endif;
end;

procedure start_next_op();
begin
  if op_next < op_count & since >= SPACING then
    flight := ops[op_next];
    op_start := true;
    since := 0;
    op_next := op_next + 1;
  endif;
end;

function operations_in_flight(): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if u0 = HOLE then count := count + 1; endif;
  if u1.kind = HOLE then count := count + 1; endif;
  if u2.kind = HOLE then count := count + 1; endif;
  if t0.kind = OPERATION then count := count + 1; endif;
  if t1.kind = OPERATION then count := count + 1; endif;
  return count;
end;

procedure finish_if_done();
begin
  if op_next = op_count then
    clear_ops();
    if phase = BATCH then
      phase := IDLE;
    elsif phase = SETTLE then
      phase := SETTLE_WAIT;
    endif;
  endif;
end;

procedure forget_old_generation();
begin
  if !(u1.kind = REQUEST & u1.epoch != epoch)
     & !(u2.kind = REQUEST & u2.epoch != epoch)
     & !(t0.kind = REQUEST & t0.epoch != epoch)
     & !(t1.kind = REQUEST & t1.epoch != epoch) then
    undefine generation[1 - epoch];
  endif;
end;

-- engine issuing operations

rule "edge"
  phase = BATCH | phase = SETTLE
==>
begin
  advance_pipeline();
  start_next_op();
  finish_if_done();
  forget_old_generation();
end;

rule "edge, no command"
  phase = IDLE | phase = COMMIT_WAIT | phase = SETTLE_WAIT
==>
begin
  advance_pipeline();
  forget_old_generation();
end;

-- commands from the configuration port

ruleset key: key_t do
  rule "edge, binding add"
    phase = IDLE
  ==>
  var
    value: value_t;
    old: place_t;
    target: place_t;
    replacing: boolean;
    found: boolean;
  begin
    advance_pipeline();
    value := fresh_value(key);
    push_lookup();

    found := false;
    for place: place_t do
      if holds(place, key, VIEW_STAGED) & shadow_state(place) = ADDED then
        push(WRITE, place, ADDED, key, value);
        found := true;
      endif;
    endfor;

    if !found then
      replacing := false;
      for place: place_t do
        if holds(place, key, VIEW_STAGED) then
          replacing := true;
          old := place;
        endif;
      endfor;
      for place: place_t do
        if !found & shadow_state(place) = FREE then
          found := true;
          target := place;
        endif;
      endfor;
      if found then
        push(WRITE, target, ADDED, key, value);
        if replacing then
          cover "replace" true;
          push(WRITE, old, DELETED, key, shadow_value(old));
        endif;
      endif;
    endif;

    if found then
      staged[key].present := true;
      staged[key].value := value;
    endif;
    phase := BATCH;
    start_next_op();
    finish_if_done();
    forget_old_generation();
  end;
end;

-- Add through one move: an entry is copied to a free slot of the other bank
-- before the new entry overwrites it, and a replaced entry is marked last.
ruleset key: key_t; source: place_t; target: place_t do
  rule "edge, binding add with a move"
    phase = IDLE
    & shadow_state(source) != FREE & shadow_state(target) = FREE
    & source / SLOTS != target / SLOTS
    & !holds(source, key, VIEW_STAGED)
    & !(exists place: place_t do holds(place, key, VIEW_STAGED) & shadow_state(place) = ADDED endexists)
  ==>
  var
    value: value_t;
  begin
    advance_pipeline();
    value := fresh_value(key);
    push_lookup();
    push(READ, source, FREE, key, value);
    push_write(target, shadow(source));
    push(WRITE, source, ADDED, key, value);
    for place: place_t do
      if holds(place, key, VIEW_STAGED) then
        cover "replace with a move" true;
        push(WRITE, place, DELETED, key, shadow_value(place));
      endif;
    endfor;
    staged[key].present := true;
    staged[key].value := value;
    phase := BATCH;
    start_next_op();
    finish_if_done();
    forget_old_generation();
  end;
end;

ruleset key: key_t do
  rule "edge, binding delete"
    phase = IDLE
  ==>
  begin
    advance_pipeline();
    push_lookup();
    for place: place_t do
      if holds(place, key, VIEW_STAGED) then
        if shadow_state(place) = ADDED then
          push(WRITE, place, FREE, key, 0);
        else
          push(WRITE, place, DELETED, key, shadow_value(place));
        endif;
        staged[key].present := false;
        undefine staged[key].value;
      endif;
    endfor;
    phase := BATCH;
    start_next_op();
    finish_if_done();
    forget_old_generation();
  end;
end;

rule "edge, commit"
  phase = IDLE
==>
begin
  advance_pipeline();
  phase := COMMIT_WAIT;
  forget_old_generation();
end;

-- view switches

-- A commit may switch the view at the edge that accepts it.
rule "edge, view to staged"
  (phase = IDLE | phase = COMMIT_WAIT) & may_switch(STAGED_WAIT)
==>
begin
  advance_pipeline();
  view := VIEW_STAGED;
  epoch := 1 - epoch;
  generation[epoch] := staged;

  for place: place_t do
    if shadow_state(place) = ADDED then
      push(READ, place, FREE, shadow_key(place), 0);
      push(WRITE, place, LIVE, shadow_key(place), shadow_value(place));
    elsif shadow_state(place) = DELETED then
      push(WRITE, place, FREE, shadow_key(place), 0);
    endif;
  endfor;
  phase := SETTLE;
  forget_old_generation();
end;

-- The staged rules may be copied at any edge after the commit's switch and
-- at the latest with the switch back.
rule "edge, publish rules"
  (phase = SETTLE | phase = SETTLE_WAIT) & rules_current != epoch
==>
begin
  advance_pipeline();
  start_next_op();
  finish_if_done();
  rules_current := epoch;
  forget_old_generation();
end;

rule "edge, view to current"
  phase = SETTLE_WAIT & may_switch(CURRENT_WAIT)
==>
begin
  advance_pipeline();
  rules_current := epoch;
  for place: place_t do
    assert shadow_state(place) = FREE | shadow_state(place) = LIVE "view returns with a batch state left";
  endfor;
  view := VIEW_CURRENT;
  phase := IDLE;
  forget_old_generation();
end;

startstate
begin
  for place: place_t do
    table[place].state := FREE;
    undefine table[place].key;
    undefine table[place].value;
  endfor;

  ready := true;
  u0 := REQUEST;
  u1.kind := REQUEST;
  u1.view := VIEW_CURRENT;
  u1.epoch := 0;
  u2 := u1;
  t0 := u1;
  t1 := u1;
  undefine flight;

  view := VIEW_CURRENT;
  epoch := 0;
  rules_current := 0;
  op_start := false;
  since := SPACING;
  phase := IDLE;
  clear_ops();

  for key: key_t do
    generation[0][key].present := false;
    undefine generation[0][key].value;
    staged[key].present := false;
    undefine staged[key].value;
  endfor;
  undefine generation[1];
end;

invariant "at most one operation in flight"
  operations_in_flight() <= 1;

liveness "engine returns to idle"
  phase = IDLE;
