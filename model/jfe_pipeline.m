-- sizes
const
  SLOTS : 2;
  WORDS : 2;
  VALUES : 2;
  PROGRESS : 0;
  -- first fill beat on the first edge of a window (0), the second (1) or either (2)
  FILL_EDGE : 1;
  STAGES : 5;
  LIST_ROOM : 3;
  RESERVE_MAX : 1;
  STARVE_MAX : 2;
  MUTANT : 0;

type
  slot_t : 0..SLOTS-1;
  word_t : 0..WORDS-1;
  bit_t : 0..1;
  value_t : 0..VALUES-1;
  stage_t : 0..STAGES-1;
  count_t : 0..STAGES;
  room_t : 0..LIST_ROOM;
  reserve_t : 0..RESERVE_MAX;
  starve_t : 0..STARVE_MAX;

  op_t : enum { HOST, MOVE };
  expect_t : enum { EXPECT_HIT, EXPECT_MISS, EXPECT_EITHER };
  fill_t : enum { FILL_IDLE, FILL_HEADER, FILL_MARK, FILL_WAIT, FILL_EVICT, FILL_WRITE0,
                  FILL_WRITE1 };
  page_t : enum { PAGE_FROZEN, PAGE_EVICTION };

  -- a word holds one entry; a move expects value and writes the next value
  update_r : record
    slot : slot_t;
    replaced : boolean;
    word : word_t;
    op : op_t;
    value : bit_t;
    expect : expect_t;
    looked : boolean;
    hit : boolean;
    frozen : boolean;
    data : value_t;
    applied : boolean;
    save : boolean;
    pre : value_t;
    expect_applied : boolean;
    expect_data : value_t;
  end;

  flags_t : array [word_t] of boolean;
  words_t : array [word_t] of value_t;

  slot_r : record
    live : boolean;
    busy : boolean;
    dirty : boolean;
    frozen : boolean;
    shadow : boolean;
    linked : boolean;
    link : slot_t;
    bitmap : flags_t;
    mem : words_t;
    ref : words_t;
    image : words_t;
  end;

  slots_t : array [slot_t] of slot_r;
  stages_t : array [stage_t] of update_r;
  stage_flags_t : array [stage_t] of boolean;
  ports_t : array [slot_t] of boolean;

  written_r : record
    valid : boolean;
    slot : slot_t;
    word : word_t;
    data : value_t;
  end;

var
  -- ingest and pipeline
  phase : bit_t;
  ready : boolean;
  valid : stage_flags_t;
  stage : stages_t;
  written : written_r;

  -- epoch close and dirty list
  close_wanted : boolean;
  draining : boolean;
  list_full : boolean;
  list_room : room_t;

  slot : slots_t;
  reserve : reserve_t;

  fill : fill_t;
  fill_slot : slot_t;

  -- flush reads
  page_active : boolean;
  page_kind : page_t;
  page_slot : slot_t;
  page_word : word_t;
  page_ready : boolean;
  urgent : boolean;
  urgent_slot : slot_t;

  -- reference state, not in the design
  pending : count_t;
  short_at_close : boolean;
  starve : starve_t;

function moved(v : bit_t) : value_t;
begin
  return (v + 1) % VALUES;
end;

function updates_to(s : slot_t) : boolean;
begin
  return exists k : stage_t do valid[k] & stage[k].slot = s end;
end;

function in_flight() : count_t;
var n : count_t;
begin
  n := 0;
  for k : stage_t do
    if valid[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipeline_empty() : boolean;
begin
  return forall k : stage_t do !valid[k] end;
end;

function free_slots(s : slots_t) : count_t;
var n : count_t;
begin
  n := 0;
  for t : slot_t do
    if !s[t].live & !s[t].shadow then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a slot that a fill has marked busy is never taken as a shadow
function shadow_candidate(s : slot_r) : boolean;
begin
  return !s.live & !s.shadow & (MUTANT = 3 | !s.busy);
end;

function any_frozen() : boolean;
begin
  return exists s : slot_t do slot[s].frozen end;
end;

function any_linked() : boolean;
begin
  return exists s : slot_t do slot[s].linked end;
end;

procedure clear_update(k : stage_t);
begin
  valid[k] := false;
  undefine stage[k];
end;

procedure clear_written();
begin
  written.valid := false;
  undefine written.slot;
  undefine written.word;
  undefine written.data;
end;

ruleset start_reserve : reserve_t do
  startstate "reset"
  begin
    phase := 0;
    ready := false;
    for k : stage_t do
      clear_update(k);
    end;
    clear_written();

    close_wanted := false;
    draining := false;
    list_full := false;
    undefine list_room;

    -- slot 0 holds a segment, slot 1 is free
    for s : slot_t do
      slot[s].live := s = 0;
      slot[s].busy := false;
      slot[s].dirty := false;
      slot[s].frozen := false;
      slot[s].shadow := false;
      slot[s].linked := false;
      undefine slot[s].link;
      for w : word_t do
        slot[s].bitmap[w] := false;
        undefine slot[s].image[w];
        if s = 0 then
          slot[s].mem[w] := 0;
          slot[s].ref[w] := 0;
        else
          undefine slot[s].mem[w];
          undefine slot[s].ref[w];
        end;
      end;
    end;
    reserve := start_reserve;

    fill := FILL_IDLE;
    undefine fill_slot;

    page_active := false;
    undefine page_kind;
    undefine page_slot;
    undefine page_word;
    page_ready := false;
    urgent := false;
    undefine urgent_slot;

    pending := 0;
    short_at_close := false;
    starve := 0;
  end;
end;

-- one rising edge of clk_core; every decision reads the state before the edge
procedure edge(offer : boolean; offer_slot : slot_t; offer_word : word_t;
               offer_op : op_t; offer_value : bit_t;
               close_command : boolean; fill_start : boolean; fill_target : slot_t;
               list_reach : boolean; flush_ready : boolean);
var window_start : boolean;
var read_port : ports_t;
var write_port : ports_t;
var before : slots_t;
var old_stage : stages_t;
var old_valid : stage_flags_t;
var old_written : written_r;
var old_fill : fill_t;
var old_fill_slot : slot_t;
var old_page : boolean;
var old_page_kind : page_t;
var old_page_slot : slot_t;
var old_full : boolean;
var reached : boolean;
var freezing : boolean;
var moving : boolean;
var rate_hold : boolean;
var u : update_r;
var target : slot_t;
var input : value_t;
var picked : boolean;
var drained : boolean;
var dirty_count : count_t;
begin
  window_start := phase = 0;
  for s : slot_t do
    read_port[s] := false;
    write_port[s] := false;
  end;
  before := slot;
  old_stage := stage;
  old_valid := valid;
  old_written := written;
  old_fill := fill;
  undefine old_fill_slot;
  if fill != FILL_IDLE then
    old_fill_slot := fill_slot;
  end;
  old_page := page_active;
  old_full := list_full;
  reached := false;
  undefine old_page_kind;
  undefine old_page_slot;
  if page_active then
    old_page_kind := page_kind;
    old_page_slot := page_slot;
  end;
  freezing := draining & !ready & (forall k : stage_t do !old_valid[k] end);
  moving := false;
  rate_hold := false;
  clear_written();

  -- write-back, pre-image save, bitmap, dirty list and acknowledge
  if old_valid[4] then
    u := old_stage[4];
    if u.applied then
      assert before[u.slot].live "write-back into a slot without a segment";
      slot[u.slot].mem[u.word] := u.data;
      write_port[u.slot] := true;
      -- the list may reach its close limit at any entry; entries after that
      -- come only from updates accepted before the pause could act
      if !before[u.slot].dirty then
        if old_full then
          assert list_room > 0 "dirty list entry beyond the room left at its limit";
          cover "dirty list entry after its limit" true;
          list_room := list_room - 1;
        elsif list_reach then
          list_full := true;
          reached := true;
        end;
      end;
      slot[u.slot].dirty := true;
      written.valid := true;
      written.slot := u.slot;
      written.word := u.word;
      written.data := u.data;
    end;
    if u.save then
      assert before[u.slot].linked "pre-image save without a shadow";
      target := before[u.slot].link;
      assert before[target].shadow & !before[target].live
        "pre-image saved into a slot that is not a shadow";
      assert !write_port[target] "two writes to one macro";
      slot[target].mem[u.word] := u.pre;
      write_port[target] := true;
      slot[u.slot].bitmap[u.word] := true;
    end;
    pending := pending - 1;
    clear_update(4);
  end;

  -- merge, forwarding the word written at the previous edge; the pre-image is
  -- always the captured word
  if old_valid[3] then
    u := old_stage[3];
    u.applied := false;
    u.save := false;
    if u.hit then
      input := u.data;
      if old_written.valid & old_written.slot = u.slot & old_written.word = u.word
         & MUTANT != 1 then
        cover "merge forwards the previous write" true;
        input := old_written.data;
      end;
      u.applied := u.op = HOST | input = u.value;
      u.pre := u.data;
      if !u.applied then
        u.data := input;
      elsif u.op = HOST then
        u.data := u.value;
      else
        u.data := moved(u.value);
      end;
      if u.applied & u.frozen
         & (MUTANT = 4 | !before[u.slot].bitmap[u.word]) then
        cover "pre-image saved" true;
        u.save := true;
      end;
      assert u.applied = u.expect_applied "acknowledge status differs from the reference";
      assert !u.applied | u.data = u.expect_data "written word differs from the reference";
      undefine u.op;
      undefine u.value;
      undefine u.frozen;
      undefine u.expect_applied;
      undefine u.expect_data;
      if !u.applied then
        undefine u.word;
        undefine u.data;
        undefine u.pre;
      end;
      if !u.save then
        undefine u.pre;
      end;
    end;
    stage[4] := u;
    valid[4] := true;
    clear_update(3);
  end;

  -- read data captured
  if old_valid[2] then
    stage[3] := old_stage[2];
    valid[3] := true;
    clear_update(2);
  end;

  -- read issued
  if old_valid[1] then
    u := old_stage[1];
    if u.hit then
      assert window_start "segment read outside the first cycle of a window";
      assert !write_port[u.slot] "read and write on one macro";
      u.data := before[u.slot].mem[u.word];
      read_port[u.slot] := true;
    end;
    stage[2] := u;
    valid[2] := true;
    clear_update(1);
  end;

  -- lookup; an update to a frozen slot without a shadow waits here and keeps
  -- the outcome of its first lookup, since a fill may mark the slot busy and
  -- then wait for this update
  if old_valid[0] & !window_start then
    u := old_stage[0];
    if MUTANT = 9 | !u.looked then
      u.hit := before[u.slot].live & !before[u.slot].busy & !u.replaced;
      u.looked := true;
    end;
    moving := true;
    if before[u.slot].frozen & !before[u.slot].linked then
      picked := false;
      for s : slot_t do
        if !picked & shadow_candidate(before[s]) then
          slot[u.slot].linked := true;
          slot[u.slot].link := s;
          slot[s].shadow := true;
          picked := true;
        end;
      end;
      if !picked then
        cover "update waits for a shadow" true;
        assert short_at_close "update waits for a shadow though the close left enough free slots";
        moving := false;
        if !urgent then
          urgent := true;
          urgent_slot := u.slot;
        end;
      end;
    end;
    if moving then
      switch u.expect
      case EXPECT_HIT:
        assert u.hit "update answered miss without a fill near its acceptance";
      case EXPECT_MISS:
        assert !u.hit "update to a busy slot applied";
      else
      end;
      cover "update to a slot with a fill pending answered miss"
        !u.hit & fill != FILL_IDLE & fill_slot = u.slot;
      cover "update to a slot with a fill pending applied"
        u.hit & fill != FILL_IDLE & fill_slot = u.slot;
      if u.hit then
        u.frozen := before[u.slot].frozen;
        rate_hold := old_page & old_page_kind = PAGE_FROZEN & old_page_slot = u.slot;
        input := slot[u.slot].ref[u.word];
        if u.op = HOST then
          u.expect_applied := true;
          u.expect_data := u.value;
        elsif input = u.value then
          u.expect_applied := true;
          u.expect_data := moved(u.value);
        else
          u.expect_applied := false;
          u.expect_data := input;
        end;
        slot[u.slot].ref[u.word] := u.expect_data;
      else
        undefine u.word;
        undefine u.op;
        undefine u.value;
      end;
      undefine u.replaced;
      undefine u.expect;
      undefine u.looked;
      stage[1] := u;
      valid[1] := true;
      clear_update(0);
    else
      stage[0] := u;
    end;
  end;

  -- shadow and bitmap released once read out and drained of the frozen slot
  for s : slot_t do
    if before[s].linked & !before[s].frozen
       & (MUTANT = 2 | !(exists k : stage_t do old_valid[k] & old_stage[k].slot = s end)) then
      cover "shadow released" true;
      target := before[s].link;
      slot[target].shadow := false;
      for w : word_t do
        undefine slot[target].mem[w];
      end;
      slot[s].linked := false;
      undefine slot[s].link;
      for w : word_t do
        slot[s].bitmap[w] := false;
      end;
    end;
  end;

  -- fill: header check, busy, wait, eviction, then two words in one window
  switch old_fill
  case FILL_HEADER:
    -- a run without a reserve never drops
    cover "fill dropped for the shadow reserve at its header"
      RESERVE_MAX = 0 | (!before[fill_slot].live & !before[fill_slot].shadow
                         & free_slots(before) <= reserve);
    if !before[fill_slot].live & !before[fill_slot].shadow
       & free_slots(before) <= reserve then
      fill := FILL_IDLE;
      undefine fill_slot;
    else
      fill := FILL_MARK;
    end;
  case FILL_MARK:
    slot[fill_slot].busy := true;
    fill := FILL_WAIT;
  case FILL_WAIT:
    drained := !(exists k : stage_t do old_valid[k] & old_stage[k].slot = fill_slot end);
    cover "fill waits for an update in flight" !drained;
    cover "fill waits for a shadow slot" before[fill_slot].shadow;
    if (MUTANT = 8 | drained)
       & !before[fill_slot].frozen & (MUTANT = 12 | !before[fill_slot].shadow)
       & (MUTANT = 7 | !freezing) then
      cover "fill dropped for the shadow reserve at the take"
        RESERVE_MAX = 0 | (!before[fill_slot].dirty & !before[fill_slot].live
                           & !before[fill_slot].shadow & free_slots(before) <= reserve);
      if before[fill_slot].dirty then
        fill := FILL_EVICT;
      elsif !before[fill_slot].live & !before[fill_slot].shadow
            & free_slots(before) <= reserve then
        slot[fill_slot].busy := false;
        fill := FILL_IDLE;
        undefine fill_slot;
      else
        fill := FILL_WRITE0;
      end;
    end;
  case FILL_WRITE0, FILL_WRITE1:
    if window_start = (old_fill = FILL_WRITE0) then
      assert !before[fill_slot].shadow & !before[fill_slot].frozen "fill wrote a shadow or frozen slot";
      assert !write_port[fill_slot] & !read_port[fill_slot] "fill write on a busy macro";
      write_port[fill_slot] := true;
      if old_fill = FILL_WRITE0 then
        cover "fill of a free slot" !before[fill_slot].live;
        slot[fill_slot].mem[0] := 0;
        fill := FILL_WRITE1;
      else
        slot[fill_slot].mem[1] := 0;
        slot[fill_slot].busy := false;
        slot[fill_slot].dirty := false;
        slot[fill_slot].live := true;
        for w : word_t do
          slot[fill_slot].ref[w] := 0;
        end;
        fill := FILL_IDLE;
        undefine fill_slot;
      end;
    end;
  else
  end;

  -- flush read, one word an edge, last in every port's priority
  if !flush_ready then
    starve := 0;
  end;
  if old_page & flush_ready then
    target := page_slot;
    if page_kind = PAGE_FROZEN & before[page_slot].bitmap[page_word] then
      target := before[page_slot].link;
    end;
    if read_port[target] | write_port[target] then
      assert starve < STARVE_MAX "flush read starved";
      starve := starve + 1;
    else
      starve := 0;
      read_port[target] := true;
      if page_kind = PAGE_FROZEN then
        cover "frozen word read from the shadow" target != page_slot;
        cover "frozen page read while its slot takes updates" updates_to(page_slot);
        assert before[target].mem[page_word] = before[page_slot].image[page_word]
          "frozen page differs from the image at the close";
      else
        cover "eviction page read" true;
        assert before[target].mem[page_word] = before[page_slot].ref[page_word]
          "eviction page differs from the reference";
      end;
      if page_word < WORDS - 1 then
        page_word := page_word + 1;
      else
        if page_kind = PAGE_FROZEN then
          slot[page_slot].frozen := false;
          for w : word_t do
            undefine slot[page_slot].image[w];
          end;
          if urgent & urgent_slot = page_slot then
            urgent := false;
            undefine urgent_slot;
          end;
        else
          assert fill = FILL_EVICT & fill_slot = page_slot "eviction page without an eviction";
          fill := FILL_WRITE0;
          if MUTANT != 6 then
            slot[page_slot].dirty := false;
          end;
        end;
        page_active := false;
        undefine page_kind;
        undefine page_slot;
        undefine page_word;
      end;
    end;
  end;

  -- next page: eviction, then a frozen slot waiting for a shadow, then slot order
  if !old_page then
    if old_fill = FILL_EVICT then
      page_active := true;
      page_kind := PAGE_EVICTION;
      page_slot := fill_slot;
      page_word := 0;
    elsif urgent & before[urgent_slot].frozen then
      page_active := true;
      page_kind := PAGE_FROZEN;
      page_slot := urgent_slot;
      page_word := 0;
    else
      for s : slot_t do
        if !page_active & before[s].frozen then
          page_active := true;
          page_kind := PAGE_FROZEN;
          page_slot := s;
          page_word := 0;
        end;
      end;
    end;
    starve := 0;
  end;

  -- epoch close: it starts once the frozen pages of the last close are out,
  -- since the checkpoint it waits for needs them; then acceptance pauses, the
  -- pipeline drains and the dirty slots freeze
  if close_command then
    close_wanted := true;
  end;
  if !draining & (close_wanted | old_full)
     & !(exists s : slot_t do before[s].frozen end) then
    draining := true;
    close_wanted := false;
  end;
  if freezing then
    cover "close started by the dirty list" old_full;
    dirty_count := 0;
    for s : slot_t do
      if before[s].dirty
         & (MUTANT = 11 | !(old_fill = FILL_EVICT & old_fill_slot = s)) then
        dirty_count := dirty_count + 1;
        slot[s].frozen := true;
        -- a release at this edge has already cleared the bitmap
        assert !slot[s].linked "slot frozen while it keeps a shadow";
        for w : word_t do
          assert !slot[s].bitmap[w] "bitmap set at a freeze";
          slot[s].image[w] := before[s].mem[w];
        end;
      end;
      slot[s].dirty := false;
    end;
    short_at_close := free_slots(before) < dirty_count | reserve < dirty_count;
    list_full := false;
    undefine list_room;
    draining := false;
  end;

  -- acceptance at the first edge of a window, with ready registered at the
  -- second edge of the window before
  if window_start then
    if offer & ready then
      assert MUTANT = 10 | !old_valid[0] "update accepted over a held one";
      undefine u;
      u.slot := offer_slot;
      -- a slot busy at acceptance may finish its fill before the lookup, and
      -- then holds another segment
      u.replaced := before[offer_slot].busy;
      u.word := offer_word;
      u.op := offer_op;
      u.value := offer_value;
      u.looked := false;
      if before[offer_slot].busy then
        u.expect := EXPECT_MISS;
      elsif (old_fill = FILL_HEADER | old_fill = FILL_MARK) & old_fill_slot = offer_slot then
        u.expect := EXPECT_EITHER;
      else
        u.expect := EXPECT_HIT;
      end;
      stage[0] := u;
      valid[0] := true;
      pending := pending + 1;
    end;
    ready := false;
  else
    cover "acceptance held after an update to a slot under read-out" rate_hold;
    ready := !draining & !old_full
             & (MUTANT = 10 | !old_valid[0] | moving)
             & (MUTANT = 5 | !rate_hold);
  end;

  if reached then
    list_room := in_flight();
    if ready then
      list_room := list_room + 1;
    end;
  end;
  if !any_frozen() then
    short_at_close := false;
  end;

  -- first fill beat
  if fill_start & old_fill = FILL_IDLE then
    fill := FILL_HEADER;
    fill_slot := fill_target;
  end;

  -- the flush port takes or refuses a whole beat, so its ready holds for a window
  if window_start & page_active then
    page_ready := flush_ready;
  else
    page_ready := false;
  end;
  phase := 1 - phase;
end;

-- inputs that change nothing in this state are not offered, to save rule firings
function fill_choice(start : boolean; target : slot_t) : boolean;
begin
  return (start -> fill = FILL_IDLE) & (start | target = 0);
end;

function flush_choice(ready_in : boolean) : boolean;
begin
  return ready_in -> page_active | fill = FILL_EVICT | any_frozen();
end;

ruleset offer_slot : slot_t; offer_word : word_t; offer_op : op_t;
        offer_value : bit_t; fill_start : boolean; fill_target : slot_t;
        flush_ready : boolean do
  rule "window start, update offered"
    phase = 0 & ready & slot[offer_slot].live & (offer_op = MOVE | offer_value < VALUES)
    & fill_choice(fill_start, fill_target) & (!fill_start | FILL_EDGE != 1)
    & flush_choice(flush_ready)
  ==>
  begin
    edge(true, offer_slot, offer_word, offer_op, offer_value,
         false, fill_start, fill_target, false, flush_ready);
  end;
end;

ruleset close_command : boolean; fill_start : boolean; fill_target : slot_t;
        flush_ready : boolean do
  rule "window start"
    phase = 0 & (!close_command | (!close_wanted & !draining & !any_frozen()))
    & fill_choice(fill_start, fill_target) & (!fill_start | FILL_EDGE != 1)
    & flush_choice(flush_ready)
  ==>
  begin
    edge(false, 0, 0, HOST, 0, close_command, fill_start, fill_target, false, flush_ready);
  end;
end;

ruleset fill_start : boolean; fill_target : slot_t; list_reach : boolean do
  rule "second cycle"
    phase = 1 & fill_choice(fill_start, fill_target) & (!fill_start | FILL_EDGE != 0)
    & (!list_reach | (!list_full & !any_frozen() & valid[4] & stage[4].applied
                      & !slot[stage[4].slot].dirty))
  ==>
  begin
    edge(false, 0, 0, HOST, 0, false, fill_start, fill_target, list_reach, page_ready);
  end;
end;

invariant "a shadow serves exactly one frozen slot"
  forall s : slot_t do
    slot[s].shadow
    -> (exists f : slot_t do slot[f].linked & slot[f].link = s
          & forall g : slot_t do (slot[g].linked & slot[g].link = s) -> g = f end end)
  end;

invariant "every accepted update is in the pipeline"
  pending = in_flight();

invariant "map equals the reference when drained"
  forall s : slot_t do
    (slot[s].live & !slot[s].busy & !updates_to(s))
    -> forall w : word_t do slot[s].mem[w] = slot[s].ref[w] end
  end;

-- checked in the run with one value a word, which keeps every control path
liveness "every update acknowledged and every page read out"
  PROGRESS = 0
  | (pipeline_empty() & fill = FILL_IDLE & !page_active & !any_frozen() & !any_linked()
     & !close_wanted & !draining);
