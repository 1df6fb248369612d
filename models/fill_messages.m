-- fill protocol messages, each rule takes one message or event

const
  MQ_ENTRIES: 2;
  CQ_DEPTH: 3;
  LINES: 3;
  RESETS: 1;

  -- protocol rules, 1 as planned and 0 to show what each one prevents
  DEFER_YOUNGER: 1;
  OPEN_WINDOW: 1;
  CLEAR_WAITS_PIPE: 1;
  RESET_DRAIN: 1;

type
  line_t: scalarset(LINES);
  entry_t: 0..MQ_ENTRIES-1;
  lane_t: 0..0;
  slot_t: 0..CQ_DEPTH-1;
  count_t: 0..CQ_DEPTH;
  version_t: 0..1;
  way_t: 0..1;

  -- issued: waits for its tag read; compare: miss message on its way to the miss queue
  lane_state: enum { absent, issued, compare, waiting, deferred, done };

  lane_rec: record
    state: lane_state;
    line: line_t;
    entry: entry_t;
  end;

  quad_rec: record
    version: version_t;
    lane: array [lane_t] of lane_rec;
  end;

  entry_state: enum { free, reading, returned, filling, filled };

  mq_entry: record
    state: entry_state;
    line: line_t;
    count: count_t;
    data: line_t;
    window: count_t;
  end;

  way_rec: record
    valid: boolean;
    line: line_t;
    data: line_t;
    version: version_t;
  end;

  read_rec: record
    valid: boolean;
    line: line_t;
  end;

var
  quad: array [slot_t] of quad_rec;
  quads: 0..CQ_DEPTH;
  entry: array [entry_t] of mq_entry;
  way: array [way_t] of way_rec;
  pointer: way_t;
  fabric: array [entry_t] of read_rec;
  fills: 0..2;
  clear_pending: boolean;
  draining: boolean;
  resets_left: 0..RESETS;

-- helpers

function in_cache(l: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = l end;
end;

function lanes_in(s: lane_state): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    for j: lane_t do
      if i < quads & quad[i].lane[j].state = s then n := n + 1; endif;
    end;
  end;
  return n;
end;

-- the oldest lane, in quad and lane order, that is in state s and has no older lane in state t
function oldest_is(i: slot_t; j: lane_t; s: lane_state; t: lane_state): boolean;
begin
  return i < quads & quad[i].lane[j].state = s &
         forall a: slot_t do forall b: lane_t do
           (a < i | (a = i & b < j)) ->
             (a >= quads | (quad[a].lane[b].state != s & quad[a].lane[b].state != t))
         end end;
end;

function waiting_on(e: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    for j: lane_t do
      if i < quads & quad[i].lane[j].state = waiting & quad[i].lane[j].entry = e then n := n + 1; endif;
    end;
  end;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := free;
end;

procedure invalidate_tags();
begin
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  pointer := 0;
end;

-- allocate a free entry and send its L2 read, the entry number is the ID
procedure allocate(i: slot_t; j: lane_t; e: entry_t);
begin
  assert !fabric[e].valid "second read with one ID outstanding";
  fabric[e].valid := true;
  fabric[e].line := quad[i].lane[j].line;
  entry[e].state := reading;
  entry[e].line := quad[i].lane[j].line;
  entry[e].count := 1;
  entry[e].window := 0;
  quad[i].lane[j].state := waiting;
  quad[i].lane[j].entry := e;
end;

procedure merge(i: slot_t; j: lane_t; e: entry_t);
begin
  entry[e].count := entry[e].count + 1;
  quad[i].lane[j].state := waiting;
  quad[i].lane[j].entry := e;
end;

function match(l: line_t): 0..MQ_ENTRIES;
var m: 0..MQ_ENTRIES;
begin
  m := MQ_ENTRIES;
  for e: entry_t do
    if entry[e].state != free & entry[e].line = l then m := e; endif;
  end;
  return m;
end;

function free_one(): 0..MQ_ENTRIES;
var m: 0..MQ_ENTRIES;
begin
  m := MQ_ENTRIES;
  for e: entry_t do
    if m = MQ_ENTRIES & entry[e].state = free then m := e; endif;
  end;
  return m;
end;

startstate
begin
  undefine quad;
  quads := 0;
  for e: entry_t do free_entry(e); end;
  invalidate_tags();
  for e: entry_t do
    undefine fabric[e];
    fabric[e].valid := false;
  end;
  fills := 0;
  clear_pending := false;
  draining := false;
  resets_left := RESETS;
end;

-- quad front end

-- each quad makes one lookup here, two lookups of a quad are in the pipeline model
ruleset l0: line_t do
rule "quad accepted"
  quads < CQ_DEPTH & !clear_pending & !draining
==>
begin
  quad[quads].version := 0;
  quad[quads].lane[0].state := issued;
  quad[quads].lane[0].line := l0;
  quads := quads + 1;
end;
end;

-- tag read, in order
ruleset i: slot_t; j: lane_t do
rule "tag read"
  oldest_is(i, j, issued, issued)
==>
var hit: boolean;
begin
  hit := false;
  for w: way_t do
    if way[w].valid & way[w].line = quad[i].lane[j].line then
      hit := true;
      assert way[w].data = quad[i].lane[j].line "hit returns the entry of another line";
      assert way[w].version = quad[i].version "hit returns an entry of another frame";
    endif;
  end;
  if hit then
    quad[i].lane[j].state := done;
    undefine quad[i].lane[j].line;
  else
    quad[i].lane[j].state := compare;
  endif;
end;
end;

-- miss message reaches the miss queue, in order
ruleset i: slot_t; j: lane_t do
rule "miss queue compare"
  oldest_is(i, j, compare, issued)
==>
var m: 0..MQ_ENTRIES;
var deferred_before: boolean;
begin
  deferred_before := lanes_in(deferred) > 0;
  for e: entry_t do
    if entry[e].state = filled & entry[e].window > 0 then
      entry[e].window := entry[e].window - 1;
    endif;
  end;
  m := match(quad[i].lane[j].line);
  if DEFER_YOUNGER = 1 & deferred_before then
    quad[i].lane[j].state := deferred;
  elsif m != MQ_ENTRIES then
    merge(i, j, m);
  elsif deferred_before then
    quad[i].lane[j].state := deferred;
  else
    m := free_one();
    if m = MQ_ENTRIES then
      quad[i].lane[j].state := deferred;
    else
      assert !in_cache(quad[i].lane[j].line) "second L2 read of a line that the cache holds";
      allocate(i, j, m);
    endif;
  endif;
end;
end;

-- deferred lookups, strictly in order, compared again before they allocate
ruleset i: slot_t; j: lane_t do
rule "deferred lookup served"
  oldest_is(i, j, deferred, deferred) &
  (match(quad[i].lane[j].line) != MQ_ENTRIES | free_one() != MQ_ENTRIES)
==>
var m: 0..MQ_ENTRIES;
begin
  m := match(quad[i].lane[j].line);
  if m != MQ_ENTRIES then
    merge(i, j, m);
  else
    allocate(i, j, free_one());
  endif;
end;
end;

-- L2 fabric, responses in any order
ruleset e: entry_t do
rule "L2 response"
  fabric[e].valid
==>
begin
  if !draining then
    if entry[e].state = reading then
      entry[e].state := returned;
      entry[e].data := fabric[e].line;
    else
      error "response for an entry that is not reading";
    endif;
  endif;
  undefine fabric[e];
  fabric[e].valid := false;
end;
end;

-- fill into the set, one at a time
ruleset e: entry_t do
rule "fill booked"
  entry[e].state = returned & fills < 2
==>
begin
  entry[e].state := filling;
  fills := fills + 1;
end;

rule "fill written"
  entry[e].state = filling
==>
var chosen: way_t;
var found: boolean;
begin
  assert fills > 0 "fill written without a booking";
  assert entry[e].data = entry[e].line "fill writes another line's data";
  found := false;
  for w: way_t do
    if !found & way[w].valid & way[w].line = entry[e].line then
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
  way[chosen].line := entry[e].line;
  way[chosen].data := entry[e].data;
  way[chosen].version := 0;
  entry[e].state := filled;
  entry[e].window := lanes_in(compare);
  fills := fills - 1;
end;

rule "entry released"
  entry[e].state = filled & entry[e].count = 0 & (OPEN_WINDOW = 0 | entry[e].window = 0)
==>
begin
  free_entry(e);
end;
end;

-- completion queue head, one line-buffer read at a time
ruleset j: lane_t do
rule "line buffer read"
  quads > 0 & quad[0].lane[j].state = waiting &
  (entry[quad[0].lane[j].entry].state = returned |
   entry[quad[0].lane[j].entry].state = filling |
   entry[quad[0].lane[j].entry].state = filled)
==>
var e: entry_t;
begin
  e := quad[0].lane[j].entry;
  assert entry[e].line = quad[0].lane[j].line "lookup reads the line buffer of another line";
  assert entry[e].data = quad[0].lane[j].line "lookup completes with another line's data";
  assert quad[0].version = 0 "lookup completes with another frame's data";
  if entry[e].count = 0 then
    error "line-buffer read of an entry with no waiting lookup";
  endif;
  entry[e].count := entry[e].count - 1;
  quad[0].lane[j].state := done;
  undefine quad[0].lane[j].entry;
  undefine quad[0].lane[j].line;
end;
end;

rule "quad leaves in order"
  quads > 0 & forall j: lane_t do quad[0].lane[j].state = done | quad[0].lane[j].state = absent end
==>
begin
  for i: slot_t do
    if i + 1 < quads then quad[i] := quad[i + 1]; endif;
  end;
  undefine quad[quads - 1];
  quads := quads - 1;
end;

-- frame clear over the ring
rule "frame clear written"
  !clear_pending
==>
begin
  clear_pending := true;
end;

rule "frame clear walk and acknowledge"
  clear_pending & fills = 0 &
  forall e: entry_t do entry[e].state = free end &
  (CLEAR_WAITS_PIPE = 1 -> quads = 0) &
  forall i: slot_t do forall j: lane_t do
    i < quads -> (quad[i].lane[j].state != waiting & quad[i].lane[j].state != deferred)
  end end
==>
begin
  invalidate_tags();
  for i: slot_t do
    if i < quads then quad[i].version := 1; endif;
  end;
  clear_pending := false;
end;

-- core reset, the fabric keeps its reads
rule "core reset"
  resets_left > 0
==>
begin
  undefine quad;
  quads := 0;
  for e: entry_t do free_entry(e); end;
  invalidate_tags();
  fills := 0;
  clear_pending := false;
  draining := RESET_DRAIN = 1 & exists e: entry_t do fabric[e].valid end;
  resets_left := resets_left - 1;
end;

rule "response drain ends"
  draining & forall e: entry_t do !fabric[e].valid end
==>
begin
  draining := false;
end;

invariant "one miss queue entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != free & entry[f].state != free) -> entry[e].line != entry[f].line
  end end;

invariant "one way per line"
  (way[0].valid & way[1].valid) -> way[0].line != way[1].line;

invariant "entry count matches its waiting lookups"
  forall e: entry_t do
    entry[e].state != free -> entry[e].count = waiting_on(e)
  end;

liveness "every quad can leave"
  quads = 0;
