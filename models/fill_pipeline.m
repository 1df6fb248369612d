-- miss path, one rule per core_clk cycle

const
  MQ_ENTRIES: 2;
  CQ_DEPTH: 3;
  LINES: 3;
  KMAX: 1;
  BOOK_AHEAD: 4;
  RESETS: 1;
  REQUEST_STALLS: 0;
  CLEARS: 1;

  -- protocol rules, 1 as planned and 0 to show what each one prevents
  DEFER_YOUNGER: 1;
  RELEASE_COUNTS_MERGES: 1;
  OPEN_WINDOW: 1;
  CLEAR_WAITS_PIPE: 1;
  RESET_DRAIN: 1;
  SLOT_RETRY: 1;

type
  line_t: scalarset(LINES);
  entry_t: 0..MQ_ENTRIES-1;
  id_choice: 0..MQ_ENTRIES;
  stall_choice: 0..REQUEST_STALLS;
  lane_t: 0..1;
  stage_t: 2..5;
  slot_t: 0..CQ_DEPTH-1;
  count_t: 0..2*CQ_DEPTH;
  version_t: 0..1;
  way_t: 0..1;
  window_t: 0..3;
  fill_slot_t: 0..1;

  data_t: record
    line: line_t;
    version: version_t;
  end;

  -- quad between the issue register (stage 2) and the compare at edge 6
  -- A lane that hits is dropped and a lone miss moves to lane 0, which changes no
  -- outcome and keeps mirror-image quads from counting as two states.
  quad_t: record
    valid: boolean;
    collide: boolean;
    issued: boolean;
    version: version_t;
    rank: slot_t;
    present: array [lane_t] of boolean;
    line: array [lane_t] of line_t;
  end;

  lookup_state: enum { done, waiting, deferred };

  lookup_t: record
    state: lookup_state;
    entry: entry_t;
    line: line_t;
  end;

  slot_quad: record
    version: version_t;
    rank: slot_t;
    lookup: array [lane_t] of lookup_t;
  end;

  entry_state: enum { free, request, reading, returned };

  -- open to merges until the window after its fill has passed, then closed until released
  mq_entry: record
    state: entry_state;
    line: line_t;
    count: count_t;
    data: data_t;
    filled: boolean;
    window: window_t;
  end;

  way_rec: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  read_rec: record
    valid: boolean;
    line: line_t;
  end;

  -- deferred-lookup walker of the completion queue
  walker_state: enum { walker_idle, walker_scan, walker_issue };

  entry_counts: array [entry_t] of count_t;
  entry_flags: array [entry_t] of boolean;

var
  stage: array [stage_t] of quad_t;
  cq: array [slot_t] of slot_quad;
  cq_count: 0..CQ_DEPTH;
  entry: array [entry_t] of mq_entry;
  way: array [way_t] of way_rec;
  pointer: way_t;
  fabric: array [entry_t] of read_rec;
  fill_entry: array [fill_slot_t] of entry_t;
  fill_wait: array [fill_slot_t] of 0..BOOK_AHEAD+1;
  clear_pending: boolean;
  draining: boolean;
  resets_left: 0..RESETS;
  walker: walker_state;
  walker_slot: slot_t;

-- helpers

function pipe_count(): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: stage_t do
    if stage[s].valid then n := n + 1; endif;
  end;
  return n;
end;

function in_cache(l: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = l end;
end;

function entry_open(e: entry_t): boolean;
begin
  return entry[e].state != free &
         (entry[e].state != returned | !entry[e].filled | entry[e].window > 0);
end;

function slot_deferred(i: slot_t): boolean;
begin
  return i < cq_count & exists j: lane_t do cq[i].lookup[j].state = deferred end;
end;

function deferred_any(): boolean;
begin
  return exists i: slot_t do slot_deferred(i) end;
end;

function request_any(): boolean;
begin
  return exists e: entry_t do entry[e].state = request end;
end;

function fill_booked(e: entry_t): boolean;
begin
  for s: fill_slot_t do
    if fill_wait[s] > 0 then
      if fill_entry[s] = e then return true; endif;
    endif;
  end;
  return false;
end;

function fills_idle(): boolean;
begin
  return forall s: fill_slot_t do fill_wait[s] = 0 end;
end;

-- a second fill is booked no earlier than the grant cycle of the one before, two cycles
-- after that one's booking
function booking_now(): boolean;
begin
  return !draining &
         (exists s: fill_slot_t do fill_wait[s] = 0 end) &
         (forall s: fill_slot_t do fill_wait[s] <= BOOK_AHEAD end) &
         exists e: entry_t do entry[e].state = returned & !entry[e].filled & !fill_booked(e) end;
end;

-- issue slots whose lookups could sample in a fill's read or write cycle
function fill_blocks(): boolean;
begin
  return exists s: fill_slot_t do
    fill_wait[s] >= 2 & fill_wait[s] <= 3 + KMAX & fill_wait[s] <= BOOK_AHEAD
  end;
end;

function holding(): boolean;
begin
  return stage[2].valid & stage[2].collide & !stage[2].issued;
end;

function qi_ready(): boolean;
begin
  return !draining & !clear_pending & !fill_blocks() &
         !holding() &
         pipe_count() + cq_count < CQ_DEPTH;
end;

function clear_can_walk(): boolean;
begin
  return clear_pending & cq_count = 0 & fills_idle() &
         (pipe_count() = 0 | CLEAR_WAITS_PIPE = 0) &
         forall e: entry_t do entry[e].state = free end;
end;

procedure clear_quad(var q: quad_t);
begin
  undefine q;
  q.valid := false;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := free;
end;

procedure decrement_ranks();
begin
  for s: stage_t do
    if stage[s].valid then stage[s].rank := stage[s].rank - 1; endif;
  end;
  for i: slot_t do
    if i < cq_count then cq[i].rank := cq[i].rank - 1; endif;
  end;
end;

procedure sample(var q: quad_t; j: lane_t);
var hit: boolean;
begin
  hit := false;
  for w: way_t do
    if way[w].valid & way[w].line = q.line[j] then
      hit := true;
      assert way[w].data.line = q.line[j] "hit returns the entry of another line";
      assert way[w].data.version = q.version "hit returns an entry of another frame";
    endif;
  end;
  if hit then
    q.present[j] := false;
    undefine q.line[j];
  endif;
end;

-- one missing lookup through the miss queue compare and resolve, called in lane order
-- Open holds the entries open at the start of the cycle and those taken by an older
-- lane. Failed is set once an older lane got no entry, and every later lane then defers.
-- A lookup served by the walker has waited and was not compared with the tags.
procedure resolve(var lookup: lookup_t; var failed: boolean; var open: entry_flags;
                  var taken: entry_flags; var merges: entry_counts; waited: boolean);
var found: boolean;
begin
  found := false;
  if failed then
    lookup.state := deferred;
    found := true;
  endif;
  for e: entry_t do
    if !found & open[e] & entry[e].line = lookup.line then
      found := true;
      merges[e] := merges[e] + 1;
      lookup.state := waiting;
      lookup.entry := e;
    endif;
  end;
  for e: entry_t do
    if !found & entry[e].state = free & !taken[e] then
      found := true;
      if !waited then
        assert !in_cache(lookup.line) "second L2 read of a line that the cache holds";
      endif;
      taken[e] := true;
      open[e] := true;
      entry[e].state := request;
      entry[e].line := lookup.line;
      merges[e] := 1;
      lookup.state := waiting;
      lookup.entry := e;
    endif;
  end;
  if !found then
    lookup.state := deferred;
    failed := true;
  endif;
  if lookup.state = deferred then undefine lookup.entry; endif;
end;

startstate
begin
  for s: stage_t do clear_quad(stage[s]); end;
  undefine cq;
  cq_count := 0;
  for e: entry_t do free_entry(e); end;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  pointer := 0;
  for e: entry_t do
    undefine fabric[e];
    fabric[e].valid := false;
  end;
  undefine fill_entry;
  for s: fill_slot_t do fill_wait[s] := 0; end;
  clear_pending := false;
  draining := false;
  resets_left := RESETS;
  walker := walker_idle;
  undefine walker_slot;
end;

-- one core_clk cycle
-- accept: a quad enters the issue register, its lines are set by the caller
-- collide: its two lookups share a bank and sample the tags on successive edges
-- ready: l2_req_ready; rsp: l2_rsp_id of a response, or none; control: CONTROL write of a frame clear
procedure cycle(accept: boolean; collide: boolean; ready: boolean; rsp: id_choice; control: boolean);
var
  old_entry: array [entry_t] of mq_entry;
  old_cq_count: 0..CQ_DEPTH;
  deferred_before: boolean;
  head_blocked: boolean;
  serving: boolean;
  merges: entry_counts;
  reads: array [entry_t] of 0..2;
  taken: entry_flags;
  open: entry_flags;
  hold: boolean;
  writing: boolean;
  write_slot: fill_slot_t;
  old_wait: array [fill_slot_t] of 0..BOOK_AHEAD+1;
  head_entry: entry_t;
  book_entry: entry_t;
  book_slot: fill_slot_t;
  booking: boolean;
  walking: boolean;
  new_window: window_t;
  chosen: way_t;
  found: boolean;
  failed: boolean;
  q: quad_t;
  n: slot_quad;
  leaving: boolean;
  count_after: count_t;
  window_after: window_t;
  release: boolean;
  new_rank: 0..CQ_DEPTH;
begin
  old_entry := entry;
  old_cq_count := cq_count;
  deferred_before := deferred_any();
  head_blocked := cq_count = 0 | slot_deferred(0);
  serving := walker = walker_issue;
  booking := booking_now();
  if booking then
    found := false;
    for e: entry_t do
      if !found & entry[e].state = returned & !entry[e].filled & !fill_booked(e) then
        found := true;
        book_entry := e;
      endif;
    end;
    found := false;
    for s: fill_slot_t do
      if !found & fill_wait[s] = 0 then
        found := true;
        book_slot := s;
      endif;
    end;
  endif;
  writing := false;
  for s: fill_slot_t do
    old_wait[s] := fill_wait[s];
    if fill_wait[s] = 1 then
      writing := true;
      write_slot := s;
    endif;
  end;
  walking := clear_can_walk();
  for e: entry_t do
    merges[e] := 0;
    reads[e] := 0;
    taken[e] := false;
    open[e] := entry_open(e);
  end;
  leaving := false;

  -- lookups that read the tags before this fill's write and compare after it
  new_window := 0;
  if writing then
    if stage[4].valid then new_window := 1; endif;
    if stage[3].valid then new_window := 2; endif;
    if stage[2].valid & stage[2].issued then new_window := 3; endif;
  endif;

  -- tag read at edge 3
  hold := false;
  if stage[2].valid then
    assert forall s: fill_slot_t do fill_wait[s] != 1 & fill_wait[s] != 2 end
      "lookup samples the macros in a booked fill cycle";
    assert !walking "lookup samples the macros during the tag walk";
    q := stage[2];
    if !q.collide then
      sample(q, 0);
      if q.present[1] then sample(q, 1); endif;
    elsif !q.issued then
      sample(q, 0);
      q.issued := true;
      hold := true;
    else
      sample(q, 1);
    endif;
    stage[2] := q;
  endif;

  -- l2 response
  if rsp != MQ_ENTRIES then
    if !draining then
      if entry[rsp].state = reading then
        entry[rsp].data.line := fabric[rsp].line;
        entry[rsp].data.version := 0;
        entry[rsp].state := returned;
        entry[rsp].filled := false;
      else
        error "response for an entry that is not reading";
      endif;
    endif;
    undefine fabric[rsp];
    fabric[rsp].valid := false;
  endif;

  -- l2 request, lowest entry first
  if ready then
    found := false;
    for e: entry_t do
      if !found & old_entry[e].state = request then
        found := true;
        assert !fabric[e].valid "second read with one ID outstanding";
        fabric[e].valid := true;
        fabric[e].line := old_entry[e].line;
        entry[e].state := reading;
      endif;
    end;
  endif;

  -- fill write into the set, way holding the line, else invalid, else pointer
  if writing then
    assert entry[fill_entry[write_slot]].data.line = entry[fill_entry[write_slot]].line "fill writes another line's data";
    found := false;
    for w: way_t do
      if !found & way[w].valid & way[w].line = entry[fill_entry[write_slot]].line then
        found := true;
        chosen := w;
      endif;
    end;
    if !found then
      for w: way_t do
        if !found & !way[w].valid then
          found := true;
          chosen := w;
        endif;
      end;
      if !found then chosen := pointer; endif;
      pointer := 1 - chosen;
    endif;
    way[chosen].valid := true;
    way[chosen].line := entry[fill_entry[write_slot]].line;
    way[chosen].data := entry[fill_entry[write_slot]].data;
    entry[fill_entry[write_slot]].filled := true;
    undefine fill_entry[write_slot];
  endif;

  -- fill booking
  for s: fill_slot_t do
    if fill_wait[s] > 0 then
      fill_wait[s] := fill_wait[s] - 1;
    endif;
  end;
  if booking then
    fill_entry[book_slot] := book_entry;
    fill_wait[book_slot] := BOOK_AHEAD + 1;
  endif;

  -- walker issue, every deferred lookup of its slot through the compare together
  if serving then
    assert walker_slot < old_cq_count & slot_deferred(walker_slot) "walker issues a slot without deferred lookups";
    failed := false;
    for j: lane_t do
      if cq[walker_slot].lookup[j].state = deferred then
        resolve(cq[walker_slot].lookup[j], failed, open, taken, merges, true);
      endif;
    end;
  endif;

  -- completion queue head, one line buffer per cycle: the first waiting lane's entry,
  -- read by every waiting lane on that entry
  if !head_blocked then
    found := false;
    for j: lane_t do
      if !found & cq[0].lookup[j].state = waiting then
        found := true;
        head_entry := cq[0].lookup[j].entry;
        if old_entry[head_entry].state = returned then
          for k: lane_t do
            if cq[0].lookup[k].state = waiting then
              if cq[0].lookup[k].entry = head_entry then
                assert old_entry[head_entry].line = cq[0].lookup[k].line
                  "lookup reads the line buffer of another line";
                assert old_entry[head_entry].data.line = cq[0].lookup[k].line
                  "lookup completes with another line's data";
                assert old_entry[head_entry].data.version = cq[0].version
                  "lookup completes with another frame's data";
                reads[head_entry] := reads[head_entry] + 1;
                cq[0].lookup[k].state := done;
                undefine cq[0].lookup[k].entry;
                undefine cq[0].lookup[k].line;
              endif;
            endif;
          end;
        endif;
      endif;
    end;
    if cq[0].lookup[0].state = done & cq[0].lookup[1].state != done then
      cq[0].lookup[0] := cq[0].lookup[1];
      cq[0].lookup[1].state := done;
      undefine cq[0].lookup[1].entry;
      undefine cq[0].lookup[1].line;
    endif;
    leaving := cq[0].lookup[0].state = done;
  endif;

  -- walker, from the state at the start of the cycle
  -- A slot whose lookups stay deferred is issued again in the next cycle, so a stopped
  -- block is one state that is its own successor and the deadlock check sees it.
  switch walker
  case walker_scan:
    if walker_slot >= old_cq_count then
      if !deferred_before then walker := walker_idle; endif;
    elsif slot_deferred(walker_slot) then
      walker := walker_issue;
    elsif !deferred_before then
      walker := walker_idle;
    else
      walker_slot := (walker_slot + 1) % CQ_DEPTH;
    endif;
  case walker_issue:
    if !slot_deferred(walker_slot) | SLOT_RETRY = 0 then
      walker_slot := (walker_slot + 1) % CQ_DEPTH;
      walker := walker_scan;
    endif;
  endswitch;
  if walker = walker_idle then undefine walker_slot; endif;

  -- head leaves, the walker's slot is counted from the head
  if leaving then
    assert cq[0].rank = 0 "quad leaves ahead of an older quad";
    for i: slot_t do
      if i + 1 < cq_count then cq[i] := cq[i + 1]; endif;
    end;
    undefine cq[cq_count - 1];
    cq_count := cq_count - 1;
    if walker != walker_idle then
      walker_slot := (walker_slot + CQ_DEPTH - 1) % CQ_DEPTH;
    endif;
  endif;

  -- miss queue compare at edge 6, lanes in order
  -- While the walker uses the compare, every miss of the quad is deferred at once.
  if stage[5].valid then
    q := stage[5];
    n.version := q.version;
    n.rank := q.rank;
    failed := serving | (DEFER_YOUNGER = 1 & deferred_before);
    for j: lane_t do
      undefine n.lookup[j];
      if !q.present[j] then
        n.lookup[j].state := done;
      else
        n.lookup[j].line := q.line[j];
        resolve(n.lookup[j], failed, open, taken, merges, false);
      endif;
    end;
    if old_cq_count = 0 & forall j: lane_t do n.lookup[j].state = done end then
      assert n.rank = 0 "quad bypasses an older quad";
      leaving := true;
    else
      assert cq_count < CQ_DEPTH "completion queue overflow";
      cq[cq_count] := n;
      cq_count := cq_count + 1;
      if walker = walker_idle & exists j: lane_t do n.lookup[j].state = deferred end then
        walker := walker_scan;
        walker_slot := cq_count - 1;
      endif;
    endif;
  endif;

  -- counts and release
  for e: entry_t do
    if old_entry[e].state != free then
      count_after := old_entry[e].count + merges[e] - reads[e];
      release := entry[e].state = returned & entry[e].filled;
      window_after := 0;
      if OPEN_WINDOW = 1 & release & !old_entry[e].filled then
        window_after := new_window;
      elsif OPEN_WINDOW = 1 & release & old_entry[e].window > 0 then
        window_after := old_entry[e].window - 1;
      endif;
      if RELEASE_COUNTS_MERGES = 1 then
        release := release & count_after = 0;
      else
        release := release & old_entry[e].count - reads[e] = 0;
      endif;
      release := release & window_after = 0;
      if release then
        free_entry(e);
      else
        entry[e].count := count_after;
        if entry[e].state = returned & entry[e].filled then
          entry[e].window := window_after;
        endif;
      endif;
    elsif taken[e] then
      entry[e].count := merges[e];
    endif;
  end;

  -- pipeline advance
  stage[5] := stage[4];
  stage[4] := stage[3];
  if hold then
    clear_quad(stage[3]);
  else
    q := stage[2];
    if q.valid then
      undefine q.collide;
      undefine q.issued;
      if !q.present[0] & q.present[1] then
        q.present[0] := true;
        q.line[0] := q.line[1];
        q.present[1] := false;
        undefine q.line[1];
      endif;
    endif;
    stage[3] := q;
    clear_quad(stage[2]);
  endif;
  if leaving then decrement_ranks(); endif;
  if accept then
    assert !stage[2].valid "quad enters an occupied issue register";
    new_rank := pipe_count() + cq_count;
    stage[2].valid := true;
    stage[2].collide := collide;
    stage[2].issued := false;
    stage[2].version := 0;
    stage[2].rank := new_rank;
  endif;

  -- frame clear
  if walking then
    for w: way_t do
      undefine way[w];
      way[w].valid := false;
    end;
    pointer := 0;
    clear_pending := false;
    for s: stage_t do
      if stage[s].valid then stage[s].version := 1 - stage[s].version; endif;
    end;
    for i: slot_t do
      if i < cq_count then cq[i].version := 1 - cq[i].version; endif;
    end;
  endif;
  if control then clear_pending := true; endif;

  -- response drain after a core reset
  if draining & forall e: entry_t do !fabric[e].valid end then
    draining := false;
  endif;
end;

-- l2_req_ready is high whenever a read can be issued, unless a stall is chosen
function cycle_allowed(stall: stall_choice; rsp: id_choice; control: boolean): boolean;
begin
  return (rsp = MQ_ENTRIES | fabric[rsp].valid) &
         (!control | (CLEARS = 1 & !clear_pending)) &
         (stall = 0 | (!draining & request_any()));
end;

function request_ready(stall: stall_choice): boolean;
begin
  return stall = 0 & !draining & request_any();
end;

ruleset stall: stall_choice; rsp: id_choice; control: boolean do

rule "cycle without a new quad"
  cycle_allowed(stall, rsp, control)
==>
begin
  cycle(false, false, request_ready(stall), rsp, control);
end;

ruleset l0: line_t; two: boolean; l1: line_t do
rule "cycle with one new quad, no collision"
  (two | l1 = l0) & cycle_allowed(stall, rsp, control) & qi_ready()
==>
begin
  cycle(true, false, request_ready(stall), rsp, control);
  stage[2].present[0] := true;
  stage[2].line[0] := l0;
  stage[2].present[1] := two;
  if two then stage[2].line[1] := l1; endif;
end;

rule "cycle with one new quad, lookups in one bank"
  KMAX > 0 & two & l1 != l0 & cycle_allowed(stall, rsp, control) & qi_ready()
==>
begin
  cycle(true, true, request_ready(stall), rsp, control);
  stage[2].present[0] := true;
  stage[2].line[0] := l0;
  stage[2].present[1] := true;
  stage[2].line[1] := l1;
end;
end;

end;

-- core reset, at any point, returns every register of the miss path to its reset value
-- The fabric is outside the block and keeps its reads.
rule "core reset"
  resets_left > 0
==>
begin
  for s: stage_t do clear_quad(stage[s]); end;
  undefine cq;
  cq_count := 0;
  for e: entry_t do free_entry(e); end;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  pointer := 0;
  undefine fill_entry;
  for s: fill_slot_t do fill_wait[s] := 0; end;
  clear_pending := false;
  draining := RESET_DRAIN = 1 & exists e: entry_t do fabric[e].valid end;
  walker := walker_idle;
  undefine walker_slot;
  resets_left := resets_left - 1;
end;

invariant "one open miss queue entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry_open(e) & entry_open(f)) -> entry[e].line != entry[f].line
  end end;

invariant "one way per line"
  (way[0].valid & way[1].valid) -> way[0].line != way[1].line;

invariant "walker runs while a lookup is deferred"
  deferred_any() -> walker != walker_idle;

invariant "walker serves the oldest deferred lookups first"
  walker != walker_idle ->
    forall i: slot_t do (i < walker_slot & i < cq_count) -> !slot_deferred(i) end;
