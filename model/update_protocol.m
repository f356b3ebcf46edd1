-- Update protocol of the lookup slice at message level

const
  BANKS: 2;
  BUCKETS: 2;
  PLACES: BANKS * BUCKETS;
  VALUES: 3;
  MAX_MOVES: 3;

  FREE: 0;
  DELETED: 1;
  ADDED: 2;
  LIVE: 3;

  VIEW_CURRENT: 1;
  VIEW_STAGED: 2;

  -- Each switch set to false replays one counterexample.
  EXCLUDE_OLD_SLOT: true;
  REFUSE_DAMAGED: true;
  READ_PATH_FIRST: true;

type
  key_t: scalarset(3);
  bank_t: 0..BANKS-1;
  bucket_t: 0..BUCKETS-1;
  place_t: 0..PLACES-1;
  value_t: 0..VALUES-1;
  state_t: 0..3;
  view_t: 1..2;
  hop_t: 0..MAX_MOVES;
  replica_t: enum { UPSTREAM, DOWNSTREAM };

  slot_t: record
    state: state_t;
    key: key_t;
    value: value_t;
    lost: array[replica_t] of boolean;
  end;

  entry_t: record
    state: state_t;
    key: key_t;
    value: value_t;
  end;

  binding_t: record
    present: boolean;
    value: value_t;
  end;

  phase_t: enum { IDLE, CHOOSE, READ, MOVE, PLACE, RETIRE, SETTLE };

var
  hash: array[key_t] of array[bank_t] of bucket_t;
  table: array[place_t] of slot_t;
  view: view_t;
  damaged: boolean;

  -- generations as the configuration defines them
  current: array[key_t] of binding_t;
  staged: array[key_t] of binding_t;

  -- engine registers
  phase: phase_t;
  command_key: key_t;
  command_value: value_t;
  replacing: boolean;
  old_place: place_t;
  path: array[hop_t] of place_t;
  moves: hop_t;
  hop: hop_t;
  victim: array[hop_t] of entry_t;

-- table geometry

function place_of(bank: bank_t; bucket: bucket_t): place_t;
begin
  return bank * BUCKETS + bucket;
end;

function bank_of(place: place_t): bank_t;
begin
  return place / BUCKETS;
end;

function candidate(key: key_t; bank: bank_t): place_t;
begin
  return place_of(bank, hash[key][bank]);
end;

function visible(state: state_t; view: view_t): boolean;
begin
  if view = VIEW_CURRENT then
    return state % 2 = 1;
  else
    return state >= 2;
  endif;
end;

function count_visible(key: key_t; view: view_t): 0..PLACES;
var
  count: 0..PLACES;
begin
  count := 0;
  for place: place_t do
    if table[place].state != FREE & table[place].key = key & visible(table[place].state, view) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function lost_both(place: place_t): boolean;
begin
  return table[place].lost[UPSTREAM] & table[place].lost[DOWNSTREAM];
end;

function setup_done(): boolean;
begin
  return forall key: key_t do forall bank: bank_t do !isundefined(hash[key][bank]) endforall endforall;
end;

procedure clear_slot(place: place_t);
begin
  table[place].state := FREE;
  undefine table[place].key;
  undefine table[place].value;
  table[place].lost[UPSTREAM] := false;
  table[place].lost[DOWNSTREAM] := false;
end;

procedure write_slot(place: place_t; key: key_t; state: state_t; value: value_t);
begin
  table[place].state := state;
  table[place].key := key;
  table[place].value := value;
  table[place].lost[UPSTREAM] := false;
  table[place].lost[DOWNSTREAM] := false;
end;

procedure forget_command();
begin
  phase := IDLE;
  undefine command_key;
  undefine command_value;
  replacing := false;
  undefine old_place;
  undefine path;
  undefine moves;
  undefine hop;
  undefine victim;
end;

-- engine LOOKUP in the staged view, downstream replica

function lookup_hit(key: key_t): boolean;
begin
  return exists bank: bank_t do
    table[candidate(key, bank)].state >= 2
    & table[candidate(key, bank)].key = key
    & !table[candidate(key, bank)].lost[DOWNSTREAM]
  endexists;
end;

function lookup_place(key: key_t): place_t;
begin
  for bank: bank_t do
    if table[candidate(key, bank)].state >= 2
       & table[candidate(key, bank)].key = key
       & !table[candidate(key, bank)].lost[DOWNSTREAM] then
      return candidate(key, bank);
    endif;
  endfor;
  error "lookup_place without a hit";
end;

function lookup_error(key: key_t): boolean;
begin
  return exists bank: bank_t do table[candidate(key, bank)].lost[DOWNSTREAM] endexists;
end;

-- cuckoo path from the key's slot in one bank

-- Every entry on the path moves to its own bucket in the other bank. The path
-- is accepted when it ends on a free slot within MAX_MOVES moves, never revisits
-- a slot and never passes the replaced key's old slot.
function path_moves(key: key_t; start: place_t; exclude: boolean): hop_t;
var
  trail: array[hop_t] of place_t;
  next: place_t;
  mover: key_t;
begin
  trail[0] := start;
  for step: 0..MAX_MOVES-1 do
    mover := table[trail[step]].key;
    next := candidate(mover, BANKS - 1 - bank_of(trail[step]));
    for earlier: 0..MAX_MOVES do
      if earlier <= step & trail[earlier] = next then
        return 0;
      endif;
    endfor;
    if exclude & replacing & next = old_place then
      return 0;
    endif;
    if table[next].state = FREE then
      return step + 1;
    endif;
    if step + 1 < MAX_MOVES then
      trail[step + 1] := next;
    endif;
  endfor;
  return 0;
end;

function path_allowed(key: key_t; start: place_t; exclude: boolean): boolean;
begin
  if table[start].state = FREE then
    return false;
  endif;
  if exclude & replacing & start = old_place then
    return false;
  endif;
  return path_moves(key, start, exclude) > 0;
end;

function fresh_value(key: key_t): value_t;
begin
  for value: value_t do
    if !(current[key].present & current[key].value = value)
       & !(staged[key].present & staged[key].value = value) then
      return value;
    endif;
  endfor;
  error "no fresh value";
end;

-- setup: any hash of the three keys

ruleset key: key_t; bank: bank_t; bucket: bucket_t do
  rule "choose hash"
    isundefined(hash[key][bank])
  ==>
  begin
    hash[key][bank] := bucket;
  end;
end;

-- binding add

procedure place_new(key: key_t);
var
  free_found: boolean;
begin
  free_found := false;
  for bank: bank_t do
    if !free_found & table[candidate(key, bank)].state = FREE then
      free_found := true;
      path[0] := candidate(key, bank);
      moves := 0;
      phase := PLACE;
    endif;
  endfor;

  if !free_found then
    if exists bank: bank_t do path_allowed(key, candidate(key, bank), EXCLUDE_OLD_SLOT) endexists then
      phase := CHOOSE;
    else
      -- table full: nothing has been written
      cover "table full" true;
      if replacing then
        cover "table full on a replace" true;
        -- A path through the old slot can always be shortened to one that
        -- avoids it, so excluding the old slot never costs a placement.
        assert !exists bank: bank_t do path_allowed(key, candidate(key, bank), false) endexists
          "old slot exclusion refused a placement";
        assert table[old_place].state = LIVE "live key lost by a failed add";
      endif;
      forget_command();
    endif;
  endif;
end;

ruleset key: key_t do
  rule "binding add"
    setup_done() & phase = IDLE
  ==>
  var
    hit: place_t;
  begin
    command_key := key;
    command_value := fresh_value(key);

    if lookup_hit(key) then
      hit := lookup_place(key);
      if table[hit].state = ADDED then
        cover "add rewrites in place" true;
        write_slot(hit, key, ADDED, command_value);
        staged[key].value := command_value;
        forget_command();
      else
        replacing := true;
        old_place := hit;
        place_new(key);
      endif;
    elsif REFUSE_DAMAGED & lookup_error(key) then
      cover "add refused as damaged" true;
      forget_command();
    else
      place_new(key);
    endif;
  end;
end;

-- Any accepted path may be taken, so the search order of the engine is free.
ruleset bank: bank_t do
  rule "choose path"
    phase = CHOOSE & path_allowed(command_key, candidate(command_key, bank), EXCLUDE_OLD_SLOT)
  ==>
  var
    next: place_t;
  begin
    moves := path_moves(command_key, candidate(command_key, bank), EXCLUDE_OLD_SLOT);
    path[0] := candidate(command_key, bank);
    for step: 1..MAX_MOVES do
      if step <= moves then
        next := candidate(table[path[step - 1]].key, BANKS - 1 - bank_of(path[step - 1]));
        path[step] := next;
      endif;
    endfor;
    cover "three moves" moves = 3;
    cover "replace with moves" replacing;
    cover "deleted entry moves" table[path[0]].state = DELETED | (moves >= 2 & table[path[1]].state = DELETED);
    hop := moves;
    if READ_PATH_FIRST then
      phase := READ;
    else
      phase := MOVE;
    endif;
  end;
end;

-- READ of every victim before the first write

-- The reads only look, so one step stands for all of them. An error that
-- arrives between two reads acts as one before the first or after the last.
rule "read path"
  phase = READ
==>
begin
  if exists step: hop_t do step >= 1 & step <= moves & lost_both(path[step - 1]) endexists then
    -- victim unreadable: status damaged, nothing written
    cover "victim unreadable" true;
    forget_command();
  else
    for step: hop_t do
      if step >= 1 & step <= moves then
        victim[step].state := table[path[step - 1]].state;
        victim[step].key := table[path[step - 1]].key;
        victim[step].value := table[path[step - 1]].value;
      endif;
    endfor;
    phase := MOVE;
  endif;
end;

-- one move: WRITE the victim's copy

rule "move"
  phase = MOVE
==>
var
  source: place_t;
  target: place_t;
begin
  source := path[hop - 1];
  target := path[hop];

  if !READ_PATH_FIRST then
    victim[hop].state := table[source].state;
    victim[hop].key := table[source].key;
    victim[hop].value := table[source].value;
  endif;

  if !READ_PATH_FIRST & lost_both(source) then
    -- rejected variant: stop here and keep the moves already written
    forget_command();
  else
    if hop = moves then
      if table[target].state != FREE then
        error "move into a slot that is not free";
      endif;
    else
      if table[target].state != table[path[hop + 1]].state
         | table[target].key != table[path[hop + 1]].key
         | table[target].value != table[path[hop + 1]].value then
        error "move overwrites an entry that has no copy";
      endif;
    endif;

    write_slot(target, victim[hop].key, victim[hop].state, victim[hop].value);

    hop := hop - 1;
    if hop = 0 then
      phase := PLACE;
    endif;
  endif;
end;

-- WRITE of the new entry

rule "place"
  phase = PLACE
==>
begin
  if moves = 0 then
    if table[path[0]].state != FREE then
      error "new entry into a slot that is not free";
    endif;
  else
    if table[path[0]].state != table[path[1]].state
       | table[path[0]].key != table[path[1]].key
       | table[path[0]].value != table[path[1]].value then
      error "new entry overwrites an entry that has no copy";
    endif;
  endif;

  write_slot(path[0], command_key, ADDED, command_value);
  staged[command_key].present := true;
  staged[command_key].value := command_value;

  if replacing then
    phase := RETIRE;
  else
    forget_command();
  endif;
end;

-- WRITE 01 over the replaced entry

rule "retire"
  phase = RETIRE
==>
begin
  if table[old_place].state != LIVE
     | table[old_place].key != command_key
     | table[old_place].value != current[command_key].value then
    error "retire finds another entry in the old slot";
  endif;
  write_slot(old_place, command_key, DELETED, current[command_key].value);
  forget_command();
end;

-- binding delete

ruleset key: key_t do
  rule "binding delete"
    setup_done() & phase = IDLE
  ==>
  var
    hit: place_t;
  begin
    if lookup_hit(key) then
      hit := lookup_place(key);
      if table[hit].state = ADDED then
        cover "delete of an added entry" true;
        clear_slot(hit);
      else
        cover "delete of a live entry" true;
        write_slot(hit, key, DELETED, table[hit].value);
      endif;
      staged[key].present := false;
      undefine staged[key].value;
    endif;
  end;
end;

-- commit, then settle in any slot order

rule "commit"
  setup_done() & phase = IDLE
==>
begin
  current := staged;
  view := VIEW_STAGED;
  phase := SETTLE;
end;

ruleset place: place_t do
  rule "settle slot"
    phase = SETTLE & (table[place].state = ADDED | table[place].state = DELETED)
  ==>
  var
    key: key_t;
  begin
    if table[place].state = DELETED then
      clear_slot(place);
    elsif lost_both(place) then
      -- Both copies are lost, so the slot is written free and counted to let the settle end.
      cover "settle loses a slot" true;
      key := table[place].key;
      clear_slot(place);
      current[key].present := false;
      undefine current[key].value;
      staged[key].present := false;
      undefine staged[key].value;
    else
      cover "settle repairs a copy" table[place].lost[UPSTREAM] | table[place].lost[DOWNSTREAM];
      write_slot(place, table[place].key, LIVE, table[place].value);
    endif;
  end;
end;

rule "settle end"
  phase = SETTLE
  & forall place: place_t do table[place].state != ADDED & table[place].state != DELETED endforall
==>
begin
  for key: key_t do
    assert current[key].present = staged[key].present "staged set differs after settle";
    if current[key].present then
      assert exists place: place_t do
        table[place].state = LIVE & table[place].key = key & table[place].value = current[key].value
      endexists "staged binding missing after settle";
    endif;
  endfor;
  view := VIEW_CURRENT;
  phase := IDLE;
end;

-- uncorrectable errors

-- One event damages one slot in one replica or in both. It never falls while
-- the engine writes, to keep the state count small.
ruleset place: place_t; upstream: boolean; downstream: boolean do
  rule "damage"
    setup_done() & !damaged & (upstream | downstream)
    & (phase = IDLE | phase = SETTLE)
  ==>
  begin
    table[place].lost[UPSTREAM] := upstream;
    table[place].lost[DOWNSTREAM] := downstream;
    damaged := true;
  end;
end;

startstate
begin
  undefine hash;
  for place: place_t do
    clear_slot(place);
  endfor;
  view := VIEW_CURRENT;
  damaged := false;
  for key: key_t do
    current[key].present := false;
    undefine current[key].value;
    staged[key].present := false;
    undefine staged[key].value;
  endfor;
  forget_command();
end;

-- properties

-- A request in the view in force finds exactly the generation it belongs to,
-- except through a slot that is uncorrectable in its own replica.
invariant "request sees its generation"
  forall key: key_t do forall replica: replica_t do
    (forall place: place_t do
      (table[place].state != FREE & table[place].key = key & visible(table[place].state, view)
        & !table[place].lost[replica])
      ->
      (current[key].present & table[place].value = current[key].value)
    endforall)
    &
    ((current[key].present
      & !(exists place: place_t do
            table[place].state != FREE & table[place].key = key
            & visible(table[place].state, view) & table[place].lost[replica]
          endexists))
     ->
     (exists place: place_t do
        table[place].state != FREE & table[place].key = key & visible(table[place].state, view)
        & !table[place].lost[replica]
      endexists))
  endforall endforall;

invariant "one entry per key and view at rest"
  forall key: key_t do
    (phase = IDLE -> count_visible(key, VIEW_CURRENT) <= 1)
    & ((phase = IDLE | phase = SETTLE) -> count_visible(key, VIEW_STAGED) <= 1)
  endforall;

invariant "staged table holds the staged set at rest"
  (phase = IDLE & view = VIEW_CURRENT)
  ->
  forall key: key_t do
    (staged[key].present
     ->
     exists place: place_t do
       table[place].state >= 2 & table[place].key = key & table[place].value = staged[key].value
     endexists)
    &
    (!staged[key].present -> count_visible(key, VIEW_STAGED) = 0)
  endforall;

liveness "engine returns to idle"
  phase = IDLE;
