-- sizes
const
  SLOTS : 2;
  ENTRIES : 3;
  RETIRE_MAX : 2;
  LIST_PLACES : 3;
  LIST_CLOSE : 2;
  RESETS : 1;
  MUTANT : 0;

  -- 0: a write is done at its completion, as released
  -- 1: done at its completion and its last beat
  DONE_RULE : 1;

-- epochs are kept by age: 0 is the open epoch, 1 the last closed one
type
  slot_t : scalarset(SLOTS);
  entry_t : 0..ENTRIES-1;
  id_t : 0..2*ENTRIES-1;
  phase_t : 0..1;
  count_t : 0..ENTRIES;
  age_t : 0..1;
  list_t : 0..LIST_PLACES;
  queue_t : 0..1;
  page_count_t : 0..5;

  kind_t : enum { JOURNAL, EVICTION, FROZEN, CHECKPOINT };
  fill_t : enum { FILL_IDLE, FILL_DRAIN, FILL_WAIT, FILL_EVICT, FILL_LOAD };
  entry_state_t : enum { FREE, SENT, HELD, DONE };
  stage_t : enum { PAYLOAD, LAST };

  slot_r : record
    dirty : boolean;
    frozen : boolean;
  end;

  page_r : record
    valid : boolean;
    age : age_t;
  end;

  entry_r : record
    state : entry_state_t;
    phase : phase_t;
    counted : boolean;
    age : age_t;
  end;

  write_r : record
    valid : boolean;
    counted : boolean;
    age : age_t;
  end;

  packet_r : record
    valid : boolean;
    id : id_t;
    checkpoint : boolean;
    stage : stage_t;
    failure : boolean;
  end;

var
  -- epoch state
  list_count : list_t;
  closed_listed : boolean;
  close_wanted : boolean;
  checkpoint_waiting : boolean;
  checkpoint_sent : boolean;
  failed : boolean;
  epoch_error : array [age_t] of boolean;

  -- slots and fill
  slot : array [slot_t] of slot_r;
  fill : fill_t;
  fill_slot : slot_t;
  evict_age : age_t;

  -- journal pages closed and waiting, oldest first
  queue : array [queue_t] of page_r;
  open_records : boolean;

  -- scoreboard
  armed : boolean;
  head : id_t;
  tail : id_t;
  entry : array [entry_t] of entry_r;

  -- flush port, from the descriptor beat to the accepted last beat
  packet : packet_r;

  -- writes held by the fabric, by id, sent since the last core reset or before it
  fabric : array [id_t] of write_r;
  late : array [id_t] of boolean;

  -- reference state, not in the design
  resets_left : 0..RESETS;
  unsent : array [age_t] of page_count_t;
  incomplete : array [age_t] of count_t;
  bad : array [age_t] of boolean;
  chain_failed : boolean;
  packet_retired : boolean;
  list_reused : boolean;

function outstanding() : count_t;
begin
  return (tail + 2*ENTRIES - head) % (2*ENTRIES);
end;

function in_use(e : entry_t) : boolean;
begin
  return exists k : 0..ENTRIES-1 do k < outstanding() & (head + k) % ENTRIES = e end;
end;

function journal_open() : boolean;
begin
  return !queue[1].valid;
end;

function any_frozen() : boolean;
begin
  return exists s : slot_t do slot[s].frozen end;
end;

function writes_busy(a : age_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].state = SENT & entry[e].counted & entry[e].age = a
  end;
end;

function pages_pending(a : age_t) : boolean;
begin
  return (queue[0].valid & queue[0].age = a)
       | (queue[1].valid & queue[1].age = a)
       | any_frozen()
       | (fill = FILL_EVICT & evict_age = a);
end;

function checkpoint_ready() : boolean;
begin
  return checkpoint_waiting & !pages_pending(1) & (MUTANT = 7 | !writes_busy(1));
end;

function close_able() : boolean;
begin
  return close_wanted & !checkpoint_waiting & (MUTANT = 2 | !checkpoint_sent);
end;

-- a close that can start pauses acceptance at once; a full dirty list pauses
-- it until the close
function updatable(s : slot_t) : boolean;
begin
  return !close_able() & (MUTANT = 1 | list_count < LIST_CLOSE)
         & (fill = FILL_IDLE | fill_slot != s);
end;

function late_writes() : boolean;
begin
  return exists i : id_t do late[i] end;
end;

procedure clear_write(var w : write_r);
begin
  w.valid := false;
  undefine w.counted;
  undefine w.age;
end;

procedure clear_packet();
begin
  packet.valid := false;
  undefine packet.id;
  undefine packet.checkpoint;
  undefine packet.stage;
  undefine packet.failure;
  undefine packet_retired;
  undefine list_reused;
end;

function beat_pending(e : entry_t) : boolean;
begin
  return packet.valid & packet.id % ENTRIES = e;
end;

procedure clear_entry(e : entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].phase;
  undefine entry[e].counted;
  undefine entry[e].age;
end;

procedure close_page(a : age_t);
begin
  if !queue[0].valid then
    queue[0].valid := true;
    queue[0].age := a;
    open_records := false;
  else
    assert !queue[1].valid "journal page closed with both buffers queued";
    queue[1].valid := true;
    queue[1].age := a;
    undefine open_records;
  end;
  unsent[a] := unsent[a] + 1;
end;

procedure age_write(var w : write_r);
begin
  if w.valid & w.counted then
    assert w.age = 0 "write of an older epoch outstanding at a close";
    w.age := 1;
  end;
end;

-- core reset, keeping the fabric
procedure core_reset();
begin
  list_count := 0;
  undefine closed_listed;
  close_wanted := false;
  checkpoint_waiting := false;
  checkpoint_sent := false;
  failed := false;

  for s : slot_t do
    slot[s].dirty := false;
    slot[s].frozen := false;
  end;
  fill := FILL_IDLE;
  undefine fill_slot;
  undefine evict_age;

  for q : queue_t do
    queue[q].valid := false;
    undefine queue[q].age;
  end;
  open_records := false;

  armed := false;
  head := 0;
  tail := 0;
  for e : entry_t do
    clear_entry(e);
  end;
  clear_packet();

  for a : age_t do
    epoch_error[a] := false;
    unsent[a] := 0;
    incomplete[a] := 0;
    bad[a] := false;
  end;
  chain_failed := false;
end;

startstate "power on"
begin
  for i : id_t do
    clear_write(fabric[i]);
    late[i] := false;
  end;
  core_reset();
  resets_left := RESETS;
end;

-- updates
ruleset s : slot_t do
  rule "update applied"
    updatable(s) & journal_open()
  ==>
  begin
    if !slot[s].dirty then
      assert list_count < LIST_PLACES "dirty list overflow";
      list_count := list_count + 1;
      slot[s].dirty := true;
      if list_count >= LIST_CLOSE then
        close_wanted := true;
      end;
    end;
    open_records := true;
  end;
end;

-- journal
rule "journal page full"
  journal_open() & open_records
==>
begin
  close_page(0);
end;

-- epoch close
rule "close command"
  !close_wanted
==>
begin
  close_wanted := true;
end;

rule "close"
  close_able()
==>
begin
  cover "close started by the dirty list" list_count >= LIST_CLOSE;
  -- pages, writes and errors of the closing epoch move to age 1
  assert unsent[1] = 0 & incomplete[1] = 0 "older epoch still open at a close";
  for q : queue_t do
    if queue[q].valid then
      assert queue[q].age = 0 "journal page of an older epoch at a close";
      queue[q].age := 1;
    end;
  end;
  if fill = FILL_EVICT then
    assert evict_age = 0 "eviction of an older epoch at a close";
    evict_age := 1;
  end;
  for e : entry_t do
    if entry[e].state = SENT & entry[e].counted then
      assert entry[e].age = 0 "write of an older epoch outstanding at a close";
      entry[e].age := 1;
    end;
  end;
  for i : id_t do
    age_write(fabric[i]);
  end;
  unsent[1] := unsent[0];
  unsent[0] := 0;
  incomplete[1] := incomplete[0];
  incomplete[0] := 0;
  bad[1] := bad[0];
  bad[0] := false;
  epoch_error[1] := epoch_error[0];
  epoch_error[0] := false;

  -- close the page and freeze
  if journal_open() & open_records then
    close_page(1);
  end;
  for s : slot_t do
    if slot[s].dirty
       & (MUTANT = 4 | !(fill = FILL_EVICT & fill_slot = s)) then
      assert !slot[s].frozen "slot frozen twice";
      slot[s].frozen := true;
      unsent[1] := unsent[1] + 1;
    end;
    slot[s].dirty := false;
  end;

  -- the new epoch takes the list of the epoch before the closed one
  if packet.valid & packet.checkpoint & packet.stage = PAYLOAD then
    list_reused := true;
  end;
  closed_listed := list_count > 0;
  list_count := 0;
  close_wanted := false;
  checkpoint_waiting := true;
end;

-- fill packets
ruleset s : slot_t do
  rule "fill first beat"
    fill = FILL_IDLE
  ==>
  begin
    fill := FILL_DRAIN;
    fill_slot := s;
  end;
end;

rule "fill slot chosen"
  fill = FILL_DRAIN | (fill = FILL_WAIT & !slot[fill_slot].frozen)
==>
begin
  if slot[fill_slot].frozen then
    fill := FILL_WAIT;
  elsif slot[fill_slot].dirty then
    fill := FILL_EVICT;
    evict_age := 0;
    unsent[0] := unsent[0] + 1;
  else
    fill := FILL_LOAD;
  end;
end;

rule "fill last beat"
  fill = FILL_LOAD
==>
begin
  assert !slot[fill_slot].frozen "fill overwrote a frozen slot";
  slot[fill_slot].dirty := false;
  fill := FILL_IDLE;
  undefine fill_slot;
  undefine evict_age;
end;

-- flush packets, one at a time; the write id is taken at the descriptor beat, and a
-- page buffer or slot is released there too
procedure send(kind : kind_t; age : age_t);
var e : entry_t;
var id : id_t;
var mark : boolean;
begin
  id := tail;
  e := id % ENTRIES;
  assert entry[e].state = FREE "id given to a busy entry";
  entry[e].state := SENT;
  entry[e].phase := id / ENTRIES;
  entry[e].counted := kind != CHECKPOINT;
  tail := (tail + 1) % (2*ENTRIES);

  if kind = CHECKPOINT then
    mark := (MUTANT != 8 & failed) | epoch_error[1];
    assert unsent[1] = 0 "checkpoint before every page of its epoch was sent";
    assert incomplete[1] = 0 "checkpoint before every write of its epoch completed";
    assert !checkpoint_sent "checkpoint before the previous checkpoint completed";
    assert mark = (bad[1] | chain_failed) "checkpoint failed mark wrong";
    cover "checkpoint marked failed" mark;
    cover "checkpoint failed by an earlier one" mark & !epoch_error[1];
    if mark then
      failed := true;
      chain_failed := true;
    end;
    checkpoint_waiting := false;
    checkpoint_sent := true;
    cover "checkpoint of an empty list" !closed_listed;
  else
    entry[e].age := age;
    incomplete[age] := incomplete[age] + 1;
    unsent[age] := unsent[age] - 1;
  end;

  assert !fabric[id].valid "two writes with one id";
  fabric[id].valid := true;
  fabric[id].counted := kind != CHECKPOINT;
  if kind != CHECKPOINT then
    fabric[id].age := age;
  end;

  assert !packet.valid "packet started inside another";
  packet.valid := true;
  packet.id := id;
  packet.checkpoint := kind = CHECKPOINT;

  -- only a checkpoint's payload reads state that a later step can change, so other
  -- packets and an empty checkpoint wait for their last beat from the descriptor on
  if kind = CHECKPOINT & closed_listed then
    packet.stage := PAYLOAD;
  else
    packet.stage := LAST;
  end;
  if kind = CHECKPOINT then
    undefine closed_listed;
  end;
  packet_retired := false;
  list_reused := false;
end;

function can_send() : boolean;
begin
  return armed & outstanding() < ENTRIES & !packet.valid;
end;

rule "eviction page"
  can_send() & fill = FILL_EVICT & (MUTANT != 6 | !checkpoint_waiting)
==>
begin
  cover "eviction sent after its epoch closed" evict_age = 1;
  send(EVICTION, evict_age);
  fill := FILL_LOAD;
  if MUTANT != 5 then
    slot[fill_slot].dirty := false;
  end;
end;

rule "journal page"
  can_send() & fill != FILL_EVICT & queue[0].valid
==>
begin
  cover "journal page of the open epoch ahead of a frozen page" queue[0].age = 0 & any_frozen();
  send(JOURNAL, queue[0].age);
  if queue[1].valid then
    open_records := false;
  end;
  queue[0] := queue[1];
  queue[1].valid := false;
  undefine queue[1].age;
end;

-- frozen pages go in slot order, here in any order
ruleset s : slot_t do
  rule "frozen page"
    can_send() & fill != FILL_EVICT & !queue[0].valid & slot[s].frozen
    & (MUTANT != 10 | fill = FILL_IDLE)
  ==>
  begin
    assert checkpoint_waiting "frozen page without a closed epoch";
    send(FROZEN, 1);
    slot[s].frozen := false;
  end;
end;

rule "checkpoint"
  can_send() & fill != FILL_EVICT & !queue[0].valid & checkpoint_ready()
==>
var age : age_t;
begin
  undefine age;
  send(CHECKPOINT, age);
end;

procedure checkpoint_done(failure : boolean);
begin
  assert checkpoint_sent "checkpoint completion without a checkpoint";
  checkpoint_sent := false;
  if failure then
    failed := true;
    chain_failed := true;
  end;
end;

-- completions in any order, from the descriptor beat on
procedure complete(i : id_t; w : write_r; before_reset : boolean; failure : boolean);
var e : entry_t;
var early : boolean;
begin
  e := i % ENTRIES;
  if armed & entry[e].state = SENT & entry[e].phase = i / ENTRIES then
    cover "completion ahead of an older write" e != head % ENTRIES;
    cover "completion of a wrapped id" i >= ENTRIES;
    assert !before_reset "completion from before the reset matched a new write";
    assert entry[e].counted = w.counted "completion matched another write";
    early := beat_pending(e) & DONE_RULE = 1
             & !(MUTANT = 11 & w.counted) & !(MUTANT = 12 & !w.counted);
    cover "completion in the payload" beat_pending(e) & packet.stage = PAYLOAD;
    cover "completion before the last beat" beat_pending(e) & packet.stage = LAST;

    -- epoch counts and errors move at the completion, early or not
    if w.counted then
      assert entry[e].age = w.age "completion matched another write";
      incomplete[w.age] := incomplete[w.age] - 1;
      if failure then
        epoch_error[w.age] := true;
        bad[w.age] := true;
      end;
    end;

    if early then
      entry[e].state := HELD;
      if !w.counted then
        packet.failure := failure;
      end;
    else
      if !w.counted then
        checkpoint_done(failure);
      end;
      entry[e].state := DONE;
    end;
    undefine entry[e].counted;
    undefine entry[e].age;
  else
    cover "late completion dropped" true;
    assert before_reset "completion of an outstanding write dropped";
  end;
end;

ruleset i : id_t; failure : boolean do
  rule "completion"
    fabric[i].valid
  ==>
  var w : write_r;
  begin
    w := fabric[i];
    clear_write(fabric[i]);
    complete(i, w, false, failure);
  end;

  rule "late completion"
    late[i]
  ==>
  var w : write_r;
  begin
    late[i] := false;
    undefine w;
    complete(i, w, true, failure);
  end;
end;

ruleset i : id_t do
  rule "late write lost"
    late[i]
  ==>
  begin
    late[i] := false;
  end;
end;

-- beats
rule "payload read out"
  packet.valid & packet.stage = PAYLOAD
==>
begin
  assert !(packet.checkpoint & list_reused) "checkpoint payload read from a reused dirty list";
  packet.stage := LAST;
  undefine list_reused;
end;

rule "last beat"
  packet.valid & packet.stage = LAST
==>
var e : entry_t;
begin
  e := packet.id % ENTRIES;
  if entry[e].state = HELD then
    cover "checkpoint held with a close queued" packet.checkpoint & close_wanted;
    if packet.checkpoint then
      checkpoint_done(packet.failure);
    end;
    entry[e].state := DONE;
  end;
  clear_packet();
end;

-- in-order retire
rule "retire"
  outstanding() > 0 & entry[head % ENTRIES].state = DONE
==>
var count : count_t;
var e : entry_t;
begin
  count := 0;
  while count < RETIRE_MAX & count < outstanding()
        & (entry[(head + count) % ENTRIES].state = DONE | (MUTANT = 9 & count > 0)) do
    count := count + 1;
  end;
  for k : 0..RETIRE_MAX-1 do
    if k < count then
      e := (head + k) % ENTRIES;
      assert entry[e].phase = ((head + k) % (2*ENTRIES)) / ENTRIES "retired id out of order";
      if beat_pending(e) then
        packet_retired := true;
      end;
      clear_entry(e);
    end;
  end;
  cover "retire capped" count = RETIRE_MAX & outstanding() > count
    & entry[(head + count) % ENTRIES].state = DONE;
  head := (head + count) % (2*ENTRIES);
end;

-- software
rule "arm"
  !armed & (MUTANT = 3 | !late_writes())
==>
begin
  armed := true;
end;

rule "core reset"
  resets_left > 0
==>
begin
  -- the fabric discards a cut packet
  assert !(packet.valid & packet_retired) "retired write cut by a core reset";
  cover "core reset cuts a completed packet"
    packet.valid & entry[packet.id % ENTRIES].state = HELD;
  for i : id_t do
    if fabric[i].valid then
      assert !late[i] "two late writes with one id";
      late[i] := true;
      clear_write(fabric[i]);
    end;
  end;
  core_reset();
  resets_left := resets_left - 1;
end;

invariant "entries in use between head and tail"
  forall e : entry_t do in_use(e) = (entry[e].state != FREE) end;

invariant "frozen pages belong to the closed epoch"
  any_frozen() -> checkpoint_waiting;

invariant "fabric writes are outstanding"
  forall i : id_t do
    fabric[i].valid -> entry[i % ENTRIES].state = SENT
  end;

liveness "every write retires and every checkpoint completes"
  armed & head = tail
  & !queue[0].valid & !any_frozen() & fill = FILL_IDLE
  & !checkpoint_waiting & !checkpoint_sent & !packet.valid
  & forall i : id_t do !fabric[i].valid & !late[i] end;
